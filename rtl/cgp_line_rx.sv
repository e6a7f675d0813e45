module cgp_line_rx (
  input  logic        clk,
  input  logic        rst_n,

  // tdata[15:10] and [31:26] are padding
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        tvalid,
  input  logic        tuser,
  input  logic        tlast,
  output logic        tready,

  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_end,
  output logic        beat_abort,
  output logic [9:0]  pixel_even,
  output logic [9:0]  pixel_odd,
  output logic [11:0] line_number,
  output logic [15:0] frame_errors
);

  import cgp_pkg::*;

  logic                          in_line;
  logic [$clog2(LINE_BEATS)-1:0] beat_index;
  logic                          last_beat;
  logic [1:0]                    error_events;

  logic in_line_beat;
  logic good_end;
  logic bad_end;
  logic old_line_lost;

  // the synchronized core reset comes from a flop, and following it lets a beat in
  // the first cycle after release be taken
  assign tready = rst_n;

  // framing
  assign in_line_beat  = tvalid && !tuser && in_line;
  assign good_end      = in_line_beat && tlast && last_beat;
  assign bad_end       = (in_line_beat && (tlast != last_beat)) || (tvalid && tuser && tlast);
  assign old_line_lost = tvalid && tuser && in_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line    <= 1'b0;
      beat_index <= '0;
      last_beat  <= 1'b0;
    end else if (tvalid && tuser) begin
      in_line    <= !tlast;
      beat_index <= 1;
      last_beat  <= 1'b0;
    end else if (in_line_beat) begin
      in_line    <= !(tlast || last_beat);
      beat_index <= beat_index + 1'b1;
      last_beat  <= beat_index == 11'(LINE_BEATS - 2);
    end
  end

  // beat outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_end   <= 1'b0;
      beat_abort <= 1'b0;
    end else begin
      beat_valid <= tvalid && (tuser || in_line);
      beat_first <= tvalid && tuser;
      beat_end   <= good_end;
      beat_abort <= bad_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_even <= '0;
      pixel_odd  <= '0;
    end else if (tvalid) begin
      pixel_even <= tdata[9:0];
      pixel_odd  <= tdata[25:16];
    end
  end

  // line number moves on one cycle after beat_end, so it holds through the end beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= '0;
    end else if (beat_end) begin
      line_number <= line_number + 1'b1;
    end
  end

  // framing errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_events <= '0;
    end else begin
      error_events <= {1'b0, bad_end} + {1'b0, old_line_lost};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else if (error_events != 2'd0) begin
      if (frame_errors > 16'hFFFF - 16'(error_events)) begin
        frame_errors <= 16'hFFFF;
      end else begin
        frame_errors <= frame_errors + 16'(error_events);
      end
    end
  end

endmodule
