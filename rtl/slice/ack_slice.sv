module ack_slice
  import ack_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           rst_n,

  input  logic                           desc_valid,
  input  logic [SLICE_DESC_WIDTH-1:0]    desc_data,
  output logic                           desc_ready,

  input  logic                           post_valid,
  input  logic [SLICE_POST_WIDTH-1:0]    post_data,
  output logic                           post_ready,

  output logic                           cpl_valid,
  output logic [SLICE_CQE_WIDTH-1:0]     cpl_data,
  input  logic                           cpl_ready,

  output logic                           rtx_valid,
  output logic [SLICE_REQUEST_WIDTH-1:0] rtx_data,
  input  logic                           rtx_ready,

  input  logic                           cfg_init_valid,
  input  logic [SLICE_INIT_WIDTH-1:0]    cfg_init_data,
  output logic                           cfg_init_ready,
  output logic                           cfg_idle,
  output logic                           cfg_drop,
  output logic                           cfg_blocked,
  output logic [1:0]                     cfg_post_held,

  input  logic                           bist_start,
  output logic                           bist_done,
  output logic                           bist_fail,

  input  logic                           scan_en,
  // chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                     scan_out
);

  localparam int W = RETIRE_WIDTH;

  logic                                 clk;
  logic                                 walker_active;
  logic [CONNECTION_WIDTH-1:0]          walker_connection;
  logic                                 bist_busy;
  logic                                 bist_running;
  logic                                 bist_finished;
  logic                                 accept_enable;
  logic                                 pipeline_busy;
  logic                                 post_idle;
  logic                                 completion_empty;
  logic                                 retransmit_empty;

  logic                                 post_write_valid;
  logic [CONNECTION_WIDTH-1:0]          post_write_connection;
  logic [PSN_WIDTH-1:0]                 post_write_next_psn;
  logic [RING_COUNT_WIDTH-1:0]          post_write_tail;
  logic                                 init_write;
  logic                                 init_busy;
  logic [PSN_WIDTH-1:0]                 init_psn;

  logic                                 state_rd_en;
  logic [CONNECTION_WIDTH-1:0]          state_rd_addr;
  logic [63:0]                          state_lo_rd_data;
  logic [63:0]                          state_hi_rd_data;
  logic                                 state_lo_wr_en;
  logic [CONNECTION_WIDTH-1:0]          state_lo_wr_addr;
  logic [63:0]                          state_lo_wr_data;
  logic                                 state_hi_wr_en;
  logic [CONNECTION_WIDTH-1:0]          state_hi_wr_addr;
  logic [63:0]                          state_hi_wr_data;

  logic                                 ring_rd_en;
  logic [3:0][6:0]                      ring_rd_addr;
  logic [3:0][RING_ENTRY_WIDTH-1:0]     ring_rd_data;
  logic [3:0]                           ring_wr_en;
  logic [6:0]                           ring_wr_addr;
  logic [RING_ENTRY_WIDTH-1:0]          ring_wr_data;

  logic                                 retire_valid;
  logic                                 retire_init;
  logic [CONNECTION_WIDTH-1:0]          retire_connection;
  logic [W:1]                           retire_count;
  logic [CONNECTION_WIDTH-1:0]          tail_connection;
  logic [RING_COUNT_WIDTH-1:0]          tail_value;

  logic                                 record_enable;
  logic                                 completion_push;
  logic [W-1:0]                         completion_valid;
  logic [W-1:0][STATUS_WIDTH-1:0]       completion_status;
  logic [W-1:0][RING_ENTRY_WIDTH-1:0]   completion_entry;
  logic [QPN_WIDTH-1:0]                 completion_qpn;
  logic [CONNECTION_WIDTH-1:0]          completion_connection;
  logic [MSN_WIDTH-1:0]                 completion_msn;
  logic                                 completion_accept;
  logic                                 request_push;
  slice_request_t                       request_data;
  logic                                 request_accept;

  logic [5:0]                           bist_rd_en;
  logic [5:0]                           bist_wr_en;
  logic [6:0]                           bist_addr;
  logic [63:0]                          bist_wr_data;
  logic [5:0][63:0]                     bist_rd_data;

  assign clk = clk_core;
  assign scan_out = '0;

  // new work waits for the connection clear and the memory test
  assign accept_enable = !walker_active && !bist_busy;

  slice_init_walker u_init_walker (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_finished),
    .active     (walker_active),
    .connection (walker_connection)
  );

  slice_state_pipeline u_pipeline (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .accept_enable         (accept_enable),
    .desc_valid            (desc_valid),
    .desc_data             (desc_data),
    .desc_ready            (desc_ready),
    .init_valid            (cfg_init_valid),
    .init_data             (cfg_init_data),
    .init_ready            (cfg_init_ready),
    .clear_valid           (walker_active),
    .clear_connection      (walker_connection),
    .post_write_valid      (post_write_valid),
    .post_write_connection (post_write_connection),
    .post_write_next_psn   (post_write_next_psn),
    .post_write_tail       (post_write_tail),
    .init_write            (init_write),
    .init_busy             (init_busy),
    .init_psn              (init_psn),
    .state_rd_en           (state_rd_en),
    .state_rd_addr         (state_rd_addr),
    .state_lo_rd_data      (state_lo_rd_data),
    .state_hi_rd_data      (state_hi_rd_data),
    .state_lo_wr_en        (state_lo_wr_en),
    .state_lo_wr_addr      (state_lo_wr_addr),
    .state_lo_wr_data      (state_lo_wr_data),
    .state_hi_wr_en        (state_hi_wr_en),
    .state_hi_wr_addr      (state_hi_wr_addr),
    .state_hi_wr_data      (state_hi_wr_data),
    .ring_rd_en            (ring_rd_en),
    .ring_rd_addr          (ring_rd_addr),
    .ring_rd_data          (ring_rd_data),
    .retire_valid          (retire_valid),
    .retire_init           (retire_init),
    .retire_connection     (retire_connection),
    .retire_count          (retire_count),
    .tail_connection       (tail_connection),
    .post_tail             (tail_value),
    .record_enable         (record_enable),
    .completion_push       (completion_push),
    .completion_valid      (completion_valid),
    .completion_status     (completion_status),
    .completion_entry      (completion_entry),
    .completion_qpn        (completion_qpn),
    .completion_connection (completion_connection),
    .completion_msn        (completion_msn),
    .completion_accept     (completion_accept),
    .request_push          (request_push),
    .request_data          (request_data),
    .request_accept        (request_accept),
    .drop                  (cfg_drop),
    .busy                  (pipeline_busy)
  );

  slice_post_path u_post (
    .clk               (clk),
    .rst_n             (rst_n),
    .accept_enable     (accept_enable),
    .pause             (walker_active || bist_running),
    .clear             (walker_active),
    .clear_connection  (walker_connection),
    .post_valid        (post_valid),
    .post_data         (post_data),
    .post_ready        (post_ready),
    .discard           (cfg_init_valid && cfg_init_ready),
    .discard_connection (cfg_init_data[SLICE_INIT_WIDTH-1 -: CONNECTION_WIDTH]),
    .init_write        (init_write),
    .init_busy         (init_busy),
    .init_psn          (init_psn),
    .write_valid       (post_write_valid),
    .write_connection  (post_write_connection),
    .write_next_psn    (post_write_next_psn),
    .write_tail        (post_write_tail),
    .ring_wr_en        (ring_wr_en),
    .ring_wr_addr      (ring_wr_addr),
    .ring_wr_data      (ring_wr_data),
    .retire_valid      (retire_valid),
    .init_valid        (retire_init),
    .retire_connection (retire_connection),
    .retire_count      (retire_count),
    .tail_connection   (tail_connection),
    .tail_value        (tail_value),
    .blocked           (cfg_blocked),
    .held              (cfg_post_held),
    .idle              (post_idle)
  );

  slice_completion_queue u_completion (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (record_enable),
    .push            (completion_push),
    .push_valid      (completion_valid),
    .push_status     (completion_status),
    .push_entry      (completion_entry),
    .push_qpn        (completion_qpn),
    .push_connection (completion_connection),
    .push_msn        (completion_msn),
    .accept          (completion_accept),
    .cpl_valid       (cpl_valid),
    .cpl_data        (cpl_data),
    .cpl_ready       (cpl_ready),
    .empty           (completion_empty)
  );

  slice_retransmit_queue u_retransmit (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (record_enable),
    .push         (request_push),
    .push_data    (request_data),
    .accept       (request_accept),
    .rtx_valid    (rtx_valid),
    .rtx_data     (rtx_data),
    .rtx_ready    (rtx_ready),
    .empty        (retransmit_empty)
  );

  slice_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_start     (bist_start),
    .quiet          (!pipeline_busy && !walker_active),
    .busy           (bist_busy),
    .running        (bist_running),
    .finished       (bist_finished),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .memory_rd_en   (bist_rd_en),
    .memory_wr_en   (bist_wr_en),
    .memory_addr    (bist_addr),
    .memory_wr_data (bist_wr_data),
    .memory_rd_data (bist_rd_data)
  );

  // idle when nothing is in flight, the queues are drained and no post waits
  // other than on a full ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= !pipeline_busy && completion_empty && retransmit_empty && post_idle
                  && !walker_active && !bist_busy;
    end
  end

  // state macros
  ram_1r1w_64x64 u_state_lo (
    .clk          (clk),
    .rd_en        (state_rd_en),
    .rd_addr      (state_rd_addr),
    .rd_data      (state_lo_rd_data),
    .wr_en        (state_lo_wr_en),
    .wr_addr      (state_lo_wr_addr),
    .wr_data      (state_lo_wr_data),
    .wr_mask      ('1),
    .bist_en      (bist_running),
    .bist_rd_en   (bist_rd_en[0]),
    .bist_rd_addr (bist_addr[5:0]),
    .bist_wr_en   (bist_wr_en[0]),
    .bist_wr_addr (bist_addr[5:0]),
    .bist_wr_data (bist_wr_data),
    .test_enable  (scan_en)
  );

  // A post commit writes word B while s0 may read it at the same edge, and
  // s1 takes the old word, so both ports share one clock gate.
  ram_1r1w_64x64 #(
    .ONE_GATE (1'b1)
  ) u_state_hi (
    .clk          (clk),
    .rd_en        (state_rd_en),
    .rd_addr      (state_rd_addr),
    .rd_data      (state_hi_rd_data),
    .wr_en        (state_hi_wr_en),
    .wr_addr      (state_hi_wr_addr),
    .wr_data      (state_hi_wr_data),
    .wr_mask      ('1),
    .bist_en      (bist_running),
    .bist_rd_en   (bist_rd_en[1]),
    .bist_rd_addr (bist_addr[5:0]),
    .bist_wr_en   (bist_wr_en[1]),
    .bist_wr_addr (bist_addr[5:0]),
    .bist_wr_data (bist_wr_data),
    .test_enable  (scan_en)
  );

  assign bist_rd_data[0] = state_lo_rd_data;
  assign bist_rd_data[1] = state_hi_rd_data;

  // ring banks, slot s in bank s mod 4
  ram_1r1w_128x64 u_ring0 (
    .clk          (clk),
    .rd_en        (ring_rd_en),
    .rd_addr      (ring_rd_addr[0]),
    .rd_data      (ring_rd_data[0]),
    .wr_en        (ring_wr_en[0]),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .wr_mask      ('1),
    .bist_en      (bist_running),
    .bist_rd_en   (bist_rd_en[2]),
    .bist_rd_addr (bist_addr),
    .bist_wr_en   (bist_wr_en[2]),
    .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_wr_data),
    .test_enable  (scan_en)
  );

  ram_1r1w_128x64 u_ring1 (
    .clk          (clk),
    .rd_en        (ring_rd_en),
    .rd_addr      (ring_rd_addr[1]),
    .rd_data      (ring_rd_data[1]),
    .wr_en        (ring_wr_en[1]),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .wr_mask      ('1),
    .bist_en      (bist_running),
    .bist_rd_en   (bist_rd_en[3]),
    .bist_rd_addr (bist_addr),
    .bist_wr_en   (bist_wr_en[3]),
    .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_wr_data),
    .test_enable  (scan_en)
  );

  ram_1r1w_128x64 u_ring2 (
    .clk          (clk),
    .rd_en        (ring_rd_en),
    .rd_addr      (ring_rd_addr[2]),
    .rd_data      (ring_rd_data[2]),
    .wr_en        (ring_wr_en[2]),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .wr_mask      ('1),
    .bist_en      (bist_running),
    .bist_rd_en   (bist_rd_en[4]),
    .bist_rd_addr (bist_addr),
    .bist_wr_en   (bist_wr_en[4]),
    .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_wr_data),
    .test_enable  (scan_en)
  );

  ram_1r1w_128x64 u_ring3 (
    .clk          (clk),
    .rd_en        (ring_rd_en),
    .rd_addr      (ring_rd_addr[3]),
    .rd_data      (ring_rd_data[3]),
    .wr_en        (ring_wr_en[3]),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .wr_mask      ('1),
    .bist_en      (bist_running),
    .bist_rd_en   (bist_rd_en[5]),
    .bist_rd_addr (bist_addr),
    .bist_wr_en   (bist_wr_en[5]),
    .bist_wr_addr (bist_addr),
    .bist_wr_data (bist_wr_data),
    .test_enable  (scan_en)
  );

  assign bist_rd_data[2] = ring_rd_data[0];
  assign bist_rd_data[3] = ring_rd_data[1];
  assign bist_rd_data[4] = ring_rd_data[2];
  assign bist_rd_data[5] = ring_rd_data[3];

endmodule
