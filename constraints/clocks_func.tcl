# ------------------------------------------------------------------
# clocks_func.tcl    Clocks of the functional and BIST modes
# ------------------------------------------------------------------

# Core, fabric and TCK
create_clock -name clk  -period 1000  -waveform {0 500}   [get_ports clk]
create_clock -name hclk -period 2500  -waveform {0 1250}  [get_ports hclk]
create_clock -name tck  -period 20000 -waveform {0 10000} [get_ports tck]

# Uncertainty
set_clock_uncertainty -setup 30   [get_clocks clk]
set_clock_uncertainty -setup 75   [get_clocks hclk]
set_clock_uncertainty -setup 600  [get_clocks tck]
set_clock_uncertainty -hold  10   [get_clocks {clk hclk tck}]
