// ============================================================================
// scan_shift_tb.sv  Shift testbench for the scan chains of agc_quad
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 8;
  localparam realtime HALF   = 25.0ns;

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  always #HALF clk_core = ~clk_core;

  // Every functional input is held at 0 and rst_core_n stays high, so only
  // the scan path moves data.
  agc_quad dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .adc_data      (32'b0),
    .adc_valid     (1'b0),
    .det_data      (),
    .cap_raw       (),
    .pt_west_data  (128'b0),
    .pt_west_valid (1'b0),
    .pt_east_data  (),
    .pt_east_valid (),
    .cfg_ctrl      (80'b0),
    .cfg_gain      (112'b0),
    .cfg_level     (124'b0),
    .cfg_ta        (128'b0),
    .ls_sel        (4'b0),
    .ls_data       (),
    .bist_hold     (1'b0),
    .bist_en_a     (1'b0),
    .bist_en_b     (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'b0),
    .bist_data     (1'b0),
    .bist_cmp      (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  scan_shifter #(.CHAINS(CHAINS)) shifter (
    .test_clock (clk_core),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
