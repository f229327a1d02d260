// Index compactor that keeps the surviving lanes of a beat in lane order.
module vrs_compactor
  import vrs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   in_valid,
  output logic                                   in_ready,
  input  logic [LANES_PER_BEAT*INDEX_W-1:0]      in_index,
  input  logic [LANES_PER_BEAT-1:0]              in_survive,
  input  logic [INSTANCE_W-1:0]                  in_instance,
  input  logic                                   in_first,
  input  logic                                   in_last,

  output logic                                   push_valid,
  input  logic                                   push_ready,
  output logic [3:0]                             push_count,
  output logic [LANES_PER_BEAT-1:0][INDEX_W-1:0] push_index,
  output logic [INSTANCE_W-1:0]                  push_instance,
  output logic                                   push_first,
  output logic                                   push_last,
  output logic                                   push_new_group,
  output logic                                   push_new_epoch
);

  localparam int LANES = LANES_PER_BEAT;
  localparam int COUNT_W = $clog2(LANES);

  logic                  accept;
  logic                  drop;
  logic                  load;
  logic [3:0]            survivors;
  logic                  new_group;

  logic [INSTANCE_W-1:0] last_instance;
  logic                  group_break;

  // SURVIVOR COUNT
  always_comb begin
    survivors = '0;
    for (int i = 0; i < LANES; i++) begin
      survivors = survivors + 4'(in_survive[i]);
    end
  end

  assign in_ready = !push_valid || push_ready;
  assign accept   = in_valid && in_ready;
  assign drop     = survivors == '0 && !in_first && !in_last;
  assign load     = accept && !drop;

  // COMPACTION
  // Entry j takes the surviving lane with j survivors below it. The selects
  // are one-hot, so each entry is a plain AND-OR of the lanes at or above it.
  logic [LANES-1:0][COUNT_W-1:0] kept_below;
  logic [LANES-1:0][INDEX_W-1:0] compact_index;

  always_comb begin
    logic [COUNT_W-1:0] kept;

    kept = '0;
    for (int i = 0; i < LANES; i++) begin
      kept_below[i] = kept;
      kept = kept + COUNT_W'(in_survive[i]);
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_entry
    logic [INDEX_W-1:0] entry;

    always_comb begin
      entry = '0;
      for (int i = j; i < LANES; i++) begin
        if (in_survive[i] && kept_below[i] == COUNT_W'(j)) begin
          entry = entry | in_index[i*INDEX_W +: INDEX_W];
        end
      end
    end

    assign compact_index[j] = entry;
  end

  // GROUP START
  // A beat dropped here can still change the instance, so the break is kept
  // for the next beat that is pushed. The first beat after reset always starts
  // a group.
  assign new_group = in_first || in_instance != last_instance || group_break;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_instance <= '0;
      group_break   <= 1'b1;
    end else if (accept) begin
      last_instance <= in_instance;
      group_break   <= drop && new_group;
    end
  end

  // PUSH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else if (in_ready) begin
      push_valid <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      push_count     <= survivors;
      push_index     <= compact_index;
      push_instance  <= in_instance;
      push_first     <= in_first;
      push_last      <= in_last;
      push_new_group <= new_group;
    end
  end

  // Every instance change starts a group in this revision, so each group is an epoch.
  assign push_new_epoch = push_new_group;

endmodule
