`timescale 1ns/1ps

module xprop_tb;
  localparam realtime CLK_PERIOD  = 8.333ns;
  localparam realtime PCLK_PERIOD = 20ns;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire        cam0_tready;
  wire        cam1_tready;
  wire [63:0] pts_tdata;
  wire        pts_tvalid;
  wire        pts_tlast;
  wire        imu_ready;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire [7:0]  scan_out;

  // inputs idle, functional mode
  pantin_cgp dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .pts_tready  (1'b1),
    .pts_tlast   (pts_tlast),
    .imu_data    (48'd0),
    .imu_valid   (1'b0),
    .imu_ready   (imu_ready),
    .pclk        (pclk),
    .presetn     (presetn),
    .paddr       (16'd0),
    .psel        (1'b0),
    .penable     (1'b0),
    .pwrite      (1'b0),
    .pwdata      (32'd0),
    .prdata      (prdata),
    .pready      (pready),
    .pslverr     (pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  wire [14:0] core_controls = {cam0_tready, cam1_tready, imu_ready, pts_tvalid, pts_tlast, scan_out};
  wire [1:0]  apb_controls  = {pready, pslverr};

  int core_unknown = 0;
  int apb_unknown = 0;
  int gates = 0;
  int gates_unknown = 0;
  int enable_unknown = 0;
  int pts_tdata_unknown = 0;
  int prdata_unknown = 0;
  bit checking = 1'b0;
  bit started_unknown = 1'b0;

  // the outputs are read half a cycle after each rising edge
  always @(negedge clk)
    if (checking && $isunknown(core_controls)) begin
      if (core_unknown < 10)
        $display("XPROP %t clk outputs unknown: cam0_tready %b cam1_tready %b imu_ready %b pts_tvalid %b pts_tlast %b scan_out %b",
                 $realtime, cam0_tready, cam1_tready, imu_ready, pts_tvalid, pts_tlast, scan_out);
      core_unknown++;
    end

  always @(negedge pclk)
    if (checking && $isunknown(apb_controls)) begin
      if (apb_unknown < 10)
        $display("XPROP %t pclk outputs unknown: pready %b pslverr %b", $realtime, pready, pslverr);
      apb_unknown++;
    end

  always @(negedge clk)
    if (checking && $isunknown(pts_tdata)) pts_tdata_unknown++;

  always @(negedge pclk)
    if (checking && $isunknown(prdata)) prdata_unknown++;

  // both resets are low from the start with the clocks running, and rise together
  initial begin
    $timeformat(-9, 3, " ns", 12);
    @(negedge clk);
    started_unknown = $isunknown({core_controls, apb_controls});
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("XPROP %t resets released", $realtime);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    $display("XPROP control outputs unknown in %0d clk and %0d pclk cycles", core_unknown, apb_unknown);
    $display("XPROP clock gate enables unknown at %0d rising edges, in %0d of %0d gates",
             enable_unknown, gates_unknown, gates);
    $display("XPROP data outputs unknown (for information): pts_tdata in %0d cycles, prdata in %0d cycles, at end pts_tdata %h prdata %h",
             pts_tdata_unknown, prdata_unknown, pts_tdata, prdata);
    // a run that did not start from unknown registers proves nothing
    if (!started_unknown)
      $error("control outputs were known before reset, so the run did not start from X");
    else if (core_unknown != 0 || apb_unknown != 0)
      $error("control outputs unknown after reset");
    else if (gates == 0)
      $error("no clock gate was found to check");
    else if (enable_unknown != 0)
      $error("clock gate enables unknown after reset");
    else
      $display("XPROP PASS");
    $finish;
  end
endmodule

// every clock gate of the design, at any depth
module xprop_gate_probe (
  input logic clk,
  input logic enable
);
  localparam int REPORTED = 5;
  localparam string SUFFIX = ".u_xprop_probe";

  string name;
  bit seen = 1'b0;

  // the gate's name is the probe's less its last level
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - SUFFIX.len() - 1);
    xprop_tb.gates++;
  end

  always @(posedge clk)
    if (xprop_tb.checking && $isunknown(enable)) begin
      if (!seen) begin
        seen = 1'b1;
        xprop_tb.gates_unknown++;
        if (xprop_tb.gates_unknown <= REPORTED)
          $display("XPROP %t clock gate enable unknown: %s", $realtime, name);
      end
      xprop_tb.enable_unknown++;
    end
endmodule

bind cgp_clock_gate xprop_gate_probe u_xprop_probe (.clk(clk), .enable(enable));
