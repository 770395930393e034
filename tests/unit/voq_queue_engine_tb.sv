// ============================================================================
// voq_queue_engine_tb.sv: unit testbench of the queue engine
// ============================================================================

module voq_queue_engine_tb;

  logic              clk = 1'b0;
  logic              core_reset = 1'b1;
  logic              enq_valid = 1'b0;
  logic              enq_ready;
  logic [63:0]       enq_data = '0;
  logic              enq_refuse_valid;
  logic [38:0]       enq_refuse_data;
  logic [1:0]        enq_refuse_reason;
  logic              deq_valid;
  logic [47:0]       deq_data;
  logic              grant_slot;
  logic              grant_valid = 1'b0;
  logic [6:0]        grant_queue = '0;
  logic              charge_valid;
  logic [6:0]        charge_queue;
  logic [13:0]       charge_length;
  logic              admit_valid;
  logic [6:0]        admit_queue;
  logic [6:0]        lookup_queue;
  logic [12:0]       lookup_pending;
  logic              engine_hold;
  logic [128*13-1:0] limit_flat;
  logic [5:0]        inject_bit_a = '0;
  logic [5:0]        inject_bit_b = '0;
  logic              inject_flip_a = 1'b0;
  logic              inject_flip_b = 1'b0;
  logic              inject_link = 1'b0;
  logic              inject_flip_used;
  logic              inject_link_used;
  logic [12:0]       free_count;
  logic              free_list_built;
  logic              link_error;
  logic              enq_accept;
  logic              deq_out;
  logic              refuse_limit;
  logic              refuse_empty;
  logic              refuse_queue;
  logic              ecc_corrected;
  logic              ecc_uncorrectable;
  logic              bist_mode = 1'b0;
  logic              bist_start = 1'b0;
  logic [11:0]       bist_done;
  logic [11:0]       bist_fail;

  always #1 clk = !clk;

  voq_queue_engine #(
    .MEMBERS (16)
  ) dut (
    .clk               (clk),
    .core_reset        (core_reset),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_data          (enq_data),
    .enq_refuse_valid  (enq_refuse_valid),
    .enq_refuse_data   (enq_refuse_data),
    .enq_refuse_reason (enq_refuse_reason),
    .deq_valid         (deq_valid),
    .deq_data          (deq_data),
    .grant_slot        (grant_slot),
    .grant_valid       (grant_valid),
    .grant_queue       (grant_queue),
    .charge_valid      (charge_valid),
    .charge_queue      (charge_queue),
    .charge_length     (charge_length),
    .admit_valid       (admit_valid),
    .admit_queue       (admit_queue),
    .lookup_queue      (lookup_queue),
    .lookup_pending    (lookup_pending),
    .engine_hold       (engine_hold),
    .limit_flat        (limit_flat),
    .inject_bit_a      (inject_bit_a),
    .inject_bit_b      (inject_bit_b),
    .inject_flip_a     (inject_flip_a),
    .inject_flip_b     (inject_flip_b),
    .inject_link       (inject_link),
    .inject_flip_used  (inject_flip_used),
    .inject_link_used  (inject_link_used),
    .free_count        (free_count),
    .free_list_built   (free_list_built),
    .link_error        (link_error),
    .enq_accept        (enq_accept),
    .deq_out           (deq_out),
    .refuse_limit      (refuse_limit),
    .refuse_empty      (refuse_empty),
    .refuse_queue      (refuse_queue),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------

  int unsigned cycle = 0;
  int unsigned errors = 0;
  int unsigned pending [128];
  logic [12:0] limit [128];
  logic [31:0] expected [128][$];
  logic [38:0] sent [$];
  logic [1:0]  expected_flags [262144];
  int unsigned handshake_cycle [262144];
  int unsigned serial = 0;
  int unsigned admitted = 0;
  int unsigned delivered = 0;
  int unsigned refused [4];
  int unsigned worst_latency = 0;
  int unsigned collisions_same_queue = 0;
  int unsigned collisions_other_queue = 0;
  int unsigned state_forwards = 0;
  int unsigned back_to_back = 0;
  int          last_grant_queue = -1;
  int unsigned last_grant_cycle = 0;
  logic        last_deq_valid = 1'b0;

  // Stimulus controls
  int unsigned enqueue_percent = 0;
  int unsigned grant_percent = 100;
  int          only_queue = -1;
  int unsigned queue_span = 128;
  int          favour_queue = -1;
  int unsigned next_flags = 0;
  logic        track_latency = 1'b0;

  always_comb begin
    for (int q = 0; q < 128; q++) begin
      limit_flat[13 * q +: 13] = limit[q];
    end
  end

  assign lookup_pending = 13'(pending[lookup_queue]);

  function automatic logic [38:0] new_request(input int unsigned number);
    logic [6:0] queue;
    if (only_queue >= 0) begin
      queue = 7'(only_queue);
    end else begin
      queue = 7'($urandom_range(queue_span - 1));
    end
    return {queue, 14'($urandom), 18'(number)};
  endfunction

  // ---------------------------------------------------------------------------
  // Enqueue driver
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_reset) begin
      enq_valid <= 1'b0;
    end else begin
      if (enq_valid && enq_ready) begin
        sent.push_back(enq_data[38:0]);
        handshake_cycle[enq_data[17:0]] = cycle;
        expected_flags[enq_data[17:0]] = 2'(next_flags);
        enq_valid <= 1'b0;
      end
      if ((!enq_valid || enq_ready) && ($urandom_range(99) < enqueue_percent)) begin
        serial = serial + 1;
        enq_valid <= 1'b1;
        enq_data <= {25'($urandom), new_request(serial)};
      end
    end
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // Scheduler stand-in
  // ---------------------------------------------------------------------------

  int unsigned round_robin = 0;

  always @(posedge clk) begin
    int chosen;
    if (core_reset) begin
      grant_valid <= 1'b0;
      for (int q = 0; q < 128; q++) begin
        pending[q] = 0;
      end
    end else begin
      chosen = -1;
      if (!grant_slot && !engine_hold && ($urandom_range(99) < grant_percent)) begin
        if ((favour_queue >= 0) && (pending[favour_queue] != 0)) begin
          chosen = favour_queue;
        end else begin
          for (int k = 0; k < 128; k++) begin
            if ((chosen < 0) && (pending[(round_robin + k) % 128] != 0)) begin
              chosen = (round_robin + k) % 128;
            end
          end
        end
      end
      if (admit_valid) begin
        if (pending[admit_queue] >= limit[admit_queue]) begin
          fail("admitted past the limit");
        end
        pending[admit_queue] = pending[admit_queue] + 1;
      end
      grant_valid <= (chosen >= 0);
      if (chosen >= 0) begin
        pending[chosen] = pending[chosen] - 1;
        grant_queue <= 7'(chosen);
        round_robin = chosen + 1;
        if ((chosen == last_grant_queue) && (cycle == last_grant_cycle + 2)) begin
          back_to_back = back_to_back + 1;
        end
        last_grant_queue = chosen;
        last_grant_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------


  always @(posedge clk) begin
    logic [38:0] request;
    logic [31:0] want;
    int unsigned latency;
    if (!core_reset) begin
      if (admit_valid) begin
        if (sent.size() == 0) begin
          fail("admission without a request");
        end else begin
          request = sent.pop_front();
          if (request[38:32] != admit_queue) begin
            fail($sformatf("admitted queue %0d, expected %0d", admit_queue, request[38:32]));
          end
          expected[request[38:32]].push_back(request[31:0]);
          admitted = admitted + 1;
        end
      end
      if (enq_refuse_valid) begin
        if (sent.size() == 0) begin
          fail("refusal without a request");
        end else begin
          request = sent.pop_front();
          if (request != enq_refuse_data) begin
            fail("refused data differs from the request");
          end
          refused[enq_refuse_reason] = refused[enq_refuse_reason] + 1;
        end
      end
      if (deq_valid && last_deq_valid) begin
        fail("dequeue outputs in consecutive cycles");
      end
      if (deq_valid) begin
        if (expected[deq_data[38:32]].size() == 0) begin
          fail($sformatf("output from empty queue %0d", deq_data[38:32]));
        end else begin
          want = expected[deq_data[38:32]].pop_front();
          if ((expected_flags[want[17:0]] != 2'd2) && (deq_data[31:0] != want)) begin
            fail($sformatf("queue %0d: got %h, expected %h", deq_data[38:32], deq_data[31:0], want));
          end
          if (deq_data[40:39] != expected_flags[want[17:0]]) begin
            fail($sformatf("error flags %b, expected %b", deq_data[40:39], expected_flags[want[17:0]]));
          end
          if (deq_data[47:41] != 7'd0) begin
            fail("reserved output bits set");
          end
          if (!charge_valid || (charge_queue != deq_data[38:32]) || (charge_length != deq_data[31:18])) begin
            fail("charge does not match the output");
          end
          latency = cycle - handshake_cycle[want[17:0]];
          if (track_latency && (latency > worst_latency)) begin
            worst_latency = latency;
          end
          delivered = delivered + 1;
        end
      end
      last_deq_valid <= deq_valid;
      if (dut.u_link_memory.read_valid && dut.u_link_memory.write_valid && dut.enqueue_second_valid && dut.dequeue_first_valid
          && (dut.link_read_index[11:2] == dut.link_write_index[11:2])) begin
        if (dut.enqueue_second_queue == dut.dequeue_first_queue) begin
          collisions_same_queue = collisions_same_queue + 1;
        end else begin
          collisions_other_queue = collisions_other_queue + 1;
        end
      end
      if (dut.dequeue_first_valid && dut.u_hazard.head_from_dequeue) begin
        state_forwards = state_forwards + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic run_cycles(input int unsigned count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int unsigned guard;
    enqueue_percent = 0;
    guard = 0;
    while (((sent.size() != 0) || enq_valid || (admitted != delivered)) && (guard < 20000)) begin
      @(posedge clk);
      guard = guard + 1;
    end
    run_cycles(20);
    if (admitted != delivered) begin
      fail($sformatf("%0d admitted, %0d delivered", admitted, delivered));
    end
    if (free_count != 13'd4096) begin
      fail($sformatf("free count %0d after draining", free_count));
    end
  endtask

  task automatic core_reset_pulse();
    core_reset = 1'b1;
    run_cycles(4);
    core_reset = 1'b0;
    for (int q = 0; q < 128; q++) begin
      expected[q].delete();
    end
    sent.delete();
    admitted = 0;
    delivered = 0;
    run_cycles(1);
    while (!free_list_built) @(posedge clk);
    if (free_count != 13'd4096) begin
      fail("free count after the free-list build");
    end
  endtask

  task automatic set_limits(input int unsigned value);
    for (int q = 0; q < 128; q++) begin
      limit[q] = 13'(value);
    end
  endtask

  initial begin
    int unsigned bist_cycles;
    int unsigned admitted_before;
    set_limits(512);
    for (int r = 0; r < 4; r++) begin
      refused[r] = 0;
    end
    core_reset_pulse();

    // Empty-queue latency
    track_latency = 1'b1;
    for (int k = 0; k < 40; k++) begin
      @(negedge clk);
      serial = serial + 1;
      only_queue = k % 128;
      enq_data = {25'd0, new_request(serial)};
      enq_valid = 1'b1;
      run_cycles(2 + (k % 2));
      enq_valid = 1'b0;
      run_cycles(14);
    end
    only_queue = -1;
    track_latency = 1'b0;
    drain();
    $display("empty-queue latency, worst: %0d cycles", worst_latency);
    if (worst_latency > 11) begin
      fail("empty-queue latency over 11 cycles");
    end

    // One queue refilled by every enqueue
    only_queue = 5;
    favour_queue = 5;
    enqueue_percent = 100;
    run_cycles(2000);
    drain();

    // One queue backlogged, then back-to-back grants
    grant_percent = 0;
    enqueue_percent = 100;
    run_cycles(600);
    grant_percent = 100;
    enqueue_percent = 0;
    drain();
    only_queue = -1;
    favour_queue = -1;
    $display("back-to-back grants of one queue: %0d", back_to_back);

    // Random traffic over few queues, then all queues
    for (int phase = 0; phase < 4; phase++) begin
      queue_span = (phase < 2) ? 2 : 128;
      enqueue_percent = (phase % 2 == 0) ? 100 : 60;
      grant_percent = (phase % 2 == 0) ? 100 : 70;
      run_cycles(6000);
    end
    grant_percent = 100;
    drain();
    queue_span = 128;
    $display("link word collisions: %0d same queue, %0d different queues", collisions_same_queue, collisions_other_queue);
    if ((collisions_same_queue == 0) || (collisions_other_queue == 0)) begin
      fail("link word collisions not exercised");
    end
    if (state_forwards == 0) begin
      fail("head forwarding not exercised");
    end

    // Limit refusal
    limit[9] = 13'd3;
    only_queue = 9;
    grant_percent = 0;
    enqueue_percent = 100;
    run_cycles(40);
    enqueue_percent = 0;
    run_cycles(20);
    if (refused[1] == 0) begin
      fail("no limit refusal");
    end
    grant_percent = 100;
    drain();
    limit[9] = 13'd512;
    only_queue = -1;

    // Free-list exhaustion
    set_limits(4096);
    grant_percent = 0;
    enqueue_percent = 100;
    admitted_before = admitted;
    while ((admitted - admitted_before) < 4096) @(posedge clk);
    run_cycles(40);
    enqueue_percent = 0;
    run_cycles(20);
    if ((refused[2] == 0) || (free_count != 13'd0) || ((admitted - admitted_before) != 4096)) begin
      fail($sformatf("exhaustion: %0d refused, free count %0d, %0d admitted", refused[2], free_count, admitted - admitted_before));
    end
    grant_percent = 100;
    drain();
    set_limits(512);

    // Single and double descriptor errors
    inject_bit_a = 6'd7;
    inject_flip_a = 1'b1;
    next_flags = 1;
    @(negedge clk);
    serial = serial + 1;
    enq_data = {25'd0, new_request(serial)};
    enq_valid = 1'b1;
    while (!inject_flip_used) @(posedge clk);
    @(negedge clk);
    inject_flip_a = 1'b0;
    enq_valid = 1'b0;
    run_cycles(20);
    inject_bit_a = 6'd20;
    inject_bit_b = 6'd35;
    inject_flip_a = 1'b1;
    inject_flip_b = 1'b1;
    next_flags = 2;
    @(negedge clk);
    serial = serial + 1;
    enq_data = {25'd0, new_request(serial)};
    enq_valid = 1'b1;
    while (!inject_flip_used) @(posedge clk);
    @(negedge clk);
    inject_flip_a = 1'b0;
    inject_flip_b = 1'b0;
    enq_valid = 1'b0;
    next_flags = 0;
    run_cycles(20);
    drain();

    // Link error
    inject_link = 1'b1;
    enqueue_percent = 100;
    queue_span = 4;
    while (!inject_link_used) @(posedge clk);
    @(negedge clk);
    inject_link = 1'b0;
    run_cycles(2000);
    enqueue_percent = 0;
    queue_span = 128;
    if (!link_error || enq_ready || !engine_hold) begin
      fail("link error not detected or not held");
    end
    core_reset_pulse();

    // BIST on every macro
    bist_mode = 1'b1;
    run_cycles(2);
    if (enq_ready || !engine_hold) begin
      fail("not held in BIST mode");
    end
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    bist_cycles = 0;
    while ((bist_done != 12'hfff) && (bist_cycles < 30000)) begin
      @(posedge clk);
      bist_cycles = bist_cycles + 1;
    end
    $display("BIST: done %h, fail %h after %0d cycles", bist_done, bist_fail, bist_cycles);
    if ((bist_done != 12'hfff) || (bist_fail != 12'h000)) begin
      fail("BIST did not pass");
    end

    // BIST must find a stuck read bit
    @(negedge clk);
    force dut.g_descriptor[1].u_descriptor.read_data[5] = 1'b1;
    force dut.u_link_memory.g_bank[6].u_bank.read_data[40] = 1'b0;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    bist_cycles = 0;
    while ((bist_done != 12'hfff) && (bist_cycles < 30000)) begin
      @(posedge clk);
      bist_cycles = bist_cycles + 1;
    end
    release dut.g_descriptor[1].u_descriptor.read_data[5];
    release dut.u_link_memory.g_bank[6].u_bank.read_data[40];
    if (bist_fail != 12'h840) begin
      fail($sformatf("BIST fail bits %h with two stuck bits, expected 840", bist_fail));
    end
    bist_mode = 1'b0;
    // The collars clear on a core reset; the BIST controller keeps its copy
    core_reset_pulse();
    if ((bist_fail != 12'h000) || (bist_done != 12'h000)) begin
      fail("BIST collar results not cleared by the core reset");
    end

    // Traffic after BIST
    enqueue_percent = 70;
    run_cycles(3000);
    drain();

    $display("%0d requests, %0d refused (limit %0d, empty %0d)", serial, refused[1] + refused[2] + refused[3], refused[1], refused[2]);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #4000000;
    $error("watchdog expired");
    $finish;
  end

endmodule
