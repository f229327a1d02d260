// Slice input stage that buffers fetch beats and returns their credits.
module vrs_slice_input
  import vrs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic                                   fetch_valid,
  input  logic [LANES_PER_BEAT*INDEX_W-1:0]      fetch_index,
  input  logic [LANES_PER_BEAT-1:0]              fetch_survive,
  input  logic [INSTANCE_W-1:0]                  fetch_instance,
  input  logic                                   fetch_first,
  input  logic                                   fetch_last,
  output logic                                   fetch_credit,

  output logic                                   out_valid,
  input  logic                                   out_ready,
  output logic [LANES_PER_BEAT*INDEX_W-1:0]      out_index,
  output logic [LANES_PER_BEAT-1:0]              out_survive,
  output logic [INSTANCE_W-1:0]                  out_instance,
  output logic                                   out_first,
  output logic                                   out_last
);

  localparam int BEAT_W = LANES_PER_BEAT*INDEX_W + LANES_PER_BEAT + INSTANCE_W + 2;
  localparam int FIFO_DEPTH = INPUT_DEPTH - 1;
  localparam int PTR_W = $clog2(FIFO_DEPTH);

  // The head register feeds S1 directly, so that compaction starts at a flop.
  // The top sends a beat only against a credit and a credit returns only when
  // a beat leaves the head, so the head and the three-entry FIFO behind it
  // hold every beat in flight.

  logic [BEAT_W-1:0] beat;

  assign beat = {fetch_first, fetch_last, fetch_instance, fetch_survive, fetch_index};

  // FIFO
  logic [FIFO_DEPTH-1:0][BEAT_W-1:0] fifo;
  logic [PTR_W-1:0]                  fifo_read_ptr;
  logic [PTR_W-1:0]                  fifo_write_ptr;
  logic [PTR_W:0]                    fifo_count;
  logic                              fifo_empty;
  logic                              fifo_push;
  logic                              fifo_pop;

  // HEAD
  logic              head_valid;
  logic [BEAT_W-1:0] head;
  logic              head_free;
  logic              head_from_bus;
  logic              credit_q;

  assign fifo_empty    = fifo_count == '0;
  assign head_free     = !head_valid || out_ready;
  assign head_from_bus = fetch_valid && head_free && fifo_empty;
  assign fifo_pop      = head_free && !fifo_empty;
  assign fifo_push     = fetch_valid && !head_from_bus;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write_ptr] <= beat;
    end
  end

  // The source depends on registered state alone, so that the late ready
  // from S1 reaches only the load enable of the head.
  always_ff @(posedge clk) begin
    if (fifo_pop || head_from_bus) begin
      head <= fifo_empty ? beat : fifo[fifo_read_ptr];
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_ptr  <= '0;
      fifo_write_ptr <= '0;
      fifo_count     <= '0;
      head_valid     <= 1'b0;
      credit_q       <= 1'b0;
    end else begin
      fifo_count <= fifo_count + (PTR_W+1)'(fifo_push) - (PTR_W+1)'(fifo_pop);
      head_valid <= fifo_pop || head_from_bus || !head_free;
      credit_q   <= head_valid && out_ready;

      if (fifo_push) begin
        fifo_write_ptr <= fifo_write_ptr == PTR_W'(FIFO_DEPTH - 1) ? '0 : fifo_write_ptr + 1'b1;
      end

      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr == PTR_W'(FIFO_DEPTH - 1) ? '0 : fifo_read_ptr + 1'b1;
      end
    end
  end

  // OUTPUT
  assign out_valid = head_valid;
  assign {out_first, out_last, out_instance, out_survive, out_index} = head;

  assign fetch_credit = credit_q;

endmodule
