`timescale 1ns/1ps
module xcheck_top_tb;

  localparam realtime CORE_HALF_PERIOD = 0.5555ns;
  localparam realtime BUS_HALF_PERIOD = 1ns;
  localparam int RESET_CYCLES = 20;

  // the sequencer needs the regulator ramp, 80 settle cycles and the slices' clearing
  localparam int RUN_CYCLES = 600;

  logic         clk_core = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         rx_desc_valid = 1'b0;
  logic [127:0] rx_desc_data = '0;
  logic         wqe_post_valid = 1'b0;
  logic [95:0]  wqe_post_data = '0;
  logic         rtx_req_ready = 1'b0;
  logic         cqe_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;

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

  ack_engine dut (.*);

  regulator_model u_regulator (
    .pwr_sw_req  (pwr_sw_req),
    .pwr_sw_good (pwr_sw_good)
  );

  always #CORE_HALF_PERIOD clk_core = ~clk_core;
  always #BUS_HALF_PERIOD hclk = ~hclk;

  wire [6:0] control = {rx_desc_ready, wqe_post_ready, rtx_req_valid, cqe_valid, ahb_hreadyout,
                        ahb_hresp, pwr_sw_req};
  localparam string NAMES = "rx_desc_ready wqe_post_ready rtx_req_valid cqe_valid ahb_hreadyout ahb_hresp pwr_sw_req";

  int errors = 0;
  bit judging = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    judging = 1'b1;
    check("end of reset");
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk_core);
    if (errors == 0) begin
      $display("xcheck: %0d control outputs known for %0d core cycles after reset", $bits(control), RUN_CYCLES);
      $display("xcheck: at the end rx_desc_ready %b, wqe_post_ready %b, pwr_sw_req %b",
               rx_desc_ready, wqe_post_ready, pwr_sw_req);
      $display("1 passed, 0 failed");
    end else begin
      $error("xcheck: %0d unknown control outputs", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // judged at the falling edge of either clock
  always @(negedge clk_core) if (judging) check("core clock");
  always @(negedge hclk) if (judging) check("bus clock");

  task automatic check(string edge_name);
    if ($isunknown(control)) begin
      errors++;
      if (errors <= 10) begin
        $display("xcheck: unknown control output at %0.3f ns (%s): %b (%s)", $realtime, edge_name, control, NAMES);
      end
    end
  endtask

endmodule
