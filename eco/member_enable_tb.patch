--- a/tb/boarfish_voq_tb.sv
+++ b/tb/boarfish_voq_tb.sv
@@ -51,6 +51,7 @@
   localparam logic [11:0] ADDR_OUTSTANDING  = 12'h630;
   localparam logic [11:0] ADDR_INJECT       = 12'h634;
   localparam logic [11:0] ADDR_MEMBERS      = 12'h638;
+  localparam logic [11:0] ADDR_MEMBER_ENABLE = 12'h63C;
   localparam logic [11:0] ADDR_ENQ_COUNT    = 12'h640;
   localparam logic [11:0] ADDR_DEQ_COUNT    = 12'h644;
   localparam logic [11:0] ADDR_REFUSE_LIMIT = 12'h648;
@@ -61,6 +62,9 @@
   localparam logic [11:0] ADDR_CREDIT_ERROR = 12'h65C;
   localparam logic [11:0] ADDR_XOFF         = 12'h680;
 
+  // One enable bit for each member that the design was built with
+  localparam logic [15:0] MEMBER_ENABLE_RESET = 16'((32'd1 << MEMBERS) - 32'd1);
+
   // ==========================================================================
   // Ports of the design
   // ==========================================================================
--- a/tb/voq_tb_ahb.svh
+++ b/tb/voq_tb_ahb.svh
@@ -43,8 +43,10 @@
                               output logic [31:0] read_data,
                               output bit          error,
                               input  bit          start_now);
-    int waited      = 0;
-    bit error_first = 1'b0;
+    int waited       = 0;
+    bit error_first  = 1'b0;
+    bit enable_write = write && address == ADDR_MEMBER_ENABLE && size == 3'd2;
+    int resets_at_start;
 
     read_data     = '0;
     error         = 1'b0;
@@ -59,6 +61,10 @@
     ahb_hwrite = write;
     ahb_hsize  = size;
     ahb_hwdata = random32();
+    if (enable_write) begin
+      resets_at_start = core_reset_count;
+      member_enable_write_start(write_data);
+    end
     while (ahb_hreadyout !== 1'b1) begin
       @(negedge hclk);
       waited++;
@@ -105,6 +111,10 @@
     if (!write && !error && $isunknown(read_data))
       fail($sformatf("AHB read of %03h returned unknown bits %08h", address, read_data));
     @(posedge hclk);
+
+    // the transfer ends at this edge
+    if (enable_write)
+      member_enable_write_done(!error, resets_at_start);
   endtask
 
   // ==========================================================================
--- a/tb/voq_tb_scoreboard.svh
+++ b/tb/voq_tb_scoreboard.svh
@@ -24,6 +24,14 @@
     int          total_outputs_lagged;
   } handshake_t;
 
+  // A write of MEMBER_ENABLE from its address phase to the edge that ends
+  // it, with a done cycle of -1 until then
+  typedef struct packed {
+    longint      start_cycle;
+    longint      done_cycle;
+    logic [15:0] value;
+  } enable_write_t;
+
   entry_t      queue_model [128][$];
   handshake_t  unresolved [$];
 
@@ -57,6 +65,12 @@
   longint      credit_limit_settle;
   int          bp_tick_mirror;
 
+  // MEMBER_ENABLE after the writes that have ended long ago, the later ones,
+  // and the core resets that end writes in flight
+  logic [15:0]   member_enable_base;
+  enable_write_t member_enable_writes [$];
+  int            core_reset_count;
+
   // eligibility state
   bit          credits_enabled;
   longint      credits_enabled_cycle;
@@ -84,6 +98,8 @@
   bit          measure_latency;
   longint      latency_handshake_cycle;
   int          latency_queue;
+  int          enable_window_accepted;
+  int          enable_window_refused;
   bit          trace = 1'b0;
 
   // ==========================================================================
@@ -124,6 +140,9 @@
     credit_limit_next     = 16;
     credit_limit_settle   = 0;
     bp_tick_mirror        = 1024;
+    member_enable_base    = MEMBER_ENABLE_RESET;
+    member_enable_writes.delete();
+    core_reset_count++;
     credits_enabled       = 1'b0;
     credits_enabled_cycle = 0;
     xoff_active           = 0;
@@ -146,6 +165,9 @@
     latency_samples     = 0;
     latency_handshake_cycle = 0;
     latency_queue       = 0;
