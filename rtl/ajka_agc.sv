// ============================================================================
// ajka_agc.sv  Top level of the 16-track AGC
// ============================================================================

module ajka_agc (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         jtag_tck,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         jtag_trst_n,

  input  logic [127:0] adc_data,
  input  logic         adc_valid,
  output logic [207:0] det_data,

  input  logic [127:0] pt_in_data,
  input  logic         pt_in_valid,
  output logic [127:0] pt_out_data,
  output logic         pt_out_valid,

  input  logic [15:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // The partitions are hardened at their default LMS_ENGINES, so CONFIG repeats that value
  localparam int LMS_ENGINES = 2;

  // --------------------------------------------------------------------------
  // Resets and test enable
  // --------------------------------------------------------------------------

  logic core_sync_rst_n;
  logic core_rst_n;
  logic cfg_sync_rst_n;
  logic cfg_rst_n;
  logic tck_sync_rst_n;
  logic tck_rst_n;
  logic test_enable;

  reset_sync #(.SYNC_ASSERT(1'b1)) u_reset_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (core_rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b1)) u_reset_cfg (
    .clk        (clk_cfg),
    .rst_in_n   (rst_cfg_n),
    .sync_rst_n (cfg_sync_rst_n),
    .rst_n      (cfg_rst_n)
  );

  reset_sync #(.SYNC_ASSERT(1'b0)) u_reset_tck (
    .clk        (jtag_tck),
    .rst_in_n   (jtag_trst_n),
    .sync_rst_n (tck_sync_rst_n),
    .rst_n      (tck_rst_n)
  );

  assign test_enable = test_mode | scan_en;

  // Registers are word addressed and protection is not checked, so these
  // inputs are left open. tck_sync_rst_n is the same net as tck_rst_n.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{axi_awaddr[1:0], axi_araddr[1:0], axi_awprot, axi_arprot, tck_sync_rst_n};
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // Pass-through, west margin
  // --------------------------------------------------------------------------

  logic [127:0] pt_stage1_data;
  logic         pt_stage1_valid;
  logic [127:0] pt_stage2_data;
  logic         pt_stage2_valid;

  pt_stage u_pt_stage1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_data     (pt_in_data),
    .in_valid    (pt_in_valid),
    .out_data    (pt_stage1_data),
    .out_valid   (pt_stage1_valid)
  );

  pt_stage u_pt_stage2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_data     (pt_stage1_data),
    .in_valid    (pt_stage1_valid),
    .out_data    (pt_stage2_data),
    .out_valid   (pt_stage2_valid)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [127:0] pt_east_data  [4];
  logic         pt_east_valid [4];
  logic [7:0]   scan_chain    [4];

  logic [127:0] cap_raw;
  logic [79:0]  cfg_ctrl  [4];
  logic [111:0] cfg_gain  [4];
  logic [123:0] cfg_level [4];
  logic [127:0] cfg_ta    [4];
  logic [3:0]   ls_sel;
  logic [127:0] ls_data;
  logic [15:0]  window_fail;

  logic         bist_hold;
  logic         bist_en_a;
  logic         bist_en_b;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_cmp;
  logic         bist_clear;

  agc_quad u_quad0 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .adc_data      (adc_data[31:0]),
    .adc_valid     (adc_valid),
    .det_data      (det_data[51:0]),
    .cap_raw       (cap_raw[31:0]),
    .pt_west_data  (pt_stage2_data),
    .pt_west_valid (pt_stage2_valid),
    .pt_east_data  (pt_east_data[0]),
    .pt_east_valid (pt_east_valid[0]),
    .cfg_ctrl      (cfg_ctrl[0]),
    .cfg_gain      (cfg_gain[0]),
    .cfg_level     (cfg_level[0]),
    .cfg_ta        (cfg_ta[0]),
    .ls_sel        (ls_sel),
    .ls_data       (ls_data[31:0]),
    .bist_hold     (bist_hold),
    .bist_en_a     (bist_en_a),
    .bist_en_b     (bist_en_b),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (window_fail[3:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_chain[0])
  );

  agc_quad u_quad1 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .adc_data      (adc_data[63:32]),
    .adc_valid     (adc_valid),
    .det_data      (det_data[103:52]),
    .cap_raw       (cap_raw[63:32]),
    .pt_west_data  (pt_east_data[0]),
    .pt_west_valid (pt_east_valid[0]),
    .pt_east_data  (pt_east_data[1]),
    .pt_east_valid (pt_east_valid[1]),
    .cfg_ctrl      (cfg_ctrl[1]),
    .cfg_gain      (cfg_gain[1]),
    .cfg_level     (cfg_level[1]),
    .cfg_ta        (cfg_ta[1]),
    .ls_sel        (ls_sel),
    .ls_data       (ls_data[63:32]),
    .bist_hold     (bist_hold),
    .bist_en_a     (bist_en_a),
    .bist_en_b     (bist_en_b),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (window_fail[7:4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  agc_quad u_quad2 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .adc_data      (adc_data[95:64]),
    .adc_valid     (adc_valid),
    .det_data      (det_data[155:104]),
    .cap_raw       (cap_raw[95:64]),
    .pt_west_data  (pt_east_data[1]),
    .pt_west_valid (pt_east_valid[1]),
    .pt_east_data  (pt_east_data[2]),
    .pt_east_valid (pt_east_valid[2]),
    .cfg_ctrl      (cfg_ctrl[2]),
    .cfg_gain      (cfg_gain[2]),
    .cfg_level     (cfg_level[2]),
    .cfg_ta        (cfg_ta[2]),
    .ls_sel        (ls_sel),
    .ls_data       (ls_data[95:64]),
    .bist_hold     (bist_hold),
    .bist_en_a     (bist_en_a),
    .bist_en_b     (bist_en_b),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (window_fail[11:8]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  agc_quad u_quad3 (
    .clk_core      (clk_core),
    .rst_core_n    (core_rst_n),
    .adc_data      (adc_data[127:96]),
    .adc_valid     (adc_valid),
    .det_data      (det_data[207:156]),
    .cap_raw       (cap_raw[127:96]),
    .pt_west_data  (pt_east_data[2]),
    .pt_west_valid (pt_east_valid[2]),
    .pt_east_data  (pt_east_data[3]),
    .pt_east_valid (pt_east_valid[3]),
    .cfg_ctrl      (cfg_ctrl[3]),
    .cfg_gain      (cfg_gain[3]),
    .cfg_level     (cfg_level[3]),
    .cfg_ta        (cfg_ta[3]),
    .ls_sel        (ls_sel),
    .ls_data       (ls_data[127:96]),
    .bist_hold     (bist_hold),
    .bist_en_a     (bist_en_a),
    .bist_en_b     (bist_en_b),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_clear    (bist_clear),
    .bist_fail     (window_fail[15:12]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  assign scan_out = scan_chain[3];

  // --------------------------------------------------------------------------
  // Pass-through, east margin
  // --------------------------------------------------------------------------

  pt_stage u_pt_stage3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_data     (pt_east_data[3]),
    .in_valid    (pt_east_valid[3]),
    .out_data    (pt_out_data),
    .out_valid   (pt_out_valid)
  );

  // --------------------------------------------------------------------------
  // Register file and settings banks
  // --------------------------------------------------------------------------

  logic [3:0]   trk_write_en;
  logic [1:0]   trk_write_track;
  logic [1:0]   trk_write_reg;
  logic [31:0]  trk_write_data;
  logic [3:0]   trk_write_strb;
  logic [1:0]   trk_read_track;
  logic [1:0]   trk_read_reg;
  logic [127:0] trk_read_data;

  logic         cap_start;
  logic         cap_trigger;
  logic [15:0]  cap_sel;
  logic         cap_read_en;
  logic         cap_read_det;
  logic [7:0]   cap_read_word;
  logic         cap_read_upper;
  logic [31:0]  cap_read_data;
  logic         cap_busy;
  logic         cap_done;
  logic         cap_cleared;
  logic [7:0]   cap_word_addr;

  agc_regfile #(
    .LMS_ENGINES (LMS_ENGINES)
  ) u_regfile (
    .clk             (clk_cfg),
    .rst_n           (cfg_rst_n),
    .sync_rst_n      (cfg_sync_rst_n),
    .axi_awaddr      (axi_awaddr[15:2]),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr[15:2]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .trk_write_en    (trk_write_en),
    .trk_write_track (trk_write_track),
    .trk_write_reg   (trk_write_reg),
    .trk_write_data  (trk_write_data),
    .trk_write_strb  (trk_write_strb),
    .trk_read_track  (trk_read_track),
    .trk_read_reg    (trk_read_reg),
    .trk_read_data   (trk_read_data),
    .ls_sel          (ls_sel),
    .ls_data         (ls_data),
    .core_rst_n      (core_rst_n),
    .bist_hold       (bist_hold),
    .cap_start       (cap_start),
    .cap_trigger     (cap_trigger),
    .cap_sel         (cap_sel),
    .cap_read_en     (cap_read_en),
    .cap_read_det    (cap_read_det),
    .cap_read_word   (cap_read_word),
    .cap_read_upper  (cap_read_upper),
    .cap_read_data   (cap_read_data),
    .cap_busy        (cap_busy),
    .cap_done        (cap_done),
    .cap_cleared     (cap_cleared),
    .cap_word_addr   (cap_word_addr)
  );

  agc_track_regs u_track_regs0 (
    .clk         (clk_cfg),
    .sync_rst_n  (cfg_sync_rst_n),
    .test_enable (test_enable),
    .write_en    (trk_write_en[0]),
    .write_track (trk_write_track),
    .write_reg   (trk_write_reg),
    .write_data  (trk_write_data),
    .write_strb  (trk_write_strb),
    .read_track  (trk_read_track),
    .read_reg    (trk_read_reg),
    .read_data   (trk_read_data[31:0]),
    .cfg_ctrl    (cfg_ctrl[0]),
    .cfg_gain    (cfg_gain[0]),
    .cfg_level   (cfg_level[0]),
    .cfg_ta      (cfg_ta[0])
  );

  agc_track_regs u_track_regs1 (
    .clk         (clk_cfg),
    .sync_rst_n  (cfg_sync_rst_n),
    .test_enable (test_enable),
    .write_en    (trk_write_en[1]),
    .write_track (trk_write_track),
    .write_reg   (trk_write_reg),
    .write_data  (trk_write_data),
    .write_strb  (trk_write_strb),
    .read_track  (trk_read_track),
    .read_reg    (trk_read_reg),
    .read_data   (trk_read_data[63:32]),
    .cfg_ctrl    (cfg_ctrl[1]),
    .cfg_gain    (cfg_gain[1]),
    .cfg_level   (cfg_level[1]),
    .cfg_ta      (cfg_ta[1])
  );

  agc_track_regs u_track_regs2 (
    .clk         (clk_cfg),
    .sync_rst_n  (cfg_sync_rst_n),
    .test_enable (test_enable),
    .write_en    (trk_write_en[2]),
    .write_track (trk_write_track),
    .write_reg   (trk_write_reg),
    .write_data  (trk_write_data),
    .write_strb  (trk_write_strb),
    .read_track  (trk_read_track),
    .read_reg    (trk_read_reg),
    .read_data   (trk_read_data[95:64]),
    .cfg_ctrl    (cfg_ctrl[2]),
    .cfg_gain    (cfg_gain[2]),
    .cfg_level   (cfg_level[2]),
    .cfg_ta      (cfg_ta[2])
  );

  agc_track_regs u_track_regs3 (
    .clk         (clk_cfg),
    .sync_rst_n  (cfg_sync_rst_n),
    .test_enable (test_enable),
    .write_en    (trk_write_en[3]),
    .write_track (trk_write_track),
    .write_reg   (trk_write_reg),
    .write_data  (trk_write_data),
    .write_strb  (trk_write_strb),
    .read_track  (trk_read_track),
    .read_reg    (trk_read_reg),
    .read_data   (trk_read_data[127:96]),
    .cfg_ctrl    (cfg_ctrl[3]),
    .cfg_gain    (cfg_gain[3]),
    .cfg_level   (cfg_level[3]),
    .cfg_ta      (cfg_ta[3])
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  logic        cap_bist_en;
  logic        cap_bist_men;
  logic        cap_bist_wen;
  logic        cap_bist_ren;
  logic [63:0] cap_dout_raw;
  logic [63:0] cap_dout_det;
  logic [1:0]  cap_fail;

  agc_capture u_capture (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .sync_rst_n         (core_sync_rst_n),
    .test_enable        (test_enable),
    .det_data           (det_data),
    .cap_raw            (cap_raw),
    .start              (cap_start),
    .trigger_on_dropout (cap_trigger),
    .lane_select        (cap_sel),
    .read_en            (cap_read_en),
    .read_det           (cap_read_det),
    .read_word          (cap_read_word),
    .read_upper         (cap_read_upper),
    .read_data          (cap_read_data),
    .busy               (cap_busy),
    .done               (cap_done),
    .cleared_by_bist    (cap_cleared),
    .word_addr          (cap_word_addr),
    .bist_hold          (bist_hold),
    .bist_en            (cap_bist_en),
    .bist_men           (cap_bist_men),
    .bist_wen           (cap_bist_wen),
    .bist_ren           (cap_bist_ren),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_dout_raw      (cap_dout_raw),
    .bist_dout_det      (cap_dout_det)
  );

  // --------------------------------------------------------------------------
  // Memory BIST and TAP
  // --------------------------------------------------------------------------

  logic mbist_run;
  logic mbist_done;

  mbist_ctrl u_mbist_ctrl (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .sync_rst_n   (core_sync_rst_n),
    .test_enable  (test_enable),
    .run          (mbist_run),
    .done         (mbist_done),
    .bist_hold    (bist_hold),
    .bist_en_a    (bist_en_a),
    .bist_en_b    (bist_en_b),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .cap_bist_en  (cap_bist_en),
    .cap_bist_men (cap_bist_men),
    .cap_bist_wen (cap_bist_wen),
    .cap_bist_ren (cap_bist_ren),
    .cap_dout_raw (cap_dout_raw),
    .cap_dout_det (cap_dout_det),
    .cap_fail     (cap_fail)
  );

  jtag_tap u_jtag_tap (
    .tck   (jtag_tck),
    .rst_n (tck_rst_n),
    .tms   (jtag_tms),
    .tdi   (jtag_tdi),
    .tdo   (jtag_tdo),
    .run   (mbist_run),
    .done  (mbist_done),
    .fail  ({cap_fail, window_fail})
  );

endmodule
