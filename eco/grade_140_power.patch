diff -ruN a/rtl/cgp_apb_bridge.sv b/rtl/cgp_apb_bridge.sv
--- a/rtl/cgp_apb_bridge.sv
+++ b/rtl/cgp_apb_bridge.sv
@@ -19,6 +19,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic        test_mode,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic        scan_en,
 
   output logic        core_request,
   output logic        core_write,
@@ -118,30 +119,54 @@
     if (!presetn) begin
       pready  <= 1'b1;
       pslverr <= 1'b1;
-      prdata  <= '0;
     end else if (pready) begin
       pready  <= 1'b0;
       pslverr <= 1'b0;
-      prdata  <= '0;
     end else if (answer) begin
       pready  <= 1'b1;
       pslverr <= !core_alive_pclk || response_error;
-      prdata  <= core_alive_pclk ? response_data : '0;
     end else if (psel && !waiting && !launch) begin
       pready  <= 1'b1;
       pslverr <= 1'b1;
     end
   end
 
-  // transfer held while the request crosses
-  always_ff @(posedge pclk) begin
-    if (launch) begin
-      core_address    <= paddr;
-      core_write      <= pwrite;
-      core_write_data <= pwdata;
+  // read data, clocked only when it changes
+  logic prdata_load;
+  logic prdata_clk;
+  logic transfer_clk;
+
+  assign prdata_load = !presetn || pready || answer;
+
+  cgp_clock_gate u_prdata_gate (
+    .clk       (pclk),
+    .enable    (prdata_load),
+    .scan_en   (scan_en),
+    .gated_clk (prdata_clk)
+  );
+
+  always_ff @(posedge prdata_clk) begin
+    if (!presetn || pready) begin
+      prdata <= '0;
+    end else begin
+      prdata <= core_alive_pclk ? response_data : '0;
     end
   end
 
+  // transfer held while the request crosses
+  cgp_clock_gate u_transfer_gate (
+    .clk       (pclk),
+    .enable    (launch),
+    .scan_en   (scan_en),
+    .gated_clk (transfer_clk)
+  );
+
+  always_ff @(posedge transfer_clk) begin
+    core_address    <= paddr;
+    core_write      <= pwrite;
+    core_write_data <= pwdata;
+  end
+
   // clk side
 
   logic       apb_alive_clk;
@@ -218,11 +243,21 @@
   end
 
   // response held while the acknowledge crosses
