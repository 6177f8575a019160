module slice_init_walker
  import ack_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        active,
  output logic [CONNECTION_WIDTH-1:0] connection
);

  // every connection is written invalid after reset and after a memory test
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      connection <= '0;
    end else if (start) begin
      active <= 1'b1;
      connection <= '0;
    end else if (active) begin
      connection <= connection + 1'b1;
      if (connection == CONNECTION_WIDTH'(CONNECTIONS - 1)) begin
        active <= 1'b0;
      end
    end
  end

endmodule
