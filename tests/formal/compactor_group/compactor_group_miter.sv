// Miter of the slice against a copy whose compactor updates group_break without an accepted beat.
module compactor_group_miter
  import vrs_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [SCAN_CHAINS_SLICE-1:0]      scan_in,
  input  logic                              fetch_valid,
  input  logic [LANES_PER_BEAT*INDEX_W-1:0] fetch_index,
  input  logic [LANES_PER_BEAT-1:0]         fetch_survive,
  input  logic [INSTANCE_W-1:0]             fetch_instance,
  input  logic                              fetch_first,
  input  logic                              fetch_last,
  input  logic                              disp_credit,
  input  logic [NUM_BLOCKS-1:0]             cmpl_done,
  input  logic                              prim_credit,
  input  logic [TIMEOUT_W-1:0]              cfg_timeout
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic [SCAN_CHAINS_SLICE-1:0] scan_out;
    logic                         fetch_credit;
    logic                         disp_valid;
    logic [BLOCK_W-1:0]           disp_block;
    logic [LANE_W-1:0]            disp_lane;
    logic [INSTANCE_W-1:0]        disp_instance;
    logic [INDEX_W-1:0]           disp_index;
    logic                         disp_last;
    logic                         prim_valid;
    logic [3*SLOT_W-1:0]          prim_slot;
    logic                         prim_last;
    logic                         prim_null;
    logic [3:0]                   evt_lookups;
    logic [2:0]                   evt_misses;
    logic                         evt_wave;
    logic                         evt_triangle;
    logic                         evt_null;
    logic [BLOCK_W:0]             evt_error;
  } outputs_t;

  outputs_t reference;
  outputs_t mutant;

  vrs_slice u_reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (reference.scan_out),
    .fetch_valid    (fetch_valid),
    .fetch_index    (fetch_index),
    .fetch_survive  (fetch_survive),
    .fetch_instance (fetch_instance),
    .fetch_first    (fetch_first),
    .fetch_last     (fetch_last),
    .fetch_credit   (reference.fetch_credit),
    .disp_valid     (reference.disp_valid),
    .disp_block     (reference.disp_block),
    .disp_lane      (reference.disp_lane),
    .disp_instance  (reference.disp_instance),
    .disp_index     (reference.disp_index),
    .disp_last      (reference.disp_last),
    .disp_credit    (disp_credit),
    .cmpl_done      (cmpl_done),
    .prim_valid     (reference.prim_valid),
    .prim_slot      (reference.prim_slot),
    .prim_last      (reference.prim_last),
    .prim_null      (reference.prim_null),
    .prim_credit    (prim_credit),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (reference.evt_lookups),
    .evt_misses     (reference.evt_misses),
    .evt_wave       (reference.evt_wave),
    .evt_triangle   (reference.evt_triangle),
    .evt_null       (reference.evt_null),
    .evt_error      (reference.evt_error)
  );

  vrs_slice_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (mutant.scan_out),
    .fetch_valid    (fetch_valid),
    .fetch_index    (fetch_index),
    .fetch_survive  (fetch_survive),
    .fetch_instance (fetch_instance),
    .fetch_first    (fetch_first),
    .fetch_last     (fetch_last),
    .fetch_credit   (mutant.fetch_credit),
    .disp_valid     (mutant.disp_valid),
    .disp_block     (mutant.disp_block),
    .disp_lane      (mutant.disp_lane),
    .disp_instance  (mutant.disp_instance),
    .disp_index     (mutant.disp_index),
    .disp_last      (mutant.disp_last),
    .disp_credit    (disp_credit),
    .cmpl_done      (cmpl_done),
    .prim_valid     (mutant.prim_valid),
    .prim_slot      (mutant.prim_slot),
    .prim_last      (mutant.prim_last),
    .prim_null      (mutant.prim_null),
    .prim_credit    (prim_credit),
    .cfg_timeout    (cfg_timeout),
    .evt_lookups    (mutant.evt_lookups),
    .evt_misses     (mutant.evt_misses),
    .evt_wave       (mutant.evt_wave),
    .evt_triangle   (mutant.evt_triangle),
    .evt_null       (mutant.evt_null),
    .evt_error      (mutant.evt_error)
  );

  // CLOCK PHASE
  // The clock gates are rewritten as load enables, and each step of the
  // proof is one whole cycle. Holding clk low keeps the gate latches open,
  // so each enable is the one that the next rising edge would take.
  always_comb begin
    assume (!clk);
  end

  // FUNCTIONAL MODE
  // Scan shift opens every clock gate, so the entries' payload registers
  // would load in every cycle. The mutant is a question of function, and the
  // proof holds scan_en at 0.
  always_comb begin
    assume (!scan_en);
  end

  // REGISTERS THAT MUST MATCH
  // The list of registers is made from the slice by the check itself. It
  // leaves out group_break, push_new_group and the entries' start_q bits,
  // which are bound below instead.
  `define COMPACTOR_GROUP_SAME(signal) (u_reference.signal == u_mutant.signal)

  logic registers_equal;

  assign registers_equal = 1'b1
`include "compactor_group_registers.svh"
    ;

  // MACROS
  // The register file macros are stand-ins whose read data is free. A real
  // macro's read data is a register that depends only on its contents, which
  // start equal, and on the pins of earlier cycles. The pins are asserted
  // equal in every cycle, so the read data may be assumed equal.
  `define COMPACTOR_GROUP_PINS(ram) (`COMPACTOR_GROUP_SAME(ram.read_enable) \
                                   && `COMPACTOR_GROUP_SAME(ram.read_address) \
                                   && `COMPACTOR_GROUP_SAME(ram.write_enable) \
                                   && `COMPACTOR_GROUP_SAME(ram.write_address) \
                                   && `COMPACTOR_GROUP_SAME(ram.write_data))

  logic [5:0] ram_data_equal;
  logic [5:0] ram_pins_equal;

  assign ram_data_equal[0] = `COMPACTOR_GROUP_SAME(u_wave_batcher.u_index_ram.read_data);
  assign ram_data_equal[1] = `COMPACTOR_GROUP_SAME(u_prim_queue.u_prim_ram.read_data);
  assign ram_data_equal[2] = `COMPACTOR_GROUP_SAME(g_bank[0].u_tag_bank.u_tag_ram.read_data);
  assign ram_data_equal[3] = `COMPACTOR_GROUP_SAME(g_bank[1].u_tag_bank.u_tag_ram.read_data);
  assign ram_data_equal[4] = `COMPACTOR_GROUP_SAME(g_bank[2].u_tag_bank.u_tag_ram.read_data);
  assign ram_data_equal[5] = `COMPACTOR_GROUP_SAME(g_bank[3].u_tag_bank.u_tag_ram.read_data);

  assign ram_pins_equal[0] = `COMPACTOR_GROUP_PINS(u_wave_batcher.u_index_ram);
  assign ram_pins_equal[1] = `COMPACTOR_GROUP_PINS(u_prim_queue.u_prim_ram);
  assign ram_pins_equal[2] = `COMPACTOR_GROUP_PINS(g_bank[0].u_tag_bank.u_tag_ram);
  assign ram_pins_equal[3] = `COMPACTOR_GROUP_PINS(g_bank[1].u_tag_bank.u_tag_ram);
  assign ram_pins_equal[4] = `COMPACTOR_GROUP_PINS(g_bank[2].u_tag_bank.u_tag_ram);
  assign ram_pins_equal[5] = `COMPACTOR_GROUP_PINS(g_bank[3].u_tag_bank.u_tag_ram);

  `undef COMPACTOR_GROUP_PINS

  always_comb begin
    assume (&ram_data_equal);
    assert (&ram_pins_equal);
  end

  // REFERENCE VIEW
  logic                  reference_break;
  logic                  mutant_break;
  logic                  push_valid;
  logic                  head_valid;
  logic                  head_drop;
  logic                  head_new_instance;
  logic                  fresh;
  logic [WINDOW-1:0]     start_equal;
  logic [WINDOW-1:0]     entry_free;

  assign reference_break   = u_reference.u_compactor.group_break;
  assign mutant_break      = u_mutant.u_compactor.group_break;
  assign push_valid        = u_reference.u_compactor.push_valid;
  assign head_valid        = u_reference.u_input.head_valid;
  assign head_drop         = u_reference.input_survive == '0 && !u_reference.input_first && !u_reference.input_last;
  assign head_new_instance = u_reference.input_instance != u_reference.u_compactor.last_instance;

  for (genvar e = 0; e < WINDOW; e++) begin : g_entry
    assign start_equal[e] = `COMPACTOR_GROUP_SAME(u_steer.g_entry[e].start_q);
    assign entry_free[e]  = u_reference.u_steer.entry_state[e] == 2'd0;
  end

  // START IN RESET
  // Both copies power up in one state, with the slice's reset register low.
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!u_reference.slice_rst_n);
      assume (registers_equal);
      assume (`COMPACTOR_GROUP_SAME(u_compactor.group_break));
      assume (`COMPACTOR_GROUP_SAME(u_compactor.push_new_group));
      assume (&start_equal);
    end
  end

  // No beat has entered the window since the last reset cycle.
  always_ff @(posedge clk) begin
    if (!u_reference.slice_rst_n) begin
      fresh <= 1'b1;
    end else if (u_reference.u_steer.push_fire) begin
      fresh <= 1'b0;
    end
  end

  // STATE RELATION
  // The copies differ only in group_break, in push_new_group and in the
  // start bit of an entry that is free or at the window's head, where the
  // assembler never reads it. group_break differs while a dropped beat of
  // a new instance waits at a full window, and after a reset until the
  // first pushed beat, whose group start then differs in that empty window.
  // The other registers are equal in every cycle, the first included, where
  // this holds by the assumption above. Stated without a condition, the
  // equalities reach the solver as plain facts of the induction step, which
  // then ends in minutes; under the first-cycle condition it gave no answer.
  always_comb begin
    assert (registers_equal);
  end

  always_comb begin
    if (!initial_cycle) begin
      assert (reference_break == mutant_break
           || (!reference_break && mutant_break && head_valid && head_drop && head_new_instance)
           || (reference_break && !mutant_break && !push_valid && fresh));

      assert (`COMPACTOR_GROUP_SAME(u_compactor.push_new_group)
           || !push_valid
           || (u_reference.u_compactor.push_new_group && fresh));

      assert (!reference_break || !push_valid);

      if (!head_valid) begin
        assert (reference_break ? head_drop || fresh : !(head_drop && head_new_instance));
      end

      if (fresh) begin
        assert (u_reference.u_steer.count == '0);
        assert (u_reference.u_steer.head == '0);
        assert (u_reference.u_steer.tail == '0);
        assert (!u_reference.u_steer.epoch_used);
        assert (&entry_free);
      end
    end
  end

  for (genvar e = 0; e < WINDOW; e++) begin : g_start
    always_comb begin
      if (!initial_cycle) begin
        assert (start_equal[e] || entry_free[e] || u_reference.u_steer.head == WINDOW_ID_W'(e));
      end
    end
  end

  // PORTS
  // With the state related as above every output matches in every cycle,
  // which covers the valid-qualified fields too.
  always_comb begin
    assert (reference == mutant);
  end

  `undef COMPACTOR_GROUP_SAME

endmodule
