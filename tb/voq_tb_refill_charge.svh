// ----------------------------------------------------------------------------
// voq_tb_refill_charge.svh    Refill in the frame of a queue's charge
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Grant order of one class from exact deficits
  // ==========================================================================

  localparam int MEETING_QUEUES  = 3;
  localparam int MEETING_CLASS   = 5;
  localparam int MEETING_PACKETS = 24;

  // A charge reaches the decision three frames after its grant
  localparam int MEETING_CHARGE_FRAMES = 3;

  int     meeting_members [MEETING_QUEUES];
  int     meeting_quanta  [MEETING_QUEUES];
  int     meeting_lengths [MEETING_QUEUES][MEETING_PACKETS];

  // Expected grant of each frame from the first decision, -1 for none
  int     meeting_expected [$];
  int     meeting_count;
  longint meeting_deficit_low;

  bit     meeting_record = 1'b0;
  int     meeting_output_queue [$];
  longint meeting_output_cycle [$];

  always @(negedge clk)
    if (meeting_record && deq_valid === 1'b1) begin
      meeting_output_queue.push_back(int'(deq_data[38:32]));
      meeting_output_cycle.push_back(cycle);
    end

  // The queue that the first packet made ready starts with one quantum and
  // the others at zero. Each frame applies the charges of the grants three
  // frames back, refills every pending queue when none is positive, and
  // grants the first positive queue above the last winner. A meeting is a
  // refill of a queue whose grant two frames back is charged in the odd
  // cycle right after the refill.
  function automatic void meeting_predict();
    longint deficit [MEETING_QUEUES];
    int     sent    [MEETING_QUEUES];
    int     granted [$];
    int     charged [$];
    int     last    = -1;
    int     frame   = 0;

    meeting_expected.delete();
    meeting_count    = 0;
    meeting_deficit_low = 0;
    for (int i = 0; i < MEETING_QUEUES; i++) begin
      deficit[i] = (i == 0) ? meeting_quanta[i] : 0;
      sent[i]    = 0;
    end

    while (1) begin
      int winner;
      int charged_index;
      bit pending;
      bit positive;

      winner   = -1;
      pending  = 1'b0;
      positive = 1'b0;

      charged_index = (frame >= MEETING_CHARGE_FRAMES) ? granted[frame - MEETING_CHARGE_FRAMES] : -1;
      if (charged_index >= 0) begin
        deficit[charged_index] -= charged[frame - MEETING_CHARGE_FRAMES];
        if (deficit[charged_index] < meeting_deficit_low)
          meeting_deficit_low = deficit[charged_index];
      end

      for (int i = 0; i < MEETING_QUEUES; i++)
        if (sent[i] < MEETING_PACKETS) begin
          pending = 1'b1;
          if (deficit[i] > 0)
            positive = 1'b1;
        end
      if (!pending)
        break;

      if (!positive)
        for (int i = 0; i < MEETING_QUEUES; i++)
          if (sent[i] < MEETING_PACKETS) begin
            if (frame >= 2 && granted[frame - 2] == i)
              meeting_count++;
            deficit[i] += meeting_quanta[i];
          end

      for (int k = 1; k <= MEETING_QUEUES && winner < 0; k++) begin
        int i;
        i = (last < 0) ? k - 1 : (last + k) % MEETING_QUEUES;
        if (sent[i] < MEETING_PACKETS && deficit[i] > 0)
          winner = i;
      end

      granted.push_back(winner);
      charged.push_back(winner >= 0 ? meeting_lengths[winner][sent[winner]] : 0);
      if (winner >= 0) begin
        sent[winner]++;
        last = winner;
      end
      meeting_expected.push_back(winner);
      frame++;
    end
  endfunction

  // ==========================================================================
  // Refill and charge: the last positive queue of a class granted in two
  // frames in a row, with the class's refill between its two charges
  // ==========================================================================

  // Three members of one class are filled with grants held, packets of a
  // fifteenth to a third of the smallest quantum. A queue granted as the last
  // positive one is granted again before its first charge lands, the first
  // charge makes the class refill, and the second lands in the odd cycle
  // right after the refill. A refill moved into that cycle, keeping only one
  // of the two updates, changes the grant order within a few rounds.
  task automatic run_refill_charge();
    int expected_outputs = 0;
    int frame            = 0;
    int checked          = 0;

    meeting_members = '{1, 4, MEMBERS - 1};
    meeting_quanta  = '{12000, 13000, 15000};
    for (int i = 0; i < MEETING_QUEUES; i++)
      for (int k = 0; k < MEETING_PACKETS; k++)
        meeting_lengths[i][k] = random_range(800, 4000);
    meeting_predict();
    if (meeting_count < 2)
      fail($sformatf("refill and charge: the fill makes %0d refills meet a charge, at least 2 needed",
                     meeting_count));

    tx_latency_low  = 2;
    tx_latency_high = 5;
    tx_empty_mode   = TX_LOW;
    pulse_core_reset(10);
    wait_core_ready();
    for (int i = 0; i < MEETING_QUEUES; i++)
      ahb_write(ADDR_QUANTUM + 12'(4 * (meeting_members[i] * 8 + MEETING_CLASS)), meeting_quanta[i]);

    // the first packet alone, so that its queue alone is refilled
    script_enqueue(meeting_members[0] * 8 + MEETING_CLASS, meeting_lengths[0][0]);
    wait_script_taken(200);
    for (int k = 0; k < MEETING_PACKETS; k++)
      for (int i = 0; i < MEETING_QUEUES; i++)
        if (i != 0 || k != 0)
          script_enqueue(meeting_members[i] * 8 + MEETING_CLASS, meeting_lengths[i][k]);
    wait_script_taken(2000);

    meeting_output_queue.delete();
    meeting_output_cycle.delete();
    meeting_record = 1'b1;
    tx_empty_mode  = TX_AUTO;
    drain(4000, 1'b1);
    meeting_record = 1'b0;
    wait_transmit_idle(1000);

    foreach (meeting_expected[f])
      if (meeting_expected[f] >= 0)
        expected_outputs++;
    if (meeting_output_queue.size() != expected_outputs)
      fail($sformatf("refill and charge: %0d dequeues, expected %0d", meeting_output_queue.size(), expected_outputs));

    // each dequeue in the frame of its grant, counted from the first
    foreach (meeting_output_queue[k]) begin
      int expected_queue;
      while (frame < meeting_expected.size() && meeting_expected[frame] < 0)
        frame++;
      if (frame >= meeting_expected.size())
        break;
      expected_queue = meeting_members[meeting_expected[frame]] * 8 + MEETING_CLASS;
      if (meeting_output_queue[k] != expected_queue
          || meeting_output_cycle[k] - meeting_output_cycle[0] != 2 * frame) begin
        fail($sformatf("refill and charge: dequeue %0d from %0s in frame %0d, expected %0s in frame %0d",
                       k, queue_name(meeting_output_queue[k]), (meeting_output_cycle[k] - meeting_output_cycle[0]) / 2,
                       queue_name(expected_queue), frame));
        break;
      end
      checked++;
      frame++;
    end
    note($sformatf("refill and charge: %0d dequeues in the order of exact deficits, %0d refills met a charge, lowest deficit %0d",
                   checked, meeting_count, meeting_deficit_low));
    check_counters(1'b1, 1'b1);
  endtask
