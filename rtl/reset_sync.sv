// ============================================================================
// reset_sync.sv  Reset synchronizer for one clock domain
// ============================================================================

module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic sync_rst_n,
  output logic rst_n
);

  if (SYNC_ASSERT) begin : g_sync_assert

    logic [2:0] stage;

    // Plain flops without a clear, so assertion and release both follow clk.
    // The outputs are unknown after power-up until the pin has been low for
    // three clock edges.
    always_ff @(posedge clk) begin
      stage <= {stage[1:0], rst_in_n};
    end

    assign sync_rst_n = stage[1];
    assign rst_n      = stage[2];

  end else begin : g_async_assert

    logic [1:0] stage;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n)
        stage <= 2'b00;
      else
        stage <= {stage[0], 1'b1};
    end

    assign sync_rst_n = stage[1];
    assign rst_n      = stage[1];

  end

endmodule
