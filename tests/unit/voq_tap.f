rtl/voq_sync.sv
rtl/voq_reset_sync.sv
rtl/voq_tap_reset_sync.sv
rtl/voq_tap.sv
rtl/voq_bist_controller.sv
tests/unit/voq_tap_tb.sv
