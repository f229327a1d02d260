// One slice of the vertex re-shade scheduler, serving one tile stream.
module vrs_slice
  import vrs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [SCAN_CHAINS_SLICE-1:0]        scan_in,
  output logic [SCAN_CHAINS_SLICE-1:0]        scan_out,

  input  logic                                fetch_valid,
  input  logic [LANES_PER_BEAT*INDEX_W-1:0]   fetch_index,
  input  logic [LANES_PER_BEAT-1:0]           fetch_survive,
  input  logic [INSTANCE_W-1:0]               fetch_instance,
  input  logic                                fetch_first,
  input  logic                                fetch_last,
  output logic                                fetch_credit,

  output logic                                disp_valid,
  output logic [BLOCK_W-1:0]                  disp_block,
  output logic [LANE_W-1:0]                   disp_lane,
  output logic [INSTANCE_W-1:0]               disp_instance,
  output logic [INDEX_W-1:0]                  disp_index,
  output logic                                disp_last,
  input  logic                                disp_credit,

  input  logic [NUM_BLOCKS-1:0]               cmpl_done,

  output logic                                prim_valid,
  output logic [3*SLOT_W-1:0]                 prim_slot,
  output logic                                prim_last,
  output logic                                prim_null,
  input  logic                                prim_credit,

  input  logic [TIMEOUT_W-1:0]                cfg_timeout,

  output logic [3:0]                          evt_lookups,
  output logic [2:0]                          evt_misses,
  output logic                                evt_wave,
  output logic                                evt_triangle,
  output logic                                evt_null,
  output logic [BLOCK_W:0]                    evt_error    // stray completions and discarded partials
);

  // SLICE RESET AND INPUT REGISTERS
  logic                  slice_rst_n;
  logic [TIMEOUT_W-1:0]  timeout_q;
  logic [NUM_BLOCKS-1:0] cmpl_done_q;

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_n;
    timeout_q   <= cfg_timeout;
  end

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      cmpl_done_q <= '0;
    end else begin
      cmpl_done_q <= cmpl_done;
    end
  end

  // Scan chains are stitched by the flow.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = '0;

  // S0 INPUT BUFFER
  logic                              input_valid;
  logic                              input_ready;
  logic [LANES_PER_BEAT*INDEX_W-1:0] input_index;
  logic [LANES_PER_BEAT-1:0]         input_survive;
  logic [INSTANCE_W-1:0]             input_instance;
  logic                              input_first;
  logic                              input_last;

  vrs_slice_input u_input (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_index    (fetch_index),
    .fetch_survive  (fetch_survive),
    .fetch_instance (fetch_instance),
    .fetch_first    (fetch_first),
    .fetch_last     (fetch_last),
    .fetch_credit   (fetch_credit),
    .out_valid      (input_valid),
    .out_ready      (input_ready),
    .out_index      (input_index),
    .out_survive    (input_survive),
    .out_instance   (input_instance),
    .out_first      (input_first),
    .out_last       (input_last)
  );

  // S1 COMPACTOR
  logic                                   push_valid;
  logic                                   push_ready;
  logic [3:0]                             push_count;
  logic [LANES_PER_BEAT-1:0][INDEX_W-1:0] push_index;
  logic [INSTANCE_W-1:0]                  push_instance;
  logic                                   push_last;
  logic                                   push_new_group;
  logic                                   push_new_epoch;
  logic                                   unused_push_first;

  vrs_compactor u_compactor (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .in_valid       (input_valid),
    .in_ready       (input_ready),
    .in_index       (input_index),
    .in_survive     (input_survive),
    .in_instance    (input_instance),
    .in_first       (input_first),
    .in_last        (input_last),
    .push_valid     (push_valid),
    .push_ready     (push_ready),
    .push_count     (push_count),
    .push_index     (push_index),
    .push_instance  (push_instance),
    .push_first     (unused_push_first),
    .push_last      (push_last),
    .push_new_group (push_new_group),
    .push_new_epoch (push_new_epoch)
  );

  // S2 WINDOW AND STEERING
  logic [3:0]                             lookups_pushed;
  logic [NUM_BANKS-1:0]                   read_enable;
  logic [NUM_BANKS-1:0][SET_W-1:0]        read_set;
  logic                                   advance;
  logic [NUM_BANKS-1:0]                   lookup_valid;
  logic [2:0]                             lookup_count;
  logic [EPOCH_W-1:0]                     lookup_epoch;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]      lookup_index;
  logic [NUM_BANKS-1:0][INSTANCE_W-1:0]   lookup_instance;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]       result_slot;
  logic [NUM_BLOCKS-1:0]                  window_ref;
  logic [2:0]                             head_occupied;
  logic [2:0]                             head_done;
  logic [2:0]                             head_marker;
  logic [2:1]                             head_start;
  logic [2:0]                             head_last;
  logic [2:0][SLOT_W-1:0]                 head_slot;
  logic [1:0]                             pop_count;

  vrs_steer u_steer (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_count      (push_count),
    .push_index      (push_index),
    .push_instance   (push_instance),
    .push_last       (push_last),
    .push_new_group  (push_new_group),
    .push_new_epoch  (push_new_epoch),
    .lookups_pushed  (lookups_pushed),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .advance         (advance),
    .lookup_valid    (lookup_valid),
    .lookup_count    (lookup_count),
    .lookup_epoch    (lookup_epoch),
    .lookup_index    (lookup_index),
    .lookup_instance (lookup_instance),
    .result_slot     (result_slot),
    .window_ref      (window_ref),
    .head_occupied   (head_occupied),
    .head_done       (head_done),
    .head_marker     (head_marker),
    .head_start      (head_start),
    .head_last       (head_last),
    .head_slot       (head_slot),
    .pop_count       (pop_count)
  );

  // S3 TAG BANKS
  logic                                tags_invalid;
  logic                                flush;
  logic                                reserve_active;
  logic [BLOCK_W-1:0]                  reserve_block;
  logic [NUM_BLOCKS-1:0][GEN_W-1:0]    block_gen;
  logic [NUM_BANKS-1:0]                hit;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]    hit_slot;
  logic [NUM_BANKS-1:0][GEN_W-1:0]     fill_gen;

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_bank
    vrs_tag_bank u_tag_bank (
      .clk            (clk),
      .rst_n          (slice_rst_n),
      .scan_en        (scan_en),
      .read_enable    (read_enable[k]),
      .read_set       (read_set[k]),
      .lookup_valid   (lookup_valid[k]),
      .lookup_index   (lookup_index[k][INDEX_W-1:BANK_W]),
      .block_gen      (block_gen),
      .tags_invalid   (tags_invalid),
      .reserve_active (reserve_active),
      .reserve_block  (reserve_block),
      .hit            (hit[k]),
      .hit_slot       (hit_slot[k]),
      .advance        (advance),
      .flush          (flush),
      .fill_slot      (result_slot[k]),
      .fill_gen       (fill_gen[k])
    );
  end

  // S3 SLOT ALLOCATION
  logic [NUM_BLOCKS-1:0]                complete;
  logic [NUM_BLOCKS-1:0]                held;
  logic [4:0]                           stray_count;
  logic [2:0]                           allocated;
  logic                                 draw_end;
  logic                                 timeout_request;
  logic [3:0]                           funnel_free;
  logic                                 close_full;
  logic [2:0]                           miss_count;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]    miss_index;
  logic [NUM_BANKS-1:0][INSTANCE_W-1:0] miss_instance;
  logic                                 close_valid;
  logic [BLOCK_W-1:0]                   close_block;
  logic [LANE_W:0]                      close_lanes;
  logic                                 open_active;
  logic                                 open_start;

  vrs_alloc u_alloc (
    .clk             (clk),
    .rst_n           (slice_rst_n),
    .scan_en         (scan_en),
    .lookup_valid    (lookup_valid),
    .lookup_count    (lookup_count),
    .lookup_epoch    (lookup_epoch),
    .lookup_index    (lookup_index),
    .lookup_instance (lookup_instance),
    .hit             (hit),
    .hit_slot        (hit_slot),
    .advance         (advance),
    .tags_invalid    (tags_invalid),
    .flush           (flush),
    .reserve_active  (reserve_active),
    .reserve_block   (reserve_block),
    .block_gen       (block_gen),
    .result_slot     (result_slot),
    .fill_gen        (fill_gen),
    .window_ref      (window_ref),
    .held            (held),
    .cmpl_done       (cmpl_done_q),
    .complete        (complete),
    .stray_count     (stray_count),
    .allocated       (allocated),
    .draw_end        (draw_end),
    .timeout_request (timeout_request),
    .funnel_free     (funnel_free),
    .close_full      (close_full),
    .miss_count      (miss_count),
    .miss_index      (miss_index),
    .miss_instance   (miss_instance),
    .close_valid     (close_valid),
    .close_block     (close_block),
    .close_lanes     (close_lanes),
    .open_active     (open_active),
    .open_start      (open_start)
  );

  // S4 ASSEMBLY
  logic                tri_valid;
  logic                tri_ready;
  logic [3*SLOT_W-1:0] tri_slot;
  logic                tri_last;
  logic                tri_null;
  logic                discard;

  vrs_assembler u_assembler (
    .head_occupied (head_occupied),
    .head_done     (head_done),
    .head_marker   (head_marker),
    .head_start    (head_start),
    .head_last     (head_last),
    .head_slot     (head_slot),
    .pop_count     (pop_count),
    .tri_valid     (tri_valid),
    .tri_ready     (tri_ready),
    .tri_slot      (tri_slot),
    .tri_last      (tri_last),
    .tri_null      (tri_null),
    .draw_end      (draw_end),
    .discard       (discard)
  );

  // S5 PRIMITIVE QUEUE AND S6 PRIMITIVE OUTPUT
  vrs_prim_queue u_prim_queue (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_slot    (tri_slot),
    .tri_last    (tri_last),
    .tri_null    (tri_null),
    .complete    (complete),
    .held        (held),
    .prim_valid  (prim_valid),
    .prim_slot   (prim_slot),
    .prim_last   (prim_last),
    .prim_null   (prim_null),
    .prim_credit (prim_credit)
  );

  // WAVE BATCHER AND DISPATCH OUTPUT
  vrs_wave_batcher u_wave_batcher (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .cfg_timeout   (timeout_q),
    .miss_count    (miss_count),
    .miss_index    (miss_index),
    .miss_instance (miss_instance),
    .close_valid   (close_valid),
    .close_block   (close_block),
    .close_lanes   (close_lanes),
    .funnel_free   (funnel_free),
    .close_full    (close_full),
    .open_active   (open_active),
    .open_start    (open_start),
    .close_request (timeout_request),
    .disp_valid    (disp_valid),
    .disp_block    (disp_block),
    .disp_lane     (disp_lane),
    .disp_instance (disp_instance),
    .disp_index    (disp_index),
    .disp_last     (disp_last),
    .disp_credit   (disp_credit)
  );

  // S6 EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      evt_lookups   <= '0;
      evt_misses    <= '0;
      evt_wave      <= 1'b0;
      evt_triangle  <= 1'b0;
      evt_null      <= 1'b0;
      evt_error     <= '0;
    end else begin
      evt_lookups   <= lookups_pushed;
      evt_misses    <= allocated;
      evt_wave      <= close_valid;
      evt_triangle  <= prim_valid && !prim_null;
      evt_null      <= prim_valid && prim_null;
      evt_error     <= 5'(stray_count) + 5'(discard);
    end
  end

endmodule
