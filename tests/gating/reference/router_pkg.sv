package router_pkg;

  localparam int SLOT_COUNT = 32;
  localparam int SLOT_BITS = $clog2(SLOT_COUNT);
  localparam int DELAY_BITS = 5;

  localparam int UP_WIDTH = 21;
  localparam int DOWN_WIDTH = 32;
  localparam int UP_CREDITS = 8;
  localparam int DOWN_CREDITS = 8;

  localparam int TOP_SCAN_CHAINS = 16;
  localparam int QUAD_SCAN_CHAINS = 12;

endpackage
