// ============================================================================
// agc_lms.sv  Asymmetry coefficient update engine
// ============================================================================

module agc_lms #(
  parameter int TRACKS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic [TRACKS-1:0]       req,
  input  logic [TRACKS-1:0][15:0] req_e,
  input  logic [TRACKS-1:0][9:0]  req_q,

  input  logic [TRACKS-1:0][11:0] coef,
  input  logic [TRACKS-1:0][3:0]  mu_c,
  output logic [TRACKS-1:0]       coef_we,
  output logic [TRACKS-1:0][11:0] coef_wdata
);

  localparam int INDEX_BITS   = (TRACKS > 1) ? $clog2(TRACKS) : 1;
  localparam int PRODUCT_ROWS = 10;

  // --------------------------------------------------------------------------
  // Request slots
  // --------------------------------------------------------------------------

  logic [TRACKS-1:0]       pending;
  logic [TRACKS-1:0][15:0] slot_e;
  logic [TRACKS-1:0][9:0]  slot_q;
  logic                    take;
  logic [INDEX_BITS-1:0]   grant;

  for (genvar t = 0; t < TRACKS; t++) begin : g_slot
    logic clk_slot;

    clock_gate u_gate_slot (.clk(clk), .enable(req[t]), .test_enable(test_enable), .gclk(clk_slot));

    always_ff @(posedge clk_slot) begin
      slot_e[t] <= req_e[t];
      slot_q[t] <= req_q[t];
    end

    // A request that loads in its own grant cycle stays pending.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pending[t] <= 1'b0;
      else if (req[t])
        pending[t] <= 1'b1;
      else if (take && (grant == INDEX_BITS'(t)))
        pending[t] <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Grant cycle
  // --------------------------------------------------------------------------

  assign take = |pending;

  if (TRACKS == 1) begin : g_single
    assign grant = '0;
  end else begin : g_pair
    logic [1:0] pending_next;
    logic       last;
    logic       last_next;
    logic       grant_reg;

    // With both tracks pending, the one not granted last wins. The reset
    // value of last lets the even track win the first tie. The grant is
    // decided one cycle early from the next pending state and held in a
    // flop, which keeps the round robin out of the product path.
    for (genvar t = 0; t < 2; t++) begin : g_next
      assign pending_next[t] = req[t] | (pending[t] & ~(take & (grant == 1'(t))));
    end

    assign last_next = take ? grant : last;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last      <= 1'b1;
        grant_reg <= 1'b0;
      end else begin
        last      <= last_next;
        grant_reg <= (pending_next == 2'b11) ? ~last_next : pending_next[1];
      end
    end

    assign grant = grant_reg;
  end

  // Rows are compressed three to two until two remain.
  function automatic logic [53:0] reduce(input logic [PRODUCT_ROWS-1:0][26:0] rows);
    logic [PRODUCT_ROWS-1:0][26:0] work;
    logic [26:0]                   first;
    logic [26:0]                   second;
    logic [26:0]                   third;
    int                            count;
    int                            next;

    work  = rows;
    count = PRODUCT_ROWS;
    while (count > 2) begin
      next = 0;
      for (int i = 0; i < PRODUCT_ROWS; i += 3) begin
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

  logic signed [15:0]             grant_e;
  logic        [9:0]              grant_q;
  logic [PRODUCT_ROWS-1:0][26:0]  product_row;
  logic        [26:0]             row_sum;
  logic        [26:0]             row_carry;

  // e.q is compressed to carry-save in the grant cycle, so L1 holds only the
  // final add and the scaling.
  assign grant_e = slot_e[grant];
  assign grant_q = slot_q[grant];

  always_comb begin
    for (int i = 0; i < PRODUCT_ROWS; i++) begin
      product_row[i] = grant_q[i] ? (27'(grant_e) << i) : '0;
    end
  end

  assign {row_carry, row_sum} = reduce(product_row);

  // --------------------------------------------------------------------------
  // L1  p = e.q, scaled by 2^-(10 + mu_c)
  // --------------------------------------------------------------------------

  logic                  clk_l1;
  logic                  l1_valid;
  logic        [26:0]    l1_sum;
  logic        [26:0]    l1_carry;
  logic [INDEX_BITS-1:0] l1_track;

  clock_gate u_gate_l1 (.clk(clk), .enable(take), .test_enable(test_enable), .gclk(clk_l1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l1_valid <= 1'b0;
    else
      l1_valid <= take;
  end

  always_ff @(posedge clk_l1) begin
    l1_sum   <= row_sum;
    l1_carry <= row_carry;
    l1_track <= grant;
  end

  logic        [26:0]    product;
  logic signed [16:0]    product_scaled;

  assign product        = l1_sum + l1_carry;
  assign product_scaled = product[26:10];

  // --------------------------------------------------------------------------
  // L2  c = sat12(c - delta)
  // --------------------------------------------------------------------------

  logic                  clk_l2;
  logic                  l2_valid;
  logic signed [16:0]    l2_delta;
  logic [INDEX_BITS-1:0] l2_track;

  clock_gate u_gate_l2 (.clk(clk), .enable(l1_valid), .test_enable(test_enable), .gclk(clk_l2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      l2_valid <= 1'b0;
    else
      l2_valid <= l1_valid;
  end

  always_ff @(posedge clk_l2) begin
    l2_delta <= product_scaled >>> mu_c[l1_track];
    l2_track <= l1_track;
  end

  // Each served track has its own subtractor, so the track select of L2
  // drives only the write enables.
  for (genvar t = 0; t < TRACKS; t++) begin : g_update
    logic signed [17:0] c_wide;

    assign c_wide = 18'($signed(coef[t])) - 18'(l2_delta);

    always_comb begin
      if (c_wide[17:11] != {7{c_wide[17]}})
        coef_wdata[t] = c_wide[17] ? 12'h800 : 12'h7FF;
      else
        coef_wdata[t] = c_wide[11:0];
    end

    assign coef_we[t] = l2_valid && (l2_track == INDEX_BITS'(t));
  end

endmodule
