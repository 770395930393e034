// ----------------------------------------------------------------------------
// voq_tb_directed.svh    Directed link write buffer scenarios
// ----------------------------------------------------------------------------

  localparam int PARK_FIRST_QUEUE = (MEMBERS - 1) * 8;
  localparam int QUEUE_HEAD       = 8;
  localparam int QUEUE_SPARE      = 16;
  localparam int QUEUE_TAIL       = 24;
  localparam int QUEUE_ALLOCATE   = 32;
  localparam int QUEUE_PILOT      = 40;

  int parked_descriptors = 0;

  // ==========================================================================
  // Steps
  // ==========================================================================

  // After a core reset the free list hands out descriptors in index order,
  // and a released descriptor goes back on top. Descriptors parked in the
  // last member's queues, which stay in XOFF, fix the index handed out next.
  task automatic park_descriptors(int count);
    int start = parked_descriptors;
    for (; parked_descriptors < count; parked_descriptors++)
      script_enqueue(PARK_FIRST_QUEUE + parked_descriptors % 8, 64);
    wait_script_taken(4 * (count - start) + 200);
  endtask

  task automatic set_xoff(int q, bit state);
    send_backpressure(q / 8, 8'(1 << (q % 8)), state ? 8'(1 << (q % 8)) : 8'h00);
  endtask

  // One packet out and its credit held at a CREDIT_LIMIT of 1, so that each
  // credit returned gives exactly one grant.
  task automatic hold_one_credit();
    tx_auto = 1'b0;
    script_enqueue(QUEUE_PILOT, 64);
    wait_outputs(QUEUE_PILOT, outputs_queue[QUEUE_PILOT] + 1, 200, "pilot packet");
    wait_cycles(20);
  endtask

  // Descriptors first to first + 3 share one link word. The head queue takes
  // first, the spare queue first + 1 and the tail queue first + 2. The spare
  // queue's packet leaves, so first + 1 goes back on top of the free list.
  // The tail queue then takes first + 1 and the allocating queue first + 3,
  // while the head queue is granted. The tail link write of first + 2 meets
  // the link read of first and is buffered, the allocation reads the word in
  // the next cycle, and the buffer drains one cycle later. The tail queue
  // follows the buffered link when it is released.
  task automatic buffered_link(int first, bit allocate_waiting);
    int spare_outputs;

    park_descriptors(first - int'(allocate_waiting));
    set_xoff(QUEUE_HEAD, 1'b1);
    set_xoff(QUEUE_TAIL, 1'b1);
    set_xoff(QUEUE_ALLOCATE, 1'b1);
    hold_one_credit();

    script_enqueue(QUEUE_HEAD, 64);
    script_enqueue(QUEUE_SPARE, 64);
    script_enqueue(QUEUE_TAIL, 64);
    wait_script_taken(200);
    spare_outputs = outputs_queue[QUEUE_SPARE];
    return_credits(1);
    wait_outputs(QUEUE_SPARE, spare_outputs + 1, 200, "spare queue");
    wait_cycles(20);
    set_xoff(QUEUE_HEAD, 1'b0);
    wait_cycles(20);

    // A credit one cycle ahead of the two enqueues times the head queue's
    // link read to the first enqueue's tail link write, at either frame phase.
    return_credits(1);
    @(posedge clk);
    script_enqueue(QUEUE_TAIL, 64);
    script_enqueue(QUEUE_ALLOCATE, 64);
    wait_script_taken(200);
    wait_cycles(20);

    set_xoff(QUEUE_TAIL, 1'b0);
    set_xoff(QUEUE_ALLOCATE, 1'b0);
    transmit_resume();
    drain(2000, 1'b0);
    wait_transmit_idle(500);
    check_status(1'b1, $sformatf("after the buffered link at descriptor %0d", first + 2));
  endtask

  // Descriptors first to first + 3 share one link word again. The tail queue
  // takes first, the head queue first + 1 and the spare queue first + 2,
  // which leaves and goes back on top of the free list. Two enqueues to the
  // tail queue then take first + 2 and first + 3 while the head queue is
  // granted. The first tail link write, to lane 0, meets the link read of
  // first + 1 and is buffered, and the second, to lane 2 of the same word,
  // is merged with it. The tail queue follows both links when released.
  task automatic merged_link(int first);
    int spare_outputs;

    park_descriptors(first);
    set_xoff(QUEUE_HEAD, 1'b1);
    set_xoff(QUEUE_TAIL, 1'b1);
    hold_one_credit();

    script_enqueue(QUEUE_TAIL, 64);
    script_enqueue(QUEUE_HEAD, 64);
    script_enqueue(QUEUE_SPARE, 64);
    wait_script_taken(200);
    spare_outputs = outputs_queue[QUEUE_SPARE];
    return_credits(1);
    wait_outputs(QUEUE_SPARE, spare_outputs + 1, 200, "spare queue");
    wait_cycles(20);
    set_xoff(QUEUE_HEAD, 1'b0);
    wait_cycles(20);

    return_credits(1);
    @(posedge clk);
    script_enqueue(QUEUE_TAIL, 64);
    script_enqueue(QUEUE_TAIL, 64);
    wait_script_taken(200);
    wait_cycles(20);

    set_xoff(QUEUE_TAIL, 1'b0);
    transmit_resume();
    drain(2000, 1'b0);
    wait_transmit_idle(500);
    check_status(1'b1, $sformatf("after the merged link at descriptor %0d", first));
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  // Banks 3, 4 and 7 in turn. Bank 4 buffers its link in lane 2. Bank 3
  // buffers word 0 and bank 7 word 1, and in bank 7 the allocating queue's
  // tail link write goes to word 0 while the buffer still holds word 1, so
  // that each bank must match a write against its own buffer.
  task automatic run_link_buffers();
    note("link write buffers in banks 3, 4 and 7");
    start_link_scenarios();

    buffered_link(1536, 1'b0);
    if (error_count != 0)
      return;
    buffered_link(2048, 1'b0);
    if (error_count != 0)
      return;
    allocate_waiting(3584);
    buffered_link(3588, 1'b1);
    if (error_count != 0)
      return;
    release_parked();
    run_link_merges();
  endtask

  // Every bank from a core reset, in turn: a buffered word 1 met by the
  // allocating queue's tail link write to word 0, then a buffered lane 0
  // merged with a write to lane 2 of word 2.
  task automatic run_link_merges();
    note("link write buffers merged in every bank");
    start_link_scenarios();

    for (int bank = 0; bank < 8; bank++) begin
      allocate_waiting(bank * 512);
      buffered_link(bank * 512 + 4, 1'b1);
      if (error_count != 0)
        return;
      merged_link(bank * 512 + 8);
      if (error_count != 0)
        return;
    end
    release_parked();
  endtask

  task automatic start_link_scenarios();
    enq_mode      = ENQ_OFF;
    tx_auto       = 1'b0;
    tx_empty_mode = TX_LOW;
    extra_credits = 0;
    tx_due.delete();
    pulse_core_reset(10);
    tx_held = 0;
    wait_core_ready();
    parked_descriptors = 0;
    ahb_write(ADDR_BP_TICK, 0);
    ahb_write(ADDR_CREDIT_LIMIT, 1);
    tx_empty_mode = TX_HIGH;
    send_backpressure(MEMBERS - 1, 8'hFF, 8'hFF);
  endtask

  // The allocating queue holds descriptor first, in XOFF
  task automatic allocate_waiting(int first);
    park_descriptors(first);
    set_xoff(QUEUE_ALLOCATE, 1'b1);
    script_enqueue(QUEUE_ALLOCATE, 64);
    wait_script_taken(200);
  endtask

  // every parked descriptor leaves in order
  task automatic release_parked();
    ahb_write(ADDR_CREDIT_LIMIT, 16);
    send_backpressure(MEMBERS - 1, 8'hFF, 8'h00);
    transmit_resume();
    drain(3 * DESCRIPTORS, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
    tx_empty_mode = TX_AUTO;
  endtask
