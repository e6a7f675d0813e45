diff -ruN a/rtl/cgp_line_rx.sv b/rtl/cgp_line_rx.sv
--- a/rtl/cgp_line_rx.sv
+++ b/rtl/cgp_line_rx.sv
@@ -1,6 +1,7 @@
 module cgp_line_rx (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        ready_rst_n,
 
   // tdata[15:10] and [31:26] are padding
   /* verilator lint_off UNUSEDSIGNAL */
@@ -33,9 +34,9 @@
   logic bad_end;
   logic old_line_lost;
 
-  // the synchronized core reset comes from a flop, and following it lets a beat in
-  // the first cycle after release be taken
-  assign tready = rst_n;
+  // ready_rst_n is a reset copy of its own, released with rst_n, so the port comes straight
+  // from a flop and a beat in the first cycle after release is taken
+  assign tready = ready_rst_n;
 
   // framing
   assign in_line_beat  = tvalid && !tuser && in_line;
diff -ruN a/rtl/cgp_matcher.sv b/rtl/cgp_matcher.sv
--- a/rtl/cgp_matcher.sv
+++ b/rtl/cgp_matcher.sv
@@ -3,6 +3,8 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     score_rst_n,
+  input  logic [1:0]               row_rst_n,
   input  logic                     scan_en,
 
   input  logic                     pair_valid,
@@ -58,13 +60,16 @@
   // flushed if the contact chain has more than one pair
   // a column enters every FOLD cycles, so cell (i, j) is worked FOLD * j + i cycles after
   // its stream's start, and the rows of one score unit are never worked in the same cycle
+  // a cell's total is in its row register SCORE_DEPTH cycles after the cell is fed: five
+  // score unit stages and the row itself
   localparam int F = MATCHER_FOLD;
   localparam int UNITS = (N + F - 1) / F;
   localparam int SWEEP = F * (N - 1) + N - 1;
+  localparam int SCORE_DEPTH = 6;
   localparam int CONTACT_FEED = 2;
-  localparam int CONTACT_DECISION = CONTACT_FEED + SWEEP + 5;
+  localparam int CONTACT_DECISION = CONTACT_FEED + SWEEP + SCORE_DEPTH;
   localparam int MESSENGER_FEED = CONTACT_FEED + SWEEP + 3;
-  localparam int MESSENGER_DECISION = MESSENGER_FEED + SWEEP + 5;
+  localparam int MESSENGER_DECISION = MESSENGER_FEED + SWEEP + SCORE_DEPTH;
   localparam int LAYER_SWITCH = MESSENGER_FEED - 2;
   localparam int TIMER_BITS = $clog2(MESSENGER_DECISION + 1);
 
@@ -252,8 +257,7 @@
 
   logic [N-1:0]       score_valid;
   logic               score_first [UNITS];
-  logic signed [17:0] score_base [UNITS];
-  logic [15:0]        score_penalty [UNITS];
+  logic signed [17:0] score [UNITS];
   logic               score_near [UNITS];
   logic [2:0]         score_track [UNITS];
   logic               score_new [UNITS];
@@ -278,7 +282,7 @@
       .ROWS (ROWS)
     ) u_score (
       .clk                (gated_clk),
-      .rst_n              (rst_n),
+      .rst_n              (score_rst_n),
       .flush              (flush),
       .column_valid       (cell_valid[FIRST +: ROWS]),
       .column_first       (cell_first[FIRST +: ROWS]),
@@ -301,8 +305,7 @@
       .reach1             (active_reach1),
       .score_valid        (score_valid[FIRST +: ROWS]),
       .score_first        (score_first[k]),
-      .score_base         (score_base[k]),
-      .score_penalty      (score_penalty[k]),
+      .score              (score[k]),
       .score_near         (score_near[k]),
       .score_track        (score_track[k]),
       .score_new          (score_new[k])
@@ -314,12 +317,11 @@
       .ROW (i)
     ) u_row (
       .clk                   (clk),
-      .rst_n                 (rst_n),
+      .rst_n                 (row_rst_n[2 * i / N]),
       .scan_en               (scan_en),
       .score_valid           (score_valid[i]),
       .score_first           (score_first[i/F]),
-      .score_base            (score_base[i/F]),
-      .score_penalty         (score_penalty[i/F]),
+      .score                 (score[i/F]),
       .score_near            (score_near[i/F]),
       .score_track           (score_track[i/F]),
       .score_new             (score_new[i/F]),
diff -ruN a/rtl/cgp_matcher_row.sv b/rtl/cgp_matcher_row.sv
--- a/rtl/cgp_matcher_row.sv
+++ b/rtl/cgp_matcher_row.sv
@@ -11,8 +11,7 @@
 
   input  logic                  score_valid,
   input  logic                  score_first,
-  input  logic signed [17:0]    score_base,
-  input  logic [15:0]           score_penalty,
+  input  logic signed [17:0]    score,
   input  logic                  score_near,
   input  logic [2:0]            score_track,
   input  logic                  score_new,
@@ -55,7 +54,6 @@
   logic [INDEX_BITS-1:0] column;
   logic signed [17:0]    left_total;
   logic [LINK_BITS-1:0]  left_latest;
-  logic signed [17:0]    score;
   logic signed [17:0]    up;
   logic signed [17:0]    left;
   logic signed [17:0]    diagonal;
@@ -68,10 +66,10 @@
     left_total = score_first ? '0 : total;
     left_latest = score_first ? '0 : latest;
 
-    score = score_base - $signed({2'b00, score_penalty});
     up = upper_total - $signed({8'd0, occlusion});
-    left = left_total - $signed({8'd0, occlusion});
-    diagonal = upper_previous_total + score_base - $signed({2'b00, score_penalty});
+    // the first column's left total is zero, so the select moves behind the subtraction
+    left = score_first ? -$signed({8'd0, occlusion}) : total - $signed({8'd0, occlusion});
+    diagonal = upper_previous_total + score;
 
     allowed = score_near && score > 0 && !row_used && !column_used[column];
     take = allowed && diagonal >= up && diagonal >= left;
diff -ruN a/rtl/cgp_matcher_score.sv b/rtl/cgp_matcher_score.sv
--- a/rtl/cgp_matcher_score.sv
+++ b/rtl/cgp_matcher_score.sv
@@ -29,8 +29,7 @@
 
   output logic [ROWS-1:0]    score_valid,
   output logic               score_first,
-  output logic signed [17:0] score_base,
-  output logic [15:0]        score_penalty,
+  output logic signed [17:0] score,
   output logic               score_near,
   output logic [2:0]         score_track,
   output logic               score_new
@@ -197,23 +196,52 @@
   end
 
   // stage 3: disparity penalty
+  logic [ROWS-1:0]    weighted_valid;
+  logic               weighted_first;
+  logic signed [17:0] weighted_base;
+  logic [15:0]        weighted_penalty;
+  logic               weighted_near;
+  logic [2:0]         weighted_track;
+  logic               weighted_new;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      weighted_valid <= '0;
+      weighted_first <= 1'b0;
+      weighted_base <= '0;
+      weighted_penalty <= '0;
+      weighted_near <= 1'b0;
+      weighted_track <= '0;
+      weighted_new <= 1'b0;
+    end else begin
+      weighted_valid <= chosen_valid & ~{ROWS{flush}};
+      weighted_first <= chosen_first;
+      weighted_base <= chosen_base;
+      weighted_penalty <= 16'(({8'd0, chosen_distance} * {12'd0, disparity_weight}) >> 4);
+      weighted_near <= chosen_near;
+      weighted_track <= chosen_track;
+      weighted_new <= chosen_new;
+    end
+  end
+
+  // stage 4: cell score
+  // the penalty is taken off here, so that the row's add-compare-select loop has a single
+  // addend and the cell's score arrives one anti-diagonal ahead of its use
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       score_valid <= 1'b0;
       score_first <= 1'b0;
-      score_base <= '0;
-      score_penalty <= '0;
+      score <= '0;
       score_near <= 1'b0;
       score_track <= '0;
       score_new <= 1'b0;
     end else begin
-      score_valid <= chosen_valid & ~{ROWS{flush}};
-      score_first <= chosen_first;
-      score_base <= chosen_base;
-      score_penalty <= 16'(({8'd0, chosen_distance} * {12'd0, disparity_weight}) >> 4);
-      score_near <= chosen_near;
-      score_track <= chosen_track;
-      score_new <= chosen_new;
+      score_valid <= weighted_valid & ~{ROWS{flush}};
+      score_first <= weighted_first;
+      score <= weighted_base - $signed({2'b00, weighted_penalty});
+      score_near <= weighted_near;
+      score_track <= weighted_track;
+      score_new <= weighted_new;
     end
   end
 
diff -ruN a/rtl/cgp_out_queue.sv b/rtl/cgp_out_queue.sv
--- a/rtl/cgp_out_queue.sv
+++ b/rtl/cgp_out_queue.sv
@@ -1,6 +1,7 @@
 module cgp_out_queue (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        word_valid,
   input  logic [63:0] word,
@@ -108,23 +109,41 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pts_tvalid  <= 1'b0;
-      pts_tdata   <= '0;
       spare_valid <= 1'b0;
     end else if (!pts_tvalid || pop) begin
       pts_tvalid  <= spare_valid || push;
       spare_valid <= spare_valid && push;
-      if (spare_valid) begin
-        pts_tdata <= spare_data;
-      end else if (push) begin
-        pts_tdata <= push_data;
-      end
     end else if (push) begin
       spare_valid <= 1'b1;
     end
   end
 
+  // the port word is clocked through a gate so that pts_tready reaches one enable pin
+  // instead of the 64 data registers
+  logic head_load;
+  logic head_clk;
+
+  assign head_load = (!pts_tvalid || pop) && (spare_valid || push);
+
+  cgp_clock_gate u_head_gate (
+    .clk       (clk),
+    .enable    (head_load),
+    .scan_en   (scan_en),
+    .gated_clk (head_clk)
+  );
+
+  always_ff @(posedge head_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pts_tdata <= '0;
+    end else begin
+      pts_tdata <= spare_valid ? spare_data : push_data;
+    end
+  end
+
+  // writing the spare while the head is popped does no harm, because spare_valid stays low,
+  // and it keeps pts_tready off these enables
   always_ff @(posedge clk) begin
-    if (push && (spare_valid || (pts_tvalid && !pop))) begin
+    if (push && (spare_valid || pts_tvalid)) begin
       spare_data <= push_data;
     end
   end
diff -ruN a/rtl/cgp_pair_select.sv b/rtl/cgp_pair_select.sv
--- a/rtl/cgp_pair_select.sv
+++ b/rtl/cgp_pair_select.sv
@@ -3,6 +3,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic [1:0]               camera_rst_n,
   input  logic                     scan_en,
 
   input  logic                     line_first0,
@@ -255,16 +256,16 @@
       .gated_clk (newest_clk[c])
     );
 
-    always_ff @(posedge oldest_clk[c] or negedge rst_n) begin
-      if (!rst_n) begin
+    always_ff @(posedge oldest_clk[c] or negedge camera_rst_n[c]) begin
+      if (!camera_rst_n[c]) begin
         first_entry <= '0;
       end else begin
         first_entry <= (held[c] == 2'd2) ? second_entry : arriving[c];
       end
     end
 
-    always_ff @(posedge newest_clk[c] or negedge rst_n) begin
-      if (!rst_n) begin
+    always_ff @(posedge newest_clk[c] or negedge camera_rst_n[c]) begin
+      if (!camera_rst_n[c]) begin
         second_entry <= '0;
       end else begin
         second_entry <= arriving[c];
diff -ruN a/rtl/cgp_peak_detect.sv b/rtl/cgp_peak_detect.sv
--- a/rtl/cgp_peak_detect.sv
+++ b/rtl/cgp_peak_detect.sv
@@ -3,6 +3,7 @@
 (
   input  logic                       clk,
   input  logic                       rst_n,
+  input  logic                       list_rst_n,
   input  logic                       scan_en,
 
   input  logic                       response_valid,
@@ -788,8 +789,8 @@
     .gated_clk (list_clk)
   );
 
-  always_ff @(posedge list_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge list_clk or negedge list_rst_n) begin
+    if (!list_rst_n) begin
       entry_count <= '0;
       for (int i = 0; i < N; i++) begin
         entry_position[i]  <= '0;
@@ -847,8 +848,8 @@
     .gated_clk (done_clk)
   );
 
-  always_ff @(posedge done_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge done_clk or negedge list_rst_n) begin
+    if (!list_rst_n) begin
       list_count      <= '0;
       list_positions  <= '0;
       list_amplitudes <= '0;
diff -ruN a/rtl/cgp_roll_kalman.sv b/rtl/cgp_roll_kalman.sv
--- a/rtl/cgp_roll_kalman.sv
+++ b/rtl/cgp_roll_kalman.sv
@@ -47,7 +47,11 @@
   logic gated_clk;
   logic accept;
 
-  assign accept = imu_valid & imu_ready;
+  // imu pin stage
+  // a beat is taken at the pins into imu_taken and imu_beat, and ready falls on that same
+  // edge because the sequencer only sees the beat one cycle later
+  logic        imu_taken;
+  logic [47:0] imu_beat;
 
   cgp_clock_gate u_gate (
     .clk       (clk),
@@ -56,6 +60,26 @@
     .gated_clk (gated_clk)
   );
 
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      imu_taken <= 1'b0;
+      imu_ready <= 1'b0;
+    end else begin
+      imu_taken <= imu_valid & imu_ready;
+      if (imu_valid & imu_ready) begin
+        imu_ready <= 1'b0;
+      end else if (state == FINISH || (state == IDLE && !imu_taken)) begin
+        imu_ready <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    imu_beat <= imu_data;
+  end
+
+  assign accept = imu_taken;
+
   // shared multiplier
   // the product is kept as operand * gain >>> 8 because the low bits are never used
   logic signed [23:0] operand;
@@ -228,7 +252,6 @@
     if (!rst_n) begin
       state <= IDLE;
       count <= '0;
-      imu_ready <= 1'b0;
       operand <= '0;
       gain_select <= GAIN_SCALE;
       x <= '0;
@@ -246,13 +269,11 @@
       count <= count + 4'd1;
       case (state)
         IDLE: begin
-          imu_ready <= 1'b1;
           if (accept) begin
-            imu_ready <= 1'b0;
-            operand <= 24'(signed'(imu_data[47:32]));
+            operand <= 24'(signed'(imu_beat[47:32]));
             gain_select <= GAIN_SCALE;
-            x <= 18'(signed'(imu_data[15:0]));
-            y <= 18'(signed'(imu_data[31:16]));
+            x <= 18'(signed'(imu_beat[15:0]));
+            y <= 18'(signed'(imu_beat[31:16]));
             z <= '0;
             count <= '0;
             state <= SCALE;
@@ -341,7 +362,6 @@
         FINISH: begin
           cosine <= negate ? -cosine_limited : cosine_limited;
           sine <= negate ? -sine_limited : sine_limited;
-          imu_ready <= 1'b1;
           state <= IDLE;
         end
 
diff -ruN a/rtl/cgp_triangulate.sv b/rtl/cgp_triangulate.sv
--- a/rtl/cgp_triangulate.sv
+++ b/rtl/cgp_triangulate.sv
@@ -1,6 +1,8 @@
 module cgp_triangulate (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        divide_rst_n,
+  input  logic        slope_rst_n,
   input  logic        scan_en,
 
   input  logic        result_valid,
@@ -253,7 +255,7 @@
   // reach the capture flops in the same cycle
   cgp_triangulate_slope u_slope0 (
     .clk              (gated_clk),
-    .rst_n            (rst_n),
+    .rst_n            (slope_rst_n),
     .read_start       (read_start),
     .read_row         (result_position0[15:7]),
     .read_next        (second_pending),
@@ -279,7 +281,7 @@
 
   cgp_triangulate_slope u_slope1 (
     .clk              (gated_clk),
-    .rst_n            (rst_n),
+    .rst_n            (slope_rst_n),
     .read_start       (read_start),
     .read_row         (result_position1[15:7]),
     .read_next        (second_pending),
@@ -417,8 +419,8 @@
     assign first_step = divide_step(previous_remainder, previous_divisor, dividend_bits[1]);
     assign second_step = divide_step(first_step[15:0], previous_divisor, dividend_bits[0]);
 
-    always_ff @(posedge gated_clk or negedge rst_n) begin
-      if (!rst_n) begin
+    always_ff @(posedge gated_clk or negedge divide_rst_n) begin
+      if (!divide_rst_n) begin
         valid <= 1'b0;
         info <= '0;
         invalid <= 1'b0;
@@ -439,16 +441,16 @@
 
 
     if (i == 1) begin : g_quotient_first
-      always_ff @(posedge gated_clk or negedge rst_n) begin
-        if (!rst_n) begin
+      always_ff @(posedge gated_clk or negedge divide_rst_n) begin
+        if (!divide_rst_n) begin
           quotient <= '0;
         end else begin
           quotient <= {first_step[16], second_step[16]};
         end
       end
     end else begin : g_quotient_next
-      always_ff @(posedge gated_clk or negedge rst_n) begin
-        if (!rst_n) begin
+      always_ff @(posedge gated_clk or negedge divide_rst_n) begin
+        if (!divide_rst_n) begin
           quotient <= '0;
         end else begin
           quotient <= {g_divide[i - 1].quotient, first_step[16], second_step[16]};
diff -ruN a/rtl/pantin_cgp.sv b/rtl/pantin_cgp.sv
--- a/rtl/pantin_cgp.sv
+++ b/rtl/pantin_cgp.sv
@@ -57,6 +57,159 @@
     .sync_rst_n  (core_rst_n)
   );
 
+  // local reset copies
+  // each unit, and each part of about 1,000 flops in the large ones, is reset from a copy of
+  // its own, so core_rst_n drives only these flops. the copies are released together one
+  // cycle after core_rst_n, and test mode bypasses them as it does the synchronizer.
+  logic rx0_reset_copy;
+  logic rx0_ready_reset_copy;
+  logic rx1_reset_copy;
+  logic rx1_ready_reset_copy;
+  logic ridge0_reset_copy;
+  logic ridge1_reset_copy;
+  logic peak0_reset_copy;
+  logic peak0_list_reset_copy;
+  logic peak1_reset_copy;
+  logic peak1_list_reset_copy;
+  logic history0_reset_copy;
+  logic history1_reset_copy;
+  logic pair_reset_copy;
+  logic pair_camera0_reset_copy;
+  logic pair_camera1_reset_copy;
+  logic matcher_reset_copy;
+  logic matcher_score_reset_copy;
+  logic matcher_upper_reset_copy;
+  logic matcher_lower_reset_copy;
+  logic track_reset_copy;
+  logic triangulate_reset_copy;
+  logic triangulate_divide_reset_copy;
+  logic triangulate_slope_reset_copy;
+  logic rotate_reset_copy;
+  logic kalman_reset_copy;
+  logic queue_reset_copy;
+  logic bridge_reset_copy;
+  logic regs_reset_copy;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      rx0_reset_copy <= 1'b0;
+      rx0_ready_reset_copy <= 1'b0;
+      rx1_reset_copy <= 1'b0;
+      rx1_ready_reset_copy <= 1'b0;
+      ridge0_reset_copy <= 1'b0;
+      ridge1_reset_copy <= 1'b0;
+      peak0_reset_copy <= 1'b0;
+      peak0_list_reset_copy <= 1'b0;
+      peak1_reset_copy <= 1'b0;
+      peak1_list_reset_copy <= 1'b0;
+      history0_reset_copy <= 1'b0;
+      history1_reset_copy <= 1'b0;
+      pair_reset_copy <= 1'b0;
+      pair_camera0_reset_copy <= 1'b0;
+      pair_camera1_reset_copy <= 1'b0;
+      matcher_reset_copy <= 1'b0;
+      matcher_score_reset_copy <= 1'b0;
+      matcher_upper_reset_copy <= 1'b0;
+      matcher_lower_reset_copy <= 1'b0;
+      track_reset_copy <= 1'b0;
+      triangulate_reset_copy <= 1'b0;
+      triangulate_divide_reset_copy <= 1'b0;
+      triangulate_slope_reset_copy <= 1'b0;
+      rotate_reset_copy <= 1'b0;
+      kalman_reset_copy <= 1'b0;
+      queue_reset_copy <= 1'b0;
+      bridge_reset_copy <= 1'b0;
+      regs_reset_copy <= 1'b0;
+    end else begin
+      rx0_reset_copy <= 1'b1;
+      rx0_ready_reset_copy <= 1'b1;
+      rx1_reset_copy <= 1'b1;
+      rx1_ready_reset_copy <= 1'b1;
+      ridge0_reset_copy <= 1'b1;
+      ridge1_reset_copy <= 1'b1;
+      peak0_reset_copy <= 1'b1;
+      peak0_list_reset_copy <= 1'b1;
+      peak1_reset_copy <= 1'b1;
+      peak1_list_reset_copy <= 1'b1;
+      history0_reset_copy <= 1'b1;
+      history1_reset_copy <= 1'b1;
+      pair_reset_copy <= 1'b1;
+      pair_camera0_reset_copy <= 1'b1;
+      pair_camera1_reset_copy <= 1'b1;
+      matcher_reset_copy <= 1'b1;
+      matcher_score_reset_copy <= 1'b1;
+      matcher_upper_reset_copy <= 1'b1;
+      matcher_lower_reset_copy <= 1'b1;
+      track_reset_copy <= 1'b1;
+      triangulate_reset_copy <= 1'b1;
+      triangulate_divide_reset_copy <= 1'b1;
+      triangulate_slope_reset_copy <= 1'b1;
+      rotate_reset_copy <= 1'b1;
+      kalman_reset_copy <= 1'b1;
+      queue_reset_copy <= 1'b1;
+      bridge_reset_copy <= 1'b1;
+      regs_reset_copy <= 1'b1;
+    end
+  end
+
+  logic rx0_rst_n;
+  logic rx0_ready_rst_n;
+  logic rx1_rst_n;
+  logic rx1_ready_rst_n;
+  logic ridge0_rst_n;
+  logic ridge1_rst_n;
+  logic peak0_rst_n;
+  logic peak0_list_rst_n;
+  logic peak1_rst_n;
+  logic peak1_list_rst_n;
+  logic history0_rst_n;
+  logic history1_rst_n;
+  logic pair_rst_n;
+  logic pair_camera0_rst_n;
+  logic pair_camera1_rst_n;
+  logic matcher_rst_n;
+  logic matcher_score_rst_n;
+  logic matcher_upper_rst_n;
+  logic matcher_lower_rst_n;
+  logic track_rst_n;
+  logic triangulate_rst_n;
+  logic triangulate_divide_rst_n;
+  logic triangulate_slope_rst_n;
+  logic rotate_rst_n;
+  logic kalman_rst_n;
+  logic queue_rst_n;
+  logic bridge_rst_n;
+  logic regs_rst_n;
+
+  assign rx0_rst_n                = test_mode ? core_rst_n : rx0_reset_copy;
+  assign rx0_ready_rst_n          = test_mode ? core_rst_n : rx0_ready_reset_copy;
+  assign rx1_rst_n                = test_mode ? core_rst_n : rx1_reset_copy;
+  assign rx1_ready_rst_n          = test_mode ? core_rst_n : rx1_ready_reset_copy;
+  assign ridge0_rst_n             = test_mode ? core_rst_n : ridge0_reset_copy;
+  assign ridge1_rst_n             = test_mode ? core_rst_n : ridge1_reset_copy;
+  assign peak0_rst_n              = test_mode ? core_rst_n : peak0_reset_copy;
+  assign peak0_list_rst_n         = test_mode ? core_rst_n : peak0_list_reset_copy;
+  assign peak1_rst_n              = test_mode ? core_rst_n : peak1_reset_copy;
+  assign peak1_list_rst_n         = test_mode ? core_rst_n : peak1_list_reset_copy;
+  assign history0_rst_n           = test_mode ? core_rst_n : history0_reset_copy;
+  assign history1_rst_n           = test_mode ? core_rst_n : history1_reset_copy;
+  assign pair_rst_n               = test_mode ? core_rst_n : pair_reset_copy;
+  assign pair_camera0_rst_n       = test_mode ? core_rst_n : pair_camera0_reset_copy;
+  assign pair_camera1_rst_n       = test_mode ? core_rst_n : pair_camera1_reset_copy;
+  assign matcher_rst_n            = test_mode ? core_rst_n : matcher_reset_copy;
+  assign matcher_score_rst_n      = test_mode ? core_rst_n : matcher_score_reset_copy;
+  assign matcher_upper_rst_n      = test_mode ? core_rst_n : matcher_upper_reset_copy;
+  assign matcher_lower_rst_n      = test_mode ? core_rst_n : matcher_lower_reset_copy;
+  assign track_rst_n              = test_mode ? core_rst_n : track_reset_copy;
+  assign triangulate_rst_n        = test_mode ? core_rst_n : triangulate_reset_copy;
+  assign triangulate_divide_rst_n = test_mode ? core_rst_n : triangulate_divide_reset_copy;
+  assign triangulate_slope_rst_n  = test_mode ? core_rst_n : triangulate_slope_reset_copy;
+  assign rotate_rst_n             = test_mode ? core_rst_n : rotate_reset_copy;
+  assign kalman_rst_n             = test_mode ? core_rst_n : kalman_reset_copy;
+  assign queue_rst_n              = test_mode ? core_rst_n : queue_reset_copy;
+  assign bridge_rst_n             = test_mode ? core_rst_n : bridge_reset_copy;
+  assign regs_rst_n               = test_mode ? core_rst_n : regs_reset_copy;
+
   cgp_reset_sync u_apb_reset (
     .clk         (pclk),
     .async_rst_n (presetn),
@@ -222,7 +375,8 @@
 
   cgp_line_rx u_line_rx0 (
     .clk          (clk),
-    .rst_n        (core_rst_n),
+    .rst_n        (rx0_rst_n),
+    .ready_rst_n  (rx0_ready_rst_n),
     .tdata        (cam0_tdata),
     .tvalid       (cam0_tvalid),
     .tuser        (cam0_tuser),
@@ -240,7 +394,7 @@
 
   cgp_ridge_filter u_ridge0 (
     .clk                 (clk),
-    .rst_n               (core_rst_n),
+    .rst_n               (ridge0_rst_n),
     .beat_valid          (beat_valid0),
     .beat_first          (beat_first0),
     .beat_end            (beat_end0),
@@ -263,7 +417,8 @@
 
   cgp_peak_detect u_peak0 (
     .clk               (clk),
-    .rst_n             (core_rst_n),
+    .rst_n             (peak0_rst_n),
+    .list_rst_n        (peak0_list_rst_n),
     .scan_en           (scan_en),
     .response_valid    (response_valid0),
     .response_index    (response_index0),
@@ -297,7 +452,7 @@
 
   cgp_history u_history0 (
     .clk             (clk),
-    .rst_n           (core_rst_n),
+    .rst_n           (history0_rst_n),
     .list_done       (list_done0),
     .list_count      (list_count0),
     .list_positions  (list_positions0),
@@ -345,7 +500,8 @@
 
   cgp_line_rx u_line_rx1 (
     .clk          (clk),
-    .rst_n        (core_rst_n),
+    .rst_n        (rx1_rst_n),
+    .ready_rst_n  (rx1_ready_rst_n),
     .tdata        (cam1_tdata),
     .tvalid       (cam1_tvalid),
     .tuser        (cam1_tuser),
@@ -363,7 +519,7 @@
 
   cgp_ridge_filter u_ridge1 (
     .clk                 (clk),
-    .rst_n               (core_rst_n),
+    .rst_n               (ridge1_rst_n),
     .beat_valid          (beat_valid1),
     .beat_first          (beat_first1),
     .beat_end            (beat_end1),
@@ -386,7 +542,8 @@
 
   cgp_peak_detect u_peak1 (
     .clk               (clk),
-    .rst_n             (core_rst_n),
+    .rst_n             (peak1_rst_n),
+    .list_rst_n        (peak1_list_rst_n),
     .scan_en           (scan_en),
     .response_valid    (response_valid1),
     .response_index    (response_index1),
@@ -420,7 +577,7 @@
 
   cgp_history u_history1 (
     .clk             (clk),
-    .rst_n           (core_rst_n),
+    .rst_n           (history1_rst_n),
     .list_done       (list_done1),
     .list_count      (list_count1),
     .list_positions  (list_positions1),
@@ -478,7 +635,8 @@
 
   cgp_pair_select u_pair_select (
     .clk              (clk),
-    .rst_n            (core_rst_n),
+    .rst_n            (pair_rst_n),
+    .camera_rst_n     ({pair_camera1_rst_n, pair_camera0_rst_n}),
     .scan_en          (scan_en),
     .line_first0      (beat_first0),
     .line_end0        (beat_end0),
@@ -519,7 +677,9 @@
 
   cgp_matcher u_matcher (
     .clk                (clk),
-    .rst_n              (core_rst_n),
+    .rst_n              (matcher_rst_n),
+    .score_rst_n        (matcher_score_rst_n),
+    .row_rst_n          ({matcher_lower_rst_n, matcher_upper_rst_n}),
     .scan_en            (scan_en),
     .pair_valid         (pair_valid),
     .pair_line          (pair_line),
@@ -584,7 +744,7 @@
 
   cgp_track_table u_track_table (
     .clk                (clk),
-    .rst_n              (core_rst_n),
+    .rst_n              (track_rst_n),
     .scan_en            (scan_en),
     .snapshot_request   (snapshot_request),
     .snapshot_valid     (snapshot_valid),
@@ -608,7 +768,9 @@
 
   cgp_triangulate u_triangulate (
     .clk                 (clk),
-    .rst_n               (core_rst_n),
+    .rst_n               (triangulate_rst_n),
+    .divide_rst_n        (triangulate_divide_rst_n),
+    .slope_rst_n         (triangulate_slope_rst_n),
     .scan_en             (scan_en),
     .result_valid        (result_valid),
     .result_ready        (result_ready),
@@ -671,7 +833,7 @@
 
   cgp_rotate u_rotate (
     .clk           (clk),
-    .rst_n         (core_rst_n),
+    .rst_n         (rotate_rst_n),
     .scan_en       (scan_en),
     .point_valid   (point_valid),
     .point_height  (point_height),
@@ -695,7 +857,7 @@
 
   cgp_roll_kalman u_roll_kalman (
     .clk        (clk),
-    .rst_n      (core_rst_n),
+    .rst_n      (kalman_rst_n),
     .scan_en    (scan_en),
     .imu_data   (imu_data),
     .imu_valid  (imu_valid),
@@ -713,7 +875,8 @@
 
   cgp_out_queue u_out_queue (
     .clk            (clk),
-    .rst_n          (core_rst_n),
+    .rst_n          (queue_rst_n),
+    .scan_en        (scan_en),
     .word_valid     (word_valid),
     .word           (word),
     .mem_enable     (outq_enable),
@@ -751,7 +914,7 @@
     .pready          (pready),
     .pslverr         (pslverr),
     .clk             (clk),
-    .rst_n           (core_rst_n),
+    .rst_n           (bridge_rst_n),
     .test_mode       (test_mode),
     .core_request    (core_request),
     .core_write      (core_write),
@@ -764,7 +927,7 @@
 
   cgp_regs u_regs (
     .clk                  (clk),
-    .rst_n                (core_rst_n),
+    .rst_n                (regs_rst_n),
     .scan_en              (scan_en),
     .core_request         (core_request),
     .core_write           (core_write),
