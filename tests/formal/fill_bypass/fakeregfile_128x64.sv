// Tag macro of the fill bypass miter, whose read word is one free value that both banks see.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // The miter asserts that both banks drive the same pins, so one shared word
  // stands for any content that the two macros can hold.
  assign rdata_out = fill_bypass_miter.read_word;

endmodule
