# ------------------------------------------------------------------
# boarfish_voq_1g.toml    Sign-off configuration, 1 GHz speed grade
# ------------------------------------------------------------------

include = "signoff/boarfish_voq_1g.limits.toml"
design  = "design.json"

[files]
synth = "build/boarfish_voq_1g/synth/synth.v"
def   = "build/boarfish_voq_1g/final/final.def"
gds   = "build/boarfish_voq_1g/final/boarfish_voq.gds"

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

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
# Feed points written by scripts/bump_sources.py from build/boarfish_voq_m16/place/placed.def,
# release 2.0's outline and bump map, which release 3.0 keeps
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
# Faults
# ==================================================================

# The admission decision must take MEMBER_ENABLE of its own cycle, which
# the ports can't show. The enqueue unit's assertion catches a copy that
# takes it one cycle late.
[[fault]]
patch = "tests/faults/member_enable_late.patch"
fails = "bench"

# A disabled class must still take XON, or a flag set before the class
# was disabled waits for ever with BP_TICK at 0. The class_xon run must
# be the one that fails.
[[fault]]
patch = "tests/faults/bp_class_xon_main.patch"
fails = "bench:run/test=class_xon,seed=5"
