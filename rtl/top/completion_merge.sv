module completion_merge
  import ack_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                hold,

  // slice completion ports
  input  logic [SLICES-1:0]                   cpl_valid,
  input  logic [SLICES-1:0][SLICE_CQE_WIDTH-1:0] cpl_data,
  output logic [SLICES-1:0]                   cpl_ready,

  // staging macros, low and high halves side by side
  output logic                                stage_read_enable,
  output logic [6:0]                          stage_read_address,
  input  logic [CQE_WIDTH-1:0]                stage_read_data,
  output logic                                stage_write_enable,
  output logic [6:0]                          stage_write_address,
  output logic [CQE_WIDTH-1:0]                stage_write_data,

  // east edge
  output logic                                cqe_valid,
  output logic [CQE_WIDTH-1:0]                cqe_data,
  input  logic                                cqe_ready,

  output logic                                stage_empty
);

  logic                 merged_valid;
  logic [CQE_WIDTH-1:0] merged_data;
  logic                 merged_take;
  logic [7:0]           stage_count;
  logic [6:0]           write_pointer;
  logic [6:0]           read_pointer;
  logic                 read_landing;
  logic                 bypass;
  logic [1:0]           output_count;
  logic                 output_push;
  logic [CQE_WIDTH-1:0] output_data;

  slice_return_merge #(
    .WIDTH     (SLICE_CQE_WIDTH),
    .SLICE_LSB (54)
  ) u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .slice_valid  (cpl_valid),
    .slice_data   (cpl_data),
    .slice_ready  (cpl_ready),
    .merged_valid (merged_valid),
    .merged_data  (merged_data),
    .merged_take  (merged_take)
  );

  // staging fifo
  // The output buffer holds three entries because a read launched now lands
  // one edge later: with the head, one landing read and one launching read
  // in flight the fifo drains one CQE a cycle, and every launch decision is
  // taken from registers without cqe_ready.
  assign bypass = merged_valid && stage_count == 8'd0 && !read_landing && output_count != 2'd3;
  assign stage_write_enable = merged_valid && !bypass && !hold && stage_count != 8'd128;
  assign stage_read_enable = stage_count != 8'd0 && {1'b0, output_count} + {2'd0, read_landing} <= 3'd2;
  assign merged_take = bypass || stage_write_enable;

  assign stage_write_address = write_pointer;
  assign stage_write_data = merged_data;
  assign stage_read_address = read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_landing <= 1'b0;
    end else begin
      stage_count <= stage_count + 8'(stage_write_enable) - 8'(stage_read_enable);
      if (stage_write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (stage_read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_landing <= stage_read_enable;
    end
  end

  // east output buffer
  assign output_push = bypass || read_landing;
  assign output_data = read_landing ? stage_read_data : merged_data;

  output_skid_buffer #(
    .WIDTH (CQE_WIDTH),
    .SPARE (2)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (output_push),
    .in_data   (output_data),
    .out_valid (cqe_valid),
    .out_data  (cqe_data),
    .out_ready (cqe_ready),
    .count     (output_count)
  );

  assign stage_empty = stage_count == 8'd0 && !read_landing;

endmodule
