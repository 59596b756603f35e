// =============================================================================
// sram_512x64.sv : matrix bank macro with engine and host captures
// =============================================================================

module sram_512x64 (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          func_hold,
  input  logic                          men,
  input  logic                          wen,
  input  logic                          ren,
  input  logic [8:0]                    addr,
  input  logic [63:0]                   din,
  input  logic [63:0]                   bm,
  input  logic                          engine_read,
  input  logic                          host_half,
  output logic [63:0]                   engine_dout_q,
  output logic [31:0]                   host_dout_q,
  output logic                          host_loaded_q,
  input  logic                          bist_en,
  input  nyasa_aoc_pkg::bist_request_t  bist_request,
  input  nyasa_aoc_pkg::bist_compare_t  bist_compare,
  input  logic                          bist_diag_mask,
  output logic                          fail,
  output logic [8:0]                    fail_addr
);

  // ==========================================================================
  // Functional enables, cut by the BIST hold
  // ==========================================================================
  logic hold_q;
  logic macro_men;
  logic func_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= func_hold;
    end
  end

  assign macro_men = men && !hold_q;
  assign func_read = macro_men && ren;

  // ==========================================================================
  // Macro
  // ==========================================================================
  logic [63:0] macro_dout;
  logic        bist_read;
  logic        macro_a_men;
  logic        macro_bist_men;
  logic        macro_bist_en;

  // Scan loads every enable at random, so test mode holds them low and
  // BIST_EN at 0
  assign bist_read      = bist_request.men && bist_request.ren;
  assign macro_a_men    = macro_men && !test_mode;
  assign macro_bist_men = bist_request.men && !test_mode;
  assign macro_bist_en  = bist_en && !test_mode;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (macro_a_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (bist_request.wen),
    .A_BIST_REN  (bist_request.ren),
    .A_BIST_ADDR (bist_request.addr),
    .A_BIST_DIN  ({64{bist_request.wdata}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ==========================================================================
  // Capture registers at the macro pins
  // ==========================================================================
  // The engine and host captures have their own gated clocks, so a host read
  // never disturbs the word that a lane is still using. host_loaded_q is high
  // in the cycle after a host capture, for the channel read stage.
  logic engine_read_q;
  logic host_read_q;
  logic host_half_q;
  logic bist_read_q;
  logic engine_clk;
  logic host_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_read_q <= 1'b0;
      host_read_q   <= 1'b0;
      host_half_q   <= 1'b0;
      bist_read_q   <= 1'b0;
      host_loaded_q <= 1'b0;
    end else begin
      engine_read_q <= func_read && engine_read;
      host_read_q   <= func_read && !engine_read;
      host_half_q   <= host_half;
      bist_read_q   <= bist_read;
      host_loaded_q <= host_read_q;
    end
  end

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (engine_read_q || bist_read_q),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  clock_gate u_host_gate (
    .clk         (clk),
    .enable      (host_read_q),
    .test_enable (scan_en),
    .gclk        (host_clk)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_dout_q <= '0;
    end else begin
      engine_dout_q <= macro_dout;
    end
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_dout_q <= '0;
    end else begin
      host_dout_q <= host_half_q ? macro_dout[63:32] : macro_dout[31:0];
    end
  end

  // ==========================================================================
  // BIST collar
  // ==========================================================================
  bist_collar #(
    .WIDTH (64)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (bist_request.clear),
    .compare   (bist_compare),
    .diag_mask (bist_diag_mask),
    .data_a    (engine_dout_q),
    .data_b    ('0),
    .fail      (fail),
    .fail_addr (fail_addr)
  );

  // ==========================================================================
  // Enables quiet around a BIST enable change
  // ==========================================================================
  bist_enable_check u_enable_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .bist_en (macro_bist_en),
    .enable  (macro_a_men || macro_bist_men)
  );

endmodule
