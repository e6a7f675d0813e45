diff -ruN a/rtl/cgp_matcher.sv b/rtl/cgp_matcher.sv
--- a/rtl/cgp_matcher.sv
+++ b/rtl/cgp_matcher.sv
@@ -45,7 +45,8 @@
   output logic                     result_new,
   output logic [3:0]               result_quality,
   output logic                     result_last,
-  output logic                     result_marker
+  output logic                     result_marker,
+  output logic                     result_layer
 );
 
   localparam int N = CANDIDATES;
@@ -525,4 +526,15 @@
     end
   end
 
+  // pass of the result word, 1 for messenger
+  // written with the track, so the held last contact word keeps 0 until the messenger decision
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      result_layer <= 1'b0;
+    end else if (contact_step || messenger_step
+                 || (messenger_decision && !holding && !final_latest[LINK_BITS-1])) begin
+      result_layer <= state != CONTACT_CHAIN;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/cgp_rotate.sv b/rtl/cgp_rotate.sv
--- a/rtl/cgp_rotate.sv
+++ b/rtl/cgp_rotate.sv
@@ -12,6 +12,7 @@
   input  logic [3:0]  point_quality,
   input  logic        point_last,
   input  logic        point_marker,
+  input  logic        point_layer,
   input  logic [9:0]  point_wear,
 
   input  logic [15:0] sine,
@@ -102,7 +103,7 @@
       partial_quality <= point_marker ? 4'd0 : point_quality;
       partial_last <= point_marker | point_last;
       partial_wear <= point_wear;
-      partial_worn <= point_wear > entry_limit;
+      partial_worn <= ~point_layer & (point_wear > entry_limit);
     end
   end
 
diff -ruN a/rtl/cgp_triangulate.sv b/rtl/cgp_triangulate.sv
--- a/rtl/cgp_triangulate.sv
+++ b/rtl/cgp_triangulate.sv
@@ -15,6 +15,7 @@
   input  logic [3:0]  result_quality,
   input  logic        result_last,
   input  logic        result_marker,
+  input  logic        result_layer,
 
   output logic        cal0_mem_enable,
   output logic        cal0_mem_write,
@@ -58,6 +59,7 @@
   output logic [3:0]  point_quality,
   output logic        point_last,
   output logic        point_marker,
+  output logic        point_layer,
   output logic [9:0]  point_wear,
 
   output logic        update_valid,
@@ -589,6 +591,22 @@
 
   assign wear = wear_third[11:10] != 2'd0 ? 10'h3ff : wear_third[9:0];
 
+  // matcher pass beside the point, 1 for messenger
+  logic                     request_layer;
+  logic [DIVIDE_STAGES+6:0] layer_pipe;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_layer <= 1'b0;
+      layer_pipe <= '0;
+    end else begin
+      if (accept) begin
+        request_layer <= result_layer;
+      end
+      layer_pipe <= {layer_pipe[DIVIDE_STAGES+5:0], request_layer};
+    end
+  end
+
   // point and track update
   logic        keep_quality;
 
@@ -605,6 +623,7 @@
       point_quality <= '0;
       point_last <= 1'b0;
       point_marker <= 1'b0;
+      point_layer <= 1'b0;
       point_wear <= '0;
       update_valid <= 1'b0;
       update_position <= '0;
@@ -619,6 +638,7 @@
       point_quality <= keep_quality ? product_info.quality : 4'd0;
       point_last <= product_info.last;
       point_marker <= product_info.marker;
+      point_layer <= layer_pipe[DIVIDE_STAGES+6];
       point_wear <= keep_quality ? wear : 10'd0;
       update_valid <= product_valid & keep_quality;
       update_position <= product_info.position;
diff -ruN a/rtl/pantin_cgp.sv b/rtl/pantin_cgp.sv
--- a/rtl/pantin_cgp.sv
+++ b/rtl/pantin_cgp.sv
@@ -474,6 +474,7 @@
   logic [3:0]               result_quality;
   logic                     result_last;
   logic                     result_marker;
+  logic                     result_layer;
 
   cgp_pair_select u_pair_select (
     .clk              (clk),
@@ -556,7 +557,8 @@
     .result_new         (result_new),
     .result_quality     (result_quality),
     .result_last        (result_last),
-    .result_marker      (result_marker)
+    .result_marker      (result_marker),
+    .result_layer       (result_layer)
   );
 
   // tracks, triangulation and rotation
@@ -575,6 +577,7 @@
   logic [3:0]               point_quality;
   logic                     point_last;
   logic                     point_marker;
+  logic                     point_layer;
   logic [9:0]               point_wear;
   logic                     word_valid;
   logic [63:0]              word;
@@ -619,6 +622,7 @@
     .result_quality      (result_quality),
     .result_last         (result_last),
     .result_marker       (result_marker),
+    .result_layer        (result_layer),
     .cal0_mem_enable     (cal0_enable),
     .cal0_mem_write      (cal0_write),
     .cal0_mem_address    (cal0_address),
@@ -655,6 +659,7 @@
     .point_quality       (point_quality),
     .point_last          (point_last),
     .point_marker        (point_marker),
+    .point_layer         (point_layer),
     .point_wear          (point_wear),
     .update_valid        (update_valid),
     .update_new          (update_new),
@@ -677,6 +682,7 @@
     .point_quality (point_quality),
     .point_last    (point_last),
     .point_marker  (point_marker),
+    .point_layer   (point_layer),
     .point_wear    (point_wear),
     .sine          (sine),
     .cosine        (cosine),
