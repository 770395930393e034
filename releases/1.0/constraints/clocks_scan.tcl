# ------------------------------------------------------------------
# clocks_scan.tcl    Clocks of the scan shift and capture modes
# ------------------------------------------------------------------

# Core and fabric from one tester source
# The tester drives clk and hclk from one 100 MHz source, so the two
# clocks share a waveform and are timed against each other.
create_clock -name clk  -period 10000 -waveform {0 5000}  [get_ports clk]
create_clock -name hclk -period 10000 -waveform {0 5000}  [get_ports hclk]

# TCK
create_clock -name tck  -period 20000 -waveform {0 10000} [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 300  [get_clocks {clk hclk}]
set_clock_uncertainty -setup 600  [get_clocks tck]
set_clock_uncertainty -hold  10   [get_clocks {clk hclk tck}]
