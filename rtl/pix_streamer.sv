// =============================================================================
// pix_streamer.sv : line-sync request and command stream to the mirror
// =============================================================================

module pix_streamer (
  input  logic        pix_clk,
  input  logic        rst_n,
  input  logic        line_sync,
  input  logic        req_ready,
  input  logic        grant_valid,
  input  logic        grant_half,
  input  logic        done_ready,
  input  logic [15:0] b_dout,
  output logic        req_valid,
  output logic        done_valid,
  output logic        b_men,
  output logic        b_ren,
  output logic [7:0]  b_addr,
  output logic [15:0] mir_data,
  output logic        mir_valid,
  output logic        busy
);

  localparam logic [6:0] LAST_WORD = 7'd95;

  logic streaming_q;
  logic done_q;

  // ===========================================================================
  // Line sync edge
  // ===========================================================================

  // Both flops clear to 0, so a line_sync that is high in the first cycle
  // after reset counts as a line sync.
  logic line_q;
  logic line_prev_q;
  logic line_rise;

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q      <= 1'b0;
      line_prev_q <= 1'b0;
    end else begin
      line_q      <= line_sync;
      line_prev_q <= line_q;
    end
  end

  assign line_rise = line_q & ~line_prev_q;

  // ===========================================================================
  // Request to the clk domain
  // ===========================================================================

  logic pending_q;
  logic request;

  assign request   = pending_q | (line_rise & ~streaming_q);
  assign req_valid = request & ~streaming_q & ~grant_valid & ~done_q & done_ready;

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (req_valid && req_ready) begin
      pending_q <= 1'b0;
    end else if (line_rise && !streaming_q) begin
      pending_q <= 1'b1;
    end
  end

  // ===========================================================================
  // Port B reads
  // ===========================================================================

  logic       read_q;
  logic [7:0] addr_q;
  logic       read_last;

  assign read_last = (addr_q[6:0] == LAST_WORD);

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      addr_q <= '0;
    end else if (grant_valid && !streaming_q) begin
      read_q <= 1'b1;
      addr_q <= {grant_half, 7'd0};
    end else if (read_q) begin
      if (read_last) begin
        read_q <= 1'b0;
      end else begin
        addr_q[6:0] <= addr_q[6:0] + 7'd1;
      end
    end
  end

  // ===========================================================================
  // Mirror output
  // ===========================================================================

  logic        data_valid_q;
  logic        data_last_q;
  logic        mir_valid_q;
  logic        mir_last_q;
  logic [15:0] mir_data_q;

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_q <= 1'b0;
      data_last_q  <= 1'b0;
      mir_valid_q  <= 1'b0;
      mir_last_q   <= 1'b0;
      mir_data_q   <= '0;
    end else begin
      data_valid_q <= read_q;
      data_last_q  <= read_q & read_last;
      mir_valid_q  <= data_valid_q;
      mir_last_q   <= data_last_q;
      mir_data_q   <= data_valid_q ? b_dout : 16'd0;
    end
  end

  // ===========================================================================
  // Stream state and done report
  // ===========================================================================

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming_q <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      if (grant_valid && !streaming_q) begin
        streaming_q <= 1'b1;
      end else if (mir_last_q) begin
        streaming_q <= 1'b0;
      end

      if (mir_last_q) begin
        done_q <= 1'b1;
      end else if (done_ready) begin
        done_q <= 1'b0;
      end
    end
  end

  assign done_valid = done_q;
  assign b_men      = read_q;
  assign b_ren      = read_q;
  assign b_addr     = addr_q;
  assign mir_data   = mir_data_q;
  assign mir_valid  = mir_valid_q;
  assign busy       = streaming_q;

endmodule
