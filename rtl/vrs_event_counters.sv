// Event counters summed over the slices, with their snapshot registers.
module vrs_event_counters
  import vrs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // SLICE EVENTS
  input  logic [NUM_SLICES-1:0][3:0]             evt_lookups,
  input  logic [NUM_SLICES-1:0][2:0]             evt_misses,
  input  logic [NUM_SLICES-1:0]                  evt_wave,
  input  logic [NUM_SLICES-1:0]                  evt_triangle,
  input  logic [NUM_SLICES-1:0]                  evt_null,
  input  logic [NUM_SLICES-1:0][BLOCK_W:0]        evt_error,

  // SNAPSHOT
  input  logic                                   snapshot_load,
  output logic [31:0]                            snapshot_lookups,
  output logic [31:0]                            snapshot_misses,
  output logic [31:0]                            snapshot_waves,
  output logic [31:0]                            snapshot_triangles,
  output logic [31:0]                            snapshot_nulls,
  output logic [31:0]                            snapshot_errors
);

  localparam int NUM_COUNTERS = 6;
  localparam int COUNTER_W = 32;
  localparam int SUM_W = 8;                   // up to eight slices of seventeen errors

  localparam int COUNT_LOOKUPS = 0;
  localparam int COUNT_MISSES = 1;
  localparam int COUNT_WAVES = 2;
  localparam int COUNT_TRIANGLES = 3;
  localparam int COUNT_NULLS = 4;
  localparam int COUNT_ERRORS = 5;

  // EVENT REGISTERS
  logic [NUM_SLICES-1:0][3:0] lookups_q;
  logic [NUM_SLICES-1:0][2:0] misses_q;
  logic [NUM_SLICES-1:0]      wave_q;
  logic [NUM_SLICES-1:0]      triangle_q;
  logic [NUM_SLICES-1:0]      null_q;
  logic [NUM_SLICES-1:0][BLOCK_W:0] error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookups_q  <= '0;
      misses_q   <= '0;
      wave_q     <= '0;
      triangle_q <= '0;
      null_q     <= '0;
      error_q    <= '0;
    end else begin
      lookups_q  <= evt_lookups;
      misses_q   <= evt_misses;
      wave_q     <= evt_wave;
      triangle_q <= evt_triangle;
      null_q     <= evt_null;
      error_q    <= evt_error;
    end
  end

  // SUMS OVER SLICES
  logic [NUM_COUNTERS-1:0][SUM_W-1:0] sum;
  logic [NUM_COUNTERS-1:0][SUM_W-1:0] sum_q;

  always_comb begin
    sum = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      sum[COUNT_LOOKUPS]   = sum[COUNT_LOOKUPS] + SUM_W'(lookups_q[s]);
      sum[COUNT_MISSES]    = sum[COUNT_MISSES] + SUM_W'(misses_q[s]);
      sum[COUNT_WAVES]     = sum[COUNT_WAVES] + SUM_W'(wave_q[s]);
      sum[COUNT_TRIANGLES] = sum[COUNT_TRIANGLES] + SUM_W'(triangle_q[s]);
      sum[COUNT_NULLS]     = sum[COUNT_NULLS] + SUM_W'(null_q[s]);
      sum[COUNT_ERRORS]    = sum[COUNT_ERRORS] + SUM_W'(error_q[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum;
    end
  end

  // COUNTERS
  logic [NUM_COUNTERS-1:0][COUNTER_W-1:0] snapshot;

  for (genvar k = 0; k < NUM_COUNTERS; k++) begin : g_counter
    logic                 count_clk;
    logic                 snapshot_clk;
    logic [COUNTER_W-1:0] count_q;
    logic [COUNTER_W-1:0] snapshot_q;

    // The gate stays open in reset, because the clear is synchronous.
    vrs_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (!rst_n | (sum_q[k] != '0)),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + COUNTER_W'(sum_q[k]);
      end
    end

    // Snapshots keep their value through a core reset, so the fabric clock never sees them move unasked.
    vrs_clock_gate u_snapshot_gate (
      .clk       (clk),
      .enable    (snapshot_load),
      .scan_en   (scan_en),
      .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      snapshot_q <= count_q;
    end

    assign snapshot[k] = snapshot_q;
  end

  assign snapshot_lookups   = snapshot[COUNT_LOOKUPS];
  assign snapshot_misses    = snapshot[COUNT_MISSES];
  assign snapshot_waves     = snapshot[COUNT_WAVES];
  assign snapshot_triangles = snapshot[COUNT_TRIANGLES];
  assign snapshot_nulls     = snapshot[COUNT_NULLS];
  assign snapshot_errors    = snapshot[COUNT_ERRORS];

endmodule
