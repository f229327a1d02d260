// Primitive channels from the slices to the east edge, and their credits back.
module vrs_prim_out
  import vrs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // SLICES
  input  logic [NUM_SLICES-1:0]                slice_valid,
  input  logic [NUM_SLICES-1:0][3*SLOT_W-1:0]  slice_slot,
  input  logic [NUM_SLICES-1:0]                slice_last,
  input  logic [NUM_SLICES-1:0]                slice_null,
  output logic [NUM_SLICES-1:0]                slice_credit,

  // PORT
  output logic [NUM_SLICES-1:0]                prim_valid,
  input  logic [NUM_SLICES-1:0]                prim_credit,
  output logic [NUM_SLICES-1:0][3*SLOT_W-1:0]  prim_slot,
  output logic [NUM_SLICES-1:0]                prim_last,
  output logic [NUM_SLICES-1:0]                prim_null
);

  // SPINE AND PORT FLAGS
  // Two stages split the route from the westmost slice to the east edge.
  logic [NUM_SLICES-1:0] spine_valid_q;
  logic [NUM_SLICES-1:0] spine_last_q;
  logic [NUM_SLICES-1:0] spine_null_q;
  logic [NUM_SLICES-1:0] port_valid_q;
  logic [NUM_SLICES-1:0] port_last_q;
  logic [NUM_SLICES-1:0] port_null_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid_q <= '0;
      spine_last_q  <= '0;
      spine_null_q  <= '0;
      port_valid_q  <= '0;
      port_last_q   <= '0;
      port_null_q   <= '0;
    end else begin
      spine_valid_q <= slice_valid;
      spine_last_q  <= slice_valid & slice_last;
      spine_null_q  <= slice_valid & slice_null;
      port_valid_q  <= spine_valid_q;
      port_last_q   <= spine_last_q;
      port_null_q   <= spine_null_q;
    end
  end

  assign prim_valid = port_valid_q;
  assign prim_last  = port_last_q;
  assign prim_null  = port_null_q;

  // SLOTS
  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_channel
    logic                  spine_clk;
    logic                  port_clk;
    logic [3*SLOT_W-1:0]   spine_slot_q;
    logic [3*SLOT_W-1:0]   port_slot_q;

    vrs_clock_gate u_spine_gate (
      .clk       (clk),
      .enable    (slice_valid[k]),
      .scan_en   (scan_en),
      .gated_clk (spine_clk)
    );

    vrs_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (spine_valid_q[k]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_slot_q <= slice_slot[k];
    end

    always_ff @(posedge port_clk) begin
      port_slot_q <= spine_slot_q;
    end

    assign prim_slot[k] = port_slot_q;
  end

  // CREDITS
  logic [NUM_SLICES-1:0] credit_port_q;
  logic [NUM_SLICES-1:0] credit_spine_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_port_q  <= '0;
      credit_spine_q <= '0;
    end else begin
      credit_port_q  <= prim_credit;
      credit_spine_q <= credit_port_q;
    end
  end

  assign slice_credit = credit_spine_q;

endmodule
