module isolation_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  input  logic             pass,
  output logic [WIDTH-1:0] data_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
    AND2x2_ASAP7_75t_R u_and (
      .A (data_in[index]),
      .B (pass),
      .Y (data_out[index])
    );
  end

endmodule
