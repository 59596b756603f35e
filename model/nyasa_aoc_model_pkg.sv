// ============================================================================
// nyasa_aoc_model_pkg.sv : reference model of the reconstructor
// ============================================================================

`timescale 1ns/1ps

package nyasa_aoc_model_pkg;

  // --------------------------------------------------------------------------
  // Build and schedule
  // --------------------------------------------------------------------------

  localparam int LANES             = nyasa_aoc_pkg::LANES;
  localparam int ACTUATORS         = 96;
  localparam int LENSLETS          = 256;
  localparam int SUBAPERTURES      = 128;
  localparam int BANKS             = 12;
  localparam int MACROS            = 15;

  localparam int LANE_ACTUATORS    = ACTUATORS / LANES;
  localparam int STEPS             = 2 * LANE_ACTUATORS;
  localparam int FRAME_WORK        = SUBAPERTURES * STEPS;
  localparam int LOOP_BUDGET       = 150;
  localparam int PERIOD_LIMIT      = FRAME_WORK + LOOP_BUDGET;

  localparam logic [31:0] ID_VALUE = {16'h0A0C, 8'h00, 8'(LANES)};

  // AHB wait states without contention, and the most a bank adds
  localparam int REG_WRITE_WAITS   = 0;
  localparam int REG_READ_WAITS    = 1;
  localparam int MACRO_WRITE_WAITS = 1;
  localparam int TABLE_READ_WAITS  = 3;
  localparam int BANK_READ_WAITS   = 5;
  localparam int BANK_WAITS_MAX    = 3;

  // Release edges, counted from the rise of each reset pin. The clk count
  // includes the regional reset stage behind the synchronizer.
  localparam int CLK_RELEASE_EDGES = 3;
  localparam int PIX_RELEASE_EDGES = 2;
  localparam int TCK_RELEASE_EDGES = 2;

  // March C- over 512 addresses twice, the second pass also reading the
  // command memory through port B, one restart cycle, then port B alone
  localparam int BIST_OPERATIONS   = 20 * 512 + 256 + 1;
  localparam int BIST_CYCLE_LIMIT  = 50000;

  function automatic int bank_of(int actuator);
    return actuator / 8;
  endfunction

  typedef logic signed [15:0] command_t;
  typedef command_t command_set_t [ACTUATORS];

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic command_t command_of(longint acc, int unsigned gain, int unsigned shift);
    longint scaled;
    scaled = acc * longint'(gain);
    if (shift > 0)
      scaled = scaled + (longint'(1) <<< (shift - 1));
    scaled = scaled >>> shift;
    return command_t'(sat16(scaled));
  endfunction

  function automatic int signed5(logic [4:0] field);
    return int'($signed(field));
  endfunction

  // --------------------------------------------------------------------------
  // Closed frame
  // --------------------------------------------------------------------------

  class frame_record;
    longint acc [ACTUATORS];
    bit     complete;
    bit     seq_error;
    longint close_cycle;
    int     contributions;
    int     id;

    function command_set_t commands(int unsigned gain, int unsigned shift);
      command_set_t result;
      foreach (acc[a])
        result[a] = command_of(acc[a], gain, shift);
      return result;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Memories and frame assembly
  // --------------------------------------------------------------------------

  class reconstructor_model;
    logic [63:0] bank_word [BANKS][512];
    bit          bank_known [BANKS][512][2];
    logic [15:0] map_word [LENSLETS];
    bit          map_known [LENSLETS];
    logic [31:0] ref_word [LENSLETS];
    bit          ref_known [LENSLETS];

    bit     frame_open;
    int     last_index;
    int     shift_row;
    int     shift_col;
    longint acc [ACTUATORS];
    int     contributions;
    int     frames_closed;
    frame_record closed [$];

    // Set when the model had to use a word that was not written since the
    // last reset, so that no result depends on power-up contents.
    string  unknown_use;

    function new();
      forget_memories();
      reset_frames();
      frames_closed = 0;
    endfunction

    function void forget_memories();
      foreach (bank_known[b, w, h])
        bank_known[b][w][h] = 0;
      foreach (map_known[i])
        map_known[i] = 0;
      foreach (ref_known[i])
        ref_known[i] = 0;
    endfunction

    function void reset_frames();
      frame_open = 0;
      last_index = -1;
      contributions = 0;
      foreach (acc[a])
        acc[a] = 0;
      closed.delete();
    endfunction

    // AHB view of the macros
    function bit is_memory(logic [15:0] addr);
      return addr < 16'hC800;
    endfunction

    static function bit is_bank(logic [15:0] addr);
      return addr < 16'hC000;
    endfunction

    static function int base_waits(bit write, logic [15:0] addr);
      if (addr >= 16'hC800)
        return write ? REG_WRITE_WAITS : REG_READ_WAITS;
      if (write)
        return MACRO_WRITE_WAITS;
      return is_bank(addr) ? BANK_READ_WAITS : TABLE_READ_WAITS;
    endfunction

    function void write(logic [15:0] addr, logic [31:0] data);
      int bank;
      int word;
      int half;
      if (addr < 16'hC000) begin
        bank = addr[15:12];
        word = addr[11:3];
        half = addr[2];
        if (half)
          bank_word[bank][word][63:32] = data;
        else
          bank_word[bank][word][31:0] = data;
        bank_known[bank][word][half] = 1;
      end else if (addr < 16'hC400) begin
        ref_word[addr[9:2]] = data;
        ref_known[addr[9:2]] = 1;
      end else if (addr < 16'hC800) begin
        map_word[addr[9:2]] = data[15:0];
        map_known[addr[9:2]] = 1;
      end
    endfunction

    function bit known(logic [15:0] addr);
      if (addr < 16'hC000)
        return bank_known[addr[15:12]][addr[11:3]][addr[2]];
      if (addr < 16'hC400)
        return ref_known[addr[9:2]];
      return map_known[addr[9:2]];
    endfunction

    function logic [31:0] read(logic [15:0] addr);
      if (addr < 16'hC000)
        return addr[2] ? bank_word[addr[15:12]][addr[11:3]][63:32]
                       : bank_word[addr[15:12]][addr[11:3]][31:0];
      if (addr < 16'hC400)
        return ref_word[addr[9:2]];
      return {16'h0000, map_word[addr[9:2]]};
    endfunction

    // Coefficient C[a][2s + axis]
    function longint coefficient(int actuator, int subaperture, int axis);
      int bank;
      int word;
      int field;
      bank = bank_of(actuator);
      word = 4 * subaperture + 2 * axis + (actuator % 8) / 4;
      field = actuator % 4;
      if (!bank_known[bank][word][field / 2] && unknown_use == "")
        $sformat(unknown_use, "bank %0d word %0d", bank, word);
      return longint'($signed(bank_word[bank][word][16 * field +: 16]));
    endfunction

    // Byte address of the bank half that holds C[a][2s + axis]
    static function logic [15:0] coefficient_addr(int actuator, int subaperture, int axis);
      int word;
      word = 4 * subaperture + 2 * axis + (actuator % 8) / 4;
      return 16'(bank_of(actuator) * 16'h1000 + 8 * word + 4 * ((actuator % 4) / 2));
    endfunction

    // Frame assembly
    function void close_frame(bit complete, bit seq_error, longint cycle);
      frame_record record;
      record = new();
      record.acc = acc;
      record.complete = complete;
      record.seq_error = seq_error;
      record.close_cycle = cycle;
      record.contributions = contributions;
      record.id = frames_closed;
      frames_closed++;
      closed.push_back(record);
      frame_open = 0;
    endfunction

    function void open_frame(logic [31:0] shift_reg);
      frame_open = 1;
      shift_row = signed5(shift_reg[4:0]);
      shift_col = signed5(shift_reg[12:8]);
      contributions = 0;
      foreach (acc[a])
        acc[a] = 0;
    endfunction

    function void accept(int index, int x, int y, logic [31:0] shift_reg, longint cycle);
      int row;
      int col;
      int lookup;
      int subaperture;
      longint slope_x;
      longint slope_y;

      if (frame_open && index <= last_index)
        close_frame(0, 1, cycle);
      if (!frame_open)
        open_frame(shift_reg);
      last_index = index;

      row = index / 16 + shift_row;
      col = index % 16 + shift_col;
      if (row >= 0 && row < 16 && col >= 0 && col < 16) begin
        lookup = 16 * row + col;
        if (!map_known[lookup] && unknown_use == "")
          $sformat(unknown_use, "map word %0d", lookup);
        if (map_word[lookup][15]) begin
          subaperture = map_word[lookup][6:0];
          if (!ref_known[index] && unknown_use == "")
            $sformat(unknown_use, "reference %0d", index);
          slope_x = sat16(longint'(x) - longint'($signed(ref_word[index][15:0])));
          slope_y = sat16(longint'(y) - longint'($signed(ref_word[index][31:16])));
          for (int a = 0; a < ACTUATORS; a++)
            acc[a] += coefficient(a, subaperture, 0) * slope_x
                    + coefficient(a, subaperture, 1) * slope_y;
          contributions++;
        end
      end

      if (index == 255)
        close_frame(1, 0, cycle);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // BIST results
  // --------------------------------------------------------------------------

  function automatic int macro_depth(int macro);
    return macro < BANKS ? 512 : 256;
  endfunction

  // Expected 10-bit result of one macro after a run with the given
  // diagnostic mask and address. A masked macro fails at the address on its
  // first read there, which is a port A read, unless the address lies beyond
  // its depth.
  function automatic logic [9:0] bist_result(int macro, logic [14:0] mask, logic [8:0] address);
    if (!mask[macro])
      return 10'd0;
    if (address >= macro_depth(macro))
      return 10'd0;
    return {1'b1, address};
  endfunction

  function automatic bit bist_pass(logic [14:0] mask, logic [8:0] address);
    for (int m = 0; m < MACROS; m++)
      if (bist_result(m, mask, address) != 0)
        return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Self-test on hand-computed cases
  // --------------------------------------------------------------------------

  function automatic int self_test();
    int errors;
    longint cases [$][4];
    errors = 0;

    // acc, gain, shift, expected command
    cases = '{
      '{3, 1, 1, 2},
      '{-3, 1, 1, -1},
      '{1, 1, 1, 1},
      '{-1, 1, 1, 0},
      '{5, 3, 2, 4},
      '{-5, 3, 2, -4},
      '{-6, 1, 2, -1},
      '{6, 1, 2, 2},
      '{7, 0, 0, 0},
      '{40000, 1, 0, 32767},
      '{-40000, 1, 0, -32768},
      '{32767, 1, 0, 32767},
      '{-32768, 1, 0, -32768},
      '{32768, 32768, 31, 1},
      '{-32768, 32768, 31, 0},
      '{98304, 32768, 31, 2},
      '{-98304, 32768, 31, -1},
      '{1, 32768, 16, 1},
      '{-1, 32768, 16, 0},
      '{3, 32768, 16, 2},
      '{-3, 32768, 16, -1},
      '{64'sd549755813887, 65535, 31, 32767},
      '{-64'sd549755813888, 65535, 31, -32768},
      '{64'sd549755813887, 65535, 0, 32767},
      '{2147450880, 65535, 31, 32767},
      '{1234567, 100, 12, 30141},
      '{-1234567, 100, 12, -30141}
    };
    foreach (cases[i]) begin
      command_t got;
      got = command_of(cases[i][0], int'(cases[i][1]), int'(cases[i][2]));
      if (longint'(got) != cases[i][3]) begin
        $display("BENCH FAIL model: command_of(%0d, %0d, %0d) = %0d, expected %0d",
                 cases[i][0], cases[i][1], cases[i][2], got, cases[i][3]);
        errors++;
      end
    end

    if (sat16(4095 - (-32768)) != 32767 || sat16(0 - 32767) != -32767 || sat16(100 - 200) != -100) begin
      $display("BENCH FAIL model: sat16");
      errors++;
    end

    if (reconstructor_model::coefficient_addr(0, 0, 0) != 16'h0000
        || reconstructor_model::coefficient_addr(3, 0, 0) != 16'h0004
        || reconstructor_model::coefficient_addr(4, 0, 0) != 16'h0008
        || reconstructor_model::coefficient_addr(13, 5, 1) != 16'h10B8
        || reconstructor_model::coefficient_addr(95, 127, 1) != 16'hBFFC) begin
      $display("BENCH FAIL model: coefficient address");
      errors++;
    end

    // Figures of the schedule at the two legal lane counts
    if (!(LANES == 12 && STEPS == 16 && FRAME_WORK == 2048 && PERIOD_LIMIT == 2198
          && ID_VALUE == 32'h0A0C_000C)
        && !(LANES == 8 && STEPS == 24 && FRAME_WORK == 3072 && PERIOD_LIMIT == 3222
             && ID_VALUE == 32'h0A0C_0008)) begin
      $display("BENCH FAIL model: schedule at %0d lanes: %0d steps, %0d cycles of work, limit %0d",
               LANES, STEPS, FRAME_WORK, PERIOD_LIMIT);
      errors++;
    end

    if (reconstructor_model::base_waits(0, 16'h7A38) != 5 || reconstructor_model::base_waits(0, 16'hC3FC) != 3
        || reconstructor_model::base_waits(0, 16'hC400) != 3 || reconstructor_model::base_waits(1, 16'hBFFC) != 1
        || reconstructor_model::base_waits(1, 16'hC400) != 1 || reconstructor_model::base_waits(0, 16'hC814) != 1
        || reconstructor_model::base_waits(1, 16'hC800) != 0) begin
      $display("BENCH FAIL model: AHB wait states");
      errors++;
    end

    if (bist_result(14, 15'h4000, 9'h0A5) != 10'h2A5
        || bist_result(12, 15'h1000, 9'h1C3) != 0
        || bist_result(3, 15'h0008, 9'h1C3) != 10'h3C3
        || bist_pass(15'h0000, 9'h000) != 1) begin
      $display("BENCH FAIL model: BIST results");
      errors++;
    end
    return errors;
  endfunction

endpackage
