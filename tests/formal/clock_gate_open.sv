// Clock gate held open for the proofs

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic unused;

  assign unused = ENA | SE;
  assign GCLK = CLK;

endmodule
