`timescale 1ns/1ps
module isolation_tb;

  localparam realtime CORE_HALF_PERIOD = 0.5555ns;
  localparam realtime BUS_HALF_PERIOD = 1ns;
  localparam int RESET_CYCLES = 20;
  localparam int BUS_RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 20000;
  localparam int POSTS_PER_CONNECTION = 3;

  // registers
  localparam logic [31:0] POWER_CMD = 32'h004;
  localparam logic [31:0] POWER_STATUS = 32'h008;
  localparam logic [31:0] MAP_INDEX = 32'h010;
  localparam logic [31:0] MAP_WDATA = 32'h014;
  localparam logic [31:0] MAP_CMD = 32'h018;
  localparam logic [31:0] INIT_PSN = 32'h028;
  localparam logic [31:0] INIT_CMD = 32'h02C;
  localparam logic [2:0] STATE_ON = 3'd0;
  localparam logic [2:0] STATE_OFF = 3'd4;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         rx_desc_valid = 1'b0;
  logic [127:0] rx_desc_data = '0;
  logic         wqe_post_valid = 1'b0;
  logic [95:0]  wqe_post_data = '0;
  logic         rtx_req_ready = 1'b1;
  logic         cqe_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;

  wire          ahb_hready;
  wire          rx_desc_ready;
  wire          wqe_post_ready;
  wire          rtx_req_valid;
  wire [63:0]   rtx_req_data;
  wire          cqe_valid;
  wire [127:0]  cqe_data;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          pwr_sw_req;
  wire          pwr_sw_good;
  wire [20:0]   scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ack_engine dut (.*);

  regulator_model u_regulator (
    .pwr_sw_req  (pwr_sw_req),
    .pwr_sw_good (pwr_sw_good)
  );

  always #CORE_HALF_PERIOD clk_core = ~clk_core;
  always #BUS_HALF_PERIOD hclk = ~hclk;

  `include "flop_probes.svh"

  // once known, a flop or an output must stay known
  localparam int OUTPUT_COUNT = 7 + 64 + 128 + 32 + 21;
  localparam int REPORTED = 10;
  wire [6:0] control = {rx_desc_ready, wqe_post_ready, rtx_req_valid, cqe_valid, ahb_hreadyout,
                        ahb_hresp, pwr_sw_req};
  wire [OUTPUT_COUNT-1:0] outputs = {control, rtx_req_data, cqe_data, ahb_hrdata, scan_out};

  bit [FLOP_COUNT-1:0]   flops_known = '0;
  bit [OUTPUT_COUNT-1:0] outputs_known = '0;
  bit                    judging = 1'b0;
  int                    violations = 0;
  int                    failures = 0;

  function automatic bit [FLOP_COUNT-1:0] known_flops();
    return ~(flop_state ^ flop_state);
  endfunction

  function automatic bit [OUTPUT_COUNT-1:0] known_outputs();
    return ~(outputs ^ outputs);
  endfunction

  task automatic judge(string edge_name);
    bit [FLOP_COUNT-1:0] flops_now;
    bit [OUTPUT_COUNT-1:0] outputs_now;
    flops_now = known_flops();
    outputs_now = known_outputs();
    if (|(flops_known & ~flops_now)) begin
      for (int index = 0; index < FLOP_COUNT; index++) begin
        if (flops_known[index] && !flops_now[index]) begin
          violations++;
          if (violations <= REPORTED) begin
            $display("isolation: flop %s went unknown at %0.3f ns (%s)", FLOP_NAMES[index], $realtime, edge_name);
          end
        end
      end
    end
    if (|(outputs_known & ~outputs_now) || $isunknown(control)) begin
      violations++;
      if (violations <= REPORTED) begin
        $display("isolation: outputs went unknown at %0.3f ns (%s): control %b", $realtime, edge_name, control);
      end
    end
    flops_known = flops_known | flops_now;
    outputs_known = outputs_known | outputs_now;
    if (violations >= REPORTED) begin
      finish();
    end
  endtask

  always @(negedge clk_core) if (judging) judge("core clock");
  always @(negedge hclk) if (judging) judge("bus clock");

  // bus master
  task automatic ahb_transfer(input logic write, input logic [31:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    for (int wait_cycle = 0; ahb_hreadyout !== 1'b1; wait_cycle++) begin
      if (wait_cycle == WAIT_LIMIT) begin
        fail($sformatf("no answer to the bus access at %03h", address));
        break;
      end
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    ahb_transfer(1'b1, address, value, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %08h to %03h ended with %b", value, address, error));
    end
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(1'b0, address, 32'd0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of %03h ended with %b", address, error));
    end
  endtask

  task automatic fail(string message);
    failures++;
    $display("isolation: %s", message);
  endtask

  // connections, one in each slice
  function automatic logic [23:0] connection_qpn(int slice);
    return {13'h0A5 + 13'(slice), 11'h040 + 11'(slice)};
  endfunction

  function automatic logic [7:0] connection_handle(int slice);
    return {2'(slice), 6'd5 + 6'(slice)};
  endfunction

  task automatic map_connections();
    for (int slice = 0; slice < 4; slice++) begin
      logic [23:0] qpn = connection_qpn(slice);
      logic [7:0] handle = connection_handle(slice);
      write_register(MAP_INDEX, {21'd0, qpn[10:0]});
      write_register(MAP_WDATA, {1'b1, qpn[23:11], handle[7:6], handle[5:0], 10'd0});
      write_register(MAP_CMD, 32'd2);
    end
  endtask

  task automatic init_connections(logic [23:0] psn);
    for (int slice = 0; slice < 4; slice++) begin
      write_register(INIT_PSN, {8'd0, psn});
      write_register(INIT_CMD, {24'd0, connection_handle(slice)});
    end
  endtask

  task automatic post(int slice, logic [23:0] psn, logic [12:0] tag);
    logic [7:0] handle = connection_handle(slice);
    @(negedge clk_core);
    wqe_post_valid = 1'b1;
    wqe_post_data = {24'd0, handle[7:6], handle[5:0], tag, 1'b1, 2'd0, psn, psn};
    for (int wait_cycle = 0; wqe_post_ready !== 1'b1; wait_cycle++) begin
      if (wait_cycle == WAIT_LIMIT) begin
        fail($sformatf("post to slice %0d never accepted", slice));
        break;
      end
      @(negedge clk_core);
    end
    @(negedge clk_core);
    wqe_post_valid = 1'b0;
  endtask

  task automatic acknowledge(int slice, logic [23:0] psn);
    @(negedge clk_core);
    rx_desc_valid = 1'b1;
    rx_desc_data = {71'd0, 1'b0, 8'h00, connection_qpn(slice), psn};
    for (int wait_cycle = 0; rx_desc_ready !== 1'b1; wait_cycle++) begin
      if (wait_cycle == WAIT_LIMIT) begin
        fail($sformatf("ACK to slice %0d never accepted", slice));
        break;
      end
      @(negedge clk_core);
    end
    @(negedge clk_core);
    rx_desc_valid = 1'b0;
  endtask

  // completions leave at the edge after a falling edge that sees cqe_valid
  int completions = 0;
  int requests = 0;
  always @(negedge clk_core) begin
    if (judging && cqe_valid === 1'b1) begin
      completions++;
      if (cqe_data[7:0] !== 8'h00) begin
        fail($sformatf("CQE with status %02h for handle %02h", cqe_data[7:0], cqe_data[55:48]));
      end
    end
    if (judging && rtx_req_valid === 1'b1) begin
      requests++;
    end
  end

  task automatic traffic(logic [23:0] psn, string phase);
    int expected = completions + 4 * POSTS_PER_CONNECTION;
    wait_ready(phase);
    init_connections(psn);
    for (int number = 0; number < POSTS_PER_CONNECTION; number++) begin
      for (int slice = 0; slice < 4; slice++) begin
        post(slice, psn + 24'(number), 13'(16 * slice + number));
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      acknowledge(slice, psn + 24'(POSTS_PER_CONNECTION - 1));
    end
    for (int wait_cycle = 0; completions < expected; wait_cycle++) begin
      if (wait_cycle == WAIT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d CQEs", phase, completions, expected));
        break;
      end
      @(negedge clk_core);
    end
    $display("isolation: %s: %0d CQEs, %0d retransmit requests so far", phase, completions, requests);
  endtask

  task automatic wait_ready(string phase);
    for (int wait_cycle = 0; rx_desc_ready !== 1'b1 || wqe_post_ready !== 1'b1; wait_cycle++) begin
      if (wait_cycle == WAIT_LIMIT) begin
        fail($sformatf("%s: the engine never became ready", phase));
        break;
      end
      @(negedge clk_core);
    end
  endtask

  task automatic wait_state(logic [2:0] state, string name);
    logic [31:0] status;
    for (int attempt = 0; attempt < WAIT_LIMIT / 8; attempt++) begin
      read_register(POWER_STATUS, status);
      if (status[2:0] === state) begin
        $display("isolation: POWER_STATUS reads %0d (%s) at %0.3f ns, pwr_sw_req %b, pwr_sw_good %b",
                 status[2:0], name, $realtime, pwr_sw_req, pwr_sw_good);
        return;
      end
    end
    fail($sformatf("the sequencer never reached %s", name));
  endtask

  // the supply must really have gone down, under every slice
  bit supply_dropped = 1'b0;
  always @(negedge pwr_sw_good) if (judging) supply_dropped = 1'b1;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    hresetn = 1'b1;
    judging = 1'b1;

    // the register block takes no transfer until its reset has passed the synchronizer
    repeat (BUS_RESET_CYCLES) @(negedge hclk);

    wait_state(STATE_ON, "ON");
    map_connections();
    traffic(24'h00F000, "first traffic");

    write_register(POWER_CMD, 32'd1);
    wait_state(STATE_OFF, "OFF");
    write_register(POWER_CMD, 32'd2);
    wait_state(STATE_ON, "ON");
    if (!supply_dropped || switched_supply_pkg::power_downs != 4) begin
      fail($sformatf("%0d slices went off", switched_supply_pkg::power_downs));
    end else begin
      $display("isolation: all 4 slices went off and came back");
    end
    traffic(24'hFFFFF0, "traffic after wake-up");

    repeat (50) @(negedge clk_core);
    finish();
  end

  task automatic finish();
    $display("isolation: %0d of %0d top flops and %0d of %0d outputs known at %0.3f ns",
             $countones(known_flops()), FLOP_COUNT, $countones(known_outputs()), OUTPUT_COUNT, $realtime);
    if (violations != 0) begin
      fail($sformatf("%0d flop or output bits went unknown", violations));
    end
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("isolation: %0d failures", failures);
      $display("0 passed, 1 failed");
    end
    $finish;
  endtask

endmodule
