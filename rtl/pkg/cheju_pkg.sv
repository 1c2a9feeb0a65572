// ============================================================================
// cheju_pkg.sv : shared widths, token codes and status codes
// ============================================================================

package cheju_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int LANES        = 8;
  localparam int LANE_W       = 3;
  localparam int SEG_SLOTS    = 16;
  localparam int SLOT_W       = 4;
  localparam int SEQ_W        = 16;      // segment sequence number
  localparam int BITPOS_W     = 32;      // stream bit position, modulo 2**32
  localparam int BYTEPOS_W    = 29;      // stream byte position, modulo 2**29
  localparam int RING_AW      = 24;      // 16 MB ring in SDRAM
  localparam int BURST_BYTES  = 64;
  localparam int BURST_WORDS  = 16;
  localparam int BURST_AW     = RING_AW - 6;
  localparam int GEN_W        = 4;
  localparam int UNIT_W       = 9;
  localparam int STAGE_UNITS  = 28672;
  localparam int WINDOW_BYTES = 32768;
  localparam int OBJ_ID_W     = 32;

  typedef logic [BITPOS_W-1:0]  bitpos_t;
  typedef logic [BYTEPOS_W-1:0] bytepos_t;
  typedef logic [UNIT_W-1:0]    unit_t;

  // --------------------------------------------------------------------------
  // Staging units
  // --------------------------------------------------------------------------
  // literal  : {0, byte}
  // match    : {1, 0, dist_m1[14:8]} {0, dist_m1[7:0]} {0, len_m3[7:0]}
  // control  : {1, 1, type[3:0], 3'b000} then payload bytes as {0, byte}
  localparam logic [3:0] CTL_EOB          = 4'd0;   // 0 bytes
  localparam logic [3:0] CTL_HIT          = 4'd1;   // 1 byte  : slot
  localparam logic [3:0] CTL_PASS         = 4'd2;   // 1 byte  : slot
  localparam logic [3:0] CTL_MEMBER_START = 4'd3;   // 0 bytes
  localparam logic [3:0] CTL_MEMBER_END   = 4'd4;   // 8 bytes : check LE, isize LE
  localparam logic [3:0] CTL_OBJECT_DONE  = 4'd5;   // 0 bytes
  localparam logic [3:0] CTL_ERROR        = 4'd6;   // 5 bytes : code, bitpos LE
  localparam logic [3:0] CTL_DICT         = 4'd7;   // 4 bytes : DICTID, big-endian as sent

  function automatic int ctl_payload_bytes(input logic [3:0] t);
    case (t)
      CTL_HIT, CTL_PASS: return 1;
      CTL_MEMBER_END:    return 8;
      CTL_ERROR:         return 5;
      CTL_DICT:          return 4;
      default:           return 0;
    endcase
  endfunction

  function automatic unit_t unit_literal(input logic [7:0] b);
    return {1'b0, b};
  endfunction

  function automatic unit_t unit_ctl(input logic [3:0] t);
    return {2'b11, t, 3'b000};
  endfunction

  // --------------------------------------------------------------------------
  // Status and error codes
  // --------------------------------------------------------------------------
  localparam logic [7:0] ST_OK              = 8'h00;
  localparam logic [7:0] ST_FRAME_LOSS      = 8'h01;
  localparam logic [7:0] ST_LINK_DOWN       = 8'h02;
  localparam logic [7:0] ST_FLUSH           = 8'h03;
  localparam logic [7:0] ST_BAD_HEADER      = 8'h10;
  localparam logic [7:0] ST_BAD_HCRC        = 8'h11;
  localparam logic [7:0] ST_BAD_BTYPE       = 8'h12;
  localparam logic [7:0] ST_BAD_STORED_LEN  = 8'h13;
  localparam logic [7:0] ST_BAD_CL_CODE     = 8'h14;
  localparam logic [7:0] ST_BAD_REPEAT      = 8'h15;
  localparam logic [7:0] ST_BAD_LITLEN_CODE = 8'h16;
  localparam logic [7:0] ST_BAD_DIST_CODE   = 8'h17;
  localparam logic [7:0] ST_BAD_SYMBOL      = 8'h18;
  localparam logic [7:0] ST_TRUNCATED       = 8'h19;
  localparam logic [7:0] ST_DIST_TOO_FAR    = 8'h1A;
  localparam logic [7:0] ST_BAD_CRC         = 8'h1B;
  localparam logic [7:0] ST_BAD_ISIZE       = 8'h1C;
  localparam logic [7:0] ST_BAD_COUNTS      = 8'h1D;
  localparam logic [7:0] ST_BAD_ADLER       = 8'h20;
  localparam logic [7:0] ST_NO_DICT         = 8'h21;

  // --------------------------------------------------------------------------
  // Staged stream entries (framing to DMA, DMA to scanner)
  // --------------------------------------------------------------------------
  // {tag[2:0], aux[28:0], data[31:0]}
  localparam logic [2:0] SE_DATA       = 3'd0;  // aux[1:0] bytes-1, data LE
  localparam logic [2:0] SE_OBJ_GZIP   = 3'd1;  // aux byte position, data object id
  localparam logic [2:0] SE_OBJ_ZLIB   = 3'd2;  // aux byte position, data object id
  localparam logic [2:0] SE_OBJ_END    = 3'd3;  // aux end byte position, data[7:0] status
  localparam logic [2:0] SE_FLUSH      = 3'd4;

  typedef struct packed {
    logic [2:0]  tag;
    logic [28:0] aux;
    logic [31:0] data;
  } stream_entry_t;

  // --------------------------------------------------------------------------
  // Scanner to arbiter events
  // --------------------------------------------------------------------------
  localparam logic [1:0] EV_SEGMENT   = 2'd0;   // speculative block start at pos
  localparam logic [1:0] EV_OBJ_START = 2'd1;   // object start segment at pos
  localparam logic [1:0] EV_OBJ_END   = 2'd2;   // object end at pos, status

  typedef struct packed {
    logic [1:0]          kind;
    bitpos_t             pos;
    logic                zlib;
    logic [OBJ_ID_W-1:0] obj_id;
    logic [7:0]          status;
  } scan_event_t;

  // --------------------------------------------------------------------------
  // Segment trace outcomes
  // --------------------------------------------------------------------------
  localparam logic [1:0] TR_START = 2'd0;   // object start, committed
  localparam logic [1:0] TR_HIT   = 2'd1;   // reached by a hit, committed
  localparam logic [1:0] TR_PASS  = 2'd2;   // passed by the head, squashed
  localparam logic [1:0] TR_DROP  = 2'd3;   // object ended before it was reached

  // --------------------------------------------------------------------------
  // Commit commands (arbiter to window)
  // --------------------------------------------------------------------------
  localparam logic [2:0] CMD_LIT     = 3'd0;   // data[31:0] bytes LE, count 1..4
  localparam logic [2:0] CMD_MATCH   = 3'd1;   // data[8:0] length, data[31:16] distance
  localparam logic [2:0] CMD_MARK    = 3'd2;   // forwarded as an output queue marker
  localparam logic [2:0] CMD_DICT    = 3'd3;   // data[31:0] SDRAM byte address, aux length

  typedef struct packed {
    logic [2:0]  op;
    logic [2:0]  count;
    logic [3:0]  mark;      // output queue tag for CMD_MARK
    logic [63:0] data;
  } commit_cmd_t;

  // --------------------------------------------------------------------------
  // Output queue entries (window to host bridge)
  // --------------------------------------------------------------------------
  localparam logic [3:0] OQ_DATA         = 4'd0;  // count bytes LE in data
  localparam logic [3:0] OQ_OBJ_START    = 4'd1;  // data[31:0] object id, data[32] zlib
  localparam logic [3:0] OQ_MEMBER_START = 4'd2;
  localparam logic [3:0] OQ_MEMBER_END   = 4'd3;  // data[31:0] expected check, data[63:32] expected size
  localparam logic [3:0] OQ_OBJ_END      = 4'd4;  // data[7:0] status, data[63:32] bit offset
  localparam logic [3:0] OQ_FLUSH        = 4'd5;

  typedef struct packed {
    logic [3:0]  tag;
    logic [3:0]  count;
    logic [63:0] data;
  } out_entry_t;

  // --------------------------------------------------------------------------
  // Host packets
  // --------------------------------------------------------------------------
  localparam logic [3:0] PK_DATA         = 4'h1;
  localparam logic [3:0] PK_MEMBER_END   = 4'h2;
  localparam logic [3:0] PK_OBJECT_END   = 4'h3;
  localparam logic [3:0] PK_REG_RESPONSE = 4'h4;
  localparam logic [3:0] PK_EVENT        = 4'h5;
  localparam logic [3:0] PK_OBJECT_START = 4'h6;

  localparam logic [7:0] EVT_LINK_DOWN   = 8'h01;
  localparam logic [7:0] EVT_LINK_UP     = 8'h02;
  localparam logic [7:0] EVT_FLUSH       = 8'h03;

  localparam logic [3:0] OP_READ  = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;

  // Register address [15:12] selects the clock domain that serves it
  localparam logic [3:0] RD_HOST = 4'h0;
  localparam logic [3:0] RD_MEM  = 4'h1;
  localparam logic [3:0] RD_DEC  = 4'h2;
  localparam logic [3:0] RD_TX   = 4'h3;

endpackage
