// ============================================================================
// voq_pending_counts.sv
// Per-queue count of admitted, ungranted descriptors
// ============================================================================

module voq_pending_counts #(
  parameter int QUEUES = 128
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 admit_valid,
  input  logic [6:0]           admit_queue,
  input  logic                 grant_valid,
  input  logic [6:0]           grant_queue,

  input  logic [6:0]           lookup_queue,
  output logic [12:0]          lookup_pending,

  output logic [QUEUES-1:0]    nonzero_next,
  output logic [128*13-1:0]    pending_flat
);

  logic [12:0] count      [QUEUES];
  logic [12:0] count_next [QUEUES];

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The step is +1 or -1 and the counter holds when an admission and a grant
  // of the same queue meet, so one adder per queue serves both directions.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic increment;
      logic decrement;
      increment = admit_valid && (admit_queue == 7'(q));
      decrement = grant_valid && (grant_queue == 7'(q));
      count_next[q] = count[q];
      if (increment != decrement) begin
        count_next[q] = count[q] + {{12{decrement}}, 1'b1};
      end
      nonzero_next[q] = (count_next[q] != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        count[q] <= '0;
      end else begin
        count[q] <= count_next[q];
      end
    end
  end

  // ==========================================================================
  // Register view and admission lookup
  // ==========================================================================

  always_comb begin
    pending_flat = '0;
    for (int q = 0; q < QUEUES; q++) begin
      pending_flat[q*13 +: 13] = count[q];
    end
  end

  // Queues beyond QUEUES read zero, so every lookup index is defined.
  assign lookup_pending = pending_flat[lookup_queue*13 +: 13];

endmodule
