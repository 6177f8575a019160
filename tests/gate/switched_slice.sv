// The slice RTL on the switched rail. The rail starts off, goes off when
// pwr_sw_req and pwr_sw_good are both low, and comes back with pwr_sw_good.
// The outputs stay unknown from then until the slice reset has been released.
module switched_slice
  import ack_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_n,
  input  logic                              desc_valid,
  input  logic [SLICE_DESC_WIDTH-1:0]       desc_data,
  output logic                              desc_ready,
  input  logic                              post_valid,
  input  logic [SLICE_POST_WIDTH-1:0]       post_data,
  output logic                              post_ready,
  output logic                              cpl_valid,
  output logic [SLICE_CQE_WIDTH-1:0]        cpl_data,
  input  logic                              cpl_ready,
  output logic                              rtx_valid,
  output logic [SLICE_REQUEST_WIDTH-1:0]    rtx_data,
  input  logic                              rtx_ready,
  input  logic                              cfg_init_valid,
  input  logic [SLICE_INIT_WIDTH-1:0]       cfg_init_data,
  output logic                              cfg_init_ready,
  output logic                              cfg_idle,
  output logic                              cfg_drop,
  output logic                              cfg_blocked,
  output logic [1:0]                        cfg_post_held,
  input  logic                              bist_start,
  output logic                              bist_done,
  output logic                              bist_fail,
  input  logic                              scan_en,
  input  logic [3:0]                        scan_in,
  output logic [3:0]                        scan_out
);

  logic unpowered = 1'b1;
  logic isolated = 1'b1;
  bit   idle_data_as_rtl = 1'b0;

  initial idle_data_as_rtl = $test$plusargs("idle_data_as_rtl");

  // supply state
  always @(switched_supply_pkg::request, switched_supply_pkg::good, rst_n) begin
    if (switched_supply_pkg::request === 1'b0 && switched_supply_pkg::good === 1'b0) begin
      if (!isolated) begin
        switched_supply_pkg::power_downs++;
      end
      unpowered = 1'b1;
      isolated = 1'b1;
    end else if (switched_supply_pkg::good === 1'b1) begin
      unpowered = 1'b0;
      if (rst_n === 1'b1) begin
        isolated = 1'b0;
      end
    end
  end

  // unpowered, the RTL sees unknown inputs
  logic                              rtl_clk_core;
  logic                              rtl_rst_n;
  logic                              rtl_desc_valid;
  logic [SLICE_DESC_WIDTH-1:0]       rtl_desc_data;
  logic                              rtl_post_valid;
  logic [SLICE_POST_WIDTH-1:0]       rtl_post_data;
  logic                              rtl_cpl_ready;
  logic                              rtl_rtx_ready;
  logic                              rtl_cfg_init_valid;
  logic [SLICE_INIT_WIDTH-1:0]       rtl_cfg_init_data;
  logic                              rtl_bist_start;
  logic                              rtl_scan_en;
  logic [3:0]                        rtl_scan_in;

  assign rtl_clk_core = unpowered ? 'x : clk_core;
  assign rtl_rst_n = unpowered ? 'x : rst_n;
  assign rtl_desc_valid = unpowered ? 'x : desc_valid;
  assign rtl_desc_data = unpowered ? 'x : desc_data;
  assign rtl_post_valid = unpowered ? 'x : post_valid;
  assign rtl_post_data = unpowered ? 'x : post_data;
  assign rtl_cpl_ready = unpowered ? 'x : cpl_ready;
  assign rtl_rtx_ready = unpowered ? 'x : rtx_ready;
  assign rtl_cfg_init_valid = unpowered ? 'x : cfg_init_valid;
  assign rtl_cfg_init_data = unpowered ? 'x : cfg_init_data;
  assign rtl_bist_start = unpowered ? 'x : bist_start;
  assign rtl_scan_en = unpowered ? 'x : scan_en;
  assign rtl_scan_in = unpowered ? 'x : scan_in;

  // The RTL leaves cpl_data and rtx_data unknown while their valid is low,
  // because its output registers load idle records, where silicon holds some
  // value. Such an idle bus shows 0, so that the check stays on what crosses
  // the clamps. +idle_data_as_rtl shows the RTL's own value.
  logic                              rtl_desc_ready;
  logic                              rtl_post_ready;
  logic                              rtl_cpl_valid;
  logic [SLICE_CQE_WIDTH-1:0]        rtl_cpl_data;
  logic                              rtl_rtx_valid;
  logic [SLICE_REQUEST_WIDTH-1:0]    rtl_rtx_data;
  logic                              rtl_cfg_init_ready;
  logic                              rtl_cfg_idle;
  logic                              rtl_cfg_drop;
  logic                              rtl_cfg_blocked;
  logic [1:0]                        rtl_cfg_post_held;
  logic                              rtl_bist_done;
  logic                              rtl_bist_fail;
  logic [3:0]                        rtl_scan_out;

  assign desc_ready = isolated ? 'x : rtl_desc_ready;
  assign post_ready = isolated ? 'x : rtl_post_ready;
  assign cpl_valid = isolated ? 'x : rtl_cpl_valid;
  assign cpl_data = isolated ? 'x : rtl_cpl_valid === 1'b0 && !idle_data_as_rtl ? '0 : rtl_cpl_data;
  assign rtx_valid = isolated ? 'x : rtl_rtx_valid;
  assign rtx_data = isolated ? 'x : rtl_rtx_valid === 1'b0 && !idle_data_as_rtl ? '0 : rtl_rtx_data;
  assign cfg_init_ready = isolated ? 'x : rtl_cfg_init_ready;
  assign cfg_idle = isolated ? 'x : rtl_cfg_idle;
  assign cfg_drop = isolated ? 'x : rtl_cfg_drop;
  assign cfg_blocked = isolated ? 'x : rtl_cfg_blocked;
  assign cfg_post_held = isolated ? 'x : rtl_cfg_post_held;
  assign bist_done = isolated ? 'x : rtl_bist_done;
  assign bist_fail = isolated ? 'x : rtl_bist_fail;
  assign scan_out = isolated ? 'x : rtl_scan_out;

  ack_slice u_slice (
    .clk_core       (rtl_clk_core),
    .rst_n          (rtl_rst_n),
    .desc_valid     (rtl_desc_valid),
    .desc_data      (rtl_desc_data),
    .desc_ready     (rtl_desc_ready),
    .post_valid     (rtl_post_valid),
    .post_data      (rtl_post_data),
    .post_ready     (rtl_post_ready),
    .cpl_valid      (rtl_cpl_valid),
    .cpl_data       (rtl_cpl_data),
    .cpl_ready      (rtl_cpl_ready),
    .rtx_valid      (rtl_rtx_valid),
    .rtx_data       (rtl_rtx_data),
    .rtx_ready      (rtl_rtx_ready),
    .cfg_init_valid (rtl_cfg_init_valid),
    .cfg_init_data  (rtl_cfg_init_data),
    .cfg_init_ready (rtl_cfg_init_ready),
    .cfg_idle       (rtl_cfg_idle),
    .cfg_drop       (rtl_cfg_drop),
    .cfg_blocked    (rtl_cfg_blocked),
    .cfg_post_held  (rtl_cfg_post_held),
    .bist_start     (rtl_bist_start),
    .bist_done      (rtl_bist_done),
    .bist_fail      (rtl_bist_fail),
    .scan_en        (rtl_scan_en),
    .scan_in        (rtl_scan_in),
    .scan_out       (rtl_scan_out)
  );

  // the memories lose their contents with the supply
  always @(posedge unpowered) begin
    foreach (u_slice.u_state_lo.u_macro.memory[word]) begin
      u_slice.u_state_lo.u_macro.memory[word] = 'x;
      u_slice.u_state_hi.u_macro.memory[word] = 'x;
    end
    foreach (u_slice.u_ring0.u_macro.memory[word]) begin
      u_slice.u_ring0.u_macro.memory[word] = 'x;
      u_slice.u_ring1.u_macro.memory[word] = 'x;
      u_slice.u_ring2.u_macro.memory[word] = 'x;
      u_slice.u_ring3.u_macro.memory[word] = 'x;
    end
  end

endmodule
