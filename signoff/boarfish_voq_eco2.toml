# ------------------------------------------------------------------
# boarfish_voq_eco2.toml    Sign-off configuration of ECO 2
# ------------------------------------------------------------------

include = "signoff/boarfish_voq_eco2.limits.toml"
design  = "build/boarfish_voq_eco2/design.json"

[files]
synth = "build/boarfish_voq_eco2/synth/synth.v"
def   = "build/boarfish_voq_eco2/final/final.def"
gds   = "build/boarfish_voq_eco2/final/boarfish_voq.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["releases/2.0/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["releases/2.0/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["releases/2.0/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["releases/2.0/constraints/mbist.sdc"]

# ==================================================================
# Macros
# ==================================================================

# The kit's models have the wrong ports or OR their writes
[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ==================================================================
# Crossings
# ==================================================================

# The tester drives rst_n with the scan budget in capture, where it is
# timed as a synchronous input and makes no crossing
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "core reset port, taken through a two-stage synchronizer and then used as a synchronous reset"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
reason = "TAP reset port, asserted asynchronously and released on TCK for the TAP, and synchronized into the BIST controller"

[[crossing]]
scheme = "synchroniser"
from   = ["ahb_hresetn"]
to     = ["u_registers.u_fabric_reset_sync.stage1*"]
reason = "fabric reset port, synchronized into the core to clear the core end of the register crossing"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.request$*"]
reason = "register request level from the fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.acknowledge$*", "u_registers.core_in_reset$*"]
reason = "register acknowledge level and the core-in-reset flag, from the core to the fabric"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.request_address*", "u_ahb_slave.request_write*", "u_ahb_slave.request_wdata*"]
reason = "transfer held from the request's rise and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.acknowledge_rdata*"]
reason = "read data held from the acknowledge's rise and taken once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start_request$*"]
reason = "BIST start request from the TAP, a level of one TCK cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist_controller.bist_mode$*", "u_bist_controller.done_result*", "u_bist_controller.fail_result*"]
reason = "BIST status to the TAP, one synchronizer for each bit, static once the run is done"

[[crossing]]
scheme = "reset"
from   = ["u_tap_reset_sync.stage2"]
reason = "TAP reset after its synchronizer, taken into the BIST controller through a synchronizer of its own, so that a reset of either domain alone keeps the BIST results"

# The tester drives clk and hclk from one source in the scan modes and
# strobes every scan output against clk, so the chain that ends on a
# fabric register reaches its output port in step
[[crossing]]
scheme = "other"
from   = ["u_ahb_slave.*"]
to     = ["scan_out"]
modes  = ["shift", "capture"]
reason = "scan chain tail to its scan output port, with clk and hclk timed as one synchronous pair in the scan modes"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# ==================================================================
# Structure
# ==================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other"

[[allow]]
what   = "unread_input"
names  = ["enq_data[39]", "enq_data[40]", "enq_data[41]", "enq_data[42]", "enq_data[43]",
          "enq_data[44]", "enq_data[45]", "enq_data[46]", "enq_data[47]", "enq_data[48]",
          "enq_data[49]", "enq_data[50]", "enq_data[51]", "enq_data[52]", "enq_data[53]",
          "enq_data[54]", "enq_data[55]", "enq_data[56]", "enq_data[57]", "enq_data[58]",
          "enq_data[59]", "enq_data[60]", "enq_data[61]", "enq_data[62]", "enq_data[63]",
          "bp_data[20]", "bp_data[21]", "bp_data[22]", "bp_data[23]", "bp_data[24]", "bp_data[25]",
          "bp_data[26]", "bp_data[27]", "bp_data[28]", "bp_data[29]", "bp_data[30]", "bp_data[31]"]
reason = "reserved bits of the enqueue and backpressure words, which the block ignores"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "the slave answers IDLE and BUSY alike, and NONSEQ and SEQ alike, so only the upper transfer bit is read"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
          "ahb_hwdata[23]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
          "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits that no register of the map holds"

# ==================================================================
# Power
# ==================================================================

