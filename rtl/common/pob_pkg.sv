// Ruteng-POB shared definitions

package pob_pkg;

  // request kinds, fabric header and link header
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_FLAG = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  localparam int NUM_LINKS = 4;
  localparam int NUM_LANES = 4;
  localparam int STREAM_BITS = 9;
  localparam int TAG_BITS = 8;
  localparam int ADDR_BITS = 48;

  // fabric request header fields
  localparam int HDR_KIND_LSB = 0;
  localparam int HDR_LEN_LSB = 2;
  localparam int HDR_STREAM_LSB = 5;
  localparam int HDR_RTAG_LSB = 14;
  localparam int HDR_ADDR_LSB = 22;
  localparam int HDR_VALUE_LSB = 70;

  typedef struct packed {
    logic [25:0] reserved;
    logic [31:0] value;
    logic [47:0] addr;
    logic [7:0] rtag;
    logic [8:0] stream;
    logic [2:0] len_m1;
    logic [1:0] kind;
  } fab_hdr_t;

  // link header flit, sent first on the link for every request
  typedef struct packed {
    logic [17:0] reserved;
    logic [31:0] value;
    logic [47:0] addr;
    logic [7:0] rtag;
    logic [7:0] link_tag;
    logic [8:0] stream;
    logic [2:0] len_m1;
    logic [1:0] kind;
  } link_hdr_t;

  // received header flit: bits 1:0 type, 9:2 tag, 11:10 status, 14:12 beats minus one
  localparam logic [1:0] FLIT_WRITE_CPL = 2'd1;
  localparam logic [1:0] FLIT_READ_CPL = 2'd2;

  typedef struct packed {
    logic [112:0] reserved;
    logic [2:0] len_m1;
    logic [1:0] status;
    logic [7:0] tag;
    logic [1:0] kind;
  } rx_hdr_t;

  // control words on a lane (rx_ctrl_L high)
  localparam logic [31:0] LANE_IDLE = 32'h0000_0000;
  localparam logic [31:0] LANE_MARKER = 32'h4D41_524B;

  // fabric response status
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_COMPLETER_ERROR = 2'd1;
  localparam logic [1:0] STATUS_ABORTED = 2'd2;
  localparam logic [1:0] STATUS_POISONED = 2'd3;

  // hold-queue entry, stored as two 64-bit halves
  // A read keeps its requester tag in value[7:0] and its length in value[9:8]. Each fence tag has a lap bit,
  // the ninth bit of its place in the link's tag sequence.
  typedef struct packed {
    logic reserved;
    logic [3:0] fence_lap;
    logic [31:0] value;
    logic [47:0] addr;
    logic [8:0] stream;
    logic is_read;
    logic fence_valid;
    logic [3:0][7:0] fence;
  } hold_entry_t;

  // transmit FIFO and read-completion buffer sizes
  localparam int TX_ROWS = 16;
  localparam int RDC_BEATS = 8;
  localparam int READ_TABLE_ENTRIES = 8;
  localparam int RELEASED_FLAG_ENTRIES = 8;
  localparam int HOLD_ENTRIES = 128;

endpackage
