// Sibuyan-HRQ shared definitions

package hrq_pkg;

  // sizes
  localparam int QUEUES = 64;
  localparam int QUEUE_W = 6;
  localparam int EXCHANGES = 2048;
  localparam int XNUM_W = 11;
  localparam int OXID_W = 16;
  localparam int REUSE_W = 5;
  localparam int BANKS = 8;
  localparam int ROW_W = 8;
  localparam int SUB_W = 5;
  localparam int SLOTS = 32;
  localparam int WBUF_ENTRIES = 9;
  localparam int CQE_ENTRIES = 64;
  localparam int STAGE_ENTRIES = 64;

  // request entry, beat 0
  localparam int RQ0_TAG_LO = 0;
  localparam int RQ0_CMD_LO = 16;
  localparam int RQ0_ATTR_LO = 24;
  localparam int RQ0_LEN_LO = 32;
  localparam int RQ0_USED_W = 64;

  // request entry, beat 1
  localparam int RQ1_DID_LO = 0;
  localparam int RQ1_USED_W = 24;

  // exchange start
  localparam int XS_OXID_LO = 0;
  localparam int XS_SID_LO = 16;
  localparam int XS_DID_LO = 40;
  localparam int XS_CMD_LO = 64;
  localparam int XS_CSCTL_LO = 72;
  localparam int XS_LEN_LO = 80;
  localparam int XS_PORT_LO = 112;
  localparam int XS_QUEUE_LO = 114;
  localparam int XS_ATTR_LO = 120;

  // completion event
  localparam int XC_OXID_LO = 0;
  localparam int XC_RXID_LO = 16;
  localparam int XC_SID_LO = 32;
  localparam int XC_DID_LO = 56;
  localparam int XC_SEQID_LO = 80;
  localparam int XC_SEQCNT_LO = 88;
  localparam int XC_CODE_LO = 104;
  localparam int XC_STATUS_LO = 112;
  localparam int XC_FLAGS_LO = 120;

  localparam logic [7:0] CODE_DATA = 8'd1;
  localparam logic [7:0] CODE_XFER_RDY = 8'd2;
  localparam logic [7:0] CODE_RSP = 8'd3;
  localparam logic [7:0] CODE_ABORT = 8'd4;

  // context word
  localparam int CX_SID_LO = 0;
  localparam int CX_DID_LO = 24;
  localparam int CX_REUSE_LO = 48;
  localparam int CX_RXID_LO = 53;
  localparam int CX_SEQID_LO = 69;
  localparam int CX_SEQCNT_LO = 77;
  localparam int CX_TAG_LO = 93;
  localparam int CX_QUEUE_LO = 109;
  localparam int CX_SUB_LO = 115;
  localparam int CX_STATE_LO = 120;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_FINISHED = 2'd2;

  // context state byte flags
  localparam int ST_RX_KNOWN = 2;
  localparam int ST_SEQ_KNOWN = 3;
  localparam int ST_SEQ_ERROR = 4;

  // completion record
  localparam int RC_TAG_LO = 0;
  localparam int RC_OXID_LO = 16;
  localparam int RC_RXID_LO = 32;
  localparam int RC_SEQCNT_LO = 48;
  localparam int RC_STATUS_LO = 64;
  localparam int RC_FLAGS_LO = 72;
  localparam int RC_CODE_LO = 80;
  localparam int RC_SUB_LO = 88;
  localparam int RC_QUEUE_LO = 93;
  localparam int RC_PHASE = 126;
  localparam int RC_VALID = 127;

  localparam logic [7:0] COMP_GOOD = 8'd0;
  localparam logic [7:0] COMP_RESERVED = 8'd1;
  localparam logic [7:0] COMP_SEQ_ERROR = 8'd2;
  localparam logic [7:0] COMP_ABORTED = 8'd3;

  // queue state 0, request side
  localparam int QS0_SID_LO = 0;
  localparam int QS0_CSCTL_LO = 24;
  localparam int QS0_PORT_LO = 32;

  // queue state 1, response side
  localparam int QS1_BASE_LO = 0;
  localparam int QS1_BASE_W = 58;
  localparam int QS1_SIZE_LO = 58;

  // APB register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_QUEUE_ENABLE_LO = 12'h010;
  localparam logic [11:0] REG_QUEUE_ENABLE_HI = 12'h014;
  localparam logic [11:0] REG_QST_ROW = 12'h020;
  localparam logic [11:0] REG_QST_WDATA_LO = 12'h024;
  localparam logic [11:0] REG_QST_WDATA_HI = 12'h028;
  localparam logic [11:0] REG_QST_WRITE = 12'h02C;
  localparam logic [11:0] REG_QST_RDATA_LO = 12'h100;
  localparam logic [11:0] REG_QST_RDATA_HI = 12'h104;
  localparam logic [11:0] REG_COALESCE = 12'h108;
  localparam logic [11:0] REG_MODERATION = 12'h10C;
  localparam logic [11:0] REG_DROPPED_EVENTS = 12'h110;
  localparam logic [11:0] REG_DISCARDED_REQUESTS = 12'h114;
  localparam logic [11:0] REG_DISCARDED_RESPONSES = 12'h118;
  localparam logic [11:0] REG_ERRORS = 12'h11C;
  localparam logic [11:0] REG_FREE_COUNT = 12'h120;
  localparam logic [11:0] REG_QUEUE_ACTIVE_LO = 12'h124;
  localparam logic [11:0] REG_QUEUE_ACTIVE_HI = 12'h128;
  localparam logic [11:0] REG_QVEC_BASE = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4852_5101;
  localparam logic [31:0] MODERATION_RESET = 32'h3F02_1000;
  localparam logic [31:0] MODERATION_MASK = 32'hFF0F_FFFF;

  // context bank entries for initial contexts, beside the write-back entries
  localparam int INIT_ENTRIES = 2;

  // reuse count added to every context by the reset sweep
  localparam int SWEEP_REUSE_STEP = 2;

  // records per response entry
  localparam int COALESCE_MAX = 4;

endpackage
