package txc_pkg;

  // widths shared by the top and the bank
  localparam int LINE_W = 28;
  localparam int ENTRY_W = 64;
  localparam int FILL_W = 512;
  localparam int SUM_W = 64;
  localparam int TRACK_W = 5;
  localparam int NUM_TRACK = 32;
  localparam int BANK_RSP_W = 86;
  localparam int REQ_W = 112;
  localparam int RSP_W = 81;
  localparam int DESC_W = 64;

  // bank queue sizes, matched by the credit counters in the top
  localparam int BANK_IN_DEPTH = 8;
  localparam int LAND_DEPTH = 6;

endpackage
