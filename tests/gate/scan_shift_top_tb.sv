module scan_shift_top_tb;

  localparam time SHIFT_HALF_PERIOD = 5ns;

  // both clocks shift together
  logic         clk_core = 1'b0;
  wire          hclk = clk_core;
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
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
  logic         pwr_sw_good = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [20:0]  scan_in;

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
  wire [20:0]   scan_out;

  logic         done;
  int           failed_chains;

  ack_engine dut (.*);

  scan_shift_checker #(.WIDTH (21)) u_checker (
    .clk           (clk_core),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .done          (done),
    .failed_chains (failed_chains)
  );

  always #SHIFT_HALF_PERIOD clk_core = ~clk_core;

  // scan shifting must never switch the slice supply
  int supply_drops = 0;
  always @(pwr_sw_req) begin
    if (pwr_sw_req !== 1'b1) begin
      supply_drops++;
      if (supply_drops <= 5) begin
        $display("scan: pwr_sw_req is %b at %0.3f ns", pwr_sw_req, $realtime);
      end
    end
  end

  initial begin
    #1ps;
    if (pwr_sw_req !== 1'b1) begin
      supply_drops++;
      $display("scan: pwr_sw_req is %b at the start of shift", pwr_sw_req);
    end
    wait (done);
    if (supply_drops == 0) begin
      $display("scan: pwr_sw_req held high throughout shift");
    end
    $display("%0d passed, %0d failed", u_checker.CHAIN_COUNT + 1 - failed_chains - (supply_drops != 0),
             failed_chains + (supply_drops != 0));
    if (failed_chains != 0 || supply_drops != 0) begin
      $error("scan: %0d chains failed, pwr_sw_req dropped %0d times", failed_chains, supply_drops);
    end
    $finish;
  end

endmodule
