module scan_shift_checker #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out,
  output logic             done,
  output int               failed_chains
);

  `include "scan_chains.svh"

  // an alternating stream long enough to fill every chain, then a single one
  localparam int ALTERNATING = LONGEST_CHAIN + 16;
  localparam int WALKING_AT = 4;
  localparam int CYCLES = ALTERNATING + LONGEST_CHAIN + 16;
  localparam int REPORTED = 5;

  int mismatches [CHAIN_COUNT];

  function automatic logic stream(int chain, int cycle);
    if (cycle < ALTERNATING) begin
      return logic'((cycle + chain) % 2);
    end
    return logic'(cycle - ALTERNATING == WALKING_AT);
  endfunction

  initial begin
    scan_in = '0;
    done = 1'b0;
    failed_chains = 0;
    foreach (mismatches[chain]) begin
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // The bit that entered a chain's length of edges ago is at its output now,
      // inverted once for each QN stage and inverter on the way.
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_OUTPUT[chain] >= 0 && cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          logic seen;
          expected = stream(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          seen = scan_out[CHAIN_OUTPUT[chain]];
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED) begin
              $display("scan: chain %0d, shift %0d: scan_out[%0d] is %b, expected %b",
                       chain, cycle, CHAIN_OUTPUT[chain], seen, expected);
            end
          end
        end
      end

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_OUTPUT[chain] < 0 || CHAIN_LENGTH[chain] == 0) begin
        $display("scan: chain %0d was not traced to a scan output", chain);
        failed_chains++;
      end else if (mismatches[chain] != 0) begin
        $display("scan: chain %0d, %0d flops: %0d mismatches", chain, CHAIN_LENGTH[chain], mismatches[chain]);
        failed_chains++;
      end else begin
        $display("scan: chain %0d, %0d flops: pattern arrived intact", chain, CHAIN_LENGTH[chain]);
      end
    end
    done = 1'b1;
  end

endmodule
