// One bank of the reuse cache with its valid bits, fill bypass and lookup compare.
module vrs_tag_bank
  import vrs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             read_enable,
  input  logic [SET_W-1:0]                 read_set,

  input  logic                             lookup_valid,
  input  logic [INDEX_W-1:BANK_W]          lookup_index,
  input  logic [NUM_BLOCKS-1:0][GEN_W-1:0] block_gen,
  input  logic                             tags_invalid,
  input  logic                             reserve_active,
  input  logic [BLOCK_W-1:0]               reserve_block,
  output logic                             hit,
  output logic [SLOT_W-1:0]                hit_slot,

  input  logic                             advance,
  input  logic                             flush,
  input  logic [SLOT_W-1:0]                fill_slot,
  input  logic [GEN_W-1:0]                 fill_gen
);

  localparam int SET_LSB = BANK_W;
  localparam int KEY_LSB = BANK_W + SET_W;

  logic [SET_W-1:0] lookup_set;
  logic [TAG_W-1:0] lookup_tag;
  logic             fill;

  assign lookup_set = lookup_index[SET_LSB +: SET_W];
  assign lookup_tag = lookup_index[KEY_LSB +: TAG_W];

  // VALID BITS
  logic [NUM_SETS-1:0] tag_valid;
  logic                valid_clk;
  logic                valid_enable;

  assign valid_enable = !rst_n || flush || (advance && lookup_valid);

  vrs_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_enable),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      for (int s = 0; s < NUM_SETS; s++) begin
        tag_valid[s] <= (tag_valid[s] && !flush) || (fill && lookup_set == SET_W'(s));
      end
    end
  end

  // FILL BYPASS
  // The recent fill is written to the RAM at the edge after its S3 cycle, so
  // the lookup behind it read the old word. The older fill was written at the
  // edge that launched the read of the lookup now in S3, and a read of a word
  // written at the same edge is not relied on. Both freeze while S3 stalls.
  logic                  recent_valid;
  logic [SET_W-1:0]      recent_set;
  logic [TAG_W-1:0]      recent_tag;
  logic [SLOT_W-1:0]     recent_slot;
  logic [GEN_W-1:0]      recent_gen;
  logic                  older_valid;
  logic [SET_W-1:0]      older_set;
  logic [TAG_W-1:0]      older_tag;
  logic [SLOT_W-1:0]     older_slot;
  logic                  recent_clk;
  logic                  older_clk;
  logic                  write_pending;

  vrs_clock_gate u_recent_gate (
    .clk       (clk),
    .enable    (advance && lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (recent_clk)
  );

  vrs_clock_gate u_older_gate (
    .clk       (clk),
    .enable    (advance && recent_valid),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid  <= 1'b0;
      older_valid   <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= fill;

      if (advance) begin
        recent_valid <= fill;
        older_valid  <= recent_valid && !flush;
      end
    end
  end

  always_ff @(posedge recent_clk) begin
    recent_set  <= lookup_set;
    recent_tag  <= lookup_tag;
    recent_slot <= fill_slot;
    recent_gen  <= fill_gen;
  end

  always_ff @(posedge older_clk) begin
    older_set  <= recent_set;
    older_tag  <= recent_tag;
    older_slot <= recent_slot;
  end

  // TAG RAM
  logic [TAG_WORD_W-1:0] read_word;
  logic [TAG_WORD_W-1:0] write_word;
  logic                  unused_read_bits;

  assign unused_read_bits = ^read_word[TAG_WORD_W-1:GEN_LSB+GEN_W];

  assign write_word = {(TAG_WORD_W - GEN_LSB - GEN_W)'(0), recent_gen, recent_slot, recent_tag};

  vrs_tag_ram u_tag_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_set),
    .read_data     (read_word),
    .write_enable  (write_pending),
    .write_address (recent_set),
    .write_data    (write_word)
  );

  // LOOKUP COMPARE
  // Only the RAM side below starts at the macro output. The bypass side, the
  // valid bit and the reservation are ready from registers.
  logic [TAG_W-1:0]   ram_tag;
  logic [SLOT_W-1:0]  ram_slot;
  logic [GEN_W-1:0]   ram_gen;
  logic               ram_hit;
  logic               recent_match;
  logic               older_match;
  logic               bypass;
  logic               bypass_hit;
  logic [SLOT_W-1:0]  bypass_slot;
  logic               lookup_live;
  logic               reserved;

  assign ram_tag  = read_word[TAG_LSB +: TAG_W];
  assign ram_slot = read_word[SLOT_LSB +: SLOT_W];
  assign ram_gen  = read_word[GEN_LSB +: GEN_W];

  assign ram_hit = tag_valid[lookup_set]
                && ram_tag == lookup_tag
                && ram_gen == block_gen[ram_slot[LANE_W +: BLOCK_W]];

  assign recent_match = recent_valid && recent_set == lookup_set;
  assign older_match  = older_valid && older_set == lookup_set;
  assign bypass       = recent_match || older_match;
  assign bypass_hit   = recent_match ? recent_tag == lookup_tag : older_tag == lookup_tag;
  assign bypass_slot  = recent_match ? recent_slot : older_slot;

  assign lookup_live = lookup_valid && !tags_invalid;
  assign hit_slot    = bypass ? bypass_slot : ram_slot;
  assign reserved    = reserve_active && hit_slot[LANE_W +: BLOCK_W] == reserve_block;
  assign hit         = lookup_live && (bypass ? bypass_hit : ram_hit) && !reserved;

  assign fill = advance && lookup_valid && !hit;

endmodule
