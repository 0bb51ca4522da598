// the gated registers take their gate's condition as an enable, so the cell's output has no load
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
