module cgp_matcher_row
  import cgp_pkg::*;
#(
  parameter int ROW = 0,
  localparam int LINK_BITS = 2 * INDEX_BITS + 1,
  localparam int ENTRY_BITS = LINK_BITS + 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  score_valid,
  input  logic                  score_first,
  input  logic signed [17:0]    score_base,
  input  logic [15:0]           score_penalty,
  input  logic                  score_near,
  input  logic [2:0]            score_track,
  input  logic                  score_new,

  input  logic [9:0]            occlusion,
  input  logic                  row_used,
  input  logic [CANDIDATES-1:0] column_used,

  input  logic signed [17:0]    upper_total,
  input  logic signed [17:0]    upper_previous_total,
  input  logic [LINK_BITS-1:0]  upper_latest,
  input  logic [LINK_BITS-1:0]  upper_previous_latest,

  output logic signed [17:0]    total,
  output logic signed [17:0]    previous_total,
  output logic [LINK_BITS-1:0]  latest,
  output logic [LINK_BITS-1:0]  previous_latest,

  input  logic [INDEX_BITS-1:0] read_position,
  output logic [ENTRY_BITS-1:0] read_entry
);

  // a link is {valid, row, column}; an entry is {link to the match before, track, new, quality}
  // totals stay within -16368 and 65520 for every list length up to 16, so 18 bits hold them

  // the row clock runs only for a column, so the table is a plain shift register
  // and column j of n1 sits at position n1 - j after the pass
  logic row_clk;

  cgp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (score_valid),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  logic [INDEX_BITS-1:0] column_count;
  logic [ENTRY_BITS-1:0] entries [CANDIDATES];

  logic [INDEX_BITS-1:0] column;
  logic signed [17:0]    left_total;
  logic [LINK_BITS-1:0]  left_latest;
  logic signed [17:0]    score;
  logic signed [17:0]    up;
  logic signed [17:0]    left;
  logic signed [17:0]    diagonal;
  logic                  allowed;
  logic                  take;
  logic [3:0]            quality;

  always_comb begin
    column = score_first ? '0 : column_count;
    left_total = score_first ? '0 : total;
    left_latest = score_first ? '0 : latest;

    score = score_base - $signed({2'b00, score_penalty});
    up = upper_total - $signed({8'd0, occlusion});
    left = left_total - $signed({8'd0, occlusion});
    diagonal = upper_previous_total + score_base - $signed({2'b00, score_penalty});

    allowed = score_near && score > 0 && !row_used && !column_used[column];
    take = allowed && diagonal >= up && diagonal >= left;

    // score is 1 to 4095 whenever the cell can match
    quality = (score[11:8] == 4'd0) ? 4'd1 : score[11:8];
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_count <= '0;
      total <= '0;
      previous_total <= '0;
      latest <= '0;
      previous_latest <= '0;
    end else begin
      column_count <= column + 1'b1;
      previous_total <= left_total;
      previous_latest <= left_latest;
      if (take) begin
        total <= diagonal;
        latest <= {1'b1, INDEX_BITS'(ROW), column};
      end else if (up >= left) begin
        total <= up;
        latest <= upper_latest;
      end else begin
        total <= left;
        latest <= left_latest;
      end
    end
  end

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        entries[j] <= '0;
      end
    end else begin
      entries[0] <= {upper_previous_latest, score_track, score_new, quality};
      for (int j = 1; j < CANDIDATES; j++) begin
        entries[j] <= entries[j-1];
      end
    end
  end

  assign read_entry = entries[read_position];

endmodule
