package rce_pkg;

  // sizing
  localparam int FLOWS_PER_BANK = 256;
  localparam int INDEX_BITS = $clog2(FLOWS_PER_BANK);
  localparam int FLOW_BITS = INDEX_BITS + 2;
  localparam int BANKS = 4;
  localparam int HOPS = 5;
  localparam int EVENT_BUFFER_DEPTH = 8;

  // array sizes
  localparam int STATE_DEPTH = FLOWS_PER_BANK / 2;
  localparam int COPY_DEPTH = FLOWS_PER_BANK / 4;
  localparam int QUEUE_DEPTH = 64;
  localparam int CLASS_DEPTH = 256;

  // number widths
  localparam int RATE_BITS = 20;
  localparam int UTIL_BITS = 16;
  localparam int CREDIT_BITS = 32;
  localparam int COARSE_BITS = 13;
  localparam int LENGTH_BITS = 14;
  localparam int CAP_BITS = 16;

  // configuration reset values
  localparam logic [19:0] LINE_RATE_RESET = 20'd688128;
  localparam logic [2:0] MAX_STAGE_RESET = 3'd5;
  localparam logic [15:0] BURST_CAP_RESET = 16'd16384;

endpackage
