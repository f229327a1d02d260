// Compactor of the final slice with the lane bound of its push register asserted.
module fill_bypass_compactor
  import vrs_pkg::*;
(
  input logic                              any_rst_n,
  input logic                              any_in_valid,
  input logic [LANES_PER_BEAT*INDEX_W-1:0] any_in_index,
  input logic [LANES_PER_BEAT-1:0]         any_in_survive,
  input logic [INSTANCE_W-1:0]             any_in_instance,
  input logic                              any_in_first,
  input logic                              any_in_last,
  input logic                              any_push_ready
);

  // CLOCK
  logic clk;

  fill_bypass_clock u_clock (
    .clk (clk)
  );

  // INPUTS
  logic                              rst_n = 1'b0;
  logic                              in_valid;
  logic [LANES_PER_BEAT*INDEX_W-1:0] in_index;
  logic [LANES_PER_BEAT-1:0]         in_survive;
  logic [INSTANCE_W-1:0]             in_instance;
  logic                              in_first;
  logic                              in_last;
  logic                              push_ready;

  always_ff @(posedge clk) begin
    rst_n       <= any_rst_n;
    in_valid    <= any_in_valid;
    in_index    <= any_in_index;
    in_survive  <= any_in_survive;
    in_instance <= any_in_instance;
    in_first    <= any_in_first;
    in_last     <= any_in_last;
    push_ready  <= any_push_ready;
  end

  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always @(posedge clk) begin
    assert (checking || !rst_n);
  end

  // DESIGN
  logic                                   in_ready;
  logic                                   push_valid;
  logic [3:0]                             push_count;
  logic [LANES_PER_BEAT-1:0][INDEX_W-1:0] push_index;
  logic [INSTANCE_W-1:0]                  push_instance;
  logic                                   push_first;
  logic                                   push_last;
  logic                                   push_new_group;
  logic                                   push_new_epoch;

  vrs_compactor u_compactor (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_index       (in_index),
    .in_survive     (in_survive),
    .in_instance    (in_instance),
    .in_first       (in_first),
    .in_last        (in_last),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_count     (push_count),
    .push_index     (push_index),
    .push_instance  (push_instance),
    .push_first     (push_first),
    .push_last      (push_last),
    .push_new_group (push_new_group),
    .push_new_epoch (push_new_epoch)
  );

  // LANE BOUND
  always @(posedge clk) begin
    if (checking) begin
      assert (!push_valid || push_count <= 4'(LANES_PER_BEAT));
    end
  end

endmodule
