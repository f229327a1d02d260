// AHB-Lite register slave on the fabric clock.
module vrs_ahb_regs
  import vrs_pkg::*;
(
  input  logic                 hclk,
  input  logic                 accept,           // fabric open: falls with hresetn, rises through the synchronizer
  input  logic                 scan_en,

  // PORT
  input  logic                 ahb_hsel,
  input  logic [11:2]          ahb_haddr,
  input  logic                 ahb_htrans_active,  // htrans[1], set for NONSEQ and SEQ
  input  logic                 ahb_hwrite,
  input  logic [TIMEOUT_W-1:0] ahb_hwdata,
  input  logic                 ahb_hready,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  // CONFIGURATION
  output logic [TIMEOUT_W-1:0] cfg_value,
  output logic                 cfg_write,
  input  logic                 cfg_busy,
  input  logic                 core_alive,

  // SNAPSHOT
  output logic                 snap_issue,
  input  logic                 snap_idle,
  input  logic [31:0]          snapshot_lookups,
  input  logic [31:0]          snapshot_misses,
  input  logic [31:0]          snapshot_waves,
  input  logic [31:0]          snapshot_triangles,
  input  logic [31:0]          snapshot_nulls,
  input  logic [31:0]          snapshot_errors
);

  localparam logic [31:0] ID_VALUE = 32'h5652_5301;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_TIMEOUT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_LOOKUPS = 10'h004;
  localparam logic [9:0] WORD_MISSES = 10'h005;
  localparam logic [9:0] WORD_WAVES = 10'h006;
  localparam logic [9:0] WORD_TRIANGLES = 10'h007;
  localparam logic [9:0] WORD_NULLS = 10'h008;
  localparam logic [9:0] WORD_ERRORS = 10'h009;

  // ADDRESS PHASE
  logic       selected;
  logic       replay;
  logic       phase_write;
  logic [9:0] phase_addr;
  logic       access;
  logic       read_access;
  logic       lookups_read;
  logic       timeout_write;

  assign selected = ahb_hsel & ahb_htrans_active & ahb_hready;

  // TRANSFER STARTED IN RESET
  // An address phase sampled while the fabric is closed waits here with hreadyout at 0, and it is taken as
  // an address phase at the first edge that the fabric is open, while the master still waits in its data
  // phase. A data phase already under way when hresetn falls is never kept, so it is abandoned.
  logic       kept_valid_q;
  logic       kept_write_q;
  logic [9:0] kept_addr_q;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      kept_valid_q <= selected & !accept;
      kept_write_q <= ahb_hwrite;
      kept_addr_q  <= ahb_haddr;
    end else if (accept) begin
      kept_valid_q <= 1'b0;
    end
  end

  assign replay        = kept_valid_q & accept & !ahb_hready;
  assign phase_write   = replay ? kept_write_q : ahb_hwrite;
  assign phase_addr    = replay ? kept_addr_q : ahb_haddr;
  assign access        = accept & (replay | selected);
  assign read_access   = access & !phase_write;
  assign lookups_read  = read_access & (phase_addr == WORD_LOOKUPS) & core_alive;
  assign timeout_write = access & phase_write & (phase_addr == WORD_TIMEOUT);

  // DATA PHASE STATE
  logic                 hreadyout_q;
  logic                 write_pending_q;   // data phase of a WAVE_TIMEOUT write
  logic                 snap_wait_q;       // data phase of a LOOKUPS read
  logic                 snap_issue_q;
  logic                 snap_valid_q;      // snapshot taken since the core left reset
  logic [TIMEOUT_W-1:0] timeout_q;

  logic                 landing;
  logic                 snap_done;
  logic                 snap_abort;
  logic                 write_hold;
  logic                 ready_next;

  assign landing    = accept & write_pending_q & hreadyout_q;
  assign snap_done  = snap_wait_q & !snap_issue_q & snap_idle & core_alive;
  assign snap_abort = snap_wait_q & !core_alive;
  assign write_hold = core_alive & cfg_busy;

  always_comb begin
    if (snap_wait_q) begin
      ready_next = snap_done | snap_abort;
    end else if (write_pending_q && !hreadyout_q) begin
      ready_next = !write_hold;
    end else begin
      ready_next = !lookups_read & !(timeout_write & write_hold);
    end
  end

  always_ff @(posedge hclk) begin
    if (!accept) begin
      hreadyout_q     <= 1'b0;
      write_pending_q <= 1'b0;
      snap_wait_q     <= 1'b0;
      snap_issue_q    <= 1'b0;
      snap_valid_q    <= 1'b0;
      timeout_q       <= TIMEOUT_W'(TIMEOUT_DEFAULT);
    end else begin
      hreadyout_q <= ready_next;

      if (ahb_hready || replay) begin
        write_pending_q <= timeout_write;
      end

      if (lookups_read) begin
        snap_wait_q <= 1'b1;
      end else if (snap_done || snap_abort) begin
        snap_wait_q <= 1'b0;
      end

      snap_issue_q <= lookups_read;

      if (!core_alive) begin
        snap_valid_q <= 1'b0;
      end else if (snap_done) begin
        snap_valid_q <= 1'b1;
      end

      if (landing) begin
        timeout_q <= ahb_hwdata;
      end
    end
  end

  assign cfg_value  = timeout_q;
  assign cfg_write  = landing;
  assign snap_issue = snap_issue_q;

  // READ DATA
  // Counter words are read only while no snapshot is being copied, which is what qualifies them across the clocks.
  logic        snap_ready;
  logic [31:0] read_value;
  logic [31:0] hrdata_next;
  logic        hrdata_clk;
  logic [31:0] hrdata_q;

  assign snap_ready = snap_valid_q & core_alive & snap_idle;

  always_comb begin
    case (phase_addr)
      WORD_ID:        read_value = ID_VALUE;
      WORD_TIMEOUT:   read_value = 32'(landing ? ahb_hwdata : timeout_q);
      WORD_STATUS:    read_value = {30'b0, cfg_busy, core_alive};
      WORD_MISSES:    read_value = snap_ready ? snapshot_misses : '0;
      WORD_WAVES:     read_value = snap_ready ? snapshot_waves : '0;
      WORD_TRIANGLES: read_value = snap_ready ? snapshot_triangles : '0;
      WORD_NULLS:     read_value = snap_ready ? snapshot_nulls : '0;
      WORD_ERRORS:    read_value = snap_ready ? snapshot_errors : '0;
      default:        read_value = '0;
    endcase
  end

  assign hrdata_next = snap_wait_q ? (snap_done ? snapshot_lookups : '0) : read_value;

  vrs_clock_gate u_hrdata_gate (
    .clk       (hclk),
    .enable    (!accept | read_access | snap_done | snap_abort),
    .scan_en   (scan_en),
    .gated_clk (hrdata_clk)
  );

  always_ff @(posedge hrdata_clk) begin
    if (!accept) begin
      hrdata_q <= '0;
    end else begin
      hrdata_q <= hrdata_next;
    end
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = 1'b0;

endmodule
