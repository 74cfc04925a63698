// Coalescer package
package iac_pkg;

  // Widths
  localparam int ADDR_WIDTH = 40;
  localparam int SLICE_ADDR_WIDTH = 37;
  localparam int DATA_WIDTH = 128;
  localparam int CHANNEL_WIDTH = 32;
  localparam int CHANNELS = 4;
  localparam int OPCODE_WIDTH = 4;
  localparam int TICKET_WIDTH = 12;
  localparam int TAG_WIDTH = 8;
  localparam int L2_ID_WIDTH = 8;
  localparam int SLICE_L2_ID_WIDTH = 6;
  localparam int RING_FLIT_WIDTH = 49;
  localparam int RING_NODE_WIDTH = 6;
  localparam int RING_REGISTER_WIDTH = 8;
  localparam int PTB_WIDTH = 256;

  // Counts
  localparam int SHADER_PORTS = 4;
  localparam int SLICES = 8;
  localparam int L2_PORTS = 2;
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 40;

  // Slice sizing
  localparam int WINDOW_DEPTH = 24;
  localparam int CACHE_SETS = 256;
  localparam int WAIT_QUEUE_DEPTH = 64;

  // Credits and buffers
  localparam int SLICE_INPUT_DEPTH = 8;
  localparam int RESPONSE_SLOTS = 4;
  localparam int WRITEBACK_DEPTH = 12;
  localparam int L2_QUEUE_DEPTH = 4;
  localparam int L2_REQUEST_CREDITS = 16;
  localparam int L2_RESPONSE_CREDITS = 8;

  // Tickets in flight span less than this; the rest of the circle marks duplicates
  localparam int TICKET_WINDOW = 4032;

  // Opcodes
  typedef enum logic [OPCODE_WIDTH-1:0] {
    OP_LOAD = 4'd0,
    OP_ADD = 4'd1,
    OP_SMIN = 4'd2,
    OP_SMAX = 4'd3,
    OP_UMIN = 4'd4,
    OP_UMAX = 4'd5,
    OP_AND = 4'd6,
    OP_OR = 4'd7,
    OP_XOR = 4'd8,
    OP_XCHG = 4'd9,
    OP_CMPXCHG = 4'd10
  } opcode_t;

  localparam logic [OPCODE_WIDTH-1:0] OP_LAST_USED = 4'd10;

  // Ring flit fields
  localparam int RING_WRITE_BIT = 48;
  localparam int RING_NODE_LSB = 42;
  localparam int RING_REGISTER_LSB = 34;
  localparam int RING_DATA_LSB = 2;
  localparam int RING_ACK_BIT = 1;
  localparam int RING_ERROR_BIT = 0;

  // Ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_DUP_COUNT = 8'h03;
  localparam logic [7:0] REG_NEXT_TICKET = 8'h04;
  localparam logic [7:0] REG_SCRATCH = 8'h05;
  localparam logic [31:0] BLOCK_ID = 32'h1AC0_0100;

endpackage
