// ============================================================================
// crossing_tb.sv : rst_n against the pix_clk and tck domains
// ============================================================================

`timescale 1ns/1ps

module crossing_tb;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real CLK_HIGH    = 4.166;
  localparam real CLK_LOW     = 4.167;
  localparam real PIX_PERIOD  = 20.0;
  localparam real TCK_PERIOD  = 50.0;
  localparam real DRIVE_DELAY = 0.2;

  localparam real RST_MINIMUM = 16.7;

  // Whole-run guard, well above the sum of the four cases
  localparam real TIME_LIMIT  = 3.0e6;

  // ==========================================================================
  // Addresses and instructions
  // ==========================================================================
  localparam logic [15:0] MAP_BASE = 16'hC400;
  localparam logic [15:0] CTRL     = 16'hC800;
  localparam logic [15:0] GAIN     = 16'hC808;
  localparam logic [15:0] STATUS   = 16'hC80C;

  localparam logic [3:0] IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BIST_RESULT = 4'hA;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk     = 1'b0;
  logic pix_clk = 1'b0;
  logic tck     = 1'b0;
  bit   tck_on  = 1'b1;

  initial begin
    #(3.1);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    #(7.3);
    forever begin
      pix_clk = 1'b1;
      #(PIX_PERIOD / 2);
      pix_clk = 1'b0;
      #(PIX_PERIOD / 2);
    end
  end

  // tck finishes its high phase and stays low while tck_on is 0
  initial begin
    #(11.0);
    forever begin
      if (!tck_on)
        wait (tck_on);
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  task automatic clk_wait(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        rst_n     = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        trst_n    = 1'b0;
  logic        cen_valid = 1'b0;
  logic [7:0]  cen_index = '0;
  logic [11:0] cen_x     = '0;
  logic [11:0] cen_y     = '0;
  logic        hsel      = 1'b0;
  logic [15:0] haddr     = '0;
  logic [1:0]  htrans    = 2'b00;
  logic        hwrite    = 1'b0;
  logic [31:0] hwdata    = '0;
  logic        line_sync = 1'b0;
  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;

  logic        cen_ready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic [15:0] mir_data;
  logic        mir_valid;
  logic        tdo;
  logic        tdo_en;
  logic [7:0]  scan_out;

  nyasa_aoc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cen_valid (cen_valid),
    .cen_index (cen_index),
    .cen_x     (cen_x),
    .cen_y     (cen_y),
    .cen_ready (cen_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (3'd2),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .line_sync (line_sync),
    .mir_data  (mir_data),
    .mir_valid (mir_valid),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .tdo_en    (tdo_en),
    .scan_clk  (1'b0),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // Pins of the command memory macro and the streamer state
  wire       bist_en_pin   = dut.u_cmd.u_sram.A_BIST_EN;
  wire       streamer_busy = dut.u_streamer.busy;
  wire       read_enable   = dut.u_streamer.b_men;
  wire [7:0] read_address  = dut.u_streamer.b_addr;
  wire       cmd_write     = dut.u_cmd.u_sram.A_MEN && dut.u_cmd.u_sram.A_WEN && !bist_en_pin;
  wire [7:0] cmd_address   = dut.u_cmd.u_sram.A_ADDR;

  // ==========================================================================
  // Verdicts
  // ==========================================================================
  string case_name    = "";
  string point        = "";
  string first_fault  = "";
  int    case_faults  = 0;
  int    cases_run    = 0;
  int    cases_failed = 0;

  task automatic fault(input string reason);
    string text;
    if (point == "")
      text = reason;
    else
      text = $sformatf("%s: %s", point, reason);
    if (case_faults == 0)
      first_fault = text;
    case_faults++;
    if (case_faults <= 24)
      $display("%12.3f ns  case %s: %s", $realtime, case_name, text);
  endtask

  task automatic begin_case(input string name, input string title);
    case_name   = name;
    point       = "";
    first_fault = "";
    case_faults = 0;
    cases_run++;
    $display("RUN case %s: %s", name, title);
  endtask

  task automatic end_case(input string summary);
    if (case_faults == 0) begin
      $display("PASS case %s: %s", case_name, summary);
    end else begin
      cases_failed++;
      $display("FAIL case %s: %s (%0d findings)", case_name, first_fault, case_faults);
    end
    point = "";
  endtask

  // ==========================================================================
  // Stream monitor
  // ==========================================================================
  // Each stream is compared with the words of its half as they stood when
  // the streamer read the first of them.
  logic [15:0] set_words [96];
  bit          stream_open     = 1'b0;
  bit          stream_half     = 1'b0;
  int          stream_words    = 0;
  int          word_errors     = 0;
  int          streams_checked = 0;
  bit          read_prev       = 1'b0;
  bit          torn_reported   = 1'b0;
  realtime     stream_end_time = 0.0;

  always @(negedge pix_clk) begin
    if (read_enable === 1'b1 && !read_prev) begin
      if (stream_open)
        fault("a stream started before the previous one ended");
      stream_open   = 1'b1;
      stream_half   = read_address[7];
      stream_words  = 0;
      word_errors   = 0;
      torn_reported = 1'b0;
      for (int word = 0; word < 96; word++)
        set_words[word] = dut.u_cmd.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[{stream_half, 7'(word)}];
    end
    read_prev = read_enable === 1'b1;

    if (mir_valid === 1'b1) begin
      if (!stream_open) begin
        fault("mir_valid is high outside a granted stream");
      end else if (stream_words >= 96) begin
        fault("the stream runs on beyond 96 words");
      end else begin
        if (mir_data !== set_words[stream_words]) begin
          word_errors++;
          if (word_errors <= 3)
            fault($sformatf("stream word %0d is %h, its set holds %h", stream_words, mir_data,
                            set_words[stream_words]));
        end
        stream_words++;
      end
    end else if (stream_open && stream_words > 0) begin
      if (stream_words != 96)
        fault($sformatf("the stream ended after %0d words", stream_words));
      if (word_errors > 3)
        fault($sformatf("%0d of 96 stream words differ from the set", word_errors));
      stream_open     = 1'b0;
      stream_end_time = $realtime;
      streams_checked++;
    end
  end

  // A drain must never write the half that is being streamed
  int      cmd_writes       = 0;
  int      marked_write     = -1;
  realtime first_write_time = 0.0;
  bit      first_write_half = 1'b0;

  always @(posedge clk) begin
    if (cmd_write === 1'b1) begin
      if (cmd_writes == marked_write) begin
        first_write_time = $realtime;
        first_write_half = cmd_address[7];
      end
      cmd_writes++;
      if (stream_open && cmd_address[7] === stream_half && !torn_reported) begin
        fault($sformatf("word %0d of half %0d is written while its stream has sent %0d words",
                        cmd_address[6:0], stream_half, stream_words));
        torn_reported = 1'b1;
      end
    end
  end

  // BIST_EN must wait for the end of a stream
  int      bist_rises     = 0;
  realtime bist_rise_time = 0.0;

  always @(posedge bist_en_pin) begin
    bist_rises++;
    bist_rise_time = $realtime;
    if (streamer_busy === 1'b1 || stream_open)
      fault($sformatf("BIST_EN rose while the streamer read half %0d, %0d words sent", stream_half,
                      stream_words));
  end

  // ==========================================================================
  // Centroid link
  // ==========================================================================
  logic [31:0] link_queue [$];
  bit          offering = 1'b0;
  logic [31:0] offer    = '0;

  always @(posedge clk) begin
    if (offering && cen_ready === 1'b1)
      offering = 1'b0;
    if (!offering && link_queue.size() != 0) begin
      offer    = link_queue.pop_front();
      offering = 1'b1;
    end
    cen_valid <= #(DRIVE_DELAY) offering;
    cen_index <= #(DRIVE_DELAY) offer[31:24];
    cen_x     <= #(DRIVE_DELAY) offer[23:12];
    cen_y     <= #(DRIVE_DELAY) offer[11:0];
  end

  int seed = 1;

  task automatic push_lenslet(input int index);
    link_queue.push_back({8'(index), 12'($unsigned($random(seed)) % 4096), 12'($unsigned($random(seed)) % 4096)});
  endtask

  // ==========================================================================
  // Line sync
  // ==========================================================================
  task automatic send_line_sync();
    @(posedge pix_clk);
    line_sync <= #(DRIVE_DELAY) 1'b1;
    repeat (2)
      @(posedge pix_clk);
    line_sync <= #(DRIVE_DELAY) 1'b0;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // One transfer at a time, address phase at the second rising edge of clk
  task automatic ahb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    @(posedge clk);
    hsel   <= #(DRIVE_DELAY) 1'b1;
    htrans <= #(DRIVE_DELAY) 2'b10;
    haddr  <= #(DRIVE_DELAY) addr;
    hwrite <= #(DRIVE_DELAY) write;
    @(posedge clk);
    hsel   <= #(DRIVE_DELAY) 1'b0;
    htrans <= #(DRIVE_DELAY) 2'b00;
    hwdata <= #(DRIVE_DELAY) wdata;
    error = 1'b0;
    do begin
      @(posedge clk);
      if (hresp === 1'b1)
        error = 1'b1;
    end while (hreadyout !== 1'b1);
    rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused, error);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data, output bit error);
    ahb_transfer(1'b0, addr, 32'h0, data, error);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    bit error;
    ahb_write(addr, data, error);
    if (error)
      fault($sformatf("register write of %h gets ERROR", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_read(addr, data, error);
    if (error)
      fault($sformatf("register read of %h gets ERROR", addr));
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  logic tap_sampled;
  int   tap_edges = 0;

  task automatic tap_step(input bit mode, input bit data);
    @(negedge tck);
    tms <= #(DRIVE_DELAY) mode;
    tdi <= #(DRIVE_DELAY) data;
    @(posedge tck);
    tap_sampled = tdo;
    tap_edges++;
  endtask

  task automatic tap_idle(input int count);
    repeat (count)
      tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_reset_to_idle();
    repeat (5)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. The last rising edge is the
  // one that leaves Update-DR or Update-IR, 30 edges after the start of a
  // 25-bit DR scan.
  task automatic tap_scan(input bit instruction, input int length, input logic [159:0] data_in,
                          output logic [159:0] data_out);
    data_out = '0;
    tap_step(1'b1, 1'b0);
    if (instruction)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i]);
      data_out[i] = tap_sampled;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [159:0] unused;
    tap_scan(1'b1, 4, 160'(code), unused);
  endtask

  task automatic send_bist_start();
    logic [159:0] unused;
    tap_scan(1'b0, 25, 160'h1, unused);
  endtask

  task automatic read_bist_status(output logic [2:0] status);
    logic [159:0] data;
    tap_instruction(IR_BIST_STATUS);
    tap_scan(1'b0, 3, 160'h0, data);
    status = data[2:0];
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_all();
    tck_on = 1'b1;
    link_queue.delete();
    offering  = 1'b0;
    line_sync = 1'b0;
    rst_n     = 1'b0;
    pix_rst_n = 1'b0;
    trst_n    = 1'b0;
    #(120.0);
    rst_n     = 1'b1;
    pix_rst_n = 1'b1;
    trst_n    = 1'b1;
    stream_open = 1'b0;
    repeat (3)
      @(posedge tck);
    tap_reset_to_idle();
    clk_wait(8);
  endtask

  task automatic pulse_rst_n(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Memories
  // ==========================================================================
  // The macros are loaded through the arrays of the kit's models, which saves
  // the 13,000 AHB writes of a full load. The registers go through AHB.
  task automatic write_bank(input int bank, input int word, input logic [63:0] value);
    case (bank)
      0:  dut.u_bank_0.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      1:  dut.u_bank_1.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      2:  dut.u_bank_2.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      3:  dut.u_bank_3.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      4:  dut.u_bank_4.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      5:  dut.u_bank_5.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      6:  dut.u_bank_6.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      7:  dut.u_bank_7.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      8:  dut.u_bank_8.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      9:  dut.u_bank_9.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word]  = value;
      10: dut.u_bank_10.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
      default: dut.u_bank_11.u_mem.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[word] = value;
    endcase
  endtask

  // Circular pupil: the 128 lenslets nearest to row 6, column 7.5, numbered
  // in raster order. Lenslets 253 to 255 lie outside it.
  task automatic load_memories();
    int  distance [256];
    bit  chosen [256];
    int  nearest;
    int  subaperture;

    for (int i = 0; i < 256; i++) begin
      distance[i] = 4 * (i / 16 - 6) * (i / 16 - 6) + (2 * (i % 16) - 15) * (2 * (i % 16) - 15);
      chosen[i]   = 1'b0;
    end
    for (int n = 0; n < 128; n++) begin
      nearest = -1;
      for (int i = 0; i < 256; i++)
        if (!chosen[i] && (nearest < 0 || distance[i] < distance[nearest]))
          nearest = i;
      chosen[nearest] = 1'b1;
    end

    subaperture = 0;
    for (int i = 0; i < 256; i++) begin
      if (chosen[i]) begin
        dut.u_map.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[i] = 16'h8000 | 16'(subaperture);
        subaperture++;
      end else begin
        dut.u_map.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[i] = 16'($random(seed)) & 16'h7FFF;
      end
      dut.u_ref.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[i] =
        {16'(1748 + $unsigned($random(seed)) % 600), 16'(1748 + $unsigned($random(seed)) % 600)};
    end

    for (int bank = 0; bank < 12; bank++)
      for (int word = 0; word < 512; word++)
        write_bank(bank, word, {$random(seed), $random(seed)});
  endtask

  // ==========================================================================
  // Shared steps
  // ==========================================================================
  // Matrix, references and pupil loaded, one whole frame committed, and the
  // half of the commit returned
  task automatic commit_one_frame(output bit half);
    logic [31:0] status;
    int          cycles;

    load_memories();
    reg_write(GAIN, {11'h0, 5'd26, 16'd300});
    reg_write(CTRL, 32'h3);
    for (int i = 0; i < 256; i++)
      push_lenslet(i);
    cycles = 0;
    while (irq !== 1'b1 && cycles < 8000) begin
      @(posedge clk);
      cycles++;
    end
    if (irq !== 1'b1)
      fault("setup: the frame of 256 lenslets did not commit within 8,000 cycles");
    reg_read(STATUS, status);
    half = status[5];
    reg_write(STATUS, 32'h1);
  endtask

  task automatic wait_first_word();
    int cycles;
    cycles = 0;
    while (mir_valid !== 1'b1 && cycles < 100) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (mir_valid !== 1'b1)
      fault("setup: no stream followed the line sync");
  endtask

  // The expected words must differ from those of an empty frame or of BIST,
  // or else a wrong word would pass unseen
  task automatic check_set_words(input int first);
    int nonzero;
    nonzero = 0;
    for (int word = first; word < 96; word++)
      if (set_words[word] !== 16'h0000)
        nonzero++;
    if (4 * nonzero < 3 * (96 - first))
      fault($sformatf("setup: only %0d of stream words %0d to 95 are nonzero", nonzero, first));
  endtask

  task automatic wait_stream_end();
    int cycles;
    cycles = 0;
    while (stream_open && cycles < 400) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (stream_open)
      fault("the stream did not end");
  endtask

  // No BIST run after the reset, seen at the ports
  task automatic check_no_run(input int rises_before);
    logic [31:0] data;
    logic [2:0]  status;
    bit          error;
    int          cycles;

    ahb_read(STATUS, data, error);
    if (error || data[4] !== 1'b0)
      fault($sformatf("STATUS.bist_active reads %b, STATUS is %h", data[4], data));

    ahb_write(MAP_BASE + 16'h44, 32'h0000_5A3C, error);
    if (error)
      fault("a write of the pupil map gets ERROR");
    ahb_read(MAP_BASE + 16'h44, data, error);
    if (error)
      fault("a read of the pupil map gets ERROR");
    else if (data !== 32'h0000_5A3C)
      fault($sformatf("the pupil map reads %h after a write of 5a3c", data));
    ahb_write(16'h3028, 32'hC0DE_0F17, error);
    if (error)
      fault("a write of matrix bank 3 gets ERROR");

    reg_write(CTRL, 32'h1);
    cycles = 0;
    while (cen_ready !== 1'b1 && cycles < 16) begin
      @(posedge clk);
      cycles++;
    end
    if (cen_ready !== 1'b1)
      fault("cen_ready stays low with CTRL.run at 1");
    reg_write(CTRL, 32'h0);

    read_bist_status(status);
    if (status !== 3'b000)
      fault($sformatf("BIST_STATUS captures %b (pass, busy, done) with no run started", status));

    if (bist_rises != rises_before)
      fault("BIST_EN rose after the reset, so a March run followed");
  endtask

  // ==========================================================================
  // Case A: start at Update-DR, then rst_n, tck running
  // ==========================================================================
  task automatic run_case_a();
    real lengths [2] = '{RST_MINIMUM, 19.0};
    int  points;
    int  failed;
    int  faults_before;
    int  rises_before;

    begin_case("A", "BIST start just before a minimum rst_n, tck running");
    points = 0;
    failed = 0;
    for (int offset = 0; offset <= 12; offset += 2) begin
      foreach (lengths[l]) begin
        point = $sformatf("fall %0d ns after U, %0.1f ns low", offset, lengths[l]);
        faults_before = case_faults;
        reset_all();
        tap_instruction(IR_BIST_CTRL);
        send_bist_start();
        rises_before = bist_rises;
        fork
          begin
            #(real'(offset));
            pulse_rst_n(lengths[l]);
          end
          tap_idle(4);
        join
        tap_idle(16);
        check_no_run(rises_before);
        points++;
        if (case_faults != faults_before)
          failed++;
      end
    end
    point = "";
    if (failed != 0)
      first_fault = $sformatf("%0d of %0d points, first %s", failed, points, first_fault);
    end_case($sformatf("%0d points, the start is discarded at every one", points));
  endtask

  // ==========================================================================
  // Case B: start at Update-DR, tck stopped, then rst_n
  // ==========================================================================
  task automatic run_case_b();
    real lengths [3] = '{RST_MINIMUM, 100.0, 1000.0};
    int  offsets [2] = '{0, 12};
    int  points;
    int  failed;
    int  faults_before;
    int  rises_before;

    begin_case("B", "BIST start, tck stopped low, then rst_n");
    points = 0;
    failed = 0;
    foreach (offsets[o]) begin
      foreach (lengths[l]) begin
        point = $sformatf("fall %0d ns after U, %0.1f ns low", offsets[o], lengths[l]);
        faults_before = case_faults;
        reset_all();
        tap_instruction(IR_BIST_CTRL);
        send_bist_start();
        rises_before = bist_rises;
        tck_on = 1'b0;
        #(real'(offsets[o]));
        pulse_rst_n(lengths[l]);
        #(2000.0);
        tck_on = 1'b1;
        tap_idle(20);
        check_no_run(rises_before);
        points++;
        if (case_faults != faults_before)
          failed++;
      end
    end
    point = "";
    if (failed != 0)
      first_fault = $sformatf("%0d of %0d points, first %s", failed, points, first_fault);
    end_case($sformatf("%0d points, the start is discarded at every one", points));
  endtask

  // ==========================================================================
  // Case C: BIST start during a stream that runs on through rst_n
  // ==========================================================================
  // The DR scan starts at the first word and its Update-DR falls about 1.5 us
  // later, 30 tck edges on. rst_n falls the given number of tck periods
  // before that edge, about 1 us into the stream.
  task automatic bist_start_in_stream(input real periods);
    bit           half;
    int           edges_at_start;
    int           lead_edges;
    int           rises_before;
    int           streams_before;
    int           polls;
    realtime      first_word;
    realtime      reset_fall;
    logic [2:0]   status;
    logic [31:0]  data;
    logic [159:0] result;

    reset_all();
    commit_one_frame(half);
    tap_instruction(IR_BIST_CTRL);
    streams_before = streams_checked;
    rises_before   = bist_rises;

    send_line_sync();
    wait_first_word();
    first_word = $realtime;
    check_set_words(0);

    lead_edges     = $rtoi(periods + 0.999);
    edges_at_start = tap_edges;
    fork
      send_bist_start();
      begin
        wait (tap_edges == edges_at_start + 30 - lead_edges);
        #((lead_edges - periods) * TCK_PERIOD);
        if (streamer_busy !== 1'b1 || cmd_write === 1'b1)
          fault("setup: the stream is not running alone at the fall of rst_n");
        reset_fall = $realtime;
        pulse_rst_n(RST_MINIMUM);
      end
    join
    $display("%12.3f ns  rst_n fell %0.0f ns into the stream, Update-DR %0.1f tck periods later",
             $realtime, reset_fall - first_word, ($realtime - reset_fall) / TCK_PERIOD);
    if (streamer_busy !== 1'b1)
      fault("setup: the stream ended before the start was sent");

    wait_stream_end();
    if (streams_checked != streams_before + 1)
      fault("the stream was not seen to its end");

    polls = 0;
    while (bist_rises == rises_before && polls < 4000) begin
      @(posedge clk);
      polls++;
    end
    if (bist_rises == rises_before)
      fault("no BIST run followed the start");
    else if (bist_rise_time >= stream_end_time)
      $display("%12.3f ns  BIST_EN rose %0.0f ns after the end of the stream", $realtime,
               bist_rise_time - stream_end_time);
    else
      $display("%12.3f ns  BIST_EN rose %0.0f ns before the end of the stream", $realtime,
               stream_end_time - bist_rise_time);

    // Done is due 10,505 clk cycles after the start, 87.5 us
    polls  = 0;
    status = 3'b000;
    while (!(status[0] === 1'b1 && status[1] === 1'b0) && polls < 100) begin
      tap_idle(100);
      read_bist_status(status);
      polls++;
    end
    read_bist_status(status);
    if (status !== 3'b101)
      fault($sformatf("BIST_STATUS reads %b after the run, pass and done expected", status));
    tap_instruction(IR_BIST_RESULT);
    tap_scan(1'b0, 150, 160'h0, result);
    if (result[149:0] !== '0)
      fault($sformatf("BIST_RESULT reads %h", result[149:0]));
    reg_read(STATUS, data);
    if (data[4] !== 1'b0)
      fault("STATUS.bist_active still reads 1 after the run");
  endtask

  task automatic run_case_c();
    real periods [3] = '{8.2, 9.5, 10.8};
    int  failed;
    int  faults_before;

    begin_case("C", "BIST start during a stream that runs on through rst_n");
    failed = 0;
    foreach (periods[p]) begin
      point = $sformatf("Update-DR %0.1f tck periods after the fall", periods[p]);
      faults_before = case_faults;
      bist_start_in_stream(periods[p]);
      if (case_faults != faults_before)
        failed++;
    end
    point = "";
    if (failed != 0)
      first_fault = $sformatf("%0d of %0d points, first %s", failed, 3, first_fault);
    end_case("3 points, every stream intact, BIST_EN rose after it, and the run passed");
  endtask

  // ==========================================================================
  // Case D: a frame right after rst_n, with the stream of half 1 running on
  // ==========================================================================
  task automatic frame_after_reset(input real delay);
    bit      half;
    int      streams_before;
    int      writes_before;
    int      cycles;
    realtime first_word;

    reset_all();
    commit_one_frame(half);
    if (half !== 1'b1)
      fault($sformatf("setup: the first set after reset went into half %0d", half));
    streams_before = streams_checked;

    send_line_sync();
    wait_first_word();
    first_word = $realtime;
    check_set_words(24);

    #(delay);
    pulse_rst_n(RST_MINIMUM);
    writes_before = cmd_writes;
    marked_write  = cmd_writes;

    // CTRL in the address phase at the fourth rising edge after the release
    clk_wait(2);
    reg_write(CTRL, 32'h3);
    for (int i = 253; i <= 255; i++)
      push_lenslet(i);

    wait_stream_end();
    if (streams_checked != streams_before + 1)
      fault("the stream was not seen to its end");

    cycles = 0;
    while (irq !== 1'b1 && cycles < 4000) begin
      @(posedge clk);
      cycles++;
    end
    if (irq !== 1'b1)
      fault("the frame of lenslets 253 to 255 did not commit");
    if (cmd_writes != writes_before)
      $display("%12.3f ns  the drain after the reset wrote half %0d from %0.0f ns, the stream ended at %0.0f ns",
               $realtime, first_write_half, first_write_time - first_word, stream_end_time - first_word);
  endtask

  task automatic run_case_d();
    real delays [2] = '{10.0, 90.0};
    int  failed;
    int  faults_before;

    begin_case("D", "frame right after rst_n while the stream of half 1 runs on");
    failed = 0;
    foreach (delays[d]) begin
      point = $sformatf("rst_n %0.0f ns after the first word", delays[d]);
      faults_before = case_faults;
      frame_after_reset(delays[d]);
      if (case_faults != faults_before)
        failed++;
    end
    point = "";
    if (failed != 0)
      first_fault = $sformatf("%0d of %0d points, first %s", failed, 2, first_fault);
    end_case("2 points, every stream of half 1 intact, no drain wrote the streamed half");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    #(TIME_LIMIT);
    $display("CROSSING FAIL time-out at %0.0f ns in case %s", $realtime, case_name);
    $finish;
  end

  initial begin
    string cases = "ABCD";
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));

    for (int i = 0; i < cases.len(); i++) begin
      case (cases[i])
        "A":     run_case_a();
        "B":     run_case_b();
        "C":     run_case_c();
        "D":     run_case_d();
        default: begin
          $display("CROSSING FAIL unknown case %s", cases.substr(i, i));
          $finish;
        end
      endcase
    end

    if (cases_run == 0)
      $display("CROSSING FAIL no case was run");
    else if (cases_failed != 0)
      $display("CROSSING FAIL %0d of %0d", cases_failed, cases_run);
    else
      $display("CROSSING PASS %0d of %0d cases", cases_run, cases_run);
    $finish;
  end

endmodule
