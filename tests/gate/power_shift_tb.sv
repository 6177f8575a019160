`timescale 1ns/1ps

module power_shift_tb;

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int RESET_CYCLES = 4;

  // both clocks shift together
  logic         clk_core = 1'b0;
  wire          hclk = clk_core;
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
  logic         pwr_sw_good = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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
  wire [20:0]   scan_out;

  ack_engine dut (.*);

  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  `include "scan_chains.svh"

  real window_start_ns;
  int  window_cycles;
  int  failures = 0;

  // The SRAMs hold random words, as after any earlier use, so that their read
  // data changes with the shifted addresses. The models' own writes warn of
  // this second writer.
  `define FILL_SLICE(slice) \
    foreach (slice.\u_state_lo.u_macro .memory[word]) begin \
      slice.\u_state_lo.u_macro .memory[word] = {$urandom, $urandom}; \
      slice.\u_state_hi.u_macro .memory[word] = {$urandom, $urandom}; \
    end \
    foreach (slice.\u_ring0.u_macro .memory[word]) begin \
      slice.\u_ring0.u_macro .memory[word] = {$urandom, $urandom}; \
      slice.\u_ring1.u_macro .memory[word] = {$urandom, $urandom}; \
      slice.\u_ring2.u_macro .memory[word] = {$urandom, $urandom}; \
      slice.\u_ring3.u_macro .memory[word] = {$urandom, $urandom}; \
    end

  initial begin
    `FILL_SLICE(dut.u_slice0)
    `FILL_SLICE(dut.u_slice1)
    `FILL_SLICE(dut.u_slice2)
    `FILL_SLICE(dut.u_slice3)
    foreach (dut.\u_cqe_stage_lo.u_macro .memory[word]) begin
      dut.\u_cqe_stage_lo.u_macro .memory[word] = {$urandom, $urandom};
      dut.\u_cqe_stage_hi.u_macro .memory[word] = {$urandom, $urandom};
    end
    foreach (dut.\u_qpn_map.u_macro .memory[word]) begin
      dut.\u_qpn_map.u_macro .memory[word] = 39'({$urandom, $urandom});
    end
  end

  // random bits into every chain, changed away from the capturing edge
  always @(negedge clk_core) scan_in = 21'($urandom);

  // scan shifting must never switch the slice supply
  int supply_drops = 0;
  always @(pwr_sw_req) begin
    if ($realtime > 0 && pwr_sw_req !== 1'b1) begin
      supply_drops++;
    end
  end

  initial begin
    if (!$value$plusargs("window_start_ns=%f", window_start_ns)) begin
      $fatal(1, "power: +window_start_ns is needed");
    end
    if (!$value$plusargs("window_cycles=%d", window_cycles)) begin
      window_cycles = 1000;
    end

    // the reset synchronizers are not on a chain
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    hresetn = 1'b1;

    if (window_start_ns * 1ns < (RESET_CYCLES + LONGEST_CHAIN + 1) * SHIFT_PERIOD) begin
      failures++;
      $display("power: the window starts before the longest chain (%0d) is full", LONGEST_CHAIN);
    end
    #(window_start_ns * 1ns - $realtime);
    $display("power: shift window of %0d cycles of %0.1f ns from %0.3f ns, pwr_sw_req %b",
             window_cycles, SHIFT_PERIOD, $realtime, pwr_sw_req);
    #(window_cycles * SHIFT_PERIOD);
    $display("power: window ends at %0.3f ns", $realtime);
    if (pwr_sw_req !== 1'b1 || supply_drops != 0) begin
      failures++;
      $display("power: pwr_sw_req fell %0d times during shift", supply_drops);
    end
    if ($isunknown(scan_out)) begin
      failures++;
      $display("power: scan_out %b is unknown after the chains were filled", scan_out);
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
