// a clock gate without its latch, which passes an enable that rises while the clock is high
module ICGx8DC_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK && (ENA || SE);

endmodule
