module output_skid_buffer #(
  parameter int WIDTH = 8,
  parameter int SPARE = 1,
  localparam int POINTER_WIDTH = (SPARE > 1) ? $clog2(SPARE) : 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic [1:0]       count
);

  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(SPARE - 1);

  logic                     head_valid;
  logic [WIDTH-1:0]         head_data;
  logic [WIDTH-1:0]         spare [SPARE];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [1:0]               spare_count;
  logic                     spare_empty;
  logic                     head_load;
  logic                     spare_pop;
  logic                     spare_push;

  // The producer pushes only while the entries can take the item without the
  // head moving, so the tail slot is free whenever the spares are not full
  // and is written in every such cycle. The raw ready then only enables the
  // head and moves the pointers.
  assign spare_empty = spare_count == 2'd0;
  assign head_load = !head_valid || out_ready;
  assign spare_pop = head_load && !spare_empty;
  assign spare_push = in_valid && !(head_load && spare_empty);

  always_ff @(posedge clk) begin
    if (spare_count != 2'(SPARE)) begin
      spare[write_pointer] <= in_data;
    end
  end

  // no reset on the head data, to keep the raw ready one gate from its enable
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_empty ? in_data : spare[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      spare_count <= 2'd0;
    end else begin
      if (head_load) begin
        head_valid <= !spare_empty || in_valid;
      end
      if (spare_push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;
      end
      if (spare_pop) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;
      end
      spare_count <= spare_count + {1'b0, spare_push} - {1'b0, spare_pop};
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;
  assign count = {1'b0, head_valid} + spare_count;

endmodule
