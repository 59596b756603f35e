// ============================================================================
// test_hold_tb.sv : macro contents and BIST_EN through a scan test
// ============================================================================

`timescale 1ns/1ps

module test_hold_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MACROS    = 15;
  localparam int BIST_PINS = 16;
  localparam int REPORTS   = 8;

  localparam real CLK_PERIOD      = 8.333;
  localparam real PIX_CLK_PERIOD  = 20.0;
  localparam real TCK_PERIOD      = 50.0;
  localparam real SCAN_CLK_PERIOD = 20.0;
  localparam real RESET_LENGTH    = 200.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock stops low when its enable falls
  logic clk      = 1'b0;
  logic pix_clk  = 1'b0;
  logic tck      = 1'b0;
  logic scan_clk = 1'b0;
  bit   functional_clocks = 1'b1;
  bit   scan_clock        = 1'b0;

  initial begin
    #1.3;
    forever begin
      clk = functional_clocks;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #7.1;
    forever begin
      pix_clk = functional_clocks;
      #(PIX_CLK_PERIOD / 2);
      pix_clk = 1'b0;
      #(PIX_CLK_PERIOD / 2);
    end
  end

  initial begin
    #17.9;
    forever begin
      tck = functional_clocks;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  initial begin
    #3.0;
    forever begin
      scan_clk = scan_clock;
      #(SCAN_CLK_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_CLK_PERIOD / 2);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        rst_n     = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        trst_n    = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  wire  [7:0]  scan_out;
  wire         tdo;
  wire         tdo_en;
  wire         cen_ready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire  [15:0] mir_data;
  wire         mir_valid;

  nyasa_aoc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cen_valid (1'b0),
    .cen_index (8'h00),
    .cen_x     (12'h000),
    .cen_y     (12'h000),
    .cen_ready (cen_ready),
    .hsel      (1'b0),
    .haddr     (16'h0000),
    .htrans    (2'b00),
    .hwrite    (1'b0),
    .hsize     (3'b010),
    .hwdata    (32'h0000_0000),
    .hready    (1'b1),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .line_sync (1'b0),
    .mir_data  (mir_data),
    .mir_valid (mir_valid),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (1'b1),
    .tdi       (1'b0),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int failures = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      $display("PASS %s", what);
    end else begin
      $display("FAIL %s", what);
      failures = failures + 1;
    end
  endtask

  function automatic string macro_name(input int number);
    if (number < 12)
      return $sformatf("u_bank_%0d", number);
    else if (number == 12)
      return "u_map";
    else if (number == 13)
      return "u_ref";
    else
      return "u_cmd";
  endfunction

  function automatic int macro_words(input int number);
    return number < 12 ? 512 : 256;
  endfunction

  function automatic int macro_bits(input int number);
    if (number < 12)
      return 64;
    else if (number == 13)
      return 32;
    else
      return 16;
  endfunction

  // ==========================================================================
  // Backdoor access to the model arrays
  // ==========================================================================

  function automatic logic [63:0] pattern(input int number, input int addr);
    logic [31:0] upper;
    logic [31:0] lower;
    logic [63:0] word;
    upper = (32'h9E37_79B9 * (number + 1)) ^ (32'h85EB_CA6B * (addr + 1));
    lower = {upper[15:0], upper[31:16]} ^ 32'hC2B2_AE35 ^ addr;
    word  = {upper, lower};
    if (macro_bits(number) < 64)
      word = word & ((64'd1 << macro_bits(number)) - 64'd1);
    return word;
  endfunction

  task automatic write_word(input int number, input int addr, input logic [63:0] word);
    case (number)
      0:  dut.u_bank_0.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      1:  dut.u_bank_1.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      2:  dut.u_bank_2.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      3:  dut.u_bank_3.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      4:  dut.u_bank_4.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      5:  dut.u_bank_5.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      6:  dut.u_bank_6.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      7:  dut.u_bank_7.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      8:  dut.u_bank_8.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      9:  dut.u_bank_9.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      10: dut.u_bank_10.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr] = word;
      11: dut.u_bank_11.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr] = word;
      12: dut.u_map.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]          = word[15:0];
      13: dut.u_ref.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]          = word[31:0];
      14: dut.u_cmd.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr]         = word[15:0];
      default: ;
    endcase
  endtask

  function automatic logic [63:0] read_word(input int number, input int addr);
    case (number)
      0:  return dut.u_bank_0.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      1:  return dut.u_bank_1.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      2:  return dut.u_bank_2.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      3:  return dut.u_bank_3.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      4:  return dut.u_bank_4.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      5:  return dut.u_bank_5.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      6:  return dut.u_bank_6.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      7:  return dut.u_bank_7.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      8:  return dut.u_bank_8.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      9:  return dut.u_bank_9.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      10: return dut.u_bank_10.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      11: return dut.u_bank_11.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      12: return {48'd0, dut.u_map.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]};
      13: return {32'd0, dut.u_ref.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[addr]};
      14: return {48'd0, dut.u_cmd.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr]};
      default: return 'x;
    endcase
  endfunction

  task automatic load_pattern();
    for (int number = 0; number < MACROS; number++)
      for (int addr = 0; addr < macro_words(number); addr++)
        write_word(number, addr, pattern(number, addr));
    $display("INFO pattern written into every word of the %0d macros through the model arrays", MACROS);
  endtask

  task automatic check_pattern();
    logic [63:0] seen;
    logic [63:0] expected;
    int          wrong;
    int          shown;
    for (int number = 0; number < MACROS; number++) begin
      wrong = 0;
      shown = 0;
      for (int addr = 0; addr < macro_words(number); addr++) begin
        seen     = read_word(number, addr);
        expected = pattern(number, addr);
        if (seen !== expected) begin
          wrong = wrong + 1;
          if (shown < 3) begin
            $display("INFO %s word 0x%03h reads 0x%h, written 0x%h", macro_name(number), 9'(addr), seen, expected);
            shown = shown + 1;
          end
        end
      end
      check(wrong == 0, $sformatf("macro %2d %s: %0d of %0d words changed by the scan test",
                                  number, macro_name(number), wrong, macro_words(number)));
    end
  endtask

  // ==========================================================================
  // Scan data at the wrapper inputs
  // ==========================================================================

  // The RTL has no scan chains, because they are inserted in layout. Every
  // register that feeds a wrapper is therefore stood in for by forcing the
  // wrapper's inputs to new random values at each falling edge of scan_clk
  // while test_mode is 1. Registers inside the wrappers and the logic behind
  // them run on scan_clk as the RTL describes, so this covers the wrapper
  // inputs and not every scan state.
  logic [MACROS-1:0]        drive_men;
  logic [MACROS-1:0]        drive_wen;
  logic [MACROS-1:0]        drive_ren;
  logic [MACROS-1:0]        drive_hold;
  logic [MACROS-1:0]        drive_bist_en;
  logic [MACROS-1:0][8:0]   drive_addr;
  logic [MACROS-1:0][63:0]  drive_din;
  logic [MACROS-1:0][63:0]  drive_bm;
  logic [MACROS-1:0][15:0]  drive_request;
  logic                     drive_b_men;
  logic                     drive_b_ren;
  logic [7:0]               drive_b_addr;

  task automatic randomize_drive();
    for (int number = 0; number < MACROS; number++) begin
      drive_men[number]     = $urandom;
      drive_wen[number]     = $urandom;
      drive_ren[number]     = $urandom;
      drive_hold[number]    = $urandom;
      drive_bist_en[number] = $urandom;
      drive_addr[number]    = $urandom;
      drive_din[number]     = {$urandom, $urandom};
      drive_bm[number]      = {$urandom, $urandom};
      drive_request[number] = $urandom;
    end
    drive_b_men  = $urandom;
    drive_b_ren  = $urandom;
    drive_b_addr = $urandom;
  endtask

`define FORCE_WRAPPER(path, number) \
    force path.men          = drive_men[number]; \
    force path.wen          = drive_wen[number]; \
    force path.ren          = drive_ren[number]; \
    force path.func_hold    = drive_hold[number]; \
    force path.bist_en      = drive_bist_en[number]; \
    force path.addr         = drive_addr[number]; \
    force path.din          = drive_din[number]; \
    force path.bm           = drive_bm[number]; \
    force path.bist_request = drive_request[number];

