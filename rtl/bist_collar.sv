// =============================================================================
// bist_collar.sv : BIST read compare with first failing address
// =============================================================================

module bist_collar #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             read_a,
  input  logic             read_b,
  input  logic [8:0]       read_addr,
  input  logic             expect_bit,
  input  logic [8:0]       diag_addr,
  input  logic             diag_mask,
  input  logic [WIDTH-1:0] data_a,
  input  logic [WIDTH-1:0] data_b,
  output logic             fail,
  output logic [8:0]       fail_addr
);

  // ==========================================================================
  // Read pipeline, issue to compare
  // ==========================================================================
  logic       check_1_q;
  logic       check_2_q;
  logic       port_b_1_q;
  logic       port_b_2_q;
  logic       expect_1_q;
  logic       expect_2_q;
  logic [8:0] addr_1_q;
  logic [8:0] addr_2_q;
  logic       expect_issue;

  assign expect_issue = expect_bit ^ (diag_mask && read_addr == diag_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1_q  <= 1'b0;
      check_2_q  <= 1'b0;
      port_b_1_q <= 1'b0;
      port_b_2_q <= 1'b0;
      expect_1_q <= 1'b0;
      expect_2_q <= 1'b0;
      addr_1_q   <= '0;
      addr_2_q   <= '0;
    end else begin
      check_1_q  <= read_a || read_b;
      check_2_q  <= check_1_q;
      port_b_1_q <= read_b;
      port_b_2_q <= port_b_1_q;
      expect_1_q <= expect_issue;
      expect_2_q <= expect_1_q;
      addr_1_q   <= read_addr;
      addr_2_q   <= addr_1_q;
    end
  end

  // ==========================================================================
  // Compare and result
  // ==========================================================================
  logic [WIDTH-1:0] data_seen;
  logic             mismatch;

  assign data_seen = port_b_2_q ? data_b : data_a;
  assign mismatch  = data_seen != {WIDTH{expect_2_q}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (clear) begin
      fail      <= 1'b0;
      fail_addr <= '0;
    end else if (check_2_q && mismatch && !fail) begin
      fail      <= 1'b1;
      fail_addr <= {addr_2_q[8] || port_b_2_q, addr_2_q[7:0]};
    end
  end

endmodule
