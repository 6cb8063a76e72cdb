// ============================================================================
// agc_slicer.sv  Ternary slicer and output register of one track
// ============================================================================

module agc_slicer (
  input  logic               clk,
  input  logic               clk_sl,
  input  logic               rst_n,

  input  logic               v_q3,
  input  logic               frozen_q3,
  input  logic        [15:0] z_low_q3,
  input  logic               z_clamp_q3,
  input  logic               z_negative_q3,

  input  logic        [14:0] threshold,
  input  logic        [14:0] amplitude,

  output logic        [12:0] det,
  output logic signed [15:0] e_sl,
  output logic signed [15:0] e_step,
  output logic signed [15:0] z_sl,
  output logic               decision_pos,
  output logic               decision_nonzero
);

  localparam logic [1:0] CODE_ZERO   = 2'b00;
  localparam logic [1:0] CODE_PLUS   = 2'b01;
  localparam logic [1:0] CODE_BUBBLE = 2'b10;
  localparam logic [1:0] CODE_MINUS  = 2'b11;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic signed [15:0] z_q3;

  always_comb begin
    if (z_clamp_q3)
      z_q3 = z_negative_q3 ? 16'sh8000 : 16'sh7FFF;
    else
      z_q3 = z_low_q3;
  end

  logic signed [16:0] z_ext;
  logic signed [16:0] t_ext;
  logic               above;
  logic               below;

  assign z_ext = 17'(z_q3);
  assign t_ext = $signed({2'b00, threshold});
  assign above = z_ext > t_ext;
  assign below = z_ext < -t_ext;

  // --------------------------------------------------------------------------
  // Error
  // --------------------------------------------------------------------------

  function automatic logic signed [15:0] sat16(input logic signed [16:0] value);
    if (value[16] != value[15])
      return value[16] ? 16'sh8000 : 16'sh7FFF;
    else
      return value[15:0];
  endfunction

  logic signed [16:0] a_ext;
  logic signed [15:0] e_minus_a;
  logic signed [15:0] e_plus_a;
  logic signed [15:0] e_next;

  assign a_ext     = $signed({2'b00, amplitude});
  assign e_minus_a = sat16(z_ext - a_ext);
  assign e_plus_a  = sat16(z_ext + a_ext);

  always_comb begin
    if (above)
      e_next = e_minus_a;
    else if (below)
      e_next = e_plus_a;
    else
      e_next = z_q3;
  end

  // --------------------------------------------------------------------------
  // SL registers
  // --------------------------------------------------------------------------

  logic [1:0] code;

  always_comb begin
    if (above)
      code = CODE_PLUS;
    else if (below)
      code = CODE_MINUS;
    else
      code = CODE_ZERO;
  end

  // A bubble slot repeats the dropout bit already on the output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      det <= {1'b0, CODE_BUBBLE, 10'd0};
    else if (v_q3)
      det <= {frozen_q3, code, z_q3[15:6]};
    else
      det <= {det[12], CODE_BUBBLE, 10'd0};
  end

  // The running sum adds e_step, which is zero in a bubble slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      e_step <= '0;
    else if (v_q3)
      e_step <= e_next;
    else
      e_step <= '0;
  end

  always_ff @(posedge clk_sl or negedge rst_n) begin
    if (!rst_n) begin
      e_sl             <= '0;
      z_sl             <= '0;
      decision_pos     <= 1'b0;
      decision_nonzero <= 1'b0;
    end else begin
      e_sl             <= e_next;
      z_sl             <= z_q3;
      decision_pos     <= above;
      decision_nonzero <= above | below;
    end
  end

endmodule
