// Completion return from the shader clusters to the slices.
module vrs_cmpl_router
  import vrs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  accept,     // core out of reset, one cycle ahead of rst_n

  // PORT
  input  logic [NUM_CLUSTERS-1:0]               cmpl_valid,
  output logic [NUM_CLUSTERS-1:0]               cmpl_ready,
  input  logic [NUM_CLUSTERS-1:0][SLICE_W-1:0]  cmpl_slice,
  input  logic [NUM_CLUSTERS-1:0][BLOCK_W-1:0]  cmpl_block,

  // SLICES
  output logic [NUM_SLICES-1:0][NUM_BLOCKS-1:0] slice_done
);

  // PORT REGISTERS
  logic [NUM_CLUSTERS-1:0]              ready_q;
  logic [NUM_CLUSTERS-1:0]              valid_q;
  logic [NUM_CLUSTERS-1:0][SLICE_W-1:0] slice_q;
  logic [NUM_CLUSTERS-1:0][BLOCK_W-1:0] block_q;

  always_ff @(posedge clk) begin
    ready_q <= {NUM_CLUSTERS{accept}};
  end

  // Cmpl_ready is low only while this register is held in reset, so the pin is taken as it stands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= cmpl_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_q <= cmpl_slice;
    block_q <= cmpl_block;
  end

  assign cmpl_ready = ready_q;

  // BLOCK MASKS
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic [NUM_BLOCKS-1:0] mask;
    logic [NUM_BLOCKS-1:0] mask_q;

    always_comb begin
      mask = '0;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        if (valid_q[c] && (slice_q[c] == SLICE_W'(s))) begin
          mask = mask | (NUM_BLOCKS'(1) << block_q[c]);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_q <= '0;
      end else begin
        mask_q <= mask;
      end
    end

    assign slice_done[s] = mask_q;
  end

endmodule
