// Triangle assembly at the window head, in list order.
module vrs_assembler
  import vrs_pkg::*;
(
  input  logic [2:0]             head_occupied,
  input  logic [2:0]             head_done,
  input  logic [2:0]             head_marker,
  input  logic [2:1]             head_start,
  input  logic [2:0]             head_last,
  input  logic [2:0][SLOT_W-1:0] head_slot,
  output logic [1:0]             pop_count,

  output logic                   tri_valid,
  input  logic                   tri_ready,
  output logic [3*SLOT_W-1:0]    tri_slot,
  output logic                   tri_last,
  output logic                   tri_null,

  output logic                   draw_end,
  output logic                   discard
);

  // The transfer is taken straight from the window registers, so the entries
  // leave the window at the edge where the primitive queue counts their
  // blocks, and no block is between the two references for a cycle.

  // GROUP SHAPE AT THE HEAD
  logic marker_first;
  logic lookup_first;
  logic joins_second;
  logic joins_third;
  logic ends_after_first;
  logic ends_after_second;

  assign marker_first = head_occupied[0] && head_marker[0];
  assign lookup_first = head_occupied[0] && !head_marker[0];

  assign joins_second = lookup_first && !head_last[0]
                     && head_occupied[1] && !head_marker[1] && !head_start[1];
  assign joins_third  = joins_second && !head_last[1]
                     && head_occupied[2] && !head_marker[2] && !head_start[2];

  assign ends_after_first  = lookup_first
                          && (head_last[0] || (head_occupied[1] && (head_marker[1] || head_start[1])));
  assign ends_after_second = joins_second
                          && (head_last[1] || (head_occupied[2] && (head_marker[2] || head_start[2])));

  // ACTION
  // A partial triangle leaves only once its lookups are done, so no S3 result
  // is ever written to an entry that has been freed.
  logic triangle;
  logic partial_one;
  logic partial_two;
  logic ends_draw;
  logic leave;

  assign triangle    = joins_third && head_done == 3'b111;
  assign partial_one = ends_after_first && head_done[0];
  assign partial_two = ends_after_second && head_done[0] && head_done[1];

  assign ends_draw = (marker_first && head_last[0])
                  || (partial_one && head_last[0])
                  || (partial_two && head_last[1]);

  assign tri_valid = triangle || ends_draw;
  assign tri_null  = !triangle;
  assign tri_last  = triangle ? head_last[2] : 1'b1;
  assign tri_slot  = triangle ? {head_slot[2], head_slot[1], head_slot[0]} : '0;

  assign leave = tri_valid ? tri_ready : (marker_first || partial_one || partial_two);

  always_comb begin
    pop_count = 2'd0;
    if (leave) begin
      if (triangle) begin
        pop_count = 2'd3;
      end else if (partial_two) begin
        pop_count = 2'd2;
      end else begin
        pop_count = 2'd1;
      end
    end
  end

  assign discard  = leave && (partial_one || partial_two);
  assign draw_end = tri_valid && tri_ready && tri_last;

endmodule
