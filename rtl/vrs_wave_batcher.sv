// Wave batcher that queues misses, closes waves and dispatches their lanes.
module vrs_wave_batcher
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
  output logic [3:0]                           funnel_free,
  output logic                                 close_full,

  input  logic                                 open_active,
  input  logic                                 open_start,
  output logic                                 close_request,

  output logic                                 disp_valid,
  output logic [BLOCK_W-1:0]                   disp_block,
  output logic [LANE_W-1:0]                    disp_lane,
  output logic [INSTANCE_W-1:0]                disp_instance,
  output logic [INDEX_W-1:0]                   disp_index,
  output logic                                 disp_last,
  input  logic                                 disp_credit
);

  localparam int FUNNEL_DEPTH = 8;
  localparam int FUNNEL_PTR_W = $clog2(FUNNEL_DEPTH);
  localparam int CLOSE_DEPTH = 4;
  localparam int CLOSE_PTR_W = $clog2(CLOSE_DEPTH);
  localparam int QUEUE_PTR_W = $clog2(INDEX_QUEUE_DEPTH);
  localparam int CREDIT_W = $clog2(DISP_CREDITS + 1);

  // The misses and the close of an S3 cycle are registered here before they
  // enter the funnel and the close FIFO, because S3 resolves them late in its
  // cycle. The free count and the full flag count that register as occupied,
  // so a stall decided on them still leaves room for everything in flight.

  // MISS AND CLOSE REGISTER
  logic [2:0]                           stage_count;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]    stage_index;
  logic [NUM_BANKS-1:0][INSTANCE_W-1:0] stage_instance;
  logic                                 stage_close;
  logic [BLOCK_W-1:0]                   stage_block;
  logic [LANE_W:0]                      stage_lanes;

  always_ff @(posedge clk) begin
    stage_index    <= miss_index;
    stage_instance <= miss_instance;
    stage_block    <= close_block;
    stage_lanes    <= close_lanes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_close <= 1'b0;
    end else begin
      stage_count <= miss_count;
      stage_close <= close_valid;
    end
  end

  // FUNNEL
  logic [FUNNEL_DEPTH-1:0][INDEX_W-1:0]    funnel_index;
  logic [FUNNEL_DEPTH-1:0][INSTANCE_W-1:0] funnel_instance;
  logic [FUNNEL_PTR_W-1:0]                 funnel_head;
  logic [FUNNEL_PTR_W-1:0]                 funnel_tail;
  logic [FUNNEL_PTR_W:0]                   funnel_count;
  logic [FUNNEL_PTR_W:0]                   funnel_count_next;
  logic                                    funnel_pop;

  for (genvar e = 0; e < FUNNEL_DEPTH; e++) begin : g_funnel
    logic [FUNNEL_PTR_W-1:0] offset;

    assign offset = FUNNEL_PTR_W'(e) - funnel_tail;

    always_ff @(posedge clk) begin
      if (offset < FUNNEL_PTR_W'(stage_count)) begin
        funnel_index[e]    <= stage_index[offset[1:0]];
        funnel_instance[e] <= stage_instance[offset[1:0]];
      end
    end
  end

  assign funnel_count_next = funnel_count + (FUNNEL_PTR_W+1)'(stage_count) - (FUNNEL_PTR_W+1)'(funnel_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      funnel_head  <= '0;
      funnel_tail  <= '0;
      funnel_count <= '0;
      funnel_free  <= 4'(FUNNEL_DEPTH);
    end else begin
      funnel_tail  <= funnel_tail + FUNNEL_PTR_W'(stage_count);
      funnel_count <= funnel_count_next;
      funnel_free  <= 4'(FUNNEL_DEPTH) - 4'(funnel_count_next) - 4'(miss_count);

      if (funnel_pop) begin
        funnel_head <= funnel_head + 1'b1;
      end
    end
  end

  // INDEX QUEUE
  logic [QUEUE_PTR_W:0] queue_write_ptr;
  logic [QUEUE_PTR_W:0] queue_read_ptr;
  logic                 queue_empty;
  logic                 queue_full;
  logic                 send;
  logic [63:0]          queue_read_data;
  logic                 unused_read_bits;

  assign queue_empty = queue_write_ptr == queue_read_ptr;
  assign queue_full  = queue_write_ptr == {~queue_read_ptr[QUEUE_PTR_W], queue_read_ptr[QUEUE_PTR_W-1:0]};
  assign funnel_pop  = funnel_count != '0 && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
    end else begin
      if (funnel_pop) begin
        queue_write_ptr <= queue_write_ptr + 1'b1;
      end

      if (send) begin
        queue_read_ptr <= queue_read_ptr + 1'b1;
      end
    end
  end

  vrs_index_ram u_index_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (send),
    .read_address  (queue_read_ptr[QUEUE_PTR_W-1:0]),
    .read_data     (queue_read_data),
    .write_enable  (funnel_pop),
    .write_address (queue_write_ptr[QUEUE_PTR_W-1:0]),
    .write_data    ({(64 - INDEX_W - INSTANCE_W)'(0), funnel_instance[funnel_head], funnel_index[funnel_head]})
  );

  assign unused_read_bits = ^queue_read_data[63:INDEX_W+INSTANCE_W];

  // CLOSE FIFO
  logic [CLOSE_DEPTH-1:0][BLOCK_W-1:0] close_fifo_block;
  logic [CLOSE_DEPTH-1:0][LANE_W:0]    close_fifo_lanes;
  logic [CLOSE_PTR_W-1:0]              close_head;
  logic [CLOSE_PTR_W-1:0]              close_tail;
  logic [CLOSE_PTR_W:0]                close_count;
  logic [CLOSE_PTR_W:0]                close_count_next;
  logic                                close_pop;

  always_ff @(posedge clk) begin
    if (stage_close) begin
      close_fifo_block[close_tail] <= stage_block;
      close_fifo_lanes[close_tail] <= stage_lanes;
    end
  end

  assign close_count_next = close_count + (CLOSE_PTR_W+1)'(stage_close) - (CLOSE_PTR_W+1)'(close_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_head  <= '0;
      close_tail  <= '0;
      close_count <= '0;
      close_full  <= 1'b0;
    end else begin
      close_count <= close_count_next;
      close_full  <= close_count_next + (CLOSE_PTR_W+1)'(close_valid) >= (CLOSE_PTR_W+1)'(CLOSE_DEPTH);

      if (stage_close) begin
        close_tail <= close_tail + 1'b1;
      end

      if (close_pop) begin
        close_head <= close_head + 1'b1;
      end
    end
  end

  // DISPATCH
  // A wave starts as soon as it is closed and its first word is written. Its
  // other words are already in the funnel by then and enter the queue one a
  // cycle, so the reads never overtake them and a wave goes out without gaps
  // other than those of the credits.
  logic [CREDIT_W-1:0] credits;
  logic                credit_return_q;
  logic [LANE_W-1:0]   lane;
  logic                last_lane;

  assign last_lane = {1'b0, lane} + 1'b1 == close_fifo_lanes[close_head];
  assign send      = close_count != '0 && credits != '0 && !queue_empty;
  assign close_pop = send && last_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credits         <= CREDIT_W'(DISP_CREDITS);
      lane            <= '0;
    end else begin
      credit_return_q <= disp_credit;
      credits         <= credits - CREDIT_W'(send) + CREDIT_W'(credit_return_q);

      if (close_pop) begin
        lane <= '0;
      end else if (send) begin
        lane <= lane + 1'b1;
      end
    end
  end

  // READ REGISTER
  logic                read_valid;
  logic [BLOCK_W-1:0]  read_block;
  logic [LANE_W-1:0]   read_lane;
  logic                read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      read_block <= close_fifo_block[close_head];
      read_lane  <= lane;
      read_last  <= last_lane;
    end
  end

  // DISPATCH OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      disp_block    <= read_block;
      disp_lane     <= read_lane;
      disp_last     <= read_last;
      disp_index    <= queue_read_data[INDEX_W-1:0];
      disp_instance <= queue_read_data[INDEX_W +: INSTANCE_W];
    end
  end

  // WAVE TIMEOUT
  // A timeout of 0 wraps the count and closes the wave after 256 cycles. The
  // count stops in the cycle the open block closes, so that a request never
  // reaches the block opened behind it. The limit is a bound rather than a
  // match, so that lowering the timeout under the age of the open wave closes
  // it at once instead of after the count wraps.
  logic [TIMEOUT_W-1:0] elapsed;
  logic [TIMEOUT_W-1:0] elapsed_next;
  logic                 armed;
  logic                 counting;
  logic                 expired;

  assign counting     = open_start || (armed && open_active && !close_valid);
  assign elapsed_next = open_start ? TIMEOUT_W'(1) : elapsed + 1'b1;
  assign expired      = (cfg_timeout == '0) ? (elapsed_next == '0) : (elapsed_next >= cfg_timeout);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elapsed       <= '0;
      armed         <= 1'b0;
      close_request <= 1'b0;
    end else begin
      armed         <= counting && !expired;
      close_request <= counting && expired;

      if (counting) begin
        elapsed <= elapsed_next;
      end
    end
  end

  // S3 CONTRACT
  always @(posedge clk) begin
    if (rst_n) begin
      assert (4'(miss_count) <= funnel_free);
      assert (!(close_valid && close_full));
      assert (!close_valid || (close_lanes != '0 && close_lanes <= (LANE_W+1)'(NUM_LANES)));
    end
  end

endmodule
