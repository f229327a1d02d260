// Slice netlist in scan shift, with its functional inputs held low.
module scan_dut (
  input  logic       shift_clock,
  input  logic       scan_en,
  input  logic       test_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  logic unused_test_mode;  // the slice has no test mode pin

  assign unused_test_mode = test_mode;

  vrs_slice slice (
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fetch_valid    (1'b0),
    .fetch_index    (256'd0),
    .fetch_survive  (8'd0),
    .fetch_instance (16'd0),
    .fetch_first    (1'b0),
    .fetch_last     (1'b0),
    .fetch_credit   (),
    .disp_valid     (),
    .disp_block     (),
    .disp_lane      (),
    .disp_instance  (),
    .disp_index     (),
    .disp_last      (),
    .disp_credit    (1'b0),
    .cmpl_done      (16'd0),
    .prim_valid     (),
    .prim_slot      (),
    .prim_last      (),
    .prim_null      (),
    .prim_credit    (1'b0),
    .cfg_timeout    (8'd0),
    .evt_lookups    (),
    .evt_misses     (),
    .evt_wave       (),
    .evt_triangle   (),
    .evt_null       (),
    .evt_error      ()
  );

endmodule
