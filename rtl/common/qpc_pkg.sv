// Shared widths, field positions and codes
package qpc_pkg;

  // Descriptor fields
  localparam int DESC_W          = 163;
  localparam int DESC_KIND       = 162;
  localparam int DESC_BUCKET_LSB = 154;
  localparam int DESC_ADDR_LSB   = 122;
  localparam int DESC_QP_LSB     = 98;
  localparam int DESC_OPCODE_LSB = 90;
  localparam int DESC_PSN_LSB    = 66;
  localparam int DESC_LENGTH_LSB = 34;
  localparam int DESC_IMM_LSB    = 2;
  localparam int DESC_HAS_IMM    = 1;
  localparam int DESC_ICRC_OK    = 0;

  // Event record fields
  localparam int EVT_W          = 128;
  localparam int SLICE_EVT_W    = 126;
  localparam int EVT_CODE_LSB   = 124;
  localparam int EVT_SLICE_LSB  = 122;
  localparam int EVT_WAY_LSB    = 120;
  localparam int EVT_BUCKET_LSB = 112;
  localparam int EVT_FLAGS_LSB  = 108;
  localparam int EVT_DBE_LSB    = 104;
  localparam int EVT_QP_LSB     = 80;
  localparam int EVT_BODY_W     = 80;

  // Event codes
  localparam logic [3:0] EVT_NONE      = 4'h0;
  localparam logic [3:0] EVT_MATCH     = 4'h1;
  localparam logic [3:0] EVT_UNMATCHED = 4'h2;
  localparam logic [3:0] EVT_OVERRUN   = 4'h3;
  localparam logic [3:0] EVT_GAP       = 4'h4;
  localparam logic [3:0] EVT_DUPLICATE = 4'h5;
  localparam logic [3:0] EVT_ICRC_FAIL = 4'h6;
  localparam logic [3:0] EVT_EVICT     = 4'h7;
  localparam logic [3:0] EVT_ECC       = 4'h8;
  localparam logic [3:0] EVT_REASM     = 4'h9;

  // Event flags, record bits [111:108]
  localparam int FLAG_REASM_LOST     = 3;
  localparam int FLAG_LENGTH_INVALID = 2;
  localparam int FLAG_OPEN_DROPPED   = 1;

  // Tag word data (57 bits)
  localparam int TAG_W          = 57;
  localparam int TAG_VALID      = 56;
  localparam int TAG_KEY_LSB    = 10;
  localparam int TAG_KEY_W      = 46;
  localparam int TAG_STATE_W    = 10;

  // Tag state fields, tag bits [9:0]
  localparam int ST_MSG_LSB      = 8;
  localparam int ST_LAST_PSN_LSB = 3;
  localparam int ST_LOST_CUR     = 2;
  localparam int ST_LOST_NEXT    = 1;
  localparam int ST_PEND_INVALID = 0;

  localparam logic [1:0] MSG_NORMAL    = 2'd0;
  localparam logic [1:0] MSG_LAST      = 2'd1;
  localparam logic [1:0] MSG_LAST_IMM  = 2'd2;
  localparam logic [1:0] MSG_FRESH     = 2'd3;

  // Context word data (120 bits)
  localparam int CTX_W          = 120;
  localparam int CTX_EPSN_LSB   = 96;
  localparam int CTX_BITMAP_LSB = 65;
  localparam int CTX_OFFSET_LSB = 33;
  localparam int CTX_IMM_LSB    = 1;
  localparam int CTX_PENDING    = 0;

  // Ring
  localparam logic [1:0] RING_DONE     = 2'd0;
  localparam logic [1:0] RING_NO_REG   = 2'd1;
  localparam logic [1:0] RING_IN_RESET = 2'd2;

endpackage
