// =============================================================================
// slope_queue.sv : queue of subaperture slopes and frame markers
// =============================================================================

module slope_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        func_hold,
  input  logic        push,
  input  logic        push_steps,
  input  logic        push_close_before,
  input  logic        push_last_after,
  input  logic [6:0]  push_sub,
  input  logic [15:0] push_slope_x,
  input  logic [15:0] push_slope_y,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_steps,
  output logic        head_close_before,
  output logic        head_last_after,
  output logic [6:0]  head_sub,
  output logic [15:0] head_slope_x,
  output logic [15:0] head_slope_y
);

  localparam int PTR_WIDTH = $clog2(DEPTH);
  localparam int WIDTH     = 42;

  // ==========================================================================
  // Pointers and count
  // ==========================================================================
  logic [PTR_WIDTH-1:0] write_ptr_q;
  logic [PTR_WIDTH-1:0] read_ptr_q;
  logic [PTR_WIDTH:0]   count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else if (func_hold) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      count_q <= count_q + (PTR_WIDTH+1)'(push) - (PTR_WIDTH+1)'(pop);
    end
  end

  assign head_valid = count_q != '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count_q == (PTR_WIDTH+1)'(DEPTH)));
      assert (!(pop && count_q == '0));
    end
  end

  // ==========================================================================
  // Storage, one gated clock per entry
  // ==========================================================================
  logic [WIDTH-1:0] push_word;
  logic [WIDTH-1:0] entry_word [DEPTH];
  logic [WIDTH-1:0] head_word;

  assign push_word = {push_steps, push_close_before, push_last_after, push_sub, push_slope_y, push_slope_x};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr_q == PTR_WIDTH'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= push_word;
      end
    end

    assign entry_word[entry] = word_q;
  end

  assign head_word = entry_word[read_ptr_q];

  assign head_steps        = head_word[41];
  assign head_close_before = head_word[40];
  assign head_last_after   = head_word[39];
  assign head_sub          = head_word[38:32];
  assign head_slope_y      = head_word[31:16];
  assign head_slope_x      = head_word[15:0];

endmodule
