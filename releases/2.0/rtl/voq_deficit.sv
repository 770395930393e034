// ============================================================================
// voq_deficit.sv
// Per-queue signed deficit with charge and refill
// ============================================================================

module voq_deficit #(
  parameter int QUEUES = 128
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 charge_cycle,
  input  logic [QUEUES-1:0]    refill,

  input  logic                 charge_valid,
  input  logic [6:0]           charge_queue,
  input  logic [13:0]          charge_length,

  input  logic [128*16-1:0]    quantum_flat,

  output logic [QUEUES-1:0]    positive,
  output logic [QUEUES-1:0]    refill_positive
);

  localparam int WIDTH = 17;
  localparam logic signed [WIDTH-1:0] LOWEST = {1'b1, {(WIDTH-1){1'b0}}};

  logic signed [WIDTH-1:0]  deficit      [QUEUES];
  logic signed [WIDTH-1:0]  deficit_next [QUEUES];
  logic signed [WIDTH-1:0]  refill_sum   [QUEUES];
  logic        [QUEUES-1:0] refill_sum_positive;
  logic        [QUEUES-1:0] positive_next;
  logic        [QUEUES-1:0] refill_positive_next;

  logic signed [WIDTH-1:0]  charged_deficit;
  logic signed [WIDTH+1:0]  charged_wide;
  logic        [15:0]       charged_quantum;
  logic signed [WIDTH+1:0]  charge_difference;
  logic signed [WIDTH+1:0]  charge_refill_sum;
  logic signed [WIDTH-1:0]  charge_result;
  logic                     charge_positive;
  logic                     charge_refill_positive;

  // ==========================================================================
  // Refill sums
  // ==========================================================================

  // A refill reaches only a deficit at or below zero, so its sum fits. The
  // sum of a positive deficit may wrap, but no refill reads it then.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      refill_sum[q] = deficit[q] + $signed({1'b0, quantum_flat[q*16 +: 16]});
      refill_sum_positive[q] = !refill_sum[q][WIDTH-1] && (refill_sum[q] != '0);
    end
  end

  // ==========================================================================
  // Shared charge
  // ==========================================================================

  // Charges arrive at most once a frame, so one subtractor serves every
  // queue. The result saturates at the most negative value.
  always_comb begin
    charged_deficit = '0;
    charged_quantum = '0;
    for (int q = 0; q < QUEUES; q++) begin
      if (charge_queue == 7'(q)) begin
        charged_deficit = deficit[q];
        charged_quantum = quantum_flat[q*16 +: 16];
      end
    end
  end

  assign charged_wide = $signed({{2{charged_deficit[WIDTH-1]}}, charged_deficit});
  assign charge_difference = charged_wide - $signed({5'd0, charge_length});
  assign charge_result = (charge_difference[WIDTH+1:WIDTH-1] == 3'b110)
                       ? LOWEST : charge_difference[WIDTH-1:0];
  assign charge_positive = (charged_deficit > $signed({3'd0, charge_length}));
  assign charge_refill_sum = charged_wide + $signed({3'd0, charged_quantum}) - $signed({5'd0, charge_length});
  assign charge_refill_positive = (charge_refill_sum > 0);

  // ==========================================================================
  // Update and flags
  // ==========================================================================

  // The charge cycle writes the charged queue and registers both flags of
  // every queue for the decision in the refill cycle. The refill cycle
  // writes the refilled queues and keeps the positive flag exact, so a
  // quantum write between the two cycles can't leave it wrong.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic charged;
      charged = charge_cycle && charge_valid && (charge_queue == 7'(q));

      deficit_next[q] = deficit[q];
      positive_next[q] = positive[q];
      refill_positive_next[q] = refill_positive[q];
      if (charge_cycle) begin
        refill_positive_next[q] = refill_sum_positive[q];
        if (charged) begin
          deficit_next[q] = charge_result;
          positive_next[q] = charge_positive;
          refill_positive_next[q] = charge_refill_positive;
        end
      end else if (refill[q]) begin
        deficit_next[q] = refill_sum[q];
        positive_next[q] = refill_sum_positive[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        deficit[q] <= '0;
        positive[q] <= 1'b0;
        refill_positive[q] <= 1'b0;
      end else begin
        deficit[q] <= deficit_next[q];
        positive[q] <= positive_next[q];
        refill_positive[q] <= refill_positive_next[q];
      end
    end
  end

endmodule
