// =============================================================================
// gatesim_tb.sv : BIST, IDCODE, scan shift and macro hold on the netlist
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
  // Port-B fault of the command memory
  // ===========================================================================

  // +b_fault=dout:B:V sticks bit B of port B's output at V, and
  // +b_fault=addr:B:V sticks bit B of port B's internal address, so that two
  // addresses read one word. Both are forced inside the kit's two-port model
  // of u_cmd, after the reset, and act on every port-B read.
  localparam int CMD_MACRO = 14;
  localparam int CMD_WORDS = 256;

  bit    b_fault_set = 1'b0;
  bit    b_fault_addr;
  int    b_fault_bit;
  logic  b_fault_level;
  string b_fault_text;
  event  b_fault_apply;

  // Icarus forces a bit select only to a constant
  for (genvar position = 0; position < 16; position++) begin : g_b_dout_fault
    always @(b_fault_apply)
      if (!b_fault_addr && b_fault_bit == position) begin
        if (b_fault_level)
          force dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.B_DOUT[position] = 1'b1;
        else
          force dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.B_DOUT[position] = 1'b0;
      end
  end

  for (genvar position = 0; position < 8; position++) begin : g_b_addr_fault
    always @(b_fault_apply)
      if (b_fault_addr && b_fault_bit == position) begin
        if (b_fault_level)
          force dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX[position] = 1'b1;
        else
          force dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX[position] = 1'b0;
      end
  end

  task automatic read_b_fault();
    string kind;
    int    position;
    int    value;
    int    colon;

    if (!$value$plusargs("b_fault=%s", b_fault_text))
      return;
    colon = -1;
    for (int index = 0; index < b_fault_text.len(); index++)
      if (b_fault_text[index] == ":" && colon < 0)
        colon = index;
    if (colon > 0) begin
      kind = b_fault_text.substr(0, colon - 1);
      if ($sscanf(b_fault_text.substr(colon + 1, b_fault_text.len() - 1), "%d:%d", position, value) != 2)
        colon = -1;
    end
    if (colon <= 0 || !(kind == "dout" || kind == "addr") || value < 0 || value > 1 || position < 0
        || position >= (kind == "dout" ? 16 : 8) || fault_slot(CMD_MACRO) >= 0) begin
      check(1'b0, $sformatf("port-B fault %s reads as dout:bit:value or addr:bit:value, without a stuck cell in u_cmd",
                            b_fault_text));
      return;
    end
    b_fault_set   = 1'b1;
    b_fault_addr  = (kind == "addr");
    b_fault_bit   = position;
    b_fault_level = value[0];
    $display("INFO port-B %0s bit %0d of u_cmd stuck at %0d", b_fault_addr ? "address" : "output",
             position, value);
  endtask

  // Contents of u_cmd along the March order, and the word that a port-B
  // read of an address returns from them under the fault
  logic [15:0] march_words [CMD_WORDS];

  function automatic logic [15:0] port_b_word(input int addr);
    logic [7:0]  location;
    logic [15:0] word;
    location = addr;
    if (b_fault_addr)
      location[b_fault_bit] = b_fault_level;
    word = march_words[location];
    if (!b_fault_addr)
      word[b_fault_bit] = b_fault_level;
    return word;
  endfunction

  // Result of u_cmd that the March order of the engine gives for the fault,
  // fail flag and first failing address, or 0 when every read passes. The
  // first pass runs elements 1 to 6 through port A, which the fault does not
  // reach, and ends with the one port-B read of address 0 that starts
  // element 7. The second pass repeats elements 1 to 6 with every read of
  // u_cmd on port B, and element 7 then reads every word on port B. A
  // failing port-B read is reported with address bit 8 at 1.
  function automatic logic [9:0] port_b_expected();
    logic [9:0] result;
    int         addr;
    bit         descending;
    bit         has_read;
    bit         read_value;
    bit         write_value;

    result = '0;
    for (addr = 0; addr < CMD_WORDS; addr++)
      march_words[addr] = '0;

    // First pass, then the first read of element 7
    if (port_b_word(0) != 16'h0000)
      result = {1'b1, 9'h100};

    // Second pass: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)
    for (int element = 1; element <= 6; element++) begin
      descending  = (element == 4) || (element == 5);
      has_read    = (element != 1);
      read_value  = (element == 3) || (element == 5);
      write_value = (element == 2) || (element == 4);
      for (int step = 0; step < CMD_WORDS; step++) begin
        addr = descending ? CMD_WORDS - 1 - step : step;
        if (has_read && !result[9] && port_b_word(addr) != {16{read_value}})
          result = {2'b11, addr[7:0]};
        if (element != 6)
          march_words[addr] = {16{write_value}};
      end
    end

    // Element 7
    for (addr = 0; addr < CMD_WORDS; addr++)
      if (!result[9] && port_b_word(addr) != 16'h0000)
        result = {2'b11, addr[7:0]};
    return result;
  endfunction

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
    logic [9:0]   expected;
    logic         forced;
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
      end else if (number == CMD_MACRO && b_fault_set) begin
        if (b_fault_addr)
          forced = dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX[b_fault_bit];
        else
          forced = dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.B_DOUT[b_fault_bit];
        check(forced === b_fault_level, $sformatf("port-B fault %s in place in the model of u_cmd", b_fault_text));
        expected = port_b_expected();
        verdict  = result[9] ? "fails" : "passes";
        check(result === expected,
              $sformatf("BIST macro %2d %s: %s, result 0x%03h, the March order gives 0x%03h for the port-B fault",
                        number, macro_name(number), verdict, result, expected));
        any_fail |= result[9];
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
  // Macro contents through a scan test
  // ===========================================================================

  function automatic int macro_words(input int number);
    return number < 12 ? 512 : 256;
  endfunction

  function automatic logic [63:0] pattern(input int number, input int addr);
    logic [31:0] upper;
    logic [31:0] lower;
    logic [63:0] word;
    upper = (32'h9E37_79B9 * (number + 1)) ^ (32'h85EB_CA6B * (addr + 1));
    lower = {upper[15:0], upper[31:16]} ^ 32'hC2B2_AE35 ^ addr;
    word  = {upper, lower};
    if (number == 13)
      word = word & 64'h0000_0000_FFFF_FFFF;
    else if (number >= 12)
      word = word & 64'h0000_0000_0000_FFFF;
    return word;
  endfunction

  task automatic write_word(input int number, input int addr, input logic [63:0] word);
    case (number)
      0:  dut.\u_bank_0.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      1:  dut.\u_bank_1.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      2:  dut.\u_bank_2.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      3:  dut.\u_bank_3.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      4:  dut.\u_bank_4.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      5:  dut.\u_bank_5.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      6:  dut.\u_bank_6.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      7:  dut.\u_bank_7.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      8:  dut.\u_bank_8.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      9:  dut.\u_bank_9.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]  = word;
      10: dut.\u_bank_10.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr] = word;
      11: dut.\u_bank_11.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr] = word;
      12: dut.\u_map.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]          = word[15:0];
      13: dut.\u_ref.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]          = word[31:0];
      14: dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.mem_arr[addr]         = word[15:0];
      default: ;
    endcase
  endtask

  function automatic logic [63:0] read_word(input int number, input int addr);
    case (number)
      0:  return dut.\u_bank_0.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      1:  return dut.\u_bank_1.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      2:  return dut.\u_bank_2.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      3:  return dut.\u_bank_3.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      4:  return dut.\u_bank_4.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      5:  return dut.\u_bank_5.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      6:  return dut.\u_bank_6.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      7:  return dut.\u_bank_7.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      8:  return dut.\u_bank_8.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      9:  return dut.\u_bank_9.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      10: return dut.\u_bank_10.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      11: return dut.\u_bank_11.u_mem.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr];
      12: return {48'd0, dut.\u_map.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]};
      13: return {32'd0, dut.\u_ref.u_sram .i_SRAM_1P_behavioral_bm_bist.memory[addr]};
      14: return {48'd0, dut.\u_cmd.u_sram .i_SRAM_2P_behavioral_bm_bist.mem_arr[addr]};
      default: return 'x;
    endcase
  endfunction

  // BIST_EN and the enables at the macro pins. Entry 15 is port B of u_cmd.
  localparam int BIST_PINS = 16;

  wire [BIST_PINS-1:0] pin_bist_en;
  wire [BIST_PINS-1:0] pin_enable;

  assign pin_bist_en[0]  = dut.\u_bank_0.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[1]  = dut.\u_bank_1.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[2]  = dut.\u_bank_2.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[3]  = dut.\u_bank_3.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[4]  = dut.\u_bank_4.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[5]  = dut.\u_bank_5.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[6]  = dut.\u_bank_6.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[7]  = dut.\u_bank_7.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[8]  = dut.\u_bank_8.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[9]  = dut.\u_bank_9.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[10] = dut.\u_bank_10.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[11] = dut.\u_bank_11.u_mem.u_sram .A_BIST_EN;
  assign pin_bist_en[12] = dut.\u_map.u_sram .A_BIST_EN;
  assign pin_bist_en[13] = dut.\u_ref.u_sram .A_BIST_EN;
  assign pin_bist_en[14] = dut.\u_cmd.u_sram .A_BIST_EN;
  assign pin_bist_en[15] = dut.\u_cmd.u_sram .B_BIST_EN;

  assign pin_enable[0]  = dut.\u_bank_0.u_mem.u_sram .A_MEN  | dut.\u_bank_0.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[1]  = dut.\u_bank_1.u_mem.u_sram .A_MEN  | dut.\u_bank_1.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[2]  = dut.\u_bank_2.u_mem.u_sram .A_MEN  | dut.\u_bank_2.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[3]  = dut.\u_bank_3.u_mem.u_sram .A_MEN  | dut.\u_bank_3.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[4]  = dut.\u_bank_4.u_mem.u_sram .A_MEN  | dut.\u_bank_4.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[5]  = dut.\u_bank_5.u_mem.u_sram .A_MEN  | dut.\u_bank_5.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[6]  = dut.\u_bank_6.u_mem.u_sram .A_MEN  | dut.\u_bank_6.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[7]  = dut.\u_bank_7.u_mem.u_sram .A_MEN  | dut.\u_bank_7.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[8]  = dut.\u_bank_8.u_mem.u_sram .A_MEN  | dut.\u_bank_8.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[9]  = dut.\u_bank_9.u_mem.u_sram .A_MEN  | dut.\u_bank_9.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[10] = dut.\u_bank_10.u_mem.u_sram .A_MEN | dut.\u_bank_10.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[11] = dut.\u_bank_11.u_mem.u_sram .A_MEN | dut.\u_bank_11.u_mem.u_sram .A_BIST_MEN;
  assign pin_enable[12] = dut.\u_map.u_sram .A_MEN | dut.\u_map.u_sram .A_BIST_MEN;
  assign pin_enable[13] = dut.\u_ref.u_sram .A_MEN | dut.\u_ref.u_sram .A_BIST_MEN;
  assign pin_enable[14] = dut.\u_cmd.u_sram .A_MEN | dut.\u_cmd.u_sram .A_BIST_MEN | dut.\u_cmd.u_sram .B_MEN
                        | dut.\u_cmd.u_sram .B_BIST_MEN | dut.\u_cmd.u_sram .B_BIST_REN;
  assign pin_enable[15] = pin_enable[14];

  // The scan protocol changes scan_en only in an idle scan_clk cycle, here
  // 2 ns after the period starts. The task waits for the next falling edge,
  // stops the clock for the following period and changes scan_en in it, so a
  // capture pulse lies between two calls.
  task automatic idle_change(input logic value);
    @(negedge scan_clk);
    scan_clock = 1'b0;
    #12000;
    scan_en = value;
    #8000;
    scan_clock = 1'b1;
  endtask

  // The constraints bound scan_en by 60% of the period and check no hold, so
  // every change must come a whole period after the last rising edge of
  // scan_clk and 12 ns or more before the next one
  realtime last_scan_edge   = -1.0e9;
  realtime last_scan_enable = -1.0e9;
  int      scan_enable_changes = 0;

  always @(posedge scan_clk) begin
    last_scan_edge = $realtime;
    if (test_mode === 1'b1)
      check($realtime - last_scan_enable >= 12000.0,
            $sformatf("scan_clk rose %0.0f ps after a change of scan_en", $realtime - last_scan_enable));
  end

  always @(scan_en) begin
    last_scan_enable = $realtime;
    if (test_mode === 1'b1) begin
      scan_enable_changes = scan_enable_changes + 1;
      check($realtime - last_scan_edge >= 20000.0,
            $sformatf("scan_en changed %0.0f ps after a rising edge of scan_clk", $realtime - last_scan_edge));
    end
  end

  // The pins are sampled at the falling edge of the macro clock, when the
  // zero-delay netlist has settled, and compared with the previous sample.
  // A BIST_EN that changed between two samples must have every enable of
  // its macro low at both.
  bit   monitoring   = 1'b0;
  bit   in_test_mode = 1'b0;
  int   test_edges   = 0;
  int   bist_en_changes [BIST_PINS];
  int   bad_changes     [BIST_PINS];
  int   unknown_samples [BIST_PINS];
  int   test_accesses   [BIST_PINS];
  logic [BIST_PINS-1:0] bist_en_prev;
  logic [BIST_PINS-1:0] enable_prev;

  initial
    for (int pin = 0; pin < BIST_PINS; pin++) begin
      bist_en_changes[pin] = 0;
      bad_changes[pin]     = 0;
      unknown_samples[pin] = 0;
      test_accesses[pin]   = 0;
    end

  always @(negedge dut.\u_cmd.u_sram .A_CLK) begin
    if (monitoring) begin
      if (in_test_mode)
        test_edges = test_edges + 1;
      for (int pin = 0; pin < BIST_PINS; pin++) begin
        if ($isunknown(pin_bist_en[pin]) || $isunknown(pin_enable[pin]))
          unknown_samples[pin] = unknown_samples[pin] + 1;
        else if (pin_bist_en[pin] !== bist_en_prev[pin]) begin
          bist_en_changes[pin] = bist_en_changes[pin] + 1;
          if (pin_enable[pin] || enable_prev[pin])
            bad_changes[pin] = bad_changes[pin] + 1;
        end
        if (in_test_mode && pin_enable[pin] === 1'b1)
          test_accesses[pin] = test_accesses[pin] + 1;
      end
    end
    bist_en_prev = pin_bist_en;
    enable_prev  = pin_enable;
  end

  task automatic hold_test();
    bit          ok;
    int          longest;
    int          captures;
    int          wrong;
    int          shown;
    logic [63:0] seen;
    string       name;

    read_chain_file(ok);
    check(ok, $sformatf("chain file %s gives all %0d chains", chain_file, CHAINS));
    if (!ok)
      return;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (shift_cycles[chain] > longest)
        longest = shift_cycles[chain];
    if (!$value$plusargs("captures=%d", captures))
      captures = 3;

    for (int number = 0; number < MACROS; number++)
      for (int addr = 0; addr < macro_words(number); addr++)
        write_word(number, addr, pattern(number, addr));
    $display("INFO pattern written into every word of the %0d macros through the model arrays", MACROS);
    monitoring = 1'b1;
    repeat (64)
      @(posedge clk);

    // Enter test mode with every clock low
    functional_clocks = 1'b0;
    #100000;
    test_mode    = 1'b1;
    in_test_mode = 1'b1;
    #40000;
    scan_en = 1'b1;
    #40000;

    // Random data through every chain, with capture pulses between loads
    scan_clock = 1'b1;
    for (int load = 0; load <= captures; load++) begin
      for (int cycle = 0; cycle < longest; cycle++) begin
        @(negedge scan_clk);
        scan_in = $urandom;
      end
      if (load < captures) begin
        idle_change(1'b0);
        idle_change(1'b1);
      end
    end
    @(negedge scan_clk);
    scan_clock = 1'b0;
    #40000;
    $display("INFO %0d chain loads of %0d shift cycles with %0d capture pulses between them, %0d scan_clk cycles",
             captures + 1, longest, captures, test_edges);
    check(scan_enable_changes == 2 * captures + 1,
          $sformatf("scan_en changed %0d times in test mode, expected %0d", scan_enable_changes, 2 * captures + 1));

    // Clear every register while test_mode is still 1, leave test mode with
    // every clock low, then reset every domain
    scan_en = 1'b0;
    rst_n   = 1'b0;
    #40000;
    test_mode    = 1'b0;
    in_test_mode = 1'b0;
    #40000;
    functional_reset();
    repeat (64)
      @(posedge clk);
    monitoring = 1'b0;

    for (int pin = 0; pin < BIST_PINS; pin++) begin
      if (pin == 15)
        name = "u_cmd port B";
      else
        name = macro_name(pin);
      $display("INFO %-12s pins: enable high at %0d of %0d test-mode cycles, BIST_EN changed %0d times",
               name, test_accesses[pin], test_edges, bist_en_changes[pin]);
      check(bad_changes[pin] == 0 && unknown_samples[pin] == 0,
            $sformatf("%-12s BIST_EN: %0d changes with an enable high, %0d samples with an unknown pin",
                      name, bad_changes[pin], unknown_samples[pin]));
    end

    for (int number = 0; number < MACROS; number++) begin
      wrong = 0;
      shown = 0;
      for (int addr = 0; addr < macro_words(number); addr++) begin
        seen = read_word(number, addr);
        if (seen !== pattern(number, addr)) begin
          wrong = wrong + 1;
          if (shown < 2) begin
            $display("INFO %s word 0x%03h reads 0x%h, written 0x%h", macro_name(number), 9'(addr), seen,
                     pattern(number, addr));
            shown = shown + 1;
          end
        end
      end
      check(wrong == 0, $sformatf("macro %2d %s: %0d of %0d words changed by the scan test",
                                  number, macro_name(number), wrong, macro_words(number)));
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    bit run_bist;
    bit run_scan;
    bit run_hold;

    four_state = $isunknown(unknown_probe);
    if (four_state)
      $display("INFO four-state simulation");
    else
      $display("INFO two-state simulation");
    run_bist = $test$plusargs("bist");
    run_scan = $test$plusargs("scan");
    run_hold = $test$plusargs("hold");
    read_faults();
    read_b_fault();
    if (!$value$plusargs("chains=%s", chain_file))
      chain_file = "";

    if (run_bist) begin
      functional_reset();
      if (b_fault_set)
        -> b_fault_apply;
      idcode_test();
      bist_test();
    end
    if (run_hold) begin
      functional_reset();
      hold_test();
    end
    if (run_scan)
      scan_test();

    if (!run_bist && !run_scan && !run_hold)
      check(1'b0, "none of +bist, +scan and +hold is given");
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
