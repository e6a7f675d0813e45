module cgp_matcher_sort (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         layer,
  input  logic [7:0]   snapshot_valid,
  input  logic [7:0]   snapshot_layer,
  input  logic [127:0] snapshot_disparity,

  output logic [127:0] sorted_disparity,
  output logic [23:0]  sorted_track,
  output logic [7:0]   sorted_present,
  output logic [125:0] boundary,
  output logic [6:0]   boundary_valid
);

  // the layer's tracks in increasing disparity, lower track first among equals,
  // followed by the absent ones
  logic [7:0]         present;
  logic signed [15:0] disparity [8];
  logic [7:0]         lower [8];
  logic [7:0]         ahead [8];
  logic [2:0]         rank [8];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      present[t] = snapshot_valid[t] && snapshot_layer[t] == layer;
      disparity[t] = signed'(snapshot_disparity[16*t +: 16]);
    end

    // one comparison per pair of tracks
    for (int t = 0; t < 8; t++) begin
      for (int u = 0; u < 8; u++) begin
        lower[t][u] = 1'b0;
        if (u < t) begin
          lower[t][u] = disparity[u] <= disparity[t];
        end
      end
    end

    for (int t = 0; t < 8; t++) begin
      for (int u = 0; u < 8; u++) begin
        if (u == t) begin
          ahead[t][u] = 1'b0;
        end else if (present[u] && present[t]) begin
          ahead[t][u] = (u < t) ? lower[t][u] : !lower[u][t];
        end else begin
          ahead[t][u] = present[u] || (!present[t] && u < t);
        end
      end
    end

    for (int t = 0; t < 8; t++) begin
      rank[t] = '0;
      for (int u = 0; u < 8; u++) begin
        rank[t] = rank[t] + 3'(ahead[t][u]);
      end
    end
  end

  // ranks are distinct, so each slot is an or of one-hot selections
  logic [15:0] slot_disparity [8];
  logic [2:0]  slot_track [8];
  logic [7:0]  slot_present;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_disparity[k] = '0;
      slot_track[k] = '0;
      slot_present[k] = 1'b0;
      for (int t = 0; t < 8; t++) begin
        slot_disparity[k] = slot_disparity[k] | ({16{rank[t] == 3'(k)}} & disparity[t]);
        slot_track[k] = slot_track[k] | ({3{rank[t] == 3'(k)}} & 3'(t));
        slot_present[k] = slot_present[k] | (rank[t] == 3'(k) && present[t]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sorted_disparity <= '0;
      sorted_track <= '0;
      sorted_present <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        sorted_disparity[16*k +: 16] <= slot_disparity[k];
        sorted_track[3*k +: 3] <= slot_track[k];
      end
      sorted_present <= slot_present;
    end
  end

  // boundary k separates slot k from slot k + 1. d belongs above it when 2d reaches the
  // boundary, the sum of the two disparities plus one unless the upper track wins the tie.
  // equal disparities have no boundary, so their lowest track stands for them
  logic signed [15:0] slot [8];
  logic [2:0]         sorted_slot_track [8];
  logic [2:0]         group_track [8];
  logic [6:0]         distinct;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot[k] = signed'(sorted_disparity[16*k +: 16]);
      sorted_slot_track[k] = sorted_track[3*k +: 3];
    end
    group_track[0] = sorted_slot_track[0];
    for (int k = 0; k < 7; k++) begin
      distinct[k] = slot[k+1] != slot[k];
      group_track[k+1] = distinct[k] ? sorted_slot_track[k+1] : group_track[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= '0;
      boundary_valid <= '0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        boundary[18*k +: 18] <= 18'(slot[k]) + 18'(slot[k+1])
                              + ((sorted_slot_track[k+1] < group_track[k]) ? 18'sd0 : 18'sd1);
        boundary_valid[k] <= sorted_present[k+1] && distinct[k];
      end
    end
  end

endmodule
