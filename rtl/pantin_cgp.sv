module pantin_cgp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cam0_tdata,
  input  logic        cam0_tvalid,
  output logic        cam0_tready,
  input  logic        cam0_tuser,
  input  logic        cam0_tlast,

  input  logic [31:0] cam1_tdata,
  input  logic        cam1_tvalid,
  output logic        cam1_tready,
  input  logic        cam1_tuser,
  input  logic        cam1_tlast,

  output logic [63:0] pts_tdata,
  output logic        pts_tvalid,
  input  logic        pts_tready,
  output logic        pts_tlast,

  input  logic [47:0] imu_data,
  input  logic        imu_valid,
  output logic        imu_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  // scan chains are stitched in the layout flow, so the RTL does not read scan_in
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  import cgp_pkg::CANDIDATES;
  import cgp_pkg::COUNT_BITS;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  cgp_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_n)
  );

  cgp_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_rst_n)
  );

  assign scan_out = '0;

  // configuration and status
  logic                     hist_freeze;
  logic                     cal_update;
  logic                     track_clear;
  logic [47:0]              shadow_coefficients;
  logic                     coefficient_pending0;
  logic                     coefficient_pending1;
  logic                     coefficient_taken0;
  logic                     coefficient_taken1;
  logic [11:0]              bonus;
  logic [7:0]               amplitude_weight;
  logic [7:0]               disparity_weight;
  logic [9:0]               occlusion;
  logic [15:0]              start0;
  logic [11:0]              reach0;
  logic [15:0]              start1;
  logic [11:0]              reach1;
  logic                     matcher_pending;
  logic                     matcher_taken;
  logic [15:0]              baseline;
  logic [15:0]              layer_boundary;
  logic [3:0]               miss_limit;
  logic [15:0]              k0;
  logic [15:0]              k1;
  logic [15:0]              k2;
  logic [15:0]              gyro_scale;
  logic [15:0]              frame_errors0;
  logic [15:0]              frame_errors1;
  logic [15:0]              unpaired0;
  logic [15:0]              unpaired1;
  logic [15:0]              queue_drops;
  logic [15:0]              lines;
  logic [8:0]               hist_pointer0;
  logic [8:0]               hist_pointer1;
  logic [23:0]              roll;
  logic [23:0]              rate;
  logic [23:0]              bias;
  logic [15:0]              sine;
  logic [15:0]              cosine;
  logic [127:0]             track_position;
  logic [127:0]             track_disparity;
  logic [7:0]               track_valid;
  logic [7:0]               track_layer;
  logic [31:0]              track_miss;

  // table access ports
  logic                     thr0_tab_request;
  logic                     thr0_tab_write;
  logic [11:0]              thr0_tab_address;
  logic [31:0]              thr0_tab_write_data;
  logic                     thr0_tab_done;
  logic [31:0]              thr0_tab_read_data;
  logic                     thr1_tab_request;
  logic                     thr1_tab_write;
  logic [11:0]              thr1_tab_address;
  logic [31:0]              thr1_tab_write_data;
  logic                     thr1_tab_done;
  logic [31:0]              thr1_tab_read_data;
  logic                     hist0_tab_request;
  logic                     hist0_tab_write;
  logic [11:0]              hist0_tab_address;
  logic [31:0]              hist0_tab_write_data;
  logic                     hist0_tab_done;
  logic [31:0]              hist0_tab_read_data;
  logic                     hist1_tab_request;
  logic                     hist1_tab_write;
  logic [11:0]              hist1_tab_address;
  logic [31:0]              hist1_tab_write_data;
  logic                     hist1_tab_done;
  logic [31:0]              hist1_tab_read_data;
  logic                     cal0_tab_request;
  logic                     cal0_tab_write;
  logic [11:0]              cal0_tab_address;
  logic [31:0]              cal0_tab_write_data;
  logic                     cal0_tab_done;
  logic [31:0]              cal0_tab_read_data;
  logic                     cal1_tab_request;
  logic                     cal1_tab_write;
  logic [11:0]              cal1_tab_address;
  logic [31:0]              cal1_tab_write_data;
  logic                     cal1_tab_done;
  logic [31:0]              cal1_tab_read_data;

  // memory ports
  logic                     thr0_enable;
  logic                     thr0_write;
  logic [7:0]               thr0_address;
  logic [15:0]              thr0_write_data;
  logic [15:0]              thr0_write_mask;
  logic [15:0]              thr0_read_data;
  logic                     thr1_enable;
  logic                     thr1_write;
  logic [7:0]               thr1_address;
  logic [15:0]              thr1_write_data;
  logic [15:0]              thr1_write_mask;
  logic [15:0]              thr1_read_data;
  logic                     hist0_enable;
  logic                     hist0_write;
  logic [8:0]               hist0_address;
  logic [31:0]              hist0_write_data;
  logic [31:0]              hist0_write_mask;
  logic [31:0]              hist0_read_data;
  logic                     hist1_enable;
  logic                     hist1_write;
  logic [8:0]               hist1_address;
  logic [31:0]              hist1_write_data;
  logic [31:0]              hist1_write_mask;
  logic [31:0]              hist1_read_data;
  logic                     cal0_enable;
  logic                     cal0_write;
  logic [8:0]               cal0_address;
  logic [63:0]              cal0_write_data;
  logic [63:0]              cal0_write_mask;
  logic [63:0]              cal0_read_data;
  logic                     cal1_enable;
  logic                     cal1_write;
  logic [8:0]               cal1_address;
  logic [63:0]              cal1_write_data;
  logic [63:0]              cal1_write_mask;
  logic [63:0]              cal1_read_data;
  logic                     outq_enable;
  logic                     outq_write;
  logic [8:0]               outq_address;
  logic [63:0]              outq_write_data;
  logic [63:0]              outq_write_mask;
  logic [63:0]              outq_read_data;

  // camera 0 front end
  logic                     beat_valid0;
  logic                     beat_first0;
  logic                     beat_end0;
  logic                     beat_abort0;
  logic [9:0]               pixel_even0;
  logic [9:0]               pixel_odd0;
  logic [11:0]              line_number0;
  logic                     response_valid0;
  logic [10:0]              response_index0;
  logic [15:0]              response_even0;
  logic [15:0]              response_odd0;
  logic                     response_has_even0;
  logic                     response_has_odd0;
  logic                     response_first0;
  logic                     response_end0;
  logic                     response_abort0;
  logic                     list_done0;
  logic [COUNT_BITS-1:0]    list_count0;
  logic [CANDIDATES*16-1:0] list_positions0;
  logic [CANDIDATES*16-1:0] list_amplitudes0;
  logic [11:0]              list_line0;

  cgp_line_rx u_line_rx0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tdata        (cam0_tdata),
    .tvalid       (cam0_tvalid),
    .tuser        (cam0_tuser),
    .tlast        (cam0_tlast),
    .tready       (cam0_tready),
    .beat_valid   (beat_valid0),
    .beat_first   (beat_first0),
    .beat_end     (beat_end0),
    .beat_abort   (beat_abort0),
    .pixel_even   (pixel_even0),
    .pixel_odd    (pixel_odd0),
    .line_number  (line_number0),
    .frame_errors (frame_errors0)
  );

  cgp_ridge_filter u_ridge0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .beat_valid          (beat_valid0),
    .beat_first          (beat_first0),
    .beat_end            (beat_end0),
    .beat_abort          (beat_abort0),
    .pixel_even          (pixel_even0),
    .pixel_odd           (pixel_odd0),
    .shadow_coefficients (shadow_coefficients),
    .coefficient_pending (coefficient_pending0),
    .coefficient_taken   (coefficient_taken0),
    .response_valid      (response_valid0),
    .response_index      (response_index0),
    .response_even       (response_even0),
    .response_odd        (response_odd0),
    .response_has_even   (response_has_even0),
    .response_has_odd    (response_has_odd0),
    .response_first      (response_first0),
    .response_end        (response_end0),
    .response_abort      (response_abort0)
  );

  cgp_peak_detect u_peak0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .response_valid    (response_valid0),
    .response_index    (response_index0),
    .response_even     (response_even0),
    .response_odd      (response_odd0),
    .response_has_even (response_has_even0),
    .response_has_odd  (response_has_odd0),
    .response_first    (response_first0),
    .response_end      (response_end0),
    .response_abort    (response_abort0),
    .line_number       (line_number0),
    .mem_enable        (thr0_enable),
    .mem_write         (thr0_write),
    .mem_address       (thr0_address),
    .mem_write_data    (thr0_write_data),
    .mem_write_mask    (thr0_write_mask),
    .mem_read_data     (thr0_read_data),
    .tab_request       (thr0_tab_request),
    .tab_write         (thr0_tab_write),
    .tab_address       (thr0_tab_address),
    .tab_write_data    (thr0_tab_write_data),
    .tab_done          (thr0_tab_done),
    .tab_read_data     (thr0_tab_read_data),
    .list_done         (list_done0),
    .list_count        (list_count0),
    .list_positions    (list_positions0),
    .list_amplitudes   (list_amplitudes0),
    .list_line         (list_line0)
  );

  cgp_history u_history0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .list_done       (list_done0),
    .list_count      (list_count0),
    .list_positions  (list_positions0),
    .list_amplitudes (list_amplitudes0),
    .list_line       (list_line0),
    .freeze          (hist_freeze),
    .mem_enable      (hist0_enable),
    .mem_write       (hist0_write),
    .mem_address     (hist0_address),
    .mem_write_data  (hist0_write_data),
    .mem_write_mask  (hist0_write_mask),
    .mem_read_data   (hist0_read_data),
    .tab_request     (hist0_tab_request),
    .tab_write       (hist0_tab_write),
    .tab_address     (hist0_tab_address),
    .tab_write_data  (hist0_tab_write_data),
    .tab_done        (hist0_tab_done),
    .tab_read_data   (hist0_tab_read_data),
    .pointer         (hist_pointer0)
  );

  // camera 1 front end
  logic                     beat_valid1;
  logic                     beat_first1;
  logic                     beat_end1;
  logic                     beat_abort1;
  logic [9:0]               pixel_even1;
  logic [9:0]               pixel_odd1;
  logic [11:0]              line_number1;
  logic                     response_valid1;
  logic [10:0]              response_index1;
  logic [15:0]              response_even1;
  logic [15:0]              response_odd1;
  logic                     response_has_even1;
  logic                     response_has_odd1;
  logic                     response_first1;
  logic                     response_end1;
  logic                     response_abort1;
  logic                     list_done1;
  logic [COUNT_BITS-1:0]    list_count1;
  logic [CANDIDATES*16-1:0] list_positions1;
  logic [CANDIDATES*16-1:0] list_amplitudes1;
  logic [11:0]              list_line1;

  cgp_line_rx u_line_rx1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .tdata        (cam1_tdata),
    .tvalid       (cam1_tvalid),
    .tuser        (cam1_tuser),
    .tlast        (cam1_tlast),
    .tready       (cam1_tready),
    .beat_valid   (beat_valid1),
    .beat_first   (beat_first1),
    .beat_end     (beat_end1),
    .beat_abort   (beat_abort1),
    .pixel_even   (pixel_even1),
    .pixel_odd    (pixel_odd1),
    .line_number  (line_number1),
    .frame_errors (frame_errors1)
  );

  cgp_ridge_filter u_ridge1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .beat_valid          (beat_valid1),
    .beat_first          (beat_first1),
    .beat_end            (beat_end1),
    .beat_abort          (beat_abort1),
    .pixel_even          (pixel_even1),
    .pixel_odd           (pixel_odd1),
    .shadow_coefficients (shadow_coefficients),
    .coefficient_pending (coefficient_pending1),
    .coefficient_taken   (coefficient_taken1),
    .response_valid      (response_valid1),
    .response_index      (response_index1),
    .response_even       (response_even1),
    .response_odd        (response_odd1),
    .response_has_even   (response_has_even1),
    .response_has_odd    (response_has_odd1),
    .response_first      (response_first1),
    .response_end        (response_end1),
    .response_abort      (response_abort1)
  );

  cgp_peak_detect u_peak1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .response_valid    (response_valid1),
    .response_index    (response_index1),
    .response_even     (response_even1),
    .response_odd      (response_odd1),
    .response_has_even (response_has_even1),
    .response_has_odd  (response_has_odd1),
    .response_first    (response_first1),
    .response_end      (response_end1),
    .response_abort    (response_abort1),
    .line_number       (line_number1),
    .mem_enable        (thr1_enable),
    .mem_write         (thr1_write),
    .mem_address       (thr1_address),
    .mem_write_data    (thr1_write_data),
    .mem_write_mask    (thr1_write_mask),
    .mem_read_data     (thr1_read_data),
    .tab_request       (thr1_tab_request),
    .tab_write         (thr1_tab_write),
    .tab_address       (thr1_tab_address),
    .tab_write_data    (thr1_tab_write_data),
    .tab_done          (thr1_tab_done),
    .tab_read_data     (thr1_tab_read_data),
    .list_done         (list_done1),
    .list_count        (list_count1),
    .list_positions    (list_positions1),
    .list_amplitudes   (list_amplitudes1),
    .list_line         (list_line1)
  );

  cgp_history u_history1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .list_done       (list_done1),
    .list_count      (list_count1),
    .list_positions  (list_positions1),
    .list_amplitudes (list_amplitudes1),
    .list_line       (list_line1),
    .freeze          (hist_freeze),
    .mem_enable      (hist1_enable),
    .mem_write       (hist1_write),
    .mem_address     (hist1_address),
    .mem_write_data  (hist1_write_data),
    .mem_write_mask  (hist1_write_mask),
    .mem_read_data   (hist1_read_data),
    .tab_request     (hist1_tab_request),
    .tab_write       (hist1_tab_write),
    .tab_address     (hist1_tab_address),
    .tab_write_data  (hist1_tab_write_data),
    .tab_done        (hist1_tab_done),
    .tab_read_data   (hist1_tab_read_data),
    .pointer         (hist_pointer1)
  );


  // pairing and matching
  logic                     matcher_idle;
  logic                     triangulate_idle;
  logic                     queue_room;
  logic                     pair_valid;
  logic [11:0]              pair_line;
  logic [COUNT_BITS-1:0]    pair_count0;
  logic [CANDIDATES*16-1:0] pair_positions0;
  logic [CANDIDATES*16-1:0] pair_amplitudes0;
  logic [COUNT_BITS-1:0]    pair_count1;
  logic [CANDIDATES*16-1:0] pair_positions1;
  logic [CANDIDATES*16-1:0] pair_amplitudes1;
  logic                     queue_admit;
  logic                     snapshot_request;
  logic [7:0]               snapshot_valid;
  logic [7:0]               snapshot_layer;
  logic [127:0]             snapshot_disparity;
  logic                     result_valid;
  logic                     result_ready;
  logic [11:0]              result_line;
  logic [15:0]              result_position0;
  logic [15:0]              result_position1;
  logic [2:0]               result_track;
  logic                     result_new;
  logic [3:0]               result_quality;
  logic                     result_last;
  logic                     result_marker;

  cgp_pair_select u_pair_select (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .line_first0      (beat_first0),
    .line_end0        (beat_end0),
    .line_abort0      (beat_abort0),
    .line_first1      (beat_first1),
    .line_end1        (beat_end1),
    .line_abort1      (beat_abort1),
    .list_done0       (list_done0),
    .list_count0      (list_count0),
    .list_positions0  (list_positions0),
    .list_amplitudes0 (list_amplitudes0),
    .list_line0       (list_line0),
    .list_done1       (list_done1),
    .list_count1      (list_count1),
    .list_positions1  (list_positions1),
    .list_amplitudes1 (list_amplitudes1),
    .list_line1       (list_line1),
    .matcher_free     (matcher_idle && triangulate_idle),
    .queue_room       (queue_room),
    .pair_valid       (pair_valid),
    .pair_line        (pair_line),
    .pair_count0      (pair_count0),
    .pair_positions0  (pair_positions0),
    .pair_amplitudes0 (pair_amplitudes0),
    .pair_count1      (pair_count1),
    .pair_positions1  (pair_positions1),
    .pair_amplitudes1 (pair_amplitudes1),
    .queue_admit      (queue_admit),
    .unpaired0        (unpaired0),
    .unpaired1        (unpaired1),
    .queue_drops      (queue_drops),
    .lines            (lines)
  );

  cgp_matcher u_matcher (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid),
    .pair_line          (pair_line),
    .pair_count0        (pair_count0),
    .pair_positions0    (pair_positions0),
    .pair_amplitudes0   (pair_amplitudes0),
    .pair_count1        (pair_count1),
    .pair_positions1    (pair_positions1),
    .pair_amplitudes1   (pair_amplitudes1),
    .bonus              (bonus),
    .amplitude_weight   (amplitude_weight),
    .disparity_weight   (disparity_weight),
    .occlusion          (occlusion),
    .start0             (start0),
    .reach0             (reach0),
    .start1             (start1),
    .reach1             (reach1),
    .matcher_pending    (matcher_pending),
    .matcher_taken      (matcher_taken),
    .snapshot_request   (snapshot_request),
    .snapshot_valid     (snapshot_valid),
    .snapshot_layer     (snapshot_layer),
    .snapshot_disparity (snapshot_disparity),
    .idle               (matcher_idle),
    .result_valid       (result_valid),
    .result_ready       (result_ready),
    .result_line        (result_line),
    .result_position0   (result_position0),
    .result_position1   (result_position1),
    .result_track       (result_track),
    .result_new         (result_new),
    .result_quality     (result_quality),
    .result_last        (result_last),
    .result_marker      (result_marker)
  );

  // tracks, triangulation and rotation
  logic                     update_valid;
  logic                     update_new;
  logic [2:0]               update_track;
  logic [15:0]              update_position;
  logic [15:0]              update_disparity;
  logic [15:0]              update_height;
  logic                     point_valid;
  logic [15:0]              point_height;
  logic [15:0]              point_stagger;
  logic [11:0]              point_line;
  logic [2:0]               point_track;
  logic                     point_new;
  logic [3:0]               point_quality;
  logic                     point_last;
  logic                     point_marker;
  logic                     word_valid;
  logic [63:0]              word;

  cgp_track_table u_track_table (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .snapshot_request   (snapshot_request),
    .snapshot_valid     (snapshot_valid),
    .snapshot_layer     (snapshot_layer),
    .snapshot_disparity (snapshot_disparity),
    .update_valid       (update_valid),
    .update_new         (update_new),
    .update_track       (update_track),
    .update_position    (update_position),
    .update_disparity   (update_disparity),
    .update_height      (update_height),
    .layer_boundary     (layer_boundary),
    .miss_limit         (miss_limit),
    .clear              (track_clear),
    .track_position     (track_position),
    .track_disparity    (track_disparity),
    .track_valid        (track_valid),
    .track_layer        (track_layer),
    .track_miss         (track_miss)
  );

  cgp_triangulate u_triangulate (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .result_valid        (result_valid),
    .result_ready        (result_ready),
    .result_line         (result_line),
    .result_position0    (result_position0),
    .result_position1    (result_position1),
    .result_track        (result_track),
    .result_new          (result_new),
    .result_quality      (result_quality),
    .result_last         (result_last),
    .result_marker       (result_marker),
    .cal0_mem_enable     (cal0_enable),
    .cal0_mem_write      (cal0_write),
    .cal0_mem_address    (cal0_address),
    .cal0_mem_write_data (cal0_write_data),
    .cal0_mem_write_mask (cal0_write_mask),
    .cal0_mem_read_data  (cal0_read_data),
    .cal1_mem_enable     (cal1_enable),
    .cal1_mem_write      (cal1_write),
    .cal1_mem_address    (cal1_address),
    .cal1_mem_write_data (cal1_write_data),
    .cal1_mem_write_mask (cal1_write_mask),
    .cal1_mem_read_data  (cal1_read_data),
    .cal0_tab_request    (cal0_tab_request),
    .cal0_tab_write      (cal0_tab_write),
    .cal0_tab_address    (cal0_tab_address),
    .cal0_tab_write_data (cal0_tab_write_data),
    .cal0_tab_done       (cal0_tab_done),
    .cal0_tab_read_data  (cal0_tab_read_data),
    .cal1_tab_request    (cal1_tab_request),
    .cal1_tab_write      (cal1_tab_write),
    .cal1_tab_address    (cal1_tab_address),
    .cal1_tab_write_data (cal1_tab_write_data),
    .cal1_tab_done       (cal1_tab_done),
    .cal1_tab_read_data  (cal1_tab_read_data),
    .baseline            (baseline),
    .cal_update          (cal_update),
    .idle                (triangulate_idle),
    .point_valid         (point_valid),
    .point_height        (point_height),
    .point_stagger       (point_stagger),
    .point_line          (point_line),
    .point_track         (point_track),
    .point_new           (point_new),
    .point_quality       (point_quality),
    .point_last          (point_last),
    .point_marker        (point_marker),
    .update_valid        (update_valid),
    .update_new          (update_new),
    .update_track        (update_track),
    .update_position     (update_position),
    .update_disparity    (update_disparity),
    .update_height       (update_height)
  );

  cgp_rotate u_rotate (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .point_valid   (point_valid),
    .point_height  (point_height),
    .point_stagger (point_stagger),
    .point_line    (point_line),
    .point_track   (point_track),
    .point_new     (point_new),
    .point_quality (point_quality),
    .point_last    (point_last),
    .point_marker  (point_marker),
    .sine          (sine),
    .cosine        (cosine),
    .word_valid    (word_valid),
    .word          (word)
  );

  cgp_roll_kalman u_roll_kalman (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .imu_data   (imu_data),
    .imu_valid  (imu_valid),
    .imu_ready  (imu_ready),
    .k0         (k0),
    .k1         (k1),
    .k2         (k2),
    .gyro_scale (gyro_scale),
    .roll       (roll),
    .rate       (rate),
    .bias       (bias),
    .sine       (sine),
    .cosine     (cosine)
  );

  cgp_out_queue u_out_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .word_valid     (word_valid),
    .word           (word),
    .mem_enable     (outq_enable),
    .mem_write      (outq_write),
    .mem_address    (outq_address),
    .mem_write_data (outq_write_data),
    .mem_write_mask (outq_write_mask),
    .mem_read_data  (outq_read_data),
    .pts_tdata      (pts_tdata),
    .pts_tvalid     (pts_tvalid),
    .pts_tlast      (pts_tlast),
    .pts_tready     (pts_tready),
    .queue_admit    (queue_admit),
    .queue_room     (queue_room)
  );

  // host access
  logic                     core_request;
  logic                     core_write;
  logic [15:0]              core_address;
  logic [31:0]              core_write_data;
  logic                     core_done;
  logic [31:0]              core_read_data;
  logic                     core_error;

  cgp_apb_bridge u_apb_bridge (
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .core_request    (core_request),
    .core_write      (core_write),
    .core_address    (core_address),
    .core_write_data (core_write_data),
    .core_done       (core_done),
    .core_read_data  (core_read_data),
    .core_error      (core_error)
  );

  cgp_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .core_request         (core_request),
    .core_write           (core_write),
    .core_address         (core_address),
    .core_write_data      (core_write_data),
    .core_done            (core_done),
    .core_read_data       (core_read_data),
    .core_error           (core_error),
    .hist_freeze          (hist_freeze),
    .cal_update           (cal_update),
    .track_clear          (track_clear),
    .shadow_coefficients  (shadow_coefficients),
    .coefficient_pending0 (coefficient_pending0),
    .coefficient_pending1 (coefficient_pending1),
    .coefficient_taken0   (coefficient_taken0),
    .coefficient_taken1   (coefficient_taken1),
    .bonus                (bonus),
    .amplitude_weight     (amplitude_weight),
    .disparity_weight     (disparity_weight),
    .occlusion            (occlusion),
    .start0               (start0),
    .reach0               (reach0),
    .start1               (start1),
    .reach1               (reach1),
    .matcher_pending      (matcher_pending),
    .matcher_taken        (matcher_taken),
    .baseline             (baseline),
    .layer_boundary       (layer_boundary),
    .miss_limit           (miss_limit),
    .k0                   (k0),
    .k1                   (k1),
    .k2                   (k2),
    .gyro_scale           (gyro_scale),
    .thr0_request         (thr0_tab_request),
    .thr0_write           (thr0_tab_write),
    .thr0_address         (thr0_tab_address),
    .thr0_write_data      (thr0_tab_write_data),
    .thr0_done            (thr0_tab_done),
    .thr0_read_data       (thr0_tab_read_data),
    .thr1_request         (thr1_tab_request),
    .thr1_write           (thr1_tab_write),
    .thr1_address         (thr1_tab_address),
    .thr1_write_data      (thr1_tab_write_data),
    .thr1_done            (thr1_tab_done),
    .thr1_read_data       (thr1_tab_read_data),
    .hist0_request        (hist0_tab_request),
    .hist0_write          (hist0_tab_write),
    .hist0_address        (hist0_tab_address),
    .hist0_write_data     (hist0_tab_write_data),
    .hist0_done           (hist0_tab_done),
    .hist0_read_data      (hist0_tab_read_data),
    .hist1_request        (hist1_tab_request),
    .hist1_write          (hist1_tab_write),
    .hist1_address        (hist1_tab_address),
    .hist1_write_data     (hist1_tab_write_data),
    .hist1_done           (hist1_tab_done),
    .hist1_read_data      (hist1_tab_read_data),
    .cal0_request         (cal0_tab_request),
    .cal0_write           (cal0_tab_write),
    .cal0_address         (cal0_tab_address),
    .cal0_write_data      (cal0_tab_write_data),
    .cal0_done            (cal0_tab_done),
    .cal0_read_data       (cal0_tab_read_data),
    .cal1_request         (cal1_tab_request),
    .cal1_write           (cal1_tab_write),
    .cal1_address         (cal1_tab_address),
    .cal1_write_data      (cal1_tab_write_data),
    .cal1_done            (cal1_tab_done),
    .cal1_read_data       (cal1_tab_read_data),
    .frame_errors0        (frame_errors0),
    .frame_errors1        (frame_errors1),
    .unpaired0            (unpaired0),
    .unpaired1            (unpaired1),
    .queue_drops          (queue_drops),
    .lines                (lines),
    .hist_pointer0        (hist_pointer0),
    .hist_pointer1        (hist_pointer1),
    .roll                 (roll),
    .rate                 (rate),
    .bias                 (bias),
    .sine                 (sine),
    .cosine               (cosine),
    .track_position       (track_position),
    .track_disparity      (track_disparity),
    .track_valid          (track_valid),
    .track_layer          (track_layer),
    .track_miss           (track_miss)
  );

  // memories

  cgp_sram_512x64 u_cal0 (
    .clk        (clk),
    .enable     (cal0_enable),
    .write      (cal0_write),
    .address    (cal0_address),
    .write_data (cal0_write_data),
    .write_mask (cal0_write_mask),
    .read_data  (cal0_read_data)
  );

  cgp_sram_512x64 u_cal1 (
    .clk        (clk),
    .enable     (cal1_enable),
    .write      (cal1_write),
    .address    (cal1_address),
    .write_data (cal1_write_data),
    .write_mask (cal1_write_mask),
    .read_data  (cal1_read_data)
  );

  cgp_sram_256x16 u_thr0 (
    .clk        (clk),
    .enable     (thr0_enable),
    .write      (thr0_write),
    .address    (thr0_address),
    .write_data (thr0_write_data),
    .write_mask (thr0_write_mask),
    .read_data  (thr0_read_data)
  );

  cgp_sram_256x16 u_thr1 (
    .clk        (clk),
    .enable     (thr1_enable),
    .write      (thr1_write),
    .address    (thr1_address),
    .write_data (thr1_write_data),
    .write_mask (thr1_write_mask),
    .read_data  (thr1_read_data)
  );

  cgp_sram_512x32 u_hist0 (
    .clk        (clk),
    .enable     (hist0_enable),
    .write      (hist0_write),
    .address    (hist0_address),
    .write_data (hist0_write_data),
    .write_mask (hist0_write_mask),
    .read_data  (hist0_read_data)
  );

  cgp_sram_512x32 u_hist1 (
    .clk        (clk),
    .enable     (hist1_enable),
    .write      (hist1_write),
    .address    (hist1_address),
    .write_data (hist1_write_data),
    .write_mask (hist1_write_mask),
    .read_data  (hist1_read_data)
  );

  cgp_sram_512x64 u_outq (
    .clk        (clk),
    .enable     (outq_enable),
    .write      (outq_write),
    .address    (outq_address),
    .write_data (outq_write_data),
    .write_mask (outq_write_mask),
    .read_data  (outq_read_data)
  );

endmodule
