// ----------------------------------------------------------------------------
// voq_tb_tests.svh    Runs selected by +test
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic start_run();
    fork
      begin
        repeat (12) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge hclk);
        ahb_hresetn = 1'b1;
      end
      begin
        repeat (2) @(negedge tck);
        trst_n = 1'b1;
      end
    join
    ahb_drive_idle();
    wait_core_ready();
    wait_cycles(8);
    check_status(credits_enabled, "after the first core reset");
    ahb_check(ADDR_FREE_COUNT, DESCRIPTORS, "FREE_COUNT after the free list is built");
  endtask

  task automatic check_status(bit credits, string when);
    logic [31:0] value;
    ahb_read(ADDR_STATUS, value);
    if (value !== {28'd0, 1'b0, credits, 1'b0, 1'b1})
      fail($sformatf("STATUS %0s read %08h, expected free list built%0s", when, value,
                     credits ? " and credits enabled" : ""));
  endtask

  task automatic check_counters(bit with_credit_errors, bit with_pending);
    ahb_check(ADDR_ENQ_COUNT,    accepted_total,    "ENQ_COUNT");
    ahb_check(ADDR_DEQ_COUNT,    outputs_total,     "DEQ_COUNT");
    ahb_check(ADDR_REFUSE_LIMIT, refused_limit,     "REFUSE_LIMIT_COUNT");
    ahb_check(ADDR_REFUSE_EMPTY, refused_empty,     "REFUSE_EMPTY_COUNT");
    ahb_check(ADDR_REFUSE_QUEUE, refused_queue,     "REFUSE_QUEUE_COUNT");
    ahb_check(ADDR_ECC_CORR,     ecc_corrected,     "ECC_CORRECTED_COUNT");
    ahb_check(ADDR_ECC_UNCORR,   ecc_uncorrectable, "ECC_UNCORRECTABLE_COUNT");
    ahb_check(ADDR_FREE_COUNT,   DESCRIPTORS - (accepted_total - outputs_total), "FREE_COUNT");
    if (credits_enabled)
      ahb_check(ADDR_OUTSTANDING, outputs_total - credits_returned, "OUTSTANDING");
    if (with_credit_errors)
      ahb_check(ADDR_CREDIT_ERROR, credit_errors, "CREDIT_ERROR_COUNT");
    if (with_pending)
      for (int q = 0; q < QUEUES; q++)
        ahb_check(ADDR_PENDING + 12'(4 * q), queue_model[q].size(),
                  $sformatf("PENDING[%0d]", q));
    ahb_check(ADDR_MEMBER_ENABLE, member_enable_now(), "MEMBER_ENABLE");
  endtask

  task automatic wait_transmit_idle(int max_cycles);
    longint start = cycle;
    while (tx_due.size() != 0 || drove_credit) begin
      @(posedge clk);
      if (cycle - start > max_cycles) begin
        fail("transmit model still holds credits");
        return;
      end
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic return_credits(int count);
    for (int i = 0; i < count; i++) begin
      if (tx_held > 0)
        tx_held--;
      extra_credits++;
    end
  endtask

  task automatic wait_outputs(int q, int target, int max_cycles, string what);
    longint start = cycle;
    while (outputs_queue[q] < target) begin
      @(posedge clk);
      if (cycle - start > max_cycles) begin
        fail($sformatf("%0s: %0s reached %0d dequeues of %0d", what, queue_name(q),
                       outputs_queue[q], target));
        return;
      end
    end
  endtask

  task automatic expect_refusal(int q, int reason, string what);
    int previous = refusal_events;
    script_enqueue(q, 64);
    wait_script_taken(2000);
    if (refusal_events != previous + 1)
      fail($sformatf("%0s: %0d refusal reports for one enqueue to %0s, expected one",
                     what, refusal_events - previous, queue_name(q)));
    else if (last_refusal_reason != reason || last_refusal_queue != q)
      fail($sformatf("%0s: refusal of %0s with reason %0d, expected reason %0d",
                     what, queue_name(last_refusal_queue), last_refusal_reason, reason));
  endtask

  function automatic int member_accepted(int member);
    int total = 0;
    for (int c = 0; c < 8; c++)
      total += accepted_queue[member * 8 + c];
    return total;
  endfunction

  function automatic logic [15:0] all_members_but(int member);
    return MEMBER_ENABLE_RESET & ~(16'd1 << member);
  endfunction

  task automatic release_all_xoff();
    for (int m = 0; m < MEMBERS; m++)
      send_backpressure(m, 8'hFF, 8'h00);
    repeat (MEMBERS + 4) @(posedge clk);
  endtask

  // ==========================================================================
  // workload: line-rate 64-byte packets over every queue
  // ==========================================================================

  task automatic run_workload();
    longint start;
    longint window;
    int     offered;
    watchdog_cycles = 60000;
    start_run();

    tx_latency_low  = 8;
    tx_latency_high = 40;
    enq_rate        = 3725;
    enq_mode        = ENQ_RANDOM;
    start           = cycle;
    offered         = handshakes_total;
    $display("FIGURE workload_start_ns %0d", longint'($realtime / 1ns));

    // brief XOFF episodes, as peers send them
    while (cycle - start < 24000) begin
      int member = random_range(0, MEMBERS - 1);
      logic [7:0] mask = 8'(random32());
      wait_cycles(random_range(1200, 1800));
      send_backpressure(member, mask, 8'hFF);
      wait_cycles(random_range(100, 300));
      send_backpressure(member, mask, 8'h00);
    end
    $display("FIGURE workload_end_ns %0d", longint'($realtime / 1ns));
    window  = cycle - start;
    offered = handshakes_total - offered;
    $display("FIGURE cycles %0d", window);

    enq_mode = ENQ_OFF;
    drain(20000, 1'b1);
    wait_transmit_idle(2000);
    check_counters(1'b1, 1'b1);
    note($sformatf("%0d enqueues in the window, %0.4f per cycle, %0d refused in all",
                   offered, real'(offered) / real'(window), refused_limit + refused_empty + refused_queue));
  endtask

  // ==========================================================================
  // saturation: enqueue offered every cycle, every queue backlogged
  // ==========================================================================

  task automatic run_saturation();
    int     window = 4000;
    int     handshakes_before;
    int     enqueues;
    int     dequeues;
    int     outputs_before;
    int     refusals_before;
    real    megahertz = 1000.0 / clk_period_ns;
    int     enqueue_mpps;
    int     dequeue_mpps;

    watchdog_cycles = 60000;
    tx_empty_mode = TX_LOW;
    start_run();

    // backlog every queue while grants are held
    for (int round = 0; round < 12; round++)
      for (int q = 0; q < QUEUES; q++)
        script_enqueue(q, 64);
    wait_script_taken(8000);

    tx_latency_low  = 3;
    tx_latency_high = 6;
    tx_empty_mode   = TX_AUTO;
    enq_mode        = ENQ_SATURATE;
    wait_cycles(600);

    handshakes_before = handshakes_total;
    outputs_before    = outputs_total;
    refusals_before   = refused_limit + refused_empty + refused_queue;
    wait_cycles(window);
    enqueues     = handshakes_total - handshakes_before;
    dequeues     = outputs_total - outputs_before;
    enqueue_mpps = int'(real'(enqueues) / real'(window) * megahertz);
    dequeue_mpps = int'(real'(dequeues) / real'(window) * megahertz);
    enq_mode = ENQ_OFF;

    $display("FIGURE enqueue_mpps %0d", enqueue_mpps);
    $display("FIGURE dequeue_mpps %0d", dequeue_mpps);
    if (refused_limit + refused_empty + refused_queue != refusals_before)
      fail("refusals while every queue was below its limit");
    if (enqueues < window / 2 - 8 || dequeues < window / 2 - 8)
      fail($sformatf("%0d enqueues and %0d dequeues in %0d cycles, below one each way every two cycles",
                     enqueues, dequeues, window));

    drain(12000, 1'b1);
    wait_transmit_idle(2000);
    check_counters(1'b1, 1'b0);
    run_long_packet_order();
  endtask

  // Packets of a third to three fifths of the quantum, so that every queue
  // sends two or three a round and carries a negative deficit into each
  // refill. The scoreboard follows the grant order on exact deficits. A
  // class refills as soon as its first queue is ready, which the fill makes
  // member 0's, so member 0 of every class starts with one quantum.
  task automatic run_long_packet_order();
    tx_empty_mode = TX_LOW;
    pulse_core_reset(10);
    wait_core_ready();
    for (int round = 0; round < 12; round++)
      for (int q = 0; q < QUEUES; q++)
        script_enqueue(q, random_range(9216, 16383));
    wait_script_taken(8000);

    for (int c = 0; c < 8; c++)
      order_deficit[c] = quantum_mirror[c];
    order_check   = 1'b1;
    tx_empty_mode = TX_AUTO;
    drain(8000, 1'b1);
    wait_transmit_idle(2000);
    check_counters(1'b1, 1'b1);
    if (order_outputs < 2 * QUEUES)
      fail($sformatf("grant order of long packets checked for %0d dequeues only", order_outputs));

    // packets of exactly a third of the quantum, which charge each deficit
    // to exactly zero, the edge between eligible and not
    tx_empty_mode = TX_LOW;
    pulse_core_reset(10);
    wait_core_ready();
    for (int round = 0; round < 12; round++)
      for (int q = 0; q < QUEUES; q++)
        script_enqueue(q, 9216);
    wait_script_taken(8000);
    for (int c = 0; c < 8; c++)
      order_deficit[c] = quantum_mirror[c];
    order_check   = 1'b1;
    tx_empty_mode = TX_AUTO;
    drain(8000, 1'b1);
    wait_transmit_idle(2000);
    check_counters(1'b1, 1'b1);
    if (order_outputs < 2 * QUEUES)
      fail($sformatf("grant order of packets of a third of the quantum checked for %0d dequeues only", order_outputs));
  endtask

  // ==========================================================================
  // latency: empty queue, idle scheduler, credit available
  // ==========================================================================

  task automatic run_latency();
    watchdog_cycles = 60000;
    start_run();
    tx_latency_low  = 2;
    tx_latency_high = 4;

    // every queue once from reset, where the first refill comes first, then at random
    for (int sample = 0; sample < QUEUES + 200; sample++) begin
      int     q = sample < QUEUES ? (sample * 37) % QUEUES : random_range(0, QUEUES - 1);
      int     shakes = handshakes_total;
      longint start  = cycle;
      script_enqueue(q, random_range(64, 1518));
      while (handshakes_total == shakes) begin
        @(posedge clk);
        if (cycle - start > 200) begin
          fail("enqueue not taken on an idle port");
          return;
        end
      end
      latency_queue           = q;
      latency_handshake_cycle = last_handshake_cycle;
      measure_latency         = 1'b1;
      start                   = cycle;
      while (measure_latency) begin
        @(posedge clk);
        if (cycle - start > 200) begin
          fail($sformatf("no dequeue of %0s within 200 cycles of its enqueue", queue_name(q)));
          measure_latency = 1'b0;
        end
      end
      wait_cycles(random_range(6, 40));
    end

    $display("FIGURE empty_latency_cycles %0d", worst_latency);
    note($sformatf("%0d latency samples", latency_samples));
    drain(2000, 1'b1);
    wait_transmit_idle(500);
    check_counters(1'b1, 1'b0);
    run_credits();
  endtask

  // ==========================================================================
  // admission: limits, free-list exhaustion, refusal reports
  // ==========================================================================

  task automatic run_admission();
    watchdog_cycles = 140000;
    tx_empty_mode = TX_LOW;
    start_run();
    ahb_write(ADDR_BP_TICK, 0);

    // queue limit, grants held so that pending counts are exact
    ahb_write(ADDR_LIMIT + 12'(4 * 5), 3);
    for (int i = 0; i < 5; i++)
      script_enqueue(5, 64);
    wait_script_taken(200);
    if (accepted_queue[5] != 3 || refused_limit != 2)
      fail($sformatf("LIMIT 3: %0d accepted and %0d refused at the limit, expected 3 and 2",
                     accepted_queue[5], refused_limit));
    ahb_check(ADDR_PENDING + 12'(4 * 5), 3, "PENDING[5] at its limit");
    ahb_write(ADDR_LIMIT + 12'(4 * 6), 0);
    expect_refusal(6, 1, "LIMIT 0");
    ahb_write(ADDR_LIMIT + 12'(4 * 6), 512);

    // every descriptor in use, spread over member 1
    for (int i = 0; i < DESCRIPTORS - 3; i++)
      script_enqueue(8 + i % 8, 64);
    wait_script_taken(12000);
    if (accepted_total != DESCRIPTORS)
      fail($sformatf("%0d descriptors in use after filling, expected %0d", accepted_total, DESCRIPTORS));
    ahb_check(ADDR_FREE_COUNT, 0, "FREE_COUNT with every descriptor in use");
    ahb_check(ADDR_PENDING + 12'(4 * 8), 512, "PENDING[8] at its limit");

    // the limit is judged before the free list
    expect_refusal(8,  1, "queue at its limit, free list empty");
    expect_refusal(5,  1, "queue at a lowered limit, free list empty");
    expect_refusal(13, 2, "queue below its limit, free list empty");
    expect_refusal(30, 2, "empty queue, free list empty");
    if (MEMBERS < 16) begin
      expect_refusal(MEMBERS * 8 + 2, 3, "member out of range, free list empty");
      expect_refusal(15 * 8 + 7,      3, "member 15, free list empty");
    end

    // a disabled member comes before the limit and the free list
    ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET & ~16'h0003);
    expect_refusal(8,  3, "disabled member, queue at its limit, free list empty");
    expect_refusal(5,  3, "disabled member, queue at a lowered limit, free list empty");
    expect_refusal(13, 3, "disabled member, queue below its limit, free list empty");
    ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET);
    expect_refusal(8,  1, "member enabled again, queue at its limit");

    // member 1 and member 3 in XOFF, then grants start
    send_backpressure(1, 8'hFF, 8'hFF);
    send_backpressure(3, 8'hFF, 8'hFF);
    wait_cycles(20);
    ahb_check(ADDR_XOFF + 12'(4 * 1), 32'hFF, "XOFF[1]");
    tx_latency_low  = 4;
    tx_latency_high = 10;
    tx_empty_mode   = TX_AUTO;
    wait_outputs(5, 3, 400, "queue 5 with credits");
    wait_cycles(60);
    ahb_check(ADDR_FREE_COUNT, 3, "FREE_COUNT after queue 5 drained");
    for (int i = 0; i < 3; i++)
      script_enqueue(30, 64);
    wait_script_taken(200);
    expect_refusal(30, 2, "free list empty again, its member in XOFF");
    if (outputs_total != 3)
      fail($sformatf("%0d dequeues while every other queue is in XOFF, expected 3", outputs_total));

    // release and drain
    send_backpressure(1, 8'hFF, 8'h00);
    send_backpressure(3, 8'hFF, 8'h00);
    drain(20000, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
    ahb_write(ADDR_LIMIT + 12'(4 * 5), 512);

    // the last member in range, every member beyond it, and messages for
    // those members, which must touch no queue in range
    for (int q = QUEUES - 8; q < QUEUES; q++)
      script_enqueue(q, 64);
    wait_script_taken(400);
    for (int m = MEMBERS; m < 16; m++) begin
      send_backpressure(m, 8'hFF, 8'hFF);
      expect_refusal(m * 8 + m % 8, 3, $sformatf("member %0d", m));
    end
    if (refused_queue != 16 - MEMBERS + (MEMBERS < 16 ? 2 : 0) + 3)
      fail($sformatf("%0d refusals for a member out of range", refused_queue));
    for (int q = 0; q < QUEUES; q++)
      script_enqueue(q, 64);
    drain(4000, 1'b1);
    wait_transmit_idle(500);
    check_counters(1'b1, 1'b1);
    run_member_admission();
    run_pending_counts();

    // the free list from its order after reset
    pulse_core_reset(10);
    wait_core_ready();
    run_link_collisions();
  endtask

  // ==========================================================================
  // Member enables, one member at a time
  // ==========================================================================

  // Grants are held by a CREDIT_LIMIT of 0, so that pending and free counts
  // are exact. Every queue holds two packets, and each member in turn is
  // disabled while every member offers a packet in one class.
  task automatic run_member_admission();
    logic [31:0] pending;
    logic [31:0] free_count;
    int          refusals;

    ahb_write(ADDR_CREDIT_LIMIT, 0);
    wait_cycles(40);
    for (int i = 0; i < 2; i++)
      for (int q = 0; q < QUEUES; q++)
        script_enqueue(q, 64);
    wait_script_taken(1000);

    for (int m = 0; m < MEMBERS; m++) begin
      int q = m * 8 + m % 8;
      ahb_write(ADDR_MEMBER_ENABLE, all_members_but(m));
      ahb_read(ADDR_PENDING + 12'(4 * q), pending);
      ahb_read(ADDR_FREE_COUNT, free_count);
      refusals = refused_queue;
      for (int k = 0; k < MEMBERS; k++)
        script_enqueue(k * 8 + m % 8, 64);
      script_enqueue(q, 64);
      wait_script_taken(400);
      if (refused_queue != refusals + 2 || last_refusal_queue != q || last_refusal_reason != 3)
        fail($sformatf("member %0d disabled: %0d refusals, the last for queue %0d with reason %0d, expected 2 for queue %0d with reason 3",
                       m, refused_queue - refusals, last_refusal_queue, last_refusal_reason, q));
      ahb_check(ADDR_PENDING + 12'(4 * q), pending, $sformatf("PENDING[%0d] after enqueues to its disabled member", q));
      ahb_check(ADDR_FREE_COUNT, free_count - (MEMBERS - 1), $sformatf("FREE_COUNT with member %0d disabled", m));
    end
    ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET);
    check_counters(1'b1, 1'b1);

    // every member admitted again
    refusals = refused_queue;
    for (int m = 0; m < MEMBERS; m++)
      script_enqueue(m * 8 + m % 8, 64);
    wait_script_taken(400);
    if (refused_queue != refusals)
      fail($sformatf("%0d refusals with every member enabled again", refused_queue - refusals));
    ahb_write(ADDR_CREDIT_LIMIT, 16);
    drain(4000, 1'b1);
    wait_transmit_idle(500);
    check_counters(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Pending counts past 32 in every queue
  // ==========================================================================

  // The descriptors can't hold 33 in every queue at once, so half the queues
  // are filled at a time, with grants held by a CREDIT_LIMIT of 0.
  task automatic run_pending_counts();
    localparam int DEPTH = 33;

    for (int half = 0; half < 2; half++) begin
      int low  = half * QUEUES / 2;
      int high = low + QUEUES / 2;

      ahb_write(ADDR_CREDIT_LIMIT, 0);
      wait_cycles(40);
      for (int i = 0; i < DEPTH; i++)
        for (int q = low; q < high; q++)
          script_enqueue(q, 64);
      wait_script_taken(4 * DEPTH * QUEUES / 2 + 400);
      for (int q = low; q < high; q++)
        ahb_check(ADDR_PENDING + 12'(4 * q), DEPTH, $sformatf("PENDING[%0d] with %0d descriptors held", q, DEPTH));
      ahb_check(ADDR_FREE_COUNT, DESCRIPTORS - DEPTH * QUEUES / 2, "FREE_COUNT with half the queues filled");

      ahb_write(ADDR_CREDIT_LIMIT, 16);
      drain(4 * DEPTH * QUEUES / 2 + 2000, 1'b1);
      wait_transmit_idle(500);
      check_counters(1'b1, 1'b1);
    end
  endtask

  // ==========================================================================
  // Link words met by a read and a write in every bank
  // ==========================================================================

  // Descriptors parked in the last member's queues move the head of the free
  // list into each link bank in turn. Short queues of one member at full rate
  // then make a link follow and a tail link write meet on one word there, and
  // allocations read words whose writes are still buffered.
  task automatic run_link_collisions();
    localparam int PARK_MEMBER = MEMBERS - 1;
    localparam int FILL_MEMBER = MEMBERS - 2;
    int parked = 0;
    int missing;

    ahb_write(ADDR_BP_TICK, 0);
    send_backpressure(PARK_MEMBER, 8'hFF, 8'hFF);
    tx_latency_low  = 2;
    tx_latency_high = 6;
    for (int bank = 0; bank < 8; bank++) begin
      for (; parked < 512 * bank + 8; parked++)
        script_enqueue(PARK_MEMBER * 8 + parked % 8, 64);
      wait_script_taken(2000);
      enq_queue_low  = 0;
      enq_queue_high = 3;
      enq_rate       = 4500;
      enq_mode       = ENQ_RANDOM;
      wait_cycles(1200);
      enq_mode = ENQ_OFF;
      drain(2000, 1'b0);
    end
    enq_queue_low  = 0;
    enq_queue_high = QUEUES - 1;
    wait_transmit_idle(500);

    // every descriptor can still be taken after the mixed traffic
    ahb_write(ADDR_CREDIT_LIMIT, 0);
    wait_cycles(40);
    missing = DESCRIPTORS - (accepted_total - outputs_total);
    for (int i = 0; i < missing; i++)
      script_enqueue(FILL_MEMBER * 8 + i % 8, 64);
    wait_script_taken(4 * missing + 200);
    ahb_check(ADDR_FREE_COUNT, 0, "FREE_COUNT with every descriptor in use after mixed traffic");
    expect_refusal(FILL_MEMBER * 8, 2, "free list empty after mixed traffic");

    ahb_write(ADDR_CREDIT_LIMIT, 16);
    send_backpressure(PARK_MEMBER, 8'hFF, 8'h00);
    drain(3 * DESCRIPTORS, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Credits: post-reset enable, starvation, stray credit pulses
  // ==========================================================================

  // Run from a core reset at the end of the latency run, which leaves
  // nothing queued or outstanding
  task automatic run_credits();
    int base;
    int errors_before;
    logic [31:0] value;

    tx_empty_mode = TX_LOW;
    tx_auto       = 1'b0;
    pulse_core_reset(10);
    wait_core_ready();
    wait_cycles(8);
    check_status(1'b0, "after the core reset ahead of the credit checks");

    // nothing leaves before deq_tx_empty is seen, whatever credits arrive
    for (int i = 0; i < 10; i++)
      for (int q = 0; q < 8; q++)
        script_enqueue(q, 64);
    wait_script_taken(400);
    extra_credits = 3;
    wait_cycles(300);
    check_status(1'b0, "before deq_tx_empty");
    ahb_check(ADDR_OUTSTANDING, 0, "OUTSTANDING before deq_tx_empty");

    // exactly CREDIT_LIMIT packets leave without a credit return
    ahb_write(ADDR_CREDIT_LIMIT, 5);
    tx_empty_mode = TX_HIGH;
    wait_cycles(2);
    tx_empty_mode = TX_LOW;
    wait_cycles(400);
    if (outputs_total != 5)
      fail($sformatf("CREDIT_LIMIT 5 without credit return: %0d dequeues", outputs_total));
    ahb_check(ADDR_OUTSTANDING, 5, "OUTSTANDING at CREDIT_LIMIT");
    check_status(1'b1, "after deq_tx_empty");

    return_credits(1);
    wait_cycles(100);
    if (outputs_total != 6)
      fail($sformatf("one credit returned: %0d dequeues, expected 6", outputs_total));
    return_credits(2);
    wait_cycles(100);
    if (outputs_total != 8)
      fail($sformatf("two more credits returned: %0d dequeues, expected 8", outputs_total));

    // credits starved in mid-stream
    ahb_write(ADDR_CREDIT_LIMIT, 3);
    tx_latency_low  = 10;
    tx_latency_high = 40;
    transmit_resume();
    enq_queue_high = 31;
    enq_rate       = 3000;
    enq_mode       = ENQ_RANDOM;
    wait_cycles(1000);
    tx_auto = 1'b0;
    base    = outputs_total;
    wait_cycles(400);
    if (outputs_total - credits_returned > 3)
      fail("more than CREDIT_LIMIT packets outstanding while starved");
    transmit_resume();
    wait_cycles(1000);
    enq_mode = ENQ_OFF;

    // Three credits limit the port to three packets a credit loop, which is
    // the transmit latency and about eight cycles of the block's own.
    drain(model_backlog(1'b1) * (tx_latency_high + 8) / 3 + 1000, 1'b1);
    wait_transmit_idle(1000);
    ahb_check(ADDR_OUTSTANDING, 0, "OUTSTANDING after every credit returned");

    // pulses with nothing outstanding are counted and change nothing
    ahb_read(ADDR_CREDIT_ERROR, value);
    errors_before = int'(value);
    extra_credits = 4;
    wait_cycles(40);
    ahb_check(ADDR_CREDIT_ERROR, errors_before + 4, "CREDIT_ERROR_COUNT after four stray pulses");
    ahb_write(ADDR_CREDIT_LIMIT, 6);
    wait_cycles(20);
    tx_auto = 1'b0;
    base    = outputs_total;
    for (int i = 0; i < 20; i++)
      script_enqueue(9, 64);
    wait_script_taken(200);
    wait_cycles(300);
    if (outputs_total - base != 6)
      fail($sformatf("CREDIT_LIMIT 6 after stray pulses: %0d dequeues", outputs_total - base));
    ahb_check(ADDR_OUTSTANDING, 6, "OUTSTANDING after stray pulses");

    // core reset with packets outstanding and queued
    pulse_core_reset(10);
    tx_held = 0;
    wait_core_ready();
    for (int i = 0; i < 30; i++)
      script_enqueue(2, 64);
    for (int i = 0; i < 20; i++)
      script_enqueue(40, 64);
    wait_script_taken(400);
    extra_credits = 2;
    wait_cycles(300);
    check_status(1'b0, "after a core reset, before deq_tx_empty");
    ahb_check(ADDR_OUTSTANDING, 0, "OUTSTANDING after a core reset");

    // a pulse in the cycle of the first deq_tx_empty is ignored and not counted
    if (extra_credits != 0)
      fail("bench: credit pulses still queued before deq_tx_empty");
    extra_credits = 1;
    tx_empty_mode = TX_HIGH;
    wait_cycles(2);
    tx_empty_mode = TX_LOW;
    wait_cycles(400);
    if (outputs_total != 16)
      fail($sformatf("after a core reset, %0d dequeues without credit, expected CREDIT_LIMIT 16",
                     outputs_total));
    ahb_check(ADDR_OUTSTANDING,  16, "OUTSTANDING after a pulse with the first deq_tx_empty");
    ahb_check(ADDR_CREDIT_ERROR, 0,  "CREDIT_ERROR_COUNT after a pulse with the first deq_tx_empty");
    transmit_resume();
    tx_empty_mode = TX_AUTO;
    drain(4000, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b0, 1'b1);
  endtask

  // ==========================================================================
  // xoff: XOFF, XON, class select, refresh timeout
  // ==========================================================================

  task automatic run_xoff();
    localparam int Q_STREAM = 3 * 8 + 2;
    localparam int Q_SIDE   = 3 * 8 + 1;
    localparam int Q_OTHER  = 4 * 8 + 2;
    longint sent;
    int     previous;
    int     tick = 64;

    watchdog_cycles = 60000;
    tx_empty_mode = TX_LOW;
    start_run();
    ahb_write(ADDR_BP_TICK, 0);
    tx_latency_low  = 3;
    tx_latency_high = 8;

    // XOFF arrives while the queue streams
    for (int i = 0; i < 40; i++) begin
      script_enqueue(Q_STREAM, 64);
      script_enqueue(Q_SIDE, 64);
      script_enqueue(Q_OTHER, 64);
    end
    wait_script_taken(1000);
    tx_empty_mode = TX_AUTO;
    wait_outputs(Q_STREAM, 5, 400, "stream before XOFF");
    previous = outputs_queue[Q_STREAM];
    send_backpressure(3, 8'h04, 8'h04);
    sent = xoff_cycle[Q_STREAM];
    wait_cycles(100);
    note($sformatf("%0d dequeues of the stream after its XOFF message", outputs_queue[Q_STREAM] - previous));
    wait_outputs(Q_SIDE,  40, 2000, "other class of the member in XOFF");
    wait_outputs(Q_OTHER, 40, 2000, "same class of another member");
    ahb_check(ADDR_XOFF + 12'(4 * 3), 32'h04, "XOFF[3] with class 2 off");
    ahb_check(ADDR_XOFF + 12'(4 * 4), 32'h00, "XOFF[4]");

    // one message turns class 1 off and class 2 on
    send_backpressure(3, 8'h06, 8'h02);
    for (int i = 0; i < 10; i++)
      script_enqueue(Q_SIDE, 64);
    wait_outputs(Q_STREAM, 40, 2000, "stream after XON");
    wait_cycles(100);
    ahb_check(ADDR_XOFF + 12'(4 * 3), 32'h02, "XOFF[3] with class 1 off");
    send_backpressure(3, 8'hFF, 8'h00);
    drain(2000, 1'b1);

    // refresh timeout returns the queue to XON after eight ticks
    ahb_write(ADDR_BP_TICK, tick);
    previous = outputs_queue[Q_STREAM];
    send_backpressure(3, 8'h04, 8'h04);
    sent = xoff_cycle[Q_STREAM];
    for (int i = 0; i < 10; i++)
      script_enqueue(Q_STREAM, 64);
    wait_outputs(Q_STREAM, previous + 1, XOFF_TIMER * tick + 200, "XOFF refresh timeout");
    if (last_output_cycle[Q_STREAM] > sent + XOFF_TIMER * tick + XOFF_STOP + 8)
      fail($sformatf("XOFF timed out %0d cycles after its message, BP_TICK %0d",
                     last_output_cycle[Q_STREAM] - sent, tick));
    drain(2000, 1'b1);

    // a second XOFF message restarts the timer
    previous = outputs_queue[Q_STREAM];
    send_backpressure(3, 8'h04, 8'h04);
    for (int i = 0; i < 10; i++)
      script_enqueue(Q_STREAM, 64);
    wait_cycles(5 * tick);
    send_backpressure(3, 8'h04, 8'h04);
    sent = xoff_cycle[Q_STREAM];
    wait_outputs(Q_STREAM, previous + 1, XOFF_TIMER * tick + 200, "refreshed XOFF timeout");
    if (last_output_cycle[Q_STREAM] > sent + XOFF_TIMER * tick + XOFF_STOP + 8)
      fail($sformatf("refreshed XOFF timed out %0d cycles after its last message",
                     last_output_cycle[Q_STREAM] - sent));
    drain(2000, 1'b1);

    // BP_TICK 0 never times out
    ahb_write(ADDR_BP_TICK, 0);
    send_backpressure(3, 8'h04, 8'h04);
    wait_cycles(4);
    for (int i = 0; i < 10; i++)
      script_enqueue(Q_STREAM, 64);
    wait_cycles(3000);
    ahb_check(ADDR_XOFF + 12'(4 * 3), 32'h04, "XOFF[3] with BP_TICK 0");
    send_backpressure(3, 8'h04, 8'h00);
    drain(2000, 1'b1);

    // every flag of one member while every other member runs, one member at
    // a time, so that a message reaches no other member's queues
    for (int m = 0; m < MEMBERS; m++) begin
      int seen [8];
      send_backpressure(m, 8'hFF, 8'hFF);
      for (int c = 0; c < 8; c++) begin
        seen[c] = outputs_queue[m * 8 + c];
        script_enqueue(m * 8 + c, 64);
      end
      for (int k = 0; k < QUEUES; k++)
        if (k / 8 != m)
          script_enqueue(k, 64);
      wait_script_taken(4 * QUEUES);
      drain(4 * QUEUES, 1'b0);
      ahb_check(ADDR_XOFF + 12'(4 * m), 32'hFF, $sformatf("XOFF[%0d] with every class off", m));
      for (int c = 0; c < 8; c++)
        if (outputs_queue[m * 8 + c] != seen[c])
          fail($sformatf("%0s dequeued while its member was in XOFF", queue_name(m * 8 + c)));
      send_backpressure(m, 8'hFF, 8'h55);
      ahb_check(ADDR_XOFF + 12'(4 * m), 32'h55, $sformatf("XOFF[%0d] with the odd classes on", m));
      send_backpressure(m, 8'h55, 8'h00);
      send_backpressure(m, 8'hAA, 8'hAA);
      ahb_check(ADDR_XOFF + 12'(4 * m), 32'hAA, $sformatf("XOFF[%0d] with the even classes on", m));
      send_backpressure(m, 8'hFF, 8'h00);
      drain(400, 1'b1);
    end

    // many members and classes at once
    for (int m = 0; m < MEMBERS; m++)
      send_backpressure(m, 8'(random32()), 8'(random32()));
    enq_length_low  = 0;
    enq_length_high = 16383;
    enq_rate = 4000;
    enq_mode = ENQ_RANDOM;
    wait_cycles(1500);
    enq_mode = ENQ_OFF;
    for (int m = 0; m < MEMBERS; m++)
      ahb_check(ADDR_XOFF + 12'(4 * m), {24'd0, xoff_bits(m)}, $sformatf("XOFF[%0d]", m));
    release_all_xoff();
    drain(6000, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
    run_xoff_timeouts();
    run_member_drain();
    run_class_enable();
  endtask

  // Every queue times out of XOFF. The members get their messages a little
  // over a tick apart, so that each times out at a tick of its own and at a
  // phase of its own, and each message is followed by a packet in every
  // class. The scoreboard fails a dequeue before the seventh tick. Each
  // member's first dequeue must follow the eighth tick, and its other seven
  // close behind, because its queues share the message and the tick.
  task automatic run_xoff_timeouts();
    localparam int TICK = 96;
    longint sent  [16];
    longint first [16];
    longint last  [16];

    ahb_write(ADDR_BP_TICK, TICK);
    for (int m = 0; m < MEMBERS; m++) begin
      send_backpressure(m, 8'hFF, 8'hFF);
      sent[m] = xoff_cycle[m * 8];
      for (int c = 0; c < 8; c++)
        script_enqueue(m * 8 + c, 64);
      wait_script_taken(200);
      while (cycle < sent[m] + TICK + 17)
        @(posedge clk);
    end
    drain(XOFF_TIMER * TICK + 2000, 1'b1);

    for (int m = 0; m < MEMBERS; m++) begin
      first[m] = last_output_cycle[m * 8];
      last[m]  = last_output_cycle[m * 8];
      for (int c = 1; c < 8; c++) begin
        if (last_output_cycle[m * 8 + c] < first[m])
          first[m] = last_output_cycle[m * 8 + c];
        if (last_output_cycle[m * 8 + c] > last[m])
          last[m] = last_output_cycle[m * 8 + c];
      end
      if (first[m] > sent[m] + XOFF_TIMER * TICK + XOFF_STOP + 8)
        fail($sformatf("member %0d timed out of XOFF %0d cycles after its message, BP_TICK %0d",
                       m, first[m] - sent[m], TICK));
      if (last[m] - first[m] > 2 * 8 + XOFF_STOP)
        fail($sformatf("member %0d: its eight queues left XOFF over %0d cycles, one tick is %0d",
                       m, last[m] - first[m], TICK));
    end
    wait_transmit_idle(1000);
    ahb_write(ADDR_BP_TICK, 0);
  endtask

  // A member disabled in mid-traffic keeps being served under XOFF and
  // tight credits until its queues are empty, and is admitted again once
  // enabled.
  task automatic run_member_drain();
    localparam int MEMBER = 6;
    int accepted_before;
    int refusals_before;
    int outputs_held [8];

    send_backpressure(MEMBER, 8'hFF, 8'hFF);
    for (int i = 0; i < 12; i++)
      for (int c = 0; c < 8; c++)
        script_enqueue(MEMBER * 8 + c, 64);
    enq_length_low  = 64;
    enq_length_high = 1518;
    enq_rate        = 2500;
    enq_mode        = ENQ_RANDOM;
    wait_script_taken(2000);
    wait_cycles(400);

    // admission stops while every queue of the member is held
    ahb_write(ADDR_MEMBER_ENABLE, all_members_but(MEMBER));
    wait_cycles(REFUSE_WINDOW + 2);
    accepted_before = member_accepted(MEMBER);
    refusals_before = refused_queue;

    // half the classes released with four credits, the others in XOFF
    ahb_write(ADDR_CREDIT_LIMIT, 4);
    for (int c = 0; c < 8; c++)
      outputs_held[c] = outputs_queue[MEMBER * 8 + c];
    send_backpressure(MEMBER, 8'h0F, 8'h00);
    wait_member_empty(MEMBER, 8'h0F, 8000, "disabled member with classes 4 to 7 in XOFF");
    ahb_check(ADDR_XOFF + 12'(4 * MEMBER), 32'hF0, "XOFF of the disabled member");
    for (int c = 4; c < 8; c++) begin
      if (outputs_queue[MEMBER * 8 + c] != outputs_held[c])
        fail($sformatf("%0s dequeued in XOFF while its member was disabled", queue_name(MEMBER * 8 + c)));
      ahb_check(ADDR_PENDING + 12'(4 * (MEMBER * 8 + c)), admitted_in_model(MEMBER * 8 + c),
                $sformatf("PENDING[%0d] in XOFF while its member was disabled", MEMBER * 8 + c));
    end
    send_backpressure(MEMBER, 8'hF0, 8'h00);
    wait_member_empty(MEMBER, 8'hFF, 8000, "disabled member out of XOFF");
    if (member_accepted(MEMBER) != accepted_before)
      fail($sformatf("%0d enqueues to member %0d admitted while it was disabled",
                     member_accepted(MEMBER) - accepted_before, MEMBER));
    if (refused_queue == refusals_before)
      fail($sformatf("no enqueue to the disabled member %0d in the traffic", MEMBER));

    // admitted again under the same traffic
    ahb_write(ADDR_CREDIT_LIMIT, 16);
    ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET);
    wait_cycles(800);
    if (member_accepted(MEMBER) == accepted_before)
      fail($sformatf("no enqueue to member %0d admitted once it was enabled again", MEMBER));
    enq_mode = ENQ_OFF;
    drain(6000, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
  endtask

  // PENDING is polled until it reads 0 for each class selected, and the
  // packets granted last must then have left.
  task automatic wait_member_empty(int member, logic [7:0] classes, int max_cycles, string what);
    longint      start = cycle;
    logic [31:0] value;
    for (int c = 0; c < 8; c++)
      while (classes[c]) begin
        ahb_read(ADDR_PENDING + 12'(4 * (member * 8 + c)), value);
        if (value == 0)
          break;
        if (cycle - start > max_cycles) begin
          fail($sformatf("%0s: PENDING[%0d] still %0d after %0d cycles", what, member * 8 + c, value, max_cycles));
          return;
        end
        wait_cycles(50);
      end
    wait_cycles(20);
    for (int c = 0; c < 8; c++)
      if (classes[c] && admitted_in_model(member * 8 + c) != 0)
        fail($sformatf("%0s: PENDING[%0d] read 0 with %0d packets still to leave", what, member * 8 + c,
                       admitted_in_model(member * 8 + c)));
  endtask

  // Packets of a queue admitted and not yet output. An enqueue whose
  // decision is not yet known is left out: its member is disabled, so it
  // is refused, and the scoreboard fails it if it is admitted.
  function automatic int admitted_in_model(int q);
    int count = 0;
    foreach (queue_model[q][i])
      if (queue_model[q][i].accepted)
        count++;
    return count;
  endfunction

  function automatic logic [7:0] xoff_bits(int member);
    logic [7:0] bits;
    for (int c = 0; c < 8; c++)
      bits[c] = xoff_model[member * 8 + c];
    return bits;
  endfunction

  // ==========================================================================
  // registers: every register, errors, SEC-DED and link error injection
  // ==========================================================================

  task automatic check_register_defaults(string when);
    for (int q = 0; q < QUEUES; q++) begin
      ahb_check(ADDR_QUANTUM + 12'(4 * q), 27648, $sformatf("QUANTUM[%0d] %0s", q, when));
      ahb_check(ADDR_LIMIT   + 12'(4 * q), 512,   $sformatf("LIMIT[%0d] %0s", q, when));
      ahb_check(ADDR_PENDING + 12'(4 * q), 0,     $sformatf("PENDING[%0d] %0s", q, when));
    end
    for (int c = 0; c < 8; c++)
      ahb_check(ADDR_CLASS_WEIGHT + 12'(4 * c), 1, $sformatf("CLASS_WEIGHT[%0d] %0s", c, when));
    ahb_check(ADDR_CREDIT_LIMIT, 16,          $sformatf("CREDIT_LIMIT %0s", when));
    ahb_check(ADDR_BP_TICK,      1024,        $sformatf("BP_TICK %0s", when));
    ahb_check(ADDR_FREE_COUNT,   DESCRIPTORS, $sformatf("FREE_COUNT %0s", when));
    ahb_check(ADDR_OUTSTANDING,  0,           $sformatf("OUTSTANDING %0s", when));
    ahb_check(ADDR_INJECT,       0,           $sformatf("INJECT %0s", when));
    ahb_check(ADDR_MEMBERS,      MEMBERS,     $sformatf("MEMBERS %0s", when));
    ahb_check(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET, $sformatf("MEMBER_ENABLE %0s", when));
    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, $sformatf("BP_CLASS_ENABLE %0s", when));
    for (logic [11:0] address = ADDR_ENQ_COUNT; address <= ADDR_CREDIT_ERROR; address += 4)
      ahb_check(address, 0, $sformatf("counter %03h %0s", address, when));
    for (int m = 0; m < MEMBERS; m++)
      ahb_check(ADDR_XOFF + 12'(4 * m), 0, $sformatf("XOFF[%0d] %0s", m, when));
    check_status(1'b0, when);
  endtask

  task automatic check_read_write(logic [11:0] address, logic [31:0] mask, string what);
    logic [31:0] value = random32();
    ahb_write(address, value);
    ahb_check(address, value & mask, what);
  endtask

  task automatic inject_and_check(int q, logic [31:0] inject, int bit_a, int bit_b, string what);
    logic [31:0] value;
    ahb_write(ADDR_INJECT, inject);
    inject_flip  = inject[17:16];
    inject_bit_a = bit_a;
    inject_bit_b = bit_b;
    script_enqueue(q, 64);
    wait_script_taken(200);
    drain(400, 1'b1);
    ahb_read(ADDR_INJECT, value);
    if (value[17:16] !== 2'b00 || value[24] !== inject[24])
      fail($sformatf("%0s: INJECT read %08h after use, flip bits must clear", what, value));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] data;
    bit          error;
    logic [11:0] unmapped [$] = '{12'h664, 12'h67C, 12'h6C0, 12'h700, 12'h9A4, 12'hFFC};

    watchdog_cycles = 150000;
    tx_empty_mode = TX_LOW;
    start_run();
    check_register_defaults("at reset");
    ahb_check(ADDR_MEMBERS, MEMBERS, "MEMBERS against the testbench's member count");

    // read-write registers keep their own bits only
    for (int q = 0; q < QUEUES; q++) begin
      check_read_write(ADDR_QUANTUM + 12'(4 * q), 32'h0000_FFFF, $sformatf("QUANTUM[%0d]", q));
      check_read_write(ADDR_LIMIT   + 12'(4 * q), 32'h0000_1FFF, $sformatf("LIMIT[%0d]", q));
    end
    for (int q = 0; q < QUEUES; q++) begin
      ahb_check(ADDR_QUANTUM + 12'(4 * q), quantum_mirror[q], $sformatf("QUANTUM[%0d] after every queue was written", q));
      ahb_check(ADDR_LIMIT   + 12'(4 * q), limit_mirror[q],   $sformatf("LIMIT[%0d] after every queue was written", q));
    end

    // reads back to back, the second taken as the first completes
    for (int q = 0; q < QUEUES; q += 37) begin
      logic [31:0] first;
      logic [31:0] second;
      ahb_read_pipelined(ADDR_QUANTUM + 12'(4 * q), ADDR_LIMIT + 12'(4 * q), first, second);
      if (first !== 32'(quantum_mirror[q]) || second !== 32'(limit_mirror[q]))
        fail($sformatf("pipelined reads of QUANTUM[%0d] and LIMIT[%0d] gave %08h and %08h, expected %08h and %08h",
                       q, q, first, second, quantum_mirror[q], limit_mirror[q]));
    end

    // a read leaves the register as it was, whatever write data it carries
    for (int q = 0; q < QUEUES; q += QUEUES - 1) begin
      ahb_check(ADDR_QUANTUM + 12'(4 * q), quantum_mirror[q], $sformatf("QUANTUM[%0d] read again", q));
      ahb_check(ADDR_LIMIT   + 12'(4 * q), limit_mirror[q],   $sformatf("LIMIT[%0d] read again", q));
    end
    for (int c = 0; c < 8; c++)
      check_read_write(ADDR_CLASS_WEIGHT + 12'(4 * c), 32'h0000_00FF, $sformatf("CLASS_WEIGHT[%0d]", c));
    check_read_write(ADDR_CREDIT_LIMIT, 32'h0000_00FF, "CREDIT_LIMIT");
    check_read_write(ADDR_BP_TICK,      32'h0000_FFFF, "BP_TICK");
    ahb_write(ADDR_INJECT, 32'h0000_2A15);
    ahb_check(ADDR_INJECT, 32'h0000_2A15, "INJECT bit fields");
    ahb_write(ADDR_INJECT, 0);

    // one enable bit for each member below MEMBERS, left at 0 for the core
    // reset below
    check_read_write(ADDR_MEMBER_ENABLE, 32'(MEMBER_ENABLE_RESET), "MEMBER_ENABLE");
    ahb_write(ADDR_MEMBER_ENABLE, 32'hFFFF_FFFF);
    ahb_check(ADDR_MEMBER_ENABLE, 32'(MEMBER_ENABLE_RESET), "MEMBER_ENABLE after a write of ones");
    ahb_write(ADDR_MEMBER_ENABLE, ~32'(MEMBER_ENABLE_RESET));
    ahb_check(ADDR_MEMBER_ENABLE, 0, "MEMBER_ENABLE after ones at and above MEMBERS alone");

    // eight class enables, left at 0 for the core reset below
    check_read_write(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, "BP_CLASS_ENABLE");
    check_read_write(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, "BP_CLASS_ENABLE written again");
    ahb_write(ADDR_BP_CLASS_ENABLE, 32'hFFFF_FFFF);
    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, "BP_CLASS_ENABLE after a write of ones");
    ahb_write(ADDR_BP_CLASS_ENABLE, 32'hFFFF_FF00);
    ahb_check(ADDR_BP_CLASS_ENABLE, 0, "BP_CLASS_ENABLE after ones in bits [31:8] alone");

    // word 24 of the queue regions is not the control word
    ahb_write(ADDR_QUANTUM + 12'(4 * 24), 32'h0000_FFFF);
    ahb_write(ADDR_LIMIT   + 12'(4 * 24), 32'h0000_1FFF);
    ahb_check(ADDR_BP_CLASS_ENABLE, 0, "BP_CLASS_ENABLE after QUANTUM[24] and LIMIT[24] were written");

    // read-only registers ignore writes
    for (int q = 0; q < QUEUES; q++)
      ahb_write(ADDR_PENDING + 12'(4 * q), random32());
    ahb_write(ADDR_STATUS,      random32());
    ahb_write(ADDR_FREE_COUNT,  random32());
    ahb_write(ADDR_OUTSTANDING, random32());
    ahb_write(ADDR_MEMBERS,     random32());
    for (logic [11:0] address = ADDR_ENQ_COUNT; address <= ADDR_CREDIT_ERROR; address += 4)
      ahb_write(address, random32());
    for (int m = 0; m < MEMBERS; m++)
      ahb_write(ADDR_XOFF + 12'(4 * m), random32());
    for (int q = 0; q < QUEUES; q += 9)
      ahb_check(ADDR_PENDING + 12'(4 * q), 0, "PENDING after a write");
    check_status(1'b0, "after a write");
    ahb_check(ADDR_FREE_COUNT,  DESCRIPTORS, "FREE_COUNT after a write");
    ahb_check(ADDR_OUTSTANDING, 0,           "OUTSTANDING after a write");
    ahb_check(ADDR_MEMBERS,     MEMBERS,     "MEMBERS after a write");
    for (logic [11:0] address = ADDR_ENQ_COUNT; address <= ADDR_CREDIT_ERROR; address += 4)
      ahb_check(address, 0, $sformatf("counter %03h after a write", address));
    for (int m = 0; m < MEMBERS; m++)
      ahb_check(ADDR_XOFF + 12'(4 * m), 0, $sformatf("XOFF[%0d] after a write", m));

    // unmapped addresses read zero and ignore writes, the registers of
    // members beyond MEMBERS among them
    if (MEMBERS < 16) begin
      unmapped.push_back(ADDR_QUANTUM + 12'(4 * QUEUES));
      unmapped.push_back(ADDR_LIMIT   + 12'(4 * 127));
      unmapped.push_back(ADDR_PENDING + 12'(4 * QUEUES));
      unmapped.push_back(ADDR_XOFF    + 12'(4 * 15));
    end
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], random32());
      ahb_check(unmapped[i], 0, "unmapped address");
    end

    // only word transfers are served
    ahb_write(ADDR_QUANTUM + 12'(4 * 1), 32'h0000_4321);
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_expect_error(1'b1, ADDR_QUANTUM + 12'(4 * 1), 3'(size), "wrong size");
        ahb_expect_error(1'b0, ADDR_STATUS, 3'(size), "wrong size");
        ahb_expect_error(1'b1, ADDR_MEMBER_ENABLE, 3'(size), "wrong size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_expect_error(1'b1, ADDR_QUANTUM + 12'(4 * 1 + offset), 3'd2, "misaligned");
      ahb_expect_error(1'b0, ADDR_STATUS + 12'(offset), 3'd2, "misaligned");
    end
    for (int size = 0; size < 8; size++)
      if (size != 2)
        ahb_expect_error(1'b1, ADDR_BP_CLASS_ENABLE, 3'(size), "wrong size");
    ahb_expect_error(1'b1, ADDR_BP_CLASS_ENABLE + 12'd2, 3'd2, "misaligned");
    ahb_check(ADDR_QUANTUM + 12'(4 * 1), 32'h0000_4321, "QUANTUM[1] after wrong-size and misaligned writes");
    ahb_check(ADDR_MEMBER_ENABLE, 0, "MEMBER_ENABLE after wrong-size writes");
    ahb_check(ADDR_BP_CLASS_ENABLE, 0, "BP_CLASS_ENABLE after wrong-size and misaligned writes");

    // IDLE and BUSY answered at once with OKAY
    for (int kind = 0; kind < 2; kind++) begin
      @(negedge hclk);
      ahb_hsel   = 1'b1;
      ahb_htrans = kind == 0 ? HTRANS_IDLE : HTRANS_BUSY;
      ahb_haddr  = ADDR_QUANTUM;
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'd2;
      @(negedge hclk);
      ahb_drive_idle();
      ahb_hsel = 1'b0;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("%0s transfer not answered with zero-wait OKAY", kind == 0 ? "IDLE" : "BUSY"));
    end
    ahb_check(ADDR_QUANTUM, quantum_mirror[0], "QUANTUM[0] after IDLE and BUSY");

    // writes to the other regions left the same word indices alone
    ahb_check(ADDR_BP_CLASS_ENABLE, 0, "BP_CLASS_ENABLE after the read-only and unmapped writes");
    for (int q = 0; q < QUEUES; q++) begin
      ahb_check(ADDR_QUANTUM + 12'(4 * q), quantum_mirror[q], $sformatf("QUANTUM[%0d] after the other regions were written", q));
      ahb_check(ADDR_LIMIT   + 12'(4 * q), limit_mirror[q],   $sformatf("LIMIT[%0d] after the other regions were written", q));
    end

    // every register returns to its reset value with the core
    pulse_core_reset(10);
    wait_core_ready();
    check_register_defaults("after a core reset");

    // SEC-DED: the stored word is [31:0] data and [38:32] check bits
    tx_empty_mode   = TX_AUTO;
    tx_latency_low  = 3;
    tx_latency_high = 8;
    inject_and_check(12, 32'h0001_0005, 5,  0,  "single error in data bit 5");
    inject_and_check(13, 32'h0001_0023, 35, 0,  "single error in check bit 35");
    inject_and_check(14, 32'h0003_1403, 3,  20, "double error in data bits 3 and 20");
    inject_and_check(15, 32'h0003_2621, 33, 38, "double error in check bits 33 and 38");
    inject_and_check(16, 32'h0001_001F, 31, 0,  "single error in data bit 31");
    inject_and_check(17, 32'h0003_0909, 9,  9,  "bit 9 flipped twice");
    inject_and_check(18, 32'h0001_002D, 45, 0,  "bit 45, beyond the stored word");
    ahb_write(ADDR_INJECT, 0);
    enq_rate = 3000;
    enq_mode = ENQ_RANDOM;
    wait_cycles(1000);
    enq_mode = ENQ_OFF;
    drain(3000, 1'b1);
    wait_transmit_idle(500);
    if (ecc_corrected != 3 || ecc_uncorrectable != 2)
      fail($sformatf("%0d corrected and %0d uncorrectable dequeues, expected 3 and 2",
                     ecc_corrected, ecc_uncorrectable));
    check_counters(1'b1, 1'b1);

    // one flip enabled, the other bit field naming every bit of the word
    for (int k = 0; k < 39; k++) begin
      int other = (k + 17) % 39;
      inject_and_check(20 + k % 8, {14'd0, 2'b01, 2'd0, 6'(k), 2'd0, 6'(other)}, other, k,
                       $sformatf("flip a alone at bit %0d, bit b %0d", other, k));
      inject_and_check(20 + k % 8, {14'd0, 2'b10, 2'd0, 6'(other), 2'd0, 6'(k)}, k, other,
                       $sformatf("flip b alone at bit %0d, bit a %0d", other, k));
    end
    ahb_write(ADDR_INJECT, 0);
    if (ecc_corrected != 3 + 78 || ecc_uncorrectable != 2)
      fail($sformatf("%0d corrected and %0d uncorrectable dequeues after single flips, expected %0d and 2",
                     ecc_corrected, ecc_uncorrectable, 3 + 78));
    check_counters(1'b1, 1'b1);

    // A data bit and a check bit flipped together give a syndrome one bit
    // away from the data bit's column, so a decoder that ignores that bit of
    // the syndrome corrects the data bit. Every pair is tried.
    for (int j = 0; j < 32; j++)
      for (int b = 0; b < 7; b++) begin
        ahb_write(ADDR_INJECT, {14'd0, 2'b11, 2'd0, 6'(32 + b), 2'd0, 6'(j)});
        inject_flip  = 2'b11;
        inject_bit_a = j;
        inject_bit_b = 32 + b;
        script_enqueue(28 + b % 4, 64);
        wait_script_taken(200);
      end
    drain(2000, 1'b1);
    ahb_write(ADDR_INJECT, 0);
    if (ecc_uncorrectable != 2 + 32 * 7)
      fail($sformatf("%0d uncorrectable dequeues after a data bit and a check bit in every pair, expected %0d",
                     ecc_uncorrectable, 2 + 32 * 7));
    check_counters(1'b1, 1'b1);

    // link error: a bad link check stops the queue engine until a core reset
    run_link_error();
    run_free_link_error();
  endtask

  // A released descriptor's link written with a bad check is found when the
  // free list hands the descriptor out again, since it goes back on top.
  task automatic run_free_link_error();
    localparam int Q_FREE = 10;
    logic [31:0] value;

    send_backpressure(Q_FREE / 8, 8'(1 << (Q_FREE % 8)), 8'(1 << (Q_FREE % 8)));
    script_enqueue(Q_FREE, 64);
    wait_script_taken(200);
    ahb_write(ADDR_INJECT, 32'h0100_0000);
    send_backpressure(Q_FREE / 8, 8'(1 << (Q_FREE % 8)), 8'h00);
    wait_outputs(Q_FREE, outputs_queue[Q_FREE] + 1, 400, "packet whose release takes the bad link");
    wait_cycles(20);
    ahb_check(ADDR_INJECT, 32'h0000_0000, "INJECT link bit after the release");
    ahb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0)
      fail($sformatf("STATUS %08h with a link error before the bad link was read", value));

    script_enqueue(Q_FREE, 64);
    wait_cycles(40);
    ahb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("STATUS %08h without link error after the free list handed out a link with a bad check", value));
    link_error_stop = 1'b1;
    pulse_core_reset(10);
    wait_core_ready();
  endtask

  task automatic run_link_error();
    localparam int Q_LINK = 9;
    localparam int Q_HELD = 20;
    logic [31:0] value;
    logic [31:0] pending;
    logic [31:0] outstanding;
    int          outputs_before;

    ahb_write(ADDR_BP_TICK, 0);
    send_backpressure(Q_LINK / 8, 8'(1 << (Q_LINK % 8)), 8'(1 << (Q_LINK % 8)));
    send_backpressure(Q_HELD / 8, 8'(1 << (Q_HELD % 8)), 8'(1 << (Q_HELD % 8)));
    for (int i = 0; i < 12; i++)
      script_enqueue(Q_HELD, 64);
    script_enqueue(Q_LINK, 64);
    wait_script_taken(200);
    outputs_before = outputs_queue[Q_LINK];

    // the next link written is the one from the first descriptor to the second
    ahb_write(ADDR_INJECT, 32'h0100_0000);
    ahb_check(ADDR_INJECT, 32'h0100_0000, "INJECT link bit before a link write");
    for (int i = 0; i < 3; i++)
      script_enqueue(Q_LINK, 64);
    wait_script_taken(200);
    ahb_check(ADDR_INJECT, 32'h0000_0000, "INJECT link bit after the link write");

    send_backpressure(Q_LINK / 8, 8'(1 << (Q_LINK % 8)), 8'h00);
    send_backpressure(Q_HELD / 8, 8'(1 << (Q_HELD % 8)), 8'h00);
    wait_cycles(300);
    ahb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("STATUS %08h without link error after a link with a bad check was followed", value));
      return;
    end
    link_error_stop = 1'b1;

    // no grant after the stop, though another queue still holds packets
    ahb_read(ADDR_PENDING + 12'(4 * Q_HELD), pending);
    ahb_read(ADDR_OUTSTANDING, outstanding);
    wait_cycles(200);
    ahb_check(ADDR_PENDING + 12'(4 * Q_HELD), pending, $sformatf("PENDING[%0d] after the link error stop", Q_HELD));
    ahb_check(ADDR_OUTSTANDING, outstanding, "OUTSTANDING after the link error stop");
    if (pending == 0)
      fail($sformatf("%0s drained before the link error stop", queue_name(Q_HELD)));
    if (outputs_queue[Q_LINK] - outputs_before > 1)
      fail($sformatf("%0d dequeues of %0s, only the descriptor ahead of the link with a bad check may leave",
                     outputs_queue[Q_LINK] - outputs_before, queue_name(Q_LINK)));

    // the stop holds with traffic offered
    script_enqueue(Q_LINK, 64);
    script_enqueue(20, 64);
    wait_cycles(400);
    ahb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1)
      fail("STATUS link error not sticky");

    pulse_core_reset(10);
    wait_core_ready();
    ahb_read(ADDR_STATUS, value);
    if (value[1] !== 1'b0)
      fail("STATUS link error survived a core reset");
    tx_empty_mode = TX_AUTO;
    enq_rate = 3000;
    enq_mode = ENQ_RANDOM;
    wait_cycles(1000);
    enq_mode = ENQ_OFF;
    drain(3000, 1'b1);
    wait_transmit_idle(500);
    check_counters(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // resets: each domain alone, in mid-traffic
  // ==========================================================================

  task automatic run_resets();
    localparam int RESET_MEMBER = 7;
    logic [31:0] data;
    bit          error;
    int          shakes;
    int          refusals;
    realtime     release_time;

    watchdog_cycles = 60000;
    start_run();
    tx_latency_low  = 4;
    tx_latency_high = 20;
    ahb_write(ADDR_QUANTUM + 12'(4 * 7), 32'h1234);
    ahb_write(ADDR_LIMIT   + 12'(4 * 9), 300);
    ahb_write(ADDR_BP_CLASS_ENABLE, 32'h96);
    enq_rate = 3500;
    enq_mode = ENQ_RANDOM;
    wait_cycles(1500);

    // fabric reset with a write in flight, then a read in the first cycle after it
    fork
      ahb_transfer(1'b1, ADDR_CLASS_WEIGHT + 12'(4 * 2), 3'd2, 5, data, error, 1'b0);
      begin
        repeat (2) @(negedge hclk);
        ahb_hresetn = 1'b0;
      end
    join
    ahb_drive_idle();
    repeat (6) @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_wait_extra = 48;
    ahb_transfer(1'b0, ADDR_QUANTUM + 12'(4 * 7), 3'd2, '0, data, error, 1'b1);
    ahb_wait_extra = 0;
    if (error || data !== 32'h1234)
      fail($sformatf("first read after the fabric reset: %0s %08h, expected OKAY 00001234",
                     error ? "ERROR" : "OKAY", data));

    // fabric reset with a read in flight, then a write in the first cycle after it
    wait_cycles(200);
    fork
      ahb_transfer(1'b0, ADDR_ENQ_COUNT, 3'd2, '0, data, error, 1'b0);
      begin
        repeat (3) @(negedge hclk);
        ahb_hresetn = 1'b0;
      end
    join
    ahb_drive_idle();
    repeat (5) @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_wait_extra = 48;
    ahb_transfer(1'b1, ADDR_LIMIT + 12'(4 * 9), 3'd2, 301, data, error, 1'b1);
    ahb_wait_extra = 0;
    if (error)
      fail("first write after the fabric reset got ERROR");
    ahb_check(ADDR_LIMIT + 12'(4 * 9), 301, "LIMIT[9] written in the first cycle after the fabric reset");
    limit_mirror[9] = 301;
    ahb_check(ADDR_QUANTUM + 12'(4 * 7), 32'h1234, "QUANTUM[7] kept through the fabric reset");
    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h96, "BP_CLASS_ENABLE kept through the fabric reset");

    // one-cycle fabric resets at every point of a read, each followed by a
    // read of another register in the first cycle after it
    for (int k = 1; k <= 12; k++) begin
      @(negedge hclk);
      ahb_hsel   = 1'b1;
      ahb_haddr  = ADDR_QUANTUM + 12'(4 * 7);
      ahb_htrans = HTRANS_NONSEQ;
      ahb_hwrite = 1'b0;
      ahb_hsize  = 3'd2;
      @(negedge hclk);
      ahb_drive_idle();
      repeat (k - 1) @(negedge hclk);
      ahb_hresetn = 1'b0;
      @(negedge hclk);
      ahb_hresetn = 1'b1;
      ahb_wait_extra = 48;
      ahb_transfer(1'b0, ADDR_LIMIT + 12'(4 * 9), 3'd2, '0, data, error, 1'b1);
      ahb_wait_extra = 0;
      if (error || data !== 32'd301)
        fail($sformatf("read after a one-cycle fabric reset %0d cycles into a read: %0s %08h, expected OKAY 0000012d",
                       k, error ? "ERROR" : "OKAY", data));
    end
    wait_cycles(500);

    // every member disabled ahead of the core reset, with the source on one
    // member, whose enqueue then waits at the port through the reset
    enq_queue_low  = RESET_MEMBER * 8;
    enq_queue_high = RESET_MEMBER * 8 + 7;
    refusals = refused_queue;
    ahb_write(ADDR_MEMBER_ENABLE, 0);
    ahb_write(ADDR_BP_CLASS_ENABLE, 0);
    wait_cycles(200);
    if (refused_queue == refusals)
      fail($sformatf("no enqueue to member %0d refused with every member disabled", RESET_MEMBER));

    // core reset in mid-traffic: a read in flight, a read and a write while
    // held, and the enqueue source offering from the first cycle after release
    release_time = 0.0;
    fork
      begin
        logic [31:0] value;
        bit          failed;
        bit          abandoned;
        ahb_access(1'b0, ADDR_DEQ_COUNT, 3'd2, '0, value, failed, abandoned);
      end
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (80) @(negedge clk);
        rst_n = 1'b1;
        release_time = $realtime;
      end
      begin
        logic [31:0] value;
        bit          failed;
        bit          abandoned;
        repeat (30) @(negedge clk);
        ahb_access(1'b0, ADDR_QUANTUM + 12'(4 * 7), 3'd2, '0, value, failed, abandoned);
        if (!failed)
          fail("AHB read while the core is held in reset got OKAY, expected ERROR");
        if (rst_n !== 1'b0)
          fail("bench: the read meant for the core reset ended after the reset");
      end
      begin
        logic [31:0] value;
        bit          failed;
        bit          abandoned;
        repeat (50) @(negedge clk);
        ahb_access(1'b1, ADDR_MEMBER_ENABLE, 3'd2, 32'h0000_0000, value, failed, abandoned);
        if (!failed)
          fail("MEMBER_ENABLE write while the core is held in reset got OKAY, expected ERROR");
        if (rst_n !== 1'b0)
          fail("bench: the write meant for the core reset ended after the reset");
      end
    join
    if (enq_valid !== 1'b1)
      fail("bench: no enqueue offered at the end of the core reset");
    if ($realtime != release_time)
      fail("bench: a transfer of the core reset test outlasted the reset");

    // a read whose address phase is at the first edge that must be served
    repeat (AHB_SERVED_EDGE - 1) @(posedge hclk);
    @(negedge hclk);
    ahb_transfer(1'b0, ADDR_MEMBER_ENABLE, 3'd2, '0, data, error, 1'b1);
    if (error || data !== 32'(MEMBER_ENABLE_RESET))
      fail($sformatf("MEMBER_ENABLE read at hclk edge %0d after rst_n rose: %0s %08h, expected OKAY %08h",
                     AHB_SERVED_EDGE, error ? "ERROR" : "OKAY", data, 32'(MEMBER_ENABLE_RESET)));
    shakes = handshakes_total;
    wait_core_ready();
    wait_cycles(4);
    if (handshakes_total == shakes)
      fail("enqueue offered from the end of the core reset was not taken once enq_ready rose");
    wait_cycles(REFUSE_WINDOW);
    if (refused_queue != 0 || member_accepted(RESET_MEMBER) == 0)
      fail($sformatf("enqueue to member %0d in the first cycle after the core reset not admitted", RESET_MEMBER));
    enq_queue_low  = 0;
    enq_queue_high = QUEUES - 1;
    ahb_check(ADDR_MEMBERS, MEMBERS, "MEMBERS after the core reset");
    ahb_check(ADDR_QUANTUM + 12'(4 * 7), 27648, "QUANTUM[7] after the core reset");
    ahb_check(ADDR_LIMIT   + 12'(4 * 9), 512,   "LIMIT[9] after the core reset");
    ahb_check(ADDR_BP_CLASS_ENABLE, 32'hFF, "BP_CLASS_ENABLE after the core reset");
    wait_cycles(1500);

    // TAP reset in mid-traffic, IDCODE read in the first scan after it
    tap_reset_by_tms();
    tap_load_ir(IR_BYPASS);
    pulse_tap_reset();
    tap_idle(1);
    tap_check_idcode("in the first scan after trst_n");
    tap_check_bypass(4'b0101);
    wait_cycles(500);

    enq_mode = ENQ_OFF;
    drain(8000, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b0, 1'b1);
  endtask

  // ==========================================================================
  // bist: March C- through the TAP, results kept over a core reset
  // ==========================================================================

  task automatic run_bist();
    logic [24:0] status;
    logic [24:0] result;
    longint      start;
    logic [31:0] value;
    logic        unused;
    logic [63:0] shifted;

    watchdog_cycles = 120000;
    start_run();

    // the TAP works from the first edges after trst_n
    pulse_tap_reset();
    tap_idle(1);
    tap_check_idcode("right after trst_n");
    tap_load_ir(IR_IDCODE);
    tap_check_idcode("after loading IDCODE");
    tap_check_bypass(IR_BYPASS);
    tap_check_pauses();
    tap_check_bypass(IR_BYPASS);
    tap_reset_by_tms();

    // the queue memories hold data before BIST
    tx_latency_low  = 3;
    tx_latency_high = 10;
    enq_rate = 3000;
    enq_mode = ENQ_RANDOM;
    wait_cycles(1000);
    enq_mode = ENQ_OFF;
    drain(3000, 1'b1);

    tap_read_status(status);
    if (status !== 25'd0)
      fail($sformatf("MBIST_STATUS %07h before any BIST run, expected zero", status));

    start = cycle;
    tap_start_bist();
    while (!bist_hold)
      @(posedge clk);
    ahb_read(ADDR_STATUS, value);
    if (value[3] !== 1'b1)
      fail($sformatf("STATUS %08h without BIST mode during BIST", value));
    script_enqueue(3, 64);

    do begin
      wait_cycles(2000);
      tap_read_status(status);
    end while (status[11:0] !== 12'hFFF && cycle - start < 50000);
    note($sformatf("BIST done and read in %0d core cycles", cycle - start));
    if (status[11:0] !== 12'hFFF)
      fail($sformatf("BIST not done on every macro within 50,000 cycles: status %07h", status));
    if (status[23:12] !== 12'h000)
      fail($sformatf("BIST failed on macros %03h", status[23:12]));
    if (status[24] !== 1'b1)
      fail("MBIST_STATUS without BIST mode active");
    result = status;

    // only a core reset leaves BIST, and the results stay
    pulse_core_reset(10);
    wait_core_ready();
    tap_read_status(status);
    if (status[23:0] !== result[23:0] || status[24] !== 1'b0)
      fail($sformatf("MBIST_STATUS after the core reset %07h, expected %07h", status,
                     {1'b0, result[23:0]}));
    check_status(1'b1, "after BIST and a core reset");

    // and a TAP reset keeps them as well
    pulse_tap_reset();
    tap_idle(1);
    tap_read_status(status);
    if (status[23:0] !== result[23:0])
      fail($sformatf("MBIST_STATUS after a TAP reset %07h, expected %07h", status, result));

    // a core reset with trst_n low, as at power-on, clears them
    @(negedge tck);
    tms    = 1'b1;
    trst_n = 1'b0;
    pulse_core_reset(10);
    @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    wait_core_ready();
    tap_idle(1);
    tap_read_status(status);
    if (status !== 25'd0)
      fail($sformatf("MBIST_STATUS after a core reset with trst_n low %07h, expected zero", status));

    enq_mode = ENQ_RANDOM;
    wait_cycles(2000);
    enq_mode = ENQ_OFF;
    drain(3000, 1'b1);
    wait_transmit_idle(500);
    check_counters(1'b1, 1'b1);

    // A start request raised while the core is held in reset is not taken,
    // and it is no new rising edge when the reset ends six cycles later,
    // ten cycles before the request falls.
    tap_load_ir(IR_MBIST_START);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(1, 64'd1, shifted);
    @(negedge clk);
    rst_n = 1'b0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();
    wait_cycles(40);
    check_status(credits_enabled, "after a BIST start in a core reset");
    tap_read_status(status);
    if (status !== 25'd0)
      fail($sformatf("MBIST_STATUS %07h after a BIST start in a core reset, expected zero", status));
    enq_mode = ENQ_RANDOM;
    wait_cycles(500);
    enq_mode = ENQ_OFF;
    drain(3000, 1'b1);
    wait_transmit_idle(500);
    check_counters(1'b1, 1'b1);

    note($sformatf("tdo_en checked at %0d TCK edges, %0d of them in Shift-IR or Shift-DR",
                   tdo_en_checks, tdo_en_shift_checks));
    if (tdo_en_shift_checks == 0)
      fail("tdo_en never expected high, so its check saw no shift");
  endtask

  // ==========================================================================
  // dr: single-packet queues at full rate, refill with large packets, shares
  // ==========================================================================

  task automatic run_design_review();
    watchdog_cycles = 120000;
    start_run();
    tx_latency_low  = 2;
    tx_latency_high = 5;

    // every enqueue to a queue that holds nothing
    enq_mode = ENQ_SINGLE;
    wait_cycles(3000);
    enq_mode = ENQ_OFF;
    drain(2000, 1'b1);

    // one queue, one packet at a time, at every spacing
    for (int gap = 0; gap < 16; gap++)
      for (int i = 0; i < 12; i++) begin
        int shakes = handshakes_total;
        script_enqueue(45, 64);
        while (handshakes_total == shakes)
          @(posedge clk);
        wait_cycles(gap);
      end
    drain(2000, 1'b1);

    // deficits start from zero again, so that every quantum below counts
    pulse_core_reset(10);
    wait_core_ready();
    run_refill(17, 100, 1500, 40);
    run_refill(18, 1000, 16383, 8);
    pulse_core_reset(10);
    wait_core_ready();
    for (int q = 0; q < QUEUES; q++)
      run_refill_latency(q, 100, 750, 3);
    pulse_core_reset(10);
    wait_core_ready();
    run_deficit_shares();
    run_class_weights();
    pulse_core_reset(10);
    wait_core_ready();
    for (int c = 0; c < 8; c++)
      run_pair_fairness(1 * 8 + c, (MEMBERS - 1) * 8 + c);
    pulse_core_reset(10);
    wait_core_ready();
    run_byte_fairness();
    run_member_enable_races();
    pulse_core_reset(10);
    wait_core_ready();
    run_refill_shares();
    pulse_core_reset(10);
    wait_core_ready();
    run_lone_queues();

    drain(4000, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
  endtask

  // MEMBER_ENABLE written while one member's enqueues arrive at full rate,
  // at random phases. The scoreboard holds every handshake after the end of
  // a transfer to the new value, and those that may be decided during it to
  // either value.
  task automatic run_member_enable_races();
    localparam int MEMBER = MEMBERS - 1;
    int refusals = refused_queue;
    int accepted = member_accepted(MEMBER);

    enq_queue_low  = MEMBER * 8;
    enq_queue_high = MEMBER * 8 + 7;
    enq_mode       = ENQ_SATURATE;
    for (int trial = 0; trial < 12; trial++) begin
      wait_cycles(random_range(20, 60));
      ahb_write(ADDR_MEMBER_ENABLE, all_members_but(MEMBER));
      wait_cycles(random_range(20, 60));
      ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET);
    end
    wait_cycles(20);
    enq_mode       = ENQ_OFF;
    enq_queue_low  = 0;
    enq_queue_high = QUEUES - 1;
    note($sformatf("MEMBER_ENABLE written in a stream: %0d admitted and %0d refused, of which %0d and %0d may be decided during a transfer",
                   member_accepted(MEMBER) - accepted, refused_queue - refusals,
                   enable_window_accepted, enable_window_refused));
    if (refused_queue - refusals < 12 * 8)
      fail($sformatf("%0d refusals in 12 windows of at least 20 cycles with member %0d disabled",
                     refused_queue - refusals, MEMBER));
  endtask

  // Every queue backlogged with packets of eight quanta, so that each packet
  // waits for refills. A refill reaches every ready queue of a class alike
  // and only a positive deficit is granted, so the members of a class take
  // the same number of packets within a round and the one ahead from the
  // start. The queues are filled with grants held, and the core reset after
  // the run restores the quanta.
  task automatic run_refill_shares();
    localparam int QUANTUM = 64;
    localparam int LENGTH  = 8 * QUANTUM;
    int outputs_before;
    int served [128];

    for (int q = 0; q < QUEUES; q++)
      ahb_write(ADDR_QUANTUM + 12'(4 * q), QUANTUM);
    ahb_write(ADDR_CREDIT_LIMIT, 0);
    wait_cycles(40);
    for (int round = 0; round < 12; round++)
      for (int q = 0; q < QUEUES; q++)
        script_enqueue(q, LENGTH);
    wait_script_taken(8000);

    for (int q = 0; q < QUEUES; q++)
      served[q] = outputs_queue[q];
    outputs_before = outputs_total;
    ahb_write(ADDR_CREDIT_LIMIT, 16);
    while (outputs_total - outputs_before < 6 * QUEUES)
      @(posedge clk);

    for (int c = 0; c < 8; c++) begin
      int least = 1 << 30;
      int most  = 0;
      for (int m = 0; m < MEMBERS; m++) begin
        int count = outputs_queue[m * 8 + c] - served[m * 8 + c];
        if (count < least)
          least = count;
        if (count > most)
          most = count;
      end
      if (most - least > 2)
        fail($sformatf("class %0d with packets of eight quanta: members took %0d to %0d packets",
                       c, least, most));
    end
    drain(8000, 1'b1);
    wait_transmit_idle(1000);
  endtask

  // Each queue alone, backlogged with packets of a third of its quantum,
  // must take every grant slot. A refill costs no slot, because the queue
  // competes in the decision of the refill cycle itself.
  task automatic run_lone_queues();
    localparam int PACKETS = 8;
    localparam int LENGTH  = 9216;

    ahb_write(ADDR_BP_TICK, 0);
    tx_latency_low  = 2;
    tx_latency_high = 4;
    for (int q = 0; q < QUEUES; q++) begin
      int     start = outputs_queue[q];
      longint previous;
      send_backpressure(q / 8, 8'(1 << (q % 8)), 8'(1 << (q % 8)));
      for (int i = 0; i < PACKETS; i++)
        script_enqueue(q, LENGTH);
      wait_script_taken(200);
      send_backpressure(q / 8, 8'(1 << (q % 8)), 8'h00);
      wait_outputs(q, start + 1, 200, "lone queue");
      previous = last_output_cycle[q];
      for (int i = 2; i <= PACKETS; i++) begin
        wait_outputs(q, start + i, 200, "lone queue");
        if (last_output_cycle[q] - previous != 2)
          fail($sformatf("%0s alone with packets of a third of its quantum: dequeue %0d came %0d cycles after the one before",
                         queue_name(q), i, last_output_cycle[q] - previous));
        previous = last_output_cycle[q];
      end
    end
  endtask

  // One backlogged queue whose packets exceed its quantum, all else idle.
  task automatic run_refill(int q, int quantum, int length, int packets);
    longint start;
    int     refills = (length + quantum - 1) / quantum;
    int     bound   = packets * (2 * refills + 16) + 400;
    ahb_write(ADDR_QUANTUM + 12'(4 * q), quantum);
    start = cycle;
    for (int i = 0; i < packets; i++)
      script_enqueue(q, length);
    drain(bound, 1'b1);
    note($sformatf("%0d packets of %0d bytes with quantum %0d on %0s in %0d cycles",
                   packets, length, quantum, queue_name(q), cycle - start));
    ahb_write(ADDR_QUANTUM + 12'(4 * q), 27648);
  endtask

  // One packet at a time on one queue, with packets of seven and a half
  // quanta. Each decision refills the queue until its deficit is positive
  // and grants it in the decision of the last refill, so every refill
  // beyond the first adds exactly one frame to the enqueue-to-dequeue
  // latency. The bench follows the deficit from zero, and the quantum
  // stays until the next core reset. Every packet is offered an even
  // number of cycles after the first, because the latency of an empty
  // queue depends by a cycle on the frame phase of its enqueue.
  task automatic run_refill_latency(int q, int quantum, int length, int packets);
    int     deficit = 0;
    int     base    = 0;
    longint first   = 0;

    ahb_write(ADDR_QUANTUM + 12'(4 * q), quantum);
    for (int i = 0; i < packets; i++) begin
      int     refills = 0;
      int     shakes  = handshakes_total;
      int     outputs = outputs_queue[q];
      int     latency;
      longint start   = cycle;

      while (deficit + refills * quantum <= 0)
        refills++;
      // the first offer also starts at a rising edge of clk, not at the
      // hclk edge that ends the write above, so every handshake falls in
      // the same cycle of the frame
      if (i == 0) begin
        @(posedge clk);
        first = cycle;
      end
      while ((cycle - first) % 2 != 0)
        @(posedge clk);
      script_enqueue(q, length);
      while (handshakes_total == shakes) begin
        @(posedge clk);
        if (cycle - start > 200) begin
          fail("enqueue not taken on an idle port");
          return;
        end
      end
      start = last_handshake_cycle;
      wait_outputs(q, outputs + 1, 400, "refill latency");
      latency = int'(last_output_cycle[q] - start);
      if (i == 0)
        base = latency;
      else if (latency != base + 2 * (refills > 1 ? refills - 1 : 0))
        fail($sformatf("%0s: packet %0d needed %0d refills and came %0d cycles after its enqueue, expected %0d",
                       queue_name(q), i, refills, latency, base + 2 * (refills > 1 ? refills - 1 : 0)));
      deficit += refills * quantum - length;
      wait_cycles(8);
    end
  endtask

  // Bytes served within a class follow the quanta within one round and the
  // packets in flight, and no slot is lost while quanta exceed three packets.
  task automatic run_deficit_shares();
    localparam int Q_A = 0 * 8 + 0;
    localparam int Q_B = 1 * 8 + 0;
    longint bytes_a;
    longint bytes_b;
    int     outputs_before;
    longint first;
    real    rounds_a;
    real    rounds_b;

    ahb_write(ADDR_BP_TICK, 0);
    ahb_write(ADDR_QUANTUM + 12'(4 * Q_A), 640);
    ahb_write(ADDR_QUANTUM + 12'(4 * Q_B), 1280);
    send_backpressure(0, 8'h01, 8'h01);
    send_backpressure(1, 8'h01, 8'h01);
    for (int i = 0; i < 300; i++) begin
      script_enqueue(Q_A, 64);
      script_enqueue(Q_B, 64);
    end
    wait_script_taken(2000);

    bytes_a = bytes_queue[Q_A];
    bytes_b = bytes_queue[Q_B];
    outputs_before = outputs_total;
    send_backpressure(0, 8'h01, 8'h00);
    send_backpressure(1, 8'h01, 8'h00);
    while (outputs_total == outputs_before)
      @(posedge clk);
    first = cycle;
    while (queue_model[Q_A].size() > 20 && queue_model[Q_B].size() > 20)
      @(posedge clk);
    rounds_a = real'(bytes_queue[Q_A] - bytes_a) / 640.0;
    rounds_b = real'(bytes_queue[Q_B] - bytes_b) / 1280.0;
    note($sformatf("quanta 640 and 1280: %0.2f and %0.2f rounds, %0d dequeues in %0d cycles",
                   rounds_a, rounds_b, outputs_total - outputs_before, cycle - first));
    if (rounds_a - rounds_b > 2.0 || rounds_b - rounds_a > 2.0)
      fail($sformatf("deficit round robin shares %0.2f and %0.2f rounds differ by more than two",
                     rounds_a, rounds_b));
    if (cycle - first > 2 * (outputs_total - outputs_before) + 6)
      fail($sformatf("%0d dequeues in %0d cycles with quanta above three packets: slots lost",
                     outputs_total - outputs_before, cycle - first));
    drain(2000, 1'b1);
    ahb_write(ADDR_QUANTUM + 12'(4 * Q_A), 27648);
    ahb_write(ADDR_QUANTUM + 12'(4 * Q_B), 27648);
  endtask

  // Three backlogged members in every class, the highest member among them,
  // with different quanta and packet lengths. From deficits of zero, a
  // queue's bytes over its quantum count its refills, less at most one
  // quantum, plus at most three packets. A queue made ready one refill late
  // adds one more, so any two queues of a class stay within three rounds.
  task automatic run_byte_fairness();
    localparam int SIZE = 3;
    int members [SIZE] = '{1, MEMBERS - 1, 3};
    int quanta  [SIZE] = '{900, 1500, 2400};
    int longest [SIZE] = '{300, 500, 800};
    longint bytes_before [128];
    real    rounds [SIZE];
    int     outputs_before;

    ahb_write(ADDR_BP_TICK, 0);
    for (int i = 0; i < SIZE; i++) begin
      send_backpressure(members[i], 8'hFF, 8'hFF);
      for (int c = 0; c < 8; c++)
        ahb_write(ADDR_QUANTUM + 12'(4 * (members[i] * 8 + c)), quanta[i]);
    end
    for (int k = 0; k < 80; k++)
      for (int c = 0; c < 8; c++)
        for (int i = 0; i < SIZE; i++)
          script_enqueue(members[i] * 8 + c, random_range(64, longest[i]));
    wait_script_taken(12000);

    for (int q = 0; q < QUEUES; q++)
      bytes_before[q] = bytes_queue[q];
    outputs_before = outputs_total;
    for (int i = 0; i < SIZE; i++)
      send_backpressure(members[i], 8'hFF, 8'h00);
    while (outputs_total - outputs_before < 1200)
      @(posedge clk);

    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < SIZE; i++) begin
        int q = members[i] * 8 + c;
        if (queue_model[q].size() < 10)
          fail($sformatf("%0s ran short of packets in the fairness window", queue_name(q)));
        rounds[i] = real'(bytes_queue[q] - bytes_before[q]) / real'(quanta[i]);
      end
      for (int i = 0; i < SIZE; i++)
        for (int j = i + 1; j < SIZE; j++)
          if (rounds[i] - rounds[j] > 3.0 || rounds[j] - rounds[i] > 3.0)
            fail($sformatf("class %0d: %0s served %0.2f quanta and %0s %0.2f, more than three apart",
                           c, queue_name(members[i] * 8 + c), rounds[i],
                           queue_name(members[j] * 8 + c), rounds[j]));
      note($sformatf("class %0d: %0.2f, %0.2f and %0.2f quanta served", c, rounds[0], rounds[1], rounds[2]));
    end
    drain(8000, 1'b1);
    for (int i = 0; i < SIZE; i++)
      for (int c = 0; c < 8; c++)
        ahb_write(ADDR_QUANTUM + 12'(4 * (members[i] * 8 + c)), 27648);
  endtask

  // Two queues of one class alone, quanta four to one, from deficits of zero.
  task automatic run_pair_fairness(int q_large, int q_small);
    longint bytes_large;
    longint bytes_small;
    real    rounds_large;
    real    rounds_small;

    ahb_write(ADDR_BP_TICK, 0);
    ahb_write(ADDR_QUANTUM + 12'(4 * q_large), 2000);
    ahb_write(ADDR_QUANTUM + 12'(4 * q_small), 500);
    send_backpressure(q_large / 8, 8'(1 << (q_large % 8)), 8'hFF);
    send_backpressure(q_small / 8, 8'(1 << (q_small % 8)), 8'hFF);
    for (int i = 0; i < 80; i++) begin
      script_enqueue(q_large, random_range(64, 160));
      if (i % 2 == 0)
        script_enqueue(q_small, random_range(64, 160));
    end
    wait_script_taken(1000);

    bytes_large = bytes_queue[q_large];
    bytes_small = bytes_queue[q_small];
    send_backpressure(q_large / 8, 8'(1 << (q_large % 8)), 8'h00);
    send_backpressure(q_small / 8, 8'(1 << (q_small % 8)), 8'h00);
    while (queue_model[q_large].size() > 8 && queue_model[q_small].size() > 8)
      @(posedge clk);
    rounds_large = real'(bytes_queue[q_large] - bytes_large) / 2000.0;
    rounds_small = real'(bytes_queue[q_small] - bytes_small) / 500.0;
    if (rounds_large - rounds_small > 3.0 || rounds_small - rounds_large > 3.0)
      fail($sformatf("%0s served %0.2f quanta of 2000 bytes and %0s %0.2f of 500, more than three apart",
                     queue_name(q_large), rounds_large, queue_name(q_small), rounds_small));
    drain(2000, 1'b1);
    ahb_write(ADDR_QUANTUM + 12'(4 * q_large), 27648);
    ahb_write(ADDR_QUANTUM + 12'(4 * q_small), 27648);
  endtask

  // Classes share grants by CLASS_WEIGHT, counted in packets.
  task automatic run_class_weights();
    localparam int MEMBER = 5;
    int counts [8];
    int outputs_before;
    int total;

    for (int c = 0; c < 8; c++)
      ahb_write(ADDR_CLASS_WEIGHT + 12'(4 * c), c + 1);
    send_backpressure(MEMBER, 8'hFF, 8'hFF);
    for (int i = 0; i < 20; i++)
      for (int c = 0; c < 8; c++)
        for (int k = 0; k <= c; k++)
          script_enqueue(MEMBER * 8 + c, 64);
    wait_script_taken(4000);

    for (int c = 0; c < 8; c++)
      counts[c] = outputs_queue[MEMBER * 8 + c];
    outputs_before = outputs_total;
    send_backpressure(MEMBER, 8'hFF, 8'h00);
    while (outputs_total - outputs_before < 360)
      @(posedge clk);
    total = outputs_total - outputs_before;
    for (int c = 0; c < 8; c++) begin
      int served   = outputs_queue[MEMBER * 8 + c] - counts[c];
      int expected = total * (c + 1) / 36;
      if (served > expected + c + 2 || served < expected - c - 2)
        fail($sformatf("class %0d with weight %0d got %0d of %0d grants, expected about %0d",
                       c, c + 1, served, total, expected));
    end
    drain(2000, 1'b1);
    for (int c = 0; c < 8; c++)
      ahb_write(ADDR_CLASS_WEIGHT + 12'(4 * c), 1);
  endtask
