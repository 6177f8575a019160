module slice_output_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             empty
);

  // the head is the output register and the spare entry keeps the upstream
  // side free of the ready input
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             pop;

  assign push_ready = !spare_valid;
  assign pop = out_valid && out_ready;
  assign empty = !out_valid && !spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      out_valid <= spare_valid || push_valid;
      spare_valid <= 1'b0;
    end else if (!out_valid) begin
      out_valid <= push_valid;
    end else if (push_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (pop) begin
      out_data <= spare_valid ? spare_data : push_data;
    end else if (!out_valid) begin
      out_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!pop && out_valid && push_valid) begin
      spare_data <= push_data;
    end
  end

endmodule
