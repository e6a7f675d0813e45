module cgp_roll_kalman (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [47:0] imu_data,
  input  logic        imu_valid,
  output logic        imu_ready,

  input  logic [15:0] k0,
  input  logic [15:0] k1,
  input  logic [15:0] k2,
  input  logic [15:0] gyro_scale,

  output logic [23:0] roll,
  output logic [23:0] rate,
  output logic [23:0] bias,
  output logic [15:0] sine,
  output logic [15:0] cosine
);

  typedef enum logic [3:0] {
    IDLE,
    SCALE,
    PREDICT,
    PROPAGATE,
    PREROTATE,
    VECTOR,
    INNOVATE,
    GAIN,
    UPDATE_ROLL,
    UPDATE_RATE,
    UPDATE_BIAS,
    ROTATE,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    GAIN_SCALE,
    GAIN_ROLL,
    GAIN_RATE,
    GAIN_BIAS
  } gain_t;

  state_t state;
  logic [3:0] count;
  logic gated_clk;
  logic accept;

  assign accept = imu_valid & imu_ready;

  cgp_clock_gate u_gate (
    .clk       (clk),
    .enable    ((state != IDLE) | ~imu_ready | imu_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // shared multiplier
  // the product is kept as operand * gain >>> 8 because the low bits are never used
  logic signed [23:0] operand;
  gain_t              gain_select;
  logic [15:0]        gain;
  logic signed [31:0] partial_high;
  logic signed [23:0] partial_low;
  logic signed [31:0] product;

  always_comb begin
    case (gain_select)
      GAIN_SCALE: gain = gyro_scale;
      GAIN_ROLL: gain = k0;
      GAIN_RATE: gain = k1;
      default: gain = k2;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low <= '0;
      product <= '0;
    end else begin
      partial_high <= 32'(operand) * 32'(signed'({1'b0, gain[15:8]}));
      partial_low <= 24'((32'(operand) * 32'(signed'({1'b0, gain[7:0]}))) >>> 8);
      product <= partial_high + 32'(partial_low);
    end
  end

  // cordic engine
  logic signed [17:0] x;
  logic signed [17:0] y;
  logic signed [19:0] z;
  logic               negate;
  logic               prerotate;
  logic [3:0]         iteration;
  logic               upward;
  logic signed [17:0] x_shifted;
  logic signed [17:0] y_shifted;
  logic signed [19:0] angle;
  logic signed [17:0] x_next;
  logic signed [17:0] y_next;
  logic signed [19:0] z_next;

  assign prerotate = state == PREROTATE;
  assign iteration = count;
  assign upward = (state == ROTATE) ? z[19] : ~y[17];
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_comb begin
    case (iteration)
      4'd0: angle = prerotate ? 20'sd262144 : 20'sd131072;
      4'd1: angle = 20'sd77376;
      4'd2: angle = 20'sd40884;
      4'd3: angle = 20'sd20753;
      4'd4: angle = 20'sd10417;
      4'd5: angle = 20'sd5213;
      4'd6: angle = 20'sd2607;
      4'd7: angle = 20'sd1304;
      4'd8: angle = 20'sd652;
      4'd9: angle = 20'sd326;
      4'd10: angle = 20'sd163;
      4'd11: angle = 20'sd81;
      4'd12: angle = 20'sd41;
      4'd13: angle = 20'sd20;
      4'd14: angle = 20'sd10;
      default: angle = 20'sd5;
    endcase
  end

  // the quadrant move of atan2 is an iteration of shift 0 that adds to zero instead of
  // to x and y
  assign x_next = (prerotate ? 18'sd0 : x) + (upward ? y_shifted : ~y_shifted) + 18'(!upward);
  assign y_next = (prerotate ? 18'sd0 : y) + (upward ? ~x_shifted : x_shifted) + 18'(upward);
  assign z_next = z + (upward ? angle : -angle);

  // rotation angle fold
  logic [19:0] theta;
  logic        fold;

  assign theta = roll[23:4];
  assign fold = ((theta[19:18] == 2'b01) & (theta[17:0] != 18'd0)) | (theta[19:18] == 2'b10);

  // shared adder
  logic signed [23:0] wp;
  logic signed [23:0] pp;
  logic signed [23:0] alu_a;
  logic signed [23:0] alu_b;
  logic               alu_subtract;
  logic signed [24:0] alu_operand;
  logic signed [24:0] alu_sum;
  logic signed [23:0] alu_wrap;
  logic signed [23:0] alu_saturate;
  logic signed [23:0] gain_term;

  assign gain_term = product[31:8];

  always_comb begin
    alu_a = pp;
    alu_b = gain_term;
    alu_subtract = 1'b0;
    case (state)
      PREDICT: begin
        // gs is not limited because (g * G) >>> 8 always fits in 24 bits
        alu_a = product[23:0];
        alu_b = bias;
        alu_subtract = 1'b1;
      end
      PROPAGATE: begin
        alu_a = roll;
        alu_b = wp;
      end
      INNOVATE: begin
        alu_a = {z, 4'd0};
        alu_b = pp;
        alu_subtract = 1'b1;
      end
      UPDATE_RATE: begin
        alu_a = wp;
      end
      UPDATE_BIAS: begin
        alu_a = bias;
        alu_subtract = 1'b1;
      end
      default: begin
      end
    endcase
  end

  assign alu_operand = alu_subtract ? ~25'(alu_b) : 25'(alu_b);
  assign alu_sum = 25'(alu_a) + alu_operand + 25'(alu_subtract);
  assign alu_wrap = alu_sum[23:0];

  always_comb begin
    if (alu_sum[24] == alu_sum[23]) begin
      alu_saturate = alu_sum[23:0];
    end else if (alu_sum[24]) begin
      alu_saturate = 24'sh800000;
    end else begin
      alu_saturate = 24'sh7fffff;
    end
  end

  // sine and cosine limits
  logic signed [15:0] cosine_limited;
  logic signed [15:0] sine_limited;

  always_comb begin
    if (x > 18'sd16384) begin
      cosine_limited = 16'sd16384;
    end else if (x < -18'sd16384) begin
      cosine_limited = -16'sd16384;
    end else begin
      cosine_limited = x[15:0];
    end

    if (y > 18'sd16384) begin
      sine_limited = 16'sd16384;
    end else if (y < -18'sd16384) begin
      sine_limited = -16'sd16384;
    end else begin
      sine_limited = y[15:0];
    end
  end

  // sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      imu_ready <= 1'b0;
      operand <= '0;
      gain_select <= GAIN_SCALE;
      x <= '0;
      y <= '0;
      z <= '0;
      negate <= 1'b0;
      wp <= '0;
      pp <= '0;
      roll <= '0;
      rate <= '0;
      bias <= '0;
      sine <= '0;
      cosine <= 16'd16384;
    end else begin
      count <= count + 4'd1;
      case (state)
        IDLE: begin
          imu_ready <= 1'b1;
          if (accept) begin
            imu_ready <= 1'b0;
            operand <= 24'(signed'(imu_data[47:32]));
            gain_select <= GAIN_SCALE;
            x <= 18'(signed'(imu_data[15:0]));
            y <= 18'(signed'(imu_data[31:16]));
            z <= '0;
            count <= '0;
            state <= SCALE;
          end
        end

        SCALE: begin
          if (count == 4'd1) begin
            state <= PREDICT;
          end
        end

        PREDICT: begin
          wp <= alu_saturate;
          state <= PROPAGATE;
        end

        PROPAGATE: begin
          pp <= alu_wrap;
          count <= '0;
          state <= PREROTATE;
        end

        PREROTATE: begin
          if (x[17]) begin
            x <= x_next;
            y <= y_next;
            z <= z_next;
          end
          count <= '0;
          state <= VECTOR;
        end

        VECTOR: begin
          x <= x_next;
          y <= y_next;
          z <= z_next;
          if (count == 4'd15) begin
            state <= INNOVATE;
          end
        end

        INNOVATE: begin
          operand <= alu_wrap;
          gain_select <= GAIN_ROLL;
          count <= '0;
          state <= GAIN;
        end

        GAIN: begin
          gain_select <= (count == 4'd0) ? GAIN_RATE : GAIN_BIAS;
          if (count == 4'd1) begin
            state <= UPDATE_ROLL;
          end
        end

        UPDATE_ROLL: begin
          roll <= alu_wrap;
          state <= UPDATE_RATE;
        end

        UPDATE_RATE: begin
          rate <= alu_saturate;
          x <= 18'sd9949;
          y <= '0;
          z <= {theta[19] ^ fold, theta[18:0]};
          negate <= fold;
          state <= UPDATE_BIAS;
        end

        UPDATE_BIAS: begin
          bias <= alu_saturate;
          count <= '0;
          state <= ROTATE;
        end

        ROTATE: begin
          x <= x_next;
          y <= y_next;
          z <= z_next;
          if (count == 4'd15) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          cosine <= negate ? -cosine_limited : cosine_limited;
          sine <= negate ? -sine_limited : sine_limited;
          imu_ready <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
