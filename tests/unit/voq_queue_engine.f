models/fakeregfile_128x64.v
models/fakeram7_2048x39.v
rtl/voq_link_check.sv
rtl/voq_secded_encode.sv
rtl/voq_secded_decode.sv
rtl/voq_bist_collar.sv
rtl/voq_regfile_128x64.sv
rtl/voq_ram_2048x39.sv
rtl/voq_link_memory.sv
rtl/voq_free_list.sv
rtl/voq_hazard.sv
rtl/voq_enqueue.sv
rtl/voq_dequeue.sv
rtl/voq_queue_engine.sv
tests/unit/voq_queue_engine_tb.sv
