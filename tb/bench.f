// ----------------------------------------------------------------------------
// bench.f    Testbench file list and runs
// ----------------------------------------------------------------------------
// Runs, one a line as plusargs:
//   +test=workload +seed=1
//   +test=saturation +seed=2
//   +test=latency +seed=3
//   +test=admission +seed=4
//   +test=class_xon +seed=5
//   +test=xoff +seed=6
//   +test=registers +seed=7
//   +test=resets +seed=8
//   +test=bist +seed=9
//   +test=dr +seed=10
//   +test=cases +seed=11
//   +test=bist_faults +seed=12 +mem_fault=g_descriptor[1]:sa1:2047:38:1000:25000,g_bank[0]:sa1:3:7:1000:25000,g_bank[2]:sa0:127:63:1000:25000,u_head_state:sa1:64:11:1000:25000,g_bank[5]:sa0:0:0:27000:51000,g_bank[1]:sa0:77:40:27000:51000,g_bank[3]:sa1:12:25:27000:51000,u_tail_state:alias:90:37:53000:77000,g_bank[6]:sa0:33:50:53000:77000,g_descriptor[0]:alias:0:1024:79000:103000,g_bank[4]:sa1:100:0:79000:103000,g_bank[7]:sa0:64:32:79000:103000
// The dr run ends with the case of a refill in the frame of a charge.
// +period_ns sets the core clock, +hclk_period_ns the fabric clock (2.5 ns
// unless given) and +tck_period_ns TCK (20 ns unless given).
// The defines MEMBERS and IDCODE come from the design description, and the
// bench does not build without them.
// The bench uses time literals and needs a 1 ps precision (1ns/1ps).
+incdir+tb
tb/boarfish_voq_tb.sv
