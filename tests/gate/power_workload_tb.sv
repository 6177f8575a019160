`timescale 1ns/1ps

// The testbench's workload run on the netlists, stopped at the end of the
// power window. The window must be the one the bench itself opens, to the
// nearest ns as the bench reports it.
module power_workload_tb;

  ack_engine_tb bench ();

  real from_ns;
  real to_ns;
  int  failures = 0;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)) begin
      $fatal(1, "power: +window_from_ns and +window_to_ns are needed");
    end

    #(to_ns * 1ns);
    $display("power: workload window %0.3f to %0.3f ns, %0d descriptors and %0d posts accepted in it",
             bench.window_start_ns, bench.window_end_ns, bench.window_count, bench.window_posts);
    if (!bench.window_done || $rtoi(bench.window_start_ns + 0.5) != $rtoi(from_ns)
        || $rtoi(bench.window_end_ns + 0.5) != $rtoi(to_ns)) begin
      failures++;
      $display("power: the bench's window is not %0.1f to %0.1f ns", from_ns, to_ns);
    end
    if (bench.failed) begin
      failures++;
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
