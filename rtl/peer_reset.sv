// =============================================================================
// peer_reset.sv : peer domain reset seen in the local domain
// =============================================================================

module peer_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_async_n,
  input  logic test_mode,
  output logic peer_in_reset
);

  // The peer pin clears both flops at once, so a pulse is kept while clk is
  // stopped. The release passes two flops, as in a reset synchronizer.
  logic capture_meta_q;
  logic capture_q;

  always_ff @(posedge clk or negedge peer_rst_async_n) begin
    if (!peer_rst_async_n) begin
      capture_meta_q <= 1'b0;
      capture_q      <= 1'b0;
    end else begin
      capture_meta_q <= 1'b1;
      capture_q      <= capture_meta_q;
    end
  end

  // Synchronized level
  logic peer_running;

  sync_bit u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_q),
    .q     (peer_running)
  );

  assign peer_in_reset = ~test_mode & ~peer_running;

endmodule
