// Primitive queue that releases triangles once their blocks are complete.
module vrs_prim_queue
  import vrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   tri_valid,
  output logic                   tri_ready,
  input  logic [3*SLOT_W-1:0]    tri_slot,
  input  logic                   tri_last,
  input  logic                   tri_null,

  input  logic [NUM_BLOCKS-1:0]  complete,
  output logic [NUM_BLOCKS-1:0]  held,

  output logic                   prim_valid,
  output logic [3*SLOT_W-1:0]    prim_slot,
  output logic                   prim_last,
  output logic                   prim_null,
  input  logic                   prim_credit
);

  localparam int QUEUE_PTR_W = $clog2(PRIM_QUEUE_DEPTH);
  localparam int CREDIT_W = $clog2(PRIM_CREDITS + 1);
  localparam int FLIGHT_PTR_W = $clog2(PRIM_CREDITS);
  localparam int HELD_W = $clog2(3 * (PRIM_QUEUE_DEPTH + 2 + PRIM_CREDITS) + 1);
  localparam int WORD_W = 3 * SLOT_W + 2;

  // The queue is the RAM, then the word on the RAM output, then the head
  // register. The RAM output holds its word until the next read, so it serves
  // as a second register and the head can leave every cycle. A triangle that
  // finds the RAM and its output empty goes straight to a free head.

  // HEAD
  logic                    head_valid;
  logic [3*SLOT_W-1:0]     head_slot;
  logic                    head_last;
  logic                    head_null;
  logic [2:0][BLOCK_W-1:0] head_block;
  logic [2:0]              head_complete;
  logic                    head_ready;
  logic                    leave;
  logic                    head_open;

  logic [CREDIT_W-1:0]     credits;
  logic                    credit_return_q;

  for (genvar v = 0; v < 3; v++) begin : g_head_block
    assign head_block[v]    = head_slot[v*SLOT_W+LANE_W +: BLOCK_W];
    assign head_complete[v] = complete[head_block[v]];
  end

  assign head_ready = head_null || &head_complete;

  assign leave     = head_valid && head_ready && credits != '0;
  assign head_open = !head_valid || leave;

  // QUEUE RAM
  logic [QUEUE_PTR_W:0]   ram_write_ptr;
  logic [QUEUE_PTR_W:0]   ram_read_ptr;
  logic                   ram_empty;
  logic                   ram_write;
  logic                   ram_read;
  logic [63:0]            ram_read_data;
  logic                   unused_read_bits;
  logic                   next_valid;
  logic                   take_next;
  logic                   bypass;
  logic                   accept;

  assign ram_empty = ram_write_ptr == ram_read_ptr;
  assign tri_ready = ram_write_ptr != {~ram_read_ptr[QUEUE_PTR_W], ram_read_ptr[QUEUE_PTR_W-1:0]};
  assign accept    = tri_valid && tri_ready;
  assign take_next = next_valid && head_open;
  assign bypass    = accept && ram_empty && !next_valid && head_open;
  assign ram_write = accept && !bypass;
  assign ram_read  = !ram_empty && (!next_valid || take_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write_ptr <= '0;
      ram_read_ptr  <= '0;
      next_valid    <= 1'b0;
    end else begin
      next_valid <= ram_read || (next_valid && !take_next);

      if (ram_write) begin
        ram_write_ptr <= ram_write_ptr + 1'b1;
      end

      if (ram_read) begin
        ram_read_ptr <= ram_read_ptr + 1'b1;
      end
    end
  end

  vrs_prim_ram u_prim_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (ram_read),
    .read_address  (ram_read_ptr[QUEUE_PTR_W-1:0]),
    .read_data     (ram_read_data),
    .write_enable  (ram_write),
    .write_address (ram_write_ptr[QUEUE_PTR_W-1:0]),
    .write_data    ({(64 - WORD_W)'(0), tri_null, tri_last, tri_slot})
  );

  assign unused_read_bits = ^ram_read_data[63:WORD_W];

  // HEAD LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= take_next || bypass || !head_open;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next || bypass) begin
      {head_null, head_last, head_slot} <= next_valid ? ram_read_data[WORD_W-1:0] : {tri_null, tri_last, tri_slot};
    end
  end

  // PRIMITIVE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
    end else begin
      prim_valid <= leave;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      prim_slot <= head_slot;
      prim_last <= head_last;
      prim_null <= head_null;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
      credits         <= CREDIT_W'(PRIM_CREDITS);
    end else begin
      credit_return_q <= prim_credit;
      credits         <= credits - CREDIT_W'(leave) + CREDIT_W'(credit_return_q);
    end
  end

  // IN-FLIGHT FIFO
  // One entry for every transfer whose credit is still out, null transfers
  // included, so that each returned credit pops exactly its own transfer.
  logic [PRIM_CREDITS-1:0][2:0][BLOCK_W-1:0] flight_block;
  logic [PRIM_CREDITS-1:0]                   flight_null;
  logic [FLIGHT_PTR_W-1:0]                   flight_write_ptr;
  logic [FLIGHT_PTR_W-1:0]                   flight_read_ptr;
  logic [FLIGHT_PTR_W-1:0]                   flight_read_next;

  always_ff @(posedge clk) begin
    if (leave) begin
      flight_null[flight_write_ptr]  <= head_null;
      flight_block[flight_write_ptr] <= head_block;
    end
  end

  always_comb begin
    flight_read_next = flight_read_ptr;
    if (credit_return_q) begin
      flight_read_next = flight_read_ptr == FLIGHT_PTR_W'(PRIM_CREDITS - 1) ? '0 : flight_read_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_write_ptr <= '0;
      flight_read_ptr  <= '0;
    end else begin
      flight_read_ptr <= flight_read_next;

      if (leave) begin
        flight_write_ptr <= flight_write_ptr == FLIGHT_PTR_W'(PRIM_CREDITS - 1) ? '0 : flight_write_ptr + 1'b1;
      end
    end
  end

  // HELD COUNTERS
  // Each block counts the slots that name it, over queued triangles and
  // transfers awaiting credit. The counters add a triangle one cycle after its
  // entry and take the blocks of the oldest transfer from a register, so that
  // they start from flops. held still rises in the cycle after the entry,
  // because the entry is also decoded straight into it, and that is the cycle
  // in which the window drops its own reference.
  logic [2:0][BLOCK_W-1:0]           tri_block;
  logic [2:0][BLOCK_W-1:0]           entry_block_q;
  logic                              entry_valid_q;
  logic [2:0][BLOCK_W-1:0]           return_block_q;
  logic                              return_null_q;
  logic [NUM_BLOCKS-1:0][HELD_W-1:0] held_count;

  for (genvar v = 0; v < 3; v++) begin : g_tri_block
    assign tri_block[v] = tri_slot[v*SLOT_W+LANE_W +: BLOCK_W];
  end

  // A transfer's entry is written at least one cycle before its credit can
  // return, so the early read of the next entry never meets its write.
  always_ff @(posedge clk) begin
    entry_block_q  <= tri_block;
    return_block_q <= flight_block[flight_read_next];
    return_null_q  <= flight_null[flight_read_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= accept && !tri_null;
    end
  end

  for (genvar b = 0; b < NUM_BLOCKS; b++) begin : g_held
    logic [1:0]        enter;
    logic [1:0]        release_count;
    logic              entry_now;
    logic [HELD_W-1:0] count_next;

    always_comb begin
      enter         = '0;
      release_count = '0;
      entry_now     = 1'b0;
      for (int v = 0; v < 3; v++) begin
        enter         = enter + 2'(entry_valid_q && entry_block_q[v] == BLOCK_W'(b));
        release_count = release_count + 2'(credit_return_q && !return_null_q && return_block_q[v] == BLOCK_W'(b));
        entry_now     = entry_now || tri_block[v] == BLOCK_W'(b);
      end
    end

    assign count_next = held_count[b] + HELD_W'(enter) - HELD_W'(release_count);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_count[b] <= '0;
        held[b]       <= 1'b0;
      end else begin
        held_count[b] <= count_next;
        held[b]       <= count_next != '0 || (accept && !tri_null && entry_now);
      end
    end
  end

endmodule
