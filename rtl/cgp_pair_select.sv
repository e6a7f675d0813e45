module cgp_pair_select
  import cgp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     line_first0,
  input  logic                     line_end0,
  input  logic                     line_abort0,
  input  logic                     line_first1,
  input  logic                     line_end1,
  input  logic                     line_abort1,

  input  logic                     list_done0,
  input  logic [COUNT_BITS-1:0]    list_count0,
  input  logic [CANDIDATES*16-1:0] list_positions0,
  input  logic [CANDIDATES*16-1:0] list_amplitudes0,
  input  logic [11:0]              list_line0,

  input  logic                     list_done1,
  input  logic [COUNT_BITS-1:0]    list_count1,
  input  logic [CANDIDATES*16-1:0] list_positions1,
  input  logic [CANDIDATES*16-1:0] list_amplitudes1,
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

  logic        line_first [2];
  logic        line_end   [2];
  logic        line_abort [2];
  logic        removed    [2];
  logic        vanish     [2];
  logic [2:0]  records    [2];
  logic [2:0]  new_count  [2];

  // earlier lines of the other camera, counted for the line in progress, the ending list and both held lists
  logic        line_open      [2];
  logic [10:0] line_age       [2];
  logic        list_ending    [2];
  logic [2:0]  earlier_open   [2];
  logic [2:0]  earlier_ending [2];
  logic [2:0]  earlier_first  [2];
  logic [2:0]  earlier_second [2];

  logic        late_arrival;
  logic        defer;
  logic        both_held;
  logic        near;
  logic        decide;
  logic        admit;
  logic        refuse;
  logic [1:0]  hold;
  logic        pair_clk;

  assign arriving[0] = '{list_count0, list_positions0, list_amplitudes0, list_line0};
  assign arriving[1] = '{list_count1, list_positions1, list_amplitudes1, 12'd0};

  assign line_first[0] = line_first0;
  assign line_first[1] = line_first1;
  assign line_end[0]   = line_end0;
  assign line_end[1]   = line_end1;
  assign line_abort[0] = line_abort0;
  assign line_abort[1] = line_abort1;

  // camera 0's list is compared before camera 1's joins, so camera 1's waits a cycle when it
  // would push out the oldest list in the cycle that camera 0's arrives. the list stays on its
  // inputs until the camera's next line ends
  assign defer     = list_done0 && list_done1 && held[1] == 2'd2;
  assign arrive[0] = list_done0;
  assign arrive[1] = (list_done1 && !defer) || late_arrival;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_arrival <= 1'b0;
    end else begin
      late_arrival <= defer;
    end
  end

  // one decision per cycle on the oldest lists as held at the start of the cycle. a held list
  // that counts an earlier line of the other camera started more than 1,024 cycles after that
  // camera's oldest list, which is dropped
  assign both_held = held[0] != 2'd0 && held[1] != 2'd0;
  assign near      = earlier_first[0] == 3'd0 && earlier_first[1] == 3'd0;
  assign decide    = both_held && near && matcher_free && hold == 2'd0;
  assign admit     = decide && queue_room;
  assign refuse    = decide && !queue_room;

  always_comb begin
    pop[0] = decide || (both_held && earlier_first[1] != 3'd0);
    pop[1] = decide || (both_held && earlier_first[0] != 3'd0);
  end

  // a count drops by one when the other camera's oldest line leaves, or when its line in
  // progress is lost while every one of its lines is counted
  function automatic logic [2:0] after_leaving(input logic [2:0] count, input logic front_left,
                                              input logic newest_lost, input logic [2:0] total);
    logic [2:0] left;
    logic [2:0] kept;
    left = (front_left && count != 3'd0) ? count - 3'd1 : count;
    kept = front_left ? total - 3'd1 : total;
    if (newest_lost && left != 3'd0 && left == kept) begin
      left = left - 3'd1;
    end
    return left;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : gen_order
    localparam int O = 1 - c;

    logic [2:0] records_next;
    logic       young_next;

    assign removed[c] = pop[c] || (arrive[c] && held[c] == 2'd2);
    assign vanish[c]  = line_open[c] && (line_first[c] || line_abort[c]);
    assign records[c] = 3'(held[c]) + 3'(list_ending[c]) + 3'(line_open[c]);

    // this camera's lines after the cycle, less a line that started within 1,024 cycles
    assign records_next = records[c] - 3'(removed[c]) - 3'(vanish[c]) + 3'(line_first[c] && !line_abort[c]);
    assign young_next   = (line_first[c] && !line_abort[c]) ||
                          (line_open[c] && !vanish[c] && line_age[c] <= 11'd1024);
    assign new_count[O] = records_next - 3'(young_next);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_open   [c] <= 1'b0;
        line_age    [c] <= '0;
        list_ending [c] <= 1'b0;
      end else begin
        if (line_first[c] || line_abort[c] || line_end[c]) begin
          line_open[c] <= line_first[c] && !line_abort[c];
        end
        if (line_first[c]) begin
          line_age[c] <= 11'd1;
        end else if (line_open[c] && line_age[c] != 11'd1025) begin
          line_age[c] <= line_age[c] + 11'd1;
        end
        if (line_end[c]) begin
          list_ending[c] <= 1'b1;
        end else if (arrive[c]) begin
          list_ending[c] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        earlier_open  [c] <= '0;
        earlier_ending[c] <= '0;
        earlier_first [c] <= '0;
        earlier_second[c] <= '0;
      end else begin
        earlier_open[c] <= line_first[c] ? new_count[c] :
                           after_leaving(earlier_open[c], removed[O], vanish[O], records[O]);
        earlier_ending[c] <= after_leaving(line_end[c] ? earlier_open[c] : earlier_ending[c],
                                           removed[O], vanish[O], records[O]);
        if (load_oldest[c]) begin
          earlier_first[c] <= after_leaving(held[c] == 2'd2 ? earlier_second[c] : earlier_ending[c],
                                            removed[O], vanish[O], records[O]);
        end else begin
          earlier_first[c] <= after_leaving(earlier_first[c], removed[O], vanish[O], records[O]);
        end
        earlier_second[c] <= after_leaving(load_newest[c] ? earlier_ending[c] : earlier_second[c],
                                           removed[O], vanish[O], records[O]);
      end
    end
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
