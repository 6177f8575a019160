module round_robin_arbiter #(
  parameter int COUNT = 4,
  localparam int INDEX_WIDTH = $clog2(COUNT)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [COUNT-1:0]       request,
  input  logic                   advance,
  output logic [COUNT-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] grant_index
);

  logic [INDEX_WIDTH-1:0] pointer;
  logic [INDEX_WIDTH-1:0] candidate;
  logic                   found;

  // first request at or after the pointer
  always_comb begin
    grant = '0;
    grant_index = pointer;
    found = 1'b0;
    for (int offset = 0; offset < COUNT; offset++) begin
      candidate = pointer + INDEX_WIDTH'(offset);
      if (!found && request[candidate]) begin
        grant[candidate] = 1'b1;
        grant_index = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (advance && found) begin
      pointer <= grant_index + 1'b1;
    end
  end

endmodule
