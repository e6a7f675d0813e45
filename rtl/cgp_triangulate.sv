module cgp_triangulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_valid,
  output logic        result_ready,
  input  logic [11:0] result_line,
  input  logic [15:0] result_position0,
  input  logic [15:0] result_position1,
  input  logic [2:0]  result_track,
  input  logic        result_new,
  input  logic [3:0]  result_quality,
  input  logic        result_last,
  input  logic        result_marker,

  output logic        cal0_mem_enable,
  output logic        cal0_mem_write,
  output logic [8:0]  cal0_mem_address,
  output logic [63:0] cal0_mem_write_data,
  output logic [63:0] cal0_mem_write_mask,
  input  logic [63:0] cal0_mem_read_data,

  output logic        cal1_mem_enable,
  output logic        cal1_mem_write,
  output logic [8:0]  cal1_mem_address,
  output logic [63:0] cal1_mem_write_data,
  output logic [63:0] cal1_mem_write_mask,
  input  logic [63:0] cal1_mem_read_data,

  input  logic        cal0_tab_request,
  input  logic        cal0_tab_write,
  input  logic [11:0] cal0_tab_address,
  input  logic [31:0] cal0_tab_write_data,
  output logic        cal0_tab_done,
  output logic [31:0] cal0_tab_read_data,

  input  logic        cal1_tab_request,
  input  logic        cal1_tab_write,
  input  logic [11:0] cal1_tab_address,
  input  logic [31:0] cal1_tab_write_data,
  output logic        cal1_tab_done,
  output logic [31:0] cal1_tab_read_data,

  input  logic [15:0] baseline,
  input  logic        cal_update,

  output logic        idle,

  output logic        point_valid,
  output logic [15:0] point_height,
  output logic [15:0] point_stagger,
  output logic [11:0] point_line,
  output logic [2:0]  point_track,
  output logic        point_new,
  output logic [3:0]  point_quality,
  output logic        point_last,
  output logic        point_marker,

  output logic        update_valid,
  output logic        update_new,
  output logic [2:0]  update_track,
  output logic [15:0] update_position,
  output logic [15:0] update_disparity,
  output logic [15:0] update_height
);

  localparam int DIVIDE_STAGES = 7;

  typedef struct packed {
    logic [11:0] line;
    logic [2:0]  track;
    logic        new_track;
    logic [3:0]  quality;
    logic        last;
    logic        marker;
    logic [15:0] position;
    logic [15:0] disparity;
  } point_info_t;

  function automatic logic [16:0] divide_step(
    input logic [15:0] remainder,
    input logic [15:0] divisor,
    input logic        dividend_bit
  );
    logic [16:0] shifted;
    logic [16:0] difference;
    logic        subtract;
    shifted = {remainder, dividend_bit};
    difference = {1'b0, shifted[15:0]} - {1'b0, divisor};
    subtract = shifted[16] | ~difference[16];
    return {subtract, subtract ? difference[15:0] : shifted[15:0]};
  endfunction

  logic gated_clk;
  logic slope0_busy;
  logic slope1_busy;

  cgp_clock_gate u_gate (
    .clk       (clk),
    .enable    (result_valid | ~idle | slope0_busy | slope1_busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // accept and second read
  logic        request_valid;
  logic        request_second;
  logic        request_straddle;
  logic        request_advance0;
  logic        request_advance1;
  point_info_t request_info;
  logic [15:0] request_position1;
  logic        second_pending;
  logic        accept;
  logic        read_start;
  logic        advance0;
  logic        advance1;
  logic signed [16:0] disparity_full;
  point_info_t accept_info;

  assign second_pending = request_valid & request_straddle & ~request_second;
  assign result_ready = ~second_pending;
  assign accept = result_valid & result_ready;
  assign read_start = accept & ~result_marker;

  assign advance0 = (result_position0[6:5] == 2'd3) & (result_position0[15:7] != 9'h1ff);
  assign advance1 = (result_position1[6:5] == 2'd3) & (result_position1[15:7] != 9'h1ff);
  assign disparity_full = 17'(result_position0) - 17'(result_position1);

  always_comb begin
    accept_info.line = result_line;
    accept_info.track = result_track;
    accept_info.new_track = result_new;
    accept_info.quality = (cal_update | result_marker) ? 4'd0 : result_quality;
    accept_info.last = result_last;
    accept_info.marker = result_marker;
    accept_info.position = result_position0;
    if (disparity_full > 17'sd32767) begin
      accept_info.disparity = 16'h7fff;
    end else if (disparity_full < -17'sd32768) begin
      accept_info.disparity = 16'h8000;
    end else begin
      accept_info.disparity = disparity_full[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_second <= 1'b0;
      request_straddle <= 1'b0;
      request_advance0 <= 1'b0;
      request_advance1 <= 1'b0;
      request_info <= '0;
      request_position1 <= '0;
    end else if (accept) begin
      request_valid <= 1'b1;
      request_second <= 1'b0;
      request_straddle <= ~result_marker & (advance0 | advance1);
      request_advance0 <= advance0;
      request_advance1 <= advance1;
      request_info <= accept_info;
      request_position1 <= result_position1;
    end else if (second_pending) begin
      request_second <= 1'b1;
    end else begin
      request_valid <= 1'b0;
    end
  end

  // read pipeline
  logic        macro_valid;
  point_info_t macro_info;
  logic [15:0] macro_position1;
  logic        capture_valid;
  point_info_t capture_info;
  logic [15:0] capture_position1;
  logic        interpolate_valid;
  point_info_t interpolate_info;
  logic [4:0]  interpolate_fraction1;
  logic        slope_valid;
  point_info_t slope_info;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      macro_info <= '0;
      macro_position1 <= '0;
      capture_valid <= 1'b0;
      capture_info <= '0;
      capture_position1 <= '0;
      interpolate_valid <= 1'b0;
      interpolate_info <= '0;
      interpolate_fraction1 <= '0;
      slope_valid <= 1'b0;
      slope_info <= '0;
    end else begin
      macro_valid <= request_valid & ~second_pending;
      macro_info <= request_info;
      macro_position1 <= request_position1;
      capture_valid <= macro_valid;
      capture_info <= macro_info;
      capture_position1 <= macro_position1;
      interpolate_valid <= capture_valid;
      interpolate_info <= capture_info;
      interpolate_fraction1 <= capture_position1[4:0];
      slope_valid <= interpolate_valid;
      slope_info <= interpolate_info;
    end
  end

  // calibration lookup per camera
  logic [15:0] slope0;
  logic [15:0] slope1;

  // the camera that does not straddle reads its row again, so that both final rows
  // reach the capture flops in the same cycle
  cgp_triangulate_slope u_slope0 (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .read_start       (read_start),
    .read_row         (result_position0[15:7]),
    .read_next        (second_pending),
    .read_advance     (request_advance0),
    .tab_request      (cal0_tab_request),
    .tab_write        (cal0_tab_write),
    .tab_address      (cal0_tab_address),
    .tab_write_data   (cal0_tab_write_data),
    .tab_done         (cal0_tab_done),
    .tab_read_data    (cal0_tab_read_data),
    .tab_busy         (slope0_busy),
    .mem_enable       (cal0_mem_enable),
    .mem_write        (cal0_mem_write),
    .mem_address      (cal0_mem_address),
    .mem_write_data   (cal0_mem_write_data),
    .mem_write_mask   (cal0_mem_write_mask),
    .mem_read_data    (cal0_mem_read_data),
    .capture_entry    (capture_info.position[15:5]),
    .fraction         (interpolate_info.position[4:0]),
    .slope            (slope0)
  );

  cgp_triangulate_slope u_slope1 (
    .clk              (gated_clk),
    .rst_n            (rst_n),
    .read_start       (read_start),
    .read_row         (result_position1[15:7]),
    .read_next        (second_pending),
    .read_advance     (request_advance1),
    .tab_request      (cal1_tab_request),
    .tab_write        (cal1_tab_write),
    .tab_address      (cal1_tab_address),
    .tab_write_data   (cal1_tab_write_data),
    .tab_done         (cal1_tab_done),
    .tab_read_data    (cal1_tab_read_data),
    .tab_busy         (slope1_busy),
    .mem_enable       (cal1_mem_enable),
    .mem_write        (cal1_mem_write),
    .mem_address      (cal1_mem_address),
    .mem_write_data   (cal1_mem_write_data),
    .mem_write_mask   (cal1_mem_write_mask),
    .mem_read_data    (cal1_mem_read_data),
    .capture_entry    (capture_position1[15:5]),
    .fraction         (interpolate_fraction1),
    .slope            (slope1)
  );

  // slope difference and sum
  logic signed [16:0] difference;
  logic signed [16:0] slope_sum;
  logic               divisor_valid;
  point_info_t        divisor_info;
  logic               divisor_invalid;
  logic [15:0]        divisor;
  logic [16:0]        divisor_sum;
  logic [1:0]         baseline_low;

  assign difference = 17'($signed(slope0)) - 17'($signed(slope1));
  assign slope_sum = 17'($signed(slope0)) + 17'($signed(slope1));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_valid <= 1'b0;
      divisor_info <= '0;
      divisor_invalid <= 1'b0;
      divisor <= '0;
      divisor_sum <= '0;
      baseline_low <= '0;
    end else begin
      divisor_valid <= slope_valid;
      divisor_info <= slope_info;
      divisor_invalid <= difference <= 17'sd0;
      divisor <= difference[15:0];
      divisor_sum <= slope_sum;
      baseline_low <= baseline[1:0];
    end
  end

  // restoring division
  for (genvar i = 1; i <= DIVIDE_STAGES; i++) begin : g_divide
    logic              valid;
    point_info_t       info;
    logic              invalid;
    logic              saturate;
    logic [15:0]       stage_divisor;
    logic [15:0]       remainder;
    logic [2 * i - 1:0] quotient;
    logic [16:0]       sum;
    logic              previous_valid;
    point_info_t       previous_info;
    logic              previous_invalid;
    logic              previous_saturate;
    logic [15:0]       previous_divisor;
    logic [15:0]       previous_remainder;
    logic [16:0]       previous_sum;
    logic [1:0]        dividend_bits;
    logic [16:0]       first_step;
    logic [16:0]       second_step;

    if (i == 1) begin : g_first
      assign previous_valid = divisor_valid;
      assign previous_info = divisor_info;
      assign previous_invalid = divisor_invalid;
      assign previous_saturate = {4'd0, baseline[15:4]} >= divisor;
      assign previous_divisor = divisor;
      assign previous_remainder = {4'd0, baseline[15:4]};
      assign previous_sum = divisor_sum;
      assign dividend_bits = baseline[3:2];
    end else begin : g_next
      assign previous_valid = g_divide[i - 1].valid;
      assign previous_info = g_divide[i - 1].info;
      assign previous_invalid = g_divide[i - 1].invalid;
      assign previous_saturate = g_divide[i - 1].saturate;
      assign previous_divisor = g_divide[i - 1].stage_divisor;
      assign previous_remainder = g_divide[i - 1].remainder;
      assign previous_sum = g_divide[i - 1].sum;
      assign dividend_bits = (i == 2) ? baseline_low : 2'd0;
    end

    assign first_step = divide_step(previous_remainder, previous_divisor, dividend_bits[1]);
    assign second_step = divide_step(first_step[15:0], previous_divisor, dividend_bits[0]);

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
        info <= '0;
        invalid <= 1'b0;
        saturate <= 1'b0;
        stage_divisor <= '0;
        remainder <= '0;
        sum <= '0;
      end else begin
        valid <= previous_valid;
        info <= previous_info;
        invalid <= previous_invalid;
        saturate <= previous_saturate;
        stage_divisor <= previous_divisor;
        remainder <= second_step[15:0];
        sum <= previous_sum;
      end
    end


    if (i == 1) begin : g_quotient_first
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient <= '0;
        end else begin
          quotient <= {first_step[16], second_step[16]};
        end
      end
    end else begin : g_quotient_next
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          quotient <= '0;
        end else begin
          quotient <= {g_divide[i - 1].quotient, first_step[16], second_step[16]};
        end
      end
    end
  end

  // height
  logic        height_valid;
  point_info_t height_info;
  logic        height_zero;
  logic [15:0] height;
  logic [16:0] height_sum;
  logic [16:0] last_first_step;
  logic        last_bit;
  logic [15:0] quotient;

  assign last_first_step = divide_step(g_divide[DIVIDE_STAGES].remainder, g_divide[DIVIDE_STAGES].stage_divisor, 1'b0);
  assign last_bit = last_first_step[15] | ({last_first_step[14:0], 1'b0} >= g_divide[DIVIDE_STAGES].stage_divisor);
  assign quotient = {g_divide[DIVIDE_STAGES].quotient, last_first_step[16], last_bit};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      height_valid <= 1'b0;
      height_info <= '0;
      height_zero <= 1'b0;
      height <= '0;
      height_sum <= '0;
    end else begin
      height_valid <= g_divide[DIVIDE_STAGES].valid;
      height_info <= g_divide[DIVIDE_STAGES].info;
      height_zero <= g_divide[DIVIDE_STAGES].info.marker | g_divide[DIVIDE_STAGES].invalid;
      height_sum <= g_divide[DIVIDE_STAGES].sum;
      if (g_divide[DIVIDE_STAGES].info.marker) begin
        height <= 16'd0;
      end else if (g_divide[DIVIDE_STAGES].invalid | g_divide[DIVIDE_STAGES].saturate) begin
        height <= 16'hffff;
      end else begin
        height <= quotient;
      end
    end
  end

  // stagger product
  logic               product_valid;
  point_info_t        product_info;
  logic               product_zero;
  logic [15:0]        product_height;
  logic signed [25:0] product_high;
  logic signed [25:0] product_low;
  logic signed [33:0] product_full;
  logic signed [20:0] stagger_scaled;
  logic [15:0]        stagger;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_info <= '0;
      product_zero <= 1'b0;
      product_height <= '0;
      product_high <= '0;
      product_low <= '0;
    end else begin
      product_valid <= height_valid;
      product_info <= height_info;
      product_zero <= height_zero;
      product_height <= height;
      product_high <= 26'(signed'({1'b0, height[15:8]})) * 26'($signed(height_sum));
      product_low <= 26'(signed'({1'b0, height[7:0]})) * 26'($signed(height_sum));
    end
  end

  assign product_full = (34'(product_high) <<< 8) + 34'(product_low);
  assign stagger_scaled = 21'(product_full >>> 13);

  always_comb begin
    if (product_zero) begin
      stagger = 16'd0;
    end else if (stagger_scaled > 21'sd32767) begin
      stagger = 16'h7fff;
    end else if (stagger_scaled < -21'sd32768) begin
      stagger = 16'h8000;
    end else begin
      stagger = stagger_scaled[15:0];
    end
  end

  // point and track update
  logic        keep_quality;

  assign keep_quality = (product_info.quality != 4'd0) & ~product_zero;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_height <= '0;
      point_stagger <= '0;
      point_line <= '0;
      point_track <= '0;
      point_new <= 1'b0;
      point_quality <= '0;
      point_last <= 1'b0;
      point_marker <= 1'b0;
      update_valid <= 1'b0;
      update_position <= '0;
      update_disparity <= '0;
    end else begin
      point_valid <= product_valid;
      point_height <= product_height;
      point_stagger <= stagger;
      point_line <= product_info.line;
      point_track <= product_info.track;
      point_new <= product_info.new_track;
      point_quality <= keep_quality ? product_info.quality : 4'd0;
      point_last <= product_info.last;
      point_marker <= product_info.marker;
      update_valid <= product_valid & keep_quality;
      update_position <= product_info.position;
      update_disparity <= product_info.disparity;
    end
  end

  assign update_new = point_new;
  assign update_track = point_track;
  assign update_height = point_height;

  // idle
  logic [DIVIDE_STAGES:0] divide_busy;

  assign divide_busy[0] = divisor_valid;

  for (genvar i = 1; i <= DIVIDE_STAGES; i++) begin : g_busy
    assign divide_busy[i] = g_divide[i].valid;
  end

  assign idle = ~(request_valid | macro_valid | capture_valid | interpolate_valid | slope_valid
                  | (|divide_busy) | height_valid | product_valid | point_valid);

endmodule
