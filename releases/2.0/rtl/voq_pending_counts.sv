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
  logic [12:0] increment_value;
  logic [12:0] granted_count;
  logic [12:0] decrement_value;
  logic        decrement_nonzero;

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
  assign granted_count = pending_flat[grant_queue*13 +: 13];

  // ==========================================================================
  // Shared increment and decrement
  // ==========================================================================

  // At most one queue is admitted and one granted in a cycle, so one
  // incrementer and one decrementer serve all counts. Admission decides on
  // the looked-up count, so the increment reuses the lookup.
  assign increment_value = lookup_pending + 13'd1;
  assign decrement_value = granted_count - 13'd1;
  assign decrement_nonzero = (granted_count != 13'd1);

  // The count holds when an admission and a grant of one queue meet.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic increment;
      logic decrement;
      increment = admit_valid && (admit_queue == 7'(q));
      decrement = grant_valid && (grant_queue == 7'(q));
      count_next[q] = count[q];
      nonzero_next[q] = (count[q] != '0);
      if (increment && !decrement) begin
        count_next[q] = increment_value;
        nonzero_next[q] = 1'b1;
      end else if (decrement && !increment) begin
        count_next[q] = decrement_value;
        nonzero_next[q] = decrement_nonzero;
      end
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
  // Interface rule
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!core_reset && admit_valid) begin
      assert (admit_queue == lookup_queue)
        else $error("admitted queue %0d differs from the looked-up queue %0d", admit_queue, lookup_queue);
    end
  end

endmodule
