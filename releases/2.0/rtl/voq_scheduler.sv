// ============================================================================
// voq_scheduler.sv
// Deficit round robin scheduler with packet credits
// ============================================================================

module voq_scheduler #(
  parameter int MEMBERS = 16
) (
  input  logic                   clk,
  input  logic                   core_reset,

  input  logic                   grant_slot,
  input  logic                   engine_hold,

  output logic                   grant_valid,
  output logic [6:0]             grant_queue,

  input  logic                   charge_valid,
  input  logic [6:0]             charge_queue,
  input  logic [13:0]            charge_length,

  input  logic                   admit_valid,
  input  logic [6:0]             admit_queue,
  input  logic [6:0]             lookup_queue,
  output logic [12:0]            lookup_pending,

  input  logic [MEMBERS*8-1:0]   xoff,

  input  logic                   deq_credit,
  input  logic                   deq_tx_empty,

  input  logic [128*16-1:0]      quantum_flat,
  input  logic [8*8-1:0]         class_weight_flat,
  input  logic [7:0]             credit_limit,

  output logic [128*13-1:0]      pending_flat,
  output logic [8:0]             outstanding,
  output logic                   credits_enabled,
  output logic                   credit_error
);

  localparam int QUEUES = MEMBERS * 8;

  logic              refill_cycle;
  logic [QUEUES-1:0] nonzero_next;
  logic [QUEUES-1:0] positive;
  logic [QUEUES-1:0] refill_positive;
  logic [QUEUES-1:0] ready;
  logic [QUEUES-1:0] refill;

  logic              held_valid;
  logic [6:0]        held_queue;
  logic [13:0]       held_length;
  logic              apply_valid;
  logic [6:0]        apply_queue;
  logic [13:0]       apply_length;

  logic [7:0]        class_ready;
  logic [7:0]        class_eligible;
  logic [7:0]        class_refill;
  logic [7:0]        class_request;
  logic [15:0]       member_ready    [8];
  logic [15:0]       member_eligible [8];
  logic [15:0]       member_refill   [8];
  logic [15:0]       member_request  [8];
  logic [3:0]        member_index   [8];
  logic [7:0]        class_winner;
  logic [2:0]        class_index;
  logic [3:0]        chosen_member;
  logic              credit_available;
  logic              decision;

  // Decisions and refills share the cycle in which grant_valid is low.
  assign refill_cycle = !grant_slot;

  // ==========================================================================
  // Pending counts
  // ==========================================================================

  voq_pending_counts #(
    .QUEUES (QUEUES)
  ) u_pending_counts (
    .clk            (clk),
    .core_reset     (core_reset),
    .admit_valid    (admit_valid),
    .admit_queue    (admit_queue),
    .grant_valid    (grant_valid),
    .grant_queue    (grant_queue),
    .lookup_queue   (lookup_queue),
    .lookup_pending (lookup_pending),
    .nonzero_next   (nonzero_next),
    .pending_flat   (pending_flat)
  );

  // ==========================================================================
  // Charge alignment
  // ==========================================================================

  // Charges are applied only in the grant cycle, where no refill can meet
  // them. A charge that arrives in the refill cycle waits one cycle here.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= charge_valid && (refill_cycle || held_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (charge_valid) begin
      held_queue <= charge_queue;
      held_length <= charge_length;
    end
  end

  assign apply_valid = !refill_cycle && (held_valid || charge_valid);
  assign apply_queue = held_valid ? held_queue : charge_queue;
  assign apply_length = held_valid ? held_length : charge_length;

  // ==========================================================================
  // Deficits
  // ==========================================================================

  voq_deficit #(
    .QUEUES (QUEUES)
  ) u_deficit (
    .clk             (clk),
    .core_reset      (core_reset),
    .charge_cycle    (grant_slot),
    .refill          (refill),
    .charge_valid    (apply_valid),
    .charge_queue    (apply_queue),
    .charge_length   (apply_length),
    .quantum_flat    (quantum_flat),
    .positive        (positive),
    .refill_positive (refill_positive)
  );

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  // The arbiters see registered bits only. The ready bit is taken from the
  // next state of the count, so a grant is seen by the following decision,
  // and the deficit flags are registered in the charge cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready <= '0;
    end else begin
      ready <= nonzero_next & ~xoff;
    end
  end

  // Queue q is member q/8 of class q%8.
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      member_ready[c] = '0;
      member_eligible[c] = '0;
      member_refill[c] = '0;
      for (int m = 0; m < MEMBERS; m++) begin
        member_ready[c][m] = ready[m*8 + c];
        member_eligible[c][m] = ready[m*8 + c] && positive[m*8 + c];
        member_refill[c][m] = ready[m*8 + c] && refill_positive[m*8 + c];
      end
      class_ready[c] = (member_ready[c] != '0);
      class_eligible[c] = (member_eligible[c] != '0);
      class_refill[c] = class_ready[c] && !class_eligible[c];
    end
  end

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      member_request[c] = class_eligible[c] ? member_eligible[c] : member_refill[c];
      class_request[c] = (member_request[c] != '0);
    end
  end

  // A class refills when it has ready queues and none of them is positive.
  // Its ready queues then compete on the refill flags in the same cycle.
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      refill[q] = class_refill[q % 8] && ready[q];
    end
  end

  // ==========================================================================
  // Arbiters
  // ==========================================================================

  for (genvar c = 0; c < 8; c++) begin : g_member
    voq_member_arbiter u_member_arbiter (
      .clk          (clk),
      .core_reset   (core_reset),
      .request      (member_request[c]),
      .advance      (decision && class_winner[c]),
      .winner_index (member_index[c])
    );
  end

  voq_class_arbiter u_class_arbiter (
    .clk               (clk),
    .core_reset        (core_reset),
    .request           (class_request),
    .advance           (decision),
    .class_weight_flat (class_weight_flat),
    .winner            (class_winner),
    .winner_index      (class_index)
  );

  always_comb begin
    chosen_member = '0;
    for (int c = 0; c < 8; c++) begin
      chosen_member = chosen_member | ({4{class_winner[c]}} & member_index[c]);
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  voq_credits u_credits (
    .clk              (clk),
    .core_reset       (core_reset),
    .deq_credit       (deq_credit),
    .deq_tx_empty     (deq_tx_empty),
    .grant_valid      (grant_valid),
    .credit_limit     (credit_limit),
    .credit_available (credit_available),
    .outstanding      (outstanding),
    .credits_enabled  (credits_enabled),
    .credit_error     (credit_error)
  );

  // ==========================================================================
  // Grant
  // ==========================================================================

  assign decision = refill_cycle && !engine_hold && credit_available && (class_request != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant_valid <= 1'b0;
      grant_queue <= '0;
    end else begin
      grant_valid <= decision;
      if (decision) begin
        grant_queue <= {chosen_member, class_index};
      end
    end
  end

endmodule
