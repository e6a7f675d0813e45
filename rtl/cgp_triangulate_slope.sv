module cgp_triangulate_slope (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_start,
  input  logic [8:0]  read_row,
  input  logic        read_next,
  input  logic        read_advance,

  input  logic        tab_request,
  input  logic        tab_write,
  // a calibration table has 1,024 words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] tab_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] tab_write_data,
  output logic        tab_done,
  output logic [31:0] tab_read_data,
  output logic        tab_busy,

  output logic        mem_enable,
  output logic        mem_write,
  output logic [8:0]  mem_address,
  output logic [63:0] mem_write_data,
  output logic [63:0] mem_write_mask,
  input  logic [63:0] mem_read_data,

  input  logic [10:0] capture_entry,
  input  logic [4:0]  fraction,
  output logic [15:0] slope
);

  // table access on free cycles, with address and data held by the requester until done
  logic tab_served;
  logic tab_issue;
  logic tab_request_stage;
  logic tab_macro_stage;
  logic tab_capture_stage;

  assign tab_issue = tab_request & ~tab_served & ~read_start & ~read_next;
  assign tab_busy = tab_request | tab_served;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tab_served <= 1'b0;
      tab_request_stage <= 1'b0;
      tab_macro_stage <= 1'b0;
      tab_capture_stage <= 1'b0;
      tab_done <= 1'b0;
    end else begin
      tab_served <= tab_request & (tab_served | tab_issue);
      tab_request_stage <= tab_issue;
      tab_macro_stage <= tab_request_stage;
      tab_capture_stage <= tab_macro_stage;
      tab_done <= tab_capture_stage;
    end
  end

  // macro pins
  logic [31:0] write_word;
  logic        write_upper;
  logic        write_lower;

  assign mem_write_data = {write_word, write_word};
  assign mem_write_mask = {{32{write_upper}}, {32{write_lower}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= read_start | read_next | tab_issue;
      mem_write <= tab_issue & tab_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      mem_address <= read_row;
    end else if (read_next) begin
      mem_address <= mem_address + 9'(read_advance);
    end else if (tab_issue) begin
      mem_address <= tab_address[9:1];
    end

    if (tab_issue & tab_write) begin
      write_word <= tab_write_data;
      write_upper <= tab_address[0];
      write_lower <= ~tab_address[0];
    end
  end

  // capture flops, and entry 3 of the first row of a straddled pair
  logic [63:0] capture;
  logic [15:0] previous_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
      previous_last <= '0;
    end else begin
      capture <= mem_read_data;
      previous_last <= capture[63:48];
    end
  end

  always_ff @(posedge clk) begin
    if (tab_capture_stage) begin
      tab_read_data <= tab_write ? 32'd0 : tab_address[0] ? capture[63:32] : capture[31:0];
    end
  end

  // entries k and k1
  logic [1:0]         entry_index;
  logic               straddle;
  logic signed [15:0] entry;
  logic signed [15:0] entry_next;

  assign entry_index = capture_entry[1:0];
  assign straddle = (entry_index == 2'd3) & (capture_entry[10:2] != 9'h1ff);

  always_comb begin
    case (entry_index)
      2'd0: begin
        entry = capture[15:0];
        entry_next = capture[31:16];
      end
      2'd1: begin
        entry = capture[31:16];
        entry_next = capture[47:32];
      end
      2'd2: begin
        entry = capture[47:32];
        entry_next = capture[63:48];
      end
      default: begin
        entry = straddle ? previous_last : capture[63:48];
        entry_next = straddle ? capture[15:0] : capture[63:48];
      end
    endcase
  end

  // interpolation
  logic signed [15:0] base;
  logic signed [16:0] delta;
  logic signed [22:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      delta <= '0;
      slope <= '0;
    end else begin
      base <= entry;
      delta <= 17'(entry_next) - 17'(entry);
      slope <= 16'(23'(base) + (step >>> 5));
    end
  end

  assign step = 23'(delta) * 23'(signed'({1'b0, fraction}));

endmodule
