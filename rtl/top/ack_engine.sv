module ack_engine
  import ack_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // west edge
  input  logic         rx_desc_valid,
  input  logic [127:0] rx_desc_data,
  output logic         rx_desc_ready,

  // north edge, send scheduler
  input  logic         wqe_post_valid,
  input  logic [95:0]  wqe_post_data,
  output logic         wqe_post_ready,
  output logic         rtx_req_valid,
  output logic [63:0]  rtx_req_data,
  input  logic         rtx_req_ready,

  // east edge
  output logic         cqe_valid,
  output logic [127:0] cqe_data,
  input  logic         cqe_ready,

  // north edge, register bus
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // regulator
  output logic         pwr_sw_req,
  input  logic         pwr_sw_good,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // slice outputs in clamp order, lowest bit first
  localparam int CLAMP_WIDTH = 4 + 1 + 1 + 2 + 1 + 1 + 1 + 1 + SLICE_REQUEST_WIDTH + 1 + SLICE_CQE_WIDTH + 1 + 1 + 1;

  logic core_rst_n;

  // slice outputs before and after the clamps
  logic [SLICES-1:0][CLAMP_WIDTH-1:0]        slice_outputs;
  logic [SLICES-1:0][CLAMP_WIDTH-1:0]        clamped_outputs;
  logic [SLICES-1:0]                         raw_desc_ready;
  logic [SLICES-1:0]                         raw_post_ready;
  logic [SLICES-1:0]                         raw_cpl_valid;
  logic [SLICES-1:0][SLICE_CQE_WIDTH-1:0]    raw_cpl_data;
  logic [SLICES-1:0]                         raw_rtx_valid;
  logic [SLICES-1:0][SLICE_REQUEST_WIDTH-1:0] raw_rtx_data;
  logic [SLICES-1:0]                         raw_init_ready;
  logic [SLICES-1:0]                         raw_idle;
  logic [SLICES-1:0]                         raw_drop;
  logic [SLICES-1:0]                         raw_blocked;
  logic [SLICES-1:0][1:0]                    raw_post_held;
  logic [SLICES-1:0]                         raw_bist_done;
  logic [SLICES-1:0]                         raw_bist_fail;
  logic [SLICES-1:0][3:0]                    raw_scan_out;
  logic [SLICES-1:0]                         slice_desc_ready;
  logic [SLICES-1:0]                         slice_post_ready;
  logic [SLICES-1:0]                         slice_cpl_valid;
  logic [SLICES-1:0][SLICE_CQE_WIDTH-1:0]    slice_cpl_data;
  logic [SLICES-1:0]                         slice_rtx_valid;
  logic [SLICES-1:0][SLICE_REQUEST_WIDTH-1:0] slice_rtx_data;
  logic [SLICES-1:0]                         slice_init_ready;
  logic [SLICES-1:0]                         slice_idle;
  logic [SLICES-1:0]                         slice_drop;
  logic [SLICES-1:0]                         slice_blocked;
  logic [SLICES-1:0][1:0]                    slice_post_held;
  logic [SLICES-1:0]                         slice_bist_done;
  logic [SLICES-1:0]                         slice_bist_fail;
  logic [SLICES-1:0][3:0]                    slice_scan_out;

  // slice inputs
  logic [SLICES-1:0]                         slice_clock;
  logic [SLICES-1:0]                         desc_valid;
  logic [SLICES-1:0][SLICE_DESC_WIDTH-1:0]   desc_data;
  logic [SLICES-1:0]                         post_valid;
  logic [SLICES-1:0][SLICE_POST_WIDTH-1:0]   post_data;
  logic [SLICES-1:0]                         cpl_ready;
  logic [SLICES-1:0]                         rtx_ready;
  logic [SLICES-1:0]                         init_valid;
  logic [SLICE_INIT_WIDTH-1:0]               init_data;
  logic [SLICES-1:0]                         slice_bist_start;

  // sequencer
  logic [2:0] power_state;
  logic       traffic_enable;
  logic       drop_posts;
  logic       isolation_open;
  logic       slice_clock_enable;
  logic       slice_reset_n;
  logic       supply_request;
  logic       clamp_pass;
  logic       sleep_request;
  logic       wake_request;
  logic       drained;
  logic [SLICES-1:0] slice_drained;
  logic       slices_drained;

  // register block crossing
  logic        request;
  logic [4:0]  request_index;
  logic        request_write;
  logic [7:0]  request_wdata;
  logic [10:0] map_index;
  logic [31:0] map_wdata;
  logic [31:0] map_flip;
  logic [23:0] init_psn;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        response_map_read;
  logic [1:0]  response_map_status;

  // qpn map
  logic        map_enable;
  logic        map_write;
  logic [10:0] map_address;
  logic [38:0] map_write_data;
  logic [38:0] map_read_data;
  logic        map_command_valid;
  logic        map_command_write;
  logic [10:0] map_command_index;
  logic [38:0] map_command_word;
  logic        map_command_grant;
  logic        map_read_valid;
  logic [31:0] map_read_entry;
  logic [1:0]  map_read_status;

  // ingress and post paths
  logic        ingress_ready;
  logic        ingress_idle;
  logic        ingress_empty;
  logic        desc_accepted;
  logic        ecc_corrected;
  logic        ecc_fatal;
  logic        map_miss;
  logic        post_ready;
  logic [3:0]  posts_held;
  logic        posts_drained;
  logic [4:0]  posts_dropped;
  logic [4:0]  slice_posts_held;
  logic [4:0]  posts_held_total;

  // completions and requests
  logic         stage_read_enable;
  logic [6:0]   stage_read_address;
  logic [127:0] stage_read_data;
  logic         stage_write_enable;
  logic [6:0]   stage_write_address;
  logic [127:0] stage_write_data;
  logic         stage_empty;
  logic         cqe_valid_q;
  logic         rtx_valid_q;

  // top bist
  logic                   top_bist_start;
  logic                   top_bist_hold;
  logic                   bist_active;
  logic [1:0]             bist_select;
  logic [1:0]             bist_read_select;
  logic                   bist_read;
  logic                   bist_write;
  logic [10:0]            bist_address;
  logic [63:0]            bist_write_data;
  logic [63:0]            bist_read_data;
  logic                   bist_done;
  logic                   bist_fail;

  logic [6:0][31:0] counters;

  /* verilator lint_off UNUSEDSIGNAL */
  // reserved input bits, and scan inputs of the top's own chains, which are
  // stitched in the layout
  logic [70:0] unused_rx_reserved;
  logic [23:0] unused_post_reserved;
  logic [4:0]  unused_scan_in;
  assign unused_rx_reserved = rx_desc_data[127:57];
  assign unused_post_reserved = wqe_post_data[95:72];
  assign unused_scan_in = scan_in[20:16];
  /* verilator lint_on UNUSEDSIGNAL */

  // core reset synchronizer
  reset_sync u_core_reset (
    .clk       (clk_core),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // register block
  // The bus side takes hresetn from the pin without a synchronizer, because
  // AHB releases it in step with hclk and the first transfer after it must
  // be served. clk_core synchronizes it for its own use.
  ahb_register_block u_register_block (
    .clk                 (hclk),
    .rst_n               (hresetn),
    .hsel                (ahb_hsel),
    .haddr               (ahb_haddr),
    .htrans              (ahb_htrans),
    .hwrite              (ahb_hwrite),
    .hsize               (ahb_hsize),
    .hwdata              (ahb_hwdata),
    .hready              (ahb_hready),
    .hrdata              (ahb_hrdata),
    .hreadyout           (ahb_hreadyout),
    .hresp               (ahb_hresp),
    .request             (request),
    .request_index       (request_index),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .request_map_index   (map_index),
    .request_map_wdata   (map_wdata),
    .request_map_flip    (map_flip),
    .request_init_psn    (init_psn),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .response_map_read   (response_map_read),
    .response_map_status (response_map_status),
    .core_in_reset       (!core_rst_n)
  );

  core_command_unit u_command (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .request             (request),
    .request_index       (request_index),
    .request_write       (request_write),
    .request_wdata       (request_wdata),
    .map_index           (map_index),
    .map_wdata           (map_wdata),
    .map_flip            (map_flip),
    .init_psn            (init_psn),
    .hclk_reset_n        (hresetn),
    .acknowledge         (acknowledge),
    .response_error      (response_error),
    .response_rdata      (response_rdata),
    .response_map_read   (response_map_read),
    .response_map_status (response_map_status),
    .power_state         (power_state),
    .sleep_request       (sleep_request),
    .wake_request        (wake_request),
    .map_command_valid   (map_command_valid),
    .map_command_write   (map_command_write),
    .map_command_index   (map_command_index),
    .map_command_word    (map_command_word),
    .map_command_grant   (map_command_grant),
    .map_read_valid      (map_read_valid),
    .map_read_data       (map_read_entry),
    .map_read_status     (map_read_status),
    .init_valid          (init_valid),
    .init_data           (init_data),
    .init_ready          (slice_init_ready),
    .slice_bist_start    (slice_bist_start),
    .slice_bist_done     (slice_bist_done),
    .slice_bist_fail     (slice_bist_fail),
    .top_bist_start      (top_bist_start),
    .top_bist_hold       (top_bist_hold),
    .top_bist_active     (bist_active),
    .top_bist_done       (bist_done),
    .top_bist_fail       (bist_fail),
    .ingress_idle        (ingress_idle),
    .stage_empty         (stage_empty),
    .counters            (counters)
  );

  // counters
  always_comb begin
    slice_posts_held = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_posts_held = slice_posts_held + 5'(slice_post_held[slice]);
    end
  end

  // Held posts cannot move while the drain condition holds, so the total
  // registered a cycle earlier is exact when they are dropped.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      posts_held_total <= '0;
    end else begin
      posts_held_total <= slice_posts_held + 5'(posts_held);
    end
  end

  assign posts_dropped = drop_posts ? posts_held_total : 5'd0;

  event_counters u_counters (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .ecc_corrected (ecc_corrected),
    .ecc_fatal     (ecc_fatal),
    .map_miss      (map_miss),
    .desc_dropped  (slice_drop),
    .posts_dropped (posts_dropped),
    .post_blocked  (slice_blocked),
    .desc_accepted (desc_accepted),
    .counts        (counters)
  );

  // power-state sequencer
  // Held posts wait on a full ring, so a slice whose posts are all behind a
  // blocked one counts as drained.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_drain
    assign slice_drained[slice] = slice_idle[slice] && (slice_post_held[slice] == 2'd0 || slice_blocked[slice]);
  end

  assign slices_drained = &slice_drained;
  assign drained = ingress_empty && posts_drained && slices_drained && init_valid == '0;

  power_sequencer u_sequencer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .sleep_request      (sleep_request),
    .wake_request       (wake_request),
    .pwr_sw_good        (pwr_sw_good),
    .drained            (drained),
    .slice_ready        (slice_desc_ready & slice_post_ready),
    .state              (power_state),
    .traffic_enable     (traffic_enable),
    .drop_posts         (drop_posts),
    .isolation_open     (isolation_open),
    .slice_clock_enable (slice_clock_enable),
    .slice_reset_n      (slice_reset_n),
    .supply_request     (supply_request)
  );

  // The clamps close at the first edge of rst_n, when the isolation register
  // resets, and stay open for scan. Keeping the reset out of the enable keeps
  // it off the 816 clamp inputs and every path behind them.
  assign clamp_pass = isolation_open || test_mode;

  // ingress steering and qpn map
  ingress_steering u_ingress (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .enable              (traffic_enable && !top_bist_hold),
    .hold                (top_bist_hold),
    .rx_valid            (rx_desc_valid),
    .rx_data             (rx_desc_data[56:0]),
    .rx_ready            (ingress_ready),
    .map_enable          (map_enable),
    .map_write           (map_write),
    .map_address         (map_address),
    .map_write_data      (map_write_data),
    .map_read_data       (map_read_data),
    .command_valid       (map_command_valid),
    .command_write       (map_command_write),
    .command_index       (map_command_index),
    .command_word        (map_command_word),
    .command_grant       (map_command_grant),
    .command_read_valid  (map_read_valid),
    .command_read_data   (map_read_entry),
    .command_read_status (map_read_status),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_ready          (slice_desc_ready),
    .lookup_idle         (ingress_idle),
    .empty               (ingress_empty),
    .desc_accepted       (desc_accepted),
    .ecc_corrected       (ecc_corrected),
    .ecc_fatal           (ecc_fatal),
    .map_miss            (map_miss)
  );

  ram_1rw_2048x39 u_qpn_map (
    .clk          (clk_core),
    .en           (map_enable),
    .wr_en        (map_write),
    .addr         (map_address),
    .wr_data      (map_write_data),
    .rd_data      (map_read_data),
    .bist_en      (bist_active && bist_select == 2'd0),
    .bist_ce      (bist_read || bist_write),
    .bist_we      (bist_write),
    .bist_addr    (bist_address),
    .bist_wr_data (bist_write_data[38:0]),
    .test_enable  (scan_en)
  );

  // post steering
  post_steering u_post (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .enable        (traffic_enable),
    .flush         (drop_posts),
    .wqe_valid     (wqe_post_valid),
    .wqe_data      (wqe_post_data[71:0]),
    .wqe_ready     (post_ready),
    .post_valid    (post_valid),
    .post_data     (post_data),
    .post_ready    (slice_post_ready),
    .slice_blocked (slice_blocked),
    .init_accept   (init_valid & slice_init_ready),
    .init_connection (init_data[SLICE_INIT_WIDTH-1 -: CONNECTION_WIDTH]),
    .held          (posts_held),
    .drained       (posts_drained)
  );

  // completion merge and staging fifo
  completion_merge u_completion (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .hold                (top_bist_hold),
    .cpl_valid           (slice_cpl_valid),
    .cpl_data            (slice_cpl_data),
    .cpl_ready           (cpl_ready),
    .stage_read_enable   (stage_read_enable),
    .stage_read_address  (stage_read_address),
    .stage_read_data     (stage_read_data),
    .stage_write_enable  (stage_write_enable),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .cqe_valid           (cqe_valid_q),
    .cqe_data            (cqe_data),
    .cqe_ready           (cqe_ready),
    .stage_empty         (stage_empty)
  );

  ram_1r1w_128x64 u_cqe_stage_lo (
    .clk          (clk_core),
    .rd_en        (stage_read_enable),
    .rd_addr      (stage_read_address),
    .rd_data      (stage_read_data[63:0]),
    .wr_en        (stage_write_enable),
    .wr_addr      (stage_write_address),
    .wr_data      (stage_write_data[63:0]),
    .wr_mask      ({64{1'b1}}),
    .bist_en      (bist_active && bist_select == 2'd1),
    .bist_rd_en   (bist_read),
    .bist_rd_addr (bist_address[6:0]),
    .bist_wr_en   (bist_write),
    .bist_wr_addr (bist_address[6:0]),
    .bist_wr_data (bist_write_data),
    .test_enable  (scan_en)
  );

  ram_1r1w_128x64 u_cqe_stage_hi (
    .clk          (clk_core),
    .rd_en        (stage_read_enable),
    .rd_addr      (stage_read_address),
    .rd_data      (stage_read_data[127:64]),
    .wr_en        (stage_write_enable),
    .wr_addr      (stage_write_address),
    .wr_data      (stage_write_data[127:64]),
    .wr_mask      ({64{1'b1}}),
    .bist_en      (bist_active && bist_select == 2'd2),
    .bist_rd_en   (bist_read),
    .bist_rd_addr (bist_address[6:0]),
    .bist_wr_en   (bist_write),
    .bist_wr_addr (bist_address[6:0]),
    .bist_wr_data (bist_write_data),
    .test_enable  (scan_en)
  );

  // retransmit arbiter
  retransmit_arbiter u_retransmit (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rtx_valid     (slice_rtx_valid),
    .rtx_data      (slice_rtx_data),
    .rtx_ready     (rtx_ready),
    .request_valid (rtx_valid_q),
    .request_data  (rtx_req_data),
    .request_ready (rtx_req_ready)
  );

  // top bist over the map and both staging macros
  march_bist #(
    .MEMS   (3),
    .ADDR_W (11),
    .DATA_W (64)
  ) u_top_bist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (top_bist_start),
    .mem_last_addr ({11'd127, 11'd127, 11'd2047}),
    .mem_data_mask ({{64{1'b1}}, {64{1'b1}}, {25'd0, {39{1'b1}}}}),
    .rd_data       (bist_read_data),
    .active        (bist_active),
    .mem_sel       (bist_select),
    .rd_en         (bist_read),
    .wr_en         (bist_write),
    .addr          (bist_address),
    .wr_data       (bist_write_data),
    .done          (bist_done),
    .fail          (bist_fail)
  );

  // read data belongs to the memory selected when the read was issued
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bist_read_select <= '0;
    end else begin
      bist_read_select <= bist_select;
    end
  end

  always_comb begin
    case (bist_read_select)
      2'd0: bist_read_data = {25'd0, map_read_data};
      2'd1: bist_read_data = stage_read_data[63:0];
      default: bist_read_data = stage_read_data[127:64];
    endcase
  end

  // handshake outputs straight from their registers
  assign rx_desc_ready = ingress_ready;
  assign wqe_post_ready = post_ready;
  assign cqe_valid = cqe_valid_q;
  assign rtx_req_valid = rtx_valid_q;

  // the supply stays on while scan may be shifting
  assign pwr_sw_req = supply_request || test_mode;

  // slice outputs and clamps
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_clamp_order
    assign slice_outputs[slice] = {
      raw_scan_out[slice],
      raw_bist_fail[slice],
      raw_bist_done[slice],
      raw_post_held[slice],
      raw_blocked[slice],
      raw_drop[slice],
      raw_idle[slice],
      raw_init_ready[slice],
      raw_rtx_data[slice],
      raw_rtx_valid[slice],
      raw_cpl_data[slice],
      raw_cpl_valid[slice],
      raw_post_ready[slice],
      raw_desc_ready[slice]
    };
    assign {
      slice_scan_out[slice],
      slice_bist_fail[slice],
      slice_bist_done[slice],
      slice_post_held[slice],
      slice_blocked[slice],
      slice_drop[slice],
      slice_idle[slice],
      slice_init_ready[slice],
      slice_rtx_data[slice],
      slice_rtx_valid[slice],
      slice_cpl_data[slice],
      slice_cpl_valid[slice],
      slice_post_ready[slice],
      slice_desc_ready[slice]
    } = clamped_outputs[slice];
  end

  isolation_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp0 (
    .data_in  (slice_outputs[0]),
    .pass     (clamp_pass),
    .data_out (clamped_outputs[0])
  );

  isolation_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp1 (
    .data_in  (slice_outputs[1]),
    .pass     (clamp_pass),
    .data_out (clamped_outputs[1])
  );

  isolation_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp2 (
    .data_in  (slice_outputs[2]),
    .pass     (clamp_pass),
    .data_out (clamped_outputs[2])
  );

  isolation_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_clamp3 (
    .data_in  (slice_outputs[3]),
    .pass     (clamp_pass),
    .data_out (clamped_outputs[3])
  );

  // slice clock gates, always on
  clock_gate u_slice_clock_gate0 (
    .clk         (clk_core),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clock[0])
  );

  clock_gate u_slice_clock_gate1 (
    .clk         (clk_core),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clock[1])
  );

  clock_gate u_slice_clock_gate2 (
    .clk         (clk_core),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clock[2])
  );

  clock_gate u_slice_clock_gate3 (
    .clk         (clk_core),
    .enable      (slice_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clock[3])
  );

  // slices
  ack_slice u_slice0 (
    .clk_core       (slice_clock[0]),
    .rst_n          (slice_reset_n),
    .desc_valid     (desc_valid[0]),
    .desc_data      (desc_data[0]),
    .desc_ready     (raw_desc_ready[0]),
    .post_valid     (post_valid[0]),
    .post_data      (post_data[0]),
    .post_ready     (raw_post_ready[0]),
    .cpl_valid      (raw_cpl_valid[0]),
    .cpl_data       (raw_cpl_data[0]),
    .cpl_ready      (cpl_ready[0]),
    .rtx_valid      (raw_rtx_valid[0]),
    .rtx_data       (raw_rtx_data[0]),
    .rtx_ready      (rtx_ready[0]),
    .cfg_init_valid (init_valid[0]),
    .cfg_init_data  (init_data),
    .cfg_init_ready (raw_init_ready[0]),
    .cfg_idle       (raw_idle[0]),
    .cfg_drop       (raw_drop[0]),
    .cfg_blocked    (raw_blocked[0]),
    .cfg_post_held  (raw_post_held[0]),
    .bist_start     (slice_bist_start[0]),
    .bist_done      (raw_bist_done[0]),
    .bist_fail      (raw_bist_fail[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (raw_scan_out[0])
  );

  ack_slice u_slice1 (
    .clk_core       (slice_clock[1]),
    .rst_n          (slice_reset_n),
    .desc_valid     (desc_valid[1]),
    .desc_data      (desc_data[1]),
    .desc_ready     (raw_desc_ready[1]),
    .post_valid     (post_valid[1]),
    .post_data      (post_data[1]),
    .post_ready     (raw_post_ready[1]),
    .cpl_valid      (raw_cpl_valid[1]),
    .cpl_data       (raw_cpl_data[1]),
    .cpl_ready      (cpl_ready[1]),
    .rtx_valid      (raw_rtx_valid[1]),
    .rtx_data       (raw_rtx_data[1]),
    .rtx_ready      (rtx_ready[1]),
    .cfg_init_valid (init_valid[1]),
    .cfg_init_data  (init_data),
    .cfg_init_ready (raw_init_ready[1]),
    .cfg_idle       (raw_idle[1]),
    .cfg_drop       (raw_drop[1]),
    .cfg_blocked    (raw_blocked[1]),
    .cfg_post_held  (raw_post_held[1]),
    .bist_start     (slice_bist_start[1]),
    .bist_done      (raw_bist_done[1]),
    .bist_fail      (raw_bist_fail[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (raw_scan_out[1])
  );

  ack_slice u_slice2 (
    .clk_core       (slice_clock[2]),
    .rst_n          (slice_reset_n),
    .desc_valid     (desc_valid[2]),
    .desc_data      (desc_data[2]),
    .desc_ready     (raw_desc_ready[2]),
    .post_valid     (post_valid[2]),
    .post_data      (post_data[2]),
    .post_ready     (raw_post_ready[2]),
    .cpl_valid      (raw_cpl_valid[2]),
    .cpl_data       (raw_cpl_data[2]),
    .cpl_ready      (cpl_ready[2]),
    .rtx_valid      (raw_rtx_valid[2]),
    .rtx_data       (raw_rtx_data[2]),
    .rtx_ready      (rtx_ready[2]),
    .cfg_init_valid (init_valid[2]),
    .cfg_init_data  (init_data),
    .cfg_init_ready (raw_init_ready[2]),
    .cfg_idle       (raw_idle[2]),
    .cfg_drop       (raw_drop[2]),
    .cfg_blocked    (raw_blocked[2]),
    .cfg_post_held  (raw_post_held[2]),
    .bist_start     (slice_bist_start[2]),
    .bist_done      (raw_bist_done[2]),
    .bist_fail      (raw_bist_fail[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (raw_scan_out[2])
  );

  ack_slice u_slice3 (
    .clk_core       (slice_clock[3]),
    .rst_n          (slice_reset_n),
    .desc_valid     (desc_valid[3]),
    .desc_data      (desc_data[3]),
    .desc_ready     (raw_desc_ready[3]),
    .post_valid     (post_valid[3]),
    .post_data      (post_data[3]),
    .post_ready     (raw_post_ready[3]),
    .cpl_valid      (raw_cpl_valid[3]),
    .cpl_data       (raw_cpl_data[3]),
    .cpl_ready      (cpl_ready[3]),
    .rtx_valid      (raw_rtx_valid[3]),
    .rtx_data       (raw_rtx_data[3]),
    .rtx_ready      (rtx_ready[3]),
    .cfg_init_valid (init_valid[3]),
    .cfg_init_data  (init_data),
    .cfg_init_ready (raw_init_ready[3]),
    .cfg_idle       (raw_idle[3]),
    .cfg_drop       (raw_drop[3]),
    .cfg_blocked    (raw_blocked[3]),
    .cfg_post_held  (raw_post_held[3]),
    .bist_start     (slice_bist_start[3]),
    .bist_done      (raw_bist_done[3]),
    .bist_fail      (raw_bist_fail[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (raw_scan_out[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out = {5'd0, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

endmodule
