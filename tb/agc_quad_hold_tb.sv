// ============================================================================
// agc_quad_hold_tb.sv  Partition running sum across short BIST holds
// ============================================================================

`timescale 1ns/1ps

module agc_quad_hold_tb;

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
  logic [127:0] pt_east_data;
  logic         pt_east_valid;
  logic [79:0]  cfg_ctrl;
  logic [111:0] cfg_gain;
  logic [123:0] cfg_level;
  logic [127:0] cfg_ta;
  logic [3:0]   ls_sel        = '0;
  logic [31:0]  ls_data;
  logic         bist_hold     = 1'b0;
  logic [3:0]   bist_fail;
  logic [7:0]   scan_out;

  agc_quad dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .det_data      (det_data),
    .cap_raw       (cap_raw),
    .pt_west_data  (128'd0),
    .pt_west_valid (1'b0),
    .pt_east_data  (pt_east_data),
    .pt_east_valid (pt_east_valid),
    .cfg_ctrl      (cfg_ctrl),
    .cfg_gain      (cfg_gain),
    .cfg_level     (cfg_level),
    .cfg_ta        (cfg_ta),
    .ls_sel        (ls_sel),
    .ls_data       (ls_data),
    .bist_hold     (bist_hold),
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
  // Settings
  // ==========================================================================

  // Gain and LMS adaptation on, baseline subtraction off
  localparam bit [31:0] CTRL_SETTING = 32'h0004_8463;
  localparam int        AMPLITUDE    = int'(LEVEL_RESET[14:0]);
  localparam int        THRESHOLD    = int'(LEVEL_RESET[30:16]);

  initial begin
    for (int i = 0; i < 4; i++) begin
      cfg_ctrl[20 * i +: 20]  = CTRL_SETTING[19:0];
      cfg_gain[28 * i +: 28]  = GAIN_RESET[27:0];
      cfg_level[31 * i +: 31] = LEVEL_RESET[30:0];
      cfg_ta[32 * i +: 32]    = TA_RESET;
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] FAIL %s", $time, message);
  endfunction

  // ==========================================================================
  // Cycle driver and error recorder
  // ==========================================================================

  bit        traffic     = 1'b0;
  int        hold_left   = 0;
  bit        watching    = 1'b0;
  int        watched     = 0;
  bit [12:0] slot_before = BUBBLE;
  int        window [$];
  int        readback_errors = 0;

  // ls_data of this cycle holds LS_ERR of the sample whose det_data slot was
  // out one cycle earlier. The slot's decision and sample field are checked
  // against the e and z read back, so a misaligned reading fails.
  function automatic void record(bit [12:0] slot, bit [31:0] item);
    int z;
    int e;
    int d;
    z = sign_extend(32'(item[31:16]), 16);
    e = sign_extend(32'(item[15:0]), 16);
    d = (slot[11:10] == 2'b01) ? 1 : (slot[11:10] == 2'b11) ? -1 : 0;
    if (item[31:22] !== slot[9:0] || e != sat16(z - AMPLITUDE * d) ||
        d != ((z > THRESHOLD) ? 1 : (z < -THRESHOLD) ? -1 : 0)) begin
      readback_errors++;
      fail($sformatf("track %0d: LS_ERR %08h does not match det_data slot %04h", watched, item, slot));
    end
    window.push_back(e);
  endfunction

  task automatic step();
    @(negedge clk_core);
    if (watching) begin
      if (slot_before[11:10] != 2'b10)
        record(slot_before, ls_data);
      slot_before = det_data[13 * watched +: 13];
    end
    adc_valid = traffic;
    adc_data  = $urandom;
    bist_hold = hold_left > 0;
    if (hold_left > 0)
      hold_left--;
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  task automatic watch(int track);
    ls_sel      = {2'(track), 2'(LS_ERR)};
    watched     = track;
    slot_before = det_data[13 * track +: 13];
    window.delete();
    watching    = 1'b1;
  endtask

  task automatic hold(int cycles);
    hold_left = cycles;
    run(cycles);
  endtask

  // ==========================================================================
  // Sum check
  // ==========================================================================

  localparam int DRAIN = 12;

  int checks     = 0;
  int mismatches = 0;

  // Bubbles leave S and the window alone, so the sum is read with the
  // pipeline drained and compared with the last 256 errors read out.
  task automatic check_sum(int index, int length, int track);
    int sum;
    int expected;
    traffic = 1'b0;
    run(DRAIN);
    watching = 1'b0;
    ls_sel   = {2'(track), 2'(LS_SUM)};
    run(2);
    sum = int'(ls_data);
    run(1);
    if (int'(ls_data) != sum)
      fail($sformatf("track %0d: LS_SUM moved from %0d to %0d with no valid sample", track, sum, int'(ls_data)));
    traffic = 1'b1;

    checks++;
    if (window.size() < WINDOW) begin
      mismatches++;
      fail($sformatf("hold %0d N %0d track %0d: %0d errors read, %0d needed", index, length, track,
                     window.size(), WINDOW));
      return;
    end
    expected = 0;
    for (int k = window.size() - WINDOW; k < window.size(); k++)
      expected += window[k];
    $display("hold %0d N %0d track %0d: S %0d, sum of the last %0d errors %0d, difference %0d",
             index, length, track, sum, WINDOW, expected, sum - expected);
    if (sum != expected) begin
      mismatches++;
      fail($sformatf("hold %0d N %0d track %0d: S differs from the window sum by %0d", index, length, track,
                     sum - expected));
    end
  endtask

  // Track 0 is watched from the end of the hold, every later track for a
  // window of its own.
  localparam int AFTER_HOLD   = 300;
  localparam int LATER_WINDOW = 264;

  task automatic check_tracks(int index, int length);
    watch(0);
    run(AFTER_HOLD);
    check_sum(index, length, 0);
    for (int t = 1; t < 4; t++) begin
      watch(t);
      run(LATER_WINDOW);
      check_sum(index, length, t);
    end
  endtask

  // ==========================================================================
  // Window port meetings after short holds
  // ==========================================================================

  // A restart clears the read pointer while the samples read just before it
  // still write their old slots up to three edges later. An edge at which a
  // valid sample of the new window reads the word that port A writes is
  // counted here as a near meeting: only the read flag keeps port B off the
  // word, and the wrapper's assertion fails the run if it does not. The count
  // shows that the short holds below reach that edge.
  int near_meetings [4] = '{0, 0, 0, 0};

  for (genvar t = 0; t < 4; t++) begin : g_probe
    always @(posedge clk_core) begin
      if (rst_core_n && dut.g_track[t].win_wr_en === 1'b1 &&
          dut.g_track[t].u_track.u_baseline.v_q1 === 1'b1 &&
          dut.g_track[t].win_wr_addr === dut.g_track[t].u_track.u_baseline.rd_pointer)
        near_meetings[t]++;
    end
  end

  function automatic int near_total();
    return near_meetings[0] + near_meetings[1] + near_meetings[2] + near_meetings[3];
  endfunction

  // Each case restarts the window with a hold of four cycles and gives a
  // hold of one or two cycles 240 to 272 samples later at full rate, so that
  // in some cases the samples with slots 0 to 2 of the window are in flight
  // when the short hold ends. Then short holds follow a hold of one to five
  // cycles after one to eight cycles, so that they meet a window that has
  // just restarted at slot 0.
  task automatic short_holds();
    int base;
    int swept;
    int spaced;
    traffic = 1'b1;
    base    = near_total();
    for (int length = 1; length <= 2; length++) begin
      for (int gap = 240; gap <= 272; gap++) begin
        hold(4);
        run(gap);
        hold(length);
        run(8);
      end
    end
    swept  = near_total() - base;
    base   = near_total();
    for (int first = 1; first <= 5; first++) begin
      for (int gap = 1; gap <= 8; gap++) begin
        for (int length = 1; length <= 2; length++) begin
          hold(first);
          run(gap);
          hold(length);
          run(12);
        end
      end
    end
    spaced = near_total() - base;
    $display("short holds: near meetings %0d after holds at slot 0, %0d after spaced holds, per track %0d %0d %0d %0d",
             swept, spaced, near_meetings[0], near_meetings[1], near_meetings[2], near_meetings[3]);
    if (swept == 0)
      fail("no short hold at slot 0 reached a near meeting");
    if (spaced == 0)
      fail("no spaced short hold reached a near meeting");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  localparam int LENGTHS [10] = '{1, 2, 3, 4, 5, 6, 7, 8, 16, 40};
  localparam int REPEATS      = 4;

  initial begin
    int index = 0;

    fork
      begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    traffic    = 1'b1;
    run(16);

    // No hold, to show the method
    check_tracks(index++, 0);

    // The repeats place the hold soon after traffic resumes, at a random
    // pointer, long after the last restart, and while the fill counter of an
    // earlier hold is still below 256. That earlier hold ends no sooner
    // before it than an MBIST run bit may rise again.
    foreach (LENGTHS[k]) begin
      for (int r = 0; r < REPEATS; r++) begin
        case (r)
          0:       run($urandom_range(16, 40));
          1:       run($urandom_range(41, 255));
          2:       run($urandom_range(256, 600));
          default: begin
            run($urandom_range(16, 255));
            hold(LENGTHS[k]);
            run($urandom_range(110, 250));
          end
        endcase
        hold(LENGTHS[k]);
        check_tracks(index++, LENGTHS[k]);
      end
    end

    // Short holds at the window's slot 0, then one sum check
    short_holds();
    check_tracks(index++, 2);

    $display("holds %0d, track sums checked %0d, mismatches %0d, readback errors %0d",
             index, checks, mismatches, readback_errors);
    if (checks != 4 * (2 + REPEATS * $size(LENGTHS)))
      fail($sformatf("%0d sums checked", checks));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