# Each bump's 16 um pad feeds its rail's three M9 straps beneath it, at
# their crossings with the rail's three M8 straps under the pad. Bumps
# stand on a 50 um grid from the die origin, VDD where the sum of the
# column and row numbers is even.
[power]
workload = "+test=workload +seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
# Feed points written by scripts/bump_sources.py from build/boarfish_voq_m16/place/placed.def
# (die 138.240 x 272.160 um, bumps on a 50 um pitch from 25 um, 16 um pads)
sources.VDD = [
    ["M9",   18.75,   18.75], ["M9",   18.75,   23.75], ["M9",   18.75,   28.75],
    ["M9",   23.75,   18.75], ["M9",   23.75,   23.75], ["M9",   23.75,   28.75],
    ["M9",   28.75,   18.75], ["M9",   28.75,   23.75], ["M9",   28.75,   28.75],
    ["M9",   18.75,  118.75], ["M9",   18.75,  123.75], ["M9",   18.75,  128.75],
    ["M9",   23.75,  118.75], ["M9",   23.75,  123.75], ["M9",   23.75,  128.75],
    ["M9",   28.75,  118.75], ["M9",   28.75,  123.75], ["M9",   28.75,  128.75],
    ["M9",   18.75,  218.75], ["M9",   18.75,  223.75], ["M9",   18.75,  228.75],
    ["M9",   23.75,  218.75], ["M9",   23.75,  223.75], ["M9",   23.75,  228.75],
    ["M9",   28.75,  218.75], ["M9",   28.75,  223.75], ["M9",   28.75,  228.75],
    ["M9",   68.75,   68.75], ["M9",   68.75,   73.75], ["M9",   68.75,   78.75],
    ["M9",   73.75,   68.75], ["M9",   73.75,   73.75], ["M9",   73.75,   78.75],
    ["M9",   78.75,   68.75], ["M9",   78.75,   73.75], ["M9",   78.75,   78.75],
    ["M9",   68.75,  168.75], ["M9",   68.75,  173.75], ["M9",   68.75,  178.75],
    ["M9",   73.75,  168.75], ["M9",   73.75,  173.75], ["M9",   73.75,  178.75],
    ["M9",   78.75,  168.75], ["M9",   78.75,  173.75], ["M9",   78.75,  178.75],
    ["M9",  118.75,   18.75], ["M9",  118.75,   23.75], ["M9",  118.75,   28.75],
    ["M9",  123.75,   18.75], ["M9",  123.75,   23.75], ["M9",  123.75,   28.75],
    ["M9",  128.75,   18.75], ["M9",  128.75,   23.75], ["M9",  128.75,   28.75],
    ["M9",  118.75,  118.75], ["M9",  118.75,  123.75], ["M9",  118.75,  128.75],
    ["M9",  123.75,  118.75], ["M9",  123.75,  123.75], ["M9",  123.75,  128.75],
    ["M9",  128.75,  118.75], ["M9",  128.75,  123.75], ["M9",  128.75,  128.75],
    ["M9",  118.75,  218.75], ["M9",  118.75,  223.75], ["M9",  118.75,  228.75],
    ["M9",  123.75,  218.75], ["M9",  123.75,  223.75], ["M9",  123.75,  228.75],
    ["M9",  128.75,  218.75], ["M9",  128.75,  223.75], ["M9",  128.75,  228.75]
]
sources.VSS = [
    ["M9",   21.25,   71.25], ["M9",   21.25,   76.25], ["M9",   21.25,   81.25],
    ["M9",   26.25,   71.25], ["M9",   26.25,   76.25], ["M9",   26.25,   81.25],
    ["M9",   31.25,   71.25], ["M9",   31.25,   76.25], ["M9",   31.25,   81.25],
    ["M9",   21.25,  171.25], ["M9",   21.25,  176.25], ["M9",   21.25,  181.25],
    ["M9",   26.25,  171.25], ["M9",   26.25,  176.25], ["M9",   26.25,  181.25],
    ["M9",   31.25,  171.25], ["M9",   31.25,  176.25], ["M9",   31.25,  181.25],
    ["M9",   71.25,   21.25], ["M9",   71.25,   26.25], ["M9",   71.25,   31.25],
    ["M9",   76.25,   21.25], ["M9",   76.25,   26.25], ["M9",   76.25,   31.25],
    ["M9",   81.25,   21.25], ["M9",   81.25,   26.25], ["M9",   81.25,   31.25],
    ["M9",   71.25,  121.25], ["M9",   71.25,  126.25], ["M9",   71.25,  131.25],
    ["M9",   76.25,  121.25], ["M9",   76.25,  126.25], ["M9",   76.25,  131.25],
    ["M9",   81.25,  121.25], ["M9",   81.25,  126.25], ["M9",   81.25,  131.25],
    ["M9",   71.25,  221.25], ["M9",   71.25,  226.25], ["M9",   71.25,  231.25],
    ["M9",   76.25,  221.25], ["M9",   76.25,  226.25], ["M9",   76.25,  231.25],
    ["M9",   81.25,  221.25], ["M9",   81.25,  226.25], ["M9",   81.25,  231.25],
    ["M9",  121.25,   71.25], ["M9",  121.25,   76.25], ["M9",  121.25,   81.25],
    ["M9",  126.25,   71.25], ["M9",  126.25,   76.25], ["M9",  126.25,   81.25],
    ["M9",  131.25,   71.25], ["M9",  131.25,   76.25], ["M9",  131.25,   81.25],
    ["M9",  121.25,  171.25], ["M9",  121.25,  176.25], ["M9",  121.25,  181.25],
    ["M9",  126.25,  171.25], ["M9",  126.25,  176.25], ["M9",  126.25,  181.25],
    ["M9",  131.25,  171.25], ["M9",  131.25,  176.25], ["M9",  131.25,  181.25]
]

