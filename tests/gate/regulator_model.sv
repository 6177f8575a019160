// The regulator raises pwr_sw_good a ramp after pwr_sw_req rises, and drops it
// a while after the request falls. A request that falls during the ramp gives
// no power good.
module regulator_model #(
  parameter time RISE_DELAY = 300ns,
  parameter time FALL_DELAY = 100ns
) (
  input  logic pwr_sw_req,
  output logic pwr_sw_good
);

  initial begin
    pwr_sw_good = 1'b0;
    forever begin
      wait (pwr_sw_req === 1'b1);
      #RISE_DELAY;
      if (pwr_sw_req === 1'b1) begin
        pwr_sw_good = 1'b1;
        wait (pwr_sw_req !== 1'b1);
        #FALL_DELAY;
        pwr_sw_good = 1'b0;
      end
    end
  end

  always @(pwr_sw_req, pwr_sw_good) begin
    switched_supply_pkg::request = pwr_sw_req;
    switched_supply_pkg::good = pwr_sw_good;
  end

endmodule
