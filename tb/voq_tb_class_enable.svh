// ----------------------------------------------------------------------------
// voq_tb_class_enable.svh    Runs of the class flow-control enable
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic write_class_enable(logic [7:0] enable);
    logic [31:0] junk = random32();
    ahb_write(ADDR_BP_CLASS_ENABLE, {junk[31:8], enable});
  endtask

  task automatic check_xoff_flags(int member, string what);
    ahb_check(ADDR_XOFF + 12'(4 * member), {24'd0, xoff_bits(member)},
              $sformatf("XOFF[%0d] %0s", member, what));
  endtask

  // Four members spread over the range at any member count from 8
  function automatic int class_member(int index);
    case (index)
      0:       return 0;
      1:       return 5;
      2:       return MEMBERS - 7;
      default: return MEMBERS - 1;
    endcase
  endfunction

  // ==========================================================================
  // Class enable in the xoff run
  // ==========================================================================

  task automatic run_class_enable();
    watchdog_cycles = cycle + 40000;
    ahb_write(ADDR_BP_TICK, 0);
    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, "BP_CLASS_ENABLE ahead of the class enable checks");
    run_class_enable_members();
    run_class_enable_refresh();
    class_enable_window(8'hFF, 8'h00);
    class_enable_window(8'h00, 8'hFF);

    // the core reset enables every class again
    write_class_enable(8'h00);
    pulse_core_reset(10);
    wait_core_ready();
    send_backpressure(2, 8'hFF, 8'hFF);
    check_xoff_flags(2, "after XOFF to every class following a core reset");
    for (int c = 0; c < 8; c++)
      script_enqueue(2 * 8 + c, 64);
    wait_script_taken(200);
    wait_cycles(200);
    send_backpressure(2, 8'hFF, 8'h00);
    drain(2000, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
  endtask

  // One member at a time gets an enable of its own, XOFF to every class, a
  // message of random mask and state, and a packet in every class after
  // each. A queue of a disabled class must be granted, and one of an
  // enabled class in XOFF must not.
  task automatic run_class_enable_members();
    for (int m = 0; m < MEMBERS; m++) begin
      logic [7:0] enable = m < 8 ? ~(8'h01 << m) : 8'(random32());
      logic [7:0] mask   = 8'(random32());
      logic [7:0] state  = 8'(random32());
      int         next   = (m + 1) % MEMBERS;

      write_class_enable(enable);
      ahb_check(ADDR_BP_CLASS_ENABLE, {24'd0, class_enable_now()}, "BP_CLASS_ENABLE");
      send_backpressure(m, 8'hFF, 8'hFF);
      check_xoff_flags(m, $sformatf("after XOFF to every class with BP_CLASS_ENABLE %02h", enable));
      if (xoff_bits(m) != enable)
        fail($sformatf("bench: XOFF model of member %0d is %02h, BP_CLASS_ENABLE %02h", m, xoff_bits(m), enable));
      for (int c = 0; c < 8; c++) begin
        script_enqueue(m * 8 + c, 64);
        script_enqueue(next * 8 + c, 64);
      end
      wait_script_taken(400);
      drain(1000, 1'b0);

      send_backpressure(m, mask, state);
      check_xoff_flags(m, $sformatf("after mask %02h state %02h with BP_CLASS_ENABLE %02h", mask, state, enable));
      for (int c = 0; c < 8; c++)
        script_enqueue(m * 8 + c, 64);
      wait_script_taken(400);
      drain(1000, 1'b0);

      send_backpressure(m, 8'hFF, 8'h00);
      check_xoff_flags(m, "after XON to every class");
      drain(1000, 1'b1);
    end
    write_class_enable(8'hFF);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
  endtask

  // XOFF to every class of four members, then half the classes disabled
  // while the peer refreshes XOFF well inside the timeout. The enabled
  // classes stay held, and the disabled ones time out of XOFF eight ticks
  // after the first message, since a dropped XOFF reloads no timer. The
  // sixteen queues that time out at one tick leave one every two cycles.
  task automatic run_class_enable_refresh();
    localparam int         TICK    = 64;
    localparam int         GAP     = 5 * TICK / 2;
    localparam logic [7:0] ENABLED = 8'h69;
    longint sent [4];
    longint next_refresh;
    int     outputs_before [128];

    for (int q = 0; q < QUEUES; q++)
      outputs_before[q] = outputs_queue[q];

    ahb_write(ADDR_BP_TICK, TICK);
    for (int i = 0; i < 4; i++) begin
      send_backpressure(class_member(i), 8'hFF, 8'hFF);
      sent[i] = xoff_cycle[class_member(i) * 8];
    end
    for (int i = 0; i < 4; i++)
      for (int c = 0; c < 8; c++)
        script_enqueue(class_member(i) * 8 + c, 64);
    wait_script_taken(400);
    write_class_enable(ENABLED);

    next_refresh = sent[0] + GAP;
    while (cycle < sent[0] + XOFF_TIMER * TICK + 4 * GAP) begin
      while (cycle < next_refresh)
        @(posedge clk);
      for (int i = 0; i < 4; i++)
        send_backpressure(class_member(i), 8'hFF, 8'hFF);
      next_refresh += GAP;
    end

    for (int i = 0; i < 4; i++) begin
      int m = class_member(i);
      check_xoff_flags(m, "with XOFF refreshed and half the classes disabled");
      for (int c = 0; c < 8; c++) begin
        int q = m * 8 + c;
        if (ENABLED[c] && outputs_queue[q] != outputs_before[q])
          fail($sformatf("%0s of an enabled class dequeued while its XOFF was refreshed", queue_name(q)));
        if (!ENABLED[c] && outputs_queue[q] != outputs_before[q] + 1)
          fail($sformatf("%0s of a disabled class not granted after its XOFF timed out, refreshed every %0d cycles",
                         queue_name(q), GAP));
        else if (!ENABLED[c] && last_output_cycle[q] > sent[i] + XOFF_TIMER * TICK + XOFF_STOP + 8 + 2 * 16)
          fail($sformatf("%0s of a disabled class left XOFF %0d cycles after the XOFF taken, BP_TICK %0d",
                         queue_name(q), last_output_cycle[q] - sent[i], TICK));
      end
    end

    for (int i = 0; i < 4; i++)
      send_backpressure(class_member(i), 8'hFF, 8'h00);
    drain(2000, 1'b1);
    ahb_write(ADDR_BP_TICK, 0);
    write_class_enable(8'hFF);
    wait_transmit_idle(1000);
  endtask

  // XOFF to one queue in each cycle, every queue in turn, while
  // BP_CLASS_ENABLE goes from one value to the other. Each message takes
  // the old value before the write's address phase and the new one after
  // its last edge. Between them it may take either, but once one message
  // has taken the new value no later one may take the old.
  task automatic class_enable_window(logic [7:0] old_value, logic [7:0] new_value);
    logic [7:0] observed [16];
    int         either   = 0;
    int         first_new = -1;
    bit         seen_new = 1'b0;

    write_class_enable(old_value);
    class_log_queue.delete();
    class_log_kind.delete();
    for (int k = 0; k < QUEUES; k++) begin
      int m = k % MEMBERS;
      int c = k / MEMBERS;
      bp_script.push_back({12'd0, 8'(1 << c), 8'(1 << c), 4'(m)});
    end
    wait_cycles(24);
    write_class_enable(new_value);
    while (bp_script.size() != 0)
      @(posedge clk);
    repeat (3) @(posedge clk);

    for (int m = 0; m < MEMBERS; m++) begin
      logic [31:0] value;
      ahb_read(ADDR_XOFF + 12'(4 * m), value);
      observed[m] = value[7:0];
    end
    if (class_log_queue.size() != QUEUES) begin
      fail($sformatf("bench: %0d XOFF messages logged across the write, expected %0d",
                     class_log_queue.size(), QUEUES));
      return;
    end
    if (class_log_kind[0] == 2 || class_log_kind[QUEUES - 1] == 2 || class_log_kind[0] == class_log_kind[QUEUES - 1])
      fail("bench: the write of BP_CLASS_ENABLE did not fall inside its stream of messages");

    for (int i = 0; i < QUEUES; i++) begin
      int q    = class_log_queue[i];
      bit flag = observed[q / 8][q % 8];
      if (class_log_kind[i] == 2) begin
        bit took_new = flag == new_value[q % 8];
        either++;
        if (took_new && !seen_new)
          first_new = i;
        if (!took_new && seen_new)
          fail($sformatf("XOFF to %0s in the write of BP_CLASS_ENABLE took the old value %02h after an earlier message took the new value %02h",
                         queue_name(q), old_value, new_value));
        seen_new |= took_new;
        resolve_either(q, flag);
      end
    end
    note($sformatf("BP_CLASS_ENABLE %02h to %02h: %0d messages in the write, the new value taken from message %0d",
                   old_value, new_value, either, first_new));
    for (int m = 0; m < MEMBERS; m++)
      if (observed[m] != xoff_bits(m))
        fail($sformatf("XOFF[%0d] read %02h after messages across a write of BP_CLASS_ENABLE from %02h to %02h, expected %02h",
                       m, observed[m], old_value, new_value, xoff_bits(m)));

    // a packet in every queue, granted unless its flag was set
    for (int q = 0; q < QUEUES; q++)
      script_enqueue(q, 64);
    wait_script_taken(1000);
    drain(2000, 1'b0);

    write_class_enable(8'hFF);
    release_all_xoff();
    drain(2000, 1'b1);
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // class_xon: XON to disabled classes with BP_TICK at 0
  // ==========================================================================

  // With no refresh timeout, a flag that was in XOFF when its class was
  // disabled waits for an XON, which must be taken.
  task automatic run_class_xon();
    localparam int MEMBER = 5;
    localparam int QUEUE  = MEMBER * 8 + 6;
    int previous;

    watchdog_cycles = 60000;
    start_run();
    ahb_write(ADDR_BP_TICK, 0);
    tx_latency_low  = 3;
    tx_latency_high = 8;

    // every class of four members held in XOFF, the other members served
    for (int i = 0; i < 4; i++)
      send_backpressure(class_member(i), 8'hFF, 8'hFF);
    for (int k = 0; k < 3; k++)
      for (int q = 0; q < QUEUES; q++)
        if (xoff_model[q] || k == 0)
          script_enqueue(q, 64);
    wait_script_taken(2000);
    drain(3000, 1'b0);
    for (int i = 0; i < 4; i++)
      check_xoff_flags(class_member(i), "with every class in XOFF");

    // class 6 disabled: the flags stay, its XOFF is dropped, its XON taken
    write_class_enable(8'hBF);
    wait_cycles(2000);
    send_backpressure(MEMBER, 8'h40, 8'h40);
    for (int i = 0; i < 4; i++)
      ahb_check(ADDR_XOFF + 12'(4 * class_member(i)), 32'hFF,
                $sformatf("XOFF[%0d] with class 6 disabled and BP_TICK 0", class_member(i)));
    previous = outputs_queue[QUEUE];
    send_backpressure(MEMBER, 8'h40, 8'h00);
    wait_outputs(QUEUE, previous + 3, 400,
                 $sformatf("XON to disabled class 6 of member %0d with BP_TICK 0", MEMBER));
    for (int i = 0; i < 4; i++)
      check_xoff_flags(class_member(i), "after XON to class 6 of one member");

    // each class disabled alone, XON to it and XOFF refreshed on the classes
    // still held, in one message to each member
    for (int c = 0; c < 8; c++) begin
      write_class_enable(~(8'h01 << c));
      for (int i = 0; i < 4; i++) begin
        int         m    = class_member(i);
        int         q    = m * 8 + c;
        logic [7:0] held = 8'hFF << (c + 1);
        previous = outputs_queue[q];
        send_backpressure(m, held | (8'h01 << c), held);
        if (queue_model[q].size() != 0)
          wait_outputs(q, previous + queue_model[q].size(), 400,
                       $sformatf("XON to disabled class %0d of member %0d with BP_TICK 0", c, m));
        check_xoff_flags(m, $sformatf("after XON to disabled class %0d", c));
      end
    end
    drain(2000, 1'b1);

    // every class disabled at once
    write_class_enable(8'hFF);
    send_backpressure(class_member(2), 8'hFF, 8'hFF);
    for (int c = 0; c < 8; c++)
      script_enqueue(class_member(2) * 8 + c, 64);
    wait_script_taken(200);
    write_class_enable(8'h00);
    wait_cycles(1000);
    send_backpressure(class_member(2), 8'hFF, 8'hFF);
    check_xoff_flags(class_member(2), "with every class disabled and BP_TICK 0");
    send_backpressure(class_member(2), 8'hFF, 8'h00);
    drain(400, 1'b1);
    check_xoff_flags(class_member(2), "after XON to every class, all disabled");
    wait_transmit_idle(1000);
    check_counters(1'b1, 1'b1);
    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h0000_0000, "BP_CLASS_ENABLE after a write of 0");
  endtask
