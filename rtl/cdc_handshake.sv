// =============================================================================
// cdc_handshake.sv : four-phase event crossing with held data
// =============================================================================

module cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             req_q;
  logic [WIDTH-1:0] hold_q;
  logic             ack_q;
  logic             ready_q;

  // ===========================================================================
  // Sender
  // ===========================================================================

  logic ack_seen;
  logic ready_seen;
  logic ready_sync_rst_n;
  logic take;

  sync_bit u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  // The receiver reset also clears the ready synchronizer, at once, so that
  // the sender never takes an event on a ready level that the reset has
  // already withdrawn, even while src_clk is stopped. Its release is safe
  // because ready is then low.
  assign ready_sync_rst_n = src_rst_n & dst_rst_n;

  sync_bit u_ready_sync (
    .clk   (src_clk),
    .rst_n (ready_sync_rst_n),
    .d     (ready_q),
    .q     (ready_seen)
  );

  assign src_ready = ready_seen & ~ack_seen & ~req_q;
  assign take      = src_valid & src_ready;

  // The request is never withdrawn. A receiver that leaves reset with the
  // request high acknowledges it without delivery, which closes the
  // handshake without the race of a withdrawal against a late acknowledge.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      req_q <= 1'b0;
    end else if (take) begin
      req_q <= 1'b1;
    end else if (ack_seen) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      hold_q <= '0;
    end else if (take) begin
      hold_q <= src_data;
    end
  end

  // ===========================================================================
  // Receiver
  // ===========================================================================

  logic             req_seen;
  logic             req_sync_rst_n;
  logic [1:0]       settle_q;
  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             deliver;

  // The sender reset also clears the request synchronizer, at once, so that
  // a request sampled before it cannot surface later when dst_clk is stopped
  // or slow. Its release is safe because the request is then low.
  assign req_sync_rst_n = dst_rst_n & src_rst_n;

  sync_bit u_req_sync (
    .clk   (dst_clk),
    .rst_n (req_sync_rst_n),
    .d     (req_q),
    .q     (req_seen)
  );

  // Ready waits two edges after reset for the request synchronizer to show
  // the real request, and then for that request to be low.
  assign deliver = ready_q & req_seen & ~ack_q;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      settle_q <= '0;
      ready_q  <= 1'b0;
      ack_q    <= 1'b0;
      valid_q  <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (settle_q[1] && !req_seen) begin
        ready_q <= 1'b1;
      end
      ack_q   <= req_seen;
      valid_q <= deliver;
    end
  end

  // Held data, qualified by the synchronized request
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      data_q <= '0;
    end else if (deliver) begin
      data_q <= hold_q;
    end
  end

  assign dst_valid = valid_q;
  assign dst_data  = data_q;

endmodule
