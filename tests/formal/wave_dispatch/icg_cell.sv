// Stand-in for the kit's clock gate cell, which Yosys cannot read.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // The clock passes ungated to keep the proof in single-clock mode. The only
  // gates here drive the index queue macro, whose model checks the same
  // enables again on ren_in and wen_in, so no access is added or lost.
  logic unused_enables;

  assign GCLK           = CLK;
  assign unused_enables = ENA ^ SE;

endmodule
