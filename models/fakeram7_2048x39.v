// ============================================================================
// fakeram7_2048x39.v: behavioural model of the 2048x39 single-port RAM
// ============================================================================

module fakeram7_2048x39 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [10:0] addr_in,
  input  wire [38:0] wd_in,
  output reg  [38:0] rd_out
);

  reg [38:0] memory [0:2047];

  // Single port
  // A write replaces the word, and the read data of a write cycle is unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= {39{1'bx}};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