+    enable_window_accepted = 0;
+    enable_window_refused  = 0;
+    core_reset_count    = 0;
     inject_bit_a        = 0;
     inject_bit_b        = 0;
     model_core_reset();
@@ -177,6 +199,65 @@
   endfunction
 
   // ==========================================================================
+  // Member admission enable
+  // ==========================================================================
+
+  // A decision uses the old value before the transfer, either value during
+  // it and the new one once it has ended. The ports place a decision only
+  // between its handshake and the latest refusal report, REFUSE_WINDOW
+  // cycles later, so a handshake after the ending edge takes the new value
+  // and one that far ahead of the address phase the old.
+  function automatic void member_enable_write_start(logic [31:0] data);
+    enable_write_t write;
+    write.start_cycle = cycle;
+    write.done_cycle  = -1;
+    write.value       = data[15:0] & MEMBER_ENABLE_RESET;
+    member_enable_writes.push_back(write);
+  endfunction
+
+  // An ERROR response leaves the register as it was, and a core reset
+  // during the transfer sets it to its reset value whatever the response.
+  function automatic void member_enable_write_done(bit okay, int reset_count_at_start);
+    if (reset_count_at_start != core_reset_count || member_enable_writes.size() == 0)
+      return;
+    if (!okay)
+      void'(member_enable_writes.pop_back());
+    else
+      member_enable_writes[$].done_cycle = cycle;
+    while (member_enable_writes.size() > 0 && member_enable_writes[0].done_cycle >= 0
+           && member_enable_writes[0].done_cycle + 64 < cycle)
+      member_enable_base = member_enable_writes.pop_front().value;
+  endfunction
+
+  function automatic logic [15:0] member_enable_now();
+    logic [15:0] value = member_enable_base;
+    foreach (member_enable_writes[i])
+      if (member_enable_writes[i].done_cycle >= 0)
+        value = member_enable_writes[i].value;
+    return value;
+  endfunction
+
+  // Members that a decision on a handshake of this cycle may find enabled,
+  // and those that it may find disabled
+  function automatic void member_enable_choices(longint handshake_cycle, output logic [15:0] may_enable,
+                                                output logic [15:0] may_disable);
+    logic [15:0] value = member_enable_base;
+    int          i     = 0;
+    for (; i < member_enable_writes.size(); i++) begin
+      if (member_enable_writes[i].done_cycle < 0 || member_enable_writes[i].done_cycle >= handshake_cycle)
+        break;
+      value = member_enable_writes[i].value;
+    end
+    may_enable  = value;
+    may_disable = ~value;
+    for (; i < member_enable_writes.size(); i++)
+      if (member_enable_writes[i].start_cycle <= handshake_cycle + REFUSE_WINDOW) begin
+        may_enable  |= member_enable_writes[i].value;
+        may_disable |= ~member_enable_writes[i].value;
+      end
+  endfunction
+
+  // ==========================================================================
   // Enqueue handshake
   // ==========================================================================
 
@@ -237,12 +318,19 @@
   // Pending and free counts are bounded from the port: a grant is seen only
   // when its dequeue leaves, at most IN_FLIGHT grants later.
   function automatic void resolve_accept(handshake_t shake);
-    int q          = shake.queue_index;
-    int pending_lo = accepted_queue[q] - outputs_queue[q] - IN_FLIGHT;
-    int in_use_lo  = accepted_total - outputs_total - IN_FLIGHT;
+    int          q          = shake.queue_index;
+    int          pending_lo = accepted_queue[q] - outputs_queue[q] - IN_FLIGHT;
+    int          in_use_lo  = accepted_total - outputs_total - IN_FLIGHT;
+    logic [15:0] may_enable;
+    logic [15:0] may_disable;
 
+    member_enable_choices(shake.handshake_cycle, may_enable, may_disable);
     if (q / 8 >= MEMBERS)
       fail($sformatf("enqueue to %0s accepted, member out of range", queue_name(q)));
+    else if (!may_enable[q / 8])
+      fail($sformatf("enqueue to %0s accepted, member disabled in MEMBER_ENABLE", queue_name(q)));
+    else if (may_disable[q / 8])
+      enable_window_accepted++;
     if (pending_lo >= limit_mirror[q])
       fail($sformatf("enqueue to %0s accepted with at least %0d pending against limit %0d",
                      queue_name(q), pending_lo, limit_mirror[q]));
