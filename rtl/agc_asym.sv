// ============================================================================
// agc_asym.sv  Quadratic asymmetry term of one track
// ============================================================================

module agc_asym (
  input  logic               clk,
  input  logic               clk_q1,
  input  logic               clk_q2,
  input  logic               rst_n,

  input  logic               negative_m2,
  input  logic        [14:0] magnitude_m2,
  input  logic signed [15:0] y_q1,

  input  logic               lms_en,
  input  logic signed [11:0] coef_init,
  input  logic               coef_we,
  input  logic signed [11:0] coef_wdata,

  output logic        [9:0]  q_q1,
  output logic        [24:0] pair_sum,
  output logic        [24:0] pair_carry,
  output logic               pair_low_carry,
  output logic signed [11:0] c
);

  localparam int SQUARE_ROWS = 16;
  localparam int W           = 33;

  // --------------------------------------------------------------------------
  // Q1  q = y.y >> 20
  // --------------------------------------------------------------------------

  // Rows are compressed three to two until two remain.
  function automatic logic [59:0] reduce(input logic [SQUARE_ROWS-1:0][29:0] rows);
    logic [SQUARE_ROWS-1:0][29:0] work;
    logic [29:0]                  first;
    logic [29:0]                  second;
    logic [29:0]                  third;
    int                           count;
    int                           next;

    work  = rows;
    count = SQUARE_ROWS;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i < SQUARE_ROWS; i += 3) begin
        if (i + 2 < count) begin
          first          = work[i];
          second         = work[i + 1];
          third          = work[i + 2];
          work[next]     = first ^ second ^ third;
          work[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          next += 2;
        end else begin
          for (int j = i; j < count; j++) begin
            work[next] = work[j];
            next += 1;
          end
        end
      end
      count = next;
    end
    return {work[1], work[0]};
  endfunction

  logic [SQUARE_ROWS-1:0][29:0] square_row;
  logic [29:0]                  square_sum;
  logic [29:0]                  square_carry;
  logic [29:0]                  square;

  // With a = y ^ sign (one's complement), y.y = a.a + sign.(2a + 1), so the
  // square needs no increment. The a.a rows use the symmetry of a squarer.
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      square_row[i] = magnitude_m2[i] ? ((30'(magnitude_m2 >> (i + 1)) << (2 * i + 2)) | (30'd1 << (2 * i))) : '0;
    end
    square_row[15] = negative_m2 ? 30'({magnitude_m2, 1'b1}) : '0;
  end

  assign {square_carry, square_sum} = reduce(square_row);
  assign square                     = square_sum + square_carry;

  always_ff @(posedge clk_q1) begin
    q_q1 <= square[29:20];
  end

  // --------------------------------------------------------------------------
  // Q2  c.q to carry-save
  // --------------------------------------------------------------------------

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a,
                                              input logic [W-1:0] b,
                                              input logic [W-1:0] d);
    logic [W-1:0] bit_sum;
    logic [W-1:0] bit_carry;
    bit_sum   = a ^ b ^ d;
    bit_carry = ((a & b) | (a & d) | (b & d)) << 1;
    return {bit_carry, bit_sum};
  endfunction

  logic [W-1:0] row [11];
  logic [W-1:0] l1_s0, l1_c0, l1_s1, l1_c1, l1_s2, l1_c2;
  logic [W-1:0] l2_s0, l2_c0, l2_s1, l2_c1;
  logic [W-1:0] l3_s0, l3_c0, l3_s1, l3_c1;
  logic [W-1:0] l4_s, l4_c;
  logic [W-1:0] l5_s, l5_c;

  // The pair holds y.256 + c.q, sign-extended to the width of the Q3 sum,
  // so Q3 finds z in one subtraction of b.
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      row[i] = q_q1[i] ? (W'(c) << i) : '0;
    end
    row[10] = W'(y_q1) << 8;
  end

  assign {l1_c0, l1_s0} = compress(row[0], row[1], row[2]);
  assign {l1_c1, l1_s1} = compress(row[3], row[4], row[5]);
  assign {l1_c2, l1_s2} = compress(row[6], row[7], row[8]);

  assign {l2_c0, l2_s0} = compress(l1_s0, l1_c0, l1_s1);
  assign {l2_c1, l2_s1} = compress(l1_c1, l1_s2, l1_c2);

  assign {l3_c0, l3_s0} = compress(l2_s0, l2_c0, l2_s1);
  assign {l3_c1, l3_s1} = compress(l2_c1, row[9], row[10]);

  assign {l4_c, l4_s}   = compress(l3_s0, l3_c0, l3_s1);

  assign {l5_c, l5_s}   = compress(l4_s, l4_c, l3_c1);

  logic [8:0] low_sum;

  // Only the carry out of bits [7:0] reaches z, so Q2 resolves it and Q3
  // adds 25 bits instead of 33.
  assign low_sum = {1'b0, l5_s[7:0]} + {1'b0, l5_c[7:0]};

  always_ff @(posedge clk_q2) begin
    pair_sum       <= l5_s[32:8];
    pair_carry     <= l5_c[32:8];
    pair_low_carry <= low_sum[8];
  end

  // --------------------------------------------------------------------------
  // Coefficient
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      c <= '0;
    else if (!lms_en)
      c <= coef_init;
    else if (coef_we)
      c <= coef_wdata;
  end

endmodule
