--- a/rtl/boarfish_voq.sv
+++ b/rtl/boarfish_voq.sv
@@ -81,6 +81,7 @@ module boarfish_voq #(
   logic [63:0]         class_weight_flat;
   logic [7:0]          credit_limit;
   logic [15:0]         bp_tick;
+  logic [7:0]          bp_class_enable;
   logic [8:0]          outstanding;
   logic                credits_enabled;
   logic                credit_error;
@@ -218,12 +219,13 @@ module boarfish_voq #(
   voq_backpressure #(
     .MEMBERS (MEMBERS)
   ) u_backpressure (
-    .clk        (clk),
-    .core_reset (core_reset),
-    .bp_valid   (bp_valid),
-    .bp_data    (bp_data),
-    .bp_tick    (bp_tick),
-    .xoff       (xoff)
+    .clk          (clk),
+    .core_reset   (core_reset),
+    .bp_valid     (bp_valid),
+    .bp_data      (bp_data),
+    .bp_tick      (bp_tick),
+    .class_enable (bp_class_enable),
+    .xoff         (xoff)
   );
 
   // ================================================================
@@ -250,6 +252,7 @@ module boarfish_voq #(
     .class_weight_flat (class_weight_flat),
     .credit_limit      (credit_limit),
     .bp_tick           (bp_tick),
+    .bp_class_enable   (bp_class_enable),
     .inject_bit_a      (inject_bit_a),
     .inject_bit_b      (inject_bit_b),
     .inject_flip_a     (inject_flip_a),
--- a/rtl/voq_backpressure.sv
+++ b/rtl/voq_backpressure.sv
@@ -13,6 +13,7 @@ module voq_backpressure #(
   input  logic [31:0]            bp_data,
 
   input  logic [15:0]            bp_tick,
+  input  logic [7:0]             class_enable,
 
   output logic [MEMBERS*8-1:0]   xoff
 );
@@ -41,9 +42,11 @@ module voq_backpressure #(
     end
   end
 
+  // A disabled class takes XON alone. Its XOFF addresses no queue, so
+  // it neither sets a flag nor reloads a refresh timer.
   always_ff @(posedge clk) begin
     message_member <= bp_data[3:0];
-    message_select <= bp_data[11:4];
+    message_select <= bp_data[11:4] & (class_enable | ~bp_data[19:12]);
     message_state <= bp_data[19:12];
   end
 
--- a/rtl/voq_registers.sv
+++ b/rtl/voq_registers.sv
@@ -25,6 +25,7 @@ module voq_registers #(
   output logic [15:0]          member_enable,
   output logic [7:0]           credit_limit,
   output logic [15:0]          bp_tick,
+  output logic [7:0]           bp_class_enable,
   output logic [5:0]           inject_bit_a,
   output logic [5:0]           inject_bit_b,
   output logic                 inject_flip_a,
@@ -70,6 +71,7 @@ module voq_registers #(
   localparam logic [6:0] INDEX_INJECT       = 7'd13;
   localparam logic [6:0] INDEX_MEMBERS      = 7'd14;
   localparam logic [6:0] INDEX_MEMBER_ENABLE = 7'd15;
+  localparam logic [6:0] INDEX_BP_CLASS_ENABLE = 7'd24;
 
   localparam logic [15:0] QUANTUM_RESET = 16'd27648;
   localparam logic [12:0] LIMIT_RESET   = 13'd512;
@@ -317,6 +319,14 @@ module voq_registers #(
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      bp_class_enable <= 8'hFF;
+    end else if (control_write && index == INDEX_BP_CLASS_ENABLE) begin
+      bp_class_enable <= core_wdata[7:0];
+    end
+  end
+
   // A write in the cycle of a use wins, so a new request is never lost
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -390,6 +400,7 @@ module voq_registers #(
                           2'd0, inject_bit_b, 2'd0, inject_bit_a};
         INDEX_MEMBERS:      control_value = 32'(MEMBERS);
         INDEX_MEMBER_ENABLE: control_value = {16'd0, member_enable};
+        INDEX_BP_CLASS_ENABLE: control_value = {24'd0, bp_class_enable};
         default:            control_value = 32'd0;
       endcase
     end
--- a/rtl/voq_tap.sv
+++ b/rtl/voq_tap.sv
@@ -24,7 +24,7 @@ module voq_tap #(
   localparam logic [3:0]  INSTRUCTION_MBIST_START  = 4'b1000;
   localparam logic [3:0]  INSTRUCTION_MBIST_STATUS = 4'b1001;
   localparam logic [3:0]  INSTRUCTION_CAPTURE      = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE             = 32'h1B0A6001;
+  localparam logic [31:0] IDCODE_VALUE             = 32'h2B0A6001;
 
   localparam int STATUS_BITS = 2 * MACROS + 1;
 
