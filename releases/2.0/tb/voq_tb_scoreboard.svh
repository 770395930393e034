// ----------------------------------------------------------------------------
// voq_tb_scoreboard.svh    Reference queue model and output checks
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Model state
  // ==========================================================================

  typedef struct packed {
    logic [31:0] descriptor;
    logic [31:0] expect_descriptor;
    logic [1:0]  expect_flags;
    logic        accepted;
    int          id;
    longint      handshake_cycle;
  } entry_t;

  typedef struct packed {
    int          queue_index;
    logic [31:0] descriptor;
    int          id;
    longint      handshake_cycle;
    int          queue_outputs_before;
    int          total_outputs_lagged;
  } handshake_t;

  // A write of MEMBER_ENABLE from its address phase to the edge that ends
  // it, with a done cycle of -1 until then
  typedef struct packed {
    longint      start_cycle;
    longint      done_cycle;
    logic [15:0] value;
  } enable_write_t;

  entry_t      queue_model [128][$];
  handshake_t  unresolved [$];

  // counts since the last core reset
  int          accepted_queue [128];
  int          outputs_queue  [128];
  longint      bytes_queue    [128];
  int          outputs_class  [8];
  int          accepted_total;
  int          outputs_total;
  int          refused_limit;
  int          refused_empty;
  int          refused_queue;
  int          ecc_corrected;
  int          ecc_uncorrectable;
  int          credit_errors;
  int          credits_returned;
  int          handshakes_total;
  int          next_id;

  // counts over the whole run
  longint      total_accepted_ever;
  longint      total_outputs_ever;
  longint      total_refused_ever;

  // register mirrors
  int          limit_mirror   [128];
  int          quantum_mirror [128];
  int          credit_limit_allowed;
  int          credit_limit_next;
  longint      credit_limit_settle;
  int          bp_tick_mirror;

  // MEMBER_ENABLE after the writes that have ended long ago, the later ones,
  // and the core resets that end writes in flight
  logic [15:0]   member_enable_base;
  enable_write_t member_enable_writes [$];
  int            core_reset_count;

  // eligibility state
  bit          credits_enabled;
  longint      credits_enabled_cycle;
  bit          xoff_model [128];
  longint      xoff_cycle [128];
  int          xoff_outputs [128];
  int          xoff_active;
  bit          bist_hold;
  bit          link_error_stop;

  // error injection for the next accepted enqueue
  logic [1:0]  inject_flip;
  int          inject_bit_a;
  int          inject_bit_b;

  // figures and hooks for the runs
  int          outputs_history [32];
  int          last_refusal_reason;
  int          last_refusal_queue;
  int          refusal_events;
  longint      last_output_cycle [128];
  longint      last_handshake_cycle;
  int          worst_latency;
  int          latency_samples;
  bit          measure_latency;
  longint      latency_handshake_cycle;
  int          latency_queue;
  int          enable_window_accepted;
  int          enable_window_refused;
  bit          trace = 1'b0;

  // grant order while every queue is backlogged
  bit          order_check;
  int          order_class;
  int          order_last_member [8];
  longint      order_deficit [128];
  int          order_outputs;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  function automatic void model_core_reset();
    if (trace)
      note("core reset acts");
    for (int q = 0; q < 128; q++) begin
      queue_model[q].delete();
      accepted_queue[q]    = 0;
      outputs_queue[q]     = 0;
      bytes_queue[q]       = 0;
      limit_mirror[q]      = 512;
      quantum_mirror[q]    = 27648;
      xoff_model[q]        = 1'b0;
      xoff_cycle[q]        = 0;
      xoff_outputs[q]      = 0;
      last_output_cycle[q] = 0;
    end
    for (int c = 0; c < 8; c++)
      outputs_class[c] = 0;
    for (int i = 0; i < 32; i++)
      outputs_history[i] = 0;
    unresolved.delete();
    accepted_total        = 0;
    outputs_total         = 0;
    refused_limit         = 0;
    refused_empty         = 0;
    refused_queue         = 0;
    ecc_corrected         = 0;
    ecc_uncorrectable     = 0;
    credit_errors         = 0;
    credits_returned      = 0;
    handshakes_total      = 0;
    credit_limit_allowed  = 16;
    credit_limit_next     = 16;
    credit_limit_settle   = 0;
    bp_tick_mirror        = 1024;
    member_enable_base    = MEMBER_ENABLE_RESET;
    member_enable_writes.delete();
    core_reset_count++;
    credits_enabled       = 1'b0;
    credits_enabled_cycle = 0;
    xoff_active           = 0;
    bist_hold             = 1'b0;
    link_error_stop       = 1'b0;
    inject_flip           = 2'b00;
    measure_latency       = 1'b0;
    order_check           = 1'b0;
    order_class           = 0;
    order_outputs         = 0;
    for (int c = 0; c < 8; c++)
      order_last_member[c] = MEMBERS - 1;
    for (int q = 0; q < 128; q++)
      order_deficit[q] = 0;
  endfunction

  initial begin
    total_accepted_ever = 0;
    total_outputs_ever  = 0;
    total_refused_ever  = 0;
    next_id             = 0;
    refusal_events      = 0;
    last_refusal_reason = 0;
    last_refusal_queue  = 0;
    last_handshake_cycle = 0;
    worst_latency       = 0;
    latency_samples     = 0;
    latency_handshake_cycle = 0;
    latency_queue       = 0;
    enable_window_accepted = 0;
    enable_window_refused  = 0;
    core_reset_count    = 0;
    inject_bit_a        = 0;
    inject_bit_b        = 0;
    model_core_reset();
    trace = $test$plusargs("trace");
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int model_backlog(bit include_xoff);
    int total = 0;
    for (int q = 0; q < 128; q++)
      if (include_xoff || !xoff_model[q])
        total += queue_model[q].size();
    return total;
  endfunction

  function automatic string queue_name(int q);
    return $sformatf("queue %0d (member %0d class %0d)", q, q / 8, q % 8);
  endfunction

  function automatic void mark_accepted(int q, int id);
    for (int i = queue_model[q].size() - 1; i >= 0; i--)
      if (queue_model[q][i].id == id) begin
        queue_model[q][i].accepted = 1'b1;
        return;
      end
  endfunction

  // ==========================================================================
  // Member admission enable
  // ==========================================================================

  // A decision uses the old value before the transfer, either value during
  // it and the new one once it has ended. The ports place a decision only
  // between its handshake and the latest refusal report, REFUSE_WINDOW
  // cycles later, so a handshake after the ending edge takes the new value
  // and one that far ahead of the address phase the old.
  function automatic void member_enable_write_start(logic [31:0] data);
    enable_write_t write;
    write.start_cycle = cycle;
    write.done_cycle  = -1;
    write.value       = data[15:0] & MEMBER_ENABLE_RESET;
    member_enable_writes.push_back(write);
  endfunction

  // An ERROR response leaves the register as it was, and a core reset
  // during the transfer sets it to its reset value whatever the response.
  function automatic void member_enable_write_done(bit okay, int reset_count_at_start);
    if (reset_count_at_start != core_reset_count || member_enable_writes.size() == 0)
      return;
    if (!okay)
      void'(member_enable_writes.pop_back());
    else
      member_enable_writes[$].done_cycle = cycle;
    while (member_enable_writes.size() > 0 && member_enable_writes[0].done_cycle >= 0
           && member_enable_writes[0].done_cycle + 64 < cycle)
      member_enable_base = member_enable_writes.pop_front().value;
  endfunction

  function automatic logic [15:0] member_enable_now();
    logic [15:0] value = member_enable_base;
    foreach (member_enable_writes[i])
      if (member_enable_writes[i].done_cycle >= 0)
        value = member_enable_writes[i].value;
    return value;
  endfunction

  // Members that a decision on a handshake of this cycle may find enabled,
  // and those that it may find disabled
  function automatic void member_enable_choices(longint handshake_cycle, output logic [15:0] may_enable,
                                                output logic [15:0] may_disable);
    logic [15:0] value = member_enable_base;
    int          i     = 0;
    for (; i < member_enable_writes.size(); i++) begin
      if (member_enable_writes[i].done_cycle < 0 || member_enable_writes[i].done_cycle >= handshake_cycle)
        break;
      value = member_enable_writes[i].value;
    end
    may_enable  = value;
    may_disable = ~value;
    for (; i < member_enable_writes.size(); i++)
      if (member_enable_writes[i].start_cycle <= handshake_cycle + REFUSE_WINDOW) begin
        may_enable  |= member_enable_writes[i].value;
        may_disable |= ~member_enable_writes[i].value;
      end
  endfunction

  // ==========================================================================
  // Enqueue handshake
  // ==========================================================================

  function automatic void record_handshake(logic [63:0] data);
    int          q = int'(data[38:32]);
    entry_t      entry;
    handshake_t  shake;
    int          flips;

    entry.descriptor        = data[31:0];
    entry.expect_descriptor = data[31:0];
    entry.expect_flags      = 2'b00;
    entry.accepted          = 1'b0;
    entry.id                = next_id;
    entry.handshake_cycle   = cycle;

    // injected errors land on this descriptor's stored word
    if (inject_flip != 2'b00) begin
      flips = 0;
      if (inject_flip[0] && inject_bit_a < 39)
        flips++;
      if (inject_flip[1] && inject_bit_b < 39)
        flips++;
      if (flips == 2 && inject_bit_a == inject_bit_b)
        flips = 0;
      if (flips == 1)
        entry.expect_flags = 2'b01;
      if (flips == 2) begin
        entry.expect_flags = 2'b10;
        if (inject_bit_a < 32)
          entry.expect_descriptor[inject_bit_a] = ~entry.expect_descriptor[inject_bit_a];
        if (inject_bit_b < 32)
          entry.expect_descriptor[inject_bit_b] = ~entry.expect_descriptor[inject_bit_b];
      end
      inject_flip = 2'b00;
    end

    shake.queue_index          = q;
    shake.descriptor           = data[31:0];
    shake.id                   = next_id;
    shake.handshake_cycle      = cycle;
    shake.queue_outputs_before = outputs_queue[q];
    shake.total_outputs_lagged = outputs_history[int'((cycle - RELEASE_CYCLES) & 31)];

    if (trace)
      note($sformatf("enqueue %0s %08h", queue_name(q), data[31:0]));
    queue_model[q].push_back(entry);
    unresolved.push_back(shake);
    next_id++;
    handshakes_total++;
    last_handshake_cycle = cycle;
  endfunction

  // ==========================================================================
  // Admission decisions
  // ==========================================================================

  // Pending and free counts are bounded from the port: a grant is seen only
  // when its dequeue leaves, at most IN_FLIGHT grants later.
  function automatic void resolve_accept(handshake_t shake);
    int          q          = shake.queue_index;
    int          pending_lo = accepted_queue[q] - outputs_queue[q] - IN_FLIGHT;
    int          in_use_lo  = accepted_total - outputs_total - IN_FLIGHT;
    logic [15:0] may_enable;
    logic [15:0] may_disable;

    member_enable_choices(shake.handshake_cycle, may_enable, may_disable);
    if (q / 8 >= MEMBERS)
      fail($sformatf("enqueue to %0s accepted, member out of range", queue_name(q)));
    else if (!may_enable[q / 8])
      fail($sformatf("enqueue to %0s accepted, member disabled in MEMBER_ENABLE", queue_name(q)));
    else if (may_disable[q / 8])
      enable_window_accepted++;
    if (pending_lo >= limit_mirror[q])
      fail($sformatf("enqueue to %0s accepted with at least %0d pending against limit %0d",
                     queue_name(q), pending_lo, limit_mirror[q]));
    if (in_use_lo >= DESCRIPTORS)
      fail($sformatf("enqueue to %0s accepted with at least %0d descriptors in use",
                     queue_name(q), in_use_lo));

    accepted_queue[q]++;
    accepted_total++;
    total_accepted_ever++;
    mark_accepted(q, shake.id);
  endfunction

  function automatic void resolve_refuse(handshake_t shake, int reason);
    int          q          = shake.queue_index;
    int          member     = q / 8;
    int          pending_hi = accepted_queue[q] - shake.queue_outputs_before;
    int          pending_lo = accepted_queue[q] - outputs_queue[q] - IN_FLIGHT;
    int          in_use_hi  = accepted_total - shake.total_outputs_lagged;
    bit          found      = 1'b0;
    logic [15:0] may_enable;
    logic [15:0] may_disable;

    member_enable_choices(shake.handshake_cycle, may_enable, may_disable);
    if (member < MEMBERS && may_enable[member] && may_disable[member])
      enable_window_refused++;

    case (reason)
      3: if (member < MEMBERS && !may_disable[member])
           fail($sformatf("refusal reason 3 (member out of range or disabled) for %0s, enabled with %0d members",
                          queue_name(q), MEMBERS));
      1: begin
        if (member >= MEMBERS)
          fail($sformatf("refusal reason 1 for %0s, member out of range comes first", queue_name(q)));
        else if (!may_enable[member])
          fail($sformatf("refusal reason 1 for %0s, member disabled comes first", queue_name(q)));
        if (pending_hi < limit_mirror[q])
          fail($sformatf("refusal reason 1 for %0s with at most %0d pending against limit %0d",
                         queue_name(q), pending_hi, limit_mirror[q]));
      end
      2: begin
        if (member >= MEMBERS)
          fail($sformatf("refusal reason 2 for %0s, member out of range comes first", queue_name(q)));
        else if (!may_enable[member])
          fail($sformatf("refusal reason 2 for %0s, member disabled comes first", queue_name(q)));
        if (pending_lo >= limit_mirror[q])
          fail($sformatf("refusal reason 2 for %0s at its limit (%0d pending, limit %0d), reason 1 comes first",
                         queue_name(q), pending_lo, limit_mirror[q]));
        if (in_use_hi < DESCRIPTORS)
          fail($sformatf("refusal reason 2 for %0s with at most %0d descriptors in use",
                         queue_name(q), in_use_hi));
      end
      default:
        fail($sformatf("refusal of %0s with reason %0d", queue_name(q), reason));
    endcase

    case (reason)
      1:       refused_limit++;
      2:       refused_empty++;
      3:       refused_queue++;
      default: ;
    endcase
    total_refused_ever++;

    for (int i = queue_model[q].size() - 1; i >= 0; i--)
      if (queue_model[q][i].id == shake.id) begin
        queue_model[q].delete(i);
        found = 1'b1;
        break;
      end
    if (!found)
      fail($sformatf("refused descriptor %08h of %0s had already been dequeued",
                     shake.descriptor, queue_name(q)));
  endfunction

  function automatic void record_refusal(logic [38:0] data, logic [1:0] reason);
    int match = -1;

    for (int i = 0; i < unresolved.size(); i++)
      if (unresolved[i].queue_index == int'(data[38:32]) && unresolved[i].descriptor == data[31:0]) begin
        match = i;
        break;
      end

    if (trace)
      note($sformatf("refusal queue %0d %08h reason %0d", data[38:32], data[31:0], reason));
    refusal_events++;
    last_refusal_reason = int'(reason);
    last_refusal_queue  = int'(data[38:32]);

    if (match < 0) begin
      fail($sformatf("refusal report {queue %0d, descriptor %08h} reason %0d matches no enqueue of the last %0d cycles",
                     data[38:32], data[31:0], reason, REFUSE_WINDOW));
      return;
    end

    // decisions are made in order, so earlier handshakes were admitted
    for (int i = 0; i < match; i++)
      resolve_accept(unresolved[i]);
    resolve_refuse(unresolved[match], int'(reason));
    for (int i = 0; i <= match; i++)
      void'(unresolved.pop_front());
  endfunction

  function automatic void resolve_timeouts();
    while (unresolved.size() > 0 && unresolved[0].handshake_cycle + REFUSE_WINDOW < cycle)
      resolve_accept(unresolved.pop_front());
  endfunction

  // ==========================================================================
  // Dequeue output
  // ==========================================================================

  function automatic void record_output(logic [47:0] data);
    int          q     = int'(data[38:32]);
    logic [31:0] value = data[31:0];
    logic [1:0]  flags = data[40:39];
    entry_t      entry;
    int          position = -1;
    int          outstanding;

    if (trace)
      note($sformatf("dequeue %0s %08h flags %02b", queue_name(q), value, flags));
    if (data[47:41] != 7'd0)
      fail($sformatf("deq_data[47:41] = %0h, must be zero", data[47:41]));

    if (!credits_enabled || cycle <= credits_enabled_cycle)
      fail($sformatf("dequeue of %0s before deq_tx_empty was seen after the core reset", queue_name(q)));
    if (bist_hold)
      fail($sformatf("dequeue of %0s during BIST", queue_name(q)));
    if (link_error_stop)
      fail($sformatf("dequeue of %0s after the link error stop", queue_name(q)));

    if (xoff_model[q] && !(bp_tick_mirror != 0 && cycle > xoff_cycle[q] + (XOFF_TIMER - 1) * bp_tick_mirror)) begin
      xoff_outputs[q]++;
      if (cycle > xoff_cycle[q] + XOFF_STOP)
        fail($sformatf("dequeue of %0s in XOFF, %0d cycles after the XOFF message",
                       queue_name(q), cycle - xoff_cycle[q]));
      else if (xoff_outputs[q] > XOFF_IN_FLIGHT)
        fail($sformatf("dequeue %0d of %0s after its XOFF message, at most %0d may follow it",
                       xoff_outputs[q], queue_name(q), XOFF_IN_FLIGHT));
    end

    outstanding = outputs_total + 1 - credits_returned;
    if (outstanding > credit_limit_allowed)
      fail($sformatf("dequeue of %0s makes %0d packets outstanding against CREDIT_LIMIT %0d",
                     queue_name(q), outstanding, credit_limit_allowed));

    outputs_total++;
    total_outputs_ever++;
    transmit_packet();

    if (q >= QUEUES)
      fail($sformatf("dequeue of %0s, beyond %0d members", queue_name(q), MEMBERS));
    outputs_queue[q]++;
    outputs_class[q % 8]++;
    bytes_queue[q] += value[31:18];
    last_output_cycle[q] = cycle;

    if (measure_latency && q == latency_queue) begin
      int latency = int'(cycle - latency_handshake_cycle);
      latency_samples++;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("empty-queue latency %0d cycles on %0s, limit %0d",
                       latency, queue_name(q), LATENCY_LIMIT));
      measure_latency = 1'b0;
    end

    if (order_check)
      check_order(q, int'(value[31:18]));

    if (queue_model[q].size() == 0) begin
      fail($sformatf("dequeue of %0s descriptor %08h with nothing queued (duplicate or stale)",
                     queue_name(q), value));
      return;
    end

    for (int i = 0; i < queue_model[q].size(); i++)
      if (queue_model[q][i].expect_descriptor == value) begin
        position = i;
        break;
      end

    if (position < 0) begin
      entry = queue_model[q].pop_front();
      fail($sformatf("dequeue of %0s gave %08h flags %02b, expected %08h flags %02b",
                     queue_name(q), value, flags, entry.expect_descriptor, entry.expect_flags));
    end else begin
      if (position > 0)
        fail($sformatf("dequeue of %0s gave %08h out of order, %0d earlier descriptors skipped (first %08h)",
                       queue_name(q), value, position, queue_model[q][0].expect_descriptor));
      for (int i = 0; i < position; i++)
        void'(queue_model[q].pop_front());
      entry = queue_model[q].pop_front();
      if (flags != entry.expect_flags)
        fail($sformatf("dequeue of %0s descriptor %08h with error flags %02b, expected %02b",
                       queue_name(q), value, flags, entry.expect_flags));
    end

    if (flags[0])
      ecc_corrected++;
    if (flags[1])
      ecc_uncorrectable++;

    // a dequeue decides an admission still waiting for its report
    if (!entry.accepted)
      for (int i = 0; i < unresolved.size(); i++)
        if (unresolved[i].id == entry.id) begin
          resolve_accept(unresolved[i]);
          unresolved.delete(i);
          break;
        end
  endfunction

  // ==========================================================================
  // Grant order of a backlogged block
  // ==========================================================================

  // From a core reset, with every queue in range backlogged, out of XOFF and
  // every CLASS_WEIGHT 1, each decision finds every class requesting, so the
  // classes take turns. A class's turns come at least eight frames apart,
  // after its last charge has landed, so its members follow deficit round
  // robin on exact deficits. The first member above the last winner with a
  // positive deficit is granted, and a class with none refills every member
  // first. Quanta must be at least the longest packet, so that a refill
  // always leaves a positive deficit. The run sets the deficits that its
  // fill leaves, and the check stops once a queue may run dry within the
  // grants in flight.
  function automatic void check_order(int q, int length);
    int c      = order_class;
    int winner = -1;

    for (int k = 0; k < QUEUES; k++)
      if (queue_model[k].size() <= IN_FLIGHT + 1) begin
        note($sformatf("grant order checked for %0d dequeues, until %0s ran low",
                       order_outputs, queue_name(k)));
        order_check = 1'b0;
        return;
      end

    for (int pass = 0; pass < 2 && winner < 0; pass++) begin
      if (pass == 1)
        for (int m = 0; m < MEMBERS; m++)
          order_deficit[m * 8 + c] += quantum_mirror[m * 8 + c];
      for (int i = 1; i <= MEMBERS && winner < 0; i++) begin
        int m = (order_last_member[c] + i) % MEMBERS;
        if (order_deficit[m * 8 + c] > 0)
          winner = m;
      end
    end

    if (q != winner * 8 + c) begin
      fail($sformatf("dequeue %0d of the backlogged block from %0s, expected %0s by the grant order",
                     order_outputs, queue_name(q), queue_name(winner * 8 + c)));
      order_check = 1'b0;
      return;
    end
    order_deficit[q] -= length;
    order_last_member[c] = winner;
    order_class = (c + 1) % 8;
    order_outputs++;
  endfunction

  // ==========================================================================
  // Credit return and backpressure
  // ==========================================================================

  function automatic void record_credit();
    if (!credits_enabled)
      return;
    if (outputs_total - credits_returned > 0)
      credits_returned++;
    else
      credit_errors++;
  endfunction

  function automatic void record_tx_empty();
    if (!credits_enabled) begin
      credits_enabled       = 1'b1;
      credits_enabled_cycle = cycle;
    end
  endfunction

  function automatic void record_backpressure(logic [31:0] message);
    int member = int'(message[3:0]);
    if (trace)
      note($sformatf("backpressure member %0d mask %02h state %02h", member, message[11:4], message[19:12]));
    if (member >= MEMBERS)
      return;
    for (int c = 0; c < 8; c++)
      if (message[4 + c]) begin
        int q = member * 8 + c;
        if (message[12 + c]) begin
          xoff_model[q]   = 1'b1;
          xoff_cycle[q]   = cycle;
          xoff_outputs[q] = 0;
        end else
          xoff_model[q] = 1'b0;
      end
  endfunction

  // A queue left in XOFF returns to XON within eight ticks of its last message.
  function automatic void expire_xoff();
    if (bp_tick_mirror == 0)
      return;
    for (int q = 0; q < 128; q++)
      if (xoff_model[q] && cycle > xoff_cycle[q] + XOFF_TIMER * bp_tick_mirror + XOFF_STOP)
        xoff_model[q] = 1'b0;
  endfunction

  function automatic void update_credit_limit();
    if (credit_limit_settle != 0 && cycle >= credit_limit_settle) begin
      credit_limit_allowed = credit_limit_next;
      credit_limit_settle  = 0;
    end
  endfunction
