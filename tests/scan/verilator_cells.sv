// Two-state models of the scan flop and the clock gate for Verilator.

// The kit's sequential primitive tables become racing logic in Verilator, in
// which a flop can take the value that its neighbour loads on the same edge.
// These two cells are modelled here instead, and the kit's models serve every
// other cell. Every size of either cell is renamed to x1 in the netlist copy.
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_q;

  always_latch begin
    if (!CLK) begin
      enable_q = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_q;

endmodule
