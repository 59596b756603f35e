// =============================================================================
// coef_bank.sv : matrix bank with engine and host port mux
// =============================================================================

module coef_bank #(
  parameter int BANK  = 0,
  parameter int LANES = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            test_mode,
  input  logic                            func_hold,
  input  nyasa_aoc_pkg::read_broadcast_t  engine_request,
  output logic [63:0]                     engine_word,
  input  nyasa_aoc_pkg::host_request_t    host_request,
  output logic [31:0]                     host_rdata,
  output logic                            host_loaded,
  input  logic                            bist_en,
  input  nyasa_aoc_pkg::bist_request_t    bist_request,
  input  nyasa_aoc_pkg::bist_compare_t    bist_compare,
  input  logic                            bist_diag_mask,
  output logic                            fail,
  output logic [8:0]                      fail_addr
);

  // ==========================================================================
  // Word read by this bank in the broadcast group
  // ==========================================================================
  logic [2:0] group_read;

  assign group_read = nyasa_aoc_pkg::bank_group_read(BANK, LANES, engine_request.group);

  // ==========================================================================
  // Engine read register at the bank
  // ==========================================================================
  // Kept per bank, so that synthesis does not merge the banks with the same
  // decode into one register driving macro pins across the die. The channel
  // request stages deliver the engine and host requests in the cycle that
  // the sequencer's look-ahead names.
  logic       engine_read_q;
  logic [8:0] engine_addr_q;
  logic       host_go;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read_q <= 1'b0;
      engine_addr_q <= '0;
    end else begin
      engine_read_q <= engine_request.valid && group_read[2] && !func_hold;
      engine_addr_q <= {engine_request.sub, group_read[1:0]};
    end
  end

  assign host_go = host_request.go[BANK % 6];

  // ==========================================================================
  // Port mux, engine first
  // ==========================================================================
  logic        port_men;
  logic        port_wen;
  logic [8:0]  port_addr;
  logic [63:0] port_bm;

  assign port_men  = engine_read_q || host_go;
  assign port_wen  = !engine_read_q && host_request.write;
  assign port_addr = engine_read_q ? engine_addr_q : host_request.addr;
  assign port_bm   = host_request.half ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(engine_read_q && host_go));
    end
  end

  // ==========================================================================
  // Bank macro
  // ==========================================================================
  sram_512x64 u_mem (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .func_hold      (func_hold),
    .men            (port_men),
    .wen            (port_wen),
    .ren            (!port_wen),
    .addr           (port_addr),
    .din            ({2{host_request.wdata}}),
    .bm             (port_bm),
    .engine_read    (engine_read_q),
    .host_half      (host_request.half),
    .engine_dout_q  (engine_word),
    .host_dout_q    (host_rdata),
    .host_loaded_q  (host_loaded),
    .bist_en        (bist_en),
    .bist_request   (bist_request),
    .bist_compare   (bist_compare),
    .bist_diag_mask (bist_diag_mask),
    .fail           (fail),
    .fail_addr      (fail_addr)
  );

endmodule
