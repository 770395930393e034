// ----------------------------------------------------------------------------
// bench.f    Testbench file list and runs
// ----------------------------------------------------------------------------
// Runs, one a line as plusargs:
//   +test=workload +seed=1
//   +test=saturation +seed=2
//   +test=latency +seed=3
//   +test=admission +seed=4
//   +test=credits +seed=5
//   +test=xoff +seed=6
//   +test=registers +seed=7
//   +test=resets +seed=8
//   +test=bist +seed=9
//   +test=dr +seed=10
//   +test=cases +seed=11
// The bench uses time literals and needs a 1 ps precision (1ns/1ps).
+incdir+tb
tb/boarfish_voq_tb.sv
