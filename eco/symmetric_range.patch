Release 2.1 sources against release 2.0 (f9fb761ccb6812804e6d1522d76f4ba645a87015), written by make eco-patch
diff --git a/rtl/each_cmd.sv b/rtl/each_cmd.sv
index 0874c31..e588cb8 100644
--- a/rtl/each_cmd.sv
+++ b/rtl/each_cmd.sv
@@ -37,7 +37,8 @@ module each_cmd
   output logic        finger_event_ready,
   input  event_t      finger_event,
 
-  input  logic        symbol_clipped
+  input  logic        symbol_clipped,
+  output logic        symmetric
 );
 
   // attempt queue
@@ -122,7 +123,8 @@ module each_cmd
     .own_ready      (own_ready),
     .own_kind       (own_kind),
     .own_tag        (own_tag),
-    .own_code       (own_code)
+    .own_code       (own_code),
+    .symmetric      (symmetric)
   );
 
   // reports out
diff --git a/rtl/each_cmd_parser.sv b/rtl/each_cmd_parser.sv
index 19022bc..645a1e7 100644
--- a/rtl/each_cmd_parser.sv
+++ b/rtl/each_cmd_parser.sv
@@ -25,10 +25,13 @@ module each_cmd_parser
   input  logic        own_ready,
   output logic [3:0]  own_kind,
   output logic [7:0]  own_tag,
-  output logic [7:0]  own_code
+  output logic [7:0]  own_code,
+
+  output logic        symmetric
 );
 
   typedef struct packed {
+    logic        symmetric;
     logic [7:0]  factor;
     logic [3:0]  noise_shift;
     logic [7:0]  hdr_walsh;
@@ -41,6 +44,7 @@ module each_cmd_parser
   } settings_t;
 
   localparam settings_t SETTINGS_RESET = '{
+    symmetric:    1'b0,
     factor:       8'h30,
     noise_shift:  4'd2,
     hdr_walsh:    8'd1,
@@ -127,6 +131,7 @@ module each_cmd_parser
       end
       7'd3: begin
         shadow_next.scale = cmd_word[4:0];
+        shadow_next.symmetric = cmd_word[8];
       end
       default: begin
         word_bad = 1'b1;
@@ -314,6 +319,9 @@ module each_cmd_parser
     end
   end
 
+  // the soft-symbol range applies to the decoder at once, not per attempt
+  assign symmetric = settings.symmetric;
+
   // time load and attempt words
   logic fields;
   logic [6:0] field_load;
diff --git a/rtl/each_finger.sv b/rtl/each_finger.sv
index cef322f..93ca07b 100644
--- a/rtl/each_finger.sv
+++ b/rtl/each_finger.sv
@@ -37,7 +37,8 @@ module each_finger
   output logic             sym_header,
   output logic             sym_last,
 
-  output logic             symbol_clipped
+  output logic             symbol_clipped,
+  input  logic             symmetric
 );
 
   typedef enum logic [2:0] {
@@ -832,6 +833,7 @@ module each_finger
     .symbol_first  (accumulate_flags[1]),
     .symbol_last   (accumulate_flags[0]),
     .scale         (scale),
+    .symmetric     (symmetric),
     .reserve       (go && chip_last),
     .room          (room),
     .idle          (combine_idle),
diff --git a/rtl/each_finger_combine.sv b/rtl/each_finger_combine.sv
index 6004526..36aacbe 100644
--- a/rtl/each_finger_combine.sv
+++ b/rtl/each_finger_combine.sv
@@ -16,6 +16,7 @@ module each_finger_combine #(
   input  logic               symbol_first,
   input  logic               symbol_last,
   input  logic [4:0]         scale,
+  input  logic               symmetric,
 
   input  logic               reserve,
   output logic               room,
@@ -252,15 +253,17 @@ module each_finger_combine #(
 
   // shift and saturate
   logic signed [38:0] shifted;
+  logic signed [38:0] lowest;
   logic [7:0]         symbol;
 
   assign shifted = rounded >>> scale;
+  assign lowest = symmetric ? -39'sd127 : -39'sd128;
 
   always_comb begin
     if (shifted > 39'sd127) begin
       symbol = 8'h7f;
-    end else if (shifted < -39'sd128) begin
-      symbol = 8'h80;
+    end else if (shifted < lowest) begin
+      symbol = lowest[7:0];
     end else begin
       symbol = shifted[7:0];
     end
@@ -286,7 +289,7 @@ module each_finger_combine #(
     if (!rst_n) begin
       clipped <= 1'b0;
     end else begin
-      clipped <= push && (shifted > 39'sd127 || shifted < -39'sd128);
+      clipped <= push && (shifted > 39'sd127 || shifted < lowest);
     end
   end
 
diff --git a/rtl/revelstoke_each.sv b/rtl/revelstoke_each.sv
index ec57477..3e59424 100644
--- a/rtl/revelstoke_each.sv
+++ b/rtl/revelstoke_each.sv
@@ -114,6 +114,7 @@ module revelstoke_each
   logic        finger_event_ready;
   event_t      finger_event;
   logic        symbol_clipped;
+  logic        symmetric;
 
   each_cmd u_cmd (
     .clk                (clk_core),
@@ -145,7 +146,8 @@ module revelstoke_each
     .finger_event_valid (finger_event_valid),
     .finger_event_ready (finger_event_ready),
     .finger_event       (finger_event),
-    .symbol_clipped     (symbol_clipped)
+    .symbol_clipped     (symbol_clipped),
+    .symmetric          (symmetric)
   );
 
   // sample capture
@@ -472,7 +474,8 @@ module revelstoke_each
     .sym_first          (sym_first),
     .sym_header         (sym_header),
     .sym_last           (sym_last),
-    .symbol_clipped     (symbol_clipped)
+    .symbol_clipped     (symbol_clipped),
+    .symmetric          (symmetric)
   );
 
 endmodule
