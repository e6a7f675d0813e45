module cgp_history
  import cgp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     list_done,
  input  logic [COUNT_BITS-1:0]    list_count,
  input  logic [CANDIDATES*16-1:0] list_positions,
  input  logic [CANDIDATES*16-1:0] list_amplitudes,
  input  logic [11:0]              list_line,
  input  logic                     freeze,

  output logic                     mem_enable,
  output logic                     mem_write,
  output logic [8:0]               mem_address,
  output logic [31:0]              mem_write_data,
  output logic [31:0]              mem_write_mask,
  input  logic [31:0]              mem_read_data,

  input  logic                     tab_request,
  input  logic                     tab_write,
  // the history table holds 512 words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]              tab_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]              tab_write_data,
  output logic                     tab_done,
  output logic [31:0]              tab_read_data,

  output logic [8:0]               pointer
);

  localparam int N = CANDIDATES;

  logic                  writing;
  logic [COUNT_BITS-1:0] word;
  logic [31:0]           record_word;
  logic                  table_issue;
  logic                  table_busy;
  logic [3:1]            table_read;
  logic [31:0]           read_capture;

  // record sequence: header, then one word per candidate
  always_comb begin
    record_word = {list_line, 15'd0, 5'(list_count)};
    for (int i = 0; i < N; i++) begin
      if (COUNT_BITS'(i + 1) == word) begin
        record_word = {list_amplitudes[16*i +: 16], list_positions[16*i +: 16]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      word    <= '0;
      pointer <= '0;
    end else if (writing) begin
      pointer <= pointer + 9'd1;
      word    <= word + 1'b1;
      if (word == list_count) begin
        writing <= 1'b0;
      end
    end else if (list_done && !freeze) begin
      writing <= 1'b1;
      word    <= '0;
    end
  end

  assign table_issue = tab_request && !table_busy && !writing;

  // history memory port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
    end else begin
      mem_enable <= writing || table_issue;
      mem_write  <= writing || (table_issue && tab_write);
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      mem_address    <= pointer;
      mem_write_data <= record_word;
      mem_write_mask <= '1;
    end else if (table_issue) begin
      mem_address    <= tab_address[8:0];
      mem_write_data <= tab_write_data;
      mem_write_mask <= {32{tab_write}};
    end
  end

  always_ff @(posedge clk) begin
    read_capture <= mem_read_data;
  end

  // table access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= '0;
      table_busy <= 1'b0;
      tab_done   <= 1'b0;
    end else begin
      table_read <= {table_read[2:1], table_issue};
      tab_done   <= table_read[3];
      if (table_issue) begin
        table_busy <= 1'b1;
      end else if (tab_done) begin
        table_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_read[3]) begin
      tab_read_data <= tab_write ? 32'd0 : read_capture;
    end
  end

endmodule
