# ------------------------------------------------------------------
# budgets_func.tcl    Port budgets of the functional and BIST modes
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# West edge, enqueue
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max 500  $enq_inputs
set_input_delay  {*}$outside -min 0    $enq_inputs
set_output_delay {*}$outside -max 500  $enq_outputs
set_output_delay {*}$outside -min 0    $enq_outputs

# East edge, dequeue and credit return
set_input_delay  {*}$outside -max 600  $deq_inputs
set_input_delay  {*}$outside -min 0    $deq_inputs
set_output_delay {*}$outside -max 625  $deq_outputs
set_output_delay {*}$outside -min 0    $deq_outputs

# East edge, backpressure
set_input_delay  {*}$outside -max 680  $bp_inputs
set_input_delay  {*}$outside -min 0    $bp_inputs

# North edge, AHB-Lite
set outside [at_mean_arrival hclk]
set_input_delay  {*}$outside -max 1100 $ahb_inputs
set_input_delay  {*}$outside -min 0    $ahb_inputs
set_output_delay {*}$outside -max 1100 $ahb_outputs
set_output_delay {*}$outside -min 0    $ahb_outputs

# South edge, TAP
set outside [at_mean_arrival tck]
set_input_delay  {*}$outside -max 8000 $tap_inputs
set_input_delay  {*}$outside -min 0    $tap_inputs
set_output_delay {*}$outside -max 8000 $tap_outputs
set_output_delay {*}$outside -min 0    $tap_outputs

