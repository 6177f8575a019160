module bist_write_rules_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic running,
  input  logic finished,
  input  logic bist_fail,
  input  logic walk,
  input  logic ring_read,
  input  bit   faults_on,
  input  bit   fault_on [8]
);

  bit          pass_faults [8];
  bit          pass_faults_on;
  logic        failed;
  logic        was_running;

  int unsigned passes;
  int unsigned passes_with_fault;
  int unsigned failed_passes;
  int unsigned pass_cycles;
  int unsigned walks_after_failure;

  initial begin
    failed = 1'b0;
    was_running = 1'b0;
    passes = 0;
    passes_with_fault = 0;
    failed_passes = 0;
    pass_cycles = 0;
    walks_after_failure = 0;
  end

  always @(posedge clk) begin
    was_running <= running;

    // the ring 3 fault set as the pass starts
    if (running && !was_running) begin
      pass_faults <= fault_on;
      pass_faults_on <= faults_on;
      if (faults_on) begin
        passes_with_fault <= passes_with_fault + 1;
      end
    end

    if (running) begin
      pass_cycles <= pass_cycles + 1;
      assert (rst_n) else $error("bist write rule pass_uninterrupted broken in %m: reset in a pass");
      assert (!walk && !ring_read)
        else $error("bist write rule pipeline_idle broken in %m: the pipeline reads the ring in a pass");
      if (was_running) begin
        assert (faults_on == pass_faults_on && fault_on == pass_faults)
          else $error("bist write rule fault_fixed broken in %m: a ring 3 fault changed in a pass");
      end
    end

    // A failed pass may leave the banks apart in the fault's victim bit, which
    // no reset clears, so only a pass that passes ends the watch.
    if (finished) begin
      passes <= passes + 1;
      failed <= bist_fail;
      if (bist_fail) begin
        failed_passes <= failed_passes + 1;
      end
    end

    if (failed && walk) begin
      walks_after_failure <= walks_after_failure + 1;
      assert (0) else $error("bist write rule no_work_after_failure broken in %m");
    end
  end

  final begin
    $display("bist write rules %m: %0d passes, %0d with a ring 3 fault, %0d failed, %0d pass cycles, %0d walks after a failure",
             passes, passes_with_fault, failed_passes, pass_cycles, walks_after_failure);
  end

endmodule

bind ack_slice bist_write_rules_monitor u_bist_write_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .running   (bist_running),
  .finished  (bist_finished),
  .bist_fail (bist_fail),
  .walk      (u_pipeline.s2_valid),
  .ring_read (ring_rd_en),
  .faults_on (u_ring3.u_macro.faults_on),
  .fault_on  (u_ring3.u_macro.fault_on)
);
