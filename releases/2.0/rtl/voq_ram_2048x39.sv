// ============================================================================
// voq_ram_2048x39.sv: 2048x39 single-port RAM with BIST collar
// ============================================================================

module voq_ram_2048x39 (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        test_read;
  logic        test_write;
  logic [10:0] test_address;
  logic [38:0] test_write_data;
  logic        macro_enable;
  logic        macro_write_enable;
  logic [10:0] macro_address;
  logic [38:0] macro_write_data;

  voq_bist_collar #(
    .DEPTH         (2048),
    .ADDRESS_WIDTH (11),
    .WIDTH         (39)
  ) u_collar (
    .clk             (clk),
    .core_reset      (core_reset),
    .bist_start      (bist_start),
    .test_read       (test_read),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_write_data (test_write_data),
    .read_data       (read_data),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // Collar select
  assign macro_enable       = bist_mode ? (test_read | test_write) : enable;
  assign macro_write_enable = bist_mode ? test_write : write_enable;
  assign macro_address      = bist_mode ? test_address : address;
  assign macro_write_data   = bist_mode ? test_write_data : write_data;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
