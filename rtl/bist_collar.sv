// =============================================================================
// bist_collar.sv : BIST read compare with first failing address
// =============================================================================

module bist_collar #(
  parameter int WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          clear,
  input  nyasa_aoc_pkg::bist_compare_t  compare,
  input  logic                          diag_mask,
  input  logic [WIDTH-1:0]              data_a,
  input  logic [WIDTH-1:0]              data_b,
  output logic                          fail,
  output logic [8:0]                    fail_addr
);

  // ==========================================================================
  // Compare and result
  // ==========================================================================
  // The diagnostic mask inverts the expected bit here rather than at issue.
  // The engine loads the mask before a run and holds it to the end, so the
  // result is the same.
  logic             expect_bit;
  logic [WIDTH-1:0] data_seen;
  logic             mismatch;

  assign expect_bit = compare.expect_bit ^ (diag_mask && compare.diag_hit);
  assign data_seen  = compare.port_b ? data_b : data_a;
  assign mismatch   = data_seen != {WIDTH{expect_bit}};

  // The result holds outside a BIST run. The gate also opens in reset, so
  // that the reset values are loaded even where a simulator sees no falling
  // edge on rst_n.
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (clear || compare.check || !rst_n),
    .test_enable (scan_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (clear) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (compare.check && mismatch && !fail) begin
      fail      <= 1'b1;
      fail_addr <= {compare.addr[8] || compare.port_b, compare.addr[7:0]};
    end
  end

endmodule
