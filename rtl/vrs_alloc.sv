// Slot block ring, pin-or-miss decision and lane allocation of the S3 lookups.
module vrs_alloc
  import vrs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [NUM_BANKS-1:0]                 lookup_valid,
  input  logic [2:0]                           lookup_count,
  input  logic [EPOCH_W-1:0]                   lookup_epoch,
  input  logic [NUM_BANKS-1:0][INDEX_W-1:0]    lookup_index,
  input  logic [NUM_BANKS-1:0][INSTANCE_W-1:0] lookup_instance,
  input  logic [NUM_BANKS-1:0]                 hit,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]     hit_slot,

  output logic                                 advance,
  output logic                                 tags_invalid,
  output logic                                 flush,
  output logic                                 reserve_active,
  output logic [BLOCK_W-1:0]                   reserve_block,
  output logic [NUM_BLOCKS-1:0][GEN_W-1:0]     block_gen,
  output logic [NUM_BANKS-1:0][SLOT_W-1:0]     result_slot,
  output logic [NUM_BANKS-1:0][GEN_W-1:0]      fill_gen,

  input  logic [NUM_BLOCKS-1:0]                window_ref,
  input  logic [NUM_BLOCKS-1:0]                held,
  input  logic [NUM_BLOCKS-1:0]                cmpl_done,
  output logic [NUM_BLOCKS-1:0]                complete,
  output logic [4:0]                           stray_count,
  output logic [2:0]                           allocated,

  input  logic                                 draw_end,
  input  logic                                 timeout_request,
  input  logic [3:0]                           funnel_free,
  input  logic                                 close_full,
  output logic [2:0]                           miss_count,
  output logic [NUM_BANKS-1:0][INDEX_W-1:0]    miss_index,
  output logic [NUM_BANKS-1:0][INSTANCE_W-1:0] miss_instance,
  output logic                                 close_valid,
  output logic [BLOCK_W-1:0]                   close_block,
  output logic [LANE_W:0]                      close_lanes,
  output logic                                 open_active,
  output logic                                 open_start
);

  // BLOCK STATE
  logic [NUM_BLOCKS-1:0] waiting;              // closed, completion not yet seen
  logic                  open_valid;
  logic [BLOCK_W-1:0]    open_block;           // also the ring pointer while none is open
  logic [LANE_W-1:0]     open_used;
  logic                  next_valid;
  logic [BLOCK_W-1:0]    next_block;
  logic                  close_pending;
  logic [EPOCH_W-1:0]    current_epoch;

  logic [NUM_BLOCKS-1:0] next_onehot;
  logic [NUM_BLOCKS-1:0] open_onehot;

  always_comb begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      next_onehot[b] = next_block == BLOCK_W'(b);
      open_onehot[b] = open_block == BLOCK_W'(b);
    end
  end

  // LOOP CONTROL
  // Everything in this group comes from registers, so the stall, the
  // reservation and the flush are settled before the tag RAM output arrives.
  // The reservation covers every cycle whose misses might spill into the next
  // block, including a pending close and no open block, so a hit can never
  // pin the block that the misses of the same cycle open.
  logic [NUM_BLOCKS-1:0] free;
  logic                  next_usable;
  logic                  close_wanted;
  logic                  direct;
  logic [LANE_W:0]       open_free;
  logic [LANE_W:0]       room;
  logic                  lookup_any;
  logic                  need_next;
  logic                  may_fill;
  logic                  close_hold;
  logic                  close_now;
  logic                  stall;
  logic [GEN_W-1:0]      open_gen;
  logic [GEN_W-1:0]      next_gen;

  assign free         = complete & ~window_ref & ~held;
  assign next_usable  = next_valid && (free & next_onehot) != '0;
  assign close_wanted = close_pending || timeout_request;
  assign direct       = open_valid && !close_wanted;
  assign open_free    = (LANE_W+1)'(NUM_LANES) - (LANE_W+1)'(open_used);
  assign room         = direct ? open_free : '0;
  assign lookup_any   = lookup_count != '0;
  assign need_next    = (LANE_W+1)'(lookup_count) > room;
  assign may_fill     = direct && lookup_any && (LANE_W+1)'(lookup_count) >= open_free;
  assign close_hold   = close_wanted && open_valid && close_full;
  assign close_now    = close_wanted && open_valid && !close_full;

  assign stall = lookup_any && ((need_next && !next_usable)
                             || 4'(lookup_count) > funnel_free
                             || (may_fill && close_full)
                             || close_hold);

  assign advance        = !stall;
  assign reserve_active = need_next && next_usable;
  assign reserve_block  = next_block;
  assign open_gen       = block_gen[open_block];
  assign next_gen       = block_gen[next_block];

  // A block whose generation is about to wrap may be opened in this cycle, so
  // all tags flush as for a new epoch. The flush is decided before the misses
  // are known and may come a cycle early, which costs hits and nothing else.
  assign tags_invalid = lookup_any && lookup_epoch != current_epoch;
  assign flush        = advance && (tags_invalid || (reserve_active && next_gen == '1));

  // MISS CANDIDATES
  // The k-th miss of the cycle lands on a slot known from registers.
  logic [NUM_BANKS-1:0][SLOT_W-1:0] candidate_slot;
  logic [NUM_BANKS-1:0][GEN_W-1:0]  candidate_gen;

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_candidate
    logic in_open;

    assign in_open = room > (LANE_W+1)'(k);

    assign candidate_slot[k] = in_open ? {open_block, open_used + LANE_W'(k)}
                                       : {next_block, LANE_W'(k) - LANE_W'(room)};
    assign candidate_gen[k]  = in_open ? open_gen : next_gen + 1'b1;
  end

  // MISS RANK
  logic [NUM_BANKS-1:0]      miss;
  logic [NUM_BANKS-1:0][1:0] rank;
  logic [2:0]                miss_total;

  assign miss = lookup_valid & ~hit;

  assign rank[0]    = 2'd0;
  assign rank[1]    = 2'(miss[0]);
  assign rank[2]    = 2'(miss[0]) + 2'(miss[1]);
  assign rank[3]    = 2'(miss[0]) + 2'(miss[1]) + 2'(miss[2]);
  assign miss_total = 3'(miss[0]) + 3'(miss[1]) + 3'(miss[2]) + 3'(miss[3]);

  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_result
    assign result_slot[i] = miss[i] ? candidate_slot[rank[i]] : hit_slot[i];
    assign fill_gen[i]    = candidate_gen[rank[i]];
  end

  // ALLOCATION
  logic opens;
  logic fills_open;
  logic close_event;

  assign allocated   = advance ? miss_total : 3'd0;
  assign opens       = advance && (LANE_W+1)'(miss_total) > room;
  assign fills_open  = advance && direct && (LANE_W+1)'(miss_total) >= open_free;
  assign close_event = close_now || fills_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid    <= 1'b0;
      open_block    <= BLOCK_W'(NUM_BLOCKS - 1);
      open_used     <= '0;
      close_pending <= 1'b0;
      current_epoch <= '0;
    end else begin
      open_valid    <= opens || (open_valid && !close_event);
      close_pending <= draw_end || close_hold;

      if (opens) begin
        open_block <= next_block;
        open_used  <= LANE_W'(miss_total) - LANE_W'(room);
      end else begin
        open_used  <= open_used + LANE_W'(allocated);
      end

      if (advance && lookup_any) begin
        current_epoch <= lookup_epoch;
      end
    end
  end

  // GENERATIONS
  logic gen_clk;

  vrs_clock_gate u_gen_gate (
    .clk       (clk),
    .enable    (!rst_n || (advance && reserve_active)),
    .scan_en   (scan_en),
    .gated_clk (gen_clk)
  );

  always_ff @(posedge gen_clk) begin
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      if (!rst_n) begin
        block_gen[b] <= '0;
      end else if (opens && next_onehot[b]) begin
        block_gen[b] <= next_gen + 1'b1;
      end
    end
  end

  // COMPLETION
  logic [NUM_BLOCKS-1:0] accepted;
  logic [NUM_BLOCKS-1:0] stray;

  assign accepted = cmpl_done & waiting;
  assign stray    = cmpl_done & ~waiting;

  always_comb begin
    stray_count = '0;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      stray_count = stray_count + 5'(stray[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting  <= '0;
      complete <= '1;
    end else begin
      waiting  <= (waiting & ~accepted) | (open_onehot & {NUM_BLOCKS{close_event}});
      complete <= (complete | accepted) & ~(next_onehot & {NUM_BLOCKS{opens}});
    end
  end

  // NEXT BLOCK
  // The first free block after the ring pointer, from registered state. A
  // block that may be opened in this cycle is skipped, so a stale choice never
  // names the block that is already open.
  function automatic logic [NUM_BLOCKS-1:0] lowest_one(input logic [NUM_BLOCKS-1:0] bits);
    logic found;
    lowest_one = '0;
    found      = 1'b0;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      lowest_one[b] = bits[b] && !found;
      found         = found || bits[b];
    end
  endfunction

  logic [NUM_BLOCKS-1:0] choice_set;
  logic [NUM_BLOCKS-1:0] choice_upper;
  logic [NUM_BLOCKS-1:0] choice;
  logic [BLOCK_W-1:0]    choice_block;

  always_comb begin
    choice_set = free & ~(next_onehot & {NUM_BLOCKS{reserve_active}});
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      choice_upper[b] = choice_set[b] && BLOCK_W'(b) > open_block;
    end
    choice = choice_upper != '0 ? lowest_one(choice_upper) : lowest_one(choice_set);
    choice_block = '0;
    for (int b = 0; b < NUM_BLOCKS; b++) begin
      choice_block |= BLOCK_W'(b) & {BLOCK_W{choice[b]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_block <= '0;
    end else begin
      next_valid <= choice_set != '0;
      next_block <= choice_block;
    end
  end

  // WAVE BATCHER
  // Misses go out packed in bank order, and the batcher registers them with
  // the close. A full block closes with the misses that filled it. A pending
  // close takes the open block as it stands, and this cycle's misses go to
  // the next block behind it.
  always_comb begin
    miss_index    = '0;
    miss_instance = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      for (int i = 0; i < NUM_BANKS; i++) begin
        miss_index[k]    |= lookup_index[i] & {INDEX_W{miss[i] && rank[i] == 2'(k)}};
        miss_instance[k] |= lookup_instance[i] & {INSTANCE_W{miss[i] && rank[i] == 2'(k)}};
      end
    end
  end

  assign miss_count  = allocated;
  assign close_valid = close_event;
  assign close_block = open_block;
  assign close_lanes = close_now ? (LANE_W+1)'(open_used) : (LANE_W+1)'(NUM_LANES);
  assign open_active = open_valid;
  assign open_start  = opens;

endmodule
