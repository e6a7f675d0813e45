module cgp_ridge_filter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_end,
  input  logic        beat_abort,
  input  logic [9:0]  pixel_even,
  input  logic [9:0]  pixel_odd,

  input  logic [47:0] shadow_coefficients,
  input  logic        coefficient_pending,
  output logic        coefficient_taken,

  output logic        response_valid,
  output logic [10:0] response_index,
  output logic [15:0] response_even,
  output logic [15:0] response_odd,
  output logic        response_has_even,
  output logic        response_has_odd,
  output logic        response_first,
  output logic        response_end,
  output logic        response_abort
);

  import cgp_pkg::*;

  // control carried with the data
  typedef struct packed {
    logic        emit;
    logic        first;
    logic        last;
    logic        discard;
    logic [10:0] index;
    logic        has_even;
    logic        has_odd;
  } token_t;

  logic [9:0]  window_even [1:3];
  logic [9:0]  window_odd  [1:3];
  logic [10:0] beat_count;

  logic signed [11:0] c0;
  logic signed [11:0] c1;
  logic signed [11:0] c2;
  logic signed [11:0] c3;

  token_t token;
  token_t token_stage1;
  token_t token_stage2;

  logic [9:0]  centre_pixel  [2];
  logic [10:0] pair_sum1   [2];
  logic [10:0] pair_sum2   [2];
  logic [10:0] pair_sum3   [2];

  logic signed [23:0] partial01 [2];
  logic signed [23:0] partial23 [2];

  logic signed [24:0] total [2];
  logic signed [15:0] clipped [2];

  // pixel window, beat j-1 in slot 1 down to beat j-3 in slot 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 3; s++) begin
        window_even[s] <= '0;
        window_odd[s]  <= '0;
      end
    end else if (beat_valid) begin
      window_even[1] <= pixel_even;
      window_odd[1]  <= pixel_odd;
      for (int s = 2; s <= 3; s++) begin
        window_even[s] <= window_even[s-1];
        window_odd[s]  <= window_odd[s-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_valid) begin
      beat_count <= beat_first ? 11'd1 : beat_count + 11'd1;
    end
  end

  // slot m = j-1 for beat j carries R[2m-1] and R[2m], so the end beat brings the last
  // response R[4092] and no flush cycle is needed
  always_comb begin
    logic [10:0] index;

    index = beat_count - 11'd1;

    token          = '0;
    token.emit     = beat_valid && !beat_first;
    token.first    = beat_valid && beat_first;
    token.last     = beat_valid && beat_end;
    token.discard  = beat_valid && beat_abort;
    token.index    = index;
    token.has_even = index >= 11'd2;
    token.has_odd  = index >= 11'd2;
  end

  // stage 1: symmetric pre-add, lane 0 even pixel 2j-2, lane 1 odd pixel 2j-3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_stage1 <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        centre_pixel[lane] <= '0;
        pair_sum1[lane]    <= '0;
        pair_sum2[lane]    <= '0;
        pair_sum3[lane]    <= '0;
      end
    end else begin
      token_stage1 <= token;

      centre_pixel[0] <= window_even[1];
      pair_sum1[0]    <= {1'b0, window_odd[2]} + {1'b0, window_odd[1]};
      pair_sum2[0]    <= {1'b0, window_even[2]} + {1'b0, pixel_even};
      pair_sum3[0]    <= {1'b0, window_odd[3]} + {1'b0, pixel_odd};

      centre_pixel[1] <= window_odd[2];
      pair_sum1[1]    <= {1'b0, window_even[2]} + {1'b0, window_even[1]};
      pair_sum2[1]    <= {1'b0, window_odd[3]} + {1'b0, window_odd[1]};
      pair_sum3[1]    <= {1'b0, window_even[3]} + {1'b0, pixel_even};
    end
  end

  // coefficient set, copied at the first beat of a line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_taken <= 1'b0;
      c0                <= '0;
      c1                <= '0;
      c2                <= '0;
      c3                <= '0;
    end else begin
      coefficient_taken <= beat_valid && beat_first && coefficient_pending;
      if (beat_valid && beat_first && coefficient_pending) begin
        c0 <= shadow_coefficients[11:0];
        c1 <= shadow_coefficients[23:12];
        c2 <= shadow_coefficients[35:24];
        c3 <= shadow_coefficients[47:36];
      end
    end
  end

  // stage 2: two sums of two products per lane, which just fit 24 bits at full scale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_stage2 <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        partial01[lane] <= '0;
        partial23[lane] <= '0;
      end
    end else begin
      token_stage2 <= token_stage1;
      for (int lane = 0; lane < 2; lane++) begin
        partial01[lane] <= c0 * $signed({2'b00, centre_pixel[lane]}) + c1 * $signed({1'b0, pair_sum1[lane]});
        partial23[lane] <= c2 * $signed({1'b0, pair_sum2[lane]}) + c3 * $signed({1'b0, pair_sum3[lane]});
      end
    end
  end

  // stage 3: sum, shift and saturate
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      total[lane] = 25'(partial01[lane]) + 25'(partial23[lane]);
      if (total[lane] > 25'sd524287) begin
        clipped[lane] = 16'sh7FFF;
      end else if (total[lane] < -25'sd524288) begin
        clipped[lane] = 16'sh8000;
      end else begin
        clipped[lane] = total[lane][19:4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid    <= 1'b0;
      response_index    <= '0;
      response_even     <= '0;
      response_odd      <= '0;
      response_has_even <= 1'b0;
      response_has_odd  <= 1'b0;
      response_first    <= 1'b0;
      response_end      <= 1'b0;
      response_abort    <= 1'b0;
    end else begin
      response_valid    <= token_stage2.emit;
      response_index    <= token_stage2.index;
      response_even     <= clipped[0];
      response_odd      <= clipped[1];
      response_has_even <= token_stage2.has_even;
      response_has_odd  <= token_stage2.has_odd;
      response_first    <= token_stage2.first;
      response_end      <= token_stage2.last;
      response_abort    <= token_stage2.discard;
    end
  end

endmodule
