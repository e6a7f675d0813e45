module cgp_rotate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        point_valid,
  input  logic [15:0] point_height,
  input  logic [15:0] point_stagger,
  input  logic [11:0] point_line,
  input  logic [2:0]  point_track,
  input  logic        point_new,
  input  logic [3:0]  point_quality,
  input  logic        point_last,
  input  logic        point_marker,

  input  logic [15:0] sine,
  input  logic [15:0] cosine,

  output logic        word_valid,
  output logic [63:0] word
);

  logic gated_clk;
  logic partial_valid;
  logic sum_valid;

  cgp_clock_gate u_gate (
    .clk       (clk),
    .enable    (point_valid | partial_valid | sum_valid | word_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // byte split of the point
  logic signed [8:0]  stagger_high;
  logic signed [8:0]  stagger_low;
  logic signed [8:0]  height_high;
  logic signed [8:0]  height_low;
  logic signed [15:0] sine_in;
  logic signed [15:0] cosine_in;

  assign stagger_high = {point_stagger[15], point_stagger[15:8]};
  assign stagger_low = {1'b0, point_stagger[7:0]};
  assign height_high = {1'b0, point_height[15:8]};
  assign height_low = {1'b0, point_height[7:0]};
  assign sine_in = sine;
  assign cosine_in = cosine;

  // partial products
  logic signed [24:0] yc_high;
  logic signed [24:0] yc_low;
  logic signed [24:0] hs_high;
  logic signed [24:0] hs_low;
  logic signed [24:0] ys_high;
  logic signed [24:0] ys_low;
  logic signed [24:0] hc_high;
  logic signed [24:0] hc_low;
  logic [11:0]        partial_line;
  logic [2:0]         partial_track;
  logic               partial_new;
  logic [3:0]         partial_quality;
  logic               partial_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      yc_high <= '0;
      yc_low <= '0;
      hs_high <= '0;
      hs_low <= '0;
      ys_high <= '0;
      ys_low <= '0;
      hc_high <= '0;
      hc_low <= '0;
      partial_line <= '0;
      partial_track <= '0;
      partial_new <= 1'b0;
      partial_quality <= '0;
      partial_last <= 1'b0;
    end else begin
      partial_valid <= point_valid;
      yc_high <= 25'(stagger_high) * 25'(cosine_in);
      yc_low <= 25'(stagger_low) * 25'(cosine_in);
      hs_high <= 25'(height_high) * 25'(sine_in);
      hs_low <= 25'(height_low) * 25'(sine_in);
      ys_high <= 25'(stagger_high) * 25'(sine_in);
      ys_low <= 25'(stagger_low) * 25'(sine_in);
      hc_high <= 25'(height_high) * 25'(cosine_in);
      hc_low <= 25'(height_low) * 25'(cosine_in);
      partial_line <= point_line;
      partial_track <= (point_marker | point_new) ? 3'd0 : point_track;
      partial_new <= point_marker | point_new;
      partial_quality <= point_marker ? 4'd0 : point_quality;
      partial_last <= point_marker | point_last;
    end
  end

  // byte-split sums
  logic signed [25:0] stagger_sum_high;
  logic signed [25:0] stagger_sum_low;
  logic signed [25:0] height_sum_high;
  logic signed [25:0] height_sum_low;
  logic [11:0]        sum_line;
  logic [2:0]         sum_track;
  logic               sum_new;
  logic [3:0]         sum_quality;
  logic               sum_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      stagger_sum_high <= '0;
      stagger_sum_low <= '0;
      height_sum_high <= '0;
      height_sum_low <= '0;
      sum_line <= '0;
      sum_track <= '0;
      sum_new <= 1'b0;
      sum_quality <= '0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
      stagger_sum_high <= 26'(yc_high) - 26'(hs_high);
      stagger_sum_low <= 26'(yc_low) - 26'(hs_low);
      height_sum_high <= 26'(ys_high) + 26'(hc_high);
      height_sum_low <= 26'(ys_low) + 26'(hc_low);
      sum_line <= partial_line;
      sum_track <= partial_track;
      sum_new <= partial_new;
      sum_quality <= partial_quality;
      sum_last <= partial_last;
    end
  end

  // scaling and limits
  logic signed [33:0] stagger_full;
  logic signed [33:0] height_full;
  logic signed [19:0] stagger_scaled;
  logic signed [19:0] height_scaled;
  logic [15:0]        stagger_out;
  logic [15:0]        height_out;

  assign stagger_full = (34'(stagger_sum_high) <<< 8) + 34'(stagger_sum_low);
  assign height_full = (34'(height_sum_high) <<< 8) + 34'(height_sum_low);
  assign stagger_scaled = 20'(stagger_full >>> 14);
  assign height_scaled = 20'(height_full >>> 14);

  always_comb begin
    if (stagger_scaled > 20'sd32767) begin
      stagger_out = 16'h7fff;
    end else if (stagger_scaled < -20'sd32768) begin
      stagger_out = 16'h8000;
    end else begin
      stagger_out = stagger_scaled[15:0];
    end

    if (height_scaled < 20'sd0) begin
      height_out = 16'h0000;
    end else if (height_scaled > 20'sd65535) begin
      height_out = 16'hffff;
    end else begin
      height_out = height_scaled[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= sum_valid;
      word <= {sum_last, sum_quality, 1'b0, 10'd0, sum_line, sum_new, sum_track, stagger_out, height_out};
    end
  end

endmodule
