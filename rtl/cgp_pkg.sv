package cgp_pkg;

  // candidates kept per line and camera
  localparam int CANDIDATES = 8;

  localparam int INDEX_BITS = $clog2(CANDIDATES);
  localparam int COUNT_BITS = $clog2(CANDIDATES + 1);

  localparam int LINE_BEATS = 2048;
  localparam int QUEUE_DEPTH = 512;

endpackage
