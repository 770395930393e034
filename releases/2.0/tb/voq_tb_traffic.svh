// ----------------------------------------------------------------------------
// voq_tb_traffic.svh    Enqueue source, transmit model and backpressure
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Settings that the runs change
  // ==========================================================================

  localparam int ENQ_OFF      = 0;
  localparam int ENQ_RANDOM   = 1;
  localparam int ENQ_SATURATE = 2;
  localparam int ENQ_SINGLE   = 3;

  localparam int TX_LOW       = 0;
  localparam int TX_HIGH      = 1;
  localparam int TX_AUTO      = 2;

  int          enq_mode         = ENQ_OFF;
  int          enq_rate         = 3725;
  int          enq_queue_low    = 0;
  int          enq_queue_high   = QUEUES - 1;
  int          enq_length_low   = 64;
  int          enq_length_high  = 64;
  int          enq_backlog      = 0;
  logic [63:0] enq_script [$];
  bit          enq_script_random [$];

  bit          tx_auto          = 1'b1;
  int          tx_latency_low   = 4;
  int          tx_latency_high  = 12;
  int          tx_empty_mode    = TX_AUTO;
  int          tx_held          = 0;
  int          extra_credits    = 0;
  longint      tx_due [$];

  logic [31:0] bp_script [$];

  // ==========================================================================
  // Port state between the two clock edges
  // ==========================================================================

  int          rst_low_edges    = 0;
  int          rst_high_edges   = 0;
  longint      rst_rise_cycle   = 0;
  bit          core_judge       = 1'b0;
  bit          core_in_reset    = 1'b0;
  bit          offer_valid      = 1'b0;
  logic [63:0] offer_data       = '0;
  bit          drove_valid      = 1'b0;
  bit          ready_seen       = 1'b0;
  bit          drove_credit     = 1'b0;
  bit          drove_tx_empty   = 1'b0;
  bit          drove_bp         = 1'b0;
  logic [31:0] drove_bp_data    = '0;

  always @(posedge clk)
    if (!rst_n) begin
      rst_low_edges  <= rst_low_edges + 1;
      rst_high_edges <= 0;
    end else begin
      if (rst_high_edges == 0)
        rst_rise_cycle <= cycle + 1;
      rst_low_edges  <= 0;
      rst_high_edges <= rst_high_edges + 1;
    end

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  function automatic logic [63:0] make_enqueue(int q, int length);
    logic [63:0] word;
    word          = {random32(), random32()};
    word[38:32]   = q[6:0];
    word[31:18]   = length[13:0];
    return word;
  endfunction

  function automatic logic [63:0] random_enqueue();
    int q      = random_range(enq_queue_low, enq_queue_high);
    int length = random_range(enq_length_low, enq_length_high);
    if (enq_mode == ENQ_SINGLE)
      for (int tries = 0; tries < 16 && queue_model[q].size() != 0; tries++)
        q = random_range(enq_queue_low, enq_queue_high);
    return make_enqueue(q, length);
  endfunction

  // Scripted enqueues get their buffer address and reserved bits when they
  // are offered, which keeps each call small where loops are unrolled.
  function automatic void script_enqueue(int q, int length);
    logic [63:0] word = '0;
    word[38:32] = q[6:0];
    word[31:18] = length[13:0];
    enq_script.push_back(word);
    enq_script_random.push_back(1'b1);
  endfunction

  function automatic void script_exact(logic [63:0] word);
    enq_script.push_back(word);
    enq_script_random.push_back(1'b0);
  endfunction

  // ==========================================================================
  // Transmit model
  // ==========================================================================

  // Each packet that leaves returns its credit after a random latency, and
  // each cycle with deq_credit high returns one.
  function automatic void transmit_packet();
    if (tx_auto)
      schedule_credit();
    else
      tx_held++;
  endfunction

  function automatic void schedule_credit();
    longint due = cycle + random_range(tx_latency_low, tx_latency_high);
    if (tx_due.size() > 0 && due < tx_due[$])
      due = tx_due[$];
    tx_due.push_back(due);
  endfunction

  function automatic void transmit_resume();
    tx_auto = 1'b1;
    for (; tx_held > 0; tx_held--)
      schedule_credit();
  endfunction

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  // Inputs change and outputs are read at the falling edge, half a cycle
  // away from the rising edge at which both sides sample.
  always @(negedge clk) begin
    observe_core();
    drive_core();
  end

  function automatic void observe_core();
    bit handshake;

    // inputs taken at the last rising edge
    handshake = drove_valid && ready_seen;
    if (handshake) begin
      offer_valid = 1'b0;
      record_handshake(offer_data);
    end

    // a handshake just before the reset acts is dropped with the queues
    core_in_reset = rst_low_edges >= RESET_ACT_EDGES;
    if (rst_low_edges == RESET_ACT_EDGES) begin
      model_core_reset();
      core_judge = 1'b1;
    end
    if (drove_credit)
      record_credit();
    if (drove_tx_empty && rst_high_edges > RESET_ACT_EDGES && core_judge)
      record_tx_empty();
    if (drove_bp)
      record_backpressure(drove_bp_data);

    // outputs launched at the last rising edge
    if (core_judge && !core_in_reset) begin
      if (enq_refuse_valid === 1'b1)
        record_refusal(enq_refuse_data, enq_refuse_reason);
      if (deq_valid === 1'b1)
        record_output(deq_data);
    end

    resolve_timeouts();
    expire_xoff();
    update_credit_limit();
    outputs_history[int'(cycle & 31)] = outputs_total;
  endfunction

  function automatic void drive_core();
    logic [31:0] message;
    logic [31:0] reserved;

    // enqueue source
    if (enq_mode == ENQ_RANDOM && random_chance(enq_rate) && enq_backlog < 64)
      enq_backlog++;
    if (!offer_valid) begin
      if (enq_script.size() > 0) begin
        offer_data  = enq_script.pop_front();
        offer_valid = 1'b1;
        if (enq_script_random.pop_front())
          offer_data = make_enqueue(int'(offer_data[38:32]), int'(offer_data[31:18]));
      end else if (enq_mode == ENQ_SATURATE || enq_mode == ENQ_SINGLE
                   || (enq_mode == ENQ_RANDOM && enq_backlog > 0)) begin
        offer_data  = random_enqueue();
        offer_valid = 1'b1;
        if (enq_mode == ENQ_RANDOM)
          enq_backlog--;
      end
    end
    enq_valid   = offer_valid;
    enq_data    = offer_valid ? offer_data : {random32(), random32()};
    drove_valid = offer_valid;
    ready_seen  = enq_ready === 1'b1;

    // credit return
    if ((tx_due.size() > 0 && tx_due[0] <= cycle) || extra_credits > 0) begin
      deq_credit = 1'b1;
      if (tx_due.size() > 0 && tx_due[0] <= cycle)
        void'(tx_due.pop_front());
      else
        extra_credits--;
    end else
      deq_credit = 1'b0;
    drove_credit = deq_credit;

    case (tx_empty_mode)
      TX_LOW:  deq_tx_empty = 1'b0;
      TX_HIGH: deq_tx_empty = 1'b1;
      default: deq_tx_empty = tx_due.size() == 0 && tx_held == 0;
    endcase
    drove_tx_empty = deq_tx_empty;

    // backpressure messages, reserved bits random
    if (bp_script.size() > 0) begin
      message       = bp_script.pop_front();
      reserved      = random32();
      bp_valid      = 1'b1;
      bp_data       = {reserved[31:20], message[19:0]};
    end else begin
      bp_valid      = 1'b0;
      bp_data       = random32();
    end
    drove_bp      = bp_valid;
    drove_bp_data = bp_data;
  endfunction

  // ==========================================================================
  // Waiting helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // The free list is rebuilt after every core reset, with enq_ready low.
  task automatic wait_core_ready();
    while (rst_n !== 1'b1 || rst_high_edges == 0)
      @(negedge clk);
    while (enq_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - rst_rise_cycle > READY_AFTER_RESET) begin
        fail($sformatf("enq_ready still low %0d cycles after rst_n rose", READY_AFTER_RESET));
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic drain(int max_cycles, bit include_xoff);
    longint start = cycle;
    while (model_backlog(include_xoff) != 0 || unresolved.size() != 0) begin
      @(posedge clk);
      if (cycle - start > max_cycles) begin
        for (int q = 0, shown = 0; q < QUEUES && shown < 4; q++)
          if (queue_model[q].size() != 0 && (include_xoff || !xoff_model[q])) begin
            fail($sformatf("%0d descriptors of %0s never dequeued, first %08h",
                           queue_model[q].size(), queue_name(q), queue_model[q][0].descriptor));
            shown++;
          end
        return;
      end
    end
    // releases and credit returns settle
    repeat (40) @(posedge clk);
  endtask

  task automatic wait_backlog_below(int level, int max_cycles);
    longint start = cycle;
    while (model_backlog(1'b1) >= level) begin
      @(posedge clk);
      if (cycle - start > max_cycles) begin
        fail($sformatf("backlog stayed at %0d, above %0d", model_backlog(1'b1), level));
        return;
      end
    end
  endtask

  task automatic wait_script_taken(int max_cycles);
    longint start = cycle;
    while (enq_script.size() != 0 || offer_valid) begin
      @(posedge clk);
      if (cycle - start > max_cycles) begin
        fail($sformatf("enqueue port took no transfer for %0d cycles (%0d left)",
                       max_cycles, enq_script.size()));
        return;
      end
    end
    repeat (REFUSE_WINDOW + 2) @(posedge clk);
  endtask

  // Returns once the message has been taken at a rising edge and recorded.
  task automatic send_backpressure(int member, logic [7:0] mask, logic [7:0] state);
    bp_script.push_back({12'd0, state, mask, member[3:0]});
    while (bp_script.size() != 0)
      @(posedge clk);
    @(posedge clk);
    @(posedge clk);
  endtask
