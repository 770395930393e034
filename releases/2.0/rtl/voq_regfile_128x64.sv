// ============================================================================
// voq_regfile_128x64.sv: 128x64 register file with BIST collar
// ============================================================================

module voq_regfile_128x64 (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        test_read;
  logic        test_write;
  logic [6:0]  test_address;
  logic [63:0] test_write_data;
  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  voq_bist_collar #(
    .DEPTH         (128),
    .ADDRESS_WIDTH (7),
    .WIDTH         (64)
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
  assign macro_read_enable   = bist_mode ? test_read : read_enable;
  assign macro_read_address  = bist_mode ? test_address : read_address;
  assign macro_write_enable  = bist_mode ? test_write : write_enable;
  assign macro_write_address = bist_mode ? test_address : write_address;
  assign macro_write_data    = bist_mode ? test_write_data : write_data;
  assign macro_write_mask    = bist_mode ? {64{1'b1}} : write_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
