package ack_pkg;

  // each level uses only part of the shared constants
  /* verilator lint_off UNUSEDPARAM */

  // retirement lanes per cycle, 2 to 4
  localparam int RETIRE_WIDTH = 4;

  // sizes
  localparam int PSN_WIDTH = 24;
  localparam int QPN_WIDTH = 24;
  localparam int MSN_WIDTH = 24;
  localparam int TAG_WIDTH = 13;
  localparam int SYNDROME_WIDTH = 8;
  localparam int STATUS_WIDTH = 8;
  localparam int OPCODE_WIDTH = 2;
  localparam int REASON_WIDTH = 3;
  localparam int RNR_TIMER_WIDTH = 5;
  localparam int SLICES = 4;
  localparam int SLICE_WIDTH = 2;
  localparam int CONNECTIONS = 64;
  localparam int CONNECTION_WIDTH = 6;
  localparam int HANDLE_WIDTH = SLICE_WIDTH + CONNECTION_WIDTH;
  localparam int RING_DEPTH = 8;
  localparam int RING_INDEX_WIDTH = 3;
  localparam int RING_COUNT_WIDTH = 4;
  localparam int RING_ENTRY_WIDTH = 64;

  // top port widths
  localparam int RX_DESC_WIDTH = 128;
  localparam int WQE_POST_WIDTH = 96;
  localparam int CQE_WIDTH = 128;
  localparam int REQUEST_WIDTH = 64;

  // slice port widths
  localparam int SLICE_DESC_WIDTH = 63;
  localparam int SLICE_POST_WIDTH = 70;
  localparam int SLICE_CQE_WIDTH = 126;
  localparam int SLICE_REQUEST_WIDTH = 62;
  localparam int SLICE_INIT_WIDTH = 30;

  // opcodes
  localparam logic [OPCODE_WIDTH-1:0] OPCODE_SEND = 2'd0;
  localparam logic [OPCODE_WIDTH-1:0] OPCODE_WRITE = 2'd1;
  localparam logic [OPCODE_WIDTH-1:0] OPCODE_READ = 2'd2;
  localparam logic [OPCODE_WIDTH-1:0] OPCODE_WRITE_IMMEDIATE = 2'd3;

  // aeth syndromes
  localparam logic [SYNDROME_WIDTH-1:0] SYNDROME_SEQUENCE_ERROR = 8'h60;
  localparam logic [SYNDROME_WIDTH-1:0] SYNDROME_INVALID_REQUEST = 8'h61;
  localparam logic [SYNDROME_WIDTH-1:0] SYNDROME_REMOTE_ACCESS = 8'h62;
  localparam logic [SYNDROME_WIDTH-1:0] SYNDROME_REMOTE_OPERATION = 8'h63;
  localparam logic [SYNDROME_WIDTH-1:0] SYNDROME_INVALID_RD_REQUEST = 8'h64;

  // completion status
  localparam logic [STATUS_WIDTH-1:0] STATUS_SUCCESS = 8'h00;
  localparam logic [STATUS_WIDTH-1:0] STATUS_FLUSHED = 8'hFF;

  // retransmit reasons
  localparam logic [REASON_WIDTH-1:0] REASON_SEQUENCE_ERROR = 3'b001;
  localparam logic [REASON_WIDTH-1:0] REASON_RNR = 3'b010;
  localparam logic [REASON_WIDTH-1:0] REASON_IMPLIED_NAK = 3'b100;

  // record layouts, most significant field first

  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic signaled;
    logic [OPCODE_WIDTH-1:0] opcode;
    logic [PSN_WIDTH-1:0] last_psn;
    logic [PSN_WIDTH-1:0] first_psn;
  } ring_entry_t;

  typedef struct packed {
    logic [70:0] reserved;
    logic read_resp;
    logic [SYNDROME_WIDTH-1:0] syndrome;
    logic [QPN_WIDTH-1:0] qpn;
    logic [PSN_WIDTH-1:0] psn;
  } rx_desc_t;

  typedef struct packed {
    logic [23:0] reserved;
    logic [SLICE_WIDTH-1:0] slice;
    logic [CONNECTION_WIDTH-1:0] connection;
    ring_entry_t entry;
  } wqe_post_t;

  typedef struct packed {
    logic [RNR_TIMER_WIDTH-1:0] rnr_timer;
    logic [HANDLE_WIDTH-1:0] handle;
    logic [REASON_WIDTH-1:0] reason;
    logic [QPN_WIDTH-1:0] qpn;
    logic [PSN_WIDTH-1:0] restart_psn;
  } request_t;

  typedef struct packed {
    logic [MSN_WIDTH-1:0] msn;
    logic [PSN_WIDTH-1:0] last_psn;
    logic [PSN_WIDTH-1:0] first_psn;
    logic [HANDLE_WIDTH-1:0] handle;
    logic [QPN_WIDTH-1:0] qpn;
    logic [TAG_WIDTH-1:0] tag;
    logic signaled;
    logic [OPCODE_WIDTH-1:0] opcode;
    logic [STATUS_WIDTH-1:0] status;
  } cqe_t;

  typedef struct packed {
    logic [CONNECTION_WIDTH-1:0] connection;
    logic read_resp;
    logic [SYNDROME_WIDTH-1:0] syndrome;
    logic [QPN_WIDTH-1:0] qpn;
    logic [PSN_WIDTH-1:0] psn;
  } slice_desc_t;

  typedef struct packed {
    logic [CONNECTION_WIDTH-1:0] connection;
    ring_entry_t entry;
  } slice_post_t;

  // the slice field is dropped from the slice's own records
  typedef struct packed {
    logic [RNR_TIMER_WIDTH-1:0] rnr_timer;
    logic [CONNECTION_WIDTH-1:0] connection;
    logic [REASON_WIDTH-1:0] reason;
    logic [QPN_WIDTH-1:0] qpn;
    logic [PSN_WIDTH-1:0] restart_psn;
  } slice_request_t;

  typedef struct packed {
    logic [MSN_WIDTH-1:0] msn;
    logic [PSN_WIDTH-1:0] last_psn;
    logic [PSN_WIDTH-1:0] first_psn;
    logic [CONNECTION_WIDTH-1:0] connection;
    logic [QPN_WIDTH-1:0] qpn;
    logic [TAG_WIDTH-1:0] tag;
    logic signaled;
    logic [OPCODE_WIDTH-1:0] opcode;
    logic [STATUS_WIDTH-1:0] status;
  } slice_cqe_t;

  typedef struct packed {
    logic [CONNECTION_WIDTH-1:0] connection;
    logic [PSN_WIDTH-1:0] psn;
  } slice_init_t;

  // qpn map data word, check bits excluded
  localparam int MAP_DATA_WIDTH = 32;
  localparam int MAP_CHECK_WIDTH = 7;
  localparam int MAP_INDEX_WIDTH = 11;

  typedef struct packed {
    logic valid;
    logic [QPN_WIDTH-MAP_INDEX_WIDTH-1:0] tag;
    logic [SLICE_WIDTH-1:0] slice;
    logic [CONNECTION_WIDTH-1:0] connection;
    logic [9:0] software;
  } map_entry_t;

  /* verilator lint_on UNUSEDPARAM */

endpackage
