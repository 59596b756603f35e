// =============================================================================
// bank_channel.sv : request and read stages of a lane channel
// =============================================================================

module bank_channel (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [5:0]                    bank_go,
  input  logic                          host_write,
  input  logic                          host_half,
  input  logic [8:0]                    host_addr,
  input  logic [31:0]                   host_wdata,
  output nyasa_aoc_pkg::host_request_t  host_request_q,
  input  logic [5:0][31:0]              bank_rdata,
  input  logic [5:0]                    host_loaded,
  output logic [31:0]                   rdata_q,
  input  nyasa_aoc_pkg::bist_request_t  bist_request,
  input  logic [8:0]                    bist_diag_addr,
  output nyasa_aoc_pkg::bist_request_t  bist_request_q,
  output nyasa_aoc_pkg::bist_compare_t  bist_compare_q
);

  // ==========================================================================
  // Host request stage
  // ==========================================================================
  // A plain pipeline register: the AHB slave holds write, half, address and
  // write data between requests, and each go bit is a one-cycle pulse. Kept,
  // so that synthesis does not merge the sets of the two channels.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_request_q <= '0;
    end else begin
      host_request_q.go    <= bank_go;
      host_request_q.write <= host_write;
      host_request_q.half  <= host_half;
      host_request_q.addr  <= host_addr;
      host_request_q.wdata <= host_wdata;
    end
  end

  // ==========================================================================
  // Host read stage
  // ==========================================================================
  // Only one host read is in flight at a time, so at most one bank of the
  // channel raises its loaded flag and an AND-OR select is enough.
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < 6; bank++) begin
      read_word |= bank_rdata[bank] & {32{host_loaded[bank]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($countones(host_loaded) <= 1);
    end
  end

  // The gate also opens in reset, so that the reset value is loaded even
  // where a simulator sees no falling edge on rst_n.
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((|host_loaded) || !rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= read_word;
    end
  end

  // ==========================================================================
  // BIST request stage and read pipeline
  // ==========================================================================
  bist_request #(
    .PORT_B (1'b0),
    .DEPTH  (512)
  ) u_bist_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .request   (bist_request),
    .diag_addr (bist_diag_addr),
    .request_q (bist_request_q),
    .compare_q (bist_compare_q)
  );

endmodule
