--- a/rtl/boarfish_voq.sv
+++ b/rtl/boarfish_voq.sv
@@ -76,6 +76,7 @@
   logic [QUEUES-1:0]   xoff;
   logic [128*16-1:0]   quantum_flat;
   logic [128*13-1:0]   limit_flat;
+  logic [15:0]         member_enable;
   logic [128*13-1:0]   pending_flat;
   logic [63:0]         class_weight_flat;
   logic [7:0]          credit_limit;
@@ -158,6 +159,7 @@
     .lookup_pending    (lookup_pending),
     .engine_hold       (engine_hold),
     .limit_flat        (limit_flat),
+    .member_enable     (member_enable),
     .inject_bit_a      (inject_bit_a),
     .inject_bit_b      (inject_bit_b),
     .inject_flip_a     (inject_flip_a),
@@ -244,6 +246,7 @@
     .core_in_reset     (core_in_reset),
     .quantum_flat      (quantum_flat),
     .limit_flat        (limit_flat),
+    .member_enable     (member_enable),
     .class_weight_flat (class_weight_flat),
     .credit_limit      (credit_limit),
     .bp_tick           (bp_tick),
--- a/rtl/voq_enqueue.sv
+++ b/rtl/voq_enqueue.sv
@@ -13,6 +13,7 @@
   input  logic [31:0]       candidate_descriptor,
   input  logic [12:0]       lookup_pending,
   input  logic [128*13-1:0] limit_flat,
+  input  logic [15:0]       member_enable,
   input  logic [12:0]       free_count,
   input  logic [11:0]       allocate_index,
   output logic              accept,
@@ -48,6 +49,7 @@
 
   logic [12:0] limit;
   logic        member_out_of_range;
+  logic        member_disabled;
   logic        at_limit;
   logic        no_free;
   logic [38:0] codeword;
@@ -61,11 +63,12 @@
 
   assign limit = limit_flat[13 * candidate_queue +: 13];
   assign member_out_of_range = ({1'b0, candidate_queue[6:3]} >= 5'(MEMBERS));
+  assign member_disabled = !member_enable[candidate_queue[6:3]];
   assign at_limit = (lookup_pending >= limit);
   assign no_free = (free_count == 13'd0);
 
   always_comb begin
-    if (member_out_of_range) begin
+    if (member_out_of_range || member_disabled) begin
       refuse_reason = REASON_QUEUE;
     end else if (at_limit) begin
       refuse_reason = REASON_LIMIT;
--- a/rtl/voq_queue_engine.sv
+++ b/rtl/voq_queue_engine.sv
@@ -34,6 +34,7 @@
   output logic              engine_hold,
 
   input  logic [128*13-1:0] limit_flat,
+  input  logic [15:0]       member_enable,
   input  logic [5:0]        inject_bit_a,
   input  logic [5:0]        inject_bit_b,
   input  logic              inject_flip_a,
@@ -288,6 +289,7 @@
     .candidate_descriptor (candidate[31:0]),
     .lookup_pending       (lookup_pending),
     .limit_flat           (limit_flat),
+    .member_enable        (member_enable),
     .free_count           (free_count),
     .allocate_index       (allocate_index),
     .accept               (accept),
--- a/rtl/voq_registers.sv
+++ b/rtl/voq_registers.sv
@@ -22,6 +22,7 @@
   output logic [128*16-1:0]    quantum_flat,
   output logic [128*13-1:0]    limit_flat,
   output logic [63:0]          class_weight_flat,
+  output logic [15:0]          member_enable,
   output logic [7:0]           credit_limit,
   output logic [15:0]          bp_tick,
   output logic [5:0]           inject_bit_a,
@@ -68,6 +69,7 @@
   localparam logic [6:0] INDEX_OUTSTANDING  = 7'd12;
   localparam logic [6:0] INDEX_INJECT       = 7'd13;
   localparam logic [6:0] INDEX_MEMBERS      = 7'd14;
+  localparam logic [6:0] INDEX_MEMBER_ENABLE = 7'd15;
 
   localparam logic [15:0] QUANTUM_RESET = 16'd27648;
   localparam logic [12:0] LIMIT_RESET   = 13'd512;
@@ -299,6 +301,22 @@
     end
   end
 
+  // Admission of each member's queues. Members at and above the member
+  // count have no bit, so they read 0 and ignore writes.
+  for (genvar member = 0; member < 16; member++) begin : g_member_enable
+    if (member < MEMBERS) begin : g_present
+      always_ff @(posedge clk) begin
+        if (core_reset) begin
+          member_enable[member] <= 1'b1;
+        end else if (control_write && index == INDEX_MEMBER_ENABLE) begin
+          member_enable[member] <= core_wdata[member];
+        end
+      end
+    end else begin : g_absent
+      assign member_enable[member] = 1'b0;
+    end
+  end
+
   // A write in the cycle of a use wins, so a new request is never lost
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -371,6 +389,7 @@
         INDEX_INJECT:       control_value = {7'd0, inject_link, 6'd0, inject_flip_b, inject_flip_a,
                           2'd0, inject_bit_b, 2'd0, inject_bit_a};
         INDEX_MEMBERS:      control_value = 32'(MEMBERS);
+        INDEX_MEMBER_ENABLE: control_value = {16'd0, member_enable};
         default:            control_value = 32'd0;
       endcase
     end
