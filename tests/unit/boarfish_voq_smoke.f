+define+MEMBERS=16
models/cells/ICGx2_ASAP7_75t_L.v
models/cells/AND2x2_ASAP7_75t_L.v
models/cells/TIELOx1_ASAP7_75t_L.v
models/fakeram7_2048x39.v
models/fakeregfile_128x64.v
rtl/boarfish_voq.sv
rtl/voq_ahb_slave.sv
rtl/voq_backpressure.sv
rtl/voq_bist_collar.sv
rtl/voq_bist_controller.sv
rtl/voq_class_arbiter.sv
rtl/voq_clock_gate.sv
rtl/voq_credits.sv
rtl/voq_deficit.sv
rtl/voq_dequeue.sv
rtl/voq_enqueue.sv
rtl/voq_free_list.sv
rtl/voq_hazard.sv
rtl/voq_link_check.sv
rtl/voq_link_memory.sv
rtl/voq_member_arbiter.sv
rtl/voq_pending_counts.sv
rtl/voq_queue_engine.sv
rtl/voq_ram_2048x39.sv
rtl/voq_regfile_128x64.sv
rtl/voq_registers.sv
rtl/voq_reset_sync.sv
rtl/voq_scan_out.sv
rtl/voq_scheduler.sv
rtl/voq_secded_decode.sv
rtl/voq_secded_encode.sv
rtl/voq_sync.sv
rtl/voq_tap.sv
rtl/voq_tap_reset_sync.sv
tests/unit/boarfish_voq_smoke_tb.sv
