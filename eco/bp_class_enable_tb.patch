--- a/design.json
+++ b/design.json
@@ -86,7 +86,7 @@
       "+test=saturation +seed=2",
       "+test=latency +seed=3",
       "+test=admission +seed=4",
-      "+test=credits +seed=5",
+      "+test=class_xon +seed=5",
       "+test=xoff +seed=6",
       "+test=registers +seed=7",
       "+test=resets +seed=8",
--- a/tb/bench.f
+++ b/tb/bench.f
@@ -6,7 +6,7 @@
 //   +test=saturation +seed=2
 //   +test=latency +seed=3
 //   +test=admission +seed=4
-//   +test=credits +seed=5
+//   +test=class_xon +seed=5
 //   +test=xoff +seed=6
 //   +test=registers +seed=7
 //   +test=resets +seed=8
--- a/tb/boarfish_voq_tb.sv
+++ b/tb/boarfish_voq_tb.sv
@@ -36,7 +36,7 @@
   // are quiet from the fourth rising edge after rst_n falls.
   localparam int RESET_ACT_EDGES   = 4;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1B0A6001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2B0A6001;
 
   // ==========================================================================
   // Register map
@@ -62,6 +62,7 @@
   localparam logic [11:0] ADDR_ECC_CORR     = 12'h654;
   localparam logic [11:0] ADDR_ECC_UNCORR   = 12'h658;
   localparam logic [11:0] ADDR_CREDIT_ERROR = 12'h65C;
+  localparam logic [11:0] ADDR_BP_CLASS_ENABLE = 12'h660;
   localparam logic [11:0] ADDR_XOFF         = 12'h680;
 
   // One enable bit for each member that the design was built with