@@ -257,20 +345,28 @@
   endfunction
 
   function automatic void resolve_refuse(handshake_t shake, int reason);
-    int q          = shake.queue_index;
-    int member     = q / 8;
-    int pending_hi = accepted_queue[q] - shake.queue_outputs_before;
-    int pending_lo = accepted_queue[q] - outputs_queue[q] - IN_FLIGHT;
-    int in_use_hi  = accepted_total - shake.total_outputs_lagged;
-    bit found      = 1'b0;
+    int          q          = shake.queue_index;
+    int          member     = q / 8;
+    int          pending_hi = accepted_queue[q] - shake.queue_outputs_before;
+    int          pending_lo = accepted_queue[q] - outputs_queue[q] - IN_FLIGHT;
+    int          in_use_hi  = accepted_total - shake.total_outputs_lagged;
+    bit          found      = 1'b0;
+    logic [15:0] may_enable;
+    logic [15:0] may_disable;
+
+    member_enable_choices(shake.handshake_cycle, may_enable, may_disable);
+    if (member < MEMBERS && may_enable[member] && may_disable[member])
+      enable_window_refused++;
 
     case (reason)
-      3: if (member < MEMBERS)
-           fail($sformatf("refusal reason 3 (member out of range) for %0s, with %0d members",
+      3: if (member < MEMBERS && !may_disable[member])
+           fail($sformatf("refusal reason 3 (member out of range or disabled) for %0s, enabled with %0d members",
                           queue_name(q), MEMBERS));
       1: begin
         if (member >= MEMBERS)
           fail($sformatf("refusal reason 1 for %0s, member out of range comes first", queue_name(q)));
+        else if (!may_enable[member])
+          fail($sformatf("refusal reason 1 for %0s, member disabled comes first", queue_name(q)));
         if (pending_hi < limit_mirror[q])
           fail($sformatf("refusal reason 1 for %0s with at most %0d pending against limit %0d",
                          queue_name(q), pending_hi, limit_mirror[q]));
@@ -278,6 +374,8 @@
       2: begin
         if (member >= MEMBERS)
           fail($sformatf("refusal reason 2 for %0s, member out of range comes first", queue_name(q)));
+        else if (!may_enable[member])
+          fail($sformatf("refusal reason 2 for %0s, member disabled comes first", queue_name(q)));
         if (pending_lo >= limit_mirror[q])
           fail($sformatf("refusal reason 2 for %0s at its limit (%0d pending, limit %0d), reason 1 comes first",
                          queue_name(q), pending_lo, limit_mirror[q]));
--- a/tb/voq_tb_tests.svh
+++ b/tb/voq_tb_tests.svh
@@ -53,6 +53,7 @@
       for (int q = 0; q < QUEUES; q++)
         ahb_check(ADDR_PENDING + 12'(4 * q), queue_model[q].size(),
                   $sformatf("PENDING[%0d]", q));
+    ahb_check(ADDR_MEMBER_ENABLE, member_enable_now(), "MEMBER_ENABLE");
   endtask
 
   task automatic wait_transmit_idle(int max_cycles);
@@ -99,6 +100,17 @@
                      what, queue_name(last_refusal_queue), last_refusal_reason, reason));
   endtask
 
+  function automatic int member_accepted(int member);
+    int total = 0;
+    for (int c = 0; c < 8; c++)
+      total += accepted_queue[member * 8 + c];
+    return total;
+  endfunction
+
+  function automatic logic [15:0] all_members_but(int member);
+    return MEMBER_ENABLE_RESET & ~(16'd1 << member);
+  endfunction
+
   task automatic release_all_xoff();
     for (int m = 0; m < MEMBERS; m++)
       send_backpressure(m, 8'hFF, 8'h00);
@@ -286,6 +298,14 @@
       expect_refusal(15 * 8 + 7,      3, "member 15, free list empty");
     end
 
+    // a disabled member comes before the limit and the free list
+    ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET & ~16'h0003);
+    expect_refusal(8,  3, "disabled member, queue at its limit, free list empty");
+    expect_refusal(5,  3, "disabled member, queue at a lowered limit, free list empty");
+    expect_refusal(13, 3, "disabled member, queue below its limit, free list empty");
+    ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET);
+    expect_refusal(8,  1, "member enabled again, queue at its limit");
+
     // member 1 and member 3 in XOFF, then grants start
     send_backpressure(1, 8'hFF, 8'hFF);
     send_backpressure(3, 8'hFF, 8'hFF);
