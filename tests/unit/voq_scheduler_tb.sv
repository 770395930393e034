// ============================================================================
// voq_scheduler_tb.sv
// Unit testbench for the scheduler and backpressure
// ============================================================================

`timescale 1ns / 1ps

module voq_scheduler_tb;

  localparam int MEMBERS = 16;
  localparam int QUEUES = MEMBERS * 8;
  localparam int RING = 64;

  logic                 clk = 1'b0;
  logic                 core_reset = 1'b1;
  logic                 grant_slot;
  logic                 engine_hold = 1'b0;
  logic                 grant_valid;
  logic [6:0]           grant_queue;
  logic                 charge_valid;
  logic [6:0]           charge_queue;
  logic [13:0]          charge_length;
  logic                 admit_valid = 1'b0;
  logic [6:0]           admit_queue = '0;
  logic [13:0]          admit_length = '0;
  logic [6:0]           lookup_queue = '0;
  logic [12:0]          lookup_pending;
  logic [QUEUES-1:0]    xoff;
  logic                 deq_credit;
  logic                 deq_tx_empty = 1'b1;
  logic                 bp_valid = 1'b0;
  logic [31:0]          bp_data = '0;
  logic [15:0]          bp_tick = '0;
  logic [128*16-1:0]    quantum_flat;
  logic [63:0]          class_weight_flat;
  logic [7:0]           credit_limit = 8'd16;
  logic [128*13-1:0]    pending_flat;
  logic [8:0]           outstanding;
  logic                 credits_enabled;
  logic                 credit_error;

  always #0.625 clk = !clk;

  // ==========================================================================
  // Units under test
  // ==========================================================================

  voq_scheduler #(
    .MEMBERS (MEMBERS)
  ) u_scheduler (
    .clk               (clk),
    .core_reset        (core_reset),
    .grant_slot        (grant_slot),
    .engine_hold       (engine_hold),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .charge_valid      (charge_valid),
    .charge_queue      (charge_queue),
    .charge_length     (charge_length),
    .admit_valid       (admit_valid),
    .admit_queue       (admit_queue),
    .lookup_queue      (lookup_queue),
    .lookup_pending    (lookup_pending),
    .xoff              (xoff),
    .deq_credit        (deq_credit),
    .deq_tx_empty      (deq_tx_empty),
    .quantum_flat      (quantum_flat),
    .class_weight_flat (class_weight_flat),
    .credit_limit      (credit_limit),
    .pending_flat      (pending_flat),
    .outstanding       (outstanding),
    .credits_enabled   (credits_enabled),
    .credit_error      (credit_error)
  );

  voq_backpressure #(
    .MEMBERS (MEMBERS)
  ) u_backpressure (
    .clk        (clk),
    .core_reset (core_reset),
    .bp_valid   (bp_valid),
    .bp_data    (bp_data),
    .bp_tick    (bp_tick),
    .xoff       (xoff)
  );

  // ==========================================================================
  // Queue engine and transmit models
  // ==========================================================================

  int          cycle;
  int          errors;
  int          charge_delay;
  int          credit_delay;
  bit          credit_starved;
  logic        credit_seen;
  int          pending_model [QUEUES];
  int          length_model  [QUEUES][$];
  int          grants_of     [QUEUES];
  int          last_grant_of [QUEUES];
  int          grant_count;
  int          admit_cycle_of [QUEUES];
  int          worst_latency;
  int          slot_count;
  int          missed_slots;
  int          outstanding_model;
  int          owed_credits;
  bit          charge_ring_valid  [RING];
  int          charge_ring_queue  [RING];
  int          charge_ring_length [RING];
  bit          credit_ring        [RING];
  logic signed [17:0] deficit_before [QUEUES];
  int          uncharged     [QUEUES][$];
  int          most_uncharged;
  bit          charge_waiting;
  bit          flags_taken;
  int          charge_waiting_queue;

  task automatic fail(input string message);
    $display("ERROR %s", message);
    errors++;
  endtask

  function automatic int backlog();
    int total;
    total = 0;
    for (int q = 0; q < QUEUES; q++) begin
      total += pending_model[q];
    end
    return total;
  endfunction

  // Grants are charged charge_delay cycles later, as the dequeue reads the
  // descriptor. The queue engine gives the charge four cycles after the
  // grant, which charge_delay=4 models. Transmit returns each credit credit_delay cycles after the
  // grant, or holds it while starved.
  always @(posedge clk) begin
    int next;
    next = (cycle + 1) % RING;
    if (core_reset) begin
      grant_slot <= 1'b0;
      charge_valid <= 1'b0;
      deq_credit <= 1'b0;
      for (int i = 0; i < RING; i++) begin
        charge_ring_valid[i] = 1'b0;
        credit_ring[i] = 1'b0;
      end
    end else begin
      grant_slot <= !grant_slot;
      if (grant_valid) begin
        charge_ring_valid[(cycle + charge_delay) % RING] = 1'b1;
        charge_ring_queue[(cycle + charge_delay) % RING] = grant_queue;
        charge_ring_length[(cycle + charge_delay) % RING] = length_model[grant_queue][0];
        credit_ring[(cycle + credit_delay) % RING] = 1'b1;
      end
      charge_valid <= charge_ring_valid[next];
      charge_queue <= 7'(charge_ring_queue[next]);
      charge_length <= 14'(charge_ring_length[next]);
      charge_ring_valid[next] = 1'b0;
      if (credit_ring[next]) begin
        owed_credits++;
      end
      credit_ring[next] = 1'b0;
      if (!credit_starved && owed_credits > 0) begin
        deq_credit <= 1'b1;
        owed_credits--;
      end else begin
        deq_credit <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Checks every cycle
  // ==========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_reset) begin
      if (int'(outstanding) != outstanding_model) begin
        fail($sformatf("cycle %0d: outstanding %0d, expected %0d", cycle, outstanding, outstanding_model));
      end
      if (grant_valid && !grant_slot) begin
        fail($sformatf("cycle %0d: grant outside the grant slot", cycle));
      end
      if (grant_slot) begin
        slot_count++;
        if (!grant_valid && backlog() > 0) begin
          missed_slots++;
        end
      end
      if (grant_valid) begin
        if (pending_model[grant_queue] == 0) begin
          fail($sformatf("cycle %0d: queue %0d granted with nothing pending", cycle, grant_queue));
        end else begin
          pending_model[grant_queue]--;
          void'(length_model[grant_queue].pop_front());
        end
        if (u_scheduler.u_deficit.deficit[grant_queue] <= 0) begin
          fail($sformatf("cycle %0d: queue %0d granted with deficit %0d", cycle, grant_queue,
                 u_scheduler.u_deficit.deficit[grant_queue]));
        end
        if (cycle - admit_cycle_of[grant_queue] > worst_latency) begin
          worst_latency = cycle - admit_cycle_of[grant_queue];
        end
        grants_of[grant_queue]++;
        last_grant_of[grant_queue] = cycle;
        grant_count++;
        outstanding_model++;
      end
      if (admit_valid) begin
        if (pending_model[admit_queue] == 0) begin
          admit_cycle_of[admit_queue] = cycle;
        end
        pending_model[admit_queue]++;
        length_model[admit_queue].push_back(int'(admit_length));
      end
      if (credit_seen && outstanding_model > 0 && credits_enabled) begin
        outstanding_model--;
      end
      if (outstanding > {1'b0, credit_limit} && !grant_valid) begin
        fail($sformatf("cycle %0d: outstanding %0d above the limit %0d", cycle, outstanding, credit_limit));
      end
      for (int q = 0; q < QUEUES; q++) begin
        int step;
        int with_quantum;
        with_quantum = int'(u_scheduler.u_deficit.deficit[q]) + int'(quantum_flat[q*16 +: 16]);
        if (u_scheduler.u_deficit.positive[q] !== (u_scheduler.u_deficit.deficit[q] > 0)) begin
          fail($sformatf("cycle %0d: positive flag of queue %0d is %0b with deficit %0d", cycle, q,
                 u_scheduler.u_deficit.positive[q], u_scheduler.u_deficit.deficit[q]));
        end
        if (flags_taken && !grant_slot && u_scheduler.u_deficit.deficit[q] <= 0
            && u_scheduler.u_deficit.refill_positive[q] !== (with_quantum > 0)) begin
          fail($sformatf("cycle %0d: refill flag of queue %0d is %0b with deficit %0d", cycle, q,
                 u_scheduler.u_deficit.refill_positive[q], u_scheduler.u_deficit.deficit[q]));
        end
        step = int'(u_scheduler.u_deficit.deficit[q]) - int'(deficit_before[q]);
        if (step > 65535 || step < -16383) begin
          fail($sformatf("cycle %0d: deficit of queue %0d stepped by %0d", cycle, q, step));
        end
        deficit_before[q] = u_scheduler.u_deficit.deficit[q];
      end
    end
  end

  // Grants of one queue decided before the first one's charge reaches the
  // deficit. A charge in the grant slot is applied in that cycle, and one in
  // the other cycle a cycle later.
  always @(posedge clk) begin
    if (core_reset) begin
      charge_waiting <= 1'b0;
      for (int q = 0; q < QUEUES; q++) begin
        uncharged[q].delete();
      end
    end else begin
      if (grant_valid) begin
        uncharged[grant_queue].push_back(cycle);
        if (uncharged[grant_queue].size() > most_uncharged) begin
          most_uncharged = uncharged[grant_queue].size();
        end
      end
      if (charge_waiting && uncharged[charge_waiting_queue].size() > 0) begin
        void'(uncharged[charge_waiting_queue].pop_front());
      end
      charge_waiting <= charge_valid && !grant_slot;
      charge_waiting_queue <= int'(charge_queue);
      if (charge_valid && grant_slot && uncharged[charge_queue].size() > 0) begin
        void'(uncharged[charge_queue].pop_front());
      end
    end
  end

  // The refill flags are first registered in the grant slot after reset.
  always @(posedge clk) begin
    if (core_reset) begin
      flags_taken <= 1'b0;
    end else if (grant_slot) begin
      flags_taken <= 1'b1;
    end
  end

  // The credit port register delays every return by one cycle.
  always @(posedge clk) begin
    credit_seen <= deq_credit;
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================

  task automatic set_quantum(input int q, input int value);
    quantum_flat[q*16 +: 16] = 16'(value);
  endtask

  task automatic reset_all();
    core_reset = 1'b1;
    admit_valid = 1'b0;
    bp_valid = 1'b0;
    engine_hold = 1'b0;
    credit_starved = 1'b0;
    owed_credits = 0;
    outstanding_model = 0;
    grant_count = 0;
    missed_slots = 0;
    slot_count = 0;
    worst_latency = 0;
    for (int q = 0; q < QUEUES; q++) begin
      pending_model[q] = 0;
      admit_cycle_of[q] = 0;
      length_model[q].delete();
      grants_of[q] = 0;
      last_grant_of[q] = 0;
      deficit_before[q] = '0;
    end
    repeat (4) @(posedge clk);
    core_reset <= 1'b0;
    @(posedge clk);
  endtask

  task automatic admit(input int q, input int length);
    admit_valid <= 1'b1;
    admit_queue <= 7'(q);
    lookup_queue <= 7'(q);
    admit_length <= 14'(length);
    @(posedge clk);
    admit_valid <= 1'b0;
  endtask

  task automatic send_bp(input int member, input int select, input int state);
    bp_valid <= 1'b1;
    bp_data <= {12'd0, 8'(state), 8'(select), 4'(member)};
    @(posedge clk);
    bp_valid <= 1'b0;
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (backlog() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (backlog() > 0) begin
      fail($sformatf("backlog of %0d not drained within %0d cycles", backlog(), limit));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // DR-1: queues that hold one packet, refilled right after each grant
  task automatic test_single();
    int target;
    reset_all();
    for (int i = 0; i < 4000; i++) begin
      target = $urandom_range(QUEUES - 1);
      if (i % 2 == 0) begin
        target = 5;
      end
      if (pending_model[target] == 0 && !(grant_valid && grant_queue == 7'(target))) begin
        admit(target, $urandom_range(64, 1500));
      end else begin
        @(posedge clk);
      end
      @(posedge clk);
    end
    wait_drained(2000);
    if (grants_of[5] < 1000) begin
      fail($sformatf("queue 5 granted only %0d times", grants_of[5]));
    end
  endtask

  // DR-2: credits held back mid-stream, and enabled only after tx empty
  task automatic test_credits();
    int peak;
    credit_limit = 8'd4;
    credit_delay = 20;
    deq_tx_empty = 1'b0;
    reset_all();
    for (int i = 0; i < 40; i++) begin
      admit(i % 16 * 8 + 2, 64);
      @(posedge clk);
    end
    if (grant_count != 0) begin
      fail($sformatf("%0d grants before transmit was seen empty", grant_count));
    end
    deq_tx_empty = 1'b1;
    repeat (60) @(posedge clk);
    credit_starved = 1'b1;
    repeat (20) @(posedge clk);
    peak = grant_count;
    repeat (200) @(posedge clk);
    if (grant_count != peak) begin
      fail($sformatf("%0d grants while credits were starved", grant_count - peak));
    end
    credit_starved = 1'b0;
    wait_drained(2000);
    repeat (100) @(posedge clk);
    engine_hold = 1'b1;
    repeat (2) admit(3, 64);
    repeat (50) @(posedge clk);
    if (pending_model[3] != 2) begin
      fail($sformatf("grant during engine hold"));
    end
    engine_hold = 1'b0;
    wait_drained(100);
    repeat (60) @(posedge clk);
    deq_credit <= 1'b1;
    owed_credits = 0;
    @(posedge clk);
    repeat (3) @(posedge clk);
    credit_limit = 8'd16;
  endtask

  // DR-3: one queue with packets larger than its quantum, other classes idle
  task automatic test_refill();
    int gap;
    set_quantum(9, 300);
    reset_all();
    for (int i = 0; i < 60; i++) begin
      admit(9, 1000 + i);
    end
    gap = 0;
    while (backlog() > 0 && gap < 60) begin
      @(posedge clk);
      gap = grant_valid ? 0 : gap + 1;
    end
    if (backlog() > 0) begin
      fail($sformatf("queue 9 stalled with %0d packets pending", backlog()));
    end
    set_quantum(9, 27648);
  endtask

  // Saturation: quanta of three packet lengths, a grant in every slot
  task automatic test_saturation();
    reset_all();
    for (int q = 0; q < QUEUES; q++) begin
      set_quantum(q, 3 * 1500);
    end
    credit_limit = 8'd64;
    for (int i = 0; i < 400; i++) begin
      admit(0, 1500);
    end
    repeat (2) @(posedge clk);
    missed_slots = 0;
    wait_drained(3000);
    if (missed_slots != 0) begin
      fail($sformatf("one queue: %0d grant slots missed with a backlog", missed_slots));
    end
    for (int i = 0; i < 600; i++) begin
      admit($urandom_range(15) * 8 + (i % 2) * 5, $urandom_range(64, 1500));
    end
    repeat (2) @(posedge clk);
    missed_slots = 0;
    wait_drained(4000);
    if (missed_slots != 0) begin
      fail($sformatf("two classes: %0d grant slots missed with a backlog", missed_slots));
    end
    for (int q = 0; q < QUEUES; q++) begin
      set_quantum(q, 27648);
    end
    for (int i = 0; i < 400; i++) begin
      admit((i % 16) * 8 + 3, 9216);
    end
    repeat (2) @(posedge clk);
    missed_slots = 0;
    wait_drained(3000);
    if (missed_slots != 0) begin
      fail($sformatf("jumbo frames at the reset quantum: %0d grant slots missed with a backlog", missed_slots));
    end
    credit_limit = 8'd16;
  endtask

  // Class weights by packet count, with a weight of zero taken as one
  task automatic test_weights();
    int weight [8];
    int class_grants [8];
    int total;
    weight = '{1, 2, 3, 4, 0, 6, 7, 8};
    for (int c = 0; c < 8; c++) begin
      class_weight_flat[c*8 +: 8] = 8'(weight[c]);
    end
    credit_limit = 8'd64;
    reset_all();
    engine_hold = 1'b1;
    for (int i = 0; i < 2400; i++) begin
      admit((i % 3) * 8 + (i / 3) % 8, 200);
    end
    engine_hold = 1'b0;
    for (int c = 0; c < 8; c++) begin
      class_grants[c] = 0;
    end
    total = 0;
    while (total < 32 * 20 && cycle < 100000) begin
      @(posedge clk);
      if (grant_valid) begin
        class_grants[grant_queue % 8]++;
        total++;
      end
    end
    for (int c = 0; c < 8; c++) begin
      int expected;
      expected = 20 * (weight[c] == 0 ? 1 : weight[c]);
      if (class_grants[c] < expected - 8 || class_grants[c] > expected + 8) begin
        fail($sformatf("class %0d: %0d grants, expected about %0d", c, class_grants[c], expected));
      end
    end
    wait_drained(4000);
    for (int c = 0; c < 8; c++) begin
      class_weight_flat[c*8 +: 8] = 8'd1;
    end
    credit_limit = 8'd16;
  endtask

  // XOFF, XON, refresh and timeout
  task automatic test_xoff();
    int sent;
    int resumed;
    int blocked;
    blocked = 2 * 8 + 1;
    credit_limit = 8'd64;
    set_quantum(blocked, 192);
    set_quantum(3 * 8 + 1, 192);
    reset_all();
    engine_hold = 1'b1;
    for (int i = 0; i < 500; i++) begin
      admit(blocked, 64);
      admit(3 * 8 + 1, 64);
    end
    engine_hold = 1'b0;
    repeat (40) @(posedge clk);
    send_bp(2, 8'h02, 8'h02);
    sent = cycle;
    repeat (400) @(posedge clk);
    if (last_grant_of[blocked] > sent + 3) begin
      fail($sformatf("queue %0d granted %0d cycles after XOFF", blocked, last_grant_of[blocked] - sent));
    end
    if (xoff[blocked] !== 1'b1) begin
      fail($sformatf("XOFF flag not set"));
    end
    send_bp(2, 8'h03, 8'h00);
    repeat (20) @(posedge clk);
    if (last_grant_of[blocked] < sent + 400) begin
      fail($sformatf("queue %0d not resumed after XON", blocked));
    end
    bp_tick = 16'd4;
    repeat (10) @(posedge clk);
    send_bp(2, 8'h02, 8'hFF);
    sent = cycle;
    repeat (20) @(posedge clk);
    send_bp(2, 8'h02, 8'h02);
    sent = cycle;
    while (xoff[blocked] && cycle < sent + 100) begin
      @(posedge clk);
    end
    resumed = cycle - sent;
    if (resumed < 7 * 4 || resumed > 8 * 4 + 4) begin
      fail($sformatf("XOFF timed out after %0d cycles with a tick of 4", resumed));
    end
    bp_tick = 16'd0;
    send_bp(2, 8'h02, 8'h02);
    repeat (300) @(posedge clk);
    if (xoff[blocked] !== 1'b1) begin
      fail($sformatf("XOFF timed out with the tick disabled"));
    end
    send_bp(2, 8'h02, 8'h00);
    wait_drained(3000);
    set_quantum(blocked, 27648);
    set_quantum(3 * 8 + 1, 27648);
    credit_limit = 8'd16;
  endtask

  // Admission to grant on an idle scheduler, both slot phases
  task automatic test_latency();
    int target;
    int waited;
    reset_all();
    worst_latency = 0;
    for (int i = 0; i < 64; i++) begin
      repeat ($urandom_range(12, 3)) @(posedge clk);
      target = $urandom_range(QUEUES - 1);
      admit(target, 64);
      waited = 0;
      while (pending_model[target] != 0 && waited < 20) begin
        @(posedge clk);
        waited++;
      end
    end
    $display("worst admission to grant latency: %0d cycles", worst_latency);
    if (worst_latency > 3) begin
      fail($sformatf("latency %0d above 3 cycles", worst_latency));
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string name;
    errors = 0;
    cycle = 0;
    charge_delay = 4;
    most_uncharged = 0;
    credit_delay = 12;
    credit_starved = 1'b0;
    for (int q = 0; q < 128; q++) begin
      quantum_flat[q*16 +: 16] = 16'd27648;
    end
    for (int c = 0; c < 8; c++) begin
      class_weight_flat[c*8 +: 8] = 8'd1;
    end
    void'($value$plusargs("charge_delay=%d", charge_delay));
    if (!$value$plusargs("test=%s", name)) begin
      name = "all";
    end
    if (name == "single" || name == "all") begin
      $display("cycle %0d: single", cycle);
      test_single();
    end
    if (name == "credits" || name == "all") begin
      $display("cycle %0d: credits", cycle);
      test_credits();
    end
    if (name == "refill" || name == "all") begin
      $display("cycle %0d: refill", cycle);
      test_refill();
    end
    if (name == "saturation" || name == "all") begin
      $display("cycle %0d: saturation", cycle);
      test_saturation();
    end
    if (name == "weights" || name == "all") begin
      $display("cycle %0d: weights", cycle);
      test_weights();
    end
    if (name == "xoff" || name == "all") begin
      $display("cycle %0d: xoff", cycle);
      test_xoff();
    end
    if (name == "latency" || name == "all") begin
      $display("cycle %0d: latency", cycle);
      test_latency();
    end
    $display("most grants of one queue decided before the first is charged: %0d", most_uncharged);
    if (charge_delay == 4 && most_uncharged > 3) begin
      fail($sformatf("%0d grants of one queue decided uncharged, above 3", most_uncharged));
    end
    if (errors == 0) begin
      $display("TEST PASS %s charge_delay=%0d", name, charge_delay);
    end else begin
      $error("TEST FAIL %s charge_delay=%0d errors=%0d", name, charge_delay, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog expired");
    $finish;
  end

endmodule
