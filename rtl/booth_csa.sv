// =============================================================================
// booth_csa.sv : radix-4 Booth partial products reduced to carry-save form
// =============================================================================

module booth_csa #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int P_WIDTH = 32
) (
  input  logic signed [A_WIDTH-1:0] multiplicand,
  input  logic signed [B_WIDTH-1:0] multiplier,
  input  logic        [P_WIDTH-1:0] addend,
  output logic        [P_WIDTH-1:0] sum,
  output logic        [P_WIDTH-1:0] carry
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int DIGITS = B_WIDTH / 2;
  localparam int ROWS   = DIGITS + 2;

  function automatic int rows_after(input int rows_in);
    return 2 * (rows_in / 3) + rows_in % 3;
  endfunction

  function automatic int level_count(input int rows_in);
    int count;
    int rows;
    count = 0;
    rows  = rows_in;
    while (rows > 2) begin
      rows  = rows_after(rows);
      count = count + 1;
    end
    return count;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  // Each row carries an offset of 2^A_WIDTH from the sign-extension trick.
  // This constant removes the offsets of all rows at once.
  function automatic logic [P_WIDTH-1:0] sign_offset();
    logic [P_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (P_WIDTH'(1) << (A_WIDTH + 2 * digit));
    end
    return ~total + P_WIDTH'(1);
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // ==========================================================================
  // Booth recoding and partial products
  // ==========================================================================
  logic [P_WIDTH-1:0] initial_rows [ROWS];
  logic [P_WIDTH-1:0] negate_bits;
  logic [B_WIDTH:0]   multiplier_ext;

  assign multiplier_ext = {multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       window;
    logic             select_one;
    logic             select_two;
    logic             negative;
    logic [A_WIDTH:0] magnitude;
    logic [A_WIDTH:0] product;

    assign window     = multiplier_ext[2*digit+2 -: 3];
    assign select_one = window[1] ^ window[0];
    assign select_two = (window == 3'b011) || (window == 3'b100);
    assign negative   = window[2];

    always_comb begin
      magnitude = '0;
      if (select_one) begin
        magnitude = {multiplicand[A_WIDTH-1], multiplicand};
      end else if (select_two) begin
        magnitude = {multiplicand, 1'b0};
      end
    end

    assign product = negative ? ~magnitude : magnitude;

    assign initial_rows[digit] = P_WIDTH'({~product[A_WIDTH], product[A_WIDTH-1:0]}) << (2 * digit);
    assign negate_bits[2*digit] = negative;
    if (2 * digit + 1 < P_WIDTH) begin : g_gap
      assign negate_bits[2*digit+1] = 1'b0;
    end
  end

  if (2 * DIGITS < P_WIDTH) begin : g_negate_top
    assign negate_bits[P_WIDTH-1:2*DIGITS] = '0;
  end

  assign initial_rows[DIGITS]   = sign_offset() | negate_bits;
  assign initial_rows[DIGITS+1] = addend;

  // ==========================================================================
  // Carry-save reduction, three rows into two per level
  // ==========================================================================
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS_IN  = rows_at(level);
    localparam int GROUPS   = ROWS_IN / 3;
    localparam int ROWS_OUT = rows_after(ROWS_IN);

    logic [P_WIDTH-1:0] rows_in  [ROWS_IN];
    logic [P_WIDTH-1:0] rows_out [ROWS_OUT];

    if (level == 0) begin : g_first
      for (genvar row = 0; row < ROWS_IN; row++) begin : g_row
        assign rows_in[row] = initial_rows[row];
      end
    end else begin : g_next
      for (genvar row = 0; row < ROWS_IN; row++) begin : g_row
        assign rows_in[row] = g_level[level-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [P_WIDTH-1:0] row_a;
      logic [P_WIDTH-1:0] row_b;
      logic [P_WIDTH-1:0] row_c;

      assign row_a = rows_in[3*group];
      assign row_b = rows_in[3*group+1];
      assign row_c = rows_in[3*group+2];

      assign rows_out[2*group]   = row_a ^ row_b ^ row_c;
      assign rows_out[2*group+1] = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
    end

    for (genvar rest = 0; rest < ROWS_IN % 3; rest++) begin : g_pass
      assign rows_out[2*GROUPS+rest] = rows_in[3*GROUPS+rest];
    end
  end

  assign sum   = g_level[LEVELS-1].rows_out[0];
  assign carry = g_level[LEVELS-1].rows_out[1];

endmodule
