// Miter of the final tag bank against its mutant, under the S3 lookup rules of the window.
module fill_bypass_miter
  import vrs_pkg::*;
(
  input logic                             any_rst_n,
  input logic                             any_read_enable,
  input logic [SET_W-1:0]                 any_read_set,
  input logic                             any_lookup_valid,
  input logic [INDEX_W-1:BANK_W]          any_lookup_index,
  input logic [INSTANCE_W-1:0]            any_lookup_instance,
  input logic [NUM_BLOCKS-1:0][GEN_W-1:0] any_block_gen,
  input logic                             any_tags_invalid,
  input logic                             any_reserve_active,
  input logic [BLOCK_W-1:0]               any_reserve_block,
  input logic                             any_advance,
  input logic                             any_flush,
  input logic [SLOT_W-1:0]                any_fill_slot,
  input logic [GEN_W-1:0]                 any_fill_gen,
  input logic [TAG_WORD_W-1:0]            any_read_word
);

  // CLOCK
  logic clk;

  fill_bypass_clock u_clock (
    .clk (clk)
  );

  // INPUTS
  logic                             rst_n = 1'b0;
  logic                             read_enable;
  logic [SET_W-1:0]                 read_set;
  logic                             lookup_valid;
  logic [INDEX_W-1:BANK_W]          lookup_index;
  logic [INSTANCE_W-1:0]            lookup_instance;
  logic [NUM_BLOCKS-1:0][GEN_W-1:0] block_gen;
  logic                             tags_invalid;
  logic                             reserve_active;
  logic [BLOCK_W-1:0]               reserve_block;
  logic                             advance;
  logic                             flush;
  logic [SLOT_W-1:0]                fill_slot;
  logic [GEN_W-1:0]                 fill_gen;
  logic [TAG_WORD_W-1:0]            read_word;

  always_ff @(posedge clk) begin
    rst_n           <= any_rst_n;
    read_enable     <= any_read_enable;
    read_set        <= any_read_set;
    lookup_valid    <= any_lookup_valid;
    lookup_index    <= any_lookup_index;
    lookup_instance <= any_lookup_instance;
    block_gen       <= any_block_gen;
    tags_invalid    <= any_tags_invalid;
    reserve_active  <= any_reserve_active;
    reserve_block   <= any_reserve_block;
    advance         <= any_advance;
    flush           <= any_flush;
    fill_slot       <= any_fill_slot;
    fill_gen        <= any_fill_gen;
    read_word       <= any_read_word;
  end

  // The checks start in the second cycle, which follows the reset of the first.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always @(posedge clk) begin
    assert (checking || !rst_n);
  end

  fill_bypass_lookup_rules #(
    .ASSUME (1'b1)
  ) u_rules (
    .clk             (clk),
    .checking        (checking),
    .rst_n           (rst_n),
    .advance         (advance),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_instance (lookup_instance)
  );

  // BANKS
  logic              original_hit;
  logic [SLOT_W-1:0] original_hit_slot;
  logic              mutant_hit;
  logic [SLOT_W-1:0] mutant_hit_slot;

  vrs_tag_bank u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_instance (lookup_instance),
    .block_gen       (block_gen),
    .tags_invalid    (tags_invalid),
    .reserve_active  (reserve_active),
    .reserve_block   (reserve_block),
    .hit             (original_hit),
    .hit_slot        (original_hit_slot),
    .advance         (advance),
    .flush           (flush),
    .fill_slot       (fill_slot),
    .fill_gen        (fill_gen)
  );

  vrs_tag_bank_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_instance (lookup_instance),
    .block_gen       (block_gen),
    .tags_invalid    (tags_invalid),
    .reserve_active  (reserve_active),
    .reserve_block   (reserve_block),
    .hit             (mutant_hit),
    .hit_slot        (mutant_hit_slot),
    .advance         (advance),
    .flush           (flush),
    .fill_slot       (fill_slot),
    .fill_gen        (fill_gen)
  );

  // EQUAL OUTPUTS AND MACRO PINS
  always @(posedge clk) begin
    if (checking) begin
      assert (original_hit == mutant_hit);
      assert (original_hit_slot == mutant_hit_slot);
      assert (u_original.u_tag_ram.write_enable == u_mutant.u_tag_ram.write_enable);
      if (u_original.u_tag_ram.write_enable) begin
        assert (u_original.u_tag_ram.write_address == u_mutant.u_tag_ram.write_address);
        assert (u_original.u_tag_ram.write_data == u_mutant.u_tag_ram.write_data);
      end
    end
  end

  // EQUAL REGISTERS
  // The bypass registers are compared only while their valid bit is set,
  // because they have no reset and load on every lookup.
  always @(posedge clk) begin
    if (checking) begin
      assert (u_original.tag_valid == u_mutant.tag_valid);
      assert (u_original.write_pending == u_mutant.write_pending);
      assert (u_original.recent_valid == u_mutant.recent_valid);
      assert (u_original.older_valid == u_mutant.older_valid);
      assert (!u_original.write_pending || u_original.recent_valid);
      if (u_original.recent_valid) begin
        assert (u_original.recent_set == u_mutant.recent_set);
        assert (u_original.recent_tag == u_mutant.recent_tag);
        assert (u_original.recent_instance == u_mutant.recent_instance);
        assert (u_original.recent_slot == u_mutant.recent_slot);
        assert (u_original.recent_gen == u_mutant.recent_gen);
      end
      if (u_original.older_valid) begin
        assert (u_original.older_set == u_mutant.older_set);
        assert (u_original.older_tag == u_mutant.older_tag);
        assert (u_original.older_instance == u_mutant.older_instance);
        assert (u_original.older_slot == u_mutant.older_slot);
      end
    end
  end

  // RECENT FILL NEVER AGAIN IN S3
  // This is the fact that makes the mutated compare dead: while the newer
  // bypass register is valid, the lookup in S3 carries another key.
  always @(posedge clk) begin
    if (checking && u_original.recent_valid && lookup_valid) begin
      assert ({u_original.recent_set, u_original.recent_tag, u_original.recent_instance}
              != {u_original.lookup_set, u_original.lookup_tag, lookup_instance});
    end
  end

endmodule
