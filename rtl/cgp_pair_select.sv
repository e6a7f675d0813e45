module cgp_pair_select
  import cgp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     list_done0,
  input  logic [COUNT_BITS-1:0]    list_count0,
  input  logic [CANDIDATES*16-1:0] list_positions0,
  input  logic [CANDIDATES*16-1:0] list_amplitudes0,
  input  logic [15:0]              list_start_time0,
  input  logic [11:0]              list_line0,

  input  logic                     list_done1,
  input  logic [COUNT_BITS-1:0]    list_count1,
  input  logic [CANDIDATES*16-1:0] list_positions1,
  input  logic [CANDIDATES*16-1:0] list_amplitudes1,
  input  logic [15:0]              list_start_time1,
  // a pair carries the line number of camera 0 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              list_line1,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                     matcher_free,
  input  logic                     queue_room,

  output logic                     pair_valid,
  output logic [11:0]              pair_line,
  output logic [COUNT_BITS-1:0]    pair_count0,
  output logic [CANDIDATES*16-1:0] pair_positions0,
  output logic [CANDIDATES*16-1:0] pair_amplitudes0,
  output logic [COUNT_BITS-1:0]    pair_count1,
  output logic [CANDIDATES*16-1:0] pair_positions1,
  output logic [CANDIDATES*16-1:0] pair_amplitudes1,

  output logic                     queue_admit,
  output logic [15:0]              unpaired0,
  output logic [15:0]              unpaired1,
  output logic [15:0]              queue_drops,
  output logic [15:0]              lines
);

  localparam int HOLD_CYCLES = 3;

  typedef struct packed {
    logic [COUNT_BITS-1:0]    count;
    logic [CANDIDATES*16-1:0] positions;
    logic [CANDIDATES*16-1:0] amplitudes;
    logic [15:0]              start_time;
    logic [11:0]              line;
  } entry_t;

  entry_t      arriving [2];
  logic        arrive   [2];

  // two lists per camera, oldest in slot 0
  entry_t      oldest   [2];
  logic [1:0]  held     [2];

  logic        pop      [2];
  logic        unpaired [2];
  logic        load_oldest [2];
  logic        load_newest [2];
  logic        oldest_clk  [2];
  logic        newest_clk  [2];

  logic [15:0] difference;
  logic        both_held;
  logic        near;
  logic        decide;
  logic        admit;
  logic        refuse;
  logic [1:0]  hold;
  logic        pair_clk;

  assign arriving[0] = '{list_count0, list_positions0, list_amplitudes0, list_start_time0, list_line0};
  assign arriving[1] = '{list_count1, list_positions1, list_amplitudes1, list_start_time1, 12'd0};
  assign arrive[0]   = list_done0;
  assign arrive[1]   = list_done1;

  // one decision per cycle on the oldest lists as held at the start of the cycle
  assign both_held  = held[0] != 2'd0 && held[1] != 2'd0;
  assign difference = oldest[0].start_time - oldest[1].start_time;
  assign near       = $signed(difference) >= -16'sd1024 && $signed(difference) <= 16'sd1024;
  assign decide     = both_held && near && matcher_free && hold == 2'd0;
  assign admit      = decide && queue_room;
  assign refuse     = decide && !queue_room;

  always_comb begin
    pop[0] = decide || (both_held && !near && difference[15]);
    pop[1] = decide || (both_held && !near && !difference[15]);
  end

  // arrivals after the decision; a third list drops the oldest
  for (genvar c = 0; c < 2; c++) begin : gen_camera
    entry_t first_entry;
    entry_t second_entry;

    assign oldest[c] = first_entry;

    always_comb begin
      unpaired[c]    = (pop[c] && !decide) || (arrive[c] && held[c] == 2'd2 && !pop[c]);
      load_oldest[c] = (arrive[c] && (held[c] == 2'd0 || (held[c] == 2'd1 && pop[c]))) ||
                       (held[c] == 2'd2 && (pop[c] || arrive[c]));
      load_newest[c] = arrive[c] && ((held[c] == 2'd1 && !pop[c]) || held[c] == 2'd2);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[c] <= 2'd0;
      end else if (arrive[c] && !pop[c]) begin
        if (held[c] != 2'd2) begin
          held[c] <= held[c] + 2'd1;
        end
      end else if (pop[c] && !arrive[c]) begin
        held[c] <= held[c] - 2'd1;
      end
    end

    cgp_clock_gate u_oldest_gate (
      .clk       (clk),
      .enable    (load_oldest[c]),
      .scan_en   (scan_en),
      .gated_clk (oldest_clk[c])
    );

    cgp_clock_gate u_newest_gate (
      .clk       (clk),
      .enable    (load_newest[c]),
      .scan_en   (scan_en),
      .gated_clk (newest_clk[c])
    );

    always_ff @(posedge oldest_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        first_entry <= '0;
      end else begin
        first_entry <= (held[c] == 2'd2) ? second_entry : arriving[c];
      end
    end

    always_ff @(posedge newest_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        second_entry <= '0;
      end else begin
        second_entry <= arriving[c];
      end
    end
  end

  // admission holds off while matcher_free catches up with the new pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 2'd0;
    end else if (admit) begin
      hold <= 2'(HOLD_CYCLES);
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  // admitted pair
  cgp_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (admit),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_line        <= '0;
      pair_count0      <= '0;
      pair_positions0  <= '0;
      pair_amplitudes0 <= '0;
      pair_count1      <= '0;
      pair_positions1  <= '0;
      pair_amplitudes1 <= '0;
    end else begin
      pair_line        <= oldest[0].line;
      pair_count0      <= oldest[0].count;
      pair_positions0  <= oldest[0].positions;
      pair_amplitudes0 <= oldest[0].amplitudes;
      pair_count1      <= oldest[1].count;
      pair_positions1  <= oldest[1].positions;
      pair_amplitudes1 <= oldest[1].amplitudes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= admit;
    end
  end

  assign queue_admit = pair_valid;

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpaired0   <= '0;
      unpaired1   <= '0;
      queue_drops <= '0;
      lines       <= '0;
    end else begin
      if (unpaired[0] && unpaired0 != 16'hFFFF) begin
        unpaired0 <= unpaired0 + 16'd1;
      end
      if (unpaired[1] && unpaired1 != 16'hFFFF) begin
        unpaired1 <= unpaired1 + 16'd1;
      end
      if (refuse && queue_drops != 16'hFFFF) begin
        queue_drops <= queue_drops + 16'd1;
      end
      if (admit) begin
        lines <= lines + 16'd1;
      end
    end
  end

endmodule
