// Index fetch port, per-slice credits and the broadcast register of the fetch bus.
module vrs_fetch_in
  import vrs_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                accept,           // core out of reset, one cycle ahead of rst_n
  input  logic                                scan_en,

  // PORT
  input  logic                                fetch_valid,
  output logic                                fetch_ready,
  input  logic [LANES_PER_BEAT*INDEX_W-1:0]   fetch_index,
  input  logic [LANES_PER_BEAT-1:0]           fetch_survive,
  input  logic [INSTANCE_W-1:0]               fetch_instance,
  input  logic [SLICE_W-1:0]                  fetch_stream,
  input  logic                                fetch_first,
  input  logic                                fetch_last,

  // BUS TO THE SLICES
  output logic [NUM_SLICES-1:0]               bus_valid,
  output logic [LANES_PER_BEAT*INDEX_W-1:0]   bus_index,
  output logic [LANES_PER_BEAT-1:0]           bus_survive,
  output logic [INSTANCE_W-1:0]               bus_instance,
  output logic                                bus_first,
  output logic                                bus_last,
  input  logic [NUM_SLICES-1:0]               slice_credit
);

  localparam int SKID_DEPTH = 2;
  localparam int CREDIT_W = 3;                // holds 0 to INPUT_DEPTH

  typedef struct packed {
    logic [LANES_PER_BEAT*INDEX_W-1:0] index;
    logic [LANES_PER_BEAT-1:0]         survive;
    logic [INSTANCE_W-1:0]             instance_id;
    logic [SLICE_W-1:0]                stream;
    logic                              first;
    logic                              last;
  } beat_t;

  // PORT REGISTERS
  // Two entries capture the pins in turn and serve as the skid buffer, so a registered ready never drops a beat.
  beat_t [SKID_DEPTH-1:0] entry;
  beat_t                  pins;
  logic                   ready_q;
  logic                   port_valid_q;        // the entry written at the last edge holds a beat
  logic                   capture_q;           // entry written at the last edge
  logic                   capture_next;
  logic                   head_q;
  logic [1:0]             count_q;             // beats held, not counting the one just captured
  logic [1:0]             count_next;
  logic                   send;

  assign pins.index       = fetch_index;
  assign pins.survive     = fetch_survive;
  assign pins.instance_id = fetch_instance;
  assign pins.stream      = fetch_stream;
  assign pins.first       = fetch_first;
  assign pins.last        = fetch_last;

  assign capture_next = capture_q ^ port_valid_q;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_entry
    logic  entry_clk;
    beat_t beat_q;

    vrs_clock_gate u_gate (
      .clk       (clk),
      .enable    (ready_q & (capture_next == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_q <= pins;
    end

    assign entry[e] = beat_q;
  end

  assign count_next = count_q + {1'b0, port_valid_q} - {1'b0, send};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      capture_q    <= 1'b0;
      head_q       <= 1'b0;
      count_q      <= 2'd0;
    end else begin
      port_valid_q <= fetch_valid & ready_q;
      capture_q    <= capture_next;
      head_q       <= head_q ^ send;
      count_q      <= count_next;
    end
  end

  // Ready looks one beat ahead, because a beat taken while it is high is counted a cycle later.
  always_ff @(posedge clk) begin
    if (!accept) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ({1'b0, count_next} + {2'b0, ready_q}) < 3'(SKID_DEPTH);
    end
  end

  assign fetch_ready = ready_q;

  // HEAD OF LINE
  beat_t head;
  logic  head_valid;

  assign head       = entry[head_q];
  assign head_valid = port_valid_q | (count_q != 2'd0);

  // SLICE CREDITS
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credit_q;
  logic [NUM_SLICES-1:0]               has_credit;
  logic [NUM_SLICES-1:0]               target;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      has_credit[s] = (credit_q[s] != '0);
      target[s]     = (head.stream == SLICE_W'(s));
    end
  end

  assign send = head_valid & has_credit[head.stream];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!rst_n) begin
        credit_q[s] <= CREDIT_W'(INPUT_DEPTH);
      end else begin
        credit_q[s] <= credit_q[s] + {{(CREDIT_W-1){1'b0}}, slice_credit[s]}
                                   - {{(CREDIT_W-1){1'b0}}, send & target[s]};
      end
    end
  end

  // BROADCAST REGISTER
  logic                              bus_clk;
  logic [NUM_SLICES-1:0]             bus_valid_q;
  logic [LANES_PER_BEAT*INDEX_W-1:0] bus_index_q;
  logic [LANES_PER_BEAT-1:0]         bus_survive_q;
  logic [INSTANCE_W-1:0]             bus_instance_q;
  logic                              bus_first_q;
  logic                              bus_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= '0;
    end else begin
      bus_valid_q <= send ? target : '0;
    end
  end

  // The bus holds its value between beats to save the power of its long wires.
  vrs_clock_gate u_bus_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_index_q    <= head.index;
    bus_survive_q  <= head.survive;
    bus_instance_q <= head.instance_id;
    bus_first_q    <= head.first;
    bus_last_q     <= head.last;
  end

  assign bus_valid    = bus_valid_q;
  assign bus_index    = bus_index_q;
  assign bus_survive  = bus_survive_q;
  assign bus_instance = bus_instance_q;
  assign bus_first    = bus_first_q;
  assign bus_last     = bus_last_q;

endmodule
