module cgp_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         core_request,
  input  logic         core_write,
  // bits 1:0 are the byte offset, which the map ignores
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  core_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  core_write_data,
  output logic         core_done,
  output logic [31:0]  core_read_data,
  output logic         core_error,

  output logic         hist_freeze,
  output logic         cal_update,
  output logic         track_clear,

  output logic [47:0]  shadow_coefficients,
  output logic         coefficient_pending0,
  output logic         coefficient_pending1,
  input  logic         coefficient_taken0,
  input  logic         coefficient_taken1,

  output logic [11:0]  bonus,
  output logic [7:0]   amplitude_weight,
  output logic [7:0]   disparity_weight,
  output logic [9:0]   occlusion,
  output logic [15:0]  start0,
  output logic [11:0]  reach0,
  output logic [15:0]  start1,
  output logic [11:0]  reach1,
  output logic         matcher_pending,
  input  logic         matcher_taken,

  output logic [15:0]  baseline,
  output logic [15:0]  layer_boundary,
  output logic [3:0]   miss_limit,
  output logic [15:0]  k0,
  output logic [15:0]  k1,
  output logic [15:0]  k2,
  output logic [15:0]  gyro_scale,

  output logic         thr0_request,
  output logic         thr0_write,
  output logic [11:0]  thr0_address,
  output logic [31:0]  thr0_write_data,
  input  logic         thr0_done,
  input  logic [31:0]  thr0_read_data,

  output logic         thr1_request,
  output logic         thr1_write,
  output logic [11:0]  thr1_address,
  output logic [31:0]  thr1_write_data,
  input  logic         thr1_done,
  input  logic [31:0]  thr1_read_data,

  output logic         hist0_request,
  output logic         hist0_write,
  output logic [11:0]  hist0_address,
  output logic [31:0]  hist0_write_data,
  input  logic         hist0_done,
  input  logic [31:0]  hist0_read_data,

  output logic         hist1_request,
  output logic         hist1_write,
  output logic [11:0]  hist1_address,
  output logic [31:0]  hist1_write_data,
  input  logic         hist1_done,
  input  logic [31:0]  hist1_read_data,

  output logic         cal0_request,
  output logic         cal0_write,
  output logic [11:0]  cal0_address,
  output logic [31:0]  cal0_write_data,
  input  logic         cal0_done,
  input  logic [31:0]  cal0_read_data,

  output logic         cal1_request,
  output logic         cal1_write,
  output logic [11:0]  cal1_address,
  output logic [31:0]  cal1_write_data,
  input  logic         cal1_done,
  input  logic [31:0]  cal1_read_data,

  input  logic [15:0]  frame_errors0,
  input  logic [15:0]  frame_errors1,
  input  logic [15:0]  unpaired0,
  input  logic [15:0]  unpaired1,
  input  logic [15:0]  queue_drops,
  input  logic [15:0]  lines,
  input  logic [8:0]   hist_pointer0,
  input  logic [8:0]   hist_pointer1,
  input  logic [23:0]  roll,
  input  logic [23:0]  rate,
  input  logic [23:0]  bias,
  input  logic [15:0]  sine,
  input  logic [15:0]  cosine,
  input  logic [127:0] track_position,
  input  logic [127:0] track_disparity,
  input  logic [7:0]   track_valid,
  input  logic [7:0]   track_layer,
  input  logic [31:0]  track_miss
);

  localparam logic [31:0] ID_VALUE = 32'h4347_5001;

  localparam int CONFIG_FIRST = 4;
  localparam int CONFIG_COUNT = 10;

  // COEF01, COEF23, MATCH_W, MATCH_OCC, LAYER0, LAYER1, BASELINE, TRACK_CFG, KF_GAIN0, KF_GAIN1
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h0FFF_0FFF,
    32'h0FFF_0FFF,
    32'hFFFF_0FFF,
    32'h0000_03FF,
    32'h0FFF_FFFF,
    32'h0FFF_FFFF,
    32'h0000_FFFF,
    32'h000F_FFFF,
    32'hFFFF_FFFF,
    32'hFFFF_FFFF
  };

  logic [13:0] access_word;
  logic        access_write;
  logic [31:0] access_data;
  logic        decoding;
  logic        start;
  logic        register_area;
  logic [5:0]  register_index;
  logic        register_write;
  logic [5:0]  table_hit;
  logic [5:0]  table_request;
  logic [5:0]  table_done;
  logic        table_busy;
  logic        control_write;
  logic        commit_write;
  logic [31:0] register_data;
  logic        register_hit;
  logic [2:0]  track;
  logic [3:0]  config_index;
  logic [31:0] table_data;
  logic [31:0] config_word [CONFIG_COUNT];

  assign start = core_request && !decoding && !table_busy && !core_done;

  // access held for its whole length, also as the table port
  always_ff @(posedge clk) begin
    if (start) begin
      access_word  <= core_address[15:2];
      access_write <= core_write;
      access_data  <= core_write_data;
    end
  end

  // decode
  assign register_area  = access_word[13:6] == '0;
  assign register_index = access_word[5:0];

  // table order: thr0, thr1, hist0, hist1, cal0, cal1
  assign table_hit[0] = access_word[13:8] == 6'b0100_00;
  assign table_hit[1] = access_word[13:8] == 6'b0100_01;
  assign table_hit[2] = access_word[13:9] == 5'b0101_0;
  assign table_hit[3] = access_word[13:9] == 5'b0101_1;
  assign table_hit[4] = access_word[13:10] == 4'h2;
  assign table_hit[5] = access_word[13:10] == 4'h3;

  assign register_write = decoding && access_write && register_area;

  // register read
  assign track        = register_index[3:1];
  assign config_index = 4'(register_index - 6'(CONFIG_FIRST));

  always_comb begin
    register_data = '0;
    register_hit  = 1'b1;
    case (register_index)
      6'd0:  register_data = ID_VALUE;
      6'd1:  register_data = {30'd0, cal_update, hist_freeze};
      6'd2:  register_data = {30'd0, matcher_pending, coefficient_pending0 || coefficient_pending1};
      6'd16: register_data = {16'd0, frame_errors0};
      6'd17: register_data = {16'd0, frame_errors1};
      6'd18: register_data = {16'd0, unpaired0};
      6'd19: register_data = {16'd0, unpaired1};
      6'd20: register_data = {16'd0, queue_drops};
      6'd21: register_data = {16'd0, lines};
      6'd22: register_data = {23'd0, hist_pointer0};
      6'd23: register_data = {23'd0, hist_pointer1};
      6'd24: register_data = {8'd0, roll};
      6'd25: register_data = {8'd0, rate};
      6'd26: register_data = {8'd0, bias};
      6'd27: register_data = {sine, cosine};
      default: begin
        if (register_index >= 6'(CONFIG_FIRST) && register_index < 6'(CONFIG_FIRST + CONFIG_COUNT)) begin
          for (int r = 0; r < CONFIG_COUNT; r++) begin
            if (config_index == 4'(r)) begin
              register_data = config_word[r];
            end
          end
        end else if (register_index[5:4] == 2'b10 && !register_index[0]) begin
          register_data = {track_disparity[16*track +: 16], track_position[16*track +: 16]};
        end else if (register_index[5:4] == 2'b10) begin
          register_data = {24'd0, track_miss[4*track +: 4], 2'd0, track_layer[track], track_valid[track]};
        end else begin
          register_hit = 1'b0;
        end
      end
    endcase
  end

  // table data
  assign table_done = table_request & {cal1_done, cal0_done, hist1_done, hist0_done, thr1_done, thr0_done};

  always_comb begin
    table_data = '0;
    if (table_done[0]) begin
      table_data = thr0_read_data;
    end
    if (table_done[1]) begin
      table_data = thr1_read_data;
    end
    if (table_done[2]) begin
      table_data = hist0_read_data;
    end
    if (table_done[3]) begin
      table_data = hist1_read_data;
    end
    if (table_done[4]) begin
      table_data = cal0_read_data;
    end
    if (table_done[5]) begin
      table_data = cal1_read_data;
    end
  end

  assign table_busy = table_request != '0;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoding      <= 1'b0;
      table_request <= '0;
      core_done     <= 1'b0;
      core_error    <= 1'b0;
    end else begin
      decoding  <= start;
      core_done <= 1'b0;
      if (decoding) begin
        if (register_area || table_hit == '0) begin
          core_done  <= 1'b1;
          core_error <= !(register_area && register_hit);
        end else begin
          table_request <= table_hit;
        end
      end else if (table_done != '0) begin
        table_request <= '0;
        core_done     <= 1'b1;
        core_error    <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decoding) begin
      core_read_data <= register_area && register_hit && !access_write ? register_data : '0;
    end else if (table_done != '0) begin
      core_read_data <= access_write ? '0 : table_data;
    end
  end

  // configuration banks, each clocked only by its own write
  for (genvar r = 0; r < CONFIG_COUNT; r++) begin : g_config
    logic        bank_clk;
    logic [31:0] bank;

    cgp_clock_gate u_gate (
      .clk       (clk),
      .enable    (register_write && register_index == 6'(CONFIG_FIRST + r)),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        bank <= access_data & CONFIG_MASK[r];
      end
    end

    assign config_word[r] = bank;
  end

  assign shadow_coefficients = {config_word[1][27:16], config_word[1][11:0],
                                config_word[0][27:16], config_word[0][11:0]};
  assign bonus               = config_word[2][11:0];
  assign amplitude_weight    = config_word[2][23:16];
  assign disparity_weight    = config_word[2][31:24];
  assign occlusion           = config_word[3][9:0];
  assign start0              = config_word[4][15:0];
  assign reach0              = config_word[4][27:16];
  assign start1              = config_word[5][15:0];
  assign reach1              = config_word[5][27:16];
  assign baseline            = config_word[6][15:0];
  assign layer_boundary      = config_word[7][15:0];
  assign miss_limit          = config_word[7][19:16];
  assign k0                  = config_word[8][15:0];
  assign k1                  = config_word[8][31:16];
  assign k2                  = config_word[9][15:0];
  assign gyro_scale          = config_word[9][31:16];

  // control and commit
  assign control_write = register_write && register_index == 6'd1;
  assign commit_write  = register_write && register_index == 6'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_freeze          <= 1'b0;
      cal_update           <= 1'b0;
      track_clear          <= 1'b0;
      coefficient_pending0 <= 1'b0;
      coefficient_pending1 <= 1'b0;
      matcher_pending      <= 1'b0;
    end else begin
      if (control_write) begin
        hist_freeze <= access_data[0];
        cal_update  <= access_data[1];
      end
      track_clear <= control_write && access_data[2];

      // a commit in the cycle of a copy marks the set pending again
      if (commit_write && access_data[0]) begin
        coefficient_pending0 <= 1'b1;
        coefficient_pending1 <= 1'b1;
      end else begin
        if (coefficient_taken0) begin
          coefficient_pending0 <= 1'b0;
        end
        if (coefficient_taken1) begin
          coefficient_pending1 <= 1'b0;
        end
      end
      if (commit_write && access_data[1]) begin
        matcher_pending <= 1'b1;
      end else if (matcher_taken) begin
        matcher_pending <= 1'b0;
      end
    end
  end

  // table ports
  assign {thr1_request, thr0_request}   = table_request[1:0];
  assign {hist1_request, hist0_request} = table_request[3:2];
  assign {cal1_request, cal0_request}   = table_request[5:4];

  assign thr0_write  = access_write;
  assign thr1_write  = access_write;
  assign hist0_write = access_write;
  assign hist1_write = access_write;
  assign cal0_write  = access_write;
  assign cal1_write  = access_write;

  assign thr0_address  = {4'd0, access_word[7:0]};
  assign thr1_address  = {4'd0, access_word[7:0]};
  assign hist0_address = {3'd0, access_word[8:0]};
  assign hist1_address = {3'd0, access_word[8:0]};
  assign cal0_address  = {2'd0, access_word[9:0]};
  assign cal1_address  = {2'd0, access_word[9:0]};

  assign thr0_write_data  = access_data;
  assign thr1_write_data  = access_data;
  assign hist0_write_data = access_data;
  assign hist1_write_data = access_data;
  assign cal0_write_data  = access_data;
  assign cal1_write_data  = access_data;

endmodule
