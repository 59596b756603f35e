// =============================================================================
// cen_input.sv : centroid link registers and ready throttle
// =============================================================================

module cen_input #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        func_hold,
  input  logic        run,
  input  logic        cen_valid,
  input  logic [7:0]  cen_index,
  input  logic [11:0] cen_x,
  input  logic [11:0] cen_y,
  output logic        cen_ready,
  input  logic [1:0]  skid_count_next,
  input  logic        resolve_drop,
  input  logic        pop,
  output logic        link_valid_q,
  output logic [7:0]  link_index_q,
  output logic [11:0] link_x_q,
  output logic [11:0] link_y_q
);

  // Near the end of a frame the bound drops to one other subaperture at 12
  // lanes and to none at 8 lanes, which bounds the loop latency.
  localparam int MID_FRAME_LIMIT = 8;
  localparam int TAIL_LIMIT      = (LANES == 12) ? 2 : 1;
  localparam int TAIL_INDEX      = 251;

  // ==========================================================================
  // Link registers at the pins
  // ==========================================================================
  logic ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
      link_index_q <= '0;
      link_x_q     <= '0;
      link_y_q     <= '0;
    end else begin
      link_valid_q <= cen_valid && ready_q && !func_hold;
      link_index_q <= cen_index;
      link_x_q     <= cen_x;
      link_y_q     <= cen_y;
    end
  end

  // ==========================================================================
  // Work owed
  // ==========================================================================
  // A lenslet counts from its acceptance until it is dropped at the slope
  // stage or its queue entry is popped by the sequencer.
  logic [3:0] owed_q;
  logic [3:0] owed_next;
  logic       tail_q;
  logic       tail_next;

  assign owed_next = owed_q + 4'(link_valid_q) - 4'(resolve_drop) - 4'(pop);
  assign tail_next = link_valid_q ? link_index_q >= 8'(TAIL_INDEX) : tail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_q <= '0;
      tail_q <= 1'b0;
    end else if (func_hold) begin
      owed_q <= '0;
      tail_q <= 1'b0;
    end else begin
      owed_q <= owed_next;
      tail_q <= tail_next;
    end
  end

  // ==========================================================================
  // Registered ready
  // ==========================================================================
  // The pins are not used here: a transfer at this edge is assumed whenever
  // ready was high, so both bounds hold whatever cen_valid did.
  logic [4:0] owed_bound;
  logic [2:0] skid_bound;
  logic       ready_next;

  assign owed_bound = 5'(owed_next) + 5'(ready_q);
  assign skid_bound = 3'(skid_count_next) + 3'(ready_q);

  assign ready_next = run
                   && !func_hold
                   && skid_bound <= 3'd1
                   && owed_bound < 5'(tail_next ? TAIL_LIMIT : MID_FRAME_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign cen_ready = ready_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (5'(owed_q) + 5'(link_valid_q) >= 5'(resolve_drop) + 5'(pop));
    end
  end

endmodule
