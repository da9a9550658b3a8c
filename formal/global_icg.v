// Clock gate as a plain wire, for the proof with one implied global clock

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = CLK;

endmodule
