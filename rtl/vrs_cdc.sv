// Reset synchronizers and the handshakes between the fabric and core clocks.
module vrs_cdc
  import vrs_pkg::*;
(
  input  logic                 clk,
  input  logic                 hclk,
  input  logic                 rst_n,
  input  logic                 hresetn,
  input  logic                 test_mode,

  // CORE SIDE
  output logic                 core_accept,      // ports may take transfers
  output logic                 core_reset_n,     // synchronous reset of the core logic
  output logic [TIMEOUT_W-1:0] cfg_timeout,
  output logic                 snapshot_load,

  // FABRIC SIDE
  output logic                 fabric_accept,    // falls with hresetn, rises through the synchronizer
  output logic                 core_alive,       // core out of reset, seen on hclk
  input  logic [TIMEOUT_W-1:0] cfg_value,
  input  logic                 cfg_write,
  output logic                 cfg_busy,         // busy in the next cycle
  input  logic                 snap_issue,
  output logic                 snap_idle
);

  // CORE RESET
  // Ports close a cycle before the logic behind them enters reset, so no transfer is taken and then dropped.
  logic core_reset_sync;
  logic core_reset_q;

  vrs_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync)
  );

  assign core_accept = test_mode ? rst_n : core_reset_sync;

  always_ff @(posedge clk) begin
    core_reset_q <= core_accept;
  end

  assign core_reset_n = test_mode ? rst_n : core_reset_q;

  // FABRIC RESET
  // The raw pin closes the fabric side at the first edge after it falls, so nothing on the bus takes effect
  // while the synchronizer catches up. The release comes through the synchronizer alone.
  logic fabric_reset_sync;

  vrs_sync u_fabric_reset_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (fabric_reset_sync)
  );

  assign fabric_accept = test_mode ? hresetn : hresetn & fabric_reset_sync;

  // CORE STATUS
  vrs_sync u_core_status_sync (
    .clk (hclk),
    .d   (core_reset_q),
    .q   (core_alive)
  );

  // CONFIGURATION REQUEST, FABRIC SIDE
  // A fabric reset returns the request toggle to zero, and the register stays pending until the core is out of reset.
  // The core acknowledges whatever it sees while in reset, so it never takes the copy held from before its reset.
  logic                 cfg_request_q;
  logic                 cfg_pending_q;
  logic                 cfg_ack_q;
  logic                 cfg_request_seen;
  logic [TIMEOUT_W-1:0] cfg_timeout_q;
  logic [TIMEOUT_W-1:0] cfg_data_q;
  logic                 cfg_ack_seen;
  logic                 cfg_send;
  logic                 cfg_request_next;
  logic                 cfg_pending_next;

  vrs_sync u_cfg_ack_sync (
    .clk (hclk),
    .d   (cfg_ack_q),
    .q   (cfg_ack_seen)
  );

  assign cfg_send         = fabric_accept & cfg_pending_q & (cfg_request_q == cfg_ack_seen);
  assign cfg_request_next = cfg_request_q ^ cfg_send;
  assign cfg_pending_next = !core_alive | (cfg_pending_q & !cfg_send) | cfg_write;

  always_ff @(posedge hclk) begin
    if (!fabric_accept) begin
      cfg_request_q <= 1'b0;
      cfg_pending_q <= 1'b1;
    end else begin
      cfg_request_q <= cfg_request_next;
      cfg_pending_q <= cfg_pending_next;
    end
  end

  // The held copy changes only with a request, so a fabric reset never moves data that the core may be sampling.
  always_ff @(posedge hclk) begin
    if (cfg_send) begin
      cfg_data_q <= cfg_value;
    end
  end

  assign cfg_busy = cfg_pending_next | (cfg_request_next != cfg_ack_seen);

  // CONFIGURATION REQUEST, CORE SIDE
  vrs_sync u_cfg_request_sync (
    .clk (clk),
    .d   (cfg_request_q),
    .q   (cfg_request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cfg_ack_q     <= cfg_request_seen;
      cfg_timeout_q <= TIMEOUT_W'(TIMEOUT_DEFAULT);
    end else if (cfg_request_seen != cfg_ack_q) begin
      cfg_ack_q     <= cfg_request_seen;
      cfg_timeout_q <= cfg_data_q;
    end
  end

  assign cfg_timeout = cfg_timeout_q;

  // SNAPSHOT REQUEST, FABRIC SIDE
  logic snap_request_q;
  logic snap_ack_q;
  logic snap_request_seen;
  logic snap_ack_seen;

  vrs_sync u_snap_ack_sync (
    .clk (hclk),
    .d   (snap_ack_q),
    .q   (snap_ack_seen)
  );

  // The request returns to zero with the core, because a stale acknowledge could otherwise end the next read before its copy.
  always_ff @(posedge hclk) begin
    if (!fabric_accept || !core_alive) begin
      snap_request_q <= 1'b0;
    end else if (snap_issue) begin
      snap_request_q <= !snap_request_q;
    end
  end

  assign snap_idle = (snap_request_q == snap_ack_seen);

  // SNAPSHOT REQUEST, CORE SIDE
  vrs_sync u_snap_request_sync (
    .clk (clk),
    .d   (snap_request_q),
    .q   (snap_request_seen)
  );

  // No copy is taken in reset, so an acknowledge cleared by the reset never meets moving data.
  assign snapshot_load = core_reset_n & (snap_request_seen != snap_ack_q);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      snap_ack_q <= 1'b0;
    end else if (snapshot_load) begin
      snap_ack_q <= snap_request_seen;
    end
  end

endmodule
