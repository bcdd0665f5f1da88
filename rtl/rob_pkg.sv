`ifndef ROB_STAGE_DEPTH
`define ROB_STAGE_DEPTH 3
`endif

package rob_pkg;

  localparam int STAGE_DEPTH = `ROB_STAGE_DEPTH;
  localparam int EGRESS_DEPTH = 10;
  localparam int FLQ_DEPTH = 8;

  // sizes
  localparam int DATA_BITS = 512;
  localparam int CHECK_BITS = 64;
  localparam int CODE_BITS = 576;
  localparam int WORDS = 8;
  localparam int BANKS = 4;
  localparam int BANK_CELLS = 256;
  localparam int CELLS = 1024;
  localparam int TAGS = 256;
  localparam int QPS = 256;
  localparam int MAX_LEN = 4096;

  // grant status
  localparam logic [2:0] ST_GRANT = 3'd0;
  localparam logic [2:0] ST_DEFER_THRESHOLD = 3'd1;
  localparam logic [2:0] ST_DEFER_BANK = 3'd2;
  localparam logic [2:0] ST_DEFER_TAG = 3'd3;
  localparam logic [2:0] ST_DEFER_QUEUE = 3'd4;
  localparam logic [2:0] ST_DEFER_DISARMED = 3'd5;
  localparam logic [2:0] ST_REJECT = 3'd6;
  localparam logic [2:0] ST_ACK = 3'd7;

  // request kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_CONFIG_WRITE = 2'd1;
  localparam logic [1:0] KIND_CONFIG_READ = 2'd2;

  // configuration addresses
  localparam logic [11:0] ADDR_QP_ALPHA = 12'h000;
  localparam logic [11:0] ADDR_TAG_ABORT = 12'h100;
  localparam logic [11:0] ADDR_TAG_RELEASE = 12'h200;
  localparam logic [11:0] ADDR_FREE_CELLS = 12'h300;
  localparam logic [11:0] ADDR_BANK_FREE = 12'h301;
  localparam logic [11:0] ADDR_DROPPED = 12'h310;
  localparam logic [11:0] ADDR_CORRECTED = 12'h311;
  localparam logic [11:0] ADDR_UNCORRECTABLE = 12'h312;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h313;
  localparam logic [11:0] ADDR_INJECT = 12'h320;
  localparam logic [11:0] ADDR_CTRL = 12'h330;

  // tag status bits
  localparam int FLAG_OPEN = 0;
  localparam int FLAG_STARTED = 1;
  localparam int FLAG_DONE = 2;
  localparam int FLAG_HEAD = 3;
  localparam int FLAG_PICKED = 4;
  localparam int FLAG_HELD = 5;
  localparam int FLAG_FREE = 6;

  // hsiao (72,64) columns of data bits 63..0, column i at [8*i +: 8]
  localparam logic [511:0] HSIAO_COLUMN = {
    8'h57, 8'h4f, 8'h3e, 8'h3d, 8'h3b, 8'h37, 8'h2f, 8'h1f,
    8'he0, 8'hd0, 8'hc8, 8'hc4, 8'hc2, 8'hc1, 8'hb0, 8'ha8,
    8'ha4, 8'ha2, 8'ha1, 8'h98, 8'h94, 8'h92, 8'h91, 8'h8c,
    8'h8a, 8'h89, 8'h86, 8'h85, 8'h83, 8'h70, 8'h68, 8'h64,
    8'h62, 8'h61, 8'h58, 8'h54, 8'h52, 8'h51, 8'h4c, 8'h4a,
    8'h49, 8'h46, 8'h45, 8'h43, 8'h38, 8'h34, 8'h32, 8'h31,
    8'h2c, 8'h2a, 8'h29, 8'h26, 8'h25, 8'h23, 8'h1c, 8'h1a,
    8'h19, 8'h16, 8'h15, 8'h13, 8'h0e, 8'h0d, 8'h0b, 8'h07
  };

  // data bits feeding check bits 7..0, row j at [64*j +: 64]
  localparam logic [511:0] HSIAO_ROW = {
    64'h00fffff800000000, 64'hc0fc0007fff00000,
    64'h3e83e007c00ffc00, 64'hbd421e043c0f03f0,
    64'h7b2111c22388e38e, 64'hf710893112649a6d,
    64'hef0844a88952555b, 64'hdf04225844b12cb7
  };

  // poison check byte, encode(0) with bits 1:0 inverted
  localparam logic [7:0] POISON_CHECK = 8'h03;

endpackage