`define RELEASE_WRAPPER(path) \
    release path.men; \
    release path.wen; \
    release path.ren; \
    release path.func_hold; \
    release path.bist_en; \
    release path.addr; \
    release path.din; \
    release path.bm; \
    release path.bist_request;

  task automatic force_wrappers();
    `FORCE_WRAPPER(dut.u_bank_0.u_mem, 0)
    `FORCE_WRAPPER(dut.u_bank_1.u_mem, 1)
    `FORCE_WRAPPER(dut.u_bank_2.u_mem, 2)
    `FORCE_WRAPPER(dut.u_bank_3.u_mem, 3)
    `FORCE_WRAPPER(dut.u_bank_4.u_mem, 4)
    `FORCE_WRAPPER(dut.u_bank_5.u_mem, 5)
    `FORCE_WRAPPER(dut.u_bank_6.u_mem, 6)
    `FORCE_WRAPPER(dut.u_bank_7.u_mem, 7)
    `FORCE_WRAPPER(dut.u_bank_8.u_mem, 8)
    `FORCE_WRAPPER(dut.u_bank_9.u_mem, 9)
    `FORCE_WRAPPER(dut.u_bank_10.u_mem, 10)
    `FORCE_WRAPPER(dut.u_bank_11.u_mem, 11)
    `FORCE_WRAPPER(dut.u_map, 12)
    `FORCE_WRAPPER(dut.u_ref, 13)
    `FORCE_WRAPPER(dut.u_cmd, 14)
    force dut.u_cmd.b_men  = drive_b_men;
    force dut.u_cmd.b_ren  = drive_b_ren;
    force dut.u_cmd.b_addr = drive_b_addr;
  endtask

  task automatic release_wrappers();
    `RELEASE_WRAPPER(dut.u_bank_0.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_1.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_2.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_3.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_4.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_5.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_6.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_7.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_8.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_9.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_10.u_mem)
    `RELEASE_WRAPPER(dut.u_bank_11.u_mem)
    `RELEASE_WRAPPER(dut.u_map)
    `RELEASE_WRAPPER(dut.u_ref)
    `RELEASE_WRAPPER(dut.u_cmd)
    release dut.u_cmd.b_men;
    release dut.u_cmd.b_ren;
    release dut.u_cmd.b_addr;
  endtask

  bit driving = 1'b0;

  // Icarus takes a forced value from a select of a variable once, so the
  // forces are applied again with each new set of values.
  always @(negedge scan_clk)
    if (driving) begin
      randomize_drive();
      force_wrappers();
    end

  // ==========================================================================
  // Wrapper inputs and macro pins
  // ==========================================================================

  // Wrapper inputs, to show that the random data arrived
  wire [MACROS-1:0] wrapper_men = {
    dut.u_cmd.men, dut.u_ref.men, dut.u_map.men,
    dut.u_bank_11.u_mem.men, dut.u_bank_10.u_mem.men, dut.u_bank_9.u_mem.men,
    dut.u_bank_8.u_mem.men, dut.u_bank_7.u_mem.men, dut.u_bank_6.u_mem.men,
    dut.u_bank_5.u_mem.men, dut.u_bank_4.u_mem.men, dut.u_bank_3.u_mem.men,
    dut.u_bank_2.u_mem.men, dut.u_bank_1.u_mem.men, dut.u_bank_0.u_mem.men};

  wire [MACROS-1:0] wrapper_bist_en = {
    dut.u_cmd.bist_en, dut.u_ref.bist_en, dut.u_map.bist_en,
    dut.u_bank_11.u_mem.bist_en, dut.u_bank_10.u_mem.bist_en, dut.u_bank_9.u_mem.bist_en,
    dut.u_bank_8.u_mem.bist_en, dut.u_bank_7.u_mem.bist_en, dut.u_bank_6.u_mem.bist_en,
    dut.u_bank_5.u_mem.bist_en, dut.u_bank_4.u_mem.bist_en, dut.u_bank_3.u_mem.bist_en,
    dut.u_bank_2.u_mem.bist_en, dut.u_bank_1.u_mem.bist_en, dut.u_bank_0.u_mem.bist_en};

  // BIST_EN and the enables at the kit model pins. Entry 15 is port B of
  // the command memory.
  wire [BIST_PINS-1:0] pin_bist_en;
  wire [BIST_PINS-1:0] pin_enable;
  wire                 pin_clk = dut.u_cmd.u_sram.A_CLK;

`define MACRO_PINS(path, number) \
  assign pin_bist_en[number] = path.u_sram.A_BIST_EN; \
  assign pin_enable[number]  = path.u_sram.A_MEN || path.u_sram.A_BIST_MEN;

  `MACRO_PINS(dut.u_bank_0.u_mem, 0)
  `MACRO_PINS(dut.u_bank_1.u_mem, 1)
  `MACRO_PINS(dut.u_bank_2.u_mem, 2)
  `MACRO_PINS(dut.u_bank_3.u_mem, 3)
  `MACRO_PINS(dut.u_bank_4.u_mem, 4)
  `MACRO_PINS(dut.u_bank_5.u_mem, 5)
  `MACRO_PINS(dut.u_bank_6.u_mem, 6)
  `MACRO_PINS(dut.u_bank_7.u_mem, 7)
  `MACRO_PINS(dut.u_bank_8.u_mem, 8)
  `MACRO_PINS(dut.u_bank_9.u_mem, 9)
  `MACRO_PINS(dut.u_bank_10.u_mem, 10)
  `MACRO_PINS(dut.u_bank_11.u_mem, 11)
  `MACRO_PINS(dut.u_map, 12)
  `MACRO_PINS(dut.u_ref, 13)

  assign pin_bist_en[14] = dut.u_cmd.u_sram.A_BIST_EN;
  assign pin_bist_en[15] = dut.u_cmd.u_sram.B_BIST_EN;
  assign pin_enable[14]  = dut.u_cmd.u_sram.A_MEN || dut.u_cmd.u_sram.A_BIST_MEN
                        || dut.u_cmd.u_sram.B_MEN || dut.u_cmd.u_sram.B_BIST_MEN
                        || dut.u_cmd.u_sram.B_BIST_REN;
  assign pin_enable[15]  = pin_enable[14];

  // ==========================================================================
  // BIST_EN monitor
  // ==========================================================================

  // At every rising edge of the macro clock, a BIST_EN pin that differs
  // from its value at the previous edge must have no enable of its macro
  // high at either edge. The monitor runs from the end of the first reset
  // to the end of the test.
  bit                  monitoring = 1'b0;
  bit                  in_test    = 1'b0;
  logic [BIST_PINS-1:0] bist_en_prev;
  logic [BIST_PINS-1:0] enable_prev;
  int                  bist_en_changes [BIST_PINS];
  int                  bad_changes     [BIST_PINS];
  int                  unknown_edges   [BIST_PINS];
  int                  test_accesses   [BIST_PINS];
  int                  test_edges = 0;
  bit [MACROS-1:0]     men_seen   [2];
  bit [MACROS-1:0]     bist_seen  [2];
  int                  monitor_reports = 0;

  initial begin
    for (int pin = 0; pin < BIST_PINS; pin++) begin
      bist_en_changes[pin] = 0;
      bad_changes[pin]     = 0;
      unknown_edges[pin]   = 0;
      test_accesses[pin]   = 0;
    end
    men_seen[0]  = '0;
    men_seen[1]  = '0;
    bist_seen[0] = '0;
    bist_seen[1] = '0;
  end

  always @(posedge pin_clk) begin
    if (monitoring) begin
      if (in_test)
        test_edges = test_edges + 1;
      for (int pin = 0; pin < BIST_PINS; pin++) begin
        if ($isunknown(pin_bist_en[pin]) || $isunknown(pin_enable[pin])) begin
          unknown_edges[pin] = unknown_edges[pin] + 1;
        end else if (pin_bist_en[pin] !== bist_en_prev[pin]) begin
          bist_en_changes[pin] = bist_en_changes[pin] + 1;
          if (pin_enable[pin] || enable_prev[pin]) begin
            bad_changes[pin] = bad_changes[pin] + 1;
            if (monitor_reports < REPORTS) begin
              $display("INFO %12.3f ns  BIST_EN pin %0d of %s went to %b with enables %b before and %b after",
                       $realtime, pin, macro_name(pin), pin_bist_en[pin],
                       enable_prev[pin], pin_enable[pin]);
              monitor_reports = monitor_reports + 1;
            end
          end
        end
        if (in_test && pin_enable[pin] === 1'b1)
          test_accesses[pin] = test_accesses[pin] + 1;
      end
      if (in_test)
        for (int number = 0; number < MACROS; number++) begin
          if (wrapper_men[number] === 1'b0)     men_seen[0][number]  = 1'b1;
          if (wrapper_men[number] === 1'b1)     men_seen[1][number]  = 1'b1;
          if (wrapper_bist_en[number] === 1'b0) bist_seen[0][number] = 1'b1;
          if (wrapper_bist_en[number] === 1'b1) bist_seen[1][number] = 1'b1;
        end
    end
    bist_en_prev = pin_bist_en;
    enable_prev  = pin_enable;
  end

  task automatic report_monitor();
    string name;
    check(&men_seen[0] && &men_seen[1] && &bist_seen[0] && &bist_seen[1],
          $sformatf("random data reached the men and bist_en inputs of all %0d wrappers in %0d scan_clk cycles",
                    MACROS, test_edges));
    for (int pin = 0; pin < BIST_PINS; pin++) begin
      if (pin == 15)
        name = "u_cmd port B";
      else
        name = macro_name(pin);
      $display("INFO %-12s pins: enable high at %0d of %0d test-mode edges, BIST_EN changed %0d times",
               name, test_accesses[pin], test_edges, bist_en_changes[pin]);
      check(bad_changes[pin] == 0 && unknown_edges[pin] == 0,
            $sformatf("%-12s BIST_EN: %0d changes with an enable high, %0d edges with an unknown pin",
                      name, bad_changes[pin], unknown_edges[pin]));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic reset_block();
    rst_n     = 1'b0;
    pix_rst_n = 1'b0;
    trst_n    = 1'b0;
    functional_clocks = 1'b1;
    #(RESET_LENGTH);
    rst_n     = 1'b1;
    pix_rst_n = 1'b1;
    trst_n    = 1'b1;
    repeat (4)
      @(posedge tck);
  endtask

  // Waits until every functional clock has stopped low
  task automatic stop_functional_clocks();
    functional_clocks = 1'b0;
    #(TCK_PERIOD);
  endtask

  task automatic scan_cycles(input int count);
    repeat (count)
      @(posedge scan_clk);
  endtask

  int shift_cycles = 1163;
  int captures     = 4;
  int seed         = 1;
  int idle_cycles  = 64;
  realtime window_start;
  realtime window_end;

  initial begin
    void'($value$plusargs("shift=%d", shift_cycles));
    void'($value$plusargs("captures=%d", captures));
    void'($value$plusargs("seed=%d", seed));
    $display("INFO %0d captures, %0d shift cycles before each and after the last, seed %0d",
             captures, shift_cycles, seed);
    void'($urandom(seed));

    // Functional reset and the pattern
    reset_block();
    monitoring = 1'b1;
    load_pattern();
    repeat (idle_cycles)
      @(posedge clk);

    // Enter test mode with every clock low
    stop_functional_clocks();
    window_start = $realtime;
    test_mode = 1'b1;
    in_test   = 1'b1;
    randomize_drive();
    force_wrappers();
    driving   = 1'b1;
    #(SCAN_CLK_PERIOD);
    scan_en = 1'b1;
    #(SCAN_CLK_PERIOD);

    // Shift, capture, and a last unload
    scan_clock = 1'b1;
    for (int pattern_number = 0; pattern_number < captures; pattern_number++) begin
      scan_cycles(shift_cycles);
      @(negedge scan_clk);
      scan_en = 1'b0;
      scan_cycles(1);
      @(negedge scan_clk);
      scan_en = 1'b1;
    end
    scan_cycles(shift_cycles);
    @(negedge scan_clk);
    scan_clock = 1'b0;
    #(SCAN_CLK_PERIOD);

    // Clear every register while test_mode is still 1, which ends the
    // stand-in scan data, leave test mode with every clock low, then reset
    // every domain
    scan_en = 1'b0;
    rst_n   = 1'b0;
    driving = 1'b0;
    release_wrappers();
    #(SCAN_CLK_PERIOD);
    test_mode = 1'b0;
    in_test   = 1'b0;
    #(SCAN_CLK_PERIOD);
    reset_block();
    window_end = $realtime;
    repeat (idle_cycles)
      @(posedge clk);
    monitoring = 1'b0;

    // The wrapper assertions see the scan data ahead of the macro pins
    $display("WINDOW %0d %0d ps from test_mode high to the end of the reset after it",
             longint'(window_start * 1000.0), longint'(window_end * 1000.0));

    report_monitor();
    check_pattern();

    if (failures)
      $display("RESULT FAIL with %0d failing checks", failures);
    else
      $display("RESULT PASS with 0 failing checks");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL simulation finished within 50 ms");
    $display("RESULT FAIL");
    $finish;
  end

endmodule
