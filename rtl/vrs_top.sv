// Top of the vertex re-shade scheduler, with its eight slices and the ports they have in common.
module vrs_top
  import vrs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // INDEX FETCH
  input  logic          fetch_valid,
  output logic          fetch_ready,
  input  logic [255:0]  fetch_index,
  input  logic [7:0]    fetch_survive,
  input  logic [15:0]   fetch_instance,
  input  logic [2:0]    fetch_stream,
  input  logic          fetch_first,
  input  logic          fetch_last,

  // WAVE DISPATCH
  output logic [3:0]    disp_valid,
  input  logic [3:0]    disp_ready,
  output logic [11:0]   disp_slice,
  output logic [15:0]   disp_block,
  output logic [19:0]   disp_lane,
  output logic [63:0]   disp_instance,
  output logic [127:0]  disp_index,
  output logic [3:0]    disp_last,

  // COMPLETION
  input  logic [3:0]    cmpl_valid,
  output logic [3:0]    cmpl_ready,
  input  logic [11:0]   cmpl_slice,
  input  logic [15:0]   cmpl_block,

  // PRIMITIVES
  output logic [7:0]    prim_valid,
  input  logic [7:0]    prim_credit,
  output logic [215:0]  prim_slot,
  output logic [7:0]    prim_last,
  output logic [7:0]    prim_null,

  // AHB-LITE
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,

  // TEST
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  // RESETS AND CROSSINGS
  logic                 core_accept;
  logic                 core_reset_n;
  logic                 fabric_accept;
  logic                 core_alive;
  logic [TIMEOUT_W-1:0] cfg_timeout;
  logic [TIMEOUT_W-1:0] cfg_value;
  logic                 cfg_write;
  logic                 cfg_busy;
  logic                 snapshot_load;
  logic                 snap_issue;
  logic                 snap_idle;

  vrs_cdc u_cdc (
    .clk            (clk),
    .hclk           (hclk),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .test_mode      (test_mode),
    .core_accept    (core_accept),
    .core_reset_n   (core_reset_n),
    .cfg_timeout    (cfg_timeout),
    .snapshot_load  (snapshot_load),
    .fabric_accept  (fabric_accept),
    .core_alive     (core_alive),
    .cfg_value      (cfg_value),
    .cfg_write      (cfg_write),
    .cfg_busy       (cfg_busy),
    .snap_issue     (snap_issue),
    .snap_idle      (snap_idle)
  );

  // FETCH BUS
  logic [NUM_SLICES-1:0]              bus_valid;
  logic [LANES_PER_BEAT*INDEX_W-1:0]  bus_index;
  logic [LANES_PER_BEAT-1:0]          bus_survive;
  logic [INSTANCE_W-1:0]              bus_instance;
  logic                               bus_first;
  logic                               bus_last;
  logic [NUM_SLICES-1:0]              fetch_credit;

  vrs_fetch_in u_fetch (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .accept         (core_accept),
    .scan_en        (scan_en),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_index    (fetch_index),
    .fetch_survive  (fetch_survive),
    .fetch_instance (fetch_instance),
    .fetch_stream   (fetch_stream),
    .fetch_first    (fetch_first),
    .fetch_last     (fetch_last),
    .bus_valid      (bus_valid),
    .bus_index      (bus_index),
    .bus_survive    (bus_survive),
    .bus_instance   (bus_instance),
    .bus_first      (bus_first),
    .bus_last       (bus_last),
    .slice_credit   (fetch_credit)
  );

  // DISPATCH
  logic [NUM_SLICES-1:0]                 slice_disp_valid;
  logic [NUM_SLICES-1:0][BLOCK_W-1:0]    slice_disp_block;
  logic [NUM_SLICES-1:0][LANE_W-1:0]     slice_disp_lane;
  logic [NUM_SLICES-1:0][INSTANCE_W-1:0] slice_disp_instance;
  logic [NUM_SLICES-1:0][INDEX_W-1:0]    slice_disp_index;
  logic [NUM_SLICES-1:0]                 slice_disp_last;
  logic [NUM_SLICES-1:0]                 slice_disp_credit;

  vrs_dispatch_xbar u_dispatch (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slice_valid    (slice_disp_valid),
    .slice_block    (slice_disp_block),
    .slice_lane     (slice_disp_lane),
    .slice_instance (slice_disp_instance),
    .slice_index    (slice_disp_index),
    .slice_last     (slice_disp_last),
    .slice_credit   (slice_disp_credit),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_slice     (disp_slice),
    .disp_block     (disp_block),
    .disp_lane      (disp_lane),
    .disp_instance  (disp_instance),
    .disp_index     (disp_index),
    .disp_last      (disp_last)
  );

  // COMPLETION
  logic [NUM_SLICES-1:0][NUM_BLOCKS-1:0] slice_cmpl_done;

  vrs_cmpl_router u_cmpl (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .accept         (core_accept),
    .cmpl_valid     (cmpl_valid),
    .cmpl_ready     (cmpl_ready),
    .cmpl_slice     (cmpl_slice),
    .cmpl_block     (cmpl_block),
    .slice_done     (slice_cmpl_done)
  );

  // PRIMITIVES
  logic [NUM_SLICES-1:0]                slice_prim_valid;
  logic [NUM_SLICES-1:0][3*SLOT_W-1:0]  slice_prim_slot;
  logic [NUM_SLICES-1:0]                slice_prim_last;
  logic [NUM_SLICES-1:0]                slice_prim_null;
  logic [NUM_SLICES-1:0]                slice_prim_credit;

  vrs_prim_out u_prim (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .slice_valid    (slice_prim_valid),
    .slice_slot     (slice_prim_slot),
    .slice_last     (slice_prim_last),
    .slice_null     (slice_prim_null),
    .slice_credit   (slice_prim_credit),
    .prim_valid     (prim_valid),
    .prim_credit    (prim_credit),
    .prim_slot      (prim_slot),
    .prim_last      (prim_last),
    .prim_null      (prim_null)
  );

  // EVENT COUNTERS
  logic [NUM_SLICES-1:0][3:0] evt_lookups;
  logic [NUM_SLICES-1:0][2:0] evt_misses;
  logic [NUM_SLICES-1:0]      evt_wave;
  logic [NUM_SLICES-1:0]      evt_triangle;
  logic [NUM_SLICES-1:0]      evt_null;
  logic [NUM_SLICES-1:0][BLOCK_W:0] evt_error;
  logic [31:0]                snapshot_lookups;
  logic [31:0]                snapshot_misses;
  logic [31:0]                snapshot_waves;
  logic [31:0]                snapshot_triangles;
  logic [31:0]                snapshot_nulls;
  logic [31:0]                snapshot_errors;

  vrs_event_counters u_counters (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .evt_lookups        (evt_lookups),
    .evt_misses         (evt_misses),
    .evt_wave           (evt_wave),
    .evt_triangle       (evt_triangle),
    .evt_null           (evt_null),
    .evt_error          (evt_error),
    .snapshot_load      (snapshot_load),
    .snapshot_lookups   (snapshot_lookups),
    .snapshot_misses    (snapshot_misses),
    .snapshot_waves     (snapshot_waves),
    .snapshot_triangles (snapshot_triangles),
    .snapshot_nulls     (snapshot_nulls),
    .snapshot_errors    (snapshot_errors)
  );

  // REGISTERS
  vrs_ahb_regs u_ahb (
    .hclk               (hclk),
    .accept             (fabric_accept),
    .scan_en            (scan_en),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr[11:2]),
    .ahb_htrans_active  (ahb_htrans[1]),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hwdata         (ahb_hwdata[TIMEOUT_W-1:0]),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .cfg_value          (cfg_value),
    .cfg_write          (cfg_write),
    .cfg_busy           (cfg_busy),
    .core_alive         (core_alive),
    .snap_issue         (snap_issue),
    .snap_idle          (snap_idle),
    .snapshot_lookups   (snapshot_lookups),
    .snapshot_misses    (snapshot_misses),
    .snapshot_waves     (snapshot_waves),
    .snapshot_triangles (snapshot_triangles),
    .snapshot_nulls     (snapshot_nulls),
    .snapshot_errors    (snapshot_errors)
  );

  // SLICES
  logic [NUM_SLICES-1:0][SCAN_CHAINS_SLICE-1:0] slice_scan_out;

  vrs_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (slice_scan_out[0]),
    .fetch_valid    (bus_valid[0]),
    .fetch_index    (bus_index),
    .fetch_survive  (bus_survive),
    .fetch_instance (bus_instance),
    .fetch_first    (bus_first),
    .fetch_last     (bus_last),
    .fetch_credit   (fetch_credit[0]),
    .disp_valid     (slice_disp_valid[0]),
    .disp_block     (slice_disp_block[0]),
    .disp_lane      (slice_disp_lane[0]),
    .disp_instance  (slice_disp_instance[0]),
    .disp_index     (slice_disp_index[0]),
    .disp_last      (slice_disp_last[0]),
    .disp_credit    (slice_disp_credit[0]),
    .cmpl_done      (slice_cmpl_done[0]),
    .prim_valid     (slice_prim_valid[0]),
    .prim_slot      (slice_prim_slot[0]),
    .prim_last      (slice_prim_last[0]),
    .prim_null      (slice_prim_null[0]),
    .prim_credit    (slice_prim_credit[0]),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (evt_lookups[0]),
    .evt_misses     (evt_misses[0]),
    .evt_wave       (evt_wave[0]),
    .evt_triangle   (evt_triangle[0]),
    .evt_null       (evt_null[0]),
    .evt_error      (evt_error[0])
  );

  vrs_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (slice_scan_out[1]),
    .fetch_valid    (bus_valid[1]),
    .fetch_index    (bus_index),
    .fetch_survive  (bus_survive),
    .fetch_instance (bus_instance),
    .fetch_first    (bus_first),
    .fetch_last     (bus_last),
    .fetch_credit   (fetch_credit[1]),
    .disp_valid     (slice_disp_valid[1]),
    .disp_block     (slice_disp_block[1]),
    .disp_lane      (slice_disp_lane[1]),
    .disp_instance  (slice_disp_instance[1]),
    .disp_index     (slice_disp_index[1]),
    .disp_last      (slice_disp_last[1]),
    .disp_credit    (slice_disp_credit[1]),
    .cmpl_done      (slice_cmpl_done[1]),
    .prim_valid     (slice_prim_valid[1]),
    .prim_slot      (slice_prim_slot[1]),
    .prim_last      (slice_prim_last[1]),
    .prim_null      (slice_prim_null[1]),
    .prim_credit    (slice_prim_credit[1]),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (evt_lookups[1]),
    .evt_misses     (evt_misses[1]),
    .evt_wave       (evt_wave[1]),
    .evt_triangle   (evt_triangle[1]),
    .evt_null       (evt_null[1]),
    .evt_error      (evt_error[1])
  );

  vrs_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (slice_scan_out[2]),
    .fetch_valid    (bus_valid[2]),
    .fetch_index    (bus_index),
    .fetch_survive  (bus_survive),
    .fetch_instance (bus_instance),
    .fetch_first    (bus_first),
    .fetch_last     (bus_last),
    .fetch_credit   (fetch_credit[2]),
    .disp_valid     (slice_disp_valid[2]),
    .disp_block     (slice_disp_block[2]),
    .disp_lane      (slice_disp_lane[2]),
    .disp_instance  (slice_disp_instance[2]),
    .disp_index     (slice_disp_index[2]),
    .disp_last      (slice_disp_last[2]),
    .disp_credit    (slice_disp_credit[2]),
    .cmpl_done      (slice_cmpl_done[2]),
    .prim_valid     (slice_prim_valid[2]),
    .prim_slot      (slice_prim_slot[2]),
    .prim_last      (slice_prim_last[2]),
    .prim_null      (slice_prim_null[2]),
    .prim_credit    (slice_prim_credit[2]),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (evt_lookups[2]),
    .evt_misses     (evt_misses[2]),
    .evt_wave       (evt_wave[2]),
    .evt_triangle   (evt_triangle[2]),
    .evt_null       (evt_null[2]),
    .evt_error      (evt_error[2])
  );

  vrs_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (slice_scan_out[3]),
    .fetch_valid    (bus_valid[3]),
    .fetch_index    (bus_index),
    .fetch_survive  (bus_survive),
    .fetch_instance (bus_instance),
    .fetch_first    (bus_first),
    .fetch_last     (bus_last),
    .fetch_credit   (fetch_credit[3]),
    .disp_valid     (slice_disp_valid[3]),
    .disp_block     (slice_disp_block[3]),
    .disp_lane      (slice_disp_lane[3]),
    .disp_instance  (slice_disp_instance[3]),
    .disp_index     (slice_disp_index[3]),
    .disp_last      (slice_disp_last[3]),
    .disp_credit    (slice_disp_credit[3]),
    .cmpl_done      (slice_cmpl_done[3]),
    .prim_valid     (slice_prim_valid[3]),
    .prim_slot      (slice_prim_slot[3]),
    .prim_last      (slice_prim_last[3]),
    .prim_null      (slice_prim_null[3]),
    .prim_credit    (slice_prim_credit[3]),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (evt_lookups[3]),
    .evt_misses     (evt_misses[3]),
    .evt_wave       (evt_wave[3]),
    .evt_triangle   (evt_triangle[3]),
    .evt_null       (evt_null[3]),
    .evt_error      (evt_error[3])
  );

  vrs_slice u_slice4 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (slice_scan_out[4]),
    .fetch_valid    (bus_valid[4]),
    .fetch_index    (bus_index),
    .fetch_survive  (bus_survive),
    .fetch_instance (bus_instance),
    .fetch_first    (bus_first),
    .fetch_last     (bus_last),
    .fetch_credit   (fetch_credit[4]),
    .disp_valid     (slice_disp_valid[4]),
    .disp_block     (slice_disp_block[4]),
    .disp_lane      (slice_disp_lane[4]),
    .disp_instance  (slice_disp_instance[4]),
    .disp_index     (slice_disp_index[4]),
    .disp_last      (slice_disp_last[4]),
    .disp_credit    (slice_disp_credit[4]),
    .cmpl_done      (slice_cmpl_done[4]),
    .prim_valid     (slice_prim_valid[4]),
    .prim_slot      (slice_prim_slot[4]),
    .prim_last      (slice_prim_last[4]),
    .prim_null      (slice_prim_null[4]),
    .prim_credit    (slice_prim_credit[4]),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (evt_lookups[4]),
    .evt_misses     (evt_misses[4]),
    .evt_wave       (evt_wave[4]),
    .evt_triangle   (evt_triangle[4]),
    .evt_null       (evt_null[4]),
    .evt_error      (evt_error[4])
  );

  vrs_slice u_slice5 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (slice_scan_out[5]),
    .fetch_valid    (bus_valid[5]),
    .fetch_index    (bus_index),
    .fetch_survive  (bus_survive),
    .fetch_instance (bus_instance),
    .fetch_first    (bus_first),
    .fetch_last     (bus_last),
    .fetch_credit   (fetch_credit[5]),
    .disp_valid     (slice_disp_valid[5]),
    .disp_block     (slice_disp_block[5]),
    .disp_lane      (slice_disp_lane[5]),
    .disp_instance  (slice_disp_instance[5]),
    .disp_index     (slice_disp_index[5]),
    .disp_last      (slice_disp_last[5]),
    .disp_credit    (slice_disp_credit[5]),
    .cmpl_done      (slice_cmpl_done[5]),
    .prim_valid     (slice_prim_valid[5]),
    .prim_slot      (slice_prim_slot[5]),
    .prim_last      (slice_prim_last[5]),
    .prim_null      (slice_prim_null[5]),
    .prim_credit    (slice_prim_credit[5]),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (evt_lookups[5]),
    .evt_misses     (evt_misses[5]),
    .evt_wave       (evt_wave[5]),
    .evt_triangle   (evt_triangle[5]),
    .evt_null       (evt_null[5]),
    .evt_error      (evt_error[5])
  );

  vrs_slice u_slice6 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (slice_scan_out[6]),
    .fetch_valid    (bus_valid[6]),
    .fetch_index    (bus_index),
    .fetch_survive  (bus_survive),
    .fetch_instance (bus_instance),
    .fetch_first    (bus_first),
    .fetch_last     (bus_last),
    .fetch_credit   (fetch_credit[6]),
    .disp_valid     (slice_disp_valid[6]),
    .disp_block     (slice_disp_block[6]),
    .disp_lane      (slice_disp_lane[6]),
    .disp_instance  (slice_disp_instance[6]),
    .disp_index     (slice_disp_index[6]),
    .disp_last      (slice_disp_last[6]),
    .disp_credit    (slice_disp_credit[6]),
    .cmpl_done      (slice_cmpl_done[6]),
    .prim_valid     (slice_prim_valid[6]),
    .prim_slot      (slice_prim_slot[6]),
    .prim_last      (slice_prim_last[6]),
    .prim_null      (slice_prim_null[6]),
    .prim_credit    (slice_prim_credit[6]),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (evt_lookups[6]),
    .evt_misses     (evt_misses[6]),
    .evt_wave       (evt_wave[6]),
    .evt_triangle   (evt_triangle[6]),
    .evt_null       (evt_null[6]),
    .evt_error      (evt_error[6])
  );

  vrs_slice u_slice7 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (slice_scan_out[7]),
    .fetch_valid    (bus_valid[7]),
    .fetch_index    (bus_index),
    .fetch_survive  (bus_survive),
    .fetch_instance (bus_instance),
    .fetch_first    (bus_first),
    .fetch_last     (bus_last),
    .fetch_credit   (fetch_credit[7]),
    .disp_valid     (slice_disp_valid[7]),
    .disp_block     (slice_disp_block[7]),
    .disp_lane      (slice_disp_lane[7]),
    .disp_instance  (slice_disp_instance[7]),
    .disp_index     (slice_disp_index[7]),
    .disp_last      (slice_disp_last[7]),
    .disp_credit    (slice_disp_credit[7]),
    .cmpl_done      (slice_cmpl_done[7]),
    .prim_valid     (slice_prim_valid[7]),
    .prim_slot      (slice_prim_slot[7]),
    .prim_last      (slice_prim_last[7]),
    .prim_null      (slice_prim_null[7]),
    .prim_credit    (slice_prim_credit[7]),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (evt_lookups[7]),
    .evt_misses     (evt_misses[7]),
    .evt_wave       (evt_wave[7]),
    .evt_triangle   (evt_triangle[7]),
    .evt_null       (evt_null[7]),
    .evt_error      (evt_error[7])
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
