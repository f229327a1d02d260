// Index window that steers the oldest pending lookup of each bank into S3.
module vrs_steer
  import vrs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   push_valid,
  output logic                                   push_ready,
  input  logic [3:0]                             push_count,
  input  logic [LANES_PER_BEAT-1:0][INDEX_W-1:0] push_index,
  input  logic [INSTANCE_W-1:0]                  push_instance,
  input  logic                                   push_last,
  input  logic                                   push_new_group,
  input  logic                                   push_new_epoch,
  output logic [3:0]                             lookups_pushed,

  output logic [NUM_BANKS-1:0]                   read_enable,
  output logic [NUM_BANKS-1:0][SET_W-1:0]        read_set,

  input  logic                                   advance,
  output logic [NUM_BANKS-1:0]                   lookup_valid,
  output logic [2:0]                             lookup_count,
  output logic [EPOCH_W-1:0]                     lookup_epoch,
  output logic [NUM_BANKS-1:0][INDEX_W-1:0]      lookup_index,
  output logic [NUM_BANKS-1:0][INSTANCE_W-1:0]   lookup_instance,
  input  logic [NUM_BANKS-1:0][SLOT_W-1:0]       result_slot,

  output logic [NUM_BLOCKS-1:0]                  window_ref,

  output logic [2:0]                             head_occupied,
  output logic [2:0]                             head_done,
  output logic [2:0]                             head_marker,
  output logic [2:1]                             head_start,
  output logic [2:0]                             head_last,
  output logic [2:0][SLOT_W-1:0]                 head_slot,
  input  logic [1:0]                             pop_count
);

  localparam logic [1:0] STATE_FREE    = 2'd0;
  localparam logic [1:0] STATE_PENDING = 2'd1;
  localparam logic [1:0] STATE_ISSUED  = 2'd2;
  localparam logic [1:0] STATE_DONE    = 2'd3;

  // An entry is ISSUED exactly while its lookup sits in S3, so the S3
  // registers need no entry number: the next advancing edge writes the result
  // to every ISSUED entry and to the pending duplicates of the same index.

  // WINDOW
  logic [WINDOW-1:0][1:0]            entry_state;
  logic [WINDOW-1:0]                 entry_marker;
  logic [WINDOW-1:0]                 entry_start;
  logic [WINDOW-1:0]                 entry_last;
  logic [WINDOW-1:0][EPOCH_W-1:0]    entry_epoch;
  logic [WINDOW-1:0][INDEX_W-1:0]    entry_index;
  logic [WINDOW-1:0][INSTANCE_W-1:0] entry_instance;
  logic [WINDOW-1:0][SLOT_W-1:0]     entry_slot;

  logic [WINDOW_ID_W-1:0]            head;
  logic [WINDOW_ID_W-1:0]            tail;
  logic [WINDOW_ID_W-1:0]            count;
  logic [WINDOW-1:0]                 head_onehot;
  logic [WINDOW-1:0]                 tail_onehot;
  logic [WINDOW-1:0]                 after_head;
  logic [WINDOW-1:0]                 occupied;
  logic [WINDOW-1:0]                 pending;
  logic [WINDOW-1:0]                 done;
  logic [EPOCH_W-1:0]                head_epoch;
  logic [WINDOW-1:0][BANK_W-1:0]     entry_bank;
  logic [WINDOW-1:0][BLOCK_W-1:0]    entry_block;

  for (genvar e = 0; e < WINDOW; e++) begin : g_fields
    assign entry_bank[e]  = entry_index[e][BANK_W-1:0];
    assign entry_block[e] = entry_slot[e][LANE_W +: BLOCK_W];
  end

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      head_onehot[e] = head == WINDOW_ID_W'(e);
      tail_onehot[e] = tail == WINDOW_ID_W'(e);
      after_head[e]  = WINDOW_ID_W'(e) >= head;
      occupied[e]    = entry_state[e] != STATE_FREE;
      pending[e]     = entry_state[e] == STATE_PENDING;
      done[e]        = entry_state[e] == STATE_DONE;
    end
  end

  always_comb begin
    head_epoch = '0;
    for (int e = 0; e < WINDOW; e++) begin
      head_epoch |= entry_epoch[e] & {EPOCH_W{head_onehot[e]}};
    end
  end

  // PUSH
  // Epoch numbers advance only past an epoch that holds a lookup, so S3 sees
  // consecutive numbers. A push that would give the window a fifth live epoch
  // waits, because two bits cannot tell it from the head's epoch.
  logic [EPOCH_W-1:0]        epoch_count;
  logic                      epoch_used;
  logic                      epoch_step;
  logic [EPOCH_W-1:0]        push_epoch;
  logic                      epoch_alias;
  logic                      push_marker;
  logic [3:0]                push_entries;
  logic [3:0]                free_entries;
  logic                      push_fire;
  logic [LANES_PER_BEAT-1:0] lane_used;
  logic [LANES_PER_BEAT-1:0] lane_final;

  assign push_marker  = push_count == '0;
  assign push_entries = push_marker ? 4'd1 : push_count;
  assign free_entries = 4'(WINDOW) - 4'(count);
  assign epoch_step   = push_new_epoch && epoch_used;
  assign push_epoch   = epoch_count + EPOCH_W'(epoch_step);
  assign epoch_alias  = epoch_step && count != '0 && push_epoch == head_epoch;
  assign push_ready   = push_entries <= free_entries && !epoch_alias;
  assign push_fire    = push_valid && push_ready;

  assign lookups_pushed = push_fire ? push_count : 4'd0;

  always_comb begin
    for (int j = 0; j < LANES_PER_BEAT; j++) begin
      lane_used[j]  = 4'(j) < push_entries;
      lane_final[j] = 4'(j) == push_entries - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= '0;
      epoch_used  <= 1'b0;
    end else if (push_fire) begin
      epoch_count <= push_epoch;
      epoch_used  <= (epoch_used && !epoch_step) || !push_marker;
    end
  end

  // ENTRY WRITE SELECT
  logic [WINDOW-1:0][LANES_PER_BEAT-1:0] write_lane;
  logic [WINDOW-1:0]                     write_entry;

  for (genvar e = 0; e < WINDOW; e++) begin : g_write_select
    for (genvar j = 0; j < LANES_PER_BEAT; j++) begin : g_lane
      assign write_lane[e][j] = tail_onehot[(e - j + WINDOW) % WINDOW] && lane_used[j];
    end

    assign write_entry[e] = push_fire && write_lane[e] != '0;
  end

  // DUPLICATE MERGE
  // A pending entry whose index is in S3 in its own epoch takes that lookup's
  // result and is never picked itself. Same index means same bank, so only
  // the lookup of the entry's own bank is compared.
  logic [WINDOW-1:0] follower;

  for (genvar e = 0; e < WINDOW; e++) begin : g_merge
    logic [INDEX_W-1:0] bank_lookup;

    assign bank_lookup = lookup_index[entry_bank[e]];

    assign follower[e] = pending[e]
                      && entry_epoch[e] == lookup_epoch
                      && lookup_valid[entry_bank[e]]
                      && entry_index[e] == bank_lookup;
  end

  // PICK
  function automatic logic [WINDOW-1:0] lowest_one(input logic [WINDOW-1:0] bits);
    logic found;
    lowest_one = '0;
    found      = 1'b0;
    for (int e = 0; e < WINDOW; e++) begin
      lowest_one[e] = bits[e] && !found;
      found         = found || bits[e];
    end
  endfunction

  logic [WINDOW-1:0]                 candidate;
  logic [NUM_BANKS-1:0][WINDOW-1:0]  pick;
  logic [NUM_BANKS-1:0]              pick_valid;
  logic [WINDOW-1:0]                 picked;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      candidate[e] = pending[e] && entry_epoch[e] == head_epoch && !follower[e];
    end
  end

  for (genvar k = 0; k < NUM_BANKS; k++) begin : g_pick
    logic [WINDOW-1:0]     request;
    logic [WINDOW-1:0]     upper;
    logic [SET_W-1:0]      set;
    logic [INDEX_W-1:0]    picked_index;
    logic [INSTANCE_W-1:0] picked_instance;
    logic                  lookup_clk;

    always_comb begin
      for (int e = 0; e < WINDOW; e++) begin
        request[e] = candidate[e] && entry_bank[e] == BANK_W'(k);
      end
    end

    assign upper         = request & after_head;
    assign pick[k]       = upper != '0 ? lowest_one(upper) : lowest_one(request);
    assign pick_valid[k] = request != '0;

    always_comb begin
      picked_index    = '0;
      picked_instance = '0;
      for (int e = 0; e < WINDOW; e++) begin
        picked_index    |= entry_index[e] & {INDEX_W{pick[k][e]}};
        picked_instance |= entry_instance[e] & {INSTANCE_W{pick[k][e]}};
      end
    end

    assign set            = picked_index[BANK_W +: SET_W];
    assign read_enable[k] = advance && pick_valid[k];
    assign read_set[k]    = set;

    // S3 LOOKUP REGISTER
    vrs_clock_gate u_lookup_gate (
      .clk       (clk),
      .enable    (read_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (lookup_clk)
    );

    logic [INDEX_W-1:0]    index_q;
    logic [INSTANCE_W-1:0] instance_q;

    always_ff @(posedge lookup_clk) begin
      index_q    <= picked_index;
      instance_q <= picked_instance;
    end

    assign lookup_index[k]    = index_q;
    assign lookup_instance[k] = instance_q;
  end

  always_comb begin
    picked = '0;
    for (int k = 0; k < NUM_BANKS; k++) begin
      picked |= pick[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_count <= '0;
      lookup_epoch <= '0;
    end else if (advance) begin
      lookup_valid <= pick_valid;
      lookup_count <= 3'(pick_valid[0]) + 3'(pick_valid[1]) + 3'(pick_valid[2]) + 3'(pick_valid[3]);
      lookup_epoch <= head_epoch;
    end
  end

  // POP
  logic [WINDOW-1:0] pop_entry;

  for (genvar e = 0; e < WINDOW; e++) begin : g_pop
    assign pop_entry[e] = (pop_count > 2'd0 && head_onehot[e])
                       || (pop_count > 2'd1 && head_onehot[(e - 1 + WINDOW) % WINDOW])
                       || (pop_count > 2'd2 && head_onehot[(e - 2 + WINDOW) % WINDOW]);
  end

  // ENTRY UPDATE
  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    logic                  payload_clk;
    logic                  result_write;
    logic [INDEX_W-1:0]    pushed_index;

    assign result_write = advance && (entry_state[e] == STATE_ISSUED || follower[e]);

    always_comb begin
      pushed_index = '0;
      for (int j = 0; j < LANES_PER_BEAT; j++) begin
        pushed_index |= push_index[j] & {INDEX_W{write_lane[e][j]}};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[e] <= STATE_FREE;
      end else if (pop_entry[e]) begin
        entry_state[e] <= STATE_FREE;
      end else if (write_entry[e]) begin
        entry_state[e] <= push_marker ? STATE_DONE : STATE_PENDING;
      end else if (advance && picked[e]) begin
        entry_state[e] <= STATE_ISSUED;
      end else if (result_write) begin
        entry_state[e] <= STATE_DONE;
      end
    end

    always_ff @(posedge clk) begin
      if (result_write) begin
        entry_slot[e] <= result_slot[entry_bank[e]];
      end
    end

    vrs_clock_gate u_payload_gate (
      .clk       (clk),
      .enable    (write_entry[e]),
      .scan_en   (scan_en),
      .gated_clk (payload_clk)
    );

    logic [INDEX_W-1:0]    index_q;
    logic [INSTANCE_W-1:0] instance_q;
    logic [EPOCH_W-1:0]    epoch_q;
    logic                  marker_q;
    logic                  start_q;
    logic                  last_q;

    always_ff @(posedge payload_clk) begin
      index_q    <= pushed_index;
      instance_q <= push_instance;
      epoch_q    <= push_epoch;
      marker_q   <= push_marker;
      start_q    <= write_lane[e][0] && push_new_group;
      last_q     <= (write_lane[e] & lane_final) != '0 && push_last;
    end

    assign entry_index[e]    = index_q;
    assign entry_instance[e] = instance_q;
    assign entry_epoch[e]    = epoch_q;
    assign entry_marker[e]   = marker_q;
    assign entry_start[e]    = start_q;
    assign entry_last[e]     = last_q;
  end

  // POINTERS
  localparam logic [WINDOW_ID_W:0] WRAP = (WINDOW_ID_W+1)'(WINDOW);

  logic [WINDOW_ID_W:0]   head_sum;
  logic [WINDOW_ID_W:0]   tail_sum;
  logic [WINDOW_ID_W-1:0] head_next;
  logic [WINDOW_ID_W-1:0] tail_next;

  assign head_sum  = {1'b0, head} + (WINDOW_ID_W+1)'(pop_count);
  assign tail_sum  = {1'b0, tail} + (WINDOW_ID_W+1)'(push_entries);
  assign head_next = WINDOW_ID_W'(head_sum >= WRAP ? head_sum - WRAP : head_sum);
  assign tail_next = WINDOW_ID_W'(tail_sum >= WRAP ? tail_sum - WRAP : tail_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head_next;
      count <= count + (push_fire ? push_entries : 4'd0) - 4'(pop_count);

      if (push_fire) begin
        tail <= tail_next;
      end
    end
  end

  // BLOCK REFERENCES
  always_comb begin
    window_ref = '0;
    for (int e = 0; e < WINDOW; e++) begin
      for (int b = 0; b < NUM_BLOCKS; b++) begin
        window_ref[b] = window_ref[b]
                     || (done[e] && !entry_marker[e] && entry_block[e] == BLOCK_W'(b));
      end
    end
  end

  // HEAD VIEW
  for (genvar p = 0; p < 3; p++) begin : g_head
    logic [WINDOW-1:0] at;

    for (genvar e = 0; e < WINDOW; e++) begin : g_at
      assign at[e] = head_onehot[(e - p + WINDOW) % WINDOW];
    end

    always_comb begin
      head_occupied[p] = (at & occupied) != '0;
      head_done[p]     = (at & done) != '0;
      head_marker[p]   = (at & occupied & entry_marker) != '0;
      head_last[p]     = (at & occupied & entry_last) != '0;
      head_slot[p]     = '0;
      for (int e = 0; e < WINDOW; e++) begin
        head_slot[p] |= entry_slot[e] & {SLOT_W{at[e] && done[e]}};
      end
    end

    if (p > 0) begin : g_start
      assign head_start[p] = (at & occupied & entry_start) != '0;
    end
  end

endmodule
