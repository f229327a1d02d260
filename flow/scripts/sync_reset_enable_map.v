// Rewrites a register with synchronous reset and enable so that clock gating takes it.
(* techmap_celltype = "$_SDFFE_[PN][PN][01][PN]_ $_SDFFCE_[PN][PN][01][PN]_" *)
module sync_reset_enable_map (input C, D, R, E, output Q);
  parameter _TECHMAP_CELLTYPE_ = "";
  localparam clock_rising = _TECHMAP_CELLTYPE_[39:32] == "P";
  localparam reset_high = _TECHMAP_CELLTYPE_[31:24] == "P";
  localparam reset_value = _TECHMAP_CELLTYPE_[23:16] == "1";
  localparam enable_high = _TECHMAP_CELLTYPE_[15:8] == "P";
  // $_SDFFE_ resets regardless of the enable, $_SDFFCE_ only when enabled.
  localparam reset_overrides_enable = _TECHMAP_CELLTYPE_[63:56] == "F";

  wire reset = reset_high ? R : !R;
  wire enable = enable_high ? E : !E;
  wire load = reset_overrides_enable ? (enable | reset) : enable;
  wire next = reset ? reset_value : D;

  generate
    if (clock_rising)
      \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .D(next), .E(load), .Q(Q));
    else
      \$_DFFE_NP_ _TECHMAP_REPLACE_ (.C(C), .D(next), .E(load), .Q(Q));
  endgenerate
endmodule
