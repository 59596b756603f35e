// =============================================================================
// output_unit.sv : command scaling, command memory writes and handover
// =============================================================================

module output_unit #(
  parameter int LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        func_hold,
  input  logic        drain_begin,
  input  logic        drain_empty,
  input  logic [15:0] gain,
  input  logic [4:0]  gain_shift,
  input  logic [39:0] chain_word,
  input  logic        chain_start,
  output logic        cmd_men,
  output logic [7:0]  cmd_addr,
  output logic [15:0] cmd_din,
  output logic        commit,
  output logic        commit_half,
  input  logic        lsync_event,
  input  logic        done_event,
  input  logic        pix_in_reset,
  input  logic        stream_busy,
  input  logic        stream_busy_half,
  input  logic        grant_ready,
  output logic        grant_valid,
  output logic        grant_half,
  output logic        stream_idle
);

  localparam int ENTRIES = 96 / LANES;

  // ==========================================================================
  // Frame settings, taken at drain start
  // ==========================================================================
  logic [15:0] frame_gain_q;
  logic [4:0]  frame_shift_q;
  logic        frame_empty_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_gain_q  <= '0;
      frame_shift_q <= '0;
      frame_empty_q <= 1'b0;
    end else if (drain_begin) begin
      frame_gain_q  <= gain;
      frame_shift_q <= gain_shift;
      frame_empty_q <= drain_empty;
    end
  end

  // ==========================================================================
  // Word order on the chain
  // ==========================================================================
  // All lanes load entry j together and the chain then shifts once per
  // cycle, so the last lane's word arrives first.
  logic       words_active_q;
  logic [3:0] lane_pos_q;
  logic [3:0] round_q;
  logic       word_valid;
  logic [3:0] word_lane_pos;
  logic [3:0] word_round;
  logic       word_last;
  logic [3:0] word_lane;
  logic [6:0] word_actuator;

  assign word_valid    = chain_start || words_active_q;
  assign word_lane_pos = chain_start ? 4'd0 : lane_pos_q;
  assign word_round    = chain_start ? 4'd0 : round_q;
  assign word_last     = word_lane_pos == 4'(LANES - 1) && word_round == 4'(ENTRIES - 1);
  assign word_lane     = 4'(LANES - 1) - word_lane_pos;
  assign word_actuator = 7'({3'b000, word_lane} * 7'(ENTRIES)) + {3'b000, word_round};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_active_q <= 1'b0;
      lane_pos_q     <= '0;
      round_q        <= '0;
    end else if (func_hold) begin
      words_active_q <= 1'b0;
      lane_pos_q     <= '0;
      round_q        <= '0;
    end else if (word_valid) begin
      words_active_q <= !word_last;
      if (word_lane_pos == 4'(LANES - 1)) begin
        lane_pos_q <= 4'd0;
        round_q    <= word_round + 4'd1;
      end else begin
        lane_pos_q <= word_lane_pos + 4'd1;
        round_q    <= word_round;
      end
    end
  end

  // ==========================================================================
  // Scale: product and rounding term in carry-save form
  // ==========================================================================
  logic [56:0] round_term;
  logic [56:0] csa_sum;
  logic [56:0] csa_carry;

  assign round_term = (frame_shift_q == 5'd0) ? 57'd0 : (57'd1 << (frame_shift_q - 5'd1));

  booth_csa #(
    .A_WIDTH (40),
    .B_WIDTH (18),
    .P_WIDTH (57)
  ) u_booth (
    .multiplicand (chain_word),
    .multiplier   ({2'b00, frame_gain_q}),
    .addend       (round_term),
    .sum          (csa_sum),
    .carry        (csa_carry)
  );

  logic        scale_valid_q;
  logic        scale_last_q;
  logic [6:0]  scale_actuator_q;
  logic [56:0] scale_sum_q;
  logic [56:0] scale_carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q    <= 1'b0;
      scale_last_q     <= 1'b0;
      scale_actuator_q <= '0;
      scale_sum_q      <= '0;
      scale_carry_q    <= '0;
    end else begin
      scale_valid_q    <= word_valid && !func_hold;
      scale_last_q     <= word_last;
      scale_actuator_q <= word_actuator;
      scale_sum_q      <= csa_sum;
      scale_carry_q    <= csa_carry;
    end
  end

  // ==========================================================================
  // Scale: carry-propagate add
  // ==========================================================================
  logic        total_valid_q;
  logic        total_last_q;
  logic [6:0]  total_actuator_q;
  logic [56:0] total_q;
  logic [56:0] total;

  prefix_adder #(
    .WIDTH (57)
  ) u_total_add (
    .a   (scale_sum_q),
    .b   (scale_carry_q),
    .sum (total)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_valid_q    <= 1'b0;
      total_last_q     <= 1'b0;
      total_actuator_q <= '0;
      total_q          <= '0;
    end else begin
      total_valid_q    <= scale_valid_q && !func_hold;
      total_last_q     <= scale_last_q;
      total_actuator_q <= scale_actuator_q;
      total_q          <= total;
    end
  end

  // ==========================================================================
  // Shift, clamp and command memory write
  // ==========================================================================
  logic signed [56:0] shifted;
  logic [15:0]        command;
  logic               write_half_q;
  logic               write_last_q;

  assign shifted = $signed(total_q) >>> frame_shift_q;

  always_comb begin
    if (shifted[56:15] == {42{shifted[56]}}) begin
      command = shifted[15:0];
    end else if (shifted[56]) begin
      command = 16'h8000;
    end else begin
      command = 16'h7fff;
    end
    if (frame_empty_q) begin
      command = 16'h0000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_men      <= 1'b0;
      cmd_addr     <= '0;
      cmd_din      <= '0;
      write_last_q <= 1'b0;
    end else begin
      cmd_men      <= total_valid_q && !func_hold;
      cmd_addr     <= {write_half_q, total_actuator_q};
      cmd_din      <= command;
      write_last_q <= total_last_q;
    end
  end

  assign commit      = cmd_men && write_last_q;
  assign commit_half = cmd_addr[7];

  // ==========================================================================
  // Command buffer handover
  // ==========================================================================
  logic newest_half_q;
  logic unstreamed_q;
  logic writing_q;
  logic waiting_q;
  logic stream_q;
  logic stream_half_q;
  logic grant_pending_q;

  logic newest_half_d;
  logic unstreamed_d;
  logic writing_d;
  logic write_half_d;
  logic waiting_d;
  logic stream_d;
  logic stream_half_d;
  logic grant_pending_d;
  logic streamed;
  logic streamed_half;
  logic stream_busy_q;
  logic stream_busy_half_q;

  always_comb begin
    newest_half_d   = newest_half_q;
    unstreamed_d    = unstreamed_q;
    writing_d       = writing_q;
    write_half_d    = write_half_q;
    waiting_d       = waiting_q;
    stream_d        = stream_q;
    stream_half_d   = stream_half_q;
    grant_pending_d = grant_pending_q && !grant_ready;

    // Stream end, or the streamer lost to its reset
    if (done_event) begin
      stream_d = 1'b0;
    end
    if (pix_in_reset) begin
      if (grant_pending_q && newest_half_q == stream_half_q) begin
        unstreamed_d = 1'b1;
      end
      stream_d        = 1'b0;
      waiting_d       = 1'b0;
      grant_pending_d = 1'b0;
    end

    // Commit of the set being written
    if (commit) begin
      newest_half_d = write_half_q;
      writing_d     = 1'b0;
      if (waiting_d) begin
        waiting_d       = 1'b0;
        grant_pending_d = 1'b1;
        stream_d        = 1'b1;
        stream_half_d   = write_half_q;
        unstreamed_d    = 1'b0;
      end else begin
        unstreamed_d = 1'b1;
      end
    end

    // Line-sync request
    if (lsync_event && !pix_in_reset && !stream_q) begin
      if (unstreamed_d) begin
        grant_pending_d = 1'b1;
        stream_d        = 1'b1;
        stream_half_d   = newest_half_d;
        unstreamed_d    = 1'b0;
      end else if (writing_d) begin
        waiting_d = 1'b1;
      end
    end

    // A stream that outlives rst_n is known only from the streamer's busy
    // level. Otherwise that level lies within stream_q.
    streamed      = stream_d || (stream_busy && stream_busy_q);
    streamed_half = stream_d ? stream_half_d : stream_busy_half_q;

    // Drain start picks the half that is neither streamed nor newest
    if (drain_begin) begin
      writing_d    = 1'b1;
      write_half_d = streamed ? !streamed_half : !newest_half_d;
      if (unstreamed_d && newest_half_d == write_half_d) begin
        unstreamed_d = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_half_q   <= 1'b0;
      unstreamed_q    <= 1'b0;
      writing_q       <= 1'b0;
      write_half_q    <= 1'b0;
      waiting_q       <= 1'b0;
      stream_q        <= 1'b0;
      stream_half_q   <= 1'b0;
      grant_pending_q <= 1'b0;
    end else if (func_hold) begin
      // A stream already granted runs to its end. A grant not yet taken by
      // the crossing is withdrawn together with its stream.
      newest_half_q   <= 1'b0;
      unstreamed_q    <= 1'b0;
      writing_q       <= 1'b0;
      write_half_q    <= 1'b0;
      waiting_q       <= 1'b0;
      stream_q        <= stream_q && !(grant_pending_q && !grant_ready) && !done_event && !pix_in_reset;
      stream_half_q   <= stream_half_q;
      grant_pending_q <= 1'b0;
    end else begin
      newest_half_q   <= newest_half_d;
      unstreamed_q    <= unstreamed_d;
      writing_q       <= writing_d;
      write_half_q    <= write_half_d;
      waiting_q       <= waiting_d;
      stream_q        <= stream_d;
      stream_half_q   <= stream_half_d;
      grant_pending_q <= grant_pending_d;
    end
  end

  // The streamer holds its half while busy, so the half is taken on the
  // synchronized busy level and is valid from the cycle after it rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy_q      <= 1'b0;
      stream_busy_half_q <= 1'b0;
    end else begin
      stream_busy_q <= stream_busy;
      if (stream_busy) begin
        stream_busy_half_q <= stream_busy_half;
      end
    end
  end

  assign grant_valid = grant_pending_q;
  assign grant_half  = stream_half_q;
  assign stream_idle = !stream_q && !stream_busy;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_pending_q && writing_q && stream_half_q == write_half_q));
    end
  end

endmodule
