// =============================================================================
// reset_sync.sv : asynchronous assert, synchronous release reset
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Scan bypass, so that the tester drives the reset directly
  assign rst_n = test_mode ? test_rst_n : sync_q;

endmodule
