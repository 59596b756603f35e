// =============================================================================
// prefix_adder.sv : parallel-prefix adder of log depth
// =============================================================================

module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Kogge-Stone carries are written out, so that the accumulate and product
  // adds keep a log depth whatever adder synthesis would map by default.
  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bits;

  assign propagate     = a ^ b;
  assign generate_bits = a & b;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] group_p;
    logic [WIDTH-1:0] group_g;

    if (level == 0) begin : g_first
      assign group_p = propagate;
      assign group_g = generate_bits;
    end else begin : g_next
      localparam int SPAN = 1 << (level - 1);

      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        if (bit_index >= SPAN) begin : g_combine
          assign group_g[bit_index] = g_level[level-1].group_g[bit_index]
                                   | (g_level[level-1].group_p[bit_index] & g_level[level-1].group_g[bit_index-SPAN]);
          assign group_p[bit_index] = g_level[level-1].group_p[bit_index] & g_level[level-1].group_p[bit_index-SPAN];
        end else begin : g_keep
          assign group_g[bit_index] = g_level[level-1].group_g[bit_index];
          assign group_p[bit_index] = g_level[level-1].group_p[bit_index];
        end
      end
    end
  end

  assign sum = propagate ^ {g_level[LEVELS].group_g[WIDTH-2:0], 1'b0};

endmodule
