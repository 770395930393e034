// ============================================================================
// voq_member_arbiter.sv
// Round robin over the members of one class
// ============================================================================

module voq_member_arbiter (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [15:0] request,
  input  logic        advance,

  output logic [3:0]  winner_index
);

  logic [15:0] above_last;
  logic [15:0] masked;
  logic [15:0] candidates;
  logic [15:0] winner;

  // ==========================================================================
  // Selection
  // ==========================================================================

  // Members above the last winner come first, then the search wraps.
  assign masked = request & above_last;
  assign candidates = (masked != '0) ? masked : request;
  assign winner = candidates & (~candidates + 16'd1);

  always_comb begin
    winner_index = '0;
    for (int i = 0; i < 16; i++) begin
      winner_index = winner_index | ({4{winner[i]}} & 4'(i));
    end
  end

  // ==========================================================================
  // Pointer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      above_last <= '1;
    end else if (advance) begin
      above_last <= ~(winner | (winner - 16'd1));
    end
  end

endmodule
