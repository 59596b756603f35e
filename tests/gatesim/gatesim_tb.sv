// =============================================================================
// gatesim_tb.sv : BIST, IDCODE and scan shift on the layout netlist
// =============================================================================

`timescale 1ps/1ps

module gatesim_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [3:0]  IR_IDCODE      = 4'h1;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_BIST_RESULT = 4'hA;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h10A0_C001;

  localparam int MACROS           = 15;
  localparam int CHAINS           = 8;
  localparam int BIST_CYCLE_LIMIT = 50000;
  localparam int BIST_TIMEOUT     = 60000;
  localparam int MAX_SHIFT        = 4096;
  localparam int SHIFT_MARGIN     = 16;
  localparam int SEARCH_SPAN      = 64;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Periods in ps: clk 8,333, pix_clk 20,000, tck 50,000, scan_clk 20,000.
  // The start offsets keep the functional clocks out of phase.
  logic clk      = 1'b0;
  logic pix_clk  = 1'b0;
  logic tck      = 1'b0;
  logic scan_clk = 1'b0;
  bit   functional_clocks = 1'b1;
  bit   scan_clock        = 1'b0;

  initial begin
    #1300;
    forever begin
      clk = functional_clocks;
      #4167;
      clk = 1'b0;
      #4166;
    end
  end

  initial begin
    #7100;
    forever begin
      pix_clk = functional_clocks;
      #10000;
      pix_clk = 1'b0;
      #10000;
    end
  end

  initial begin
    #17900;
    forever begin
      tck = functional_clocks;
      #25000;
      tck = 1'b0;
      #25000;
    end
  end

  initial begin
    #3000;
    forever begin
      scan_clk = scan_clock;
      #10000;
      scan_clk = 1'b0;
      #10000;
    end
  end

  int unsigned clk_cycles = 0;

  always @(posedge clk)
    clk_cycles <= clk_cycles + 1;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic        rst_n     = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        trst_n    = 1'b0;
  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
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
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ===========================================================================
  // Results
  // ===========================================================================

  int failures = 0;

  // Never assigned, so it reads X only in a four-state simulator
  logic unknown_probe;
  bit   four_state;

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

  // ===========================================================================
  // Stuck memory cell
  // ===========================================================================

  // Up to four cells can be stuck, one a plusarg (+fault0=M:A:B:V to
  // +fault3=..., macro, hex word address, bit, value). Each cell is rewritten
  // at every falling edge of clk, and writes land on the rising edge, so every
  // later read returns the stuck value. The engine must then report exactly
  // the stuck macros as failing, each at the stuck word.
  localparam int FAULT_SLOTS = 4;

  int fault_macro [FAULT_SLOTS];
  int fault_addr  [FAULT_SLOTS];
  int fault_bit   [FAULT_SLOTS];
  int fault_value [FAULT_SLOTS];
  int faults;

  task automatic stick(input int macro, input int addr, input int position, input bit value);
    case (macro)
      0:  dut.\u_bank_0.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      1:  dut.\u_bank_1.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      2:  dut.\u_bank_2.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      3:  dut.\u_bank_3.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      4:  dut.\u_bank_4.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      5:  dut.\u_bank_5.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      6:  dut.\u_bank_6.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      7:  dut.\u_bank_7.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      8:  dut.\u_bank_8.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      9:  dut.\u_bank_9.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      10: dut.\u_bank_10.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      11: dut.\u_bank_11.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      12: dut.\u_map.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      13: dut.\u_ref.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr][position] = value;
      14: dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.mem_arr[addr][position] = value;
      default: ;
    endcase
  endtask

  always @(negedge clk)
    for (int slot = 0; slot < faults; slot++)
      stick(fault_macro[slot], fault_addr[slot], fault_bit[slot], fault_value[slot][0]);

  // Slot of the fault in a macro, or -1
  function automatic int fault_slot(input int macro);
    for (int slot = 0; slot < faults; slot++)
      if (fault_macro[slot] == macro)
        return slot;
    return -1;
  endfunction

  task automatic read_faults();
    string text;
    bit    found;
    int    macro;
    int    addr;
    int    position;
    int    value;

    faults = 0;
    for (int slot = 0; slot < FAULT_SLOTS; slot++) begin
      case (slot)
        0:       found = $value$plusargs("fault0=%s", text);
        1:       found = $value$plusargs("fault1=%s", text);
        2:       found = $value$plusargs("fault2=%s", text);
        default: found = $value$plusargs("fault3=%s", text);
      endcase
      if (!found)
        continue;
      if ($sscanf(text, "%d:%h:%d:%d", macro, addr, position, value) != 4 || macro < 0 || macro >= MACROS
          || fault_slot(macro) >= 0 || value < 0 || value > 1) begin
        check(1'b0, $sformatf("fault %0d (%s) reads as macro:address:bit:value on a macro not yet named", slot, text));
        continue;
      end
      fault_macro[faults] = macro;
      fault_addr[faults]  = addr;
      fault_bit[faults]   = position;
      fault_value[faults] = value;
      faults = faults + 1;
      $display("INFO stuck-at-%0d cell injected in macro %0d (%s) at address 0x%03h bit %0d",
               value, macro, macro_name(macro), addr[8:0], position);
    end
  endtask

  // ===========================================================================
  // TAP access
  // ===========================================================================

  // tms and tdi change after the falling edge and tdo is read at the rising
  // edge, as a tester does
  task automatic tap_step(input bit mode, input bit data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (6)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // One IR or DR scan from Run-Test/Idle back to Run-Test/Idle. The capture
  // cycle is the clk count at the Capture-DR edge.
  task automatic tap_scan(input bit instruction, input int length, input logic [159:0] data_in,
                          output logic [159:0] data_out, output int unsigned capture_cycle);
    logic unused;
    logic sampled;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_cycle = clk_cycles;
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], sampled);
      data_out[index] = sampled;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic load_instruction(input logic [3:0] code, output bit capture_ok);
    logic [159:0] captured;
    int unsigned  unused;
    tap_scan(1'b1, 4, {156'b0, code}, captured, unused);
    capture_ok = (captured[3:0] === IR_CAPTURE);
  endtask

  // ===========================================================================
  // Reset and IDCODE
  // ===========================================================================

  task automatic functional_reset();
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = 8'h00;
    scan_clock        = 1'b0;
    functional_clocks = 1'b1;
    rst_n             = 1'b0;
    pix_rst_n         = 1'b0;
    trst_n            = 1'b0;
    tms               = 1'b1;
    #200000;
    rst_n     = 1'b1;
    pix_rst_n = 1'b1;
    #30000;
    trst_n    = 1'b1;
    repeat (20)
      @(posedge tck);
    tap_reset();
  endtask

  task automatic idcode_test();
    logic [159:0] captured;
    int unsigned  unused;
    bit           capture_ok;

    tap_scan(1'b0, 32, '0, captured, unused);
    check(captured[31:0] === IDCODE_VALUE,
          $sformatf("idcode after TAP reset: 0x%08h, expected 0x%08h", captured[31:0], IDCODE_VALUE));

    load_instruction(IR_IDCODE, capture_ok);
    check(capture_ok, "IR capture reads 0101");
    tap_scan(1'b0, 32, '0, captured, unused);
    check(captured[31:0] === IDCODE_VALUE,
          $sformatf("idcode by instruction 0x1: 0x%08h", captured[31:0]));
  endtask

  // ===========================================================================
  // BIST through the TAP
  // ===========================================================================

  task automatic bist_test();
    logic [159:0] captured;
    logic [159:0] status;
    logic [9:0]   result;
    int unsigned  start_cycle;
    int unsigned  capture_cycle;
    int unsigned  done_cycle;
    int unsigned  cycles;
    bit           capture_ok;
    bit           ir_ok;
    bit           done;
    bit           busy_seen;
    bit           any_fail;
    int           polls;
    int           slot;
    string        verdict;

    ir_ok = 1'b1;
    load_instruction(IR_BIST_CTRL, capture_ok);
    ir_ok &= capture_ok;
    tap_scan(1'b0, 25, 160'h1, captured, capture_cycle);
    start_cycle = clk_cycles;

    load_instruction(IR_BIST_STATUS, capture_ok);
    ir_ok &= capture_ok;
    done      = 1'b0;
    busy_seen = 1'b0;
    polls     = 0;
    while (!done && clk_cycles - start_cycle < BIST_TIMEOUT) begin
      tap_scan(1'b0, 3, '0, status, capture_cycle);
      polls = polls + 1;
      if (status[1] === 1'b1)
        busy_seen = 1'b1;
      if (status[0] === 1'b1) begin
        done       = 1'b1;
        done_cycle = capture_cycle;
      end
    end

    check(done, $sformatf("BIST reports done within %0d clk cycles (%0d status reads)", BIST_TIMEOUT, polls));
    if (!done)
      return;
    cycles = done_cycle - start_cycle;
    $display("INFO BIST start to done seen at the TAP: %0d clk cycles", cycles);
    check(busy_seen, "BIST_STATUS.busy was seen before done");
    tap_scan(1'b0, 3, '0, status, capture_cycle);
    check(status[1:0] === 2'b01, $sformatf("BIST_STATUS after the run: done %b, busy %b", status[0], status[1]));
    check(cycles <= BIST_CYCLE_LIMIT,
          $sformatf("BIST over all %0d macros took %0d clk cycles, limit %0d", MACROS, cycles, BIST_CYCLE_LIMIT));

    load_instruction(IR_BIST_RESULT, capture_ok);
    ir_ok &= capture_ok;
    tap_scan(1'b0, 150, '0, captured, capture_cycle);
    check(ir_ok, "IR capture reads 0101 on every BIST instruction load");

    any_fail = 1'b0;
    for (int number = 0; number < MACROS; number++) begin
      result = captured[10 * number +: 10];
      slot   = fault_slot(number);
      if ($isunknown(result)) begin
        check(1'b0, $sformatf("BIST macro %2d %s: result %b is unknown", number, macro_name(number), result));
        any_fail = 1'b1;
      end else if (slot >= 0) begin
        verdict = result[9] ? "fails" : "passes";
        check(result[9] && result[8:0] == fault_addr[slot][8:0],
              $sformatf("BIST macro %2d %s: %s, first failing address 0x%03h, stuck cell at 0x%03h",
                        number, macro_name(number), verdict, result[8:0], fault_addr[slot][8:0]));
        any_fail |= result[9];
      end else begin
        if (result[9])
          check(1'b0, $sformatf("BIST macro %2d %s: fails, first failing address 0x%03h",
                                number, macro_name(number), result[8:0]));
        else
          check(1'b1, $sformatf("BIST macro %2d %s: passes", number, macro_name(number)));
        any_fail |= result[9];
      end
    end
    check(status[2] === !any_fail,
          $sformatf("BIST_STATUS.pass %b agrees with the %0d results", status[2], MACROS));
  endtask

  // ===========================================================================
  // Scan shift through every chain
  // ===========================================================================

  string chain_file;
  int    shift_cycles [CHAINS];
  int    registers    [CHAINS];
  int    listed       [CHAINS];
  logic  applied      [CHAINS][MAX_SHIFT * 2];
  logic  observed     [CHAINS][MAX_SHIFT * 2];

  // Reads the header of every chain and counts its register lines
  task automatic read_chain_file(output bit ok);
    int    file;
    int    fields;
    int    chain;
    int    current;
    int    input_number;
    int    output_number;
    int    register_count;
    int    cycle_count;
    string line;
    string first;

    ok = 1'b1;
    for (chain = 0; chain < CHAINS; chain++) begin
      shift_cycles[chain] = -1;
      registers[chain]    = -1;
      listed[chain]       = 0;
    end

    file = $fopen(chain_file, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("chain file %s can be read", chain_file));
      ok = 1'b0;
      return;
    end

    current = -1;
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "chain %d scan_in[%d] to scan_out[%d] registers %d shift cycles %d",
                       chain, input_number, output_number, register_count, cycle_count);
      if (fields == 5) begin
        if (chain < 0 || chain >= CHAINS || input_number != chain || output_number != chain) begin
          check(1'b0, $sformatf("chain file header names ports of chain %0d", chain));
          ok = 1'b0;
          current = -1;
        end else begin
          shift_cycles[chain] = cycle_count;
          registers[chain]    = register_count;
          current             = chain;
        end
      end else if ($sscanf(line, "%s", first) == 1 && current >= 0 && first != "latch") begin
        listed[current] = listed[current] + 1;
      end
    end
    $fclose(file);

    for (chain = 0; chain < CHAINS; chain++) begin
      if (shift_cycles[chain] < 1 || shift_cycles[chain] > MAX_SHIFT) begin
        check(1'b0, $sformatf("chain file gives chain %0d a shift count of %0d", chain, shift_cycles[chain]));
        ok = 1'b0;
      end else if (listed[chain] != registers[chain]) begin
        check(1'b0, $sformatf("chain file lists %0d registers for chain %0d, its header %0d",
                              listed[chain], chain, registers[chain]));
        ok = 1'b0;
      end
    end
  endtask

  // Icarus misreads $isunknown on an element of a two-dimensional array
  // indexed by variables, so the bit is passed in as a value first.
  function automatic bit unknown(input logic value);
    return $isunknown(value);
  endfunction

  // Delay between scan_in and scan_out that fits every known output bit
  function automatic int measured_delay(input int chain, input int expected, input int total);
    bit fits;
    int known;
    for (int delay = expected - SEARCH_SPAN; delay <= expected + SEARCH_SPAN; delay++) begin
      if (delay < 1)
        continue;
      fits  = 1'b1;
      known = 0;
      for (int cycle = delay; cycle < total; cycle++) begin
        if (unknown(observed[chain][cycle]))
          continue;
        known = known + 1;
        if (observed[chain][cycle] !== applied[chain][cycle - delay]) begin
          fits = 1'b0;
          break;
        end
      end
      if (fits && known > SEARCH_SPAN)
        return delay;
    end
    return -1;
  endfunction

  task automatic scan_test();
    bit          ok;
    int          longest;
    int          total;
    int          mismatches;
    int          unknowns;
    int          compared;
    int          delay;
    logic [31:0] lfsr [CHAINS];

    read_chain_file(ok);
    check(ok, $sformatf("chain file %s gives all %0d chains", chain_file, CHAINS));
    if (!ok)
      return;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift_cycles[chain] > longest)
        longest = shift_cycles[chain];
      lfsr[chain] = 32'h1357_9BDF ^ (32'h0101_0101 * (chain + 1));
    end

    // Every chain holds its own pattern after the longest chain's count of
    // cycles, and all of it has left by twice that count
    total = 2 * longest + SHIFT_MARGIN;

    functional_clocks = 1'b0;
    rst_n             = 1'b1;
    pix_rst_n         = 1'b1;
    trst_n            = 1'b1;
    test_mode         = 1'b1;
    scan_en           = 1'b1;
    #100000;
    scan_clock        = 1'b1;

    // At a falling edge after a given number of rising edges, scan_out shows
    // the bit that was applied that many edges minus the chain's count ago
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        applied[chain][cycle]  = lfsr[chain][0];
        scan_in[chain]         = lfsr[chain][0];
        lfsr[chain]            = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
    end
    scan_clock = 1'b0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknowns   = 0;
      for (int cycle = shift_cycles[chain]; cycle < total; cycle++) begin
        if (unknown(observed[chain][cycle]))
          unknowns = unknowns + 1;
        else if (observed[chain][cycle] !== applied[chain][cycle - shift_cycles[chain]])
          mismatches = mismatches + 1;
      end
      compared = total - shift_cycles[chain];

      if (four_state)
        check(unknowns == 0, $sformatf("scan chain %0d: %0d unknown bits of %0d on scan_out[%0d] after the flush",
                                       chain, unknowns, compared, chain));
      if (mismatches == 0 && unknowns == 0) begin
        check(1'b1, $sformatf("scan chain %0d: %0d bits seen at scan_out[%0d] after exactly %0d shift cycles",
                              chain, compared, chain, shift_cycles[chain]));
      end else begin
        delay = measured_delay(chain, shift_cycles[chain], total);
        if (delay > 0)
          check(1'b0, $sformatf("scan chain %0d: %0d wrong and %0d unknown bits of %0d, scan_out[%0d] follows scan_in after %0d shift cycles, the chain file gives %0d",
                                chain, mismatches, unknowns, compared, chain, delay, shift_cycles[chain]));
        else
          check(1'b0, $sformatf("scan chain %0d: %0d wrong and %0d unknown bits of %0d, scan_out[%0d] follows scan_in at no delay within %0d of the %0d in the chain file",
                                chain, mismatches, unknowns, compared, chain, SEARCH_SPAN, shift_cycles[chain]));
      end
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    bit run_bist;
    bit run_scan;

    four_state = $isunknown(unknown_probe);
    if (four_state)
      $display("INFO four-state simulation");
    else
      $display("INFO two-state simulation");
    run_bist = $test$plusargs("bist");
    run_scan = $test$plusargs("scan");
    read_faults();
    if (!$value$plusargs("chains=%s", chain_file))
      chain_file = "";

    if (run_bist) begin
      functional_reset();
      idcode_test();
      bist_test();
    end
    if (run_scan)
      scan_test();

    if (!run_bist && !run_scan)
      check(1'b0, "neither +bist nor +scan is given");
    $display("RESULT %s with %0d failing checks", failures ? "FAIL" : "PASS", failures);
    if (failures)
      $fatal(1, "gate-level simulation failed");
    $finish;
  end

  // Ends a run that hangs, for example on a TAP that never reports done
  initial begin
    #2ms;
    check(1'b0, "simulation finished within 2 ms");
    $fatal(1, "gate-level simulation timed out");
  end

endmodule
