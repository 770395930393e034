// ============================================================================
// voq_class_arbiter.sv
// Weighted round robin over classes by packet count
// ============================================================================

module voq_class_arbiter (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [7:0]  request,
  input  logic        advance,
  input  logic [63:0] class_weight_flat,

  output logic [7:0]  winner,
  output logic [2:0]  winner_index
);

  logic [7:0] budget      [8];
  logic [7:0] budget_next [8];
  logic [7:0] budget_left;
  logic [7:0] above_last;
  logic [7:0] with_budget;
  logic       reload;
  logic [7:0] pool;
  logic [7:0] masked;
  logic [7:0] candidates;

  // ==========================================================================
  // Selection
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      budget_left[c] = (budget[c] != '0);
    end
  end

  // Budgets are reloaded when every requesting class has spent its own.
  assign with_budget = request & budget_left;
  assign reload = (with_budget == '0);
  assign pool = reload ? request : with_budget;

  assign masked = pool & above_last;
  assign candidates = (masked != '0) ? masked : pool;
  assign winner = candidates & (~candidates + 8'd1);

  always_comb begin
    winner_index = '0;
    for (int c = 0; c < 8; c++) begin
      winner_index = winner_index | ({3{winner[c]}} & 3'(c));
    end
  end

  // ==========================================================================
  // Budgets and pointer
  // ==========================================================================

  // A weight of zero is taken as one.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      logic [7:0] weight;
      logic [7:0] base;
      weight = class_weight_flat[c*8 +: 8];
      if (weight == '0) begin
        weight = 8'd1;
      end
      base = reload ? weight : budget[c];
      budget_next[c] = base - {7'd0, winner[c]};
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (core_reset) begin
        budget[c] <= '0;
      end else if (advance) begin
        budget[c] <= budget_next[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      above_last <= '1;
    end else if (advance) begin
      above_last <= ~(winner | (winner - 8'd1));
    end
  end

endmodule
