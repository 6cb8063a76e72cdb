// ============================================================================
// sync_2ff.sv  Two-flop synchronizer for one level signal
// ============================================================================

module sync_2ff #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic d_in;
  logic meta;
  logic q_out;

  // The kit flop clears to 0, so a reset value of 1 is made by inverting
  // around the pair.
  assign d_in = d ^ RESET_VALUE;

  sg13g2_dfrbpq_1 u_sync1 (
    .CLK     (clk),
    .D       (d_in),
    .RESET_B (rst_n),
    .Q       (meta)
  );

  sg13g2_dfrbpq_1 u_sync2 (
    .CLK     (clk),
    .D       (meta),
    .RESET_B (rst_n),
    .Q       (q_out)
  );

  assign q = q_out ^ RESET_VALUE;

endmodule
