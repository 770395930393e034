{
  "top": "boarfish_voq",
  "files": [
    "rtl/voq_sync.sv",
    "rtl/voq_reset_sync.sv",
    "rtl/voq_tap_reset_sync.sv",
    "rtl/voq_clock_gate.sv",
    "rtl/voq_scan_out.sv",
    "rtl/voq_secded_encode.sv",
    "rtl/voq_secded_decode.sv",
    "rtl/voq_link_check.sv",
    "rtl/voq_bist_collar.sv",
    "rtl/voq_regfile_128x64.sv",
    "rtl/voq_ram_2048x39.sv",
    "rtl/voq_link_memory.sv",
    "rtl/voq_free_list.sv",
    "rtl/voq_hazard.sv",
    "rtl/voq_enqueue.sv",
    "rtl/voq_dequeue.sv",
    "rtl/voq_queue_engine.sv",
    "rtl/voq_pending_counts.sv",
    "rtl/voq_deficit.sv",
    "rtl/voq_member_arbiter.sv",
    "rtl/voq_class_arbiter.sv",
    "rtl/voq_credits.sv",
    "rtl/voq_scheduler.sv",
    "rtl/voq_backpressure.sv",
    "rtl/voq_registers.sv",
    "rtl/voq_ahb_slave.sv",
    "rtl/voq_tap.sv",
    "rtl/voq_bist_controller.sv",
    "rtl/boarfish_voq.sv"
  ],
  "inc": [],
  "defines": {
    "MEMBERS": 16,
    "IDCODE": "32'h3B0A6001"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "boarfish_voq_tb",
    "files": [
      "tb/boarfish_voq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=saturation +seed=2",
      "+test=latency +seed=3",
      "+test=admission +seed=4",
      "+test=class_xon +seed=5",
      "+test=xoff +seed=6",
      "+test=registers +seed=7",
      "+test=resets +seed=8",
      "+test=bist +seed=9",
      "+test=dr +seed=10",
      "+test=cases +seed=11",
      "+test=bist_faults +seed=12 +mem_fault=g_descriptor[1]:sa1:2047:38:1000:25000,g_bank[0]:sa1:3:7:1000:25000,g_bank[2]:sa0:127:63:1000:25000,u_head_state:sa1:64:11:1000:25000,g_bank[5]:sa0:0:0:27000:51000,g_bank[1]:sa0:77:40:27000:51000,g_bank[3]:sa1:12:25:27000:51000,u_tail_state:alias:90:37:53000:77000,g_bank[6]:sa0:33:50:53000:77000,g_descriptor[0]:alias:0:1024:79000:103000,g_bank[4]:sa1:100:0:79000:103000,g_bank[7]:sa0:64:32:79000:103000"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/voq_reference.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
