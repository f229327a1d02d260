// Window and assembler of the final slice with the S3 lookup rules asserted.
module fill_bypass_steer
  import vrs_pkg::*;
#(
  parameter int STAGE = 2                               // 0 window order, 1 epoch order, 2 S3 lookups
) (
  input logic                                   any_rst_n,
  input logic                                   any_push_valid,
  input logic [3:0]                             any_push_count,
  input logic [LANES_PER_BEAT-1:0][INDEX_W-1:0] any_push_index,
  input logic [INSTANCE_W-1:0]                  any_push_instance,
  input logic                                   any_push_last,
  input logic                                   any_push_new_group,
  input logic                                   any_push_new_epoch,
  input logic                                   any_advance,
  input logic [NUM_BANKS-1:0][SLOT_W-1:0]       any_result_slot,
  input logic                                   any_tri_ready
);

  // CLOCK
  logic clk;

  fill_bypass_clock u_clock (
    .clk (clk)
  );

  // INPUTS
  // Every input is free but taken at the rising edge, as the registers of the
  // neighbouring stages would drive it. The core reset is low in the first
  // cycle and free after it.
  logic                                   rst_n = 1'b0;
  logic                                   push_valid;
  logic [3:0]                             push_count;
  logic [LANES_PER_BEAT-1:0][INDEX_W-1:0] push_index;
  logic [INSTANCE_W-1:0]                  push_instance;
  logic                                   push_last;
  logic                                   push_new_group;
  logic                                   push_new_epoch;
  logic                                   advance;
  logic [NUM_BANKS-1:0][SLOT_W-1:0]       result_slot;
  logic                                   tri_ready;

  always_ff @(posedge clk) begin
    rst_n          <= any_rst_n;
    push_valid     <= any_push_valid;
    push_count     <= any_push_count;
    push_index     <= any_push_index;
    push_instance  <= any_push_instance;
    push_last      <= any_push_last;
    push_new_group <= any_push_new_group;
    push_new_epoch <= any_push_new_epoch;
    advance        <= any_advance;
    result_slot    <= any_result_slot;
    tri_ready      <= any_tri_ready;
  end

  // The checks start in the second cycle, which follows the reset of the first.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always @(posedge clk) begin
    assert (checking || !rst_n);
  end

  // A beat never carries more lookups than lanes (task compactor).
  always @(posedge clk) begin
    if (checking) begin
      assume (!push_valid || push_count <= 4'(LANES_PER_BEAT));
    end
  end

  // DESIGN
  logic                                   push_ready;
  logic [3:0]                             lookups_pushed;
  logic [NUM_BANKS-1:0]                   read_enable;
  logic [NUM_BANKS-1:0][SET_W-1:0]        read_set;
  logic [NUM_BANKS-1:0]                   lookup_valid;
  logic [2:0]                             lookup_count;
  logic [EPOCH_W-1:0]                     lookup_epoch;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]      lookup_index;
  logic [NUM_BANKS-1:0][INSTANCE_W-1:0]   lookup_instance;
  logic [NUM_BLOCKS-1:0]                  window_ref;
  logic [2:0]                             head_occupied;
  logic [2:0]                             head_done;
  logic [2:0]                             head_marker;
  logic [2:1]                             head_start;
  logic [2:0]                             head_last;
  logic [2:0][SLOT_W-1:0]                 head_slot;
  logic [1:0]                             pop_count;
  logic                                   tri_valid;
  logic [3*SLOT_W-1:0]                    tri_slot;
  logic                                   tri_last;
  logic                                   tri_null;
  logic                                   draw_end;
  logic                                   discard;

  vrs_steer u_steer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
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

  // LOOKUP RULES
  for (genvar k = 0; k < NUM_BANKS && STAGE == 2; k++) begin : g_rules
    fill_bypass_lookup_rules #(
      .ASSUME (1'b0)
    ) u_rules (
      .clk             (clk),
      .checking        (checking),
      .rst_n           (rst_n),
      .advance         (advance),
      .lookup_valid    (lookup_valid[k]),
      .lookup_index    (lookup_index[k][INDEX_W-1:BANK_W]),
      .lookup_instance (lookup_instance[k])
    );
  end

  // WINDOW VIEW
  localparam logic [1:0] STATE_FREE   = 2'd0;
  localparam logic [1:0] STATE_ISSUED = 2'd2;
  localparam logic [1:0] STATE_DONE   = 2'd3;

  logic [WINDOW-1:0][1:0]            entry_state;
  logic [WINDOW-1:0][INDEX_W-1:0]    entry_index;
  logic [WINDOW-1:0][INSTANCE_W-1:0] entry_instance;
  logic [WINDOW-1:0][EPOCH_W-1:0]    entry_epoch;
  logic [WINDOW-1:0]                 entry_marker;
  logic [WINDOW_ID_W-1:0]            head;
  logic [WINDOW_ID_W-1:0]            tail;
  logic [WINDOW_ID_W-1:0]            count;
  logic [EPOCH_W-1:0]                head_epoch;
  logic [EPOCH_W-1:0]                epoch_count;

  assign entry_state    = u_steer.entry_state;
  assign entry_index    = u_steer.entry_index;
  assign entry_instance = u_steer.entry_instance;
  assign entry_epoch    = u_steer.entry_epoch;
  assign entry_marker   = u_steer.entry_marker;
  assign head           = u_steer.head;
  assign tail           = u_steer.tail;
  assign count          = u_steer.count;
  assign head_epoch     = u_steer.head_epoch;
  assign epoch_count    = u_steer.epoch_count;

  // Distance from the head in window order, and epoch relative to the head's.
  logic [WINDOW-1:0][WINDOW_ID_W-1:0] distance;
  logic [WINDOW-1:0]                  occupied;
  logic [WINDOW-1:0][EPOCH_W-1:0]     epoch_rank;
  logic [EPOCH_W-1:0]                 count_rank;
  logic [WINDOW_ID_W:0]               tail_sum;

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      distance[e]   = WINDOW_ID_W'((WINDOW_ID_W+1)'(WINDOW_ID_W'(e) >= head ? e : e + WINDOW) - {1'b0, head});
      occupied[e]   = entry_state[e] != STATE_FREE;
      epoch_rank[e] = entry_epoch[e] - head_epoch;
    end
  end

  assign count_rank = epoch_count - head_epoch;
  assign tail_sum   = {1'b0, head} + {1'b0, count};

  // INVARIANTS
  // The stages are proved in order, each by its own task, and a later stage
  // assumes the earlier ones.
  logic [2*WINDOW+2:0]              window_ok;
  logic [2*WINDOW-1:0]              epoch_ok;
  logic [NUM_BANKS:0]               lookup_ok;
  logic [NUM_BANKS-1:0][WINDOW-1:0] holder;

  always_comb begin
    window_ok[0] = head < WINDOW_ID_W'(WINDOW);
    window_ok[1] = count <= WINDOW_ID_W'(WINDOW);
    window_ok[2] = tail == WINDOW_ID_W'(tail_sum >= (WINDOW_ID_W+1)'(WINDOW) ? tail_sum - (WINDOW_ID_W+1)'(WINDOW) : tail_sum);
    for (int e = 0; e < WINDOW; e++) begin
      window_ok[3+2*e] = occupied[e] == (distance[e] < count);
      window_ok[4+2*e] = !(occupied[e] && entry_marker[e]) || entry_state[e] == STATE_DONE;
    end
  end

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      epoch_ok[2*e]   = !(occupied[e] && count != '0) || epoch_rank[e] <= count_rank;
      epoch_ok[2*e+1] = !(occupied[e] && occupied[(e + 1) % WINDOW] && distance[(e + 1) % WINDOW] != '0)
                     || epoch_rank[e] <= epoch_rank[(e + 1) % WINDOW];
    end
  end

  // Each S3 lookup is the ISSUED entry of its bank, with the same key and
  // epoch, and that epoch is the head's.
  always_comb begin
    for (int k = 0; k < NUM_BANKS; k++) begin
      for (int e = 0; e < WINDOW; e++) begin
        holder[k][e] = entry_state[e] == STATE_ISSUED
                    && entry_index[e] == lookup_index[k]
                    && entry_index[e][BANK_W-1:0] == BANK_W'(k)
                    && entry_instance[e] == lookup_instance[k]
                    && entry_epoch[e] == lookup_epoch;
      end
      lookup_ok[k] = !lookup_valid[k] || holder[k] != '0;
    end
    lookup_ok[NUM_BANKS] = lookup_valid == '0 || (count != '0 && head_epoch == lookup_epoch);
  end

  always @(posedge clk) begin
    if (checking) begin
      for (int i = 0; i < 2*WINDOW+3; i++) begin
        if (STAGE == 0) begin
          assert (window_ok[i]);
        end else begin
          assume (window_ok[i]);
        end
      end

      for (int i = 0; i < 2*WINDOW; i++) begin
        if (STAGE == 1) begin
          assert (epoch_ok[i]);
        end else if (STAGE > 1) begin
          assume (epoch_ok[i]);
        end
      end

      for (int i = 0; i < NUM_BANKS+1; i++) begin
        if (STAGE == 2) begin
          assert (lookup_ok[i]);
        end
      end
    end
  end

endmodule
