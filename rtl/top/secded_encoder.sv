module secded_encoder (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Hamming positions 1 to 38 with check bits at the powers of two, data
  // bits in the remaining positions in order, and an overall parity bit.
  function automatic logic [31:0] check_mask(input logic [2:0] check_bit);
    logic [5:0] position;
    int         data_bit;
    check_mask = '0;
    data_bit = 0;
    for (int candidate = 3; candidate < 39; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        position = 6'(candidate);
        check_mask[data_bit] = position[check_bit];
        data_bit++;
      end
    end
  endfunction

  for (genvar check_bit = 0; check_bit < 6; check_bit++) begin : gen_check
    localparam logic [31:0] MASK = check_mask(3'(check_bit));
    assign check[check_bit] = ^(data & MASK);
  end

  assign check[6] = ^{data, check[5:0]};

endmodule