# ==================================================================
# Frozen against release 2.0
# ==================================================================

# A change in metal alone: every cell of release 2.0 keeps its master,
# place and orientation, fill and taps included, and only the wires and
# vias of the nets that the change touches are drawn again
[frozen]
start  = "build/boarfish_voq_m16/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
          "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "ECO 2 takes up spare cells of release 2.0 in metal"
# The nets whose wires and vias the change draws again, which the layer
# items name: written by scripts/rerouted_nets.py from the ECO record
# and the two final DEFs of run 025's last layout
except = [
    # nets of the ECO record: new nets, nets that gained or lost a pin, cut tie nets (468)
    "_000144_", "_000145_", "_000146_", "_000147_", "_000148_", "_000149_",
    "_000150_", "_000151_", "_000152_", "_000153_", "_000922_", "_003718_",
    "_004580_", "_005918_", "_005919_", "_005920_", "_005921_", "_005922_",
    "_005923_", "_005924_", "_005925_", "_007345_", "_007346_", "_007347_",
    "_007356_", "_007357_", "_007358_", "_007359_", "_007601_", "_008547_",
    "_010526_", "_010527_", "_010528_", "_010529_", "_010685_", "_010690_",
    "_028975_", "_028976_", "_040110_", "_040112_", "_040117_", "_040120_",
    "_042861_", "_042862_", "_042863_", "_042913_", "eco2_enable_0__n", "eco2_enable_1__n",
    "eco2_enable_2__n", "eco2_enable_3__n", "eco2_enable_4__n", "eco2_enable_5__n", "eco2_enable_6__n", "eco2_enable_7__n",
    "eco2_n1", "eco2_n10", "eco2_n100", "eco2_n101", "eco2_n102", "eco2_n103",
    "eco2_n104", "eco2_n105", "eco2_n106", "eco2_n107", "eco2_n108", "eco2_n109",
    "eco2_n11", "eco2_n110", "eco2_n111", "eco2_n112", "eco2_n113", "eco2_n114",
    "eco2_n115", "eco2_n116", "eco2_n117", "eco2_n118", "eco2_n119", "eco2_n12",
    "eco2_n120", "eco2_n121", "eco2_n122", "eco2_n123", "eco2_n124", "eco2_n125",
    "eco2_n126", "eco2_n127", "eco2_n128", "eco2_n129", "eco2_n13", "eco2_n130",
    "eco2_n131", "eco2_n132", "eco2_n133", "eco2_n134", "eco2_n135", "eco2_n136",
    "eco2_n137", "eco2_n138", "eco2_n139", "eco2_n14", "eco2_n140", "eco2_n141",
    "eco2_n142", "eco2_n143", "eco2_n144", "eco2_n145", "eco2_n146", "eco2_n147",
    "eco2_n148", "eco2_n149", "eco2_n15", "eco2_n150", "eco2_n151", "eco2_n152",
    "eco2_n153", "eco2_n154", "eco2_n155", "eco2_n156", "eco2_n157", "eco2_n158",
    "eco2_n159", "eco2_n16", "eco2_n160", "eco2_n161", "eco2_n162", "eco2_n163",
    "eco2_n164", "eco2_n165", "eco2_n166", "eco2_n167", "eco2_n168", "eco2_n169",
    "eco2_n17", "eco2_n170", "eco2_n171", "eco2_n172", "eco2_n173", "eco2_n174",
    "eco2_n175", "eco2_n176", "eco2_n177", "eco2_n178", "eco2_n179", "eco2_n18",
    "eco2_n180", "eco2_n181", "eco2_n182", "eco2_n183", "eco2_n184", "eco2_n185",
    "eco2_n186", "eco2_n187", "eco2_n188", "eco2_n189", "eco2_n19", "eco2_n190",
    "eco2_n191", "eco2_n2", "eco2_n20", "eco2_n21", "eco2_n22", "eco2_n23",
    "eco2_n24", "eco2_n25", "eco2_n26", "eco2_n27", "eco2_n28", "eco2_n29",
    "eco2_n3", "eco2_n30", "eco2_n31", "eco2_n32", "eco2_n33", "eco2_n34",
    "eco2_n35", "eco2_n36", "eco2_n37", "eco2_n38", "eco2_n39", "eco2_n4",
    "eco2_n40", "eco2_n41", "eco2_n42", "eco2_n43", "eco2_n44", "eco2_n45",
    "eco2_n46", "eco2_n47", "eco2_n48", "eco2_n49", "eco2_n5", "eco2_n50",
    "eco2_n51", "eco2_n52", "eco2_n53", "eco2_n54", "eco2_n55", "eco2_n56",
    "eco2_n57", "eco2_n58", "eco2_n59", "eco2_n6", "eco2_n60", "eco2_n61",
    "eco2_n62", "eco2_n63", "eco2_n64", "eco2_n65", "eco2_n66", "eco2_n67",
    "eco2_n68", "eco2_n69", "eco2_n7", "eco2_n70", "eco2_n71", "eco2_n72",
    "eco2_n73", "eco2_n74", "eco2_n75", "eco2_n76", "eco2_n77", "eco2_n78",
    "eco2_n79", "eco2_n8", "eco2_n80", "eco2_n81", "eco2_n82", "eco2_n83",
    "eco2_n84", "eco2_n85", "eco2_n86", "eco2_n87", "eco2_n88", "eco2_n89",
    "eco2_n9", "eco2_n90", "eco2_n91", "eco2_n92", "eco2_n93", "eco2_n94",
    "eco2_n95", "eco2_n96", "eco2_n97", "eco2_n98", "eco2_n99", "net10430",
    "net10431", "net10433", "net10438", "net10453", "net10458", "net10466",
    "net10467", "net10484", "net10970", "net11003", "net9841", "net9847",
    "net9848", "net9858", "net9860", "net9864", "net9874", "scan_enable_0_142_y",
    "scan_enable_0_186_y", "scan_enable_0_270_y", "scan_enable_0_276_y", "scan_enable_0_286_y", "scan_enable_0_413_y", "spare_10_10_tied",
    "spare_10_11_tied", "spare_10_2_tied", "spare_10_3_tied", "spare_10_4_tied", "spare_10_5_tied", "spare_10_6_tied",
    "spare_10_7_tied", "spare_10_8_tied", "spare_10_9_tied", "spare_14_10_tied", "spare_14_11_tied", "spare_14_13_tied",
    "spare_14_14_tied", "spare_14_15_tied", "spare_14_16_tied", "spare_14_17_tied", "spare_14_18_tied", "spare_14_19_tied",
    "spare_14_1_tied", "spare_14_20_tied", "spare_14_26_tied", "spare_14_27_tied", "spare_14_2_tied", "spare_14_31_tied",
    "spare_14_32_tied", "spare_14_3_tied", "spare_14_4_tied", "spare_14_5_tied", "spare_14_6_tied", "spare_14_7_tied",
    "spare_14_8_tied", "spare_14_9_tied", "spare_15_0_tied", "spare_15_10_tied", "spare_15_11_tied", "spare_15_16_tied",
    "spare_15_17_tied", "spare_15_18_tied", "spare_15_1_tied", "spare_15_2_tied", "spare_15_31_tied", "spare_15_32_tied",
    "spare_15_3_tied", "spare_15_4_tied", "spare_15_5_tied", "spare_15_6_tied", "spare_15_7_tied", "spare_15_8_tied",
    "spare_15_9_tied", "spare_16_0_tied", "spare_16_10_tied", "spare_16_11_tied", "spare_16_6_tied", "spare_16_7_tied",
    "spare_16_8_tied", "spare_16_9_tied", "spare_17_10_tied", "spare_17_11_tied", "spare_17_16_tied", "spare_17_22_tied",
    "spare_17_23_tied", "spare_17_2_tied", "spare_17_3_tied", "spare_17_4_tied", "spare_17_5_tied", "spare_17_8_tied",
    "spare_17_9_tied", "spare_18_10_tied", "spare_18_11_tied", "spare_18_16_tied", "spare_18_17_tied", "spare_18_18_tied",
    "spare_18_20_tied", "spare_18_2_tied", "spare_18_3_tied", "spare_18_4_tied", "spare_18_5_tied", "spare_18_6_tied",
    "spare_18_7_tied", "spare_19_10_tied", "spare_19_11_tied", "spare_19_18_tied", "spare_19_1_tied", "spare_19_5_tied",
    "spare_20_4_tied", "spare_20_5_tied", "spare_20_6_tied", "spare_20_7_tied", "spare_20_8_tied", "spare_20_9_tied",
    "spare_21_10_tied", "spare_21_11_tied", "spare_21_12_tied", "spare_21_13_tied", "spare_21_14_tied", "spare_21_15_tied",
    "spare_21_16_tied", "spare_21_17_tied", "spare_21_18_tied", "spare_21_22_tied", "spare_21_23_tied", "spare_21_2_tied",
    "spare_21_3_tied", "spare_21_4_tied", "spare_21_6_tied", "spare_21_7_tied", "spare_21_9_tied", "spare_22_15_tied",
    "spare_25_10_tied", "spare_25_12_tied", "spare_25_13_tied", "spare_25_14_tied", "spare_25_15_tied", "spare_25_22_tied",
    "spare_25_23_tied", "spare_25_4_tied", "spare_25_5_tied", "spare_25_6_tied", "spare_25_7_tied", "spare_25_9_tied",
    "spare_2_15_tied", "spare_2_16_tied", "spare_2_17_tied", "spare_2_18_tied", "spare_2_2_tied", "spare_2_3_tied",
    "spare_2_5_tied", "spare_3_13_tied", "spare_3_14_tied", "spare_3_15_tied", "spare_3_16_tied", "spare_3_17_tied",
    "spare_3_18_tied", "spare_3_19_tied", "spare_3_20_tied", "spare_3_21_tied", "spare_3_7_tied", "spare_4_26_tied",
    "spare_4_27_tied", "spare_4_2_tied", "spare_4_3_tied", "spare_4_4_tied", "spare_4_5_tied", "spare_4_6_tied",
    "spare_5_10_tied", "spare_5_11_tied", "spare_5_12_tied", "spare_5_13_tied", "spare_5_14_tied", "spare_5_15_tied",
    "spare_5_26_tied", "spare_5_27_tied", "spare_5_2_tied", "spare_5_3_tied", "spare_5_4_tied", "spare_5_5_tied",
    "spare_5_6_tied", "spare_5_7_tied", "spare_6_10_tied", "spare_6_11_tied", "spare_6_14_tied", "spare_6_15_tied",
    "spare_6_16_tied", "spare_6_1_tied", "spare_6_20_tied", "spare_6_26_tied", "spare_6_27_tied", "spare_6_2_tied",
    "spare_6_31_tied", "spare_6_32_tied", "spare_6_3_tied", "spare_6_4_tied", "spare_6_5_tied", "spare_6_6_tied",
    "spare_6_7_tied", "spare_6_8_tied", "spare_6_9_tied", "spare_7_0_tied", "spare_7_10_tied", "spare_7_11_tied",
    "spare_7_15_tied", "spare_7_16_tied", "spare_7_17_tied", "spare_7_18_tied", "spare_7_19_tied", "spare_7_1_tied",
    "spare_7_20_tied", "spare_7_21_tied", "spare_7_2_tied", "spare_7_31_tied", "spare_7_32_tied", "spare_7_3_tied",
    "spare_7_4_tied", "spare_7_5_tied", "spare_7_6_tied", "spare_7_7_tied", "spare_7_8_tied", "spare_7_9_tied",
    # nets of the spare buffers put in series for hold (4)
    "eco2_hold1", "eco2_hold2", "spare_16_2_tied", "spare_5_9_tied",
    # nets that the router drew again beside them, or whose pins moved to a new net (87)
    "_000155_", "_000160_", "_000161_", "_000165_", "_000166_", "_000187_",
    "_000205_", "_000283_", "_000284_", "_000285_", "_000299_", "_000315_",
    "_000319_", "_000331_", "_000411_", "_000420_", "_000421_", "_000463_",
    "_000590_", "_000668_", "_000677_", "_000684_", "_000691_", "_000817_",
    "_000828_", "_000939_", "_000943_", "_000945_", "_000973_", "_000975_",
    "_000977_", "_001521_", "_001598_", "_002149_", "_002801_", "_003045_",
    "_016984_", "_031373_", "_031374_", "_033517_", "_034473_", "_037418_",
    "_037425_", "_037486_", "_037585_", "_037649_", "_037658_", "_037659_",
    "_037664_", "_037665_", "_037671_", "_037672_", "_037683_", "_037720_",
    "_038354_", "_039057_", "_040843_", "_040965_", "_042165_", "_042166_",
    "clknet_leaf_273_clk", "net1015", "net1033", "net1133", "net1147", "net1153",
    "net1223", "net1279", "net1520", "net1681", "net1727", "net2178",
    "net3856", "net3901", "net4540", "net4599", "net4656", "net4667",
    "net5147", "net5484", "net5895", "net5898", "net6228", "net6255",
    "net6269", "net6588", "net6643",
]

# ==================================================================
# ECO targets
# ==================================================================

# No cell of release 2.0 is added, removed, resized or moved: the change
# takes up spares that are already placed.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# Bound from the ECO record that scripts/eco_spares.py writes before the
# layout run (build/boarfish_voq_eco2/spares/record.txt): the change
# gives 269 nets new pins and cuts 199 tie nets, 468 nets in all. Hold
# may take up to five spare buffers for each of the 8 new registers, and
# each such buffer changes three nets (its tie net, its output and the
# net that it now loads), 120 more. The sum, 588, is doubled for the
# nets beside them that the router takes up again: 1176.
[[goal]]
figure = "nets_rerouted"
max    = 1176

# ==================================================================
# Faults
# ==================================================================

# A disabled class must still take XON, or a flag set before the class
# was disabled waits for ever with BP_TICK at 0. The gate exists only in
# the patched copy, so the fault changes the RTL patch, and the class_xon
# run must be the one that fails.
[[fault]]
patch = "tests/faults/bp_class_xon_dropped.patch"
build = "make eco2-source"
fails = "bench:run/test=class_xon,seed=5"
