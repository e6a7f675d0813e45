`timescale 1ns / 1ps

module pair_select_tb;

  import cgp_pkg::*;

  localparam int LIST_DELAY = 8;
  localparam longint WINDOW = 1024;
  localparam int SETTLE = 16;
  localparam int ERROR_PRINTS = 20;
  localparam longint FIRST_START = 100;
  localparam longint RANDOM_CYCLES = 2_500_000;
  localparam longint LONGEST_SPAN = 69_999;
  localparam int CAMERA_SHIFT = 15;

  typedef enum int {WELL, ABORT, CUT} ending_t;

  typedef struct {
    longint start;
    longint last;
    ending_t ending;
    int id;
  } line_t;

  typedef struct {
    longint cycle;
    int lines;
    int unpaired0;
    int unpaired1;
  } checkpoint_t;

  // unit ports of every form
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic [1:0]               camera_rst_n = 2'b00;
  logic                     scan_en = 1'b0;

  logic                     line_first0 = 1'b0;
  logic                     line_end0 = 1'b0;
  logic                     line_abort0 = 1'b0;
  logic                     line_first1 = 1'b0;
  logic                     line_end1 = 1'b0;
  logic                     line_abort1 = 1'b0;

  logic                     list_done0 = 1'b0;
  logic [COUNT_BITS-1:0]    list_count0 = '0;
  logic [CANDIDATES*16-1:0] list_positions0 = '0;
  logic [CANDIDATES*16-1:0] list_amplitudes0 = '0;
  logic [CANDIDATES*8-1:0]  list_widths0 = '0;
  logic [15:0]              list_start_time0 = '0;
  logic [11:0]              list_line0 = '0;

  logic                     list_done1 = 1'b0;
  logic [COUNT_BITS-1:0]    list_count1 = '0;
  logic [CANDIDATES*16-1:0] list_positions1 = '0;
  logic [CANDIDATES*16-1:0] list_amplitudes1 = '0;
  logic [CANDIDATES*8-1:0]  list_widths1 = '0;
  logic [15:0]              list_start_time1 = '0;
  logic [11:0]              list_line1 = '0;

  logic                     matcher_free = 1'b1;
  logic                     queue_room = 1'b1;

  logic                     pair_valid;
  logic [11:0]              pair_line;
  logic [COUNT_BITS-1:0]    pair_count0;
  logic [CANDIDATES*16-1:0] pair_positions0;
  logic [CANDIDATES*16-1:0] pair_amplitudes0;
  logic [CANDIDATES*8-1:0]  pair_widths0;
  logic [COUNT_BITS-1:0]    pair_count1;
  logic [CANDIDATES*16-1:0] pair_positions1;
  logic [CANDIDATES*16-1:0] pair_amplitudes1;
  logic [CANDIDATES*8-1:0]  pair_widths1;
  logic                     queue_admit;
  logic [15:0]              unpaired0;
  logic [15:0]              unpaired1;
  logic [15:0]              queue_drops;
  logic [15:0]              lines;

  cgp_pair_select dut (.*);

  // run settings
  string test_name;
  string run_label;
  int seed;
  int busy_limit;
  bit room_stretches;
  bit check_widths;

  // plan of camera lines
  line_t plan [2][$];
  longint free_at [2];
  int lists_made [2];
  longint start_of [int];
  checkpoint_t checkpoints [$];
  longint end_cycle;

  // segment under construction, in relative cycles
  line_t segment [2][$];
  longint segment_tail [2];
  longint anchor;

  // drive pointers
  int first_index [2];
  int close_index [2];
  int done_index [2];

  // reference
  int held_id [2][$];
  longint held_start [2][$];
  int expected_id0 [$];
  int expected_id1 [$];
  int expected_unpaired [2];
  int expected_lines;
  int expected_drops;

  // tallies
  int ties;
  int full_ties;
  int edge_pairs;
  int edge_drops;
  int wrap_drops;
  int quiet_checks;

  // observed
  longint cycle;
  longint last_done;
  longint busy_until;
  int pairs_seen;
  int admits_seen;
  int errors;
  string first_error;
  longint unsigned random_state;

  task automatic fail(input string message);
    if (errors == 0)
      first_error = $sformatf("cycle %0d, %s", cycle, message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // random numbers
  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic longint pick(input longint low, input longint high);
    return low + longint'(next_random() % 64'(high - low + 1));
  endfunction

  function automatic longint sign();
    return pick(0, 1) == 0 ? -1 : 1;
  endfunction

  // list contents
  function automatic logic [15:0] mix(input int id, input int slot, input int salt);
    logic [31:0] value;
    value = 32'(id) * 32'h9E37_79B1 + 32'(slot) * 32'h85EB_CA77 + 32'(salt) * 32'hC2B2_AE3D;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return value[15:0];
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_of(input int id);
    return COUNT_BITS'(id % (CANDIDATES + 1));
  endfunction

  function automatic logic [CANDIDATES*16-1:0] positions_of(input int id);
    logic [CANDIDATES*16-1:0] value;
    value[15:0] = 16'(id);
    for (int slot = 1; slot < CANDIDATES; slot++)
      value[slot*16 +: 16] = mix(id, slot, 1);
    return value;
  endfunction

  function automatic logic [CANDIDATES*16-1:0] amplitudes_of(input int id);
    logic [CANDIDATES*16-1:0] value;
    for (int slot = 0; slot < CANDIDATES; slot++)
      value[slot*16 +: 16] = mix(id, slot, 2);
    return value;
  endfunction

  function automatic logic [CANDIDATES*8-1:0] widths_of(input int id);
    logic [CANDIDATES*8-1:0] value;
    for (int slot = 0; slot < CANDIDATES; slot++)
      value[slot*8 +: 8] = mix(id, slot, 3)[7:0];
    return value;
  endfunction

  function automatic logic [11:0] line_of(input int id);
    return mix(id, 0, 4)[11:0];
  endfunction

  function automatic string list_name(input int id);
    string text;
    text = $sformatf("%0d.%0d", id >> CAMERA_SHIFT, id & ((1 << CAMERA_SHIFT) - 1));
    if (start_of.exists(id))
      text = $sformatf("%s (start %0d)", text, start_of[id]);
    return text;
  endfunction

  // plan
  task automatic place(input int camera, input longint start, input longint last, input ending_t ending);
    line_t line;
    if (start < free_at[camera] || (ending == WELL && (last - start < 2047 || last - start > LONGEST_SPAN))
        || (ending == ABORT && last < start))
      $fatal(1, "camera %0d line at %0d to %0d does not fit the plan", camera, start, last);
    line.start = start;
    line.last = last;
    line.ending = ending;
    line.id = 0;
    if (ending == WELL) begin
      lists_made[camera]++;
      line.id = (camera << CAMERA_SHIFT) | lists_made[camera];
      start_of[line.id] = start;
    end
    plan[camera].push_back(line);
    free_at[camera] = ending == CUT ? start + 1 : last + 1;
  endtask

  function automatic longint span();
    int draw;
    draw = int'(pick(0, 99));
    if (draw < 60)
      return 2047;
    if (draw < 75)
      return 2047 + pick(1, 64);
    if (draw < 92)
      return 2047 + pick(65, 8000);
    return pick(2047, LONGEST_SPAN);
  endfunction

  // distance between the starts of the two cameras
  function automatic longint offset();
    int draw;
    draw = int'(pick(0, 99));
    if (draw < 15)
      return 0;
    if (draw < 30)
      return sign();
    if (draw < 40)
      return sign() * WINDOW;
    if (draw < 48)
      return sign() * (WINDOW + 1);
    if (draw < 53)
      return sign() * (pick(0, 1) == 0 ? WINDOW - 1 : WINDOW + 2);
    if (draw < 75)
      return sign() * pick(2, WINDOW - 2);
    if (draw < 88)
      return sign() * pick(WINDOW + 3, 3000);
    return sign() * pick(3000, LONGEST_SPAN);
  endfunction

  // long pauses mostly follow a list without a partner, which is then held through them
  function automatic longint pause(input bit held);
    int draw;
    draw = int'(pick(0, 99));
    if (draw >= (held ? 50 : 95)) begin
      draw = int'(pick(0, 99));
      if (draw < 35)
        return pick(1, 5) * 32768 + pick(-1100, 1100);
      if (draw < 70)
        return pick(1, 4) * 65536 + pick(-1100, 1100);
      if (draw < 85)
        return pick(2, 6) * 65536;
      return pick(5000, 200_000);
    end
    if (draw < 60)
      return 0;
    if (draw < 80)
      return pick(1, 50);
    return pick(51, 5000);
  endfunction

  // a line of the segment starts no earlier than the camera's previous one allows
  task automatic add(input int camera, input longint start, input longint last, input ending_t ending);
    line_t line;
    longint length;
    length = last - start;
    if (start < segment_tail[camera]) begin
      start = segment_tail[camera];
      last = start + length;
    end
    line.start = start;
    line.last = last;
    line.ending = ending;
    line.id = 0;
    segment[camera].push_back(line);
    segment_tail[camera] = ending == CUT ? start + 1 : last + 1;
  endtask

  task automatic open_segment();
    segment[0].delete();
    segment[1].delete();
    segment_tail = '{-(longint'(1) << 40), -(longint'(1) << 40)};
  endtask

  task automatic close_segment(input bit held);
    longint shift;
    shift = anchor + pause(held);
    for (int camera = 0; camera < 2; camera++)
      if (segment[camera].size() > 0 && free_at[camera] - segment[camera][0].start > shift)
        shift = free_at[camera] - segment[camera][0].start;
    for (int camera = 0; camera < 2; camera++)
      foreach (segment[camera][k])
        place(camera, segment[camera][k].start + shift, segment[camera][k].last + shift,
              segment[camera][k].ending);
    anchor = shift;
  endtask

  // a well-framed line ending in a given cycle, started near a given cycle
  function automatic longint start_before(input longint near, input longint last);
    longint start;
    start = near;
    if (last - start < 2047)
      start = last - 2047 - pick(0, pick(0, 1) == 0 ? 0 : 200);
    if (last - start > LONGEST_SPAN)
      start = last - LONGEST_SPAN;
    return start;
  endfunction

  function automatic longint end_skew();
    int draw;
    draw = int'(pick(0, 9));
    return draw < 5 ? 0 : draw < 7 ? 1 : draw < 9 ? -1 : pick(2, 40);
  endfunction

  task automatic segment_pair();
    longint start1;
    longint last0;
    longint last1;
    start1 = offset();
    last0 = span();
    last1 = start1 + span();
    if (pick(0, 1) == 0) begin
      last1 = last0 + end_skew();
      start1 = start_before(start1, last1);
    end
    add(0, 0, last0, WELL);
    add(1, start1, last1, WELL);
  endtask

  // one camera sends two to four lines while the other sends one that ends with the last of them
  task automatic segment_burst();
    int camera;
    int count;
    longint start;
    longint last;
    longint starts [4];
    camera = int'(pick(0, 1));
    count = int'(pick(2, 4));
    start = 0;
    for (int k = 0; k < count; k++) begin
      last = start + (pick(0, 3) == 0 ? span() : 2047);
      add(camera, start, last, WELL);
      starts[k] = start;
      start = last + 1 + (pick(0, 3) == 0 ? pick(0, 500) : 0);
    end
    last += end_skew();
    add(1 - camera, start_before(starts[pick(0, count - 1)] + offset(), last), last, WELL);
  endtask

  task automatic add_malformed(input int camera, input longint start);
    int draw;
    draw = int'(pick(0, 3));
    if (draw == 0)
      add(camera, start, start, ABORT);
    else if (draw == 1)
      add(camera, start, start + pick(1, 2046), ABORT);
    else if (draw == 2)
      add(camera, start, start + 2047 + (pick(0, 1) == 0 ? 0 : pick(1, 3000)), ABORT);
    else
      add(camera, start, start, CUT);
  endtask

  // a well-framed line without a partner, the other camera silent or malformed
  task automatic segment_orphan();
    int camera;
    camera = int'(pick(0, 1));
    add(camera, 0, span(), WELL);
    if (pick(0, 2) != 0)
      add_malformed(1 - camera, offset());
  endtask

  // malformed lines around the starts of the other camera, then maybe a pair
  task automatic segment_malformed();
    longint start;
    longint well_start [2];
    well_start[0] = 0;
    well_start[1] = offset();
    for (int camera = 0; camera < 2; camera++) begin
      start = well_start[camera] + offset() - pick(0, 3000);
      for (int k = int'(pick(0, 3)); k > 0; k--) begin
        add_malformed(camera, start);
        start = segment_tail[camera] + (pick(0, 1) == 0 ? 0 : pick(0, 1500));
      end
    end
    for (int camera = 0; camera < 2; camera++)
      if (pick(0, 3) != 0)
        add(camera, well_start[camera], well_start[camera] + span(), WELL);
  endtask

  task automatic plan_random();
    int draw;
    bit held;
    anchor = FIRST_START;
    held = 1'b0;
    while (anchor < RANDOM_CYCLES) begin
      open_segment();
      draw = int'(pick(0, 99));
      if (draw < 30)
        segment_pair();
      else if (draw < 55)
        segment_burst();
      else if (draw < 75)
        segment_orphan();
      else
        segment_malformed();
      close_segment(held);
      held = draw >= 55 && draw < 75;
    end
  endtask

  task automatic expect_counts(input longint at, input int pairs, input int drops0, input int drops1);
    checkpoint_t point;
    point.cycle = at;
    point.lines = pairs;
    point.unpaired0 = drops0;
    point.unpaired1 = drops1;
    checkpoints.push_back(point);
  endtask

  // camera 1 sends three lines back to back and camera 0 one long line that ends with the third
  task automatic plan_finish_tie();
    longint start;
    start = FIRST_START;
    place(1, start, start + 2047, WELL);
    place(1, start + 2048, start + 4095, WELL);
    place(1, start + 4096, start + 6143, WELL);
    place(0, start + 100, start + 6143, WELL);
    expect_counts(start + 6143 + LIST_DELAY + SETTLE + 1, 1, 0, 0);

    place(1, start + 6144, start + 8191, WELL);
    place(0, start + 6144 + WINDOW, start + 6144 + WINDOW + 2047, WELL);

    place(0, start + 9216, start + 11263, WELL);
    place(0, start + 11264, start + 13311, WELL);
    place(0, start + 13312, start + 15999, WELL);
    place(1, start + 13317, start + 15999, WELL);

    place(0, start + 16384, start + 18431, WELL);
    place(1, start + 16384, start + 18432, WELL);
    place(0, start + 20000, start + 20000, ABORT);
    place(1, start + 20000 + WINDOW, start + 20000 + WINDOW, CUT);
    place(0, start + 20001, start + 22048, WELL);
    place(1, start + 21025, start + 23072, WELL);
    expect_counts(start + 23072 + LIST_DELAY + SETTLE + 1, 5, 2, 2);
  endtask

  // a list held through a pause must be dropped as the earlier one
  task automatic plan_held_pause();
    longint start;
    longint pauses [2] = '{40_000, 65_836};
    start = FIRST_START;
    for (int round = 0; round < 2; round++) begin
      place(0, start, start + 2047, WELL);
      place(1, start, start + 499, ABORT);
      for (int k = 0; k < 2; k++) begin
        place(0, start + pauses[round] + 2048 * k, start + pauses[round] + 2048 * k + 2047, WELL);
        place(1, start + pauses[round] + 2048 * k, start + pauses[round] + 2048 * k + 2047, WELL);
      end
      start += pauses[round] + 4096;
      expect_counts(start + LIST_DELAY + SETTLE, 2 * round + 2, round + 1, 0);
      start += 3000;
    end
  endtask

  // reference
  function automatic void count_unpaired(input int camera);
    if (expected_unpaired[camera] < 65535)
      expected_unpaired[camera]++;
  endfunction

  // near a multiple of 32,768 cycles
  function automatic bit near_wrap(input longint difference);
    longint size;
    size = difference < 0 ? -difference : difference;
    return size > 32768 - 1100 && (size % 32768 < 1100 || size % 32768 > 32768 - 1100);
  endfunction

  function automatic void take(input int camera, input int id);
    longint difference;
    if (held_id[camera].size() == 2) begin
      void'(held_id[camera].pop_front());
      void'(held_start[camera].pop_front());
      count_unpaired(camera);
    end
    held_id[camera].push_back(id);
    held_start[camera].push_back(start_of[id]);

    while (held_id[0].size() > 0 && held_id[1].size() > 0) begin
      difference = held_start[0][0] - held_start[1][0];
      if (difference == WINDOW || difference == -WINDOW)
        edge_pairs++;
      if (difference == WINDOW + 1 || difference == -WINDOW - 1)
        edge_drops++;
      if (near_wrap(difference))
        wrap_drops++;
      if (difference >= -WINDOW && difference <= WINDOW) begin
        if (queue_room) begin
          expected_id0.push_back(held_id[0][0]);
          expected_id1.push_back(held_id[1][0]);
          expected_lines++;
        end else begin
          expected_drops++;
        end
        for (int side = 0; side < 2; side++) begin
          void'(held_id[side].pop_front());
          void'(held_start[side].pop_front());
        end
      end else begin
        void'(held_id[difference < 0 ? 0 : 1].pop_front());
        void'(held_start[difference < 0 ? 0 : 1].pop_front());
        count_unpaired(difference < 0 ? 0 : 1);
      end
    end
  endfunction

  // drive
  task automatic drive_list(input int camera, input int id);
    if (camera == 0) begin
      list_count0 = count_of(id);
      list_positions0 = positions_of(id);
      list_amplitudes0 = amplitudes_of(id);
      list_widths0 = widths_of(id);
      list_start_time0 = 16'(start_of[id]);
      list_line0 = line_of(id);
    end else begin
      list_count1 = count_of(id);
      list_positions1 = positions_of(id);
      list_amplitudes1 = amplitudes_of(id);
      list_widths1 = widths_of(id);
      list_start_time1 = 16'(start_of[id]);
      list_line1 = line_of(id);
    end
  endtask

  task automatic drive_camera(input int camera);
    bit first;
    bit finish;
    bit abort;
    bit done;
    int id;
    first = 1'b0;
    finish = 1'b0;
    abort = 1'b0;
    done = 1'b0;
    id = 0;

    if (first_index[camera] < plan[camera].size() && plan[camera][first_index[camera]].start + 1 == cycle) begin
      first = 1'b1;
      first_index[camera]++;
    end

    while (close_index[camera] < plan[camera].size() && plan[camera][close_index[camera]].ending == CUT)
      close_index[camera]++;
    if (close_index[camera] < plan[camera].size() && plan[camera][close_index[camera]].last + 1 == cycle) begin
      finish = plan[camera][close_index[camera]].ending == WELL;
      abort = plan[camera][close_index[camera]].ending == ABORT;
      close_index[camera]++;
    end

    while (done_index[camera] < plan[camera].size() && plan[camera][done_index[camera]].ending != WELL)
      done_index[camera]++;
    if (done_index[camera] < plan[camera].size()
        && plan[camera][done_index[camera]].last + 1 + LIST_DELAY == cycle) begin
      done = 1'b1;
      id = plan[camera][done_index[camera]].id;
      done_index[camera]++;
    end

    if (camera == 0) begin
      line_first0 = first;
      line_end0 = finish;
      line_abort0 = abort;
      list_done0 = done;
    end else begin
      line_first1 = first;
      line_end1 = finish;
      line_abort1 = abort;
      list_done1 = done;
    end
    if (done) begin
      drive_list(camera, id);
      take(camera, id);
      last_done = cycle;
    end
  endtask

  function automatic longint next_done();
    longint soonest;
    soonest = end_cycle;
    for (int camera = 0; camera < 2; camera++)
      if (done_index[camera] < plan[camera].size()) begin
        for (int k = done_index[camera]; k < plan[camera].size(); k++)
          if (plan[camera][k].ending == WELL) begin
            if (plan[camera][k].last + 1 + LIST_DELAY < soonest)
              soonest = plan[camera][k].last + 1 + LIST_DELAY;
            break;
          end
      end
    return soonest;
  endfunction

  task automatic drive();
    int held;
    rst_n = cycle >= 4;
    camera_rst_n = {2{rst_n}};
    matcher_free = cycle > busy_until;
    held = held_id[0].size() + held_id[1].size();
    drive_camera(0);
    drive_camera(1);
    if (list_done0 && list_done1) begin
      ties++;
      if (held == 2)
        full_ties++;
    end
  endtask

  // checks
  task automatic check_pair();
    int id0;
    int id1;
    int want0;
    int want1;
    string fields;
    id0 = int'(pair_positions0[15:0]);
    id1 = int'(pair_positions1[15:0]);
    if (expected_id0.size() == 0) begin
      fail($sformatf("pair %s + %s admitted, no pair expected", list_name(id0), list_name(id1)));
      return;
    end
    want0 = expected_id0.pop_front();
    want1 = expected_id1.pop_front();
    if (id0 != want0 || id1 != want1) begin
      fail($sformatf("pair %s + %s admitted, %s + %s expected", list_name(id0), list_name(id1),
                     list_name(want0), list_name(want1)));
      return;
    end
    fields = "";
    if (pair_count0 != count_of(want0))
      fields = {fields, " pair_count0"};
    if (pair_positions0 != positions_of(want0))
      fields = {fields, " pair_positions0"};
    if (pair_amplitudes0 != amplitudes_of(want0))
      fields = {fields, " pair_amplitudes0"};
    if (check_widths && pair_widths0 != widths_of(want0))
      fields = {fields, " pair_widths0"};
    if (pair_line != line_of(want0))
      fields = {fields, " pair_line"};
    if (pair_count1 != count_of(want1))
      fields = {fields, " pair_count1"};
    if (pair_positions1 != positions_of(want1))
      fields = {fields, " pair_positions1"};
    if (pair_amplitudes1 != amplitudes_of(want1))
      fields = {fields, " pair_amplitudes1"};
    if (check_widths && pair_widths1 != widths_of(want1))
      fields = {fields, " pair_widths1"};
    if (fields != "")
      fail($sformatf("pair %s + %s differs from its lists in%s", list_name(id0), list_name(id1), fields));
  endtask

  task automatic observe();
    if (pair_valid) begin
      if (!matcher_free)
        fail("pair_valid while matcher_free is low");
      pairs_seen++;
      check_pair();
      if (busy_limit > 0)
        busy_until = cycle + pick(0, busy_limit);
    end
    if (queue_admit)
      admits_seen++;
  endtask

  task automatic check_counters();
    quiet_checks++;
    while (expected_id0.size() > 0) begin
      fail($sformatf("pair %s + %s not admitted", list_name(expected_id0[0]), list_name(expected_id1[0])));
      void'(expected_id0.pop_front());
      void'(expected_id1.pop_front());
    end
    if (unpaired0 != 16'(expected_unpaired[0]) || unpaired1 != 16'(expected_unpaired[1]))
      fail($sformatf("unpaired %0d / %0d, %0d / %0d expected", unpaired0, unpaired1,
                     expected_unpaired[0], expected_unpaired[1]));
    if (lines != 16'(expected_lines) || pairs_seen != expected_lines || admits_seen != expected_lines)
      fail($sformatf("lines %0d, pairs offered %0d, admits %0d, %0d expected", lines, pairs_seen,
                     admits_seen, expected_lines));
    if (queue_drops != 16'(expected_drops))
      fail($sformatf("queue_drops %0d, %0d expected", queue_drops, expected_drops));
  endtask

  task automatic check_point(input checkpoint_t point);
    if (expected_lines != point.lines || expected_unpaired[0] != point.unpaired0
        || expected_unpaired[1] != point.unpaired1)
      fail($sformatf("reference gives lines %0d, unpaired %0d / %0d, the run plans %0d, %0d / %0d",
                     expected_lines, expected_unpaired[0], expected_unpaired[1], point.lines,
                     point.unpaired0, point.unpaired1));
    if (lines != 16'(point.lines) || unpaired0 != 16'(point.unpaired0) || unpaired1 != 16'(point.unpaired1))
      fail($sformatf("lines %0d, unpaired %0d / %0d, the run expects lines %0d, unpaired %0d / %0d", lines,
                     unpaired0, unpaired1, point.lines, point.unpaired0, point.unpaired1));
  endtask

  // queue room changes only while no list is near, so every decision sees one value
  task automatic draw_room();
    if (room_stretches && next_done() - cycle > SETTLE)
      queue_room = pick(0, 2) != 0;
    else
      queue_room = 1'b1;
  endtask

  // what the plan holds
  task automatic report_plan();
    bit starts [longint];
    bit closes [longint];
    int same_starts;
    int near_starts;
    int same_closes;
    int near_closes;
    int aborts;
    int at_once;
    int cuts;
    int long_lines;
    same_starts = 0;
    near_starts = 0;
    same_closes = 0;
    near_closes = 0;
    aborts = 0;
    at_once = 0;
    cuts = 0;
    long_lines = 0;
    foreach (plan[0][k]) begin
      starts[plan[0][k].start] = 1'b1;
      if (plan[0][k].ending != CUT)
        closes[plan[0][k].last] = 1'b1;
    end
    for (int camera = 0; camera < 2; camera++)
      foreach (plan[camera][k]) begin
        if (plan[camera][k].ending == CUT)
          cuts++;
        else if (plan[camera][k].ending == ABORT && plan[camera][k].last == plan[camera][k].start)
          at_once++;
        else if (plan[camera][k].ending == ABORT)
          aborts++;
        else if (plan[camera][k].last - plan[camera][k].start >= 8192)
          long_lines++;
      end
    foreach (plan[1][k]) begin
      if (starts.exists(plan[1][k].start))
        same_starts++;
      if (starts.exists(plan[1][k].start - 1) || starts.exists(plan[1][k].start + 1))
        near_starts++;
      if (plan[1][k].ending != CUT) begin
        if (closes.exists(plan[1][k].last))
          same_closes++;
        if (closes.exists(plan[1][k].last - 1) || closes.exists(plan[1][k].last + 1))
          near_closes++;
      end
    end
    $display("- starts in one cycle %0d, one cycle apart %0d; ends in one cycle %0d, one cycle apart %0d",
             same_starts, near_starts, same_closes, near_closes);
    $display("- aborted %0d, tuser with tlast %0d, cut %0d, well-framed over 8,192 cycles %0d",
             aborts, at_once, cuts, long_lines);
    $display("- lists finished in one cycle %0d, %0d of them with two lists held on a camera", ties, full_ties);
    $display("- oldest lists %0d cycles apart %0d, %0d apart %0d, near a multiple of 32,768 %0d",
             WINDOW, edge_pairs, WINDOW + 1, edge_drops, wrap_drops);
  endtask

  initial forever #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("busy=%d", busy_limit))
      busy_limit = 0;
    room_stretches = $test$plusargs("room");
    check_widths = $test$plusargs("widths");
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(next_random());

    free_at = '{FIRST_START, FIRST_START};
    lists_made = '{0, 0};
    run_label = test_name;
    case (test_name)
      "finish_tie": plan_finish_tie();
      "held_pause": plan_held_pause();
      "random": begin
        plan_random();
        run_label = $sformatf("random seed %0d", seed);
        if (busy_limit > 0)
          run_label = {run_label, $sformatf(" busy %0d", busy_limit)};
        if (room_stretches)
          run_label = {run_label, " room"};
      end
      default: begin
        $display("UNIT FAIL %s: no such run", test_name);
        $fatal(1, "no such run");
      end
    endcase

    end_cycle = 0;
    for (int camera = 0; camera < 2; camera++)
      foreach (plan[camera][k])
        if (plan[camera][k].ending != CUT && plan[camera][k].last + 1 + LIST_DELAY > end_cycle)
          end_cycle = plan[camera][k].last + 1 + LIST_DELAY;
    end_cycle += 4 * SETTLE;
    if (check_widths)
      run_label = {run_label, " widths"};
    $display("run %s: %0d and %0d lines, %0d and %0d lists, %0d cycles", run_label, plan[0].size(),
             plan[1].size(), lists_made[0], lists_made[1], end_cycle);

    first_index = '{0, 0};
    close_index = '{0, 0};
    done_index = '{0, 0};
    expected_unpaired = '{0, 0};
    expected_lines = 0;
    expected_drops = 0;
    cycle = 0;
    last_done = -1000;
    busy_until = -1;
    pairs_seen = 0;
    admits_seen = 0;
    errors = 0;
    ties = 0;
    full_ties = 0;
    edge_pairs = 0;
    edge_drops = 0;
    wrap_drops = 0;
    quiet_checks = 0;

    while (cycle < end_cycle) begin
      @(posedge clk);
      cycle++;
      #2;
      drive();
      #2;
      observe();

      if (cycle == last_done + SETTLE) begin
        check_counters();
        draw_room();
      end
      while (checkpoints.size() > 0 && checkpoints[0].cycle == cycle)
        check_point(checkpoints.pop_front());
    end
    check_counters();
    if (checkpoints.size() > 0)
      fail("checkpoint after the end of the run");

    $display("- cycles %0d, line pairs %0d, unpaired %0d / %0d, queue drops %0d, quiet checks %0d", cycle,
             expected_lines, expected_unpaired[0], expected_unpaired[1], expected_drops, quiet_checks);
    report_plan();
    if (errors == 0) begin
      $display("UNIT PASS %s", run_label);
      $finish;
    end else begin
      $display("UNIT FAIL %s: %0d errors, first at %s", run_label, errors, first_error);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
