module cgp_track_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         snapshot_request,
  output logic [7:0]   snapshot_valid,
  output logic [7:0]   snapshot_layer,
  output logic [127:0] snapshot_disparity,

  input  logic         update_valid,
  input  logic         update_new,
  input  logic [2:0]   update_track,
  input  logic [15:0]  update_position,
  input  logic [15:0]  update_disparity,
  input  logic [15:0]  update_height,

  input  logic [15:0]  layer_boundary,
  input  logic [3:0]   miss_limit,
  input  logic         clear,

  output logic [127:0] track_position,
  output logic [127:0] track_disparity,
  output logic [7:0]   track_valid,
  output logic [7:0]   track_layer,
  output logic [31:0]  track_miss
);

  localparam int TRACKS = 8;

  logic gated_clk;

  cgp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (snapshot_request | update_valid | clear),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  logic [15:0] position [TRACKS];
  logic [15:0] disparity [TRACKS];
  logic [3:0]  miss [TRACKS];
  logic [TRACKS-1:0] valid;
  logic [TRACKS-1:0] layer;
  logic [TRACKS-1:0] updated;

  // ageing at the snapshot
  logic [3:0]        aged_miss [TRACKS];
  logic [TRACKS-1:0] aged_valid;

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      aged_miss[t] = miss[t];
      aged_valid[t] = valid[t];
      if (snapshot_request && valid[t] && !updated[t]) begin
        if (miss[t] != 4'd15) begin
          aged_miss[t] = miss[t] + 4'd1;
        end
        if (miss_limit != 4'd0 && aged_miss[t] >= miss_limit) begin
          aged_valid[t] = 1'b0;
        end
      end
    end
  end

  // lowest invalid entry for a new track
  logic [2:0] free_track;
  logic       free_found;

  always_comb begin
    free_track = 3'd0;
    free_found = 1'b0;
    for (int t = TRACKS - 1; t >= 0; t--) begin
      if (!aged_valid[t]) begin
        free_track = 3'(t);
        free_found = 1'b1;
      end
    end
  end

  // smoothing step of the updated track
  logic signed [16:0] position_step;
  logic signed [16:0] disparity_step;
  logic [15:0]        smoothed_position;
  logic [15:0]        smoothed_disparity;

  always_comb begin
    position_step = $signed({1'b0, update_position}) - $signed({1'b0, position[update_track]});
    disparity_step = $signed({update_disparity[15], update_disparity})
                   - $signed({disparity[update_track][15], disparity[update_track]});
    smoothed_position = position[update_track] + 16'(position_step >>> 2);
    smoothed_disparity = disparity[update_track] + 16'(disparity_step >>> 2);
  end

  logic refresh;
  logic allocate;

  assign refresh = update_valid && !clear && !update_new;
  assign allocate = update_valid && !clear && update_new && free_found;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TRACKS; t++) begin
        position[t] <= '0;
        disparity[t] <= '0;
        miss[t] <= '0;
      end
      valid <= '0;
      layer <= '0;
      updated <= '0;
    end else begin
      for (int t = 0; t < TRACKS; t++) begin
        miss[t] <= aged_miss[t];
        valid[t] <= aged_valid[t] && !clear;
        if (snapshot_request) begin
          updated[t] <= 1'b0;
        end

        if (refresh && update_track == 3'(t)) begin
          position[t] <= smoothed_position;
          disparity[t] <= smoothed_disparity;
          miss[t] <= '0;
          updated[t] <= 1'b1;
        end

        if (allocate && free_track == 3'(t)) begin
          position[t] <= update_position;
          disparity[t] <= update_disparity;
          miss[t] <= '0;
          updated[t] <= 1'b1;
          valid[t] <= 1'b1;
          layer[t] <= update_height > layer_boundary;
        end
      end
    end
  end

  // snapshot after ageing, taken before an update or clear of the same cycle
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_valid <= '0;
      snapshot_layer <= '0;
      snapshot_disparity <= '0;
    end else if (snapshot_request) begin
      snapshot_valid <= aged_valid;
      snapshot_layer <= layer;
      for (int t = 0; t < TRACKS; t++) begin
        snapshot_disparity[16*t +: 16] <= disparity[t];
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      track_position[16*t +: 16] = position[t];
      track_disparity[16*t +: 16] = disparity[t];
      track_miss[4*t +: 4] = miss[t];
    end
  end

  assign track_valid = valid;
  assign track_layer = layer;

endmodule
