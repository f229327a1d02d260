// Rules that one bank's S3 lookup keeps from one core clock edge to the next.
module fill_bypass_lookup_rules
  import vrs_pkg::*;
#(
  parameter bit ASSUME = 1'b0                           // 1 where the rules constrain a bank's inputs
) (
  input logic                              clk,
  input logic                              checking,                // 0 only in the first cycle
  input logic                              rst_n,
  input logic                              advance,
  input logic                              lookup_valid,
  input logic [INDEX_W-1:BANK_W]           lookup_index,
  input logic [INSTANCE_W-1:0]             lookup_instance
);

  logic [INDEX_W-BANK_W+INSTANCE_W-1:0] key;

  assign key = {lookup_index, lookup_instance};

  // PREVIOUS CYCLE
  logic                                 past_rst_n;
  logic                                 past_advance;
  logic                                 past_valid;
  logic [INDEX_W-BANK_W+INSTANCE_W-1:0] past_key;

  always_ff @(posedge clk) begin
    past_rst_n   <= rst_n;
    past_advance <= advance;
    past_valid   <= lookup_valid;
    past_key     <= key;
  end

  // RULES
  logic hold_ok;
  logic new_key_ok;

  assign hold_ok    = !(checking && past_rst_n && !past_advance)
                   || (lookup_valid == past_valid && (!lookup_valid || key == past_key));
  assign new_key_ok = !(checking && past_rst_n && past_advance && past_valid && lookup_valid)
                   || key != past_key;

  if (ASSUME) begin : g_assume
    always @(posedge clk) begin
      assume (hold_ok);
      assume (new_key_ok);
    end
  end else begin : g_assert
    always @(posedge clk) begin
      assert (hold_ok);
      assert (new_key_ok);
    end
  end

endmodule
