module cgp_matcher_score (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,

  input  logic               column_valid,
  input  logic               column_first,
  input  logic               column_layer,
  input  logic [15:0]        feed_position,
  input  logic [15:0]        feed_amplitude,

  input  logic [15:0]        row_position,
  input  logic [15:0]        row_amplitude,

  input  logic [127:0]       sorted_disparity,
  input  logic [23:0]        sorted_track,
  input  logic [7:0]         sorted_present,
  input  logic [125:0]       boundary,
  input  logic [6:0]         boundary_valid,
  input  logic [11:0]        bonus,
  input  logic [7:0]         amplitude_weight,
  input  logic [7:0]         disparity_weight,
  input  logic [15:0]        start0,
  input  logic [11:0]        reach0,
  input  logic [15:0]        start1,
  input  logic [11:0]        reach1,

  output logic               score_valid,
  output logic               score_first,
  output logic signed [17:0] score_base,
  output logic [15:0]        score_penalty,
  output logic               score_near,
  output logic [2:0]         score_track,
  output logic               score_new
);

  // distances saturate at 4096, which already fails every reach
  localparam logic [12:0] FAR = 13'd4096;

  // the range test runs beside the negation, not after it
  function automatic logic [12:0] distance(input logic signed [17:0] value);
    logic [12:0] magnitude;
    magnitude = 13'(value[17] ? -value : value);
    if (value > 18'sd4096 || value < -18'sd4096) begin
      return FAR;
    end
    return magnitude;
  endfunction

  // offset and amplitude step, registered beside the column shift stage
  logic signed [16:0] feed_offset;
  logic [16:0]        feed_gap;
  logic signed [16:0] offset;
  logic [11:0]        amplitude_step;

  always_comb begin
    feed_offset = $signed({1'b0, row_position}) - $signed({1'b0, feed_position});
    feed_gap = 17'($signed({row_amplitude[15], row_amplitude}) - $signed({feed_amplitude[15], feed_amplitude}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      amplitude_step <= '0;
    end else begin
      offset <= feed_offset;
      amplitude_step <= feed_gap[16] ? 12'((-feed_gap) >> 4) : feed_gap[15:4];
    end
  end

  // stage 1: nearest track by the sorted boundaries, distance to the start
  logic [2:0]  slot;
  logic [15:0] layer_start;

  always_comb begin
    slot = '0;
    for (int k = 0; k < 7; k++) begin
      if (boundary_valid[k] && $signed({offset, 1'b0}) >= $signed(boundary[18*k +: 18])) begin
        slot = 3'(k + 1);
      end
    end
    layer_start = column_layer ? start1 : start0;
  end

  logic               near_valid;
  logic               near_first;
  logic               near_layer;
  logic signed [16:0] near_offset;
  logic [15:0]        near_disparity;
  logic [2:0]         near_track;
  logic               near_present;
  logic [12:0]        start_distance;
  logic [15:0]        amplitude_penalty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      near_first <= 1'b0;
      near_layer <= 1'b0;
      near_offset <= '0;
      near_disparity <= '0;
      near_track <= '0;
      near_present <= 1'b0;
      start_distance <= '0;
      amplitude_penalty <= '0;
    end else begin
      near_valid <= column_valid && !flush;
      near_first <= column_first;
      near_layer <= column_layer;
      near_offset <= offset;
      near_disparity <= sorted_disparity[16*slot +: 16];
      near_track <= sorted_track[3*slot +: 3];
      near_present <= sorted_present[slot];
      start_distance <= distance(18'(offset) - 18'(signed'(layer_start)));
      amplitude_penalty <= 16'(({8'd0, amplitude_step} * {12'd0, amplitude_weight}) >> 4);
    end
  end

  // stage 2: nearest track if within reach, else the start
  logic [12:0] track_distance;
  logic [11:0] near_reach;
  logic        on_track;

  always_comb begin
    track_distance = distance(18'(near_offset) - 18'(signed'(near_disparity)));
    near_reach = near_layer ? reach1 : reach0;
    on_track = near_present && track_distance <= {1'b0, near_reach};
  end

  logic               chosen_valid;
  logic               chosen_first;
  logic               chosen_near;
  logic [11:0]        chosen_distance;
  logic [2:0]         chosen_track;
  logic               chosen_new;
  logic signed [17:0] chosen_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
      chosen_first <= 1'b0;
      chosen_near <= 1'b0;
      chosen_distance <= '0;
      chosen_track <= '0;
      chosen_new <= 1'b0;
      chosen_base <= '0;
    end else begin
      chosen_valid <= near_valid && !flush;
      chosen_first <= near_first;
      chosen_near <= on_track || start_distance <= {1'b0, near_reach};
      // a distance of 4096 fails the reach test, so its low twelve bits serve as min(dist, 4095)
      chosen_distance <= 12'(on_track ? track_distance : start_distance);
      chosen_track <= on_track ? near_track : 3'd0;
      chosen_new <= !on_track;
      chosen_base <= $signed({6'd0, bonus}) - $signed({2'b00, amplitude_penalty});
    end
  end

  // stage 3: disparity penalty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_first <= 1'b0;
      score_base <= '0;
      score_penalty <= '0;
      score_near <= 1'b0;
      score_track <= '0;
      score_new <= 1'b0;
    end else begin
      score_valid <= chosen_valid && !flush;
      score_first <= chosen_first;
      score_base <= chosen_base;
      score_penalty <= 16'(({8'd0, chosen_distance} * {12'd0, disparity_weight}) >> 4);
      score_near <= chosen_near;
      score_track <= chosen_track;
      score_new <= chosen_new;
    end
  end

endmodule