-  always_ff @(posedge clk) begin
-    if (core_done && !dropped) begin
-      response_data  <= core_read_data;
-      response_error <= core_error;
-    end
+  logic response_load;
+  logic response_clk;
+
+  assign response_load = core_done && !dropped;
+
+  cgp_clock_gate u_response_gate (
+    .clk       (clk),
+    .enable    (response_load),
+    .scan_en   (scan_en),
+    .gated_clk (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
+    response_data  <= core_read_data;
+    response_error <= core_error;
   end
 
 endmodule
diff -ruN a/rtl/cgp_history.sv b/rtl/cgp_history.sv
--- a/rtl/cgp_history.sv
+++ b/rtl/cgp_history.sv
@@ -3,6 +3,7 @@
 (
   input  logic                     clk,
   input  logic                     rst_n,
+  input  logic                     scan_en,
 
   input  logic                     list_done,
   input  logic [COUNT_BITS-1:0]    list_count,
@@ -81,19 +82,42 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // port and read banks, each clocked only when loaded
+  logic port_load;
+  logic port_clk;
+  logic capture_clk;
+  logic answer_clk;
+
+  assign port_load = writing || table_issue;
+
+  cgp_clock_gate u_port_gate (
+    .clk       (clk),
+    .enable    (port_load),
+    .scan_en   (scan_en),
+    .gated_clk (port_clk)
+  );
+
+  always_ff @(posedge port_clk) begin
     if (writing) begin
       mem_address    <= pointer;
       mem_write_data <= record_word;
       mem_write_mask <= '1;
-    end else if (table_issue) begin
+    end else begin
       mem_address    <= tab_address[8:0];
       mem_write_data <= tab_write_data;
       mem_write_mask <= {32{tab_write}};
     end
   end
 
-  always_ff @(posedge clk) begin
+  // a table read returns two cycles after its issue and is taken one cycle later
+  cgp_clock_gate u_capture_gate (
+    .clk       (clk),
+    .enable    (table_read[2]),
+    .scan_en   (scan_en),
+    .gated_clk (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
     read_capture <= mem_read_data;
   end
 
@@ -114,10 +138,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (table_read[3]) begin
-      tab_read_data <= tab_write ? 32'd0 : read_capture;
-    end
+  cgp_clock_gate u_answer_gate (
+    .clk       (clk),
+    .enable    (table_read[3]),
+    .scan_en   (scan_en),
+    .gated_clk (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
+    tab_read_data <= tab_write ? 32'd0 : read_capture;
   end
 
 endmodule
diff -ruN a/rtl/cgp_out_queue.sv b/rtl/cgp_out_queue.sv
--- a/rtl/cgp_out_queue.sv
+++ b/rtl/cgp_out_queue.sv
@@ -72,10 +72,38 @@
     end
   end
 
+  // data banks, each clocked only when its word is taken
+  logic write_data_clk;
+  logic capture_clk;
+  logic spare_clk;
+  logic spare_load;
+
+  cgp_clock_gate u_write_data_gate (
+    .clk       (clk),
+    .enable    (store),
+    .scan_en   (scan_en),
+    .gated_clk (write_data_clk)
+  );
+
+  cgp_clock_gate u_capture_gate (
+    .clk       (clk),
+    .enable    (read_returning),
+    .scan_en   (scan_en),
+    .gated_clk (capture_clk)
+  );
+
   always_ff @(posedge clk) begin
-    mem_address    <= store ? write_pointer : read_pointer;
+    mem_address <= store ? write_pointer : read_pointer;
+  end
+
+  // the memory writes this word only in the cycle after a store, and returns a read one
+  // cycle after read_issued, so both banks hold otherwise
+  always_ff @(posedge write_data_clk) begin
     mem_write_data <= word;
-    capture_data   <= mem_read_data;
+  end
+
+  always_ff @(posedge capture_clk) begin
+    capture_data <= mem_read_data;
   end
 
   // pointers and read pipeline
@@ -142,10 +170,17 @@
 
   // writing the spare while the head is popped does no harm, because spare_valid stays low,
   // and it keeps pts_tready off these enables
-  always_ff @(posedge clk) begin
-    if (push && (spare_valid || pts_tvalid)) begin
-      spare_data <= push_data;
-    end
+  assign spare_load = push && (spare_valid || pts_tvalid);
+
+  cgp_clock_gate u_spare_gate (
+    .clk       (clk),
+    .enable    (spare_load),
+    .scan_en   (scan_en),
+    .gated_clk (spare_clk)
+  );
+
+  always_ff @(posedge spare_clk) begin
+    spare_data <= push_data;
   end
 
   assign pts_tlast = pts_tdata[63];
diff -ruN a/rtl/cgp_peak_detect.sv b/rtl/cgp_peak_detect.sv
--- a/rtl/cgp_peak_detect.sv
+++ b/rtl/cgp_peak_detect.sv
@@ -438,6 +438,35 @@
     end
   end
 
+  // candidate banks, clocked only for a crest and as it moves down the stages
+  logic crest_found;
+  logic crest_clk;
+  logic stage_b_clk;
+  logic stage_c_clk;
+
+  assign crest_found = slot_valid && (peak_even || peak_odd);
+
+  cgp_clock_gate u_crest_gate (
+    .clk       (clk),
+    .enable    (crest_found),
+    .scan_en   (scan_en),
+    .gated_clk (crest_clk)
+  );
+
+  cgp_clock_gate u_stage_b_gate (
+    .clk       (clk),
+    .enable    (peak_a),
+    .scan_en   (scan_en),
+    .gated_clk (stage_b_clk)
+  );
+
+  cgp_clock_gate u_stage_c_gate (
+    .clk       (clk),
+    .enable    (peak_b),
+    .scan_en   (scan_en),
+    .gated_clk (stage_c_clk)
+  );
+
   // right side of the slot under test, then the width one cycle later
   logic [36:0] right_search;
   logic [8:0]  test_left;
@@ -460,7 +489,7 @@
   assign left_reach  = test_left[7] ? 4'd8 : 4'(test_left[6:4]) + 4'd1;
   assign right_reach = right_search[35] ? 4'd8 : 4'(right_search[34:32]) + 4'd1;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge crest_clk or negedge rst_n) begin
     if (!rst_n) begin
       no_width_a      <= 1'b0;
       wide_a          <= 1'b0;
@@ -482,7 +511,7 @@
   assign width_sum = {5'(left_step_a) + 5'(right_search_a[34:32]) + 5'd2, 4'd0}
                    - 9'(left_fraction_a) - 9'(fraction(right_search_a[31:16], right_search_a[15:0]));
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge stage_b_clk or negedge rst_n) begin
     if (!rst_n) begin
       width_b <= '0;
     end else begin
@@ -525,18 +554,46 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // port and read banks, each clocked only when loaded
+  logic port_load;
+  logic port_clk;
+  logic capture_load;
+  logic capture_clk;
+  logic threshold_load;
+  logic threshold_clk;
+  logic answer_clk;
+
+  assign port_load = pipeline_read || table_issue;
+
+  cgp_clock_gate u_port_gate (
+    .clk       (clk),
+    .enable    (port_load),
+    .scan_en   (scan_en),
+    .gated_clk (port_clk)
+  );
+
+  always_ff @(posedge port_clk) begin
     if (pipeline_read) begin
       mem_address    <= pipeline_address;
       mem_write_mask <= '0;
-    end else if (table_issue) begin
+    end else begin
       mem_address    <= tab_address[7:0];
       mem_write_data <= tab_write_data[15:0];
       mem_write_mask <= {16{tab_write}};
     end
   end
 
-  always_ff @(posedge clk) begin
+  // a read returns two cycles after its issue and is taken one cycle later
+  assign capture_load = read_tag[2] != READ_NONE;
+
+  cgp_clock_gate u_capture_gate (
+    .clk       (clk),
+    .enable    (capture_load),
+    .scan_en   (scan_en),
+    .gated_clk (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
     read_capture <= mem_read_data;
   end
 
@@ -554,7 +611,16 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  assign threshold_load = read_tag[3] == READ_CURRENT || read_tag[3] == READ_NEXT || segment_end;
+
+  cgp_clock_gate u_threshold_gate (
+    .clk       (clk),
+    .enable    (threshold_load),
+    .scan_en   (scan_en),
+    .gated_clk (threshold_clk)
+  );
+
+  always_ff @(posedge threshold_clk or negedge rst_n) begin
     if (!rst_n) begin
       threshold_current <= '0;
       threshold_next    <= '0;
@@ -571,12 +637,16 @@
   end
 
   // table access
+  logic tab_done_next;
+
+  assign tab_done_next = read_tag[3] == READ_TABLE;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       table_busy <= 1'b0;
       tab_done   <= 1'b0;
     end else begin
-      tab_done <= read_tag[3] == READ_TABLE;
+      tab_done <= tab_done_next;
       if (table_issue) begin
         table_busy <= 1'b1;
       end else if (tab_done) begin
@@ -585,10 +655,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (read_tag[3] == READ_TABLE) begin
-      tab_read_data <= tab_write ? 32'd0 : {16'd0, read_capture};
-    end
+  cgp_clock_gate u_answer_gate (
+    .clk       (clk),
+    .enable    (tab_done_next),
+    .scan_en   (scan_en),
+    .gated_clk (answer_clk)
+  );
+
+  always_ff @(posedge answer_clk) begin
+    tab_read_data <= tab_write ? 32'd0 : {16'd0, read_capture};
   end
 
   // response history, emptied at a line start because a dropped line leaves no end slot
@@ -619,17 +694,23 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      token_a  <= '0;
-      peak_a   <= 1'b0;
+      token_a <= '0;
+      peak_a  <= 1'b0;
+    end else begin
+      token_a.first   <= slot_first;
+      token_a.last    <= slot_end;
+      token_a.discard <= slot_abort;
+      peak_a          <= crest_found;
+    end
+  end
+
+  always_ff @(posedge crest_clk or negedge rst_n) begin
+    if (!rst_n) begin
       left_a   <= '0;
       centre_a <= '0;
       right_a  <= '0;
       pixel_a  <= '0;
     end else begin
-      token_a.first   <= slot_first;
-      token_a.last    <= slot_end;
-      token_a.discard <= slot_abort;
-      peak_a          <= slot_valid && (peak_even || peak_odd);
       if (peak_even) begin
         left_a   <= last_odd;
         centre_a <= last_even;
@@ -647,8 +728,16 @@
   // stage b: curvature D = 2b - a - c and slope M = c - a, kept as magnitude and sign
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      token_b        <= '0;
-      peak_b         <= 1'b0;
+      token_b <= '0;
+      peak_b  <= 1'b0;
+    end else begin
+      token_b <= token_a;
+      peak_b  <= peak_a;
+    end
+  end
+
+  always_ff @(posedge stage_b_clk or negedge rst_n) begin
+    if (!rst_n) begin
       curvature_b    <= '0;
       slope_b        <= '0;
       negative_b     <= 1'b0;
@@ -656,8 +745,6 @@
       pixel_before_b <= '0;
       amplitude_b    <= '0;
     end else begin
-      token_b        <= token_a;
-      peak_b         <= peak_a;
       curvature_b    <= 17'(18'(centre_a) + 18'(centre_a) - 18'(left_a) - 18'(right_a));
       negative_b     <= left_a > right_a;
       slope_b        <= (left_a > right_a) ? 17'(18'(left_a) - 18'(right_a))
@@ -683,14 +770,20 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      token_c     <= '0;
-      peak_c      <= 1'b0;
+      token_c <= '0;
+      peak_c  <= 1'b0;
+    end else begin
+      token_c <= token_b;
+      peak_c  <= peak_b;
+    end
+  end
+
+  always_ff @(posedge stage_c_clk or negedge rst_n) begin
+    if (!rst_n) begin
       position_c  <= '0;
       amplitude_c <= '0;
       width_c     <= '0;
     end else begin
-      token_c     <= token_b;
-      peak_c      <= peak_b;
       amplitude_c <= amplitude_b;
       width_c     <= width_b;
       if (negative_b && quotient != 4'd0) begin
diff -ruN a/rtl/cgp_regs.sv b/rtl/cgp_regs.sv
--- a/rtl/cgp_regs.sv
+++ b/rtl/cgp_regs.sv
@@ -152,12 +152,19 @@
   assign start = core_request && !decoding && !table_busy && !core_done;
 
   // access held for its whole length, also as the table port
-  always_ff @(posedge clk) begin
-    if (start) begin
-      access_word  <= core_address[15:2];
-      access_write <= core_write;
-      access_data  <= core_write_data;
-    end
+  logic access_clk;
+
+  cgp_clock_gate u_access_gate (
+    .clk       (clk),
+    .enable    (start),
+    .scan_en   (scan_en),
+    .gated_clk (access_clk)
+  );
+
+  always_ff @(posedge access_clk) begin
+    access_word  <= core_address[15:2];
+    access_write <= core_write;
+    access_data  <= core_write_data;
   end
 
   // decode
@@ -268,10 +275,23 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // read data, clocked only at a decode or a table's answer
+  logic read_load;
+  logic read_clk;
+
+  assign read_load = decoding || table_done != '0;
+
+  cgp_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_load),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     if (decoding) begin
       core_read_data <= register_area && register_hit && !access_write ? register_data : '0;
-    end else if (table_done != '0) begin
+    end else begin
       core_read_data <= access_write ? '0 : table_data;
     end
   end
diff -ruN a/rtl/pantin_cgp.sv b/rtl/pantin_cgp.sv
--- a/rtl/pantin_cgp.sv
+++ b/rtl/pantin_cgp.sv
@@ -453,6 +453,7 @@
   cgp_history u_history0 (
     .clk             (clk),
     .rst_n           (history0_rst_n),
+    .scan_en         (scan_en),
     .list_done       (list_done0),
     .list_count      (list_count0),
     .list_positions  (list_positions0),
@@ -578,6 +579,7 @@
   cgp_history u_history1 (
     .clk             (clk),
     .rst_n           (history1_rst_n),
+    .scan_en         (scan_en),
     .list_done       (list_done1),
     .list_count      (list_count1),
     .list_positions  (list_positions1),
@@ -915,6 +917,7 @@
     .pslverr         (pslverr),
     .clk             (clk),
     .rst_n           (bridge_rst_n),
+    .scan_en         (scan_en),
     .test_mode       (test_mode),
     .core_request    (core_request),
     .core_write      (core_write),
