module cgp_matcher
  import cgp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     pair_valid,
  input  logic [11:0]              pair_line,
  input  logic [COUNT_BITS-1:0]    pair_count0,
  input  logic [CANDIDATES*16-1:0] pair_positions0,
  input  logic [CANDIDATES*16-1:0] pair_amplitudes0,
  input  logic [COUNT_BITS-1:0]    pair_count1,
  input  logic [CANDIDATES*16-1:0] pair_positions1,
  input  logic [CANDIDATES*16-1:0] pair_amplitudes1,

  input  logic [11:0]              bonus,
  input  logic [7:0]               amplitude_weight,
  input  logic [7:0]               disparity_weight,
  input  logic [9:0]               occlusion,
  input  logic [15:0]              start0,
  input  logic [11:0]              reach0,
  input  logic [15:0]              start1,
  input  logic [11:0]              reach1,
  input  logic                     matcher_pending,
  output logic                     matcher_taken,

  output logic                     snapshot_request,
  input  logic [7:0]               snapshot_valid,
  input  logic [7:0]               snapshot_layer,
  input  logic [8*16-1:0]          snapshot_disparity,

  output logic                     idle,

  output logic                     result_valid,
  input  logic                     result_ready,
  output logic [11:0]              result_line,
  output logic [15:0]              result_position0,
  output logic [15:0]              result_position1,
  output logic [2:0]               result_track,
  output logic                     result_new,
  output logic [3:0]               result_quality,
  output logic                     result_last,
  output logic                     result_marker
);

  localparam int N = CANDIDATES;
  localparam int LINK_BITS = 2 * INDEX_BITS + 1;
  localparam int ENTRY_BITS = LINK_BITS + 8;

  // schedule in cycles from pair_valid. the contact feed waits two cycles for the sorted
  // snapshot. the messenger stream starts before the contact pass is decided and is
  // flushed if the contact chain has more than one pair
  localparam int CONTACT_FEED = 2;
  localparam int CONTACT_DECISION = CONTACT_FEED + 2 * N + 3;
  localparam int MESSENGER_FEED = CONTACT_FEED + 2 * N + 1;
  localparam int MESSENGER_DECISION = MESSENGER_FEED + 2 * N + 3;
  localparam int LAYER_SWITCH = MESSENGER_FEED - 2;
  localparam int TIMER_BITS = $clog2(MESSENGER_DECISION + 1);

  typedef enum logic [2:0] {
    IDLE,
    CONTACT_FORWARD,
    CONTACT_CHAIN,
    MESSENGER_FORWARD,
    MESSENGER_CHAIN,
    DRAIN
  } state_t;

  state_t                state;
  logic [TIMER_BITS-1:0] timer;
  logic                  streaming;
  logic                  sort_layer;
  logic                  speculative;
  logic                  holding;
  logic [INDEX_BITS-1:0] head_row;
  logic [INDEX_BITS-1:0] head_column;
  logic [N-1:0]          row_used;
  logic [N-1:0]          column_used;

  logic accept;

  assign accept = pair_valid && state == IDLE;
  assign idle = state == IDLE;
  assign snapshot_request = accept;
  assign matcher_taken = accept && matcher_pending;
  assign result_line = pair_line;

  logic gated_clk;

  cgp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pair_valid || state != IDLE),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // matcher set in use
  logic [11:0] active_bonus;
  logic [7:0]  active_amplitude_weight;
  logic [7:0]  active_disparity_weight;
  logic [9:0]  active_occlusion;
  logic [15:0] active_start0;
  logic [11:0] active_reach0;
  logic [15:0] active_start1;
  logic [11:0] active_reach1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bonus <= '0;
      active_amplitude_weight <= '0;
      active_disparity_weight <= '0;
      active_occlusion <= '0;
      active_start0 <= '0;
      active_reach0 <= '0;
      active_start1 <= '0;
      active_reach1 <= '0;
    end else if (matcher_taken) begin
      active_bonus <= bonus;
      active_amplitude_weight <= amplitude_weight;
      active_disparity_weight <= disparity_weight;
      active_occlusion <= occlusion;
      active_start0 <= start0;
      active_reach0 <= reach0;
      active_start1 <= start1;
      active_reach1 <= reach1;
    end
  end

  // column feed into row 0
  logic                  feed_valid;
  logic                  feed_first;
  logic                  feed_layer;
  logic [INDEX_BITS-1:0] feed_index;
  logic                  contact_feed;
  logic                  messenger_feed;

  always_comb begin
    contact_feed = state == CONTACT_FORWARD && timer >= TIMER_BITS'(CONTACT_FEED)
                && timer < TIMER_BITS'(CONTACT_FEED + N);
    messenger_feed = streaming && timer >= TIMER_BITS'(MESSENGER_FEED)
                  && timer < TIMER_BITS'(MESSENGER_FEED + N);
    feed_layer = !contact_feed;
    feed_index = INDEX_BITS'(timer - (contact_feed ? TIMER_BITS'(CONTACT_FEED) : TIMER_BITS'(MESSENGER_FEED)));
    feed_valid = (contact_feed || messenger_feed) && {1'b0, feed_index} < (INDEX_BITS + 1)'(pair_count1);
    feed_first = feed_index == '0;
  end

  // camera 1 columns shift down the rows, one row per cycle
  logic [N-1:0]          column_valid;
  logic [N-1:0]          column_first;
  logic [N-1:0]          column_layer;
  logic [15:0]           column_position [N-1];
  logic [15:0]           column_amplitude [N-1];
  logic [15:0]           feed_position [N];
  logic [15:0]           feed_amplitude [N];
  logic                  flush;

  always_comb begin
    feed_position[0] = pair_positions1[16*feed_index +: 16];
    feed_amplitude[0] = pair_amplitudes1[16*feed_index +: 16];
    for (int i = 1; i < N; i++) begin
      feed_position[i] = column_position[i-1];
      feed_amplitude[i] = column_amplitude[i-1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= '0;
      column_first <= '0;
      column_layer <= '0;
      for (int i = 0; i < N - 1; i++) begin
        column_position[i] <= '0;
        column_amplitude[i] <= '0;
      end
    end else begin
      column_valid <= {column_valid[N-2:0], feed_valid} & ~{N{flush}};
      column_first <= {column_first[N-2:0], feed_first};
      column_layer <= {column_layer[N-2:0], feed_layer};
      for (int i = 0; i < N - 1; i++) begin
        column_position[i] <= feed_position[i];
        column_amplitude[i] <= feed_amplitude[i];
      end
    end
  end

  // layer's tracks in disparity order, for every row
  logic [127:0] sorted_disparity;
  logic [23:0]  sorted_track;
  logic [7:0]   sorted_present;
  logic [125:0] boundary;
  logic [6:0]   boundary_valid;

  cgp_matcher_sort u_sort (
    .clk                (gated_clk),
    .rst_n              (rst_n),
    .layer              (sort_layer),
    .snapshot_valid     (snapshot_valid),
    .snapshot_layer     (snapshot_layer),
    .snapshot_disparity (snapshot_disparity),
    .sorted_disparity   (sorted_disparity),
    .sorted_track       (sorted_track),
    .sorted_present     (sorted_present),
    .boundary           (boundary),
    .boundary_valid     (boundary_valid)
  );

  // score units and rows
  logic [INDEX_BITS-1:0] read_position;

  assign read_position = INDEX_BITS'(pair_count1 - COUNT_BITS'(head_column) - 1'b1);

  logic signed [17:0]    row_total [N+1];
  logic signed [17:0]    row_previous_total [N+1];
  logic [LINK_BITS-1:0]  row_latest [N+1];
  logic [LINK_BITS-1:0]  row_previous_latest [N+1];
  logic [ENTRY_BITS-1:0] row_entry [N];

  assign row_total[0] = '0;
  assign row_previous_total[0] = '0;
  assign row_latest[0] = '0;
  assign row_previous_latest[0] = '0;

  for (genvar i = 0; i < N; i++) begin : g_row
    logic               score_valid;
    logic               score_first;
    logic signed [17:0] score_base;
    logic [15:0]        score_penalty;
    logic               score_near;
    logic [2:0]         score_track;
    logic               score_new;

    cgp_matcher_score u_score (
      .clk                (gated_clk),
      .rst_n              (rst_n),
      .flush              (flush),
      .column_valid       (column_valid[i]),
      .column_first       (column_first[i]),
      .column_layer       (column_layer[i]),
      .feed_position      (feed_position[i]),
      .feed_amplitude     (feed_amplitude[i]),
      .row_position       (pair_positions0[16*i +: 16]),
      .row_amplitude      (pair_amplitudes0[16*i +: 16]),
      .sorted_disparity   (sorted_disparity),
      .sorted_track       (sorted_track),
      .sorted_present     (sorted_present),
      .boundary           (boundary),
      .boundary_valid     (boundary_valid),
      .bonus              (active_bonus),
      .amplitude_weight   (active_amplitude_weight),
      .disparity_weight   (active_disparity_weight),
      .start0             (active_start0),
      .reach0             (active_reach0),
      .start1             (active_start1),
      .reach1             (active_reach1),
      .score_valid        (score_valid),
      .score_first        (score_first),
      .score_base         (score_base),
      .score_penalty      (score_penalty),
      .score_near         (score_near),
      .score_track        (score_track),
      .score_new          (score_new)
    );

    cgp_matcher_row #(
      .ROW (i)
    ) u_row (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .score_valid           (score_valid),
      .score_first           (score_first),
      .score_base            (score_base),
      .score_penalty         (score_penalty),
      .score_near            (score_near),
      .score_track           (score_track),
      .score_new             (score_new),
      .occlusion             (active_occlusion),
      .row_used              (row_used[i]),
      .column_used           (column_used),
      .upper_total           (row_total[i]),
      .upper_previous_total  (row_previous_total[i]),
      .upper_latest          (row_latest[i]),
      .upper_previous_latest (row_previous_latest[i]),
      .total                 (row_total[i+1]),
      .previous_total        (row_previous_total[i+1]),
      .latest                (row_latest[i+1]),
      .previous_latest       (row_previous_latest[i+1]),
      .read_position         (read_position),
      .read_entry            (row_entry[i])
    );
  end

  // end of a forward pass: latest match of the last row and column
  logic [LINK_BITS-1:0] final_latest;

  always_comb begin
    final_latest = '0;
    for (int r = 1; r <= N; r++) begin
      if (pair_count0 == COUNT_BITS'(r) && pair_count1 != '0) begin
        final_latest = row_latest[r];
      end
    end
  end

  // chain step
  logic [ENTRY_BITS-1:0] entry;
  logic [LINK_BITS-1:0]  prior;
  logic                  slot_free;
  logic                  contact_decision;
  logic                  messenger_decision;
  logic                  contact_step;
  logic                  messenger_step;

  always_comb begin
    entry = row_entry[head_row];
    prior = entry[ENTRY_BITS-1:8];
    slot_free = !result_valid || result_ready;
    contact_decision = state == CONTACT_FORWARD && timer == TIMER_BITS'(CONTACT_DECISION);
    messenger_decision = state == MESSENGER_FORWARD && timer == TIMER_BITS'(MESSENGER_DECISION);
    contact_step = state == CONTACT_CHAIN && slot_free;
    messenger_step = state == MESSENGER_CHAIN && slot_free;
    flush = contact_step && speculative && prior[LINK_BITS-1];
  end

  // control
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      streaming <= 1'b0;
      sort_layer <= 1'b0;
      speculative <= 1'b0;
      holding <= 1'b0;
      head_row <= '0;
      head_column <= '0;
      row_used <= '0;
      column_used <= '0;
    end else begin
      if (streaming || state == CONTACT_FORWARD) begin
        timer <= timer + 1'b1;
      end

      // the sorted snapshot turns to the messenger layer between the last contact
      // use and the first messenger use of the score units
      if (timer == TIMER_BITS'(LAYER_SWITCH)) begin
        sort_layer <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= CONTACT_FORWARD;
            timer <= TIMER_BITS'(1);
            streaming <= 1'b1;
            sort_layer <= 1'b0;
            row_used <= '0;
            column_used <= '0;
          end
        end

        CONTACT_FORWARD: begin
          if (contact_decision) begin
            {head_row, head_column} <= final_latest[2*INDEX_BITS-1:0];
            if (final_latest[LINK_BITS-1]) begin
              state <= CONTACT_CHAIN;
              speculative <= 1'b1;
              row_used[final_latest[2*INDEX_BITS-1:INDEX_BITS]] <= 1'b1;
              column_used[final_latest[INDEX_BITS-1:0]] <= 1'b1;
            end else begin
              state <= MESSENGER_FORWARD;
            end
          end
        end

        CONTACT_CHAIN: begin
          if (contact_step) begin
            speculative <= 1'b0;
            {head_row, head_column} <= prior[2*INDEX_BITS-1:0];
            if (prior[LINK_BITS-1]) begin
              row_used[prior[2*INDEX_BITS-1:INDEX_BITS]] <= 1'b1;
              column_used[prior[INDEX_BITS-1:0]] <= 1'b1;
              if (speculative) begin
                streaming <= 1'b0;
              end
            end else begin
              // last contact pair: held until the messenger pass shows whether it is the last word
              holding <= 1'b1;
              state <= MESSENGER_FORWARD;
              if (!speculative) begin
                streaming <= 1'b1;
                timer <= TIMER_BITS'(MESSENGER_FEED);
              end
            end
          end
        end

        MESSENGER_FORWARD: begin
          if (messenger_decision) begin
            streaming <= 1'b0;
            holding <= 1'b0;
            {head_row, head_column} <= final_latest[2*INDEX_BITS-1:0];
            state <= final_latest[LINK_BITS-1] ? MESSENGER_CHAIN : DRAIN;
          end
        end

        MESSENGER_CHAIN: begin
          if (messenger_step) begin
            {head_row, head_column} <= prior[2*INDEX_BITS-1:0];
            if (!prior[LINK_BITS-1]) begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (result_valid && result_ready) begin
            state <= IDLE;
            timer <= '0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // result register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_position0 <= '0;
      result_position1 <= '0;
      result_track <= '0;
      result_new <= 1'b0;
      result_quality <= '0;
      result_last <= 1'b0;
      result_marker <= 1'b0;
    end else begin
      if (result_valid && result_ready) begin
        result_valid <= 1'b0;
      end

      if (contact_step || messenger_step) begin
        result_valid <= contact_step ? prior[LINK_BITS-1] : 1'b1;
        result_position0 <= pair_positions0[16*head_row +: 16];
        result_position1 <= pair_positions1[16*head_column +: 16];
        result_track <= entry[7:5];
        result_new <= entry[4];
        result_quality <= entry[3:0];
        result_last <= messenger_step && !prior[LINK_BITS-1];
        result_marker <= 1'b0;
      end

      if (messenger_decision) begin
        if (holding) begin
          result_valid <= 1'b1;
          result_last <= !final_latest[LINK_BITS-1];
        end else if (!final_latest[LINK_BITS-1]) begin
          result_valid <= 1'b1;
          result_position0 <= '0;
          result_position1 <= '0;
          result_track <= '0;
          result_new <= 1'b1;
          result_quality <= '0;
          result_last <= 1'b1;
          result_marker <= 1'b1;
        end
      end
    end
  end

endmodule
