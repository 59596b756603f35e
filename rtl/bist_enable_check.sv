// =============================================================================
// bist_enable_check.sv : memory enables quiet around a BIST_EN change
// =============================================================================

module bist_enable_check (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_en,
  input  logic enable
);

  logic bist_en_prev_q;
  logic enable_prev_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_prev_q <= 1'b0;
      enable_prev_q  <= 1'b0;
    end else begin
      bist_en_prev_q <= bist_en;
      enable_prev_q  <= enable;
    end
  end

  // The macro allows no access in the cycle before or after the change
  always_ff @(posedge clk) begin
    if (rst_n && bist_en != bist_en_prev_q) begin
      assert (!enable_prev_q && !enable);
    end
  end

endmodule
