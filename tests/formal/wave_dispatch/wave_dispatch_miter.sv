// Miter of the wave batcher against a copy with a changed dispatch register enable.
module wave_dispatch_miter
  import vrs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [TIMEOUT_W-1:0]                 cfg_timeout,
  input  logic [2:0]                           miss_count,
  input  logic [NUM_BANKS-1:0][INDEX_W-1:0]    miss_index,
  input  logic [NUM_BANKS-1:0][INSTANCE_W-1:0] miss_instance,
  input  logic                                 close_valid,
  input  logic [BLOCK_W-1:0]                   close_block,
  input  logic [LANE_W:0]                      close_lanes,
  input  logic                                 open_active,
  input  logic                                 open_start,
  input  logic                                 disp_credit
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic [3:0]            funnel_free;
    logic                  close_full;
    logic                  close_request;
    logic                  disp_valid;
    logic [BLOCK_W-1:0]    disp_block;
    logic [LANE_W-1:0]     disp_lane;
    logic [INSTANCE_W-1:0] disp_instance;
    logic [INDEX_W-1:0]    disp_index;
    logic                  disp_last;
  } outputs_t;

  outputs_t reference;
  outputs_t mutant;

  vrs_wave_batcher u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_timeout   (cfg_timeout),
    .miss_count    (miss_count),
    .miss_index    (miss_index),
    .miss_instance (miss_instance),
    .close_valid   (close_valid),
    .close_block   (close_block),
    .close_lanes   (close_lanes),
    .funnel_free   (reference.funnel_free),
    .close_full    (reference.close_full),
    .open_active   (open_active),
    .open_start    (open_start),
    .close_request (reference.close_request),
    .disp_valid    (reference.disp_valid),
    .disp_block    (reference.disp_block),
    .disp_lane     (reference.disp_lane),
    .disp_instance (reference.disp_instance),
    .disp_index    (reference.disp_index),
    .disp_last     (reference.disp_last),
    .disp_credit   (disp_credit)
  );

  vrs_wave_batcher_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_timeout   (cfg_timeout),
    .miss_count    (miss_count),
    .miss_index    (miss_index),
    .miss_instance (miss_instance),
    .close_valid   (close_valid),
    .close_block   (close_block),
    .close_lanes   (close_lanes),
    .funnel_free   (mutant.funnel_free),
    .close_full    (mutant.close_full),
    .open_active   (open_active),
    .open_start    (open_start),
    .close_request (mutant.close_request),
    .disp_valid    (mutant.disp_valid),
    .disp_block    (mutant.disp_block),
    .disp_lane     (mutant.disp_lane),
    .disp_instance (mutant.disp_instance),
    .disp_index    (mutant.disp_index),
    .disp_last     (mutant.disp_last),
    .disp_credit   (disp_credit)
  );

  // REGISTERS OUTSIDE THE DISPATCH FIELDS
  // A register left out of this list would start free in each copy, which
  // can make the proof fail but never lets it pass wrongly.
  `define WAVE_DISPATCH_SAME(signal) (u_reference.signal == u_mutant.signal)

  logic state_equal;

  assign state_equal = `WAVE_DISPATCH_SAME(stage_count)
                    && `WAVE_DISPATCH_SAME(stage_index)
                    && `WAVE_DISPATCH_SAME(stage_instance)
                    && `WAVE_DISPATCH_SAME(stage_close)
                    && `WAVE_DISPATCH_SAME(stage_block)
                    && `WAVE_DISPATCH_SAME(stage_lanes)
                    && `WAVE_DISPATCH_SAME(funnel_index)
                    && `WAVE_DISPATCH_SAME(funnel_instance)
                    && `WAVE_DISPATCH_SAME(funnel_head)
                    && `WAVE_DISPATCH_SAME(funnel_tail)
                    && `WAVE_DISPATCH_SAME(funnel_count)
                    && `WAVE_DISPATCH_SAME(funnel_free)
                    && `WAVE_DISPATCH_SAME(queue_write_ptr)
                    && `WAVE_DISPATCH_SAME(queue_read_ptr)
                    && `WAVE_DISPATCH_SAME(close_fifo_block)
                    && `WAVE_DISPATCH_SAME(close_fifo_lanes)
                    && `WAVE_DISPATCH_SAME(close_head)
                    && `WAVE_DISPATCH_SAME(close_tail)
                    && `WAVE_DISPATCH_SAME(close_count)
                    && `WAVE_DISPATCH_SAME(close_full)
                    && `WAVE_DISPATCH_SAME(credits)
                    && `WAVE_DISPATCH_SAME(credit_return_q)
                    && `WAVE_DISPATCH_SAME(lane)
                    && `WAVE_DISPATCH_SAME(read_valid)
                    && `WAVE_DISPATCH_SAME(read_block)
                    && `WAVE_DISPATCH_SAME(read_lane)
                    && `WAVE_DISPATCH_SAME(read_last)
                    && `WAVE_DISPATCH_SAME(disp_valid)
                    && `WAVE_DISPATCH_SAME(elapsed)
                    && `WAVE_DISPATCH_SAME(armed)
                    && `WAVE_DISPATCH_SAME(close_request)
                    && `WAVE_DISPATCH_SAME(u_index_ram.u_macro.rdata_q);

  // EQUAL START
  // Both copies power up in one state, except the dispatch field registers,
  // which start free in each copy.
  logic initial_cycle = 1'b1;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;

    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (initial_cycle) begin
      assume (state_equal);
    end
  end

  for (genvar word = 0; word < INDEX_QUEUE_DEPTH; word++) begin : g_queue_word
    always_comb begin
      if (initial_cycle) begin
        assume (u_reference.u_index_ram.u_macro.mem[word] == u_mutant.u_index_ram.u_macro.mem[word]);
      end

      assert (u_reference.u_index_ram.u_macro.mem[word] == u_mutant.u_index_ram.u_macro.mem[word]);
    end
  end

  `undef WAVE_DISPATCH_SAME

  // EQUAL STATE AND PORTS
  // The state equality is what shows that no dispatch field is read inside
  // the batcher. The fields are compared only while disp_valid is 1, from
  // the first reset on.
  always_comb begin
    assert (state_equal);
    assert (reference.funnel_free == mutant.funnel_free);
    assert (reference.close_full == mutant.close_full);
    assert (reference.close_request == mutant.close_request);
    assert (reference.disp_valid == mutant.disp_valid);

    if (reset_seen && reference.disp_valid) begin
      assert (reference.disp_block == mutant.disp_block);
      assert (reference.disp_lane == mutant.disp_lane);
      assert (reference.disp_instance == mutant.disp_instance);
      assert (reference.disp_index == mutant.disp_index);
      assert (reference.disp_last == mutant.disp_last);
    end
  end

endmodule
