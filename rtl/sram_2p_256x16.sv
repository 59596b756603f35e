// =============================================================================
// sram_2p_256x16.sv : two-port command memory macro with collar
// =============================================================================

module sram_2p_256x16 (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic                          func_hold,
  input  logic                          men,
  input  logic                          wen,
  input  logic                          ren,
  input  logic [7:0]                    addr,
  input  logic [15:0]                   din,
  input  logic [15:0]                   bm,
  output logic [15:0]                   dout_q,
  input  logic                          b_clk,
  input  logic                          b_men,
  input  logic                          b_ren,
  input  logic [7:0]                    b_addr,
  output logic [15:0]                   b_dout,
  input  logic                          bist_en,
  input  logic                          bist_pass_b,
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
  logic [15:0] macro_dout;
  logic        bist_men_in_depth;
  logic        bist_b_men_in_depth;
  logic        bist_b_read;
  logic        bist_a_access;
  logic        macro_a_men;
  logic        macro_b_men;
  logic        macro_bist_men;
  logic        macro_bist_b_men;
  logic        macro_bist_en;

  assign bist_men_in_depth   = bist_request.men && !bist_request.addr[8];
  assign bist_b_men_in_depth = bist_request.b_ren && !bist_request.addr[8];

  // In the port B pass every BIST read goes to port B, and port A only
  // writes, so that no cycle opens one word through both ports
  assign bist_b_read   = bist_b_men_in_depth
                      || (bist_pass_b && bist_men_in_depth && bist_request.ren);
  assign bist_a_access = bist_men_in_depth && !(bist_pass_b && bist_request.ren);

  // Scan loads every enable at random, so test mode holds them low and
  // BIST_EN at 0
  assign macro_a_men      = macro_men && !test_mode;
  assign macro_b_men      = b_men && !test_mode;
  assign macro_bist_men   = bist_a_access && !test_mode;
  assign macro_bist_b_men = bist_b_read && !test_mode;
  assign macro_bist_en    = bist_en && !test_mode;

  RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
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
    .A_BIST_DIN  ({16{bist_request.wdata}}),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (macro_b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (16'h0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (16'h0000),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (macro_bist_b_men),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (macro_bist_b_men),
    .B_BIST_ADDR (bist_request.addr[7:0]),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

  // ==========================================================================
  // Capture registers
  // ==========================================================================
  // Port B is clocked from clk only while BIST_EN is high, so its BIST
  // capture is clocked only after a BIST read of port B.
  logic        bist_b_read_q;
  logic        b_capture_clk;
  logic [15:0] b_dout_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q        <= '0;
      bist_b_read_q <= 1'b0;
    end else begin
      dout_q        <= macro_dout;
      bist_b_read_q <= bist_b_read;
    end
  end

  clock_gate u_b_capture_gate (
    .clk         (clk),
    .enable      (bist_b_read_q),
    .test_enable (scan_en),
    .gclk        (b_capture_clk)
  );

  always_ff @(posedge b_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_dout_q <= '0;
    end else begin
      b_dout_q <= b_dout;
    end
  end

  // ==========================================================================
  // BIST collar
  // ==========================================================================
  // The group's compare marks only element 7 as a port B read, and the port B
  // pass is marked here
  nyasa_aoc_pkg::bist_compare_t collar_compare;

  always_comb begin
    collar_compare        = bist_compare;
    collar_compare.port_b = bist_compare.port_b || bist_pass_b;
  end

  bist_collar #(
    .WIDTH (16)
  ) u_collar (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (bist_request.clear),
    .compare   (collar_compare),
    .diag_mask (bist_diag_mask),
    .data_a    (dout_q),
    .data_b    (b_dout_q),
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
    .enable  (macro_a_men || macro_b_men || macro_bist_men || macro_bist_b_men)
  );

endmodule
