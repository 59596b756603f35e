// =============================================================================
// ahb_slave.sv : AHB-Lite decode, register file and macro requests
// =============================================================================

module ahb_slave #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             func_hold,
  input  logic             hsel,
  input  logic [15:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,
  output logic             irq,
  output logic             run,
  output logic [4:0]       shift_row,
  output logic [4:0]       shift_col,
  output logic [15:0]      gain,
  output logic [4:0]       gain_shift,
  input  logic             commit,
  input  logic             commit_half,
  input  logic             frame_start,
  input  logic             seq_error,
  input  logic             stream_busy,
  input  logic             bist_active,
  input  logic [11:0]      bank_busy_next,
  output logic [11:0]      bank_go,
  output logic             map_go,
  output logic             ref_go,
  output logic             host_write,
  output logic [8:0]       host_addr,
  output logic             host_half,
  output logic [31:0]      host_wdata,
  input  logic [1:0][31:0] channel_rdata,
  input  logic [15:0]      map_rdata,
  input  logic [31:0]      ref_rdata
);

  // ==========================================================================
  // Address phase decode
  // ==========================================================================
  typedef enum logic [1:0] {
    TARGET_BANK,
    TARGET_REF,
    TARGET_MAP,
    TARGET_REG
  } target_t;

  logic    transfer;
  logic    legal_size;
  logic    is_bank;
  logic    is_ref;
  logic    is_map;
  logic    is_reg;
  logic    is_macro;
  logic    decode_error;
  target_t decode_target;

  assign transfer      = hsel && hready && htrans[1];
  assign legal_size    = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign is_bank       = haddr[15:14] != 2'b11;
  assign is_ref        = haddr[15:10] == 6'b110000;
  assign is_map        = haddr[15:10] == 6'b110001;
  assign is_reg        = haddr[15:5] == 11'b11001000000 && haddr[4:2] <= 3'd5;
  assign is_macro      = is_bank || is_ref || is_map;
  assign decode_error  = !legal_size || !(is_macro || is_reg) || (is_macro && bist_active);

  always_comb begin
    if (is_bank) begin
      decode_target = TARGET_BANK;
    end else if (is_ref) begin
      decode_target = TARGET_REF;
    end else if (is_map) begin
      decode_target = TARGET_MAP;
    end else begin
      decode_target = TARGET_REG;
    end
  end

  // ==========================================================================
  // Transfer sequencing
  // ==========================================================================
  // Macro writes go out once the data phase has delivered hwdata, and reads
  // go out in the first data cycle. A bank that the lanes read in the cycle
  // that the access would reach it makes the access wait one more cycle. The
  // map and references never wait. Read data is registered before hrdata, so
  // every read has one wait state for that register. A bank read also waits
  // for the channel's request and read stages.
  typedef enum logic [3:0] {
    STATE_READY,
    STATE_ERROR,
    STATE_WRITE_DATA,
    STATE_WAIT,
    STATE_READ_ISSUE,
    STATE_READ_REQUEST,
    STATE_READ_CAPTURE,
    STATE_READ_CHANNEL,
    STATE_READ_MEMORY,
    STATE_READ_REGISTER
  } state_t;

  state_t     state_q;
  state_t     state_d;
  logic       stall_q;
  logic       hreadyout_d;
  logic       hresp_d;
  logic       go_q;
  logic       go_d;
  target_t    target_q;
  target_t    target_d;
  logic [3:0] bank_q;
  logic [3:0] bank_d;
  logic       write_q;
  logic       write_d;
  logic [8:0] addr_q;
  logic [8:0] addr_d;
  logic       half_q;
  logic       half_d;
  logic [2:0] reg_index_q;
  logic [2:0] reg_index_d;
  logic       reg_write_q;
  logic       reg_write_d;
  logic [31:0] wdata_q;
  logic [15:0] busy_next_all;
  logic        free_now_target;
  logic        free_next_held;

  assign busy_next_all   = {4'h0, bank_busy_next};
  assign free_now_target = decode_target != TARGET_BANK || !busy_next_all[haddr[15:12]];
  assign free_next_held  = target_q != TARGET_BANK || !busy_next_all[bank_q];

  always_comb begin
    state_d     = state_q;
    hreadyout_d = 1'b1;
    hresp_d     = 1'b0;
    go_d        = 1'b0;
    target_d    = target_q;
    bank_d      = bank_q;
    write_d     = write_q;
    addr_d      = addr_q;
    half_d      = half_q;
    reg_index_d = reg_index_q;
    reg_write_d = 1'b0;

    case (state_q)
      STATE_ERROR: begin
        hresp_d = 1'b1;
        state_d = STATE_READY;
      end

      STATE_WRITE_DATA, STATE_WAIT: begin
        go_d = free_next_held;
        if (go_d) begin
          state_d     = state_t'(write_q ? STATE_READY : STATE_READ_ISSUE);
          hreadyout_d = write_q;
        end else begin
          state_d     = STATE_WAIT;
          hreadyout_d = 1'b0;
        end
      end

      STATE_READ_ISSUE: begin
        state_d     = state_t'(target_q == TARGET_BANK ? STATE_READ_REQUEST : STATE_READ_CAPTURE);
        hreadyout_d = 1'b0;
      end

      STATE_READ_REQUEST: begin
        state_d     = STATE_READ_CAPTURE;
        hreadyout_d = 1'b0;
      end

      STATE_READ_CAPTURE: begin
        state_d     = state_t'(target_q == TARGET_BANK ? STATE_READ_CHANNEL : STATE_READ_MEMORY);
        hreadyout_d = 1'b0;
      end

      STATE_READ_CHANNEL: begin
        state_d     = STATE_READ_MEMORY;
        hreadyout_d = 1'b0;
      end

      default: begin
        state_d = STATE_READY;
      end
    endcase

    // A new address phase is taken only while hreadyout is high
    if (state_q == STATE_READY && transfer) begin
      target_d    = decode_target;
      bank_d      = haddr[15:12];
      write_d     = hwrite;
      addr_d      = (decode_target == TARGET_BANK) ? haddr[11:3] : {1'b0, haddr[9:2]};
      half_d      = haddr[2];
      reg_index_d = haddr[4:2];
      if (decode_error) begin
        state_d     = STATE_ERROR;
        hreadyout_d = 1'b0;
        hresp_d     = 1'b1;
      end else if (decode_target == TARGET_REG) begin
        reg_write_d = hwrite;
        if (!hwrite) begin
          state_d     = STATE_READ_REGISTER;
          hreadyout_d = 1'b0;
        end
      end else if (hwrite) begin
        state_d     = STATE_WRITE_DATA;
        hreadyout_d = 1'b0;
      end else begin
        go_d        = free_now_target;
        state_d     = state_t'(go_d ? STATE_READ_ISSUE : STATE_WAIT);
        hreadyout_d = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= STATE_READY;
      stall_q     <= 1'b0;
      hresp       <= 1'b0;
      go_q        <= 1'b0;
      target_q    <= TARGET_BANK;
      bank_q      <= '0;
      write_q     <= 1'b0;
      addr_q      <= '0;
      half_q      <= 1'b0;
      reg_index_q <= '0;
      reg_write_q <= 1'b0;
    end else begin
      state_q     <= state_d;
      stall_q     <= !hreadyout_d;
      hresp       <= hresp_d;
      go_q        <= go_d;
      target_q    <= target_d;
      bank_q      <= bank_d;
      write_q     <= write_d;
      addr_q      <= addr_d;
      half_q      <= half_d;
      reg_index_q <= reg_index_d;
      reg_write_q <= reg_write_d;
    end
  end

  // The register holds the inverse of hreadyout, so that the output is high
  // from time zero in simulation even before any reset edge has been seen.
  assign hreadyout = !stall_q;

  // The data registers load once a transfer, so each has a gate of its own.
  // The gates also open in reset, so that the reset values are loaded even
  // where a simulator sees no falling edge on rst_n.
  logic wdata_clk;

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (state_q == STATE_WRITE_DATA || !rst_n),
    .test_enable (scan_en),
    .gclk        (wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata_q <= '0;
    end else begin
      wdata_q <= hwdata;
    end
  end

  // ==========================================================================
  // Macro requests
  // ==========================================================================
  for (genvar bank = 0; bank < 12; bank++) begin : g_bank_go
    assign bank_go[bank] = go_q && target_q == TARGET_BANK && bank_q == 4'(bank);
  end

  assign map_go     = go_q && target_q == TARGET_MAP;
  assign ref_go     = go_q && target_q == TARGET_REF;
  assign host_write = write_q;
  assign host_addr  = addr_q;
  assign host_half  = half_q;
  assign host_wdata = wdata_q;

  // ==========================================================================
  // Register file
  // ==========================================================================
  localparam int REG_CTRL   = 0;
  localparam int REG_SHIFT  = 1;
  localparam int REG_GAIN   = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_FRAMES = 4;
  localparam int REG_ID     = 5;

  logic write_ctrl;
  logic write_shift;
  logic write_gain;
  logic write_status;
  logic ctrl_clk;
  logic shift_clk;
  logic gain_clk;
  logic irq_en_q;

  assign write_ctrl   = reg_write_q && reg_index_q == 3'(REG_CTRL);
  assign write_shift  = reg_write_q && reg_index_q == 3'(REG_SHIFT);
  assign write_gain   = reg_write_q && reg_index_q == 3'(REG_GAIN);
  assign write_status = reg_write_q && reg_index_q == 3'(REG_STATUS);

  // The gates also open in reset, so that the reset values are loaded even
  // where a simulator sees no falling edge on rst_n.
  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl || !rst_n),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (write_shift || !rst_n),
    .test_enable (scan_en),
    .gclk        (shift_clk)
  );

  clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (write_gain || !rst_n),
    .test_enable (scan_en),
    .gclk        (gain_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      run      <= 1'b0;
      irq_en_q <= 1'b0;
    end else begin
      run      <= hwdata[0];
      irq_en_q <= hwdata[1];
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_row <= '0;
      shift_col <= '0;
    end else begin
      shift_row <= hwdata[4:0];
      shift_col <= hwdata[12:8];
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain       <= 16'h0001;
      gain_shift <= '0;
    end else begin
      gain       <= hwdata[15:0];
      gain_shift <= hwdata[20:16];
    end
  end

  // ==========================================================================
  // Status, frame count and interrupt
  // ==========================================================================
  // A write-one-to-clear that meets a setting event leaves the bit set.
  logic        commit_flag_q;
  logic        seq_error_flag_q;
  logic        half_flag_q;
  logic [3:0]  frames_open_q;
  logic [15:0] frames_q;
  logic        commit_flag_d;
  logic        irq_en_d;

  assign commit_flag_d = commit || (commit_flag_q && !(write_status && hwdata[0]));
  assign irq_en_d      = write_ctrl ? hwdata[1] : irq_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_flag_q    <= 1'b0;
      seq_error_flag_q <= 1'b0;
      half_flag_q      <= 1'b0;
      frames_open_q    <= '0;
      frames_q         <= '0;
      irq              <= 1'b0;
    end else begin
      commit_flag_q    <= commit_flag_d;
      seq_error_flag_q <= seq_error || (seq_error_flag_q && !(write_status && hwdata[1]));
      if (commit) begin
        half_flag_q <= commit_half;
        frames_q    <= frames_q + 16'd1;
      end
      if (func_hold) begin
        frames_open_q <= '0;
      end else begin
        frames_open_q <= frames_open_q + 4'(frame_start) - 4'(commit);
      end
      irq <= commit_flag_d && irq_en_d;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [31:0] reg_rdata;
  logic [31:0] mem_rdata;
  logic        bank_channel;

  always_comb begin
    case (reg_index_q)
      3'(REG_CTRL):   reg_rdata = {30'h0, irq_en_q, run};
      3'(REG_SHIFT):  reg_rdata = {19'h0, shift_col, 3'h0, shift_row};
      3'(REG_GAIN):   reg_rdata = {11'h0, gain_shift, gain};
      3'(REG_STATUS): reg_rdata = {26'h0, half_flag_q, bist_active, stream_busy, frames_open_q != 4'd0,
                                   seq_error_flag_q, commit_flag_q};
      3'(REG_FRAMES): reg_rdata = {16'h0, frames_q};
      3'(REG_ID):     reg_rdata = {16'h0a0c, 8'h00, 8'(LANES)};
      default:        reg_rdata = 32'h0;
    endcase
  end

  assign bank_channel = bank_q >= 4'd6;

  always_comb begin
    case (target_q)
      TARGET_REF: mem_rdata = ref_rdata;
      TARGET_MAP: mem_rdata = {16'h0, map_rdata};
      default:    mem_rdata = channel_rdata[bank_channel];
    endcase
  end

  // Read data register, so that hrdata comes straight from a flop
  logic [31:0] rdata_q;
  logic        rdata_clk;

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (state_q == STATE_READ_REGISTER || state_q == STATE_READ_MEMORY || !rst_n),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (state_q == STATE_READ_REGISTER) begin
      rdata_q <= reg_rdata;
    end else begin
      rdata_q <= mem_rdata;
    end
  end

  assign hrdata = rdata_q;

endmodule