@@ -230,6 +231,7 @@
   `include "voq_tb_tap.svh"
   `include "voq_tb_assertions.svh"
   `include "voq_tb_tests.svh"
+  `include "voq_tb_class_enable.svh"
   `include "voq_tb_cases.svh"
   `include "voq_tb_bist_faults.svh"
   `include "voq_tb_directed.svh"
@@ -251,7 +253,7 @@
       "saturation":  run_saturation();
       "latency":     run_latency();
       "admission":   run_admission();
-      "credits":     run_credits();
+      "class_xon":   run_class_xon();
       "xoff":        run_xoff();
       "registers":   run_registers();
       "resets":      run_resets();
--- a/tb/netlist_tap.svh
+++ b/tb/netlist_tap.svh
@@ -5,7 +5,7 @@
   localparam logic [3:0]  IR_IDCODE       = 4'b0001;
   localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE    = 32'h1B0A6001;
+  localparam logic [31:0] IDCODE_VALUE    = 32'h2B0A6001;
 
   // TMS and TDI change at the falling edge of TCK, TDO is read at the rising edge
   task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
--- a/tb/voq_tb_ahb.svh
+++ b/tb/voq_tb_ahb.svh
@@ -46,6 +46,7 @@
     int waited       = 0;
     bit error_first  = 1'b0;
     bit enable_write = write && address == ADDR_MEMBER_ENABLE && size == 3'd2;
+    bit class_write  = write && address == ADDR_BP_CLASS_ENABLE && size == 3'd2;
     int resets_at_start;
 
     read_data     = '0;
@@ -61,10 +62,11 @@
     ahb_hwrite = write;
     ahb_hsize  = size;
     ahb_hwdata = random32();
-    if (enable_write) begin
-      resets_at_start = core_reset_count;
+    resets_at_start = core_reset_count;
+    if (enable_write)
       member_enable_write_start(write_data);
-    end
+    if (class_write)
+      class_enable_write_start(write_data);
     while (ahb_hreadyout !== 1'b1) begin
       @(negedge hclk);
       waited++;
@@ -115,6 +117,8 @@
     // the transfer ends at this edge
     if (enable_write)
       member_enable_write_done(!error, resets_at_start);
+    if (class_write)
+      class_enable_write_done(!error, resets_at_start);
   endtask
 
   // ==========================================================================
--- a/tb/voq_tb_class_enable.svh
+++ b/tb/voq_tb_class_enable.svh
@@ -0,0 +1,308 @@
+// ----------------------------------------------------------------------------
+// voq_tb_class_enable.svh    Runs of the class flow-control enable
+// ----------------------------------------------------------------------------
+
+  // ==========================================================================
+  // Common steps
+  // ==========================================================================
+
+  task automatic write_class_enable(logic [7:0] enable);
+    logic [31:0] junk = random32();
+    ahb_write(ADDR_BP_CLASS_ENABLE, {junk[31:8], enable});
+  endtask
+
+  task automatic check_xoff_flags(int member, string what);
+    ahb_check(ADDR_XOFF + 12'(4 * member), {24'd0, xoff_bits(member)},
+              $sformatf("XOFF[%0d] %0s", member, what));
+  endtask
+
+  // Four members spread over the range at any member count from 8
+  function automatic int class_member(int index);
+    case (index)
+      0:       return 0;
+      1:       return 5;
+      2:       return MEMBERS - 7;
+      default: return MEMBERS - 1;
+    endcase
+  endfunction
+
+  // ==========================================================================
+  // Class enable in the xoff run
+  // ==========================================================================
+
+  task automatic run_class_enable();
+    watchdog_cycles = cycle + 40000;
+    ahb_write(ADDR_BP_TICK, 0);
+    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, "BP_CLASS_ENABLE ahead of the class enable checks");
+    run_class_enable_members();
+    run_class_enable_refresh();
+    class_enable_window(8'hFF, 8'h00);
+    class_enable_window(8'h00, 8'hFF);
+
+    // the core reset enables every class again
+    write_class_enable(8'h00);
+    pulse_core_reset(10);
+    wait_core_ready();
+    send_backpressure(2, 8'hFF, 8'hFF);
+    check_xoff_flags(2, "after XOFF to every class following a core reset");
+    for (int c = 0; c < 8; c++)
+      script_enqueue(2 * 8 + c, 64);
+    wait_script_taken(200);
+    wait_cycles(200);
+    send_backpressure(2, 8'hFF, 8'h00);
+    drain(2000, 1'b1);
+    wait_transmit_idle(1000);
+    check_counters(1'b1, 1'b1);
+  endtask
+
+  // One member at a time gets an enable of its own, XOFF to every class, a
+  // message of random mask and state, and a packet in every class after
+  // each. A queue of a disabled class must be granted, and one of an
+  // enabled class in XOFF must not.
+  task automatic run_class_enable_members();
+    for (int m = 0; m < MEMBERS; m++) begin
+      logic [7:0] enable = m < 8 ? ~(8'h01 << m) : 8'(random32());
+      logic [7:0] mask   = 8'(random32());
+      logic [7:0] state  = 8'(random32());
+      int         next   = (m + 1) % MEMBERS;
+
+      write_class_enable(enable);
+      ahb_check(ADDR_BP_CLASS_ENABLE, {24'd0, class_enable_now()}, "BP_CLASS_ENABLE");
+      send_backpressure(m, 8'hFF, 8'hFF);
+      check_xoff_flags(m, $sformatf("after XOFF to every class with BP_CLASS_ENABLE %02h", enable));
+      if (xoff_bits(m) != enable)
+        fail($sformatf("bench: XOFF model of member %0d is %02h, BP_CLASS_ENABLE %02h", m, xoff_bits(m), enable));
+      for (int c = 0; c < 8; c++) begin
+        script_enqueue(m * 8 + c, 64);
+        script_enqueue(next * 8 + c, 64);
+      end
+      wait_script_taken(400);
+      drain(1000, 1'b0);
+
+      send_backpressure(m, mask, state);
+      check_xoff_flags(m, $sformatf("after mask %02h state %02h with BP_CLASS_ENABLE %02h", mask, state, enable));
+      for (int c = 0; c < 8; c++)
+        script_enqueue(m * 8 + c, 64);
+      wait_script_taken(400);
+      drain(1000, 1'b0);
+
+      send_backpressure(m, 8'hFF, 8'h00);
+      check_xoff_flags(m, "after XON to every class");
+      drain(1000, 1'b1);
+    end
+    write_class_enable(8'hFF);
+    wait_transmit_idle(1000);
+    check_counters(1'b1, 1'b1);
+  endtask
+
+  // XOFF to every class of four members, then half the classes disabled
+  // while the peer refreshes XOFF well inside the timeout. The enabled
+  // classes stay held, and the disabled ones time out of XOFF eight ticks
+  // after the first message, since a dropped XOFF reloads no timer. The
+  // sixteen queues that time out at one tick leave one every two cycles.
+  task automatic run_class_enable_refresh();
+    localparam int         TICK    = 64;
+    localparam int         GAP     = 5 * TICK / 2;
+    localparam logic [7:0] ENABLED = 8'h69;
+    longint sent [4];
+    longint next_refresh;
+    int     outputs_before [128];
+
+    for (int q = 0; q < QUEUES; q++)
+      outputs_before[q] = outputs_queue[q];
+
+    ahb_write(ADDR_BP_TICK, TICK);
+    for (int i = 0; i < 4; i++) begin
+      send_backpressure(class_member(i), 8'hFF, 8'hFF);
+      sent[i] = xoff_cycle[class_member(i) * 8];
+    end
+    for (int i = 0; i < 4; i++)
+      for (int c = 0; c < 8; c++)
+        script_enqueue(class_member(i) * 8 + c, 64);
+    wait_script_taken(400);
+    write_class_enable(ENABLED);
+
+    next_refresh = sent[0] + GAP;
+    while (cycle < sent[0] + XOFF_TIMER * TICK + 4 * GAP) begin
+      while (cycle < next_refresh)
+        @(posedge clk);
+      for (int i = 0; i < 4; i++)
+        send_backpressure(class_member(i), 8'hFF, 8'hFF);
+      next_refresh += GAP;
+    end
+
+    for (int i = 0; i < 4; i++) begin
+      int m = class_member(i);
+      check_xoff_flags(m, "with XOFF refreshed and half the classes disabled");
+      for (int c = 0; c < 8; c++) begin
+        int q = m * 8 + c;
+        if (ENABLED[c] && outputs_queue[q] != outputs_before[q])
+          fail($sformatf("%0s of an enabled class dequeued while its XOFF was refreshed", queue_name(q)));
+        if (!ENABLED[c] && outputs_queue[q] != outputs_before[q] + 1)
+          fail($sformatf("%0s of a disabled class not granted after its XOFF timed out, refreshed every %0d cycles",
+                         queue_name(q), GAP));
+        else if (!ENABLED[c] && last_output_cycle[q] > sent[i] + XOFF_TIMER * TICK + XOFF_STOP + 8 + 2 * 16)
+          fail($sformatf("%0s of a disabled class left XOFF %0d cycles after the XOFF taken, BP_TICK %0d",
+                         queue_name(q), last_output_cycle[q] - sent[i], TICK));
+      end
+    end
+
+    for (int i = 0; i < 4; i++)
+      send_backpressure(class_member(i), 8'hFF, 8'h00);
+    drain(2000, 1'b1);
+    ahb_write(ADDR_BP_TICK, 0);
+    write_class_enable(8'hFF);
+    wait_transmit_idle(1000);
+  endtask
+
+  // XOFF to one queue in each cycle, every queue in turn, while
+  // BP_CLASS_ENABLE goes from one value to the other. Each message takes
+  // the old value before the write's address phase and the new one after
+  // its last edge. Between them it may take either, but once one message
+  // has taken the new value no later one may take the old.
+  task automatic class_enable_window(logic [7:0] old_value, logic [7:0] new_value);
+    logic [7:0] observed [16];
+    int         either   = 0;
+    int         first_new = -1;
+    bit         seen_new = 1'b0;
+
+    write_class_enable(old_value);
+    class_log_queue.delete();
+    class_log_kind.delete();
+    for (int k = 0; k < QUEUES; k++) begin
+      int m = k % MEMBERS;
+      int c = k / MEMBERS;
+      bp_script.push_back({12'd0, 8'(1 << c), 8'(1 << c), 4'(m)});
+    end
+    wait_cycles(24);
+    write_class_enable(new_value);
+    while (bp_script.size() != 0)
+      @(posedge clk);
+    repeat (3) @(posedge clk);
+
+    for (int m = 0; m < MEMBERS; m++) begin
+      logic [31:0] value;
+      ahb_read(ADDR_XOFF + 12'(4 * m), value);
+      observed[m] = value[7:0];
+    end
+    if (class_log_queue.size() != QUEUES) begin
+      fail($sformatf("bench: %0d XOFF messages logged across the write, expected %0d",
+                     class_log_queue.size(), QUEUES));
+      return;
+    end
+    if (class_log_kind[0] == 2 || class_log_kind[QUEUES - 1] == 2 || class_log_kind[0] == class_log_kind[QUEUES - 1])
+      fail("bench: the write of BP_CLASS_ENABLE did not fall inside its stream of messages");
+
+    for (int i = 0; i < QUEUES; i++) begin
+      int q    = class_log_queue[i];
+      bit flag = observed[q / 8][q % 8];
+      if (class_log_kind[i] == 2) begin
+        bit took_new = flag == new_value[q % 8];
+        either++;
+        if (took_new && !seen_new)
+          first_new = i;
+        if (!took_new && seen_new)
+          fail($sformatf("XOFF to %0s in the write of BP_CLASS_ENABLE took the old value %02h after an earlier message took the new value %02h",
+                         queue_name(q), old_value, new_value));
+        seen_new |= took_new;
+        resolve_either(q, flag);
+      end
+    end
+    note($sformatf("BP_CLASS_ENABLE %02h to %02h: %0d messages in the write, the new value taken from message %0d",
+                   old_value, new_value, either, first_new));
+    for (int m = 0; m < MEMBERS; m++)
+      if (observed[m] != xoff_bits(m))
+        fail($sformatf("XOFF[%0d] read %02h after messages across a write of BP_CLASS_ENABLE from %02h to %02h, expected %02h",
+                       m, observed[m], old_value, new_value, xoff_bits(m)));
+
+    // a packet in every queue, granted unless its flag was set
+    for (int q = 0; q < QUEUES; q++)
+      script_enqueue(q, 64);
+    wait_script_taken(1000);
+    drain(2000, 1'b0);
+
+    write_class_enable(8'hFF);
+    release_all_xoff();
+    drain(2000, 1'b1);
+    wait_transmit_idle(1000);
+    check_counters(1'b1, 1'b1);
+  endtask
+
+  // ==========================================================================
+  // class_xon: XON to disabled classes with BP_TICK at 0
+  // ==========================================================================
+
+  // With no refresh timeout, a flag that was in XOFF when its class was
+  // disabled waits for an XON, which must be taken.
+  task automatic run_class_xon();
+    localparam int MEMBER = 5;
+    localparam int QUEUE  = MEMBER * 8 + 6;
+    int previous;
+
+    watchdog_cycles = 60000;
+    start_run();
+    ahb_write(ADDR_BP_TICK, 0);
+    tx_latency_low  = 3;
+    tx_latency_high = 8;
+
+    // every class of four members held in XOFF, the other members served
+    for (int i = 0; i < 4; i++)
+      send_backpressure(class_member(i), 8'hFF, 8'hFF);
+    for (int k = 0; k < 3; k++)
+      for (int q = 0; q < QUEUES; q++)
+        if (xoff_model[q] || k == 0)
+          script_enqueue(q, 64);
+    wait_script_taken(2000);
+    drain(3000, 1'b0);
+    for (int i = 0; i < 4; i++)
+      check_xoff_flags(class_member(i), "with every class in XOFF");
+
+    // class 6 disabled: the flags stay, its XOFF is dropped, its XON taken
+    write_class_enable(8'hBF);
+    wait_cycles(2000);
+    send_backpressure(MEMBER, 8'h40, 8'h40);
+    for (int i = 0; i < 4; i++)
+      ahb_check(ADDR_XOFF + 12'(4 * class_member(i)), 32'hFF,
+                $sformatf("XOFF[%0d] with class 6 disabled and BP_TICK 0", class_member(i)));
+    previous = outputs_queue[QUEUE];
+    send_backpressure(MEMBER, 8'h40, 8'h00);
+    wait_outputs(QUEUE, previous + 3, 400,
+                 $sformatf("XON to disabled class 6 of member %0d with BP_TICK 0", MEMBER));
+    for (int i = 0; i < 4; i++)
+      check_xoff_flags(class_member(i), "after XON to class 6 of one member");
+
+    // each class disabled alone, XON to it and XOFF refreshed on the classes
+    // still held, in one message to each member
+    for (int c = 0; c < 8; c++) begin
+      write_class_enable(~(8'h01 << c));
+      for (int i = 0; i < 4; i++) begin
+        int         m    = class_member(i);
+        int         q    = m * 8 + c;
+        logic [7:0] held = 8'hFF << (c + 1);
+        previous = outputs_queue[q];
+        send_backpressure(m, held | (8'h01 << c), held);
+        if (queue_model[q].size() != 0)
+          wait_outputs(q, previous + queue_model[q].size(), 400,
+                       $sformatf("XON to disabled class %0d of member %0d with BP_TICK 0", c, m));
+        check_xoff_flags(m, $sformatf("after XON to disabled class %0d", c));
+      end
+    end
+    drain(2000, 1'b1);
+
+    // every class disabled at once
+    write_class_enable(8'hFF);
+    send_backpressure(class_member(2), 8'hFF, 8'hFF);
+    for (int c = 0; c < 8; c++)
+      script_enqueue(class_member(2) * 8 + c, 64);
+    wait_script_taken(200);
+    write_class_enable(8'h00);
+    wait_cycles(1000);
+    send_backpressure(class_member(2), 8'hFF, 8'hFF);
+    check_xoff_flags(class_member(2), "with every class disabled and BP_TICK 0");
+    send_backpressure(class_member(2), 8'hFF, 8'h00);
+    drain(400, 1'b1);
+    check_xoff_flags(class_member(2), "after XON to every class, all disabled");
+    wait_transmit_idle(1000);
+    check_counters(1'b1, 1'b1);
+    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h0000_0000, "BP_CLASS_ENABLE after a write of 0");
+  endtask
--- a/tb/voq_tb_scoreboard.svh
+++ b/tb/voq_tb_scoreboard.svh
@@ -24,8 +24,8 @@
     int          total_outputs_lagged;
   } handshake_t;
 
-  // A write of MEMBER_ENABLE from its address phase to the edge that ends
-  // it, with a done cycle of -1 until then
+  // A write of MEMBER_ENABLE or BP_CLASS_ENABLE from its address phase to
+  // the edge that ends it, with a done cycle of -1 until then
   typedef struct packed {
     longint      start_cycle;
     longint      done_cycle;
@@ -71,6 +71,15 @@
   enable_write_t member_enable_writes [$];
   int            core_reset_count;
 
+  // BP_CLASS_ENABLE kept the same way, and the XOFF messages that met a
+  // write of it, each of which may have taken either value
+  logic [7:0]    class_enable_base;
+  enable_write_t class_enable_writes [$];
+  bit            xoff_either [128];
+  longint        xoff_either_cycle [128];
+  int            class_log_queue [$];
+  int            class_log_kind [$];
+
   // eligibility state
   bit          credits_enabled;
   longint      credits_enabled_cycle;
@@ -125,6 +134,7 @@
       quantum_mirror[q]    = 27648;
       xoff_model[q]        = 1'b0;
       xoff_cycle[q]        = 0;
+      xoff_either[q]       = 1'b0;
       xoff_outputs[q]      = 0;
       last_output_cycle[q] = 0;
     end
@@ -149,6 +159,8 @@
     bp_tick_mirror        = 1024;
     member_enable_base    = MEMBER_ENABLE_RESET;
     member_enable_writes.delete();
+    class_enable_base     = 8'hFF;
+    class_enable_writes.delete();
     core_reset_count++;
     credits_enabled       = 1'b0;
     credits_enabled_cycle = 0;
@@ -272,6 +284,60 @@
   endfunction
 
   // ==========================================================================
+  // Class flow-control enable
+  // ==========================================================================
+
+  // A message taken at a rising edge after the write's ending edge uses the
+  // new value, and one taken before its address phase the old value.
+  function automatic void class_enable_write_start(logic [31:0] data);
+    enable_write_t write;
+    write.start_cycle = cycle;
+    write.done_cycle  = -1;
+    write.value       = {8'd0, data[7:0]};
+    class_enable_writes.push_back(write);
+  endfunction
+
+  function automatic void class_enable_write_done(bit okay, int reset_count_at_start);
+    if (reset_count_at_start != core_reset_count || class_enable_writes.size() == 0)
+      return;
+    if (!okay)
+      void'(class_enable_writes.pop_back());
+    else
+      class_enable_writes[$].done_cycle = cycle;
+    while (class_enable_writes.size() > 0 && class_enable_writes[0].done_cycle >= 0
+           && class_enable_writes[0].done_cycle + 64 < cycle)
+      class_enable_base = class_enable_writes.pop_front().value[7:0];
+  endfunction
+
+  function automatic logic [7:0] class_enable_now();
+    logic [7:0] value = class_enable_base;
+    foreach (class_enable_writes[i])
+      if (class_enable_writes[i].done_cycle >= 0)
+        value = class_enable_writes[i].value[7:0];
+    return value;
+  endfunction
+
+  // Classes that a message taken in this cycle may find enabled, and those
+  // that it may find disabled
+  function automatic void class_enable_choices(longint taken_cycle, output logic [7:0] may_enable,
+                                               output logic [7:0] may_disable);
+    logic [7:0] value = class_enable_base;
+    int         i     = 0;
+    for (; i < class_enable_writes.size(); i++) begin
+      if (class_enable_writes[i].done_cycle < 0 || class_enable_writes[i].done_cycle >= taken_cycle)
+        break;
+      value = class_enable_writes[i].value[7:0];
+    end
+    may_enable  = value;
+    may_disable = ~value;
+    for (; i < class_enable_writes.size(); i++)
+      if (class_enable_writes[i].start_cycle < taken_cycle) begin
+        may_enable  |= class_enable_writes[i].value[7:0];
+        may_disable |= ~class_enable_writes[i].value[7:0];
+      end
+  endfunction
+
+  // ==========================================================================
   // Enqueue handshake
   // ==========================================================================
 
@@ -478,7 +544,8 @@
     if (link_error_stop)
       fail($sformatf("dequeue of %0s after the link error stop", queue_name(q)));
 
-    if (xoff_model[q] && !(bp_tick_mirror != 0 && cycle > xoff_cycle[q] + (XOFF_TIMER - 1) * bp_tick_mirror)) begin
+    if (xoff_model[q] && !xoff_either[q]
+        && !(bp_tick_mirror != 0 && cycle > xoff_cycle[q] + (XOFF_TIMER - 1) * bp_tick_mirror)) begin
       xoff_outputs[q]++;
       if (cycle > xoff_cycle[q] + XOFF_STOP)
         fail($sformatf("dequeue of %0s in XOFF, %0d cycles after the XOFF message",
@@ -630,24 +697,56 @@
     end
   endfunction
 
+  // The XOFF state of a disabled class is dropped and leaves its timer
+  // running, while XON is taken whatever the enable. Each XOFF is logged as
+  // taken (0), dropped (1) or met by a write (2).
   function automatic void record_backpressure(logic [31:0] message);
-    int member = int'(message[3:0]);
+    int         member = int'(message[3:0]);
+    logic [7:0] may_enable;
+    logic [7:0] may_disable;
     if (trace)
       note($sformatf("backpressure member %0d mask %02h state %02h", member, message[11:4], message[19:12]));
     if (member >= MEMBERS)
       return;
+    class_enable_choices(cycle, may_enable, may_disable);
     for (int c = 0; c < 8; c++)
       if (message[4 + c]) begin
         int q = member * 8 + c;
-        if (message[12 + c]) begin
+        if (!message[12 + c]) begin
+          xoff_model[q]  = 1'b0;
+          xoff_either[q] = 1'b0;
+        end else if (may_enable[c] && may_disable[c]) begin
+          xoff_either[q]       = 1'b1;
+          xoff_either_cycle[q] = cycle;
+          class_log_queue.push_back(q);
+          class_log_kind.push_back(2);
+        end else if (may_enable[c]) begin
           xoff_model[q]   = 1'b1;
           xoff_cycle[q]   = cycle;
           xoff_outputs[q] = 0;
-        end else
-          xoff_model[q] = 1'b0;
+          xoff_either[q]  = 1'b0;
+          class_log_queue.push_back(q);
+          class_log_kind.push_back(0);
+        end else begin
+          class_log_queue.push_back(q);
+          class_log_kind.push_back(1);
+        end
       end
   endfunction
 
+  // A flag read back settles a message that met a write. A flag found set
+  // that was clear before was set by that message.
+  function automatic void resolve_either(int q, bit flag);
+    if (!xoff_either[q])
+      return;
+    if (flag && !xoff_model[q]) begin
+      xoff_cycle[q]   = xoff_either_cycle[q];
+      xoff_outputs[q] = 0;
+    end
+    xoff_model[q]  = flag;
+    xoff_either[q] = 1'b0;
+  endfunction
+
   // A queue left in XOFF returns to XON within eight ticks of its last message.
   function automatic void expire_xoff();
     if (bp_tick_mirror == 0)
--- a/tb/voq_tb_tests.svh
+++ b/tb/voq_tb_tests.svh
@@ -299,6 +299,7 @@
     drain(2000, 1'b1);
     wait_transmit_idle(500);
     check_counters(1'b1, 1'b0);
+    run_credits();
   endtask
 
   // ==========================================================================
@@ -535,18 +536,22 @@
   endtask
 
   // ==========================================================================
-  // credits: post-reset enable, starvation, stray credit pulses
+  // Credits: post-reset enable, starvation, stray credit pulses
   // ==========================================================================
 
+  // Run from a core reset at the end of the latency run, which leaves
+  // nothing queued or outstanding
   task automatic run_credits();
     int base;
     int errors_before;
     logic [31:0] value;
 
-    watchdog_cycles = 60000;
     tx_empty_mode = TX_LOW;
     tx_auto       = 1'b0;
-    start_run();
+    pulse_core_reset(10);
+    wait_core_ready();
+    wait_cycles(8);
+    check_status(1'b0, "after the core reset ahead of the credit checks");
 
     // nothing leaves before deq_tx_empty is seen, whatever credits arrive
     for (int i = 0; i < 10; i++)
@@ -784,6 +789,7 @@
     check_counters(1'b1, 1'b1);
     run_xoff_timeouts();
     run_member_drain();
+    run_class_enable();
   endtask
 
   // Every queue times out of XOFF. The members get their messages a little
@@ -938,6 +944,7 @@
     ahb_check(ADDR_INJECT,       0,           $sformatf("INJECT %0s", when));
     ahb_check(ADDR_MEMBERS,      MEMBERS,     $sformatf("MEMBERS %0s", when));
     ahb_check(ADDR_MEMBER_ENABLE, MEMBER_ENABLE_RESET, $sformatf("MEMBER_ENABLE %0s", when));
+    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, $sformatf("BP_CLASS_ENABLE %0s", when));
     for (logic [11:0] address = ADDR_ENQ_COUNT; address <= ADDR_CREDIT_ERROR; address += 4)
       ahb_check(address, 0, $sformatf("counter %03h %0s", address, when));
     for (int m = 0; m < MEMBERS; m++)
@@ -969,7 +976,7 @@
     logic [31:0] value;
     logic [31:0] data;
     bit          error;
-    logic [11:0] unmapped [$] = '{12'h660, 12'h67C, 12'h6C0, 12'h700, 12'h9A4, 12'hFFC};
+    logic [11:0] unmapped [$] = '{12'h664, 12'h67C, 12'h6C0, 12'h700, 12'h9A4, 12'hFFC};
 
     watchdog_cycles = 150000;
     tx_empty_mode = TX_LOW;
@@ -1018,6 +1025,19 @@
     ahb_write(ADDR_MEMBER_ENABLE, ~32'(MEMBER_ENABLE_RESET));
     ahb_check(ADDR_MEMBER_ENABLE, 0, "MEMBER_ENABLE after ones at and above MEMBERS alone");
 
+    // eight class enables, left at 0 for the core reset below
+    check_read_write(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, "BP_CLASS_ENABLE");
+    check_read_write(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, "BP_CLASS_ENABLE written again");
+    ahb_write(ADDR_BP_CLASS_ENABLE, 32'hFFFF_FFFF);
+    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h0000_00FF, "BP_CLASS_ENABLE after a write of ones");
+    ahb_write(ADDR_BP_CLASS_ENABLE, 32'hFFFF_FF00);
+    ahb_check(ADDR_BP_CLASS_ENABLE, 0, "BP_CLASS_ENABLE after ones in bits [31:8] alone");
+
+    // word 24 of the queue regions is not the control word
+    ahb_write(ADDR_QUANTUM + 12'(4 * 24), 32'h0000_FFFF);
+    ahb_write(ADDR_LIMIT   + 12'(4 * 24), 32'h0000_1FFF);
+    ahb_check(ADDR_BP_CLASS_ENABLE, 0, "BP_CLASS_ENABLE after QUANTUM[24] and LIMIT[24] were written");
+
     // read-only registers ignore writes
     for (int q = 0; q < QUEUES; q++)
       ahb_write(ADDR_PENDING + 12'(4 * q), random32());
@@ -1065,8 +1085,13 @@
       ahb_expect_error(1'b1, ADDR_QUANTUM + 12'(4 * 1 + offset), 3'd2, "misaligned");
       ahb_expect_error(1'b0, ADDR_STATUS + 12'(offset), 3'd2, "misaligned");
     end
+    for (int size = 0; size < 8; size++)
+      if (size != 2)
+        ahb_expect_error(1'b1, ADDR_BP_CLASS_ENABLE, 3'(size), "wrong size");
+    ahb_expect_error(1'b1, ADDR_BP_CLASS_ENABLE + 12'd2, 3'd2, "misaligned");
     ahb_check(ADDR_QUANTUM + 12'(4 * 1), 32'h0000_4321, "QUANTUM[1] after wrong-size and misaligned writes");
     ahb_check(ADDR_MEMBER_ENABLE, 0, "MEMBER_ENABLE after wrong-size writes");
+    ahb_check(ADDR_BP_CLASS_ENABLE, 0, "BP_CLASS_ENABLE after wrong-size and misaligned writes");
 
     // IDLE and BUSY answered at once with OKAY
     for (int kind = 0; kind < 2; kind++) begin
@@ -1085,6 +1110,7 @@
     ahb_check(ADDR_QUANTUM, quantum_mirror[0], "QUANTUM[0] after IDLE and BUSY");
 
     // writes to the other regions left the same word indices alone
+    ahb_check(ADDR_BP_CLASS_ENABLE, 0, "BP_CLASS_ENABLE after the read-only and unmapped writes");
     for (int q = 0; q < QUEUES; q++) begin
       ahb_check(ADDR_QUANTUM + 12'(4 * q), quantum_mirror[q], $sformatf("QUANTUM[%0d] after the other regions were written", q));
       ahb_check(ADDR_LIMIT   + 12'(4 * q), limit_mirror[q],   $sformatf("LIMIT[%0d] after the other regions were written", q));
@@ -1272,6 +1298,7 @@
     tx_latency_high = 20;
     ahb_write(ADDR_QUANTUM + 12'(4 * 7), 32'h1234);
     ahb_write(ADDR_LIMIT   + 12'(4 * 9), 300);
+    ahb_write(ADDR_BP_CLASS_ENABLE, 32'h96);
     enq_rate = 3500;
     enq_mode = ENQ_RANDOM;
     wait_cycles(1500);
@@ -1314,6 +1341,7 @@
     ahb_check(ADDR_LIMIT + 12'(4 * 9), 301, "LIMIT[9] written in the first cycle after the fabric reset");
     limit_mirror[9] = 301;
     ahb_check(ADDR_QUANTUM + 12'(4 * 7), 32'h1234, "QUANTUM[7] kept through the fabric reset");
+    ahb_check(ADDR_BP_CLASS_ENABLE, 32'h96, "BP_CLASS_ENABLE kept through the fabric reset");
 
     // one-cycle fabric resets at every point of a read, each followed by a
     // read of another register in the first cycle after it
@@ -1345,6 +1373,7 @@
     enq_queue_high = RESET_MEMBER * 8 + 7;
     refusals = refused_queue;
     ahb_write(ADDR_MEMBER_ENABLE, 0);
+    ahb_write(ADDR_BP_CLASS_ENABLE, 0);
     wait_cycles(200);
     if (refused_queue == refusals)
       fail($sformatf("no enqueue to member %0d refused with every member disabled", RESET_MEMBER));
@@ -1414,6 +1443,7 @@
     ahb_check(ADDR_MEMBERS, MEMBERS, "MEMBERS after the core reset");
     ahb_check(ADDR_QUANTUM + 12'(4 * 7), 27648, "QUANTUM[7] after the core reset");
     ahb_check(ADDR_LIMIT   + 12'(4 * 9), 512,   "LIMIT[9] after the core reset");
+    ahb_check(ADDR_BP_CLASS_ENABLE, 32'hFF, "BP_CLASS_ENABLE after the core reset");
     wait_cycles(1500);
 
     // TAP reset in mid-traffic, IDCODE read in the first scan after it
@@ -1440,6 +1470,8 @@
     logic [24:0] result;
     longint      start;
     logic [31:0] value;
+    logic        unused;
+    logic [63:0] shifted;
 
     watchdog_cycles = 120000;
     start_run();
@@ -1525,6 +1557,33 @@
     enq_mode = ENQ_OFF;
     drain(3000, 1'b1);
     wait_transmit_idle(500);
+    check_counters(1'b1, 1'b1);
+
+    // A start request raised while the core is held in reset is not taken,
+    // and it is no new rising edge when the reset ends six cycles later,
+    // ten cycles before the request falls.
+    tap_load_ir(IR_MBIST_START);
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    tap_shift(1, 64'd1, shifted);
+    @(negedge clk);
+    rst_n = 1'b0;
+    tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+    repeat (6) @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_ready();
+    wait_cycles(40);
+    check_status(credits_enabled, "after a BIST start in a core reset");
+    tap_read_status(status);
+    if (status !== 25'd0)
+      fail($sformatf("MBIST_STATUS %07h after a BIST start in a core reset, expected zero", status));
+    enq_mode = ENQ_RANDOM;
+    wait_cycles(500);
+    enq_mode = ENQ_OFF;
+    drain(3000, 1'b1);
+    wait_transmit_idle(500);
     check_counters(1'b1, 1'b1);
 
     note($sformatf("tdo_en checked at %0d TCK edges, %0d of them in Shift-IR or Shift-DR",
