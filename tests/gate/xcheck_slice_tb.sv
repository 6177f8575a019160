module xcheck_slice_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 200;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [62:0]  desc_data = '0;
  logic [69:0]  post_data = '0;
  logic [29:0]  cfg_init_data = '0;
  logic         desc_valid = 1'b0;
  logic         post_valid = 1'b0;
  logic         cpl_ready = 1'b0;
  logic         rtx_ready = 1'b0;
  logic         cfg_init_valid = 1'b0;
  logic         bist_start = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;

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

  ack_slice dut (.*);

  always #5 clk_core = ~clk_core;

  wire [11:0] control = {desc_ready, post_ready, cpl_valid, rtx_valid, cfg_init_ready, cfg_idle,
                         cfg_drop, cfg_blocked, cfg_post_held, bist_done, bist_fail};
  localparam string NAMES = "desc_ready post_ready cpl_valid rtx_valid cfg_init_ready cfg_idle cfg_drop cfg_blocked cfg_post_held[1] cfg_post_held[0] bist_done bist_fail";

  int errors = 0;

  // the outputs are judged from the last reset edge on
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    check("end of reset");
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      check($sformatf("cycle %0d after reset", cycle));
    end
    if (errors == 0) begin
      $display("xcheck: %0d control outputs known for %0d cycles after reset", $bits(control), RUN_CYCLES);
      $display("1 passed, 0 failed");
    end else begin
      $error("xcheck: %0d unknown control outputs", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  task automatic check(string when);
    if ($isunknown(control)) begin
      errors++;
      if (errors <= 10) begin
        $display("xcheck: unknown control output at %s: %b (%s)", when, control, NAMES);
      end
    end
  endtask

endmodule
