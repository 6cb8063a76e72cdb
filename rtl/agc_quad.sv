// ============================================================================
// agc_quad.sv  Partition of four AGC tracks
// ============================================================================

module agc_quad #(
  parameter int LMS_ENGINES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,

  input  logic [31:0]  adc_data,
  input  logic         adc_valid,
  output logic [51:0]  det_data,
  output logic [31:0]  cap_raw,

  input  logic [127:0] pt_west_data,
  input  logic         pt_west_valid,
  output logic [127:0] pt_east_data,
  output logic         pt_east_valid,

  input  logic [79:0]  cfg_ctrl,
  input  logic [111:0] cfg_gain,
  input  logic [123:0] cfg_level,
  input  logic [127:0] cfg_ta,

  input  logic [3:0]   ls_sel,
  output logic [31:0]  ls_data,

  input  logic         bist_hold,
  input  logic         bist_en_a,
  input  logic         bist_en_b,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_cmp,
  input  logic         bist_clear,
  output logic [3:0]   bist_fail,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int TRACKS_PER_ENGINE = 4 / LMS_ENGINES;

  if (LMS_ENGINES != 2 && LMS_ENGINES != 4) begin : g_engines_check
    $error("LMS_ENGINES must be 2 or 4");
  end

  // --------------------------------------------------------------------------
  // Pass-through and scan
  // --------------------------------------------------------------------------

  assign pt_east_data  = pt_west_data;
  assign pt_east_valid = pt_west_valid;

  // The flow stitches the chains and drives scan_out, so scan_in has no
  // reader here.
  assign scan_out = 8'd0;

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  // --------------------------------------------------------------------------
  // BIST collar
  // --------------------------------------------------------------------------

  logic             hold;
  logic             restart;
  logic             a_bist_en, a_bist_men, a_bist_wen, a_bist_ren;
  logic [7:0]       a_bist_addr;
  logic [15:0]      a_bist_din;
  logic             b_bist_en, b_bist_men, b_bist_wen, b_bist_ren;
  logic [7:0]       b_bist_addr;
  logic [15:0]      b_bist_din;
  logic [3:0][15:0] a_dout;
  logic [3:0][15:0] win_rd_data;

  bist_collar u_bist_collar (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .test_enable (test_enable),
    .bist_hold   (bist_hold),
    .bist_en_a   (bist_en_a),
    .bist_en_b   (bist_en_b),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .hold        (hold),
    .restart     (restart),
    .a_bist_en   (a_bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (a_bist_wen),
    .a_bist_ren  (a_bist_ren),
    .a_bist_addr (a_bist_addr),
    .a_bist_din  (a_bist_din),
    .b_bist_en   (b_bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (b_bist_wen),
    .b_bist_ren  (b_bist_ren),
    .b_bist_addr (b_bist_addr),
    .b_bist_din  (b_bist_din),
    .a_dout      (a_dout),
    .b_data      (win_rd_data)
  );

  // --------------------------------------------------------------------------
  // Tracks and window SRAMs
  // --------------------------------------------------------------------------

  logic [3:0]        lms_req;
  logic [3:0][15:0]  lms_e;
  logic [3:0][9:0]   lms_q;
  logic [3:0][11:0]  coef;
  logic [3:0][3:0]   mu_c;
  logic [3:0]        coef_we;
  logic [3:0][11:0]  coef_wdata;
  logic [3:0][31:0]  ls_word;

  for (genvar i = 0; i < 4; i++) begin : g_track
    logic        win_rd_en;
    logic [7:0]  win_rd_addr;
    logic [15:0] win_rd_dout;
    logic        win_wr_en;
    logic [7:0]  win_wr_addr;
    logic [15:0] win_wr_data;

    agc_track u_track (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .test_enable (test_enable),
      .hold        (hold),
      .restart     (restart),
      .adc_x       (adc_data[8*i +: 8]),
      .adc_valid   (adc_valid),
      .cfg_ctrl    (cfg_ctrl[20*i +: 20]),
      .cfg_gain    (cfg_gain[28*i +: 28]),
      .cfg_level   (cfg_level[31*i +: 31]),
      .cfg_ta      (cfg_ta[32*i +: 32]),
      .det         (det_data[13*i +: 13]),
      .cap         (cap_raw[8*i +: 8]),
      .ls_item     (ls_sel[1:0]),
      .ls_word     (ls_word[i]),
      .win_rd_en   (win_rd_en),
      .win_rd_addr (win_rd_addr),
      .win_rd_dout (win_rd_dout),
      .win_rd_data (win_rd_data[i]),
      .win_wr_en   (win_wr_en),
      .win_wr_addr (win_wr_addr),
      .win_wr_data (win_wr_data),
      .lms_req     (lms_req[i]),
      .lms_e       (lms_e[i]),
      .lms_q       (lms_q[i]),
      .coef        (coef[i]),
      .mu_c        (mu_c[i]),
      .coef_we     (coef_we[i]),
      .coef_wdata  (coef_wdata[i])
    );

    sram_2p_256x16 u_window (
      .clk         (clk_core),
      .a_men       (win_wr_en),
      .a_wen       (win_wr_en),
      .a_addr      (win_wr_addr),
      .a_din       (win_wr_data),
      .a_dout      (a_dout[i]),
      .b_men       (win_rd_en),
      .b_ren       (win_rd_en),
      .b_addr      (win_rd_addr),
      .b_dout      (win_rd_dout),
      .a_bist_en   (a_bist_en),
      .a_bist_men  (a_bist_men),
      .a_bist_wen  (a_bist_wen),
      .a_bist_ren  (a_bist_ren),
      .a_bist_addr (a_bist_addr),
      .a_bist_din  (a_bist_din),
      .b_bist_en   (b_bist_en),
      .b_bist_men  (b_bist_men),
      .b_bist_wen  (b_bist_wen),
      .b_bist_ren  (b_bist_ren),
      .b_bist_addr (b_bist_addr),
      .b_bist_din  (b_bist_din)
    );
  end

  // --------------------------------------------------------------------------
  // LMS engines
  // --------------------------------------------------------------------------

  for (genvar j = 0; j < LMS_ENGINES; j++) begin : g_lms
    localparam int FIRST = j * TRACKS_PER_ENGINE;

    agc_lms #(
      .TRACKS (TRACKS_PER_ENGINE)
    ) u_lms (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .test_enable (test_enable),
      .req         (lms_req[FIRST +: TRACKS_PER_ENGINE]),
      .req_e       (lms_e[FIRST +: TRACKS_PER_ENGINE]),
      .req_q       (lms_q[FIRST +: TRACKS_PER_ENGINE]),
      .coef        (coef[FIRST +: TRACKS_PER_ENGINE]),
      .mu_c        (mu_c[FIRST +: TRACKS_PER_ENGINE]),
      .coef_we     (coef_we[FIRST +: TRACKS_PER_ENGINE]),
      .coef_wdata  (coef_wdata[FIRST +: TRACKS_PER_ENGINE])
    );
  end

  // --------------------------------------------------------------------------
  // Loop-state readback
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      ls_data <= 32'd0;
    else
      ls_data <= ls_word[ls_sel[3:2]];
  end

endmodule
