module event_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ecc_corrected,
  input  logic             ecc_fatal,
  input  logic             map_miss,
  input  logic [3:0]       desc_dropped,
  input  logic [4:0]       posts_dropped,
  input  logic [3:0]       post_blocked,
  input  logic             desc_accepted,
  output logic [6:0][31:0] counts
);

  logic [2:0]       dropped_count;
  logic [2:0]       blocked_count;
  logic [6:0][4:0]  amount;
  logic [6:0][15:0] low_half;
  logic [6:0][15:0] high_half;
  logic [6:0]       carry;

  always_comb begin
    dropped_count = '0;
    blocked_count = '0;
    for (int slice = 0; slice < 4; slice++) begin
      dropped_count = dropped_count + 3'(desc_dropped[slice]);
      blocked_count = blocked_count + 3'(post_blocked[slice]);
    end
  end

  // events are registered first, order follows the register map from 0x040
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amount <= '0;
    end else begin
      amount[0] <= 5'(ecc_corrected);
      amount[1] <= 5'(ecc_fatal);
      amount[2] <= 5'(map_miss);
      amount[3] <= 5'(dropped_count);
      amount[4] <= posts_dropped;
      amount[5] <= 5'(blocked_count);
      amount[6] <= 5'(desc_accepted);
    end
  end

  // The carry out of the low half reaches the high half one cycle later, so
  // a read adds a carry still in flight.
  for (genvar counter = 0; counter < 7; counter++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_half[counter] <= '0;
        high_half[counter] <= '0;
        carry[counter] <= 1'b0;
      end else begin
        {carry[counter], low_half[counter]} <= {1'b0, low_half[counter]} + 17'(amount[counter]);
        high_half[counter] <= high_half[counter] + 16'(carry[counter]);
      end
    end

    assign counts[counter] = {high_half[counter] + 16'(carry[counter]), low_half[counter]};
  end

endmodule
