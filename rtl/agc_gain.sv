// ============================================================================
// agc_gain.sv  Gain multiply and gain adaptation of one track
// ============================================================================

module agc_gain (
  input  logic               clk,
  input  logic               clk_m1,
  input  logic               clk_m2,
  input  logic               rst_n,

  input  logic signed [7:0]  x_in,

  input  logic               gain_adapt_en,
  input  logic        [3:0]  mu_g,
  input  logic        [11:0] gain_init,

  input  logic               update,
  input  logic               decision_pos,
  input  logic signed [15:0] e_sl,

  output logic signed [15:0] y_m2,
  output logic        [14:0] magnitude_m2,
  output logic        [11:0] g
);

  localparam int W = 20;

  // --------------------------------------------------------------------------
  // M1  partial products of x.g to carry-save
  // --------------------------------------------------------------------------

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a,
                                              input logic [W-1:0] b,
                                              input logic [W-1:0] c);
    logic [W-1:0] bit_sum;
    logic [W-1:0] bit_carry;
    bit_sum   = a ^ b ^ c;
    bit_carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  logic [W-1:0] row [8];
  logic [W-1:0] l1_s0, l1_c0, l1_s1, l1_c1;
  logic [W-1:0] l2_s0, l2_c0, l2_s1, l2_c1;
  logic [W-1:0] l3_s, l3_c;
  logic [W-1:0] l4_s, l4_c;
  logic [W-1:0] sign_one;
  logic [W-1:0] m1_sum;
  logic [W-1:0] m1_carry;

  // The sign bit of x weighs -2^7, so its row is the inverted gain plus one.
  // The one enters at bit 0 of the first carry vector, which is always zero.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      row[i] = x_in[i] ? (W'(g) << i) : '0;
    end
    row[7] = x_in[7] ? ~(W'(g) << 7) : '0;
  end

  assign {l1_c0, l1_s0} = compress(row[0], row[1], row[2]);
  assign {l1_c1, l1_s1} = compress(row[3], row[4], row[5]);
  assign sign_one       = l1_c0 | W'(x_in[7]);

  assign {l2_c0, l2_s0} = compress(l1_s0, sign_one, l1_s1);
  assign {l2_c1, l2_s1} = compress(l1_c1, row[6], row[7]);

  assign {l3_c, l3_s}   = compress(l2_s0, l2_c0, l2_s1);

  assign {l4_c, l4_s}   = compress(l3_s, l3_c, l2_c1);

  always_ff @(posedge clk_m1) begin
    m1_sum   <= l4_s;
    m1_carry <= l4_c;
  end

  // --------------------------------------------------------------------------
  // M2  final add
  // --------------------------------------------------------------------------

  logic [W-1:0] product;

  assign product = m1_sum + m1_carry;

  // The one's complement magnitude feeds the squarer in Q1, registered here
  // to keep the inversion out of that stage.
  always_ff @(posedge clk_m2) begin
    y_m2         <= product[19:4];
    magnitude_m2 <= product[18:4] ^ {15{product[19]}};
  end

  // --------------------------------------------------------------------------
  // UP  gain update
  // --------------------------------------------------------------------------

  logic signed [15:0] e_shifted;
  logic        [17:0] operand;
  logic               increment;
  logic               low_bits_set;
  logic        [15:0] low_mask;
  logic        [18:0] g_sum;
  logic signed [17:0] g_wide;
  logic        [11:0] g_next;

  // g - (s >>> mu_g) without negating e first. For d > 0 it is
  // g + ~(e >>> mu_g) + 1. For d < 0, (-e) >>> mu_g equals
  // ~(e >>> mu_g) + 1 when the low mu_g bits of e are zero and
  // ~(e >>> mu_g) otherwise, so it is g + (e >>> mu_g) + (low bits set).
  assign e_shifted    = e_sl >>> mu_g;
  assign low_mask     = ~(16'hFFFF << mu_g);
  assign low_bits_set = |(e_sl & low_mask);
  assign operand      = decision_pos ? ~18'(e_shifted) : 18'(e_shifted);
  assign increment    = decision_pos | low_bits_set;
  assign g_sum        = {6'b0, g, 1'b1} + {operand, increment};
  assign g_wide       = g_sum[18:1];

  always_comb begin
    if (g_wide[17])
      g_next = 12'd0;
    else if (|g_wide[16:12])
      g_next = 12'd4095;
    else
      g_next = g_wide[11:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      g <= 12'h400;
    else if (!gain_adapt_en)
      g <= gain_init;
    else if (update)
      g <= g_next;
  end

endmodule
