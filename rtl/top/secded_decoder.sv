module secded_decoder (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [5:0] data_position(input int data_bit);
    int found;
    data_position = '0;
    found = 0;
    for (int candidate = 3; candidate < 39; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (found == data_bit) begin
          data_position = 6'(candidate);
        end
        found++;
      end
    end
  endfunction

  logic [5:0]  expected;
  logic [31:0] flip;
  logic        position_known;
  logic [5:0]  syndrome;
  logic        parity_error;

  // the overall parity is checked over the whole stored word instead
  /* verilator lint_off UNUSEDSIGNAL */
  logic        expected_parity;
  /* verilator lint_on UNUSEDSIGNAL */

  secded_encoder u_encoder (
    .data  (word[31:0]),
    .check ({expected_parity, expected})
  );

  assign syndrome = expected ^ word[37:32];
  assign parity_error = ^word;

  for (genvar data_bit = 0; data_bit < 32; data_bit++) begin : gen_flip
    localparam logic [5:0] POSITION = data_position(data_bit);
    assign flip[data_bit] = parity_error && syndrome == POSITION;
  end

  // a syndrome past position 38 names no bit, so three or more bits failed
  assign position_known = syndrome <= 6'd38;

  assign data = word[31:0] ^ flip;
  assign corrected = parity_error && position_known;
  assign uncorrectable = (!parity_error && syndrome != 6'd0) || (parity_error && !position_known);

endmodule
