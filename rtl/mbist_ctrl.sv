// =============================================================================
// mbist_ctrl.sv : March C- engine for all fifteen macros
// =============================================================================

module mbist_ctrl (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic [23:0]                   start_data,
  input  logic                          stream_idle,
  input  logic [14:0]                   bist_fail,
  output logic                          func_hold,
  output logic                          bist_active,
  output logic                          busy,
  output logic                          done,
  output logic                          pass,
  output logic                          bist_en,
  output logic                          pass_b,
  output nyasa_aoc_pkg::bist_request_t  bist_request,
  output logic [8:0]                    bist_diag_addr,
  output logic [14:0]                   bist_diag_mask
);

  // ===========================================================================
  // Sequence states
  // ===========================================================================

  typedef enum logic [3:0] {
    IDLE,
    PARK,
    WAIT_STREAM,
    QUIET_PRE,
    RUN,
    DRAIN,
    DRAIN_MACRO,
    QUIET_POST,
    LOWER_EN,
    FINISH
  } state_t;

  // March elements, in order
  localparam logic [2:0] UP_W0    = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DN_R0_W1 = 3'd3;
  localparam logic [2:0] DN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0    = 3'd5;
  localparam logic [2:0] B_UP_R0  = 3'd6;

  localparam logic [8:0] TOP_ADDR   = 9'd511;
  localparam logic [8:0] B_TOP_ADDR = 9'd255;

  state_t      state_q;
  logic [2:0]  element_q;
  logic [8:0]  addr_q;
  logic        second_q;
  logic        func_hold_q;
  logic        busy_q;
  logic        done_q;
  logic        pass_q;
  logic        clear_q;
  logic        bist_en_q;
  logic        pass_b_q;
  logic        restart;
  logic [8:0]  diag_addr_q;
  logic [14:0] diag_mask_q;

  // ===========================================================================
  // Element decode
  // ===========================================================================

  logic paired;
  logic descending;
  logic at_end;
  logic last_op;
  logic op_write;
  logic op_read_a;
  logic op_read_b;
  logic op_wdata;
  logic op_expect;

  assign paired       = (element_q >= UP_R0_W1) && (element_q <= DN_R1_W0);
  assign descending   = (element_q == DN_R0_W1) || (element_q == DN_R1_W0);
  assign last_op      = !paired || second_q;

  always_comb begin
    if (descending) begin
      at_end = (addr_q == 9'd0);
    end else if (element_q == B_UP_R0) begin
      at_end = (addr_q == B_TOP_ADDR);
    end else begin
      at_end = (addr_q == TOP_ADDR);
    end
  end

  // The first cycle of the port B element in the first pass restarts the
  // March for the port B pass, in which the command memory's reads also go
  // through port B. That cycle's port B read of address 0 is compared too.
  assign restart = bist_en_q && (element_q == B_UP_R0) && !pass_b_q;

  assign op_write  = (element_q == UP_W0) || (paired && second_q);
  assign op_read_a = (paired && !second_q) || (element_q == UP_R0);
  assign op_read_b = (element_q == B_UP_R0);
  assign op_wdata  = (element_q == UP_R0_W1) || (element_q == DN_R0_W1);
  assign op_expect = (element_q == UP_R1_W0) || (element_q == DN_R1_W0);

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      element_q   <= UP_W0;
      addr_q      <= '0;
      second_q    <= 1'b0;
      func_hold_q <= 1'b0;
      busy_q      <= 1'b0;
      done_q      <= 1'b0;
      pass_q      <= 1'b0;
      clear_q     <= 1'b0;
      bist_en_q   <= 1'b0;
      diag_addr_q <= '0;
      diag_mask_q <= '0;
    end else begin
      clear_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (start) begin
            diag_addr_q <= start_data[23:15];
            diag_mask_q <= start_data[14:0];
            func_hold_q <= 1'b1;
            busy_q      <= 1'b1;
            done_q      <= 1'b0;
            pass_q      <= 1'b0;
            clear_q     <= 1'b1;
            state_q     <= PARK;
          end
        end

        // The output unit sees func_hold one cycle late, so stream_idle is
        // sampled only from the second cycle of the hold.
        PARK: begin
          state_q <= WAIT_STREAM;
        end

        WAIT_STREAM: begin
          if (stream_idle) begin
            state_q <= QUIET_PRE;
          end
        end

        // The wrappers' hold registers cut the functional enables from the
        // first WAIT_STREAM cycle, so the last WAIT_STREAM cycle and this one
        // are quiet at the pins. The request stages of the channels and the
        // south strip keep the first operation off the pins for two cycles
        // after BIST_EN rises.
        QUIET_PRE: begin
          bist_en_q <= 1'b1;
          element_q <= UP_W0;
          addr_q    <= '0;
          second_q  <= 1'b0;
          state_q   <= RUN;
        end

        RUN: begin
          if (!last_op) begin
            second_q <= 1'b1;
          end else begin
            second_q <= 1'b0;
            if (at_end) begin
              if (element_q == B_UP_R0) begin
                state_q <= DRAIN;
              end else begin
                element_q <= element_q + 3'd1;
                if ((element_q == UP_R1_W0) || (element_q == DN_R0_W1)) begin
                  addr_q <= TOP_ADDR;
                end else begin
                  addr_q <= '0;
                end
              end
            end else if (descending) begin
              addr_q <= addr_q - 9'd1;
            end else begin
              addr_q <= addr_q + 9'd1;
            end
          end
        end

        // The last operation is on the BIST bus, then at the macro pins
        DRAIN: begin
          state_q <= DRAIN_MACRO;
        end

        DRAIN_MACRO: begin
          state_q <= QUIET_POST;
        end

        // Two quiet cycles at the pins before BIST_EN falls
        QUIET_POST: begin
          state_q <= LOWER_EN;
        end

        LOWER_EN: begin
          bist_en_q <= 1'b0;
          state_q   <= FINISH;
        end

        // The collar flag of the last read is visible from this cycle on.
        // The wrappers' hold registers keep the functional enables low for
        // one more cycle, which gives the two quiet cycles after the fall.
        FINISH: begin
          func_hold_q <= 1'b0;
          pass_q      <= ~|bist_fail;
          done_q      <= 1'b1;
          busy_q      <= 1'b0;
          state_q     <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase

      if (restart) begin
        element_q <= UP_W0;
        addr_q    <= '0;
      end
    end
  end

  // ===========================================================================
  // Port B pass
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_b_q <= 1'b0;
    end else if (clear_q) begin
      pass_b_q <= 1'b0;
    end else if (restart) begin
      pass_b_q <= 1'b1;
    end
  end

  // ===========================================================================
  // Registered BIST bus
  // ===========================================================================

  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic       b_ren_q;
  logic [8:0] bus_addr_q;
  logic       wdata_q;
  logic       expect_q;
  logic       running;

  assign running = (state_q == RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q      <= 1'b0;
      wen_q      <= 1'b0;
      ren_q      <= 1'b0;
      b_ren_q    <= 1'b0;
      bus_addr_q <= '0;
      wdata_q    <= 1'b0;
      expect_q   <= 1'b0;
    end else begin
      men_q      <= running & (op_write | op_read_a);
      wen_q      <= running & op_write;
      ren_q      <= running & op_read_a;
      b_ren_q    <= running & op_read_b;
      bus_addr_q <= running ? addr_q : 9'd0;
      wdata_q    <= running & op_wdata;
      expect_q   <= running & op_expect;
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign func_hold               = func_hold_q;
  assign bist_active             = func_hold_q;
  assign busy                    = busy_q;
  assign done                    = done_q;
  assign pass                    = pass_q;
  assign bist_en                 = bist_en_q;
  assign pass_b                  = pass_b_q;
  assign bist_request.men        = men_q;
  assign bist_request.wen        = wen_q;
  assign bist_request.ren        = ren_q;
  assign bist_request.b_ren      = b_ren_q;
  assign bist_request.addr       = bus_addr_q;
  assign bist_request.wdata      = wdata_q;
  assign bist_request.expect_bit = expect_q;
  assign bist_request.clear      = clear_q;
  assign bist_diag_addr          = diag_addr_q;
  assign bist_diag_mask          = diag_mask_q;

endmodule
