models/cells/ICGx2_ASAP7_75t_L.v
rtl/voq_sync.sv
rtl/voq_reset_sync.sv
rtl/voq_clock_gate.sv
rtl/voq_ahb_slave.sv
rtl/voq_registers.sv
tests/unit/voq_ahb_slave_tb.sv
