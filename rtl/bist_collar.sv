// ============================================================================
// bist_collar.sv  BIST pin register and compare for four SRAMs
// ============================================================================

module bist_collar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             bist_hold,
  input  logic             bist_en_a,
  input  logic             bist_en_b,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,
  input  logic             bist_clear,
  output logic [3:0]       bist_fail,

  output logic             hold,
  output logic             restart,

  output logic             a_bist_en,
  output logic             a_bist_men,
  output logic             a_bist_wen,
  output logic             a_bist_ren,
  output logic [7:0]       a_bist_addr,
  output logic [15:0]      a_bist_din,
  output logic             b_bist_en,
  output logic             b_bist_men,
  output logic             b_bist_wen,
  output logic             b_bist_ren,
  output logic [7:0]       b_bist_addr,
  output logic [15:0]      b_bist_din,

  input  logic [3:0][15:0] a_dout,
  input  logic [3:0][15:0] b_data
);

  // --------------------------------------------------------------------------
  // Hold and restart
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold    <= 1'b0;
      restart <= 1'b0;
    end else begin
      hold    <= bist_hold;
      restart <= hold & ~bist_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic       clk_bist;
  logic       en_a;
  logic       en_b;
  logic       men;
  logic       wen;
  logic       ren;
  logic [7:0] addr;
  logic       data;
  logic       cmp;
  logic       clear;

  // The collar clock runs only around a BIST run. mbist_ctrl returns every
  // strobe to idle before it drops bist_hold, so the frozen values are idle.
  // The gate also opens while reset is asserted, so that the collar's
  // registers with an asynchronous reset see clock edges under reset.
  clock_gate u_gate_bist (.clk(clk), .enable(bist_hold | hold | ~rst_n), .test_enable(test_enable), .gclk(clk_bist));

  always_ff @(posedge clk_bist or negedge rst_n) begin
    if (!rst_n) begin
      en_a  <= 1'b0;
      en_b  <= 1'b0;
      men   <= 1'b0;
      wen   <= 1'b0;
      ren   <= 1'b0;
      addr  <= 8'd0;
      data  <= 1'b0;
      cmp   <= 1'b0;
      clear <= 1'b0;
    end else begin
      en_a  <= bist_en_a;
      en_b  <= bist_en_b;
      men   <= bist_men;
      wen   <= bist_wen;
      ren   <= bist_ren;
      addr  <= bist_addr;
      data  <= bist_data;
      cmp   <= bist_cmp;
      clear <= bist_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  assign a_bist_en   = en_a;
  assign a_bist_men  = men & en_a;
  assign a_bist_wen  = wen;
  assign a_bist_ren  = ren;
  assign a_bist_addr = addr;
  assign a_bist_din  = {16{data}};

  assign b_bist_en   = en_b;
  assign b_bist_men  = men & en_b;
  assign b_bist_wen  = wen;
  assign b_bist_ren  = ren;
  assign b_bist_addr = addr;
  assign b_bist_din  = {16{data}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic             check_read;
  logic             check_data;
  logic             port_b_read;
  logic             port_b_data;
  logic             expect_read;
  logic             expect_data;
  logic [3:0][15:0] a_data;
  logic [3:0]       mismatch;

  // Read data returns after the macro edge and is registered one edge later
  // (A here, B in the track), so the expected value waits two edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_read <= 1'b0;
      check_data <= 1'b0;
    end else begin
      check_read <= men & ren & cmp & (en_a | en_b);
      check_data <= check_read;
    end
  end

  always_ff @(posedge clk_bist) begin
    port_b_read <= en_b;
    port_b_data <= port_b_read;
    expect_read <= data;
    expect_data <= expect_read;
    a_data      <= a_dout;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (port_b_data)
        mismatch[i] = check_data && (b_data[i] != {16{expect_data}});
      else
        mismatch[i] = check_data && (a_data[i] != {16{expect_data}});
    end
  end

  // The flags take no reset: bist_clear clears them as each run starts, and
  // a core reset after the run leaves them as the run set them, since the
  // TAP may still load them after done has fallen.
  always_ff @(posedge clk) begin
    if (clear)
      bist_fail <= 4'd0;
    else
      bist_fail <= bist_fail | mismatch;
  end

endmodule
