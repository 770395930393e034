// ============================================================================
// voq_deficit.sv
// Per-queue signed deficit with charge and refill
// ============================================================================

module voq_deficit #(
  parameter int QUEUES = 128
) (
  input  logic                 clk,
  input  logic                 core_reset,

  input  logic                 refill_cycle,
  input  logic [QUEUES-1:0]    refill,

  input  logic                 charge_valid,
  input  logic [6:0]           charge_queue,
  input  logic [13:0]          charge_length,

  input  logic [128*16-1:0]    quantum_flat,

  output logic [QUEUES-1:0]    positive_next,
  output logic [QUEUES-1:0]    refill_positive
);

  localparam int WIDTH = 18;

  logic signed [WIDTH-1:0] deficit      [QUEUES];
  logic signed [WIDTH-1:0] deficit_next [QUEUES];
  logic        [QUEUES-1:0] positive;
  logic signed [WIDTH-1:0] charge_operand;

  // ==========================================================================
  // Shared charge operand
  // ==========================================================================

  assign charge_operand = -$signed({4'b0000, charge_length});

  // ==========================================================================
  // Update
  // ==========================================================================

  // The refill sum and the charge difference have separate adders, so the
  // charge never reaches the arbiters through the refill-positive flags.
  // A refill only reaches a deficit at or below zero and cannot overflow. A
  // charge that would wrap below the most negative value is dropped instead.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      logic signed [WIDTH-1:0] refill_sum;
      logic signed [WIDTH-1:0] charge_difference;
      logic                    refill_sum_positive;
      logic                    charge_difference_positive;
      logic                    charged;
      logic                    wrap;

      refill_sum = deficit[q] + $signed({2'b00, quantum_flat[q*16 +: 16]});
      charge_difference = deficit[q] + charge_operand;
      refill_sum_positive = !refill_sum[WIDTH-1] && (refill_sum[WIDTH-2:0] != '0);
      charge_difference_positive = !charge_difference[WIDTH-1] && (charge_difference[WIDTH-2:0] != '0);

      charged = charge_valid && (charge_queue == 7'(q));
      wrap = deficit[q][WIDTH-1] && !charge_difference[WIDTH-1];

      deficit_next[q] = deficit[q];
      positive_next[q] = positive[q];
      if (refill_cycle && refill[q]) begin
        deficit_next[q] = refill_sum;
        positive_next[q] = refill_sum_positive;
      end else if (!refill_cycle && charged && !wrap) begin
        deficit_next[q] = charge_difference;
        positive_next[q] = charge_difference_positive;
      end
      refill_positive[q] = refill_sum_positive;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (core_reset) begin
        deficit[q] <= '0;
        positive[q] <= 1'b0;
      end else begin
        deficit[q] <= deficit_next[q];
        positive[q] <= positive_next[q];
      end
    end
  end

endmodule
