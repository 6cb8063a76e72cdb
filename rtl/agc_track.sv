// ============================================================================
// agc_track.sv  One AGC track from ADC sample to decision
// ============================================================================

module agc_track (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               hold,
  input  logic               restart,

  input  logic signed [7:0]  adc_x,
  input  logic               adc_valid,

  input  logic        [19:0] cfg_ctrl,
  input  logic        [27:0] cfg_gain,
  input  logic        [30:0] cfg_level,
  input  logic        [31:0] cfg_ta,

  output logic        [12:0] det,
  output logic        [7:0]  cap,

  input  logic        [1:0]  ls_item,
  output logic        [31:0] ls_word,

  output logic               win_rd_en,
  output logic        [7:0]  win_rd_addr,
  input  logic        [15:0] win_rd_dout,
  output logic        [15:0] win_rd_data,
  output logic               win_wr_en,
  output logic        [7:0]  win_wr_addr,
  output logic        [15:0] win_wr_data,

  output logic               lms_req,
  output logic signed [15:0] lms_e,
  output logic        [9:0]  lms_q,
  output logic signed [11:0] coef,
  output logic        [3:0]  mu_c,
  input  logic               coef_we,
  input  logic signed [11:0] coef_wdata
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam logic [97:0] SETTINGS_RESET = {
    8'd16, 8'd4, 8'h7F,   // release, enter, ta_level
    15'h0800,             // T
    15'h1000,             // A
    12'h000,              // coef_init
    12'h400,              // gain_init
    20'h48467             // CTRL
  };

  logic [97:0] settings;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settings <= SETTINGS_RESET;
    else
      settings <= {cfg_ta[23:0], cfg_level[30:16], cfg_level[14:0],
                   cfg_gain[27:16], cfg_gain[11:0], cfg_ctrl};
  end

  logic               gain_adapt_en;
  logic               lms_en;
  logic               baseline_en;
  logic               ta_en;
  logic        [3:0]  mu_g;
  logic        [3:0]  k_norm;
  logic        [3:0]  k_fast;
  logic        [11:0] gain_init;
  logic signed [11:0] coef_init;
  logic        [14:0] amplitude;
  logic        [14:0] threshold;
  logic        [7:0]  ta_level;
  logic        [7:0]  enter_len;
  logic        [7:0]  release_len;

  assign gain_adapt_en = settings[0];
  assign lms_en        = settings[1];
  assign baseline_en   = settings[2];
  assign ta_en         = settings[3];
  assign mu_g          = settings[7:4];
  assign mu_c          = settings[11:8];
  assign k_norm        = settings[15:12];
  assign k_fast        = settings[19:16];
  assign gain_init     = settings[31:20];
  assign coef_init     = settings[43:32];
  assign amplitude     = settings[58:44];
  assign threshold     = settings[73:59];
  assign ta_level      = settings[81:74];
  assign enter_len     = settings[89:82];
  assign release_len   = settings[97:90];

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic v_in, v_m1, v_m2, v_q1, v_q2, v_q3, v_sl;
  logic in_enable;

  // restart clears the window's read side at the edge that ends Q1. The
  // samples then in Q2 to SL still carry slots and read flags of the old
  // window, so the update side clears with the last of them, at the edge
  // that ends its SL stage: restart_sl follows the restart through Q2 to SL.
  logic restart_q2, restart_q3, restart_sl;

  assign in_enable = adc_valid & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_in <= 1'b0;
      v_m1 <= 1'b0;
      v_m2 <= 1'b0;
      v_q1 <= 1'b0;
      v_q2 <= 1'b0;
      v_q3 <= 1'b0;
      v_sl <= 1'b0;
      restart_q2 <= 1'b0;
      restart_q3 <= 1'b0;
      restart_sl <= 1'b0;
    end else begin
      v_in <= in_enable;
      v_m1 <= v_in;
      v_m2 <= v_m1;
      v_q1 <= v_m2;
      v_q2 <= v_q1;
      v_q3 <= v_q2;
      v_sl <= v_q3;
      restart_q2 <= restart;
      restart_q3 <= restart_q2;
      restart_sl <= restart_q3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage clock gates
  // --------------------------------------------------------------------------

  logic clk_in, clk_m1, clk_m2, clk_q1, clk_q2, clk_q3, clk_sl, clk_up;

  clock_gate u_gate_in (.clk(clk), .enable(in_enable),      .test_enable(test_enable), .gclk(clk_in));
  clock_gate u_gate_m1 (.clk(clk), .enable(v_in),           .test_enable(test_enable), .gclk(clk_m1));
  clock_gate u_gate_m2 (.clk(clk), .enable(v_m1),           .test_enable(test_enable), .gclk(clk_m2));
  clock_gate u_gate_q1 (.clk(clk), .enable(v_m2),           .test_enable(test_enable), .gclk(clk_q1));
  clock_gate u_gate_q2 (.clk(clk), .enable(v_q1),           .test_enable(test_enable), .gclk(clk_q2));
  clock_gate u_gate_q3 (.clk(clk), .enable(v_q2),           .test_enable(test_enable), .gclk(clk_q3));
  // The slicer and update stages hold registers with an asynchronous reset.
  // Their gates also open while reset is asserted, so that those registers
  // see clock edges under reset and leave it in their reset state even when
  // the reset never had a falling edge (a synchronizer that starts low).
  clock_gate u_gate_sl (.clk(clk), .enable(v_q3 | ~rst_n),  .test_enable(test_enable), .gclk(clk_sl));
  clock_gate u_gate_up (.clk(clk), .enable(v_sl | restart_sl | ~rst_n), .test_enable(test_enable), .gclk(clk_up));

  // --------------------------------------------------------------------------
  // Sample and flag pipeline
  // --------------------------------------------------------------------------

  logic signed [7:0]  x_in, x_m1, x_m2, x_q1, x_q2, x_q3;
  logic               drop_m1, drop_m2, drop_q1, drop_q2, drop_q3, drop_sl;
  logic signed [15:0] y_m2, y_q1;
  logic        [14:0] magnitude_m2;
  logic        [9:0]  q_q1, q_q2, q_q3, q_sl;
  logic               dropout;

  always_ff @(posedge clk_in) begin
    x_in <= adc_x;
  end

  always_ff @(posedge clk_m1) begin
    x_m1    <= x_in;
    drop_m1 <= dropout;
  end

  always_ff @(posedge clk_m2) begin
    x_m2    <= x_m1;
    drop_m2 <= drop_m1;
  end

  always_ff @(posedge clk_q1) begin
    x_q1    <= x_m2;
    drop_q1 <= drop_m2;
    y_q1    <= y_m2;
  end

  always_ff @(posedge clk_q2) begin
    x_q2    <= x_q1;
    drop_q2 <= drop_q1;
    q_q2    <= q_q1;
  end

  always_ff @(posedge clk_q3) begin
    x_q3    <= x_q2;
    drop_q3 <= drop_q2;
    q_q3    <= q_q2;
  end

  always_ff @(posedge clk_sl) begin
    drop_sl <= drop_q3;
    q_sl    <= q_q3;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic        [1:0]  ta_state;
  logic        [7:0]  ta_count;
  logic        [11:0] g;
  logic        [24:0] pair_sum;
  logic        [24:0] pair_carry;
  logic               pair_low_carry;
  logic        [15:0] z_low_q3;
  logic               z_clamp_q3;
  logic               z_negative_q3;
  logic signed [15:0] e_sl;
  logic signed [15:0] e_step;
  logic signed [15:0] z_sl;
  logic               decision_pos;
  logic               decision_nonzero;
  logic signed [23:0] sum;
  logic        [7:0]  pointer;
  logic               fill_done;
  logic               gain_update;

  assign gain_update = v_sl & ~drop_sl & decision_nonzero;

  agc_ta_detect u_ta_detect (
    .clk         (clk),
    .rst_n       (rst_n),
    .valid       (v_in),
    .x_in        (x_in),
    .ta_en       (ta_en),
    .ta_level    (ta_level),
    .enter_len   (enter_len),
    .release_len (release_len),
    .dropout     (dropout),
    .state       (ta_state),
    .count       (ta_count)
  );

  agc_gain u_gain (
    .clk           (clk),
    .clk_m1        (clk_m1),
    .clk_m2        (clk_m2),
    .rst_n         (rst_n),
    .x_in          (x_in),
    .gain_adapt_en (gain_adapt_en),
    .mu_g          (mu_g),
    .gain_init     (gain_init),
    .update        (gain_update),
    .decision_pos  (decision_pos),
    .e_sl          (e_sl),
    .y_m2          (y_m2),
    .magnitude_m2  (magnitude_m2),
    .g             (g)
  );

  agc_asym u_asym (
    .clk            (clk),
    .clk_q1         (clk_q1),
    .clk_q2         (clk_q2),
    .rst_n          (rst_n),
    .negative_m2    (y_m2[15]),
    .magnitude_m2   (magnitude_m2),
    .y_q1           (y_q1),
    .lms_en         (lms_en),
    .coef_init      (coef_init),
    .coef_we        (coef_we),
    .coef_wdata     (coef_wdata),
    .q_q1           (q_q1),
    .pair_sum       (pair_sum),
    .pair_carry     (pair_carry),
    .pair_low_carry (pair_low_carry),
    .c              (coef)
  );

  agc_baseline u_baseline (
    .clk            (clk),
    .clk_q2         (clk_q2),
    .clk_q3         (clk_q3),
    .clk_sl         (clk_sl),
    .clk_up         (clk_up),
    .rst_n          (rst_n),
    .restart        (restart),
    .restart_sl     (restart_sl),
    .v_q1           (v_q1),
    .v_q3           (v_q3),
    .v_sl           (v_sl),
    .frozen_q1      (drop_q1),
    .baseline_en    (baseline_en),
    .k_norm         (k_norm),
    .k_fast         (k_fast),
    .pair_sum       (pair_sum),
    .pair_carry     (pair_carry),
    .pair_low_carry (pair_low_carry),
    .e_sl           (e_sl),
    .e_step         (e_step),
    .z_low_q3       (z_low_q3),
    .z_clamp_q3     (z_clamp_q3),
    .z_negative_q3  (z_negative_q3),
    .win_rd_en      (win_rd_en),
    .win_rd_addr    (win_rd_addr),
    .win_rd_dout    (win_rd_dout),
    .win_rd_data    (win_rd_data),
    .win_wr_en      (win_wr_en),
    .win_wr_addr    (win_wr_addr),
    .win_wr_data    (win_wr_data),
    .sum            (sum),
    .pointer        (pointer),
    .fill_done      (fill_done)
  );

  agc_slicer u_slicer (
    .clk              (clk),
    .clk_sl           (clk_sl),
    .rst_n            (rst_n),
    .v_q3             (v_q3),
    .frozen_q3        (drop_q3),
    .z_low_q3         (z_low_q3),
    .z_clamp_q3       (z_clamp_q3),
    .z_negative_q3    (z_negative_q3),
    .threshold        (threshold),
    .amplitude        (amplitude),
    .det              (det),
    .e_sl             (e_sl),
    .e_step           (e_step),
    .z_sl             (z_sl),
    .decision_pos     (decision_pos),
    .decision_nonzero (decision_nonzero)
  );

  // --------------------------------------------------------------------------
  // Raw sample output
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cap <= 8'd0;
    else if (v_q3)
      cap <= x_q3;
    else
      cap <= 8'd0;
  end

  // --------------------------------------------------------------------------
  // LMS request
  // --------------------------------------------------------------------------

  assign lms_req = v_sl & ~drop_sl & lms_en;
  assign lms_e   = e_sl;
  assign lms_q   = q_sl;

  // --------------------------------------------------------------------------
  // Loop-state readback
  // --------------------------------------------------------------------------

  always_comb begin
    case (ls_item)
      2'd0:    ls_word = {4'd0, coef, 4'd0, g};
      2'd1:    ls_word = 32'(sum);
      2'd2:    ls_word = {7'd0, fill_done, pointer, ta_count, 6'd0, ta_state};
      default: ls_word = {z_sl, e_sl};
    endcase
  end

endmodule
