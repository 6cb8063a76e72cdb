// ============================================================================
// scan_shift_top_tb.sv  Shift testbench for the scan chains of ajka_agc
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int      CHAINS = 8;
  localparam realtime HALF   = 25.0ns;

  // --------------------------------------------------------------------------
  // Shift mode
  // --------------------------------------------------------------------------

  logic       test_clock = 1'b0;
  logic       clk_core   = 1'b0;
  logic       clk_cfg    = 1'b0;
  logic       jtag_tck   = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  realtime    tck_delay;
  realtime    core_delay;

  // All three clocks run from the test clock. +tck_delay and +core_delay
  // (ns) hold back jtag_tck and clk_core in the order the chains cross the
  // domains, so every lockup latch must keep its bit past the later edge.
  initial begin
    if (!$value$plusargs("tck_delay=%f", tck_delay))
      tck_delay = 0.0;
    if (!$value$plusargs("core_delay=%f", core_delay))
      core_delay = 0.0;
    $display("scan: jtag_tck %0.1f ns and clk_core %0.1f ns behind clk_cfg", tck_delay, core_delay);
  end

  always #HALF test_clock = ~test_clock;

  // A clock without delay changes in the same step as clk_cfg, never one
  // delta later, so the in-phase run has no race of its own.
  always @(test_clock) begin
    clk_cfg = test_clock;
    if (tck_delay == 0.0)
      jtag_tck = test_clock;
    if (core_delay == 0.0)
      clk_core = test_clock;
    fork
      if (tck_delay > 0.0)
        #(tck_delay * 1ns) jtag_tck = test_clock;
      if (core_delay > 0.0)
        #(core_delay * 1ns) clk_core = test_clock;
    join_none
  end

  // Every functional input is held at 0 and every reset stays high, so only
  // the scan path moves data.
  ajka_agc dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .jtag_tck     (jtag_tck),
    .rst_core_n   (1'b1),
    .rst_cfg_n    (1'b1),
    .jtag_trst_n  (1'b1),
    .adc_data     (128'b0),
    .adc_valid    (1'b0),
    .det_data     (),
    .pt_in_data   (128'b0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (),
    .pt_out_valid (),
    .axi_awaddr   (16'b0),
    .axi_awprot   (3'b0),
    .axi_awvalid  (1'b0),
    .axi_awready  (),
    .axi_wdata    (32'b0),
    .axi_wstrb    (4'b0),
    .axi_wvalid   (1'b0),
    .axi_wready   (),
    .axi_bresp    (),
    .axi_bvalid   (),
    .axi_bready   (1'b0),
    .axi_araddr   (16'b0),
    .axi_arprot   (3'b0),
    .axi_arvalid  (1'b0),
    .axi_arready  (),
    .axi_rdata    (),
    .axi_rresp    (),
    .axi_rvalid   (),
    .axi_rready   (1'b0),
    .jtag_tms     (1'b0),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  scan_shifter #(.CHAINS(CHAINS)) shifter (
    .test_clock (clk_cfg),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
