module sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // An SRAM clock pin loads 25 fF, which the 1x gate drives with over 300 ps
  // of slew at the slow corner. The 8x gate keeps the pin's edge near that of
  // a tree buffer.
  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
