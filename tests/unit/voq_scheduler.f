rtl/voq_pending_counts.sv
rtl/voq_deficit.sv
rtl/voq_member_arbiter.sv
rtl/voq_class_arbiter.sv
rtl/voq_credits.sv
rtl/voq_scheduler.sv
rtl/voq_backpressure.sv
tests/unit/voq_scheduler_tb.sv
