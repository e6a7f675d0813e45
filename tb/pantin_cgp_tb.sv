`timescale 1ns / 1ps

module pantin_cgp_tb;

  localparam int PROGRAM_WORDS = 1 << 18;
  localparam int PIXEL_WORDS = 2048 * 128;
  localparam int JOBS = 1024;
  localparam int EXPECTED_WORDS = 8192;
  localparam int PAIRS = 2048;
  localparam int ALTERNATES = 16;
  localparam int APB_TIMEOUT = 400;
  localparam int ERROR_PRINTS = 20;
  localparam int RACE_OFFSETS = 64;

  localparam logic [31:0] PROGRAM_MAGIC = 32'h4347_5042;

  // command codes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_READ_EITHER = 8'h03;
  localparam logic [7:0] OP_ERROR_ACCESS = 8'h04;
  localparam logic [7:0] OP_TABLE_WRITE = 8'h05;
  localparam logic [7:0] OP_TABLE_READ = 8'h06;
  localparam logic [7:0] OP_ALTERNATE = 8'h07;
  localparam logic [7:0] OP_LINE = 8'h08;
  localparam logic [7:0] OP_WAIT_BEAT = 8'h09;
  localparam logic [7:0] OP_DEADLINE = 8'h0A;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0B;
  localparam logic [7:0] OP_DRAIN = 8'h0C;
  localparam logic [7:0] OP_IDLE = 8'h0D;
  localparam logic [7:0] OP_IMU = 8'h0E;
  localparam logic [7:0] OP_READY = 8'h0F;
  localparam logic [7:0] OP_EXPECT = 8'h10;
  localparam logic [7:0] OP_CORE_RESET = 8'h11;
  localparam logic [7:0] OP_APB_RESET = 8'h12;
  localparam logic [7:0] OP_CUT = 8'h13;
  localparam logic [7:0] OP_FIRST = 8'h14;
  localparam logic [7:0] OP_STEP = 8'h15;
  localparam logic [7:0] OP_LINK = 8'h16;
  localparam logic [7:0] OP_RACE = 8'h17;

  // line modes
  localparam int MODE_NORMAL = 0;
  localparam int MODE_NO_START = 1;
  localparam int MODE_EARLY_LAST = 2;
  localparam int MODE_NO_LAST = 3;
  localparam int MODE_CUT = 4;

  logic        clk;
  logic        rst_n;
  logic [31:0] cam0_tdata;
  logic        cam0_tvalid;
  logic        cam0_tready;
  logic        cam0_tuser;
  logic        cam0_tlast;
  logic [31:0] cam1_tdata;
  logic        cam1_tvalid;
  logic        cam1_tready;
  logic        cam1_tuser;
  logic        cam1_tlast;
  logic [63:0] pts_tdata;
  logic        pts_tvalid;
  logic        pts_tready;
  logic        pts_tlast;
  logic [47:0] imu_data;
  logic        imu_valid;
  logic        imu_ready;
  logic        pclk;
  logic        presetn;
  logic [15:0] paddr;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  pantin_cgp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cam0_tdata  (cam0_tdata),
    .cam0_tvalid (cam0_tvalid),
    .cam0_tready (cam0_tready),
    .cam0_tuser  (cam0_tuser),
    .cam0_tlast  (cam0_tlast),
    .cam1_tdata  (cam1_tdata),
    .cam1_tvalid (cam1_tvalid),
    .cam1_tready (cam1_tready),
    .cam1_tuser  (cam1_tuser),
    .cam1_tlast  (cam1_tlast),
    .pts_tdata   (pts_tdata),
    .pts_tvalid  (pts_tvalid),
    .pts_tready  (pts_tready),
    .pts_tlast   (pts_tlast),
    .imu_data    (imu_data),
    .imu_valid   (imu_valid),
    .imu_ready   (imu_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (paddr),
    .psel        (psel),
    .penable     (penable),
    .pwrite      (pwrite),
    .pwdata      (pwdata),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run state
  string test_name;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  int errors;
  string first_error;
  logic [31:0] program_words [PROGRAM_WORDS];
  logic [19:0] pixel_words [PIXEL_WORDS];
  int pc;

  // camera jobs
  int job_count [2];
  int job_done [2];
  int job_image [2][JOBS];
  int job_mode [2][JOBS];
  int job_gap [2][JOBS];
  int job_argument [2][JOBS];
  int job_bubble [2][JOBS];
  longint last_beat_cycle [2][JOBS];
  longint progress [2];

  // expected point stream
  logic [63:0] expected_word [EXPECTED_WORDS];
  int expected_pair [EXPECTED_WORDS];
  int expected_count;
  int expected_head;
  int pair_count;
  int pair_job0 [PAIRS];
  int pair_job1 [PAIRS];
  bit pair_timed [PAIRS];
  int pair_latency [PAIRS];
  longint pair_done_cycle [PAIRS];

  // table read alternates
  logic [15:0] alternate_address [ALTERNATES];
  logic [31:0] alternate_value [ALTERNATES];
  int alternate_count;
  int alternates_seen;

  // output backpressure
  int ready_mode;
  int ready_setting;
  int ready_hold;
  logic [31:0] ready_random;

  // traffic window for power
  realtime traffic_from_ns;
  realtime traffic_to_ns;

  // reset bookkeeping
  realtime answer_time;
  realtime cut_time;
  int link_tries;
  int imu_busy_max;
  int release_ready_cycles;

  // history races by launch offset (-1 unseen, 0 access first, 1 record first)
  longint launch_cycle;
  int race_order [RACE_OFFSETS];
  int race_reads [2];

  task automatic fail(input string message);
    if (errors == 0)
      first_error = $sformatf("cycle %0d, %s", cycle, message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic string point_text(input logic [63:0] word);
    return $sformatf("%016h (h %0d y %0d trk %0d new %0d line %0d q %0d last %0d)", word, word[15:0],
                     $signed(word[31:16]), word[34:32], word[35], word[47:36], word[62:59], word[63]);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #1;
    wait (watchdog_cycles > 0);
    wait (cycle > watchdog_cycles);
    $display("ERROR cycle %0d: watchdog at step %0d", cycle, pc);
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

  // program words
  function automatic logic [31:0] fetch();
    fetch = program_words[pc];
    pc++;
  endfunction

  // apb master
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit aborted, input bit immediate = 1'b0, input bit chained = 1'b0);
    read_data = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    if (!immediate)
      @(negedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
      return;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    @(posedge pclk);
    launch_cycle = cycle;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        answer_time = $realtime;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("apb access to %04h never answered", address));
        aborted = 1'b1;
        break;
      end
    end

    // a chained access keeps psel high, so the next setup phase follows without an idle cycle
    if (chained && !aborted)
      return;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit chained = 1'b0);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b1, address, data, read_data, error, waits, aborted, 1'b0, chained);
    if (aborted || error)
      fail($sformatf("write %08h to %04h: error %0d aborted %0d", data, address, error, aborted));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] read_data,
                          input bit chained = 1'b0);
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, address, 32'h0, read_data, error, waits, aborted, 1'b0, chained);
    if (aborted || error)
      fail($sformatf("read of %04h: error %0d aborted %0d", address, error, aborted));
  endtask

  function automatic bit alternate_match(input logic [15:0] address, input logic [31:0] value);
    for (int k = 0; k < alternate_count; k++)
      if (alternate_address[k] == address && alternate_value[k] == value) begin
        alternates_seen++;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  task automatic check_read(input logic [15:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input bit chained = 1'b0);
    logic [31:0] value;
    apb_read(address, value, chained);
    if ((value & mask) != (expected & mask) && !alternate_match(address, value & mask))
      fail($sformatf("read %04h: expected %08h seen %08h (mask %08h)", address, expected & mask,
                     value & mask, mask));
  endtask

  // camera drivers
  function automatic logic [31:0] beat_word(input int image, input int beat);
    logic [19:0] pixels;
    logic [31:0] padding;
    pixels = pixel_words[image * 2048 + beat];
    padding = $urandom;
    return {padding[31:26], pixels[19:10], padding[15:10], pixels[9:0]};
  endfunction

  task automatic drive_camera(input int camera, input logic [31:0] data, input bit valid,
                              input bit user, input bit last);
    if (camera == 0) begin
      cam0_tdata = data;
      cam0_tvalid = valid;
      cam0_tuser = user;
      cam0_tlast = last;
    end else begin
      cam1_tdata = data;
      cam1_tvalid = valid;
      cam1_tuser = user;
      cam1_tlast = last;
    end
  endtask

  function automatic bit camera_ready(input int camera);
    return camera == 0 ? cam0_tready : cam1_tready;
  endfunction

  // called at a falling edge, returns after the edge that took the last beat
  task automatic run_job(input int camera, input int index);
    int image;
    int mode;
    int beats;
    int bubble;
    bit user;
    bit last;
    bit started;
    bit fresh;
    image = job_image[camera][index];
    mode = job_mode[camera][index];
    bubble = job_bubble[camera][index];
    beats = mode == MODE_CUT ? job_argument[camera][index] : 2048;
    started = 1'b0;
    fresh = 1'b1;
    for (int gap = 0; gap < job_gap[camera][index]; gap++) begin
      if (!fresh)
        @(negedge clk);
      fresh = 1'b0;
      drive_camera(camera, $urandom, 1'b0, 1'($urandom), 1'($urandom));
    end
    for (int beat = 0; beat < beats; beat++) begin
      if (bubble != 0 && beat % bubble == bubble - 1) begin
        if (!fresh)
          @(negedge clk);
        fresh = 1'b0;
        drive_camera(camera, $urandom, 1'b0, 1'b1, 1'b1);
      end
      user = beat == 0 && mode != MODE_NO_START;
      last = mode == MODE_EARLY_LAST ? beat == job_argument[camera][index] :
             beat == 2047 && mode != MODE_NO_LAST;
      if (!fresh)
        @(negedge clk);
      fresh = 1'b0;
      drive_camera(camera, beat_word(image, beat), 1'b1, user, last);

      // a started line is abandoned when the core is reset, while a first beat is held
      forever begin
        @(posedge clk);
        if (camera_ready(camera))
          break;
        if (!rst_n && started)
          break;
      end
      if (!camera_ready(camera))
        break;
      if (beat == 0) begin
        started = 1'b1;
        if (traffic_from_ns == 0.0)
          traffic_from_ns = $realtime;
      end
      progress[camera] = longint'(index) * 4096 + longint'(beat) + 1;
      last_beat_cycle[camera][index] = cycle;
    end
    progress[camera] = longint'(index) * 4096 + 4096;
  endtask

  task automatic camera_driver(input int camera);
    forever begin
      @(negedge clk);
      if (job_done[camera] < job_count[camera]) begin
        run_job(camera, job_done[camera]);
        job_done[camera]++;
      end else begin
        drive_camera(camera, $urandom, 1'b0, 1'($urandom), 1'($urandom));
      end
    end
  endtask

  initial begin
    #1;
    fork
      camera_driver(0);
      camera_driver(1);
    join_none
  end

  // output backpressure
  always @(negedge clk) begin
    ready_random = {ready_random[30:0], ready_random[31] ^ ready_random[21] ^ ready_random[1] ^ ready_random[0]};
    case (ready_mode)
      0: pts_tready <= 1'b1;
      1: pts_tready <= 1'b0;
      default: begin
        if (ready_hold > 0) begin
          ready_hold <= ready_hold - 1;
          pts_tready <= 1'b0;
        end else if (ready_random[7:0] < ready_setting[7:0]) begin
          ready_hold <= int'(ready_setting[15:8]);
          pts_tready <= 1'b0;
        end else begin
          pts_tready <= 1'b1;
        end
      end
    endcase
  end

  // point stream checker
  logic [63:0] held_data;
  logic held_valid;
  logic held_ready;
  logic held_reset;
  int seen_pair;

  always @(posedge clk) begin
    if (rst_n && held_reset && held_valid && !held_ready) begin
      if (!pts_tvalid)
        fail("pts_tvalid fell before the word was taken");
      else if (pts_tdata != held_data || pts_tlast != held_data[63])
        fail($sformatf("pts word changed before it was taken: %016h then %016h", held_data, pts_tdata));
    end
    if (rst_n && pts_tvalid && pts_tlast != pts_tdata[63])
      fail("pts_tlast differs from pts_tdata[63]");

    if (rst_n && pts_tvalid && expected_head < expected_count) begin
      int pair;
      pair = expected_pair[expected_head];
      if (pair != seen_pair && pair_latency[pair] < 0) begin
        longint later;
        seen_pair = pair;
        later = last_beat_cycle[0][pair_job0[pair]];
        if (last_beat_cycle[1][pair_job1[pair]] > later)
          later = last_beat_cycle[1][pair_job1[pair]];
        pair_latency[pair] = int'(cycle - later);
      end
    end

    if (rst_n && pts_tvalid && pts_tready) begin
      if (expected_head >= expected_count) begin
        fail($sformatf("unexpected point word %s", point_text(pts_tdata)));
      end else begin
        if (pts_tdata !== expected_word[expected_head])
          fail($sformatf("point %0d: expected %s seen %s", expected_head,
                         point_text(expected_word[expected_head]), point_text(pts_tdata)));
        if (pts_tdata[63])
          pair_done_cycle[expected_pair[expected_head]] = cycle;
        traffic_to_ns = $realtime;
        expected_head++;
      end
    end

    held_data <= pts_tdata;
    held_valid <= pts_tvalid;
    held_ready <= pts_tready;
    held_reset <= rst_n;
  end

  // outputs in core reset, judged from the second reset on because the state before the
  // first one is unknown in gate-level runs
  int reset_edges;
  bit powered_up;

  always @(posedge clk) begin
    if (rst_n)
      powered_up <= 1'b1;
    if (!rst_n && powered_up && reset_edges >= 2) begin
      if (cam0_tready || cam1_tready)
        fail("camera tready high in core reset");
      if (imu_ready)
        fail("imu_ready high in core reset");
      if (pts_tvalid)
        fail("pts_tvalid high in core reset");
    end
    reset_edges <= rst_n ? 0 : reset_edges + 1;
  end

  // camera ready out of reset
  int out_of_reset;

  always @(posedge clk) begin
    if (!rst_n)
      out_of_reset <= 0;
    else if (out_of_reset < 8)
      out_of_reset <= out_of_reset + 1;
    if (rst_n && out_of_reset >= 8 && !(cam0_tready && cam1_tready))
      fail("camera tready low out of core reset");
  end

  // first beats after a core reset
  always @(posedge rst_n) begin
    if (cycle > 0) begin
      int edges;
      edges = 0;
      while (!(cam0_tready && cam1_tready) && edges < 16) begin
        @(posedge clk);
        edges++;
      end
      if (edges > release_ready_cycles)
        release_ready_cycles = edges;
      if (edges > 4)
        fail($sformatf("camera tready rose %0d cycles after core reset release", edges));
    end
  end

  // imu link
  task automatic imu_busy_watch();
    int waited;
    waited = 0;
    while (!imu_ready && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (waited > imu_busy_max)
      imu_busy_max = waited;
    if (waited > 200)
      fail($sformatf("imu_ready low for %0d cycles after a sample", waited));
  endtask

  task automatic imu_send(input logic [47:0] sample, input bit wait_done);
    int waited;
    @(negedge clk);
    imu_data = sample;
    imu_valid = 1'b1;
    waited = 0;
    forever begin
      @(posedge clk);
      if (imu_ready)
        break;
      waited++;
      if (waited > 1000) begin
        fail("imu sample never accepted");
        break;
      end
    end
    @(negedge clk);
    imu_valid = 1'b0;
    imu_data = 48'({$urandom, $urandom});
    if (imu_ready)
      fail("imu_ready still high in the cycle after a sample was taken");
    if (wait_done)
      imu_busy_watch();
    else
      fork
        imu_busy_watch();
      join_none
  endtask

  // the bridge answers with pslverr until both sides have left reset
  task automatic wait_link();
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, 16'h0000, 32'h0, read_data, error, waits, aborted);
      tries++;
    end while ((error || aborted) && tries < 64);
    if (error || aborted)
      fail("the apb bridge never left reset");
    else if (read_data != 32'h4347_5001)
      fail($sformatf("ID reads %08h", read_data));
    if (tries > link_tries)
      link_tries = tries;
  endtask

  // resets cut an access in flight
  task automatic cut_access(input bit write, input bit apb_side, input logic [15:0] address,
                            input logic [31:0] data, input int delay);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    answer_time = 0.0;
    fork
      apb_access(write, address, data, read_data, error, waits, aborted);
      begin
        wait (penable);
        repeat (delay) @(posedge clk);
        #0.5;
        cut_time = $realtime;
        if (apb_side)
          presetn = 1'b0;
        else
          rst_n = 1'b0;
      end
    join

    // an access answered before the reset fell was not in flight, so it is not judged
    if (!aborted && answer_time < cut_time) begin
      $display("access to %04h was answered before the reset", address);
    end else begin
      if (!apb_side && !aborted && (!error || read_data != 0))
        fail($sformatf("access to %04h cut by core reset: pslverr %0d prdata %08h", address, error, read_data));
      if (apb_side && !aborted)
        fail($sformatf("access to %04h cut by apb reset was not abandoned", address));
    end
  endtask

  // sequencer
  task automatic run_program();
    forever begin
      logic [31:0] header;
      logic [7:0] op;
      header = fetch();
      op = header[31:24];
      case (op)
        OP_END: begin
          finish_run(header[23:0]);
          return;
        end
        OP_WRITE: begin
          logic [15:0] address;
          address = 16'(fetch());
          apb_write(address, fetch());
        end
        OP_READ: begin
          logic [15:0] address;
          logic [31:0] mask;
          address = 16'(fetch());
          mask = fetch();
          check_read(address, mask, fetch());
          alternate_count = 0;
        end
        OP_READ_EITHER: begin
          logic [15:0] address;
          logic [31:0] mask;
          logic [31:0] first;
          logic [31:0] second;
          logic [31:0] value;
          address = 16'(fetch());
          mask = fetch();
          first = fetch();
          second = fetch();
          apb_read(address, value);
          if ((value & mask) != (first & mask) && (value & mask) != (second & mask))
            fail($sformatf("read %04h: expected %08h or %08h seen %08h", address, first & mask,
                           second & mask, value & mask));
        end
        OP_ERROR_ACCESS: begin
          logic [15:0] address;
          logic [31:0] data;
          logic [31:0] read_data;
          bit error;
          bit aborted;
          int waits;
          address = 16'(fetch());
          data = fetch();
          apb_access(header[0], address, data, read_data, error, waits, aborted);
          if (aborted || !error || read_data != 0)
            fail($sformatf("access to %04h: expected pslverr with prdata 0, seen pslverr %0d prdata %08h",
                           address, error, read_data));
          if (header[1] && waits > 2)
            fail($sformatf("access to %04h in reset took %0d wait states", address, waits));
        end
        OP_TABLE_WRITE: begin
          logic [15:0] base;
          base = 16'(fetch());
          for (int k = 0; k < int'(header[23:0]); k++)
            apb_write(base + 16'(4 * k), fetch(), k + 1 < int'(header[23:0]));
        end
        OP_TABLE_READ: begin
          logic [15:0] base;
          logic [31:0] mask;
          base = 16'(fetch());
          mask = fetch();
          alternates_seen = 0;
          for (int k = 0; k < int'(header[23:0]); k++)
            check_read(base + 16'(4 * k), mask, fetch(), k + 1 < int'(header[23:0]));
          if (alternate_count > 0)
            $display("table read at %04h: %0d of %0d interrupted writes took effect", base, alternates_seen,
                     alternate_count);
          alternate_count = 0;
        end
        OP_ALTERNATE: begin
          alternate_address[alternate_count] = 16'(fetch());
          alternate_value[alternate_count] = fetch();
          alternate_count++;
        end
        OP_LINE: begin
          logic [31:0] word;
          logic [31:0] argument_word;
          int camera;
          int index;
          word = fetch();
          camera = int'(word[0]);
          index = job_count[camera];
          job_mode[camera][index] = int'(word[7:4]);
          job_image[camera][index] = int'(word[31:16]);
          job_gap[camera][index] = int'(fetch());
          argument_word = fetch();
          job_argument[camera][index] = int'(argument_word[15:0]);
          job_bubble[camera][index] = int'(argument_word[31:16]);
          job_count[camera] = index + 1;
        end
        OP_WAIT_BEAT: begin
          int camera;
          longint target;
          camera = int'(fetch());
          target = longint'(fetch()) * 4096;
          target += longint'(fetch());
          wait (progress[camera] >= target);
        end
        OP_DEADLINE: begin
          int camera;
          longint target;
          camera = int'(fetch());
          target = longint'(fetch()) * 4096;
          target += longint'(fetch());
          if (progress[camera] >= target)
            fail($sformatf("step %0d: camera %0d passed line %0d beat %0d before the step ended",
                           pc, camera, target / 4096, target % 4096));
        end
        OP_WAIT_CYCLES: begin
          repeat (int'(fetch())) @(posedge clk);
        end
        OP_DRAIN: begin
          int target;
          int limit;
          int waited;
          target = int'(fetch());
          limit = int'(fetch());
          waited = 0;
          while (expected_head < target && waited < limit) begin
            @(posedge clk);
            waited++;
          end
          if (expected_head < target)
            fail($sformatf("%0d point words missing, next expected %s", target - expected_head,
                           point_text(expected_word[expected_head])));
        end
        OP_IDLE: begin
          wait (job_done[0] == job_count[0] && job_done[1] == job_count[1]);
        end
        OP_IMU: begin
          logic [47:0] sample;
          sample[47:32] = 16'(fetch());
          sample[31:0] = fetch();
          imu_send(sample, header[0]);
        end
        OP_READY: begin
          ready_mode = int'(fetch());
          ready_setting = int'(fetch());
        end
        OP_EXPECT: begin
          logic [31:0] jobs;
          logic [31:0] flags;
          jobs = fetch();
          flags = fetch();
          pair_job0[pair_count] = int'(jobs[15:0]);
          pair_job1[pair_count] = int'(jobs[31:16]);
          pair_timed[pair_count] = flags[0];
          pair_latency[pair_count] = -1;
          for (int k = 0; k < int'(header[23:0]); k++) begin
            expected_word[expected_count][63:32] = fetch();
            expected_word[expected_count][31:0] = fetch();
            expected_pair[expected_count] = pair_count;
            expected_count++;
          end
          pair_count++;
        end
        OP_CORE_RESET: begin
          @(negedge clk);
          rst_n = header[0];
        end
        OP_APB_RESET: begin
          @(negedge pclk);
          presetn = header[0];
        end
        OP_CUT: begin
          logic [15:0] address;
          logic [31:0] data;
          address = 16'(fetch());
          data = fetch();
          cut_access(header[0], header[1], address, data, int'(fetch()));
        end
        OP_FIRST: begin
          logic [15:0] address;
          logic [31:0] data;
          logic [31:0] previous;
          logic [31:0] read_data;
          logic [31:0] value;
          bit error;
          bit aborted;
          int waits;
          address = 16'(fetch());
          data = fetch();
          previous = fetch();
          apb_access(header[0], address, data, read_data, error, waits, aborted, 1'b1);
          $display("first access after reset to %04h: pslverr %0d", address, error);
          if (aborted)
            fail($sformatf("first access after reset to %04h abandoned", address));
          else if (error && read_data != 0)
            fail($sformatf("first access after reset to %04h: pslverr with prdata %08h", address, read_data));
          else if (!header[0] && !error && read_data != previous)
            fail($sformatf("first read after reset of %04h: expected %08h seen %08h", address, previous, read_data));
          if (header[0]) begin
            wait_link();
            apb_read(address, value);
            if (value != (error ? previous : data))
              fail($sformatf("first write after reset to %04h (pslverr %0d): reads back %08h", address,
                             error, value));
          end
        end
        OP_LINK: begin
          wait_link();
        end
        OP_RACE: begin
          int line;
          int delay;
          logic [15:0] address;
          logic [31:0] data;
          logic [31:0] previous;
          logic [31:0] record;
          logic [31:0] value;
          longint offset;
          string first;
          line = int'(fetch());
          delay = int'(fetch());
          address = 16'(fetch());
          data = fetch();
          previous = fetch();
          record = fetch();
          wait (progress[1] >= longint'(line) * 4096 + 2048);
          repeat (delay) @(posedge clk);
          if (header[0])
            apb_write(address, data);
          else
            apb_read(address, value);
          offset = launch_cycle - last_beat_cycle[1][line];

          // a read shows the order by its value, and a write must keep the order of the reads at its offset
          if (offset < 0 || offset >= RACE_OFFSETS) begin
            fail($sformatf("access to %04h launched %0d cycles after the last beat of line %0d", address,
                           offset, line));
          end else if (!header[0]) begin
            if (value != previous && value != record) begin
              fail($sformatf("read %04h across the record of line %0d: expected %08h or %08h seen %08h",
                             address, line, previous, record, value));
            end else if (race_order[offset] >= 0 && race_order[offset] != int'(value == record)) begin
              fail($sformatf("reads launched %0d cycles after a last beat meet the record in both orders",
                             offset));
            end else begin
              race_order[offset] = int'(value == record);
              race_reads[race_order[offset]]++;
              first = value == record ? "record" : "read";
              $display("history read %0d cycles after the last beat of line %0d: %s first", offset, line, first);
            end
          end else begin
            apb_read(address, value);
            if (race_order[offset] < 0) begin
              fail($sformatf("no history read was launched %0d cycles after a last beat", offset));
            end else begin
              first = race_order[offset] != 0 ? "record" : "write";
              if (value != (race_order[offset] != 0 ? data : record))
                fail($sformatf("write %08h to %04h %0d cycles after the last beat of line %0d, %s first: reads back %08h",
                               data, address, offset, line, first, value));
              else
                $display("history write %0d cycles after the last beat of line %0d: %s first", offset, line,
                         first);
            end
          end
        end
        OP_STEP: begin
          $display("step %0d at cycle %0d", fetch(), cycle);
        end
        default: begin
          fail($sformatf("unknown command %02h at word %0d", op, pc - 1));
          finish_run(0);
          return;
        end
      endcase
    end
  endtask

  // figures and verdict
  task automatic finish_run(input logic [23:0] flags);
    int timed;
    int latency_max;
    int first_pair;
    int last_pair;
    int counted;
    longint first_end;
    longint last_end;

    latency_max = -1;
    timed = 0;
    for (int p = 0; p < pair_count; p++) begin
      if (pair_latency[p] < 0)
        continue;
      if (pair_timed[p]) begin
        if (flags[1])
          $display("line pair %0d: latency %0d cycles", p, pair_latency[p]);
        timed++;
        if (pair_latency[p] > latency_max)
          latency_max = pair_latency[p];
      end
    end
    if (flags[1]) begin
      if (timed == 0)
        fail("no timed line pair for the latency figure");
      else
        $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > 112)
        fail($sformatf("latency %0d cycles exceeds 112", latency_max));
    end else if (timed > 0) begin
      $display("latency, largest over %0d line pairs with backpressure: %0d cycles", timed, latency_max);
    end

    // mean cycles between the later last beats of the first and last line pairs that were delivered
    if (flags[0]) begin
      first_pair = -1;
      last_pair = -1;
      counted = 0;
      for (int p = 0; p < pair_count; p++) begin
        if (!pair_timed[p] || pair_latency[p] < 0)
          continue;
        if (first_pair < 0)
          first_pair = p;
        last_pair = p;
        counted++;
      end
      if (counted < 2 || expected_head < expected_count) begin
        fail("too few delivered line pairs for the line figure");
      end else begin
        first_end = last_beat_cycle[0][pair_job0[first_pair]];
        if (last_beat_cycle[1][pair_job1[first_pair]] > first_end)
          first_end = last_beat_cycle[1][pair_job1[first_pair]];
        last_end = last_beat_cycle[0][pair_job0[last_pair]];
        if (last_beat_cycle[1][pair_job1[last_pair]] > last_end)
          last_end = last_beat_cycle[1][pair_job1[last_pair]];
        $display("FIGURE line_cycles %0d", (last_end - first_end) / (longint'(counted) - 1));
        $display("output side: %0d cycles per line pair",
                 (pair_done_cycle[last_pair] - pair_done_cycle[first_pair]) / (longint'(counted) - 1));
        $display("FIGURE traffic_from_ns %0d", longint'(traffic_from_ns));
        $display("FIGURE traffic_to_ns %0d", longint'(traffic_to_ns));
      end
    end

    if (race_reads[0] + race_reads[1] > 0 && (race_reads[0] == 0 || race_reads[1] == 0))
      fail($sformatf("history reads across a record: %0d went first and %0d after it, so the offsets miss it",
                     race_reads[0], race_reads[1]));
    if (imu_busy_max > 0)
      $display("imu_ready low for at most %0d cycles after a sample", imu_busy_max);
    $display("apb link up after at most %0d ID reads", link_tries);
    if (release_ready_cycles > 0)
      $display("camera tready high %0d cycles after core reset release", release_ready_cycles);
    $display("%0d point words of %0d line pairs checked, %0d cycles", expected_head, pair_count, cycle);
    if (expected_head < expected_count)
      fail($sformatf("%0d point words never arrived", expected_count - expected_head));
    if (errors == 0) begin
      $display("run %s passed", test_name);
      $display("BENCH PASS");
    end else
      $display("BENCH FAIL %s: %0d errors, first at %s", test_name, errors, first_error);
    $finish;
  endtask

  initial begin
    string path;

    period_ns = 8.333;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    cycle = 0;
    watchdog_cycles = 0;
    errors = 0;
    pc = 0;
    expected_count = 0;
    expected_head = 0;
    pair_count = 0;
    seen_pair = -1;
    reset_edges = 0;
    powered_up = 1'b0;
    out_of_reset = 0;
    held_valid = 1'b0;
    held_ready = 1'b0;
    held_reset = 1'b0;
    held_data = '0;
    alternate_count = 0;
    ready_mode = 0;
    ready_setting = 0;
    ready_hold = 0;
    ready_random = 32'h1D87_2B41;
    imu_busy_max = 0;
    link_tries = 0;
    traffic_from_ns = 0.0;
    traffic_to_ns = 0.0;
    answer_time = 0.0;
    cut_time = 0.0;
    release_ready_cycles = 0;
    launch_cycle = 0;
    race_reads = '{0, 0};
    for (int k = 0; k < RACE_OFFSETS; k++)
      race_order[k] = -1;
    for (int camera = 0; camera < 2; camera++) begin
      job_count[camera] = 0;
      job_done[camera] = 0;
      progress[camera] = 0;
    end

    rst_n = 1'b0;
    presetn = 1'b0;
    cam0_tdata = '0;
    cam0_tvalid = 1'b0;
    cam0_tuser = 1'b0;
    cam0_tlast = 1'b0;
    cam1_tdata = '0;
    cam1_tvalid = 1'b0;
    cam1_tuser = 1'b0;
    cam1_tlast = 1'b0;
    pts_tready = 1'b1;
    imu_data = '0;
    imu_valid = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    for (int k = 0; k < PROGRAM_WORDS; k++)
      program_words[k] = '0;
    path = {"tests/cases/", test_name, ".cmd"};
    $readmemh(path, program_words);
    path = {"tests/cases/", test_name, ".pix"};
    $readmemh(path, pixel_words);
    if (program_words[0] != PROGRAM_MAGIC) begin
      $display("BENCH FAIL %s: no case file tests/cases/%s.cmd", test_name, test_name);
      $finish;
    end
    pc = 1;
    watchdog_cycles = longint'(fetch());
    $display("cases made for %0d candidates per line", fetch());
    $display("run %s, clk period %0.3f ns, watchdog %0d cycles", test_name, period_ns, watchdog_cycles);

    repeat (8) @(posedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    wait_link();

    run_program();
  end

endmodule
