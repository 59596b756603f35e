// =============================================================================
// mac_lane.sv : coefficient select, multiply, accumulate and drain stage
// =============================================================================

module mac_lane #(
  parameter int LANES = 12,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        func_hold,
  input  logic        step_valid,
  input  logic        step_drain,
  input  logic [2:0]  step_group,
  input  logic [1:0]  step_k,
  input  logic        step_first,
  input  logic [15:0] step_slope,
  input  logic [63:0] coef_low,
  input  logic [63:0] coef_high,
  input  logic [39:0] drain_in,
  output logic [39:0] drain_q,
  output logic        drain_first_q
);

  localparam int ENTRIES = 96 / LANES;
  localparam int QUADS   = ENTRIES / 4;

  // ==========================================================================
  // Broadcast stage at the lane
  // ==========================================================================
  // The pipeline registers carry keep so that each lane holds its own copy.
  // Synthesis would otherwise merge the identical registers of all lanes, and
  // the merged fanout would cross the die between two pipeline stages.
  logic        bcast_valid_q;
  logic        bcast_drain_q;
  logic [2:0]  bcast_group_q;
  logic [1:0]  bcast_k_q;
  logic        bcast_first_q;
  logic [15:0] bcast_slope_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
      bcast_drain_q <= 1'b0;
      bcast_group_q <= '0;
      bcast_k_q     <= '0;
      bcast_first_q <= 1'b0;
      bcast_slope_q <= '0;
    end else begin
      bcast_valid_q <= step_valid && !func_hold;
      bcast_drain_q <= step_drain && !func_hold;
      bcast_group_q <= step_group;
      bcast_k_q     <= step_k;
      bcast_first_q <= step_first;
      bcast_slope_q <= step_slope;
    end
  end

  // ==========================================================================
  // Entry and source bank of the step
  // ==========================================================================
  // At 8 lanes the three quads of a lane span two banks, and use_high picks
  // the second one.
  logic [3:0] bcast_entry;
  logic       use_high;

  always_comb begin
    bcast_entry = '0;
    use_high    = 1'b0;
    for (int group = 0; group < 2 * QUADS; group++) begin
      if (bcast_group_q == 3'(group)) begin
        bcast_entry = 4'((group % QUADS) * 4) | {2'b00, bcast_k_q};
        use_high    = (QUADS * LANE + group % QUADS) / 2 != (QUADS * LANE) / 2;
      end
    end
  end

  // ==========================================================================
  // Select stage
  // ==========================================================================
  logic [63:0] coef_word;
  logic        select_valid_q;
  logic        select_drain_q;
  logic [3:0]  select_entry_q;
  logic        select_first_q;
  logic [15:0] select_coef_q;
  logic [15:0] select_slope_q;

  assign coef_word = use_high ? coef_high : coef_low;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_drain_q <= 1'b0;
      select_entry_q <= '0;
      select_first_q <= 1'b0;
    end else begin
      select_valid_q <= bcast_valid_q && !func_hold;
      select_drain_q <= bcast_drain_q && !func_hold;
      select_entry_q <= bcast_entry;
      select_first_q <= bcast_first_q;
    end
  end

  // ==========================================================================
  // Multiply, partial products to carry-save form
  // ==========================================================================
  logic [31:0] csa_sum;
  logic [31:0] csa_carry;
  logic        mul_valid_q;
  logic        mul_drain_q;
  logic [3:0]  mul_entry_q;
  logic        mul_first_q;
  logic [31:0] mul_sum_q;
  logic [31:0] mul_carry_q;

  // The operands, the partial products and the product feed only the
  // multiplier and the two adders, and an entry takes the sum only when
  // prod_valid_q is 1, so each of these stages loads only when the valid bit
  // at its input is 1. One gate per stage keeps each gated branch as small
  // as an accumulator entry's. The gates also open in reset, so that the
  // reset values are loaded even where a simulator sees no falling edge on
  // rst_n.
  logic operand_clk;
  logic partial_clk;
  logic product_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (bcast_valid_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (select_valid_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (partial_clk)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (mul_valid_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  (* keep *)
  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_coef_q  <= '0;
      select_slope_q <= '0;
    end else begin
      select_coef_q  <= coef_word[16*bcast_k_q +: 16];
      select_slope_q <= bcast_slope_q;
    end
  end

  booth_csa #(
    .A_WIDTH (16),
    .B_WIDTH (16),
    .P_WIDTH (32)
  ) u_booth (
    .multiplicand (select_coef_q),
    .multiplier   (select_slope_q),
    .addend       (32'h0),
    .sum          (csa_sum),
    .carry        (csa_carry)
  );

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid_q <= 1'b0;
      mul_drain_q <= 1'b0;
      mul_entry_q <= '0;
      mul_first_q <= 1'b0;
    end else begin
      mul_valid_q <= select_valid_q && !func_hold;
      mul_drain_q <= select_drain_q && !func_hold;
      mul_entry_q <= select_entry_q;
      mul_first_q <= select_first_q;
    end
  end

  (* keep *)
  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_sum_q   <= '0;
      mul_carry_q <= '0;
    end else begin
      mul_sum_q   <= csa_sum;
      mul_carry_q <= csa_carry;
    end
  end

  // ==========================================================================
  // Multiply, carry-propagate add, and accumulator read
  // ==========================================================================
  // The entry is read one cycle before it is written back. This is safe
  // because the steps of a subaperture write the entries in turn, so two
  // writes of one entry are at least ENTRIES cycles apart.
  logic [39:0] entry_value [ENTRIES];
  logic [39:0] entry_read;
  logic        prod_valid_q;
  logic        prod_drain_q;
  logic [3:0]  prod_entry_q;
  logic [31:0] product_q;
  logic [39:0] operand_q;
  logic [31:0] product;

  prefix_adder #(
    .WIDTH (32)
  ) u_product_add (
    .a   (mul_sum_q),
    .b   (mul_carry_q),
    .sum (product)
  );

  always_comb begin
    entry_read = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (mul_entry_q == 4'(entry)) begin
        entry_read = entry_value[entry];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid_q <= 1'b0;
      prod_drain_q <= 1'b0;
      prod_entry_q <= '0;
      operand_q    <= '0;
    end else begin
      prod_valid_q <= mul_valid_q && !func_hold;
      prod_drain_q <= mul_drain_q && !func_hold;
      prod_entry_q <= mul_entry_q;
      operand_q    <= mul_first_q ? 40'h0 : entry_read;
    end
  end

  (* keep *)
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else begin
      product_q <= product;
    end
  end

  // ==========================================================================
  // Accumulator entries
  // ==========================================================================
  // Each entry has its own gated clock and takes the shared sum. The first
  // write of a frame loads the product instead of adding it.
  logic [39:0] sum;

  prefix_adder #(
    .WIDTH (40)
  ) u_accumulate_add (
    .a   (operand_q),
    .b   ({{8{product_q[31]}}, product_q}),
    .sum (sum)
  );

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        write_enable;
    logic        entry_clk;
    logic [39:0] value_q;

    assign write_enable = prod_valid_q && prod_entry_q == 4'(entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= sum;
      end
    end

    assign entry_value[entry] = value_q;
  end

  // ==========================================================================
  // Drain chain stage
  // ==========================================================================
  // The chain reaches the second channel through a hop register, so the lanes
  // of that channel load one cycle after those of the first. The sequencer
  // holds the drained entry for that cycle, so the late load takes the same
  // entry, and the hop register holds the first channel's last lane word
  // exactly when this channel's last word has left.
  logic load;
  logic load_first;

  if (LANE >= LANES / 2) begin : g_late_load
    logic load_q;
    logic first_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_q  <= 1'b0;
        first_q <= 1'b0;
      end else begin
        load_q  <= prod_drain_q && !func_hold;
        first_q <= prod_drain_q && prod_entry_q == 4'd0;
      end
    end

    assign load       = load_q;
    assign load_first = load_q && first_q;
  end else begin : g_early_load
    assign load       = prod_drain_q;
    assign load_first = prod_drain_q && prod_entry_q == 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_q       <= '0;
      drain_first_q <= 1'b0;
    end else begin
      drain_q       <= load ? operand_q : drain_in;
      drain_first_q <= load_first;
    end
  end

endmodule
