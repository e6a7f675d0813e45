module cgp_out_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word,

  output logic        mem_enable,
  output logic        mem_write,
  output logic [8:0]  mem_address,
  output logic [63:0] mem_write_data,
  output logic [63:0] mem_write_mask,
  input  logic [63:0] mem_read_data,

  output logic [63:0] pts_tdata,
  output logic        pts_tvalid,
  output logic        pts_tlast,
  input  logic        pts_tready,

  input  logic        queue_admit,
  output logic        queue_room
);

  import cgp_pkg::CANDIDATES;
  import cgp_pkg::QUEUE_DEPTH;

  localparam int COMMIT_BITS = $clog2(QUEUE_DEPTH + CANDIDATES);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [9:0]  stored;
  logic        read_issued;
  logic        read_returning;
  logic        capture_valid;
  logic [63:0] capture_data;
  logic [63:0] spare_data;
  logic        spare_valid;
  logic [1:0]  in_flight;
  logic [1:0]  buffered;
  logic        bypass;
  logic        store;
  logic        fetch;
  logic        pop;
  logic        push;
  logic [63:0] push_data;
  logic        popped;
  logic        line_end;

  // every word held plus N for each admitted line whose last word is not yet written
  logic [COMMIT_BITS-1:0] committed;

  // occupancy
  assign in_flight = 2'(read_issued) + 2'(read_returning) + 2'(capture_valid);
  assign buffered  = 2'(pts_tvalid) + 2'(spare_valid);

  // a word goes around the memory only while nothing older is queued
  assign bypass = word_valid && stored == '0 && in_flight == '0 && buffered != 2'd2;
  assign store  = word_valid && !bypass;
  assign fetch  = !word_valid && stored != '0 && 3'(in_flight) + 3'(buffered) < 3'd2;

  // the mask is tied to all ones because every write is a whole word
  assign mem_write_mask = '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write  <= 1'b0;
    end else begin
      mem_enable <= store || fetch;
      mem_write  <= store;
    end
  end

  always_ff @(posedge clk) begin
    mem_address    <= store ? write_pointer : read_pointer;
    mem_write_data <= word;
    capture_data   <= mem_read_data;
  end

  // pointers and read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      stored         <= '0;
      read_issued    <= 1'b0;
      read_returning <= 1'b0;
      capture_valid  <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (fetch) begin
        read_pointer <= read_pointer + 9'd1;
      end
      stored         <= stored + 10'(store) - 10'(fetch);
      read_issued    <= fetch;
      read_returning <= read_issued;
      capture_valid  <= read_returning;
    end
  end

  // two-entry output buffer, head on the port
  assign pop       = pts_tvalid && pts_tready;
  assign push      = bypass || capture_valid;
  assign push_data = capture_valid ? capture_data : word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pts_tvalid  <= 1'b0;
      pts_tdata   <= '0;
      spare_valid <= 1'b0;
    end else if (!pts_tvalid || pop) begin
      pts_tvalid  <= spare_valid || push;
      spare_valid <= spare_valid && push;
      if (spare_valid) begin
        pts_tdata <= spare_data;
      end else if (push) begin
        pts_tdata <= push_data;
      end
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (spare_valid || (pts_tvalid && !pop))) begin
      spare_data <= push_data;
    end
  end

  assign pts_tlast = pts_tdata[63];

  // room accounting
  assign line_end = word_valid && word[63];

  // the pop is taken one cycle late to keep pts_tready off the adder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= '0;
      popped    <= 1'b0;
    end else begin
      popped    <= pop;
      committed <= committed
                 + COMMIT_BITS'(word_valid)
                 - COMMIT_BITS'(popped)
                 + (queue_admit ? COMMIT_BITS'(CANDIDATES) : '0)
                 - (line_end ? COMMIT_BITS'(CANDIDATES) : '0);
    end
  end

  assign queue_room = committed <= COMMIT_BITS'(QUEUE_DEPTH - CANDIDATES);

endmodule
