// =============================================================================
// sram_256x32.sv : single-port 256x32 macro with capture and collar
// =============================================================================

module sram_256x32 (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          func_hold,
  input  logic                          men,
  input  logic                          wen,
  input  logic                          ren,
  input  logic [7:0]                    addr,
  input  logic [31:0]                   din,
  input  logic [31:0]                   bm,
  output logic [31:0]                   dout_q,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= func_hold;
    end
  end

  assign macro_men = men && !hold_q;

  // ==========================================================================
  // Macro, idle for BIST addresses beyond its depth
  // ==========================================================================
  logic [31:0] macro_dout;
  logic        bist_men_in_depth;
  logic        macro_a_men;
  logic        macro_bist_men;
  logic        macro_bist_en;

  // Scan loads every enable at random, so test mode holds them low and
  // BIST_EN at 0
  assign macro_a_men       = macro_men && !test_mode;
  assign bist_men_in_depth = bist_request.men && !bist_request.addr[8];
  assign macro_bist_men    = bist_men_in_depth && !test_mode;
  assign macro_bist_en     = bist_en && !test_mode;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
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
    .A_BIST_ADDR (bist_request.addr[7:0]),
    .A_BIST_DIN  ({32{bist_request.wdata}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // ==========================================================================
  // Capture register at the macro pins
  // ==========================================================================
  // Loaded in every cycle: the macro holds its output between reads, so the
  // register always shows the word of the latest read one cycle after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= macro_dout;
    end
  end

  // ==========================================================================
  // BIST collar
  // ==========================================================================
  bist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (bist_request.clear),
    .compare   (bist_compare),
    .diag_mask (bist_diag_mask),
    .data_a    (dout_q),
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
