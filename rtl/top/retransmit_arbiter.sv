module retransmit_arbiter
  import ack_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // slice request ports
  input  logic [SLICES-1:0]                       rtx_valid,
  input  logic [SLICES-1:0][SLICE_REQUEST_WIDTH-1:0] rtx_data,
  output logic [SLICES-1:0]                       rtx_ready,

  // north edge
  output logic                                    request_valid,
  output logic [REQUEST_WIDTH-1:0]                request_data,
  input  logic                                    request_ready
);

  logic                     merged_valid;
  logic [REQUEST_WIDTH-1:0] merged_data;
  logic                     merged_take;
  logic [1:0]               output_count;

  slice_return_merge #(
    .WIDTH     (SLICE_REQUEST_WIDTH),
    .SLICE_LSB (57)
  ) u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_valid  (rtx_valid),
    .slice_data   (rtx_data),
    .slice_ready  (rtx_ready),
    .merged_valid (merged_valid),
    .merged_data  (merged_data),
    .merged_take  (merged_take)
  );

  // the arbiter register moves on while the spare entry is free
  assign merged_take = merged_valid && output_count <= 2'd1;

  output_skid_buffer #(
    .WIDTH (REQUEST_WIDTH),
    .SPARE (1)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merged_take),
    .in_data   (merged_data),
    .out_valid (request_valid),
    .out_data  (request_data),
    .out_ready (request_ready),
    .count     (output_count)
  );

endmodule
