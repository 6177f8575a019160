module scan_shift_slice_tb;

  localparam time SHIFT_HALF_PERIOD = 5ns;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic [62:0]  desc_data = '0;
  logic [69:0]  post_data = '0;
  logic [29:0]  cfg_init_data = '0;
  logic         desc_valid = 1'b0;
  logic         post_valid = 1'b0;
  logic         cpl_ready = 1'b0;
  logic         rtx_ready = 1'b0;
  logic         cfg_init_valid = 1'b0;
  logic         bist_start = 1'b0;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_in;

  wire          desc_ready;
  wire          post_ready;
  wire          cpl_valid;
  wire [125:0]  cpl_data;
  wire          rtx_valid;
  wire [61:0]   rtx_data;
  wire          cfg_init_ready;
  wire          cfg_idle;
  wire          cfg_drop;
  wire          cfg_blocked;
  wire [1:0]    cfg_post_held;
  wire          bist_done;
  wire          bist_fail;
  wire [3:0]    scan_out;

  logic         done;
  int           failed_chains;

  ack_slice dut (.*);

  scan_shift_checker #(.WIDTH (4)) u_checker (
    .clk           (clk_core),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .done          (done),
    .failed_chains (failed_chains)
  );

  always #SHIFT_HALF_PERIOD clk_core = ~clk_core;

  initial begin
    wait (done);
    $display("%0d passed, %0d failed", u_checker.CHAIN_COUNT - failed_chains, failed_chains);
    if (failed_chains != 0) begin
      $error("scan: %0d chains failed", failed_chains);
    end
    $finish;
  end

endmodule
