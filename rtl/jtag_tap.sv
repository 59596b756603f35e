// =============================================================================
// jtag_tap.sv : TAP data registers and BIST access
// =============================================================================

module jtag_tap (
  input  logic         tck,
  input  logic         rst_n,
  input  logic         tms,
  input  logic         tdi,
  input  logic         done_s,
  input  logic         busy_s,
  input  logic         pass_s,
  input  logic [149:0] bist_results,
  input  logic         start_ready,
  output logic         tdo,
  output logic         tdo_en,
  output logic         start_valid,
  output logic [23:0]  start_data
);

  // ===========================================================================
  // Instructions and register values
  // ===========================================================================

  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_BIST_RESULT = 4'hA;
  localparam logic [31:0] IDCODE_VALUE   = 32'h10A0_C001;
  localparam int          DR_WIDTH       = 150;

  // ===========================================================================
  // Controller
  // ===========================================================================

  logic       capture_dr;
  logic       shift_dr;
  logic       update_dr;
  logic       shift_ir;
  logic [3:0] instruction;
  logic       ir_tdo;

  tap_controller u_controller (
    .tck         (tck),
    .rst_n       (rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .capture_dr  (capture_dr),
    .shift_dr    (shift_dr),
    .update_dr   (update_dr),
    .shift_ir    (shift_ir),
    .instruction (instruction),
    .ir_tdo      (ir_tdo)
  );

  // ===========================================================================
  // Result qualification
  // ===========================================================================

  // After a start is sent, done_s still shows the previous run for a few
  // cycles while the results are being cleared. Captures stay masked until
  // done_s has been seen low, so a capture never samples changing results.
  logic start_sent_q;
  logic results_held;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_sent_q <= 1'b0;
    end else if (start_valid && start_ready) begin
      start_sent_q <= 1'b1;
    end else if (!done_s) begin
      start_sent_q <= 1'b0;
    end
  end

  assign results_held = done_s & ~start_sent_q;

  // ===========================================================================
  // Data shift register of every instruction
  // ===========================================================================

  logic [DR_WIDTH-1:0] dr_q;
  logic [DR_WIDTH-1:0] dr_capture;
  logic [DR_WIDTH-1:0] dr_shifted;

  always_comb begin
    case (instruction)
      IR_IDCODE:      dr_capture = {{(DR_WIDTH-32){1'b0}}, IDCODE_VALUE};
      IR_BIST_STATUS: dr_capture = {{(DR_WIDTH-3){1'b0}}, pass_s, busy_s, done_s};
      IR_BIST_RESULT: dr_capture = results_held ? bist_results : '0;
      default:        dr_capture = '0;
    endcase
  end

  // TDI enters at the top bit of the selected register's length
  always_comb begin
    dr_shifted = {1'b0, dr_q[DR_WIDTH-1:1]};
    case (instruction)
      IR_IDCODE:      dr_shifted[31]         = tdi;
      IR_BIST_CTRL:   dr_shifted[24]         = tdi;
      IR_BIST_STATUS: dr_shifted[2]          = tdi;
      IR_BIST_RESULT: dr_shifted[DR_WIDTH-1] = tdi;
      default:        dr_shifted[0]          = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_q <= '0;
    end else if (capture_dr) begin
      dr_q <= dr_capture;
    end else if (shift_dr) begin
      dr_q <= dr_shifted;
    end
  end

  // ===========================================================================
  // BIST start request
  // ===========================================================================

  // One-cycle request, taken only if the crossing is ready in that cycle
  logic        start_valid_q;
  logic [23:0] start_data_q;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_valid_q <= 1'b0;
      start_data_q  <= '0;
    end else begin
      start_valid_q <= update_dr & (instruction == IR_BIST_CTRL) & dr_q[0];
      if (update_dr && (instruction == IR_BIST_CTRL)) begin
        start_data_q <= dr_q[24:1];
      end
    end
  end

  assign start_valid = start_valid_q;
  assign start_data  = start_data_q;

  // ===========================================================================
  // Falling-edge output register
  // ===========================================================================

  logic tdo_q;
  logic tdo_en_q;

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_q    <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_en_q <= shift_ir | shift_dr;
      if (shift_ir) begin
        tdo_q <= ir_tdo;
      end else if (shift_dr) begin
        tdo_q <= dr_q[0];
      end else begin
        tdo_q <= 1'b0;
      end
    end
  end

  assign tdo    = tdo_q;
  assign tdo_en = tdo_en_q;

endmodule
