`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam realtime PERIOD = 40ns;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         cam0_tready, cam1_tready, imu_ready, pts_tvalid, pts_tlast, pready, pslverr;
  wire  [63:0] pts_tdata;
  wire  [31:0] prdata;

  // shift mode with both clocks in phase and the resets inactive
  pantin_cgp dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cam0_tdata  (32'd0),
    .cam0_tvalid (1'b0),
    .cam0_tready (cam0_tready),
    .cam0_tuser  (1'b0),
    .cam0_tlast  (1'b0),
    .cam1_tdata  (32'd0),
    .cam1_tvalid (1'b0),
    .cam1_tready (cam1_tready),
    .cam1_tuser  (1'b0),
    .cam1_tlast  (1'b0),
    .pts_tdata   (pts_tdata),
    .pts_tvalid  (pts_tvalid),
    .pts_tready  (1'b0),
    .pts_tlast   (pts_tlast),
    .imu_data    (48'd0),
    .imu_valid   (1'b0),
    .imu_ready   (imu_ready),
    .pclk        (clk),
    .presetn     (1'b1),
    .paddr       (16'd0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] sent     [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];
  logic [31:0]       lfsr [CHAINS];

  function automatic logic [31:0] step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // scan_in changes on the falling edge and scan_out is read there, one cycle after each rising edge
  initial begin
    for (int k = 0; k < CHAINS; k++) lfsr[k] = 32'h1234_5678 * (k + 1) + 1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = step(lfsr[k]);
        scan_in[k] = lfsr[k][0];
      end
      sent[cycle] = scan_in;
      @(posedge clk);
      @(negedge clk);
      observed[cycle] = scan_out;
    end
    report_chains();
    $finish;
  end

  // a bit that enters before rising edge c leaves after rising edge c + L - 1
  function automatic int errors(int k, int length, output int unknown);
    int count = 0;
    unknown = 0;
    for (int cycle = SEARCH; cycle < CYCLES; cycle++) begin
      if ($isunknown(observed[cycle][k])) unknown++;
      else if (observed[cycle][k] !== sent[cycle - length + 1][k]) count++;
    end
    return count;
  endfunction

  task automatic report_chains();
    int failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int measured = -1;
      int unknown;
      int wrong;
      for (int length = 1; length <= SEARCH && measured < 0; length++)
        if (errors(k, length, unknown) == 0 && unknown == 0) measured = length;
      wrong = errors(k, LENGTH[k], unknown);
      $display("SCAN chain %0d expected %0d measured %0d mismatches %0d unknown %0d", k, LENGTH[k], measured,
               wrong, unknown);
      if (measured != LENGTH[k] || wrong != 0 || unknown != 0) failed++;
    end
    $display("SCAN done");
    if (failed != 0) $error("%0d scan chains failed", failed);
  endtask
endmodule
