module cgp_peak_detect
  import cgp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       response_valid,
  input  logic [10:0]                response_index,
  input  logic signed [15:0]         response_even,
  input  logic signed [15:0]         response_odd,
  input  logic                       response_has_even,
  input  logic                       response_has_odd,
  input  logic                       response_first,
  input  logic                       response_end,
  input  logic                       response_abort,
  input  logic [11:0]                line_number,

  output logic                       mem_enable,
  output logic                       mem_write,
  output logic [7:0]                 mem_address,
  output logic [15:0]                mem_write_data,
  output logic [15:0]                mem_write_mask,
  input  logic [15:0]                mem_read_data,

  input  logic                       tab_request,
  input  logic                       tab_write,
  // the threshold table holds 256 words of 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                tab_address,
  input  logic [31:0]                tab_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                       tab_done,
  output logic [31:0]                tab_read_data,

  output logic                       list_done,
  output logic [COUNT_BITS-1:0]      list_count,
  output logic [CANDIDATES*16-1:0]   list_positions,
  output logic [CANDIDATES*16-1:0]   list_amplitudes,
  output logic [11:0]                list_line
);

  localparam int N = CANDIDATES;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_CURRENT,
    READ_NEXT,
    READ_TABLE
  } read_tag_t;

  typedef struct packed {
    logic first;
    logic last;
    logic discard;
  } token_t;

  // responses R[2m-3] and R[2m-2] of the previous slot while slot m is at the input
  logic signed [15:0] last_odd;
  logic signed [15:0] last_even;
  logic               last_odd_ok;
  logic               last_even_ok;

  logic signed [15:0] threshold_current;
  logic signed [15:0] threshold_next;

  read_tag_t   read_tag [1:3];
  logic        fetch_second;
  logic        table_busy;
  logic [15:0] read_capture;

  logic               segment_end;
  logic               peak_even;
  logic               peak_odd;
  logic               pipeline_read;
  logic [7:0]         pipeline_address;
  read_tag_t          pipeline_tag;
  logic               table_issue;

  // stage registers
  token_t             token_a;
  logic               peak_a;
  logic signed [15:0] left_a;
  logic signed [15:0] centre_a;
  logic signed [15:0] right_a;
  logic [11:0]        pixel_a;

  token_t             token_b;
  logic               peak_b;
  logic [16:0]        curvature_b;
  logic [16:0]        slope_b;
  logic               negative_b;
  logic [11:0]        pixel_b;
  logic [11:0]        pixel_before_b;
  logic signed [15:0] amplitude_b;

  token_t             token_c;
  logic               peak_c;
  logic [3:0]         quotient;
  logic [15:0]        position_c;
  logic signed [15:0] amplitude_c;

  token_t             token_d;

  // working list
  logic [15:0]        entry_position  [N];
  logic signed [15:0] entry_amplitude [N];
  logic [N-1:0]       precedes        [N];
  logic [COUNT_BITS-1:0] entry_count;

  logic [15:0]        next_position  [N];
  logic signed [15:0] next_amplitude [N];
  logic [N-1:0]       next_precedes  [N];
  logic [COUNT_BITS-1:0] next_count;

  logic               line_open;
  logic [11:0]        open_line_number;

  logic               list_clk;
  logic               list_enable;
  logic               done_clk;
  logic               finish;

  // threshold schedule: T[0] and T[1] at the line start, then T[s+1] as segment s begins
  assign segment_end = response_valid && response_index[2:0] == 3'd0 && response_index[10:3] != 8'd0;

  always_comb begin
    pipeline_read    = 1'b0;
    pipeline_address = 8'd0;
    pipeline_tag     = READ_NONE;
    if (response_first) begin
      pipeline_read    = 1'b1;
      pipeline_address = 8'd0;
      pipeline_tag     = READ_CURRENT;
    end else if (fetch_second) begin
      pipeline_read    = 1'b1;
      pipeline_address = 8'd1;
      pipeline_tag     = READ_NEXT;
    end else if (segment_end && response_index[10:3] != 8'd255) begin
      pipeline_read    = 1'b1;
      pipeline_address = response_index[10:3] + 8'd1;
      pipeline_tag     = READ_NEXT;
    end
  end

  assign table_issue = tab_request && !table_busy && !pipeline_read;

  // threshold memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
    end else begin
      mem_enable <= pipeline_read || table_issue;
      mem_write  <= table_issue && tab_write;
    end
  end

  always_ff @(posedge clk) begin
    if (pipeline_read) begin
      mem_address    <= pipeline_address;
      mem_write_mask <= '0;
    end else if (table_issue) begin
      mem_address    <= tab_address[7:0];
      mem_write_data <= tab_write_data[15:0];
      mem_write_mask <= {16{tab_write}};
    end
  end

  always_ff @(posedge clk) begin
    read_capture <= mem_read_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag[1]  <= READ_NONE;
      read_tag[2]  <= READ_NONE;
      read_tag[3]  <= READ_NONE;
      fetch_second <= 1'b0;
    end else begin
      read_tag[1]  <= pipeline_read ? pipeline_tag : (table_issue ? READ_TABLE : READ_NONE);
      read_tag[2]  <= read_tag[1];
      read_tag[3]  <= read_tag[2];
      fetch_second <= response_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_current <= '0;
      threshold_next    <= '0;
    end else begin
      if (read_tag[3] == READ_CURRENT) begin
        threshold_current <= read_capture;
      end else if (segment_end) begin
        threshold_current <= threshold_next;
      end
      if (read_tag[3] == READ_NEXT) begin
        threshold_next <= read_capture;
      end
    end
  end

  // table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_busy <= 1'b0;
      tab_done   <= 1'b0;
    end else begin
      tab_done <= read_tag[3] == READ_TABLE;
      if (table_issue) begin
        table_busy <= 1'b1;
      end else if (tab_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_tag[3] == READ_TABLE) begin
      tab_read_data <= tab_write ? 32'd0 : {16'd0, read_capture};
    end
  end

  // response history, emptied at a line start because a dropped line leaves no end slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_odd     <= '0;
      last_even    <= '0;
      last_odd_ok  <= 1'b0;
      last_even_ok <= 1'b0;
    end else if (response_first) begin
      last_odd_ok  <= 1'b0;
      last_even_ok <= 1'b0;
    end else if (response_valid) begin
      last_odd     <= response_odd;
      last_even    <= response_even;
      last_odd_ok  <= response_has_odd;
      last_even_ok <= response_has_even;
    end
  end

  // stage a: local maximum tests on pixels 2m-2 and 2m-1, at most one can pass
  assign peak_even = last_odd_ok && last_even_ok && response_has_odd &&
                     last_even > last_odd && last_even >= response_odd &&
                     last_even > threshold_current;
  assign peak_odd  = last_even_ok && response_has_odd && response_has_even &&
                     response_odd > last_even && response_odd >= response_even &&
                     response_odd > threshold_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_a  <= '0;
      peak_a   <= 1'b0;
      left_a   <= '0;
      centre_a <= '0;
      right_a  <= '0;
      pixel_a  <= '0;
    end else begin
      token_a.first   <= response_first;
      token_a.last    <= response_end;
      token_a.discard <= response_abort;
      peak_a          <= response_valid && (peak_even || peak_odd);
      if (peak_even) begin
        left_a   <= last_odd;
        centre_a <= last_even;
        right_a  <= response_odd;
        pixel_a  <= {response_index, 1'b0} - 12'd2;
      end else begin
        left_a   <= last_even;
        centre_a <= response_odd;
        right_a  <= response_even;
        pixel_a  <= {response_index, 1'b0} - 12'd1;
      end
    end
  end

  // stage b: curvature D = 2b - a - c and slope M = c - a, kept as magnitude and sign
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_b        <= '0;
      peak_b         <= 1'b0;
      curvature_b    <= '0;
      slope_b        <= '0;
      negative_b     <= 1'b0;
      pixel_b        <= '0;
      pixel_before_b <= '0;
      amplitude_b    <= '0;
    end else begin
      token_b        <= token_a;
      peak_b         <= peak_a;
      curvature_b    <= 17'(18'(centre_a) + 18'(centre_a) - 18'(left_a) - 18'(right_a));
      negative_b     <= left_a > right_a;
      slope_b        <= (left_a > right_a) ? 17'(18'(left_a) - 18'(right_a))
                                           : 17'(18'(right_a) - 18'(left_a));
      pixel_b        <= pixel_a;
      pixel_before_b <= pixel_a - 12'd1;
      amplitude_b    <= centre_a;
    end
  end

  // stage c: f = div0(8M, D) by comparing 8|M| with every multiple jD, j = 1 to 8
  always_comb begin
    logic [20:0] scaled;

    scaled   = {1'b0, slope_b, 3'b000};
    quotient = 4'd0;
    for (int j = 1; j <= 8; j++) begin
      if (scaled >= 21'(j) * {4'd0, curvature_b}) begin
        quotient = 4'(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_c     <= '0;
      peak_c      <= 1'b0;
      position_c  <= '0;
      amplitude_c <= '0;
    end else begin
      token_c     <= token_b;
      peak_c      <= peak_b;
      amplitude_c <= amplitude_b;
      if (negative_b && quotient != 4'd0) begin
        position_c <= {pixel_before_b, 4'(5'd16 - {1'b0, quotient})};
      end else begin
        position_c <= {pixel_b, quotient};
      end
    end
  end

  // stage d: candidate list with the pairwise order precedes[i][j] (i < j), which is
  // amplitude i <= amplitude j, so the minimum is found without a search
  always_comb begin
    logic [N-1:0] below;
    logic [N-1:0] above;
    logic [N-1:0] minimum;
    logic [N-1:0] moved;
    logic         passed;
    logic         full;

    full = entry_count == COUNT_BITS'(N);
    for (int i = 0; i < N; i++) begin
      below[i] = amplitude_c < entry_amplitude[i];
      above[i] = amplitude_c > entry_amplitude[i];
    end

    for (int i = 0; i < N; i++) begin
      minimum[i] = 1'b1;
      for (int j = 0; j < N; j++) begin
        if (j > i && !precedes[i][j]) begin
          minimum[i] = 1'b0;
        end
        if (j < i && precedes[j][i]) begin
          minimum[i] = 1'b0;
        end
      end
    end

    passed = 1'b0;
    for (int i = 0; i < N; i++) begin
      passed   = passed || minimum[i];
      moved[i] = passed;
    end

    next_position   = entry_position;
    next_amplitude  = entry_amplitude;
    next_precedes   = precedes;
    next_count      = entry_count;

    if (!full) begin
      for (int i = 0; i < N; i++) begin
        if (COUNT_BITS'(i) == entry_count) begin
          next_position[i]  = position_c;
          next_amplitude[i] = amplitude_c;
          for (int p = 0; p < i; p++) begin
            next_precedes[p][i] = !below[p];
          end
        end
      end
      next_count = entry_count + 1'b1;
    end else if ((minimum & above) != '0) begin
      for (int i = 0; i < N - 1; i++) begin
        if (moved[i]) begin
          next_position[i]  = entry_position[i+1];
          next_amplitude[i] = entry_amplitude[i+1];
        end
      end
      next_position[N-1]  = position_c;
      next_amplitude[N-1] = amplitude_c;

      for (int q = 1; q < N; q++) begin
        for (int p = 0; p < q; p++) begin
          if (q == N - 1) begin
            next_precedes[p][q] = moved[p] ? !below[p+1] : !below[p];
          end else if (moved[p]) begin
            next_precedes[p][q] = precedes[p+1][q+1];
          end else if (moved[q]) begin
            next_precedes[p][q] = precedes[p][q+1];
          end
        end
      end
    end
  end

  assign finish      = token_d.last && line_open;
  assign list_enable = peak_c || token_d.first;

  cgp_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (list_enable),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_count <= '0;
      for (int i = 0; i < N; i++) begin
        entry_position[i]  <= '0;
        entry_amplitude[i] <= '0;
        precedes[i]        <= '0;
      end
    end else if (token_d.first) begin
      entry_count <= '0;
    end else begin
      entry_count     <= next_count;
      entry_position  <= next_position;
      entry_amplitude <= next_amplitude;
      precedes        <= next_precedes;
    end
  end

  // stage e: hand over the finished list, then open the next line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_d          <= '0;
      line_open        <= 1'b0;
      open_line_number <= '0;
      list_done        <= 1'b0;
    end else begin
      token_d   <= token_c;
      list_done <= finish;
      if (token_d.first) begin
        open_line_number <= line_number;
      end
      if (token_d.discard) begin
        line_open <= 1'b0;
      end else if (token_d.first) begin
        line_open <= 1'b1;
      end else if (token_d.last) begin
        line_open <= 1'b0;
      end
    end
  end

  cgp_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count      <= '0;
      list_positions  <= '0;
      list_amplitudes <= '0;
      list_line       <= '0;
    end else begin
      list_count      <= entry_count;
      list_line       <= open_line_number;
      for (int i = 0; i < N; i++) begin
        list_positions[16*i +: 16]  <= entry_position[i];
        list_amplitudes[16*i +: 16] <= entry_amplitude[i];
      end
    end
  end

endmodule
