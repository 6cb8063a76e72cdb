// ============================================================================
// agc_quad_lms2_tb.sv  Partition testbench with two LMS engines
// ============================================================================

`timescale 1ns/1ps

module agc_quad_lms2_tb;

  import agc_model::*;

  // ==========================================================================
  // Clock and design under test
  // ==========================================================================

  real  period_ns = 7.27;
  logic clk_core  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  logic         rst_core_n    = 1'b0;
  logic [31:0]  adc_data      = '0;
  logic         adc_valid     = 1'b0;
  logic [51:0]  det_data;
  logic [31:0]  cap_raw;
  logic [127:0] pt_west_data  = '0;
  logic         pt_west_valid = 1'b0;
  logic [127:0] pt_east_data;
  logic         pt_east_valid;
  logic [79:0]  cfg_ctrl;
  logic [111:0] cfg_gain;
  logic [123:0] cfg_level;
  logic [127:0] cfg_ta;
  logic [3:0]   ls_sel        = '0;
  logic [31:0]  ls_data;
  logic [3:0]   bist_fail;
  logic [7:0]   scan_out;

  agc_quad #(
    .LMS_ENGINES (2)
  ) dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .det_data      (det_data),
    .cap_raw       (cap_raw),
    .pt_west_data  (pt_west_data),
    .pt_west_valid (pt_west_valid),
    .pt_east_data  (pt_east_data),
    .pt_east_valid (pt_east_valid),
    .cfg_ctrl      (cfg_ctrl),
    .cfg_gain      (cfg_gain),
    .cfg_level     (cfg_level),
    .cfg_ta        (cfg_ta),
    .ls_sel        (ls_sel),
    .ls_data       (ls_data),
    .bist_hold     (1'b0),
    .bist_en_a     (1'b0),
    .bist_en_b     (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_cmp      (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Settings and model
  // ==========================================================================

  // mu_c differs per track so that a swapped grant shows on det_data
  bit [31:0] ctrl_setting [4] = '{32'h0004_8067, 32'h0004_8167, 32'h0004_8167, 32'h0004_8067};
  bit [31:0] gain_setting [4] = '{32'h04B0_0400, 32'hFB50_0400, 32'h04B0_0400, 32'hFB50_0400};

  agc_quad_model model;

  initial begin
    model = new(2);
    for (int i = 0; i < 4; i++) begin
      model.track[i].ctrl = ctrl_setting[i];
      cfg_ctrl[20 * i +: 20]  = ctrl_setting[i][19:0];
      model.track[i].gain = gain_setting[i];
      cfg_gain[28 * i +: 28]  = gain_setting[i][27:0];
      cfg_level[31 * i +: 31] = LEVEL_RESET[30:0];
      cfg_ta[32 * i +: 32]    = TA_RESET;
    end
    model.reset();
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  int         errors = 0;
  bit         sampled_valid;
  bit [31:0]  sampled_data;
  bit         sampled_reset;
  bit         running = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("[%0t] FAIL %s", $time, message);
  endfunction

  always @(posedge clk_core) begin
    sampled_valid = adc_valid;
    sampled_data  = adc_data;
    sampled_reset = rst_core_n;
  end

  always @(negedge clk_core) begin
    int x [4];
    if (!sampled_reset) begin
      model.reset();
      running = 1'b1;
    end else if (running) begin
      for (int i = 0; i < 4; i++)
        x[i] = sign_extend(32'(sampled_data[8 * i +: 8]), 8);
      model.step(sampled_valid, x);
    end
    if (running) begin
      if (det_data !== model.det_data())
        fail($sformatf("det_data %h expected %h", det_data, model.det_data()));
      if (cap_raw !== model.cap_raw())
        fail($sformatf("cap_raw %h expected %h", cap_raw, model.cap_raw()));
    end
    if (pt_east_valid !== pt_west_valid || pt_east_data !== pt_west_data)
      fail("pass-through feedthrough differs");
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  bit [2:0] nrz_bits [4];

  function automatic bit [7:0] sample(int i);
    int level;
    nrz_bits[i] = {nrz_bits[i][1:0], 1'($urandom)};
    level = int'(nrz_bits[i][0]) - int'(nrz_bits[i][2]);
    return 8'(24 * level + ((level > 0) ? 6 : 0) + int'($urandom_range(0, 10)) - 5);
  endfunction

  // Valid when the cycle count modulo period is in mask
  task automatic traffic(int cycles, int period, bit [3:0] mask);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      adc_valid = mask[n % period];
      for (int i = 0; i < 4; i++)
        adc_data[8 * i +: 8] = sample(i);
      pt_west_valid = $urandom_range(0, 1);
      pt_west_data  = {4{32'($urandom)}};
    end
    @(negedge clk_core);
    adc_valid = 1'b0;
    repeat (16) @(negedge clk_core);
  endtask

  // Coefficients back to coef_init, far from where they settle, so that a
  // served track must move
  task automatic restart_coefficients();
    for (int lms_on = 0; lms_on < 2; lms_on++) begin
      @(negedge clk_core);
      for (int i = 0; i < 4; i++) begin
        model.track[i].ctrl[1]  = 1'(lms_on);
        cfg_ctrl[20 * i + 1]    = 1'(lms_on);
      end
      repeat (8) @(negedge clk_core);
    end
  endtask

  task automatic read_coefficients(output bit [11:0] coefficient [4]);
    bit [31:0] want;
    for (int i = 0; i < 4; i++) begin
      @(negedge clk_core);
      ls_sel = {2'(i), 2'(LS_GAIN)};
      repeat (2) @(negedge clk_core);
      want = model.track[i].loop_state(LS_GAIN);
      if (ls_data !== want)
        fail($sformatf("LS_GAIN track %0d: %08h expected %08h", i, ls_data, want));
      coefficient[i] = ls_data[27:16];
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    bit [11:0] before_pattern [4];
    bit [11:0] after_pattern [4];
    int        periods [5]   = '{2, 2, 4, 4, 1};
    bit [3:0]  masks [5]     = '{4'b0001, 4'b0010, 4'b0001, 4'b0101, 4'b0001};

    fork
      begin
        #200us;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);

    foreach (periods[k]) begin
      restart_coefficients();
      read_coefficients(before_pattern);
      traffic(400, periods[k], masks[k]);
      read_coefficients(after_pattern);
      for (int i = 0; i < 4; i++)
        if (after_pattern[i] == before_pattern[i])
          fail($sformatf("coefficient of track %0d did not move, valid period %0d mask %b", i, periods[k], masks[k]));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
