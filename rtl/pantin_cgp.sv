module pantin_cgp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] cam0_tdata,
  input  logic        cam0_tvalid,
  output logic        cam0_tready,
  input  logic        cam0_tuser,
  input  logic        cam0_tlast,

  input  logic [31:0] cam1_tdata,
  input  logic        cam1_tvalid,
  output logic        cam1_tready,
  input  logic        cam1_tuser,
  input  logic        cam1_tlast,

  output logic [63:0] pts_tdata,
  output logic        pts_tvalid,
  input  logic        pts_tready,
  output logic        pts_tlast,

  input  logic [47:0] imu_data,
  input  logic        imu_valid,
  output logic        imu_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
