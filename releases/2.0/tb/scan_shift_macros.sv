// ------------------------------------------------------------------
// scan_shift_macros.sv    Macro shells for the scan shift testbench
// ------------------------------------------------------------------

// Scan shift never reads the macros, and the chains drive their pins
// with arbitrary values, which the behavioural models would flag as
// read and write collisions. These shells drive unknown read data.

module fakeram7_2048x39 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [10:0] addr_in,
  input  wire [38:0] wd_in,
  output wire [38:0] rd_out
);

  assign rd_out = {39{1'bx}};

endmodule

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output wire [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  assign rdata_out = {64{1'bx}};

endmodule
