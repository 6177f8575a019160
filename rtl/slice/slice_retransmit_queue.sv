module slice_retransmit_queue
  import ack_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           write_enable,
  input  logic                           push,
  input  slice_request_t                 push_data,
  output logic                           accept,

  output logic                           rtx_valid,
  output logic [SLICE_REQUEST_WIDTH-1:0] rtx_data,
  input  logic                           rtx_ready,
  output logic                           empty
);

  // six entries here and two in the output buffer make eight
  localparam int DEPTH = 6;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  slice_request_t             request [DEPTH];
  logic [POINTER_WIDTH:0]     count;
  logic [POINTER_WIDTH-1:0]   write_pointer;
  logic [POINTER_WIDTH-1:0]   read_pointer;
  logic                       buffer_ready;
  logic                       buffer_empty;
  logic                       bypass;
  logic                       store;
  logic                       pop;
  logic                       forward_valid;
  slice_request_t             forward_data;

  // a request goes straight to the output register when nothing waits
  assign bypass = count == '0 && buffer_ready;
  assign store = push && !bypass;
  assign pop = count != '0 && buffer_ready;
  assign accept = count != (POINTER_WIDTH+1)'(DEPTH);

  assign forward_valid = pop || (push && bypass);

  always_comb begin
    forward_data = push_data;
    if (count != '0) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (read_pointer == POINTER_WIDTH'(index)) begin
          forward_data = request[index];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable && accept) begin
      request[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      count <= count + {{POINTER_WIDTH{1'b0}}, store} - {{POINTER_WIDTH{1'b0}}, pop};
      if (store) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  slice_output_buffer #(
    .WIDTH (SLICE_REQUEST_WIDTH)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (forward_valid),
    .push_data  (forward_data),
    .push_ready (buffer_ready),
    .out_valid  (rtx_valid),
    .out_data   (rtx_data),
    .out_ready  (rtx_ready),
    .empty      (buffer_empty)
  );

  assign empty = count == '0 && buffer_empty;

endmodule
