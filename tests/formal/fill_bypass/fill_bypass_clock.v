// Core clock of the fill bypass checks, one edge every second solver step.
module fill_bypass_clock (
  output reg clk
);

  (* gclk *) reg formal_clock;

  initial clk = 1'b0;

  always @(posedge formal_clock) begin
    clk <= !clk;
  end

endmodule
