`timescale 1ns/1ps

module power_state_tb;

  localparam realtime CORE_PERIOD = 1.111ns;
  localparam realtime CORE_HIGH = 0.556ns;
  localparam realtime BUS_HALF_PERIOD = 1ns;
  localparam int RESET_CYCLES = 20;
  localparam int BUS_RESET_CYCLES = 8;
  localparam int WAIT_LIMIT = 20000;

  localparam logic [31:0] POWER_CMD = 32'h004;
  localparam logic [31:0] POWER_STATUS = 32'h008;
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

  assign ahb_hready = ahb_hreadyout;

  ack_engine dut (.*);

  regulator_model u_regulator (
    .pwr_sw_req  (pwr_sw_req),
    .pwr_sw_good (pwr_sw_good)
  );

  always begin
    #(CORE_PERIOD - CORE_HIGH) clk_core = 1'b1;
    #(CORE_HIGH) clk_core = 1'b0;
  end

  always #BUS_HALF_PERIOD hclk = ~hclk;

  string       state_name;
  real         window_start_ns;
  int          window_cycles;
  int          failures = 0;
  logic [31:0] rdata;
  logic        error;

  task automatic fail(string message);
    failures++;
    $display("power: %s", message);
  endtask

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
    ahb_hwdata = '0;
  endtask

  task automatic wait_state(logic [2:0] state, string name);
    logic [31:0] status;
    logic error;
    for (int attempt = 0; attempt < WAIT_LIMIT / 8; attempt++) begin
      ahb_transfer(1'b0, POWER_STATUS, 32'd0, status, error);
      if (error === 1'b0 && status[2:0] === state) begin
        $display("power: POWER_STATUS reads %0d (%s) at %0.3f ns", status[2:0], name, $realtime);
        return;
      end
    end
    fail($sformatf("the sequencer never reached %s", name));
  endtask

  task automatic wait_ready();
    for (int wait_cycle = 0; rx_desc_ready !== 1'b1 || wqe_post_ready !== 1'b1; wait_cycle++) begin
      if (wait_cycle == WAIT_LIMIT) begin
        fail("the engine never became ready");
        return;
      end
      @(negedge clk_core);
    end
    $display("power: descriptors and posts taken from %0.3f ns", $realtime);
  endtask

  // the state must hold through the window
  int changes = 0;
  bit watching = 1'b0;
  logic [3:0] watched;
  assign watched = {pwr_sw_req, pwr_sw_good, rx_desc_ready, wqe_post_ready};
  always @(watched) begin
    if (watching) begin
      changes++;
      if (changes <= 5) begin
        $display("power: request, good, ready %b at %0.3f ns", watched, $realtime);
      end
    end
  end

  initial begin
    if (!$value$plusargs("state=%s", state_name) || !(state_name inside {"idle", "sleep"})) begin
      $fatal(1, "power: +state=idle or +state=sleep is needed");
    end
    if (!$value$plusargs("window_start_ns=%f", window_start_ns)) begin
      $fatal(1, "power: +window_start_ns is needed");
    end
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = 1024;
    end

    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (BUS_RESET_CYCLES) @(negedge hclk);

    wait_state(STATE_ON, "ON");
    wait_ready();
    if (state_name == "sleep") begin
      ahb_transfer(1'b1, POWER_CMD, 32'd1, rdata, error);
      if (error !== 1'b0) begin
        fail("the sleep request was refused");
      end
      wait_state(STATE_OFF, "OFF");
      wait (pwr_sw_good === 1'b0);
      $display("power: pwr_sw_good fell at %0.3f ns", $realtime);
    end

    if ($realtime >= window_start_ns * 1ns) begin
      fail($sformatf("%s reached at %0.3f ns, after the window start", state_name, $realtime));
    end else begin
      #(window_start_ns * 1ns - $realtime);
    end
    watching = 1'b1;
    $display("power: %s window of %0d clk_core cycles from %0.3f ns, request %b good %b ready %b",
             state_name, window_cycles, $realtime, pwr_sw_req, pwr_sw_good, {rx_desc_ready, wqe_post_ready});
    if (state_name == "idle" && watched !== 4'b1111) begin
      fail("the engine is not on and ready at the window start");
    end
    if (state_name == "sleep" && watched[3:2] !== 2'b00) begin
      fail("the switched supply is not off at the window start");
    end
    #(window_cycles * CORE_PERIOD);
    $display("power: window ends at %0.3f ns", $realtime);
    if (changes != 0) begin
      fail($sformatf("%0d changes of request, good or ready inside the window", changes));
    end
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $error("power: %0d failures", failures);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