@@ -320,13 +340,14 @@
       send_backpressure(m, 8'hFF, 8'hFF);
       expect_refusal(m * 8 + m % 8, 3, $sformatf("member %0d", m));
     end
-    if (refused_queue != 16 - MEMBERS + (MEMBERS < 16 ? 2 : 0))
+    if (refused_queue != 16 - MEMBERS + (MEMBERS < 16 ? 2 : 0) + 3)
       fail($sformatf("%0d refusals for a member out of range", refused_queue));
     for (int q = 0; q < QUEUES; q++)
       script_enqueue(q, 64);
     drain(4000, 1'b1);
     wait_transmit_idle(500);
     check_counters(1'b1, 1'b1);
+    run_member_admission();
 
     // the free list from its order after reset
     pulse_core_reset(10);
@@ -335,6 +356,57 @@
   endtask
 
   // ==========================================================================
+  // Member enables, one member at a time
+  // ==========================================================================
+
+  // Grants are held by a CREDIT_LIMIT of 0, so that pending and free counts
+  // are exact. Every queue holds two packets, and each member in turn is
+  // disabled while every member offers a packet in one class.
+  task automatic run_member_admission();
+    logic [31:0] pending;
+    logic [31:0] free_count;
+    int          refusals;
+
+    ahb_write(ADDR_CREDIT_LIMIT, 0);
+    wait_cycles(40);
+    for (int i = 0; i < 2; i++)
+      for (int q = 0; q < QUEUES; q++)
+        script_enqueue(q, 64);
+    wait_script_taken(1000);
+
+    for (int m = 0; m < MEMBERS; m++) begin
+      int q = m * 8 + m % 8;
+      ahb_write(ADDR_MEMBER_ENABLE, all_members_but(m));
+      ahb_read(ADDR_PENDING + 12'(4 * q), pending);
+      ahb_read(ADDR_FREE_COUNT, free_count);
+      refusals = refused_queue;
+      for (int k = 0; k < MEMBERS; k++)
+        script_enqueue(k * 8 + m % 8, 64);
+      script_enqueue(q, 64);
+      wait_script_taken(400);
+      if (refused_queue != refusals + 2 || last_refusal_queue != q || last_refusal_reason != 3)
+        fail($sformatf("member %0d disabled: %0d refusals, the last for queue %0d with reason %0d, expected 2 for queue %0d with reason 3",
+                       m, refused_queue - refusals, last_refusal_queue, last_refusal_reason, q));
+      ahb_check(ADDR_PENDING + 12'(4 * q), pending, $sformatf("PENDING[%0d] after enqueues to its disabled member", q));
+      ahb_check(ADDR_FREE_COUNT, free_count - (MEMBERS - 1), $sformatf("FREE_COUNT with member %0d disabled", m));
+    end
+    ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET);
+    check_counters(1'b1, 1'b1);
+
+    // every member admitted again
+    refusals = refused_queue;
+    for (int m = 0; m < MEMBERS; m++)
+      script_enqueue(m * 8 + m % 8, 64);
+    wait_script_taken(400);
+    if (refused_queue != refusals)
+      fail($sformatf("%0d refusals with every member enabled again", refused_queue - refusals));
+    ahb_write(ADDR_CREDIT_LIMIT, 16);
+    drain(4000, 1'b1);
+    wait_transmit_idle(500);
+    check_counters(1'b1, 1'b1);
+  endtask
+
+  // ==========================================================================
   // Link words met by a read and a write in every bank
   // ==========================================================================
 
@@ -633,6 +705,89 @@
     drain(6000, 1'b1);
     wait_transmit_idle(1000);
     check_counters(1'b1, 1'b1);
+    run_member_drain();
+  endtask
+
+  // A member disabled in mid-traffic keeps being served under XOFF and
+  // tight credits until its queues are empty, and is admitted again once
+  // enabled.
+  task automatic run_member_drain();
+    localparam int MEMBER = 6;
+    int accepted_before;
+    int refusals_before;
+    int outputs_held [8];
+
+    send_backpressure(MEMBER, 8'hFF, 8'hFF);
+    for (int i = 0; i < 12; i++)
+      for (int c = 0; c < 8; c++)
+        script_enqueue(MEMBER * 8 + c, 64);
+    enq_length_low  = 64;
+    enq_length_high = 1518;
+    enq_rate        = 2500;
+    enq_mode        = ENQ_RANDOM;
+    wait_script_taken(2000);
+    wait_cycles(400);
+
+    // admission stops while every queue of the member is held
+    ahb_write(ADDR_MEMBER_ENABLE, all_members_but(MEMBER));
+    wait_cycles(REFUSE_WINDOW + 2);
+    accepted_before = member_accepted(MEMBER);
+    refusals_before = refused_queue;
+
+    // half the classes released with four credits, the others in XOFF
+    ahb_write(ADDR_CREDIT_LIMIT, 4);
+    for (int c = 0; c < 8; c++)
+      outputs_held[c] = outputs_queue[MEMBER * 8 + c];
+    send_backpressure(MEMBER, 8'h0F, 8'h00);
+    wait_member_empty(MEMBER, 8'h0F, 8000, "disabled member with classes 4 to 7 in XOFF");
+    ahb_check(ADDR_XOFF + 12'(4 * MEMBER), 32'hF0, "XOFF of the disabled member");
+    for (int c = 4; c < 8; c++) begin
+      if (outputs_queue[MEMBER * 8 + c] != outputs_held[c])
+        fail($sformatf("%0s dequeued in XOFF while its member was disabled", queue_name(MEMBER * 8 + c)));
+      ahb_check(ADDR_PENDING + 12'(4 * (MEMBER * 8 + c)), queue_model[MEMBER * 8 + c].size(),
+                $sformatf("PENDING[%0d] in XOFF while its member was disabled", MEMBER * 8 + c));
+    end
+    send_backpressure(MEMBER, 8'hF0, 8'h00);
+    wait_member_empty(MEMBER, 8'hFF, 8000, "disabled member out of XOFF");
+    if (member_accepted(MEMBER) != accepted_before)
+      fail($sformatf("%0d enqueues to member %0d admitted while it was disabled",
+                     member_accepted(MEMBER) - accepted_before, MEMBER));
+    if (refused_queue == refusals_before)
+      fail($sformatf("no enqueue to the disabled member %0d in the traffic", MEMBER));
+
+    // admitted again under the same traffic
+    ahb_write(ADDR_CREDIT_LIMIT, 16);
+    ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET);
+    wait_cycles(800);
+    if (member_accepted(MEMBER) == accepted_before)
+      fail($sformatf("no enqueue to member %0d admitted once it was enabled again", MEMBER));
+    enq_mode = ENQ_OFF;
+    drain(6000, 1'b1);
+    wait_transmit_idle(1000);
+    check_counters(1'b1, 1'b1);
+  endtask
+
+  // PENDING is polled until it reads 0 for each class selected, and the
+  // packets granted last must then have left.
+  task automatic wait_member_empty(int member, logic [7:0] classes, int max_cycles, string what);
+    longint      start = cycle;
+    logic [31:0] value;
+    for (int c = 0; c < 8; c++)
+      while (classes[c]) begin
+        ahb_read(ADDR_PENDING + 12'(4 * (member * 8 + c)), value);
+        if (value == 0)
+          break;
+        if (cycle - start > max_cycles) begin
+          fail($sformatf("%0s: PENDING[%0d] still %0d after %0d cycles", what, member * 8 + c, value, max_cycles));
+          return;
+        end
+        wait_cycles(50);
+      end
+    wait_cycles(20);
+    for (int c = 0; c < 8; c++)
+      if (classes[c] && queue_model[member * 8 + c].size() != 0)
+        fail($sformatf("%0s: PENDING[%0d] read 0 with %0d packets still to leave", what, member * 8 + c,
+                       queue_model[member * 8 + c].size()));
   endtask
 
   function automatic logic [7:0] xoff_bits(int member);
@@ -660,6 +815,7 @@
     ahb_check(ADDR_OUTSTANDING,  0,           $sformatf("OUTSTANDING %0s", when));
     ahb_check(ADDR_INJECT,       0,           $sformatf("INJECT %0s", when));
     ahb_check(ADDR_MEMBERS,      13,          $sformatf("MEMBERS %0s", when));
+    ahb_check(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET, $sformatf("MEMBER_ENABLE %0s", when));
     for (logic [11:0] address = ADDR_ENQ_COUNT; address <= ADDR_CREDIT_ERROR; address += 4)
       ahb_check(address, 0, $sformatf("counter %03h %0s", address, when));
     for (int m = 0; m < MEMBERS; m++)
@@ -691,7 +847,7 @@
     logic [31:0] value;
     logic [31:0] data;
     bit          error;
-    logic [11:0] unmapped [$] = '{12'h63C, 12'h660, 12'h67C, 12'h6C0, 12'h700, 12'h9A4, 12'hFFC};
+    logic [11:0] unmapped [$] = '{12'h660, 12'h67C, 12'h6C0, 12'h700, 12'h9A4, 12'hFFC};
 
     watchdog_cycles = 150000;
     tx_empty_mode = TX_LOW;
@@ -716,6 +872,14 @@
     ahb_check(ADDR_INJECT, 32'h0000_2A15, "INJECT bit fields");
     ahb_write(ADDR_INJECT, 0);
 
+    // one enable bit for each member below MEMBERS, left at 0 for the core
+    // reset below
+    check_read_write(ADDR_MEMBER_ENABLE, 32'(MEMBER_ENABLE_RESET), "MEMBER_ENABLE");
+    ahb_write(ADDR_MEMBER_ENABLE, 32'hFFFF_FFFF);
+    ahb_check(ADDR_MEMBER_ENABLE, 32'(MEMBER_ENABLE_RESET), "MEMBER_ENABLE after a write of ones");
+    ahb_write(ADDR_MEMBER_ENABLE, ~32'(MEMBER_ENABLE_RESET));
+    ahb_check(ADDR_MEMBER_ENABLE, 0, "MEMBER_ENABLE after ones at and above MEMBERS alone");
+
     // read-only registers ignore writes
     for (int q = 0; q < QUEUES; q += 9)
       ahb_write(ADDR_PENDING + 12'(4 * q), random32());
@@ -757,12 +921,14 @@
       if (size != 2) begin
         ahb_expect_error(1'b1, ADDR_QUANTUM + 12'(4 * 1), 3'(size), "wrong size");
         ahb_expect_error(1'b0, ADDR_STATUS, 3'(size), "wrong size");
+        ahb_expect_error(1'b1, ADDR_MEMBER_ENABLE, 3'(size), "wrong size");
       end
     for (int offset = 1; offset < 4; offset++) begin
       ahb_expect_error(1'b1, ADDR_QUANTUM + 12'(4 * 1 + offset), 3'd2, "misaligned");
       ahb_expect_error(1'b0, ADDR_STATUS + 12'(offset), 3'd2, "misaligned");
     end
     ahb_check(ADDR_QUANTUM + 12'(4 * 1), 32'h0000_4321, "QUANTUM[1] after wrong-size and misaligned writes");
+    ahb_check(ADDR_MEMBER_ENABLE, 0, "MEMBER_ENABLE after wrong-size writes");
 
     // IDLE and BUSY answered at once with OKAY
     for (int kind = 0; kind < 2; kind++) begin
@@ -885,9 +1051,11 @@
   // ==========================================================================
 
   task automatic run_resets();
+    localparam int RESET_MEMBER = 7;
     logic [31:0] data;
     bit          error;
     int          shakes;
+    int          refusals;
     realtime     release_time;
 
     watchdog_cycles = 60000;
@@ -963,8 +1131,18 @@
     end
     wait_cycles(500);
 
-    // core reset in mid-traffic: a read in flight, a read while held, and the
-    // enqueue source offering from the first cycle after release
+    // every member disabled ahead of the core reset, with the source on one
+    // member, whose enqueue then waits at the port through the reset
+    enq_queue_low  = RESET_MEMBER * 8;
+    enq_queue_high = RESET_MEMBER * 8 + 7;
+    refusals = refused_queue;
+    ahb_write(ADDR_MEMBER_ENABLE, 0);
+    wait_cycles(200);
+    if (refused_queue == refusals)
+      fail($sformatf("no enqueue to member %0d refused with every member disabled", RESET_MEMBER));
+
+    // core reset in mid-traffic: a read in flight, a read and a write while
+    // held, and the enqueue source offering from the first cycle after release
     release_time = 0.0;
     fork
       begin
@@ -991,6 +1169,17 @@
         if (rst_n !== 1'b0)
           fail("bench: the read meant for the core reset ended after the reset");
       end
+      begin
+        logic [31:0] value;
+        bit          failed;
+        bit          abandoned;
+        repeat (50) @(negedge clk);
+        ahb_access(1'b1, ADDR_MEMBER_ENABLE, 3'd2, 32'h0000_0000, value, failed, abandoned);
+        if (!failed)
+          fail("MEMBER_ENABLE write while the core is held in reset got OKAY, expected ERROR");
+        if (rst_n !== 1'b0)
+          fail("bench: the write meant for the core reset ended after the reset");
+      end
     join
     if (enq_valid !== 1'b1)
       fail("bench: no enqueue offered at the end of the core reset");
@@ -1000,15 +1189,21 @@
     // a read whose address phase is at the first edge that must be served
     repeat (AHB_SERVED_EDGE - 1) @(posedge hclk);
     @(negedge hclk);
-    ahb_transfer(1'b0, ADDR_MEMBERS, 3'd2, '0, data, error, 1'b1);
-    if (error || data !== 32'd13)
-      fail($sformatf("read at hclk edge %0d after rst_n rose: %0s %08h, expected OKAY 0000000d",
-                     AHB_SERVED_EDGE, error ? "ERROR" : "OKAY", data));
+    ahb_transfer(1'b0, ADDR_MEMBER_ENABLE, 3'd2, '0, data, error, 1'b1);
+    if (error || data !== 32'(MEMBER_ENABLE_RESET))
+      fail($sformatf("MEMBER_ENABLE read at hclk edge %0d after rst_n rose: %0s %08h, expected OKAY %08h",
+                     AHB_SERVED_EDGE, error ? "ERROR" : "OKAY", data, 32'(MEMBER_ENABLE_RESET)));
     shakes = handshakes_total;
     wait_core_ready();
     wait_cycles(4);
     if (handshakes_total == shakes)
       fail("enqueue offered from the end of the core reset was not taken once enq_ready rose");
+    wait_cycles(REFUSE_WINDOW);
+    if (refused_queue != 0 || member_accepted(RESET_MEMBER) == 0)
+      fail($sformatf("enqueue to member %0d in the first cycle after the core reset not admitted", RESET_MEMBER));
+    enq_queue_low  = 0;
+    enq_queue_high = QUEUES - 1;
+    ahb_check(ADDR_MEMBERS, MEMBERS, "MEMBERS after the core reset");
     ahb_check(ADDR_QUANTUM + 12'(4 * 7), 27648, "QUANTUM[7] after the core reset");
     ahb_check(ADDR_LIMIT   + 12'(4 * 9), 512,   "LIMIT[9] after the core reset");
     wait_cycles(1500);
@@ -1171,12 +1366,43 @@
     pulse_core_reset(10);
     wait_core_ready();
     run_byte_fairness();
+    run_member_enable_races();
 
     drain(4000, 1'b1);
     wait_transmit_idle(1000);
     check_counters(1'b1, 1'b1);
   endtask
 
+  // MEMBER_ENABLE written while one member's enqueues arrive at full rate,
+  // at random phases. The scoreboard holds every handshake after the end of
+  // a transfer to the new value, and those that may be decided during it to
+  // either value.
+  task automatic run_member_enable_races();
+    localparam int MEMBER = 11;
+    int refusals = refused_queue;
+    int accepted = member_accepted(MEMBER);
+
+    enq_queue_low  = MEMBER * 8;
+    enq_queue_high = MEMBER * 8 + 7;
+    enq_mode       = ENQ_SATURATE;
+    for (int trial = 0; trial < 12; trial++) begin
+      wait_cycles(random_range(20, 60));
+      ahb_write(ADDR_MEMBER_ENABLE, all_members_but(MEMBER));
+      wait_cycles(random_range(20, 60));
+      ahb_write(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET);
+    end
+    wait_cycles(20);
+    enq_mode       = ENQ_OFF;
+    enq_queue_low  = 0;
+    enq_queue_high = QUEUES - 1;
+    note($sformatf("MEMBER_ENABLE written in a stream: %0d admitted and %0d refused, of which %0d and %0d may be decided during a transfer",
+                   member_accepted(MEMBER) - accepted, refused_queue - refusals,
+                   enable_window_accepted, enable_window_refused));
+    if (refused_queue - refusals < 12 * 8)
+      fail($sformatf("%0d refusals in 12 windows of at least 20 cycles with member %0d disabled",
+                     refused_queue - refusals, MEMBER));
+  endtask
+
   // One backlogged queue whose packets exceed its quantum, all else idle.
   task automatic run_refill(int q, int quantum, int length, int packets);
     longint start;
