// ============================================================================
// pt_stage.sv  One register stage of the pass-through bus
// ============================================================================

module pt_stage #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid
);

  logic data_clk;

  // Valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  // Data, loaded only with a valid word and never reset
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
