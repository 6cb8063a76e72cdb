// ============================================================================
// xreset_tb.sv  Four-state reset testbench of ajka_agc
// ============================================================================

`timescale 1ns/1ps

module xreset_tb;

  // --------------------------------------------------------------------------
  // Clocks and reset lengths
  // --------------------------------------------------------------------------

  localparam realtime CORE_HALF   = 3.635ns;
  localparam realtime TCK_HALF    = 25.0ns;
  localparam realtime TCK_PHASE   = 11.3ns;
  localparam realtime PIN_SKEW    = 1.0ns;

  localparam int CORE_MINIMUM     = 32;
  localparam int CFG_MINIMUM      = 16;
  localparam int TCK_MINIMUM      = 4;
  localparam int CYCLES_AFTER     = 200;
  localparam int REPORT_LIMIT     = 20;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic jtag_tck = 1'b0;

  always #CORE_HALF clk_core = ~clk_core;

  // clk_cfg toggles in the same time step as the clk_core edge, so both
  // domains sample the values from before that edge.
  always @(posedge clk_core) clk_cfg = ~clk_cfg;

  initial begin
    #TCK_PHASE;
    forever #TCK_HALF jtag_tck = ~jtag_tck;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         rst_core_n  = 1'b0;
  logic         rst_cfg_n   = 1'b0;
  logic         jtag_trst_n = 1'b0;

  logic [207:0] det_data;
  logic [127:0] pt_out_data;
  logic         pt_out_valid;
  logic         axi_awready;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         jtag_tdo;
  logic [7:0]   scan_out;

  // Every input idles at a known value. TMS low walks the TAP to
  // Run-Test/Idle after the release.
  ajka_agc dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .jtag_tck     (jtag_tck),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .jtag_trst_n  (jtag_trst_n),
    .adc_data     (128'b0),
    .adc_valid    (1'b0),
    .det_data     (det_data),
    .pt_in_data   (128'b0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .axi_awaddr   (16'b0),
    .axi_awprot   (3'b0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_wdata    (32'b0),
    .axi_wstrb    (4'b0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_araddr   (16'b0),
    .axi_arprot   (3'b0),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .jtag_tms     (1'b0),
    .jtag_tdi     (1'b0),
    .jtag_tdo     (jtag_tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'b0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  int    errors   = 0;
  int    checks   = 0;
  bit    checking = 1'b0;
  string phase    = "power-up";

  // Fields are copied into a plain vector first, because $isunknown on an
  // indexed part select gives wrong answers in Icarus.
  task automatic check_field(input string name, input logic [255:0] value, input int width);
    string bits = "";
    if (^value !== 1'bx)
      return;
    errors++;
    for (int i = width - 1; i >= 0; i--)
      bits = {bits, $sformatf("%b", value[i])};
    if (errors <= REPORT_LIMIT)
      $display("xreset: %t %s: %s unknown (%0d'b%s)", $realtime, phase, name, width, bits);
  endtask

  task automatic check_outputs();
    checks++;

    // Decision and dropout of each track
    for (int track = 0; track < 16; track++) begin
      check_field($sformatf("det_data[%0d:%0d] (track %0d dropout, decision)", 13*track+12, 13*track+10, track),
                  256'(det_data[13*track+10 +: 3]), 3);
      check_field($sformatf("det_data[%0d:%0d] (track %0d sample)", 13*track+9, 13*track, track),
                  256'(det_data[13*track +: 10]), 10);
    end

    // Pass-through
    check_field("pt_out_valid", 256'(pt_out_valid), 1);
    if (pt_out_valid === 1'b1)
      check_field("pt_out_data with pt_out_valid high", 256'(pt_out_data), 128);

    // AXI
    check_field("axi_awready", 256'(axi_awready), 1);
    check_field("axi_wready",  256'(axi_wready),  1);
    check_field("axi_bvalid",  256'(axi_bvalid),  1);
    check_field("axi_bresp",   256'(axi_bresp),   2);
    check_field("axi_arready", 256'(axi_arready), 1);
    check_field("axi_rvalid",  256'(axi_rvalid),  1);
    check_field("axi_rresp",   256'(axi_rresp),   2);
    if (axi_rvalid !== 1'b0)
      check_field("axi_rdata with axi_rvalid not low", 256'(axi_rdata), 32);

    // Test ports
    check_field("jtag_tdo", 256'(jtag_tdo), 1);
    check_field("scan_out", 256'(scan_out), 8);
  endtask

  // Sampled at the falling clk_core edge, away from every rising edge of
  // both synchronous clocks.
  always @(negedge clk_core) begin
    if (checking)
      check_outputs();
  end

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  int extra_cycles = 0;
  int core_edges   = 0;
  int cfg_edges    = 0;
  int tck_edges    = 0;

  always @(posedge clk_core) if (!rst_core_n)  core_edges++;
  always @(posedge clk_cfg)  if (!rst_cfg_n)   cfg_edges++;
  always @(posedge jtag_tck) if (!jtag_trst_n) tck_edges++;

  task automatic hold_core(input int edges);
    repeat (edges) @(posedge clk_core);
    #PIN_SKEW;
  endtask

  task automatic hold_cfg(input int edges);
    repeat (edges) @(posedge clk_cfg);
    #PIN_SKEW;
  endtask

  task automatic hold_tck(input int edges);
    repeat (edges) @(posedge jtag_tck);
    #PIN_SKEW;
  endtask

  task automatic run_after(input string name);
    phase = name;
    repeat (CYCLES_AFTER) @(posedge clk_core);
    #PIN_SKEW;
  endtask

  task automatic show_hold(input string name);
    $display("xreset: %s held for %0d clk_core, %0d clk_cfg, %0d jtag_tck edges",
             name, core_edges, cfg_edges, tck_edges);
    if (core_edges != 0 && core_edges < CORE_MINIMUM ||
        cfg_edges  != 0 && cfg_edges  < CFG_MINIMUM  ||
        tck_edges  != 0 && tck_edges  < TCK_MINIMUM) begin
      $display("xreset: %s held shorter than its minimum", name);
      errors++;
    end
    core_edges = 0;
    cfg_edges  = 0;
    tck_edges  = 0;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("extra=%d", extra_cycles));

    // A simulator that starts registers at 0 would pass without testing
    // anything, so the outputs must still be unknown after the first edge.
    @(negedge clk_core);
    if (^{det_data, pt_out_valid, axi_awready, axi_bvalid, axi_rvalid} !== 1'bx) begin
      $display("xreset: outputs known before any reset acted, the simulation is not four-state");
      errors++;
    end

    // Power-up. By the 32nd clk_core edge the other two pins have seen 16
    // clk_cfg and 4 jtag_tck edges, so all three are released together at
    // their minimum unless held extra.
    hold_core(CORE_MINIMUM - 1);
    phase = "power-up, in reset";
    check_outputs();
    checking = 1'b1;
    if (extra_cycles > 0)
      hold_core(extra_cycles);
    show_hold("power-up");
    rst_core_n  = 1'b1;
    rst_cfg_n   = 1'b1;
    jtag_trst_n = 1'b1;
    run_after("power-up, released");

    // Each reset alone
    phase = "rst_core_n alone";
    rst_core_n = 1'b0;
    hold_core(CORE_MINIMUM);
    show_hold("rst_core_n");
    rst_core_n = 1'b1;
    run_after("rst_core_n alone, released");

    phase = "rst_cfg_n alone";
    rst_cfg_n = 1'b0;
    hold_cfg(CFG_MINIMUM);
    show_hold("rst_cfg_n");
    rst_cfg_n = 1'b1;
    run_after("rst_cfg_n alone, released");

    phase = "jtag_trst_n alone";
    jtag_trst_n = 1'b0;
    hold_tck(TCK_MINIMUM);
    show_hold("jtag_trst_n");
    jtag_trst_n = 1'b1;
    run_after("jtag_trst_n alone, released");

    if (errors == 0 && checks > 0)
      $display("XRESET PASS: %0d samples, extra hold %0d cycles", checks, extra_cycles);
    else
      $display("XRESET FAIL: %0d errors in %0d samples, extra hold %0d cycles", errors, checks, extra_cycles);
    $finish;
  end

  initial begin
    #50us;
    $display("XRESET FAIL: time-out at %t", $realtime);
    $finish;
  end

endmodule
