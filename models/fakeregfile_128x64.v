// ============================================================================
// fakeregfile_128x64.v: behavioural model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Read port
  // The macro's result for a read and a write of one word in the same cycle is
  // not documented, so the model returns X for the whole word and reports it.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in)) begin
        rdata_out <= {64{1'bx}};
        $error("fakeregfile_128x64 %m: read and write of word %0d in one cycle", raddr_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
