// ============================================================================
// mdc_pkg.sv : shared widths, codes and header fields
// ============================================================================

package mdc_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SLICES        = 4;
  localparam int WAYS          = 4;
  localparam int SETS          = 64;
  localparam int PENDING_LINES = 4;
  localparam int STALL_ENTRIES = 128;
  localparam int ORT_ENTRIES   = 128;
  localparam int HAZARD_SLOTS  = SLICES * PENDING_LINES;
  localparam int SLICE_CREDITS = 4;
  localparam int CREDIT_DELAY  = 16;

  localparam int REQ_HDR_BITS  = 96;
  localparam int RSP_HDR_BITS  = 32;
  localparam int BEAT_BITS     = 256;
  localparam int WORD_BITS     = 128;
  localparam int TAG_BITS      = 28;
  localparam int SET_BITS      = 6;
  localparam int LINE_BITS     = TAG_BITS + SET_BITS;
  localparam int ADDR_BITS     = 46;
  localparam int HOST_TAG_BITS = 16;
  localparam int ENTRY_BITS    = 7;
  localparam int ORT_BITS      = 7;

  // ---------------------------------------------------------------- request opcodes
  localparam logic [1:0] OP_MEM_RD = 2'd0;
  localparam logic [1:0] OP_MEM_WR = 2'd1;
  localparam logic [1:0] OP_CFG_RD = 2'd2;
  localparam logic [1:0] OP_CFG_WR = 2'd3;

  localparam logic [1:0] META_STATE = 2'd0;
  localparam logic [1:0] META_NOOP  = 2'd3;

  // ---------------------------------------------------------------- response opcodes and status
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_CMP  = 2'd1;

  localparam logic [1:0] STATUS_OK    = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;

  // ---------------------------------------------------------------- lookup results
  localparam logic [1:0] RES_HIT   = 2'd0;
  localparam logic [1:0] RES_MISS  = 2'd1;
  localparam logic [1:0] RES_HELD  = 2'd2;
  localparam logic [1:0] RES_RETRY = 2'd3;

  // ---------------------------------------------------------------- configuration registers
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_META_BASE = 8'h02;
  localparam logic [7:0] REG_FLUSH     = 8'h03;
  localparam logic [7:0] REG_STATUS    = 8'h04;
  localparam logic [7:0] REG_SENSOR    = 8'h05;

  localparam logic [63:0] ID_VALUE = 64'h0000_0000_4D44_4301;

  // ---------------------------------------------------------------- request header
  typedef struct packed {
    logic [27:0] reserved;
    logic [45:0] addr;
    logic [15:0] tag;
    logic [1:0]  meta_value;
    logic [1:0]  meta_field;
    logic [1:0]  opcode;
  } req_hdr_t;

  // ---------------------------------------------------------------- response header
  typedef struct packed {
    logic [9:0]  reserved;
    logic [1:0]  status;
    logic [15:0] tag;
    logic [1:0]  meta_value;
    logic [1:0]  opcode;
  } rsp_hdr_t;

  // ---------------------------------------------------------------- outstanding-table kinds
  localparam logic [1:0] KIND_READ      = 2'd0;
  localparam logic [1:0] KIND_WRITE     = 2'd1;
  localparam logic [1:0] KIND_FILL      = 2'd2;
  localparam logic [1:0] KIND_WRITEBACK = 2'd3;

endpackage
