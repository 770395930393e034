# ------------------------------------------------------------------
# budgets_scan.tcl    Port budgets of the scan shift and capture modes
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Core ports and scan ports
set outside [at_mean_arrival clk]
set core_inputs  [concat $enq_inputs $deq_inputs $bp_inputs $scan_inputs $scan_controls [get_ports rst_n]]
set core_outputs [concat $enq_outputs $deq_outputs $scan_outputs]
set_input_delay  {*}$outside -max 4000 $core_inputs
set_input_delay  {*}$outside -min 0    $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0    $core_outputs

# AHB-Lite
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 4000 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 4000 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs

# TAP
set outside [at_mean_arrival tck]
set_input_delay  {*}$outside -max 8000 $tap_inputs
set_input_delay  {*}$outside -min 0    $tap_inputs
set_output_delay {*}$outside -max 8000 $tap_outputs
set_output_delay {*}$outside -min 0    $tap_outputs
set_input_delay  {*}$outside -max 4000 [get_ports trst_n]
set_input_delay  {*}$outside -min 0    [get_ports trst_n]
