// ============================================================================
// agc_baseline.sv  Window sum and baseline subtraction of one track
// ============================================================================

module agc_baseline (
  input  logic               clk,
  input  logic               clk_q2,
  input  logic               clk_q3,
  input  logic               clk_sl,
  input  logic               clk_up,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               restart_sl,

  input  logic               v_q1,
  input  logic               v_q3,
  input  logic               v_sl,
  input  logic               frozen_q1,

  input  logic               baseline_en,
  input  logic        [3:0]  k_norm,
  input  logic        [3:0]  k_fast,

  input  logic        [24:0] pair_sum,
  input  logic        [24:0] pair_carry,
  input  logic               pair_low_carry,
  input  logic signed [15:0] e_sl,
  input  logic signed [15:0] e_step,

  output logic        [15:0] z_low_q3,
  output logic               z_clamp_q3,
  output logic               z_negative_q3,

  output logic               win_rd_en,
  output logic        [7:0]  win_rd_addr,
  input  logic        [15:0] win_rd_dout,
  output logic        [15:0] win_rd_data,
  output logic               win_wr_en,
  output logic        [7:0]  win_wr_addr,
  output logic        [15:0] win_wr_data,

  output logic signed [23:0] sum,
  output logic        [7:0]  pointer,
  output logic               fill_done
);

  // --------------------------------------------------------------------------
  // Q2  window read ahead
  // --------------------------------------------------------------------------

  logic [7:0] rd_pointer;
  logic       rd_fill_done;
  logic [7:0] slot_q2;
  logic       old_valid_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_pointer   <= 8'd0;
      rd_fill_done <= 1'b0;
    end else if (restart) begin
      rd_pointer   <= 8'd0;
      rd_fill_done <= 1'b0;
    end else if (v_q1) begin
      rd_pointer   <= rd_pointer + 8'd1;
      rd_fill_done <= rd_fill_done | (rd_pointer == 8'hFF);
    end
  end

  // A window read is issued only while the read flag is set, since its data
  // is used only then. restart clears the flag, and it is set again only
  // after 256 samples of the new window, long after the old window's last
  // samples have written their slots, so at no restart does port B address
  // the word that port A writes.
  assign win_rd_en   = v_q1 & rd_fill_done;
  assign win_rd_addr = rd_pointer;

  always_ff @(posedge clk_q2) begin
    slot_q2      <= rd_pointer;
    old_valid_q2 <= rd_fill_done;
  end

  // --------------------------------------------------------------------------
  // Q3  read data at the macro pins, baseline subtraction
  // --------------------------------------------------------------------------

  logic signed [23:0] b;
  logic        [24:0] b_inverted;
  logic        [24:0] fold_sum;
  logic        [24:0] fold_carry;
  logic        [25:0] fold_total;
  logic        [24:0] z_wide;
  logic        [7:0]  slot_q3;
  logic               old_valid_q3;

  // The read register also serves the port B test of the BIST collar, so it
  // loads every cycle.
  always_ff @(posedge clk) begin
    win_rd_data <= win_rd_dout;
  end

  // z = y + (c.q >>> 8) - b from the upper pair bits, -b as ~b with its +1
  // in the free carry bit and the low carry of the pair as the adder carry.
  assign b_inverted = ~{b[23], b};
  assign fold_sum   = pair_sum ^ pair_carry ^ b_inverted;
  assign fold_carry = {((pair_sum[23:0] & pair_carry[23:0]) | (pair_sum[23:0] & b_inverted[23:0]) | (pair_carry[23:0] & b_inverted[23:0])), 1'b1};
  assign fold_total = {fold_sum, 1'b1} + {fold_carry, pair_low_carry};
  assign z_wide     = fold_total[25:1];

  // sat16 is completed in SL from the clamp flag, to keep its 16-bit mux
  // out of this stage.
  always_ff @(posedge clk_q3) begin
    z_low_q3      <= z_wide[15:0];
    z_clamp_q3    <= (z_wide[24:15] != {10{z_wide[24]}});
    z_negative_q3 <= z_wide[24];
    slot_q3       <= slot_q2;
    old_valid_q3  <= old_valid_q2;
  end

  // --------------------------------------------------------------------------
  // SL  oldest error
  // --------------------------------------------------------------------------

  logic signed [15:0] e_old_step;
  logic        [7:0]  slot_sl;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      e_old_step <= '0;
    else if (v_q3 && old_valid_q3)
      e_old_step <= win_rd_data;
    else
      e_old_step <= '0;
  end

  always_ff @(posedge clk_sl) begin
    slot_sl <= slot_q3;
  end

  // --------------------------------------------------------------------------
  // UP  window write and running sum
  // --------------------------------------------------------------------------

  logic        [23:0] term_error;
  logic        [23:0] term_old;
  logic        [23:0] step_sum;
  logic        [23:0] step_carry;
  logic signed [23:0] sum_next;
  logic        [3:0]  k;

  assign win_wr_en   = v_sl;
  assign win_wr_addr = slot_sl;
  assign win_wr_data = e_sl;

  // Both error terms are zero in a bubble, so the sum holds without a mux.
  // The old error enters inverted, its +1 in the free carry bit. The sum of
  // 256 16-bit errors never leaves 24 bits, so sat24 is never active and the
  // adder wraps at 24 bits.
  assign term_error = 24'(e_step);
  assign term_old   = ~24'(e_old_step);
  assign step_sum   = sum ^ term_error ^ term_old;
  assign step_carry = {((sum[22:0] & term_error[22:0]) | (sum[22:0] & term_old[22:0]) | (term_error[22:0] & term_old[22:0])), 1'b1};
  assign sum_next   = step_sum + step_carry;

  // The window restarts in two steps. restart clears the read pointer and
  // the read flag at the edge that ends Q1, so every later sample takes a
  // slot of the new window. restart_sl clears the sum, the write pointer and
  // the fill flag three edges later, at the edge that ends SL for the last
  // sample that took its slot from the old window. Each update up to that
  // edge acts on the old window and is cleared with it, and each later one
  // acts on the new window.
  always_ff @(posedge clk_up or negedge rst_n) begin
    if (!rst_n) begin
      sum       <= '0;
      pointer   <= 8'd0;
      fill_done <= 1'b0;
    end else if (restart_sl) begin
      sum       <= '0;
      pointer   <= 8'd0;
      fill_done <= 1'b0;
    end else begin
      sum       <= sum_next;
      pointer   <= slot_sl + 8'd1;
      fill_done <= fill_done | (slot_sl == 8'hFF);
    end
  end

  // b is formed every cycle for the sample now in Q1, which reaches Q2 at
  // this edge and reads b in Q3. Its k therefore follows that sample's flag.
  assign k = frozen_q1 ? k_fast : k_norm;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      b <= '0;
    else if (baseline_en)
      b <= sum_next >>> k;
    else
      b <= '0;
  end

endmodule
