// ----------------------------------------------------------------------------
// voq_tb_refill_charge.svh    Refill in the frame of a queue's charge
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Grant order of one class from exact deficits
  // ==========================================================================

  localparam int RC_QUEUES  = 3;
  localparam int RC_CLASS   = 5;
  localparam int RC_PACKETS = 24;

  // A charge reaches the decision three frames after its grant
  localparam int RC_CHARGE_FRAMES = 3;

  int     rc_members [RC_QUEUES];
  int     rc_quanta  [RC_QUEUES];
  int     rc_lengths [RC_QUEUES][RC_PACKETS];

  // Expected grant of each frame from the first decision, -1 for none
  int     rc_expected [$];
  int     rc_meetings;
  longint rc_deficit_low;

  bit     rc_record = 1'b0;
  int     rc_output_queue [$];
  longint rc_output_cycle [$];

  always @(negedge clk)
    if (rc_record && deq_valid === 1'b1) begin
      rc_output_queue.push_back(int'(deq_data[38:32]));
      rc_output_cycle.push_back(cycle);
    end

  // The slot that the first packet made ready starts with one quantum and
  // the others at zero. Each frame applies the charges of the grants three
  // frames back, refills every pending slot when none is positive, and
  // grants the first positive slot above the last winner. A meeting is a
  // refill of a slot whose grant two frames back is charged in the odd
  // cycle right after the refill.
  function automatic void rc_predict();
    longint deficit [RC_QUEUES];
    int     sent    [RC_QUEUES];
    int     granted [$];
    int     charged [$];
    int     last    = -1;
    int     frame   = 0;

    rc_expected.delete();
    rc_meetings    = 0;
    rc_deficit_low = 0;
    for (int i = 0; i < RC_QUEUES; i++) begin
      deficit[i] = (i == 0) ? rc_quanta[i] : 0;
      sent[i]    = 0;
    end

    while (1) begin
      int winner;
      int charge_slot;
      bit pending;
      bit positive;

      winner   = -1;
      pending  = 1'b0;
      positive = 1'b0;

      charge_slot = (frame >= RC_CHARGE_FRAMES) ? granted[frame - RC_CHARGE_FRAMES] : -1;
      if (charge_slot >= 0) begin
        deficit[charge_slot] -= charged[frame - RC_CHARGE_FRAMES];
        if (deficit[charge_slot] < rc_deficit_low)
          rc_deficit_low = deficit[charge_slot];
      end

      for (int i = 0; i < RC_QUEUES; i++)
        if (sent[i] < RC_PACKETS) begin
          pending = 1'b1;
          if (deficit[i] > 0)
            positive = 1'b1;
        end
      if (!pending)
        break;

      if (!positive)
        for (int i = 0; i < RC_QUEUES; i++)
          if (sent[i] < RC_PACKETS) begin
            if (frame >= 2 && granted[frame - 2] == i)
              rc_meetings++;
            deficit[i] += rc_quanta[i];
          end

      for (int k = 1; k <= RC_QUEUES && winner < 0; k++) begin
        int i;
        i = (last < 0) ? k - 1 : (last + k) % RC_QUEUES;
        if (sent[i] < RC_PACKETS && deficit[i] > 0)
          winner = i;
      end

      granted.push_back(winner);
      charged.push_back(winner >= 0 ? rc_lengths[winner][sent[winner]] : 0);
      if (winner >= 0) begin
        sent[winner]++;
        last = winner;
      end
      rc_expected.push_back(winner);
      frame++;
    end
  endfunction

  // ==========================================================================
  // refill_charge: the last positive queue of a class granted in two frames
  // in a row, with the class's refill between its two charges
  // ==========================================================================

  // Three members of one class are filled with grants held, packets of a
  // fifteenth to a third of the smallest quantum. A slot granted as the last
  // positive one is granted again before its first charge lands, the first
  // charge makes the class refill, and the second lands in the odd cycle
  // right after the refill. A refill moved into that cycle, keeping only one
  // of the two updates, changes the grant order within a few rounds.
  task automatic run_refill_charge();
    int expected_outputs = 0;
    int frame            = 0;
    int checked          = 0;

    rc_members = '{1, 4, MEMBERS - 1};
    rc_quanta  = '{12000, 13000, 15000};
    for (int i = 0; i < RC_QUEUES; i++)
      for (int k = 0; k < RC_PACKETS; k++)
        rc_lengths[i][k] = random_range(800, 4000);
    rc_predict();
    if (rc_meetings < 2)
      fail($sformatf("refill and charge: the fill makes %0d refills meet a charge, at least 2 needed",
                     rc_meetings));

    tx_latency_low  = 2;
    tx_latency_high = 5;
    tx_empty_mode   = TX_LOW;
    pulse_core_reset(10);
    wait_core_ready();
    for (int i = 0; i < RC_QUEUES; i++)
      ahb_write(ADDR_QUANTUM + 12'(4 * (rc_members[i] * 8 + RC_CLASS)), rc_quanta[i]);

    // the first packet alone, so that its slot alone is refilled
    script_enqueue(rc_members[0] * 8 + RC_CLASS, rc_lengths[0][0]);
    wait_script_taken(200);
    for (int k = 0; k < RC_PACKETS; k++)
      for (int i = 0; i < RC_QUEUES; i++)
        if (i != 0 || k != 0)
          script_enqueue(rc_members[i] * 8 + RC_CLASS, rc_lengths[i][k]);
    wait_script_taken(2000);

    rc_output_queue.delete();
    rc_output_cycle.delete();
    rc_record     = 1'b1;
    tx_empty_mode = TX_AUTO;
    drain(4000, 1'b1);
    rc_record = 1'b0;
    wait_transmit_idle(1000);

    foreach (rc_expected[f])
      if (rc_expected[f] >= 0)
        expected_outputs++;
    if (rc_output_queue.size() != expected_outputs)
      fail($sformatf("refill and charge: %0d dequeues, expected %0d", rc_output_queue.size(), expected_outputs));

    // each dequeue in the frame of its grant, counted from the first
    foreach (rc_output_queue[k]) begin
      int expected_queue;
      while (frame < rc_expected.size() && rc_expected[frame] < 0)
        frame++;
      if (frame >= rc_expected.size())
        break;
      expected_queue = rc_members[rc_expected[frame]] * 8 + RC_CLASS;
      if (rc_output_queue[k] != expected_queue
          || rc_output_cycle[k] - rc_output_cycle[0] != 2 * frame) begin
        fail($sformatf("refill and charge: dequeue %0d from %0s in frame %0d, expected %0s in frame %0d",
                       k, queue_name(rc_output_queue[k]), (rc_output_cycle[k] - rc_output_cycle[0]) / 2,
                       queue_name(expected_queue), frame));
        break;
      end
      checked++;
      frame++;
    end
    note($sformatf("refill and charge: %0d dequeues in the order of exact deficits, %0d refills met a charge, lowest deficit %0d",
                   checked, rc_meetings, rc_deficit_low));
    check_counters(1'b1, 1'b1);
  endtask
