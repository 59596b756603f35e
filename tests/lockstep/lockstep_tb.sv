// ============================================================================
// lockstep_tb.sv : RTL under test against release 1.1, cycle by cycle
// ============================================================================

`timescale 1ns/1ps

`define RANDOM(seed, range) ($unsigned($random(seed)) % (range))

module lockstep_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CLK_HIGH    = 4.166;
  localparam real CLK_LOW     = 4.167;
  localparam real PIX_PERIOD  = 20.0;
  localparam real TCK_PERIOD  = 50.0;
  localparam real SCAN_PERIOD = 20.0;

  // Inputs change a little after their clock edge and outputs are sampled
  // later still, so that neither races the zero-delay clock paths. A
  // difference is confirmed a little later, because another clock's edge
  // can fall in the time step of a sample.
  localparam real DRIVE_DELAY   = 0.2;
  localparam real SAMPLE_DELAY  = 1.0;
  localparam real RECHECK_DELAY = 0.5;

  localparam logic [15:0] REF_BASE = 16'hC000;
  localparam logic [15:0] MAP_BASE = 16'hC400;
  localparam logic [15:0] CTRL     = 16'hC800;
  localparam logic [15:0] SHIFT    = 16'hC804;
  localparam logic [15:0] GAIN     = 16'hC808;
  localparam logic [15:0] STATUS   = 16'hC80C;
  localparam logic [15:0] FRAMES   = 16'hC810;
  localparam logic [15:0] ID       = 16'hC814;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BIST_RESULT = 4'hA;

  localparam int PORTS = 10;

  // ==========================================================================
  // Run settings and random streams
  // ==========================================================================
  int     seed = 1;
  longint traffic_cycles = 60000;
  int     traffic_bist_runs = 1;
  int     reset_spacing = 6000;
  bit     seeded = 0;

  int seed_clock;
  int seed_reset;
  int seed_link;
  int seed_host;
  int seed_line;
  int seed_tap;
  int seed_scan;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", traffic_cycles));
    void'($value$plusargs("bist_runs=%d", traffic_bist_runs));
    void'($value$plusargs("reset_spacing=%d", reset_spacing));
    seed_clock = seed * 7 + 1;
    seed_reset = seed * 7 + 2;
    seed_link  = seed * 7 + 3;
    seed_host  = seed * 7 + 4;
    seed_line  = seed * 7 + 5;
    seed_tap   = seed * 7 + 6;
    seed_scan  = seed * 7 + 7;
    seeded = 1;
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk      = 1'b0;
  logic pix_clk  = 1'b0;
  logic tck      = 1'b0;
  logic scan_clk = 1'b0;

  longint clk_cycles = 0;

  initial begin
    wait (seeded);
    #(1.0 + `RANDOM(seed_clock, 8000) / 1000.0);
    forever begin
      clk = 1'b1;
      clk_cycles++;
      #(CLK_HIGH);
      clk = 1'b0;
      #(CLK_LOW);
    end
  end

  initial begin
    wait (seeded);
    #(1.0 + `RANDOM(seed_clock, 20000) / 1000.0);
    forever begin
      pix_clk = 1'b1;
      #(PIX_PERIOD / 2);
      pix_clk = 1'b0;
      #(PIX_PERIOD / 2);
    end
  end

  initial begin
    wait (seeded);
    #(1.0 + `RANDOM(seed_clock, 50000) / 1000.0);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD / 2);
      tck = 1'b0;
      #(TCK_PERIOD / 2);
    end
  end

  initial begin
    wait (seeded);
    #(1.0 + `RANDOM(seed_clock, 20000) / 1000.0);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  task automatic clk_wait(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Shared inputs and the two copies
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
  logic [1:0]  htrans    = IDLE;
  logic        hwrite    = 1'b0;
  logic [2:0]  hsize     = 3'd2;
  logic [31:0] hwdata    = '0;
  wire         hready;
  logic        line_sync = 1'b0;
  logic        tms       = 1'b1;
  logic        tdi       = 1'b0;
  logic [7:0]  scan_in   = '0;

  logic        test_cen_ready,  ref_cen_ready;
  logic [31:0] test_hrdata,     ref_hrdata;
  logic        test_hreadyout,  ref_hreadyout;
  logic        test_hresp,      ref_hresp;
  logic        test_irq,        ref_irq;
  logic [15:0] test_mir_data,   ref_mir_data;
  logic        test_mir_valid,  ref_mir_valid;
  logic        test_tdo,        ref_tdo;
  logic        test_tdo_en,     ref_tdo_en;
  logic [7:0]  test_scan_out,   ref_scan_out;

  nyasa_aoc u_test (
    .clk       (clk),
    .rst_n     (rst_n),
    .cen_valid (cen_valid),
    .cen_index (cen_index),
    .cen_x     (cen_x),
    .cen_y     (cen_y),
    .cen_ready (test_cen_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (test_hrdata),
    .hreadyout (test_hreadyout),
    .hresp     (test_hresp),
    .irq       (test_irq),
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .line_sync (line_sync),
    .mir_data  (test_mir_data),
    .mir_valid (test_mir_valid),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (test_tdo),
    .tdo_en    (test_tdo_en),
    .scan_clk  (scan_clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (test_scan_out)
  );

  ref_nyasa_aoc u_ref (
    .clk       (clk),
    .rst_n     (rst_n),
    .cen_valid (cen_valid),
    .cen_index (cen_index),
    .cen_x     (cen_x),
    .cen_y     (cen_y),
    .cen_ready (ref_cen_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (ref_hrdata),
    .hreadyout (ref_hreadyout),
    .hresp     (ref_hresp),
    .irq       (ref_irq),
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .line_sync (line_sync),
    .mir_data  (ref_mir_data),
    .mir_valid (ref_mir_valid),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (ref_tdo),
    .tdo_en    (ref_tdo_en),
    .scan_clk  (scan_clk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  (ref_scan_out)
  );

  // ==========================================================================
  // Counts and the end of the run
  // ==========================================================================
  longint clk_samples     = 0;
  longint pix_samples     = 0;
  longint tck_samples     = 0;
  int     frames          = 0;
  int     streams         = 0;
  longint nonzero_words   = 0;
  int     accepted        = 0;
  int     ahb_transfers   = 0;
  int     ahb_errors      = 0;
  int     bist_runs       = 0;
  int     bist_passed     = 0;
  int     bist_diagnostic = 0;
  int     bist_aborted    = 0;
  int     rst_pulses      = 0;
  int     pix_pulses      = 0;
  int     trst_pulses     = 0;
  int     joint_pulses    = 0;
  int     rst_falls       = 0;
  int     trst_falls      = 0;

  function automatic string counts();
    string text;
    text = $sformatf("%0d clk cycles compared (%0d pix_clk, %0d tck), %0d frames, %0d streams (%0d nonzero words), ",
                     clk_samples / 2, pix_samples / 2, tck_samples / 2, frames, streams, nonzero_words);
    text = {text, $sformatf("%0d BIST runs (%0d passed, %0d diagnostic, %0d more aborted), ",
                            bist_runs, bist_passed, bist_diagnostic, bist_aborted)};
    text = {text, $sformatf("%0d resets (rst_n %0d, pix_rst_n %0d, trst_n %0d, together %0d), ",
                            rst_pulses + pix_pulses + trst_pulses + joint_pulses,
                            rst_pulses, pix_pulses, trst_pulses, joint_pulses)};
    text = {text, $sformatf("%0d centroids, %0d AHB transfers (%0d ERROR)", accepted, ahb_transfers, ahb_errors)};
    return text;
  endfunction

  // Totals for the script, which adds up the runs of both simulators
  function automatic string totals();
    return $sformatf("TOTALS %0d %0d %0d %0d", clk_samples / 2, frames, bist_runs,
                     rst_pulses + pix_pulses + trst_pulses + joint_pulses);
  endfunction

  task automatic finish_fail(input string reason);
    $display("%s", totals());
    $display("LOCKSTEP FAIL at %0.3f ns: %s; %s", $realtime, reason, counts());
    $finish;
  endtask

  // ==========================================================================
  // Output comparison
  // ==========================================================================
  wire [62:0] test_outputs = {test_cen_ready, test_hrdata, test_hreadyout, test_hresp, test_irq,
                              test_mir_data, test_mir_valid, test_tdo, test_tdo_en, test_scan_out};
  wire [62:0] ref_outputs  = {ref_cen_ready, ref_hrdata, ref_hreadyout, ref_hresp, ref_irq,
                              ref_mir_data, ref_mir_valid, ref_tdo, ref_tdo_en, ref_scan_out};

  // Set once the first reset of every domain has acted. Before that a
  // two-state simulator holds random values, which differ between copies.
  bit armed = 0;

  function automatic string port_name(input int port);
    case (port)
      0:       return "cen_ready";
      1:       return "hrdata";
      2:       return "hreadyout";
      3:       return "hresp";
      4:       return "irq";
      5:       return "mir_data";
      6:       return "mir_valid";
      7:       return "tdo";
      8:       return "tdo_en";
      default: return "scan_out";
    endcase
  endfunction

  function automatic int port_low(input int port);
    case (port)
      0:       return 62;
      1:       return 30;
      2:       return 29;
      3:       return 28;
      4:       return 27;
      5:       return 11;
      6:       return 10;
      7:       return 9;
      8:       return 8;
      default: return 0;
    endcase
  endfunction

  function automatic int port_width(input int port);
    case (port)
      1:       return 32;
      5:       return 16;
      9:       return 8;
      default: return 1;
    endcase
  endfunction

  function automatic logic [31:0] port_value(input logic [62:0] outputs, input int port);
    logic [62:0] shifted;
    shifted = outputs >> port_low(port);
    return shifted[31:0] & 32'((64'h1 << port_width(port)) - 1);
  endfunction

  function automatic bit outputs_bad();
    return test_outputs !== ref_outputs || ^{test_outputs, ref_outputs} === 1'bx;
  endfunction

  task automatic compare_outputs(input string edge_name);
    logic [31:0] test_value;
    logic [31:0] ref_value;
    if (outputs_bad()) begin
      #(RECHECK_DELAY);
      if (outputs_bad()) begin
        for (int port = 0; port < PORTS; port++) begin
          test_value = port_value(test_outputs, port);
          ref_value  = port_value(ref_outputs, port);
          if (test_value !== ref_value)
            $display("LOCKSTEP MISMATCH %s at %0.3f ns, after a %s edge: test %0h, reference %0h",
                     port_name(port), $realtime, edge_name, test_value, ref_value);
          else if (^test_value === 1'bx)
            $display("LOCKSTEP UNKNOWN %s at %0.3f ns, after a %s edge: both %0h",
                     port_name(port), $realtime, edge_name, test_value);
        end
        finish_fail("outputs differ or are unknown");
      end
    end
  endtask

  always @(clk)
    if (armed) begin
      #(SAMPLE_DELAY);
      compare_outputs(clk ? "clk rising" : "clk falling");
      clk_samples++;
    end

  always @(pix_clk)
    if (armed) begin
      #(SAMPLE_DELAY);
      compare_outputs(pix_clk ? "pix_clk rising" : "pix_clk falling");
      pix_samples++;
    end

  always @(tck)
    if (armed) begin
      #(SAMPLE_DELAY);
      compare_outputs(tck ? "tck rising" : "tck falling");
      tck_samples++;
    end

  // ==========================================================================
  // Output monitors
  // ==========================================================================
  always @(posedge test_irq)
    if (armed)
      frames++;

  always @(posedge test_mir_valid)
    if (armed)
      streams++;

  always @(posedge pix_clk)
    if (armed && test_mir_valid === 1'b1 && test_mir_data !== 16'h0)
      nonzero_words++;

  always @(negedge rst_n)
    rst_falls++;

  always @(negedge trst_n)
    trst_falls++;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Lengths run from the minimum of two periods to several periods, and
  // each edge falls at a random point of the clock cycles.
  function automatic real random_length(input real period, input int periods);
    return period * (2 + `RANDOM(seed_reset, periods)) + `RANDOM(seed_reset, 1000) / 1000.0 * period + 0.01;
  endfunction

  task automatic pulse_rst_n();
    rst_n = 1'b0;
    #(random_length(CLK_HIGH + CLK_LOW, 6));
    rst_n = 1'b1;
  endtask

  task automatic pulse_pix_rst_n();
    pix_rst_n = 1'b0;
    #(random_length(PIX_PERIOD, 4));
    pix_rst_n = 1'b1;
  endtask

  task automatic pulse_trst_n();
    trst_n = 1'b0;
    #(random_length(TCK_PERIOD, 3));
    trst_n = 1'b1;
  endtask

  // A BIST program in progress, and whether rst_n must spare it
  bit resets_on      = 0;
  bit bist_request   = 0;
  bit bist_program   = 0;
  bit bist_protected = 0;

  // The kinds come in shuffled rounds of four, so that a short run sees
  // each of them.
  int reset_order [4] = '{0, 1, 2, 3};
  int reset_turn = 0;

  function automatic int next_reset_kind();
    int swap;
    int other;
    if (reset_turn % 4 == 0)
      for (int i = 3; i > 0; i--) begin
        other = `RANDOM(seed_reset, i + 1);
        swap = reset_order[i];
        reset_order[i] = reset_order[other];
        reset_order[other] = swap;
      end
    reset_turn++;
    return reset_order[(reset_turn - 1) % 4];
  endfunction

  initial begin
    int kind;
    wait (resets_on);
    while (resets_on) begin
      #((reset_spacing / 2 + `RANDOM(seed_reset, reset_spacing)) * (CLK_HIGH + CLK_LOW)
        + `RANDOM(seed_reset, 50000) / 1000.0);
      if (resets_on) begin
        kind = next_reset_kind();
        // a protected BIST run sees only the resets that must leave it alone
        if (bist_program && bist_protected && (kind == 0 || kind == 3))
          kind = 1 + `RANDOM(seed_reset, 2);
        case (kind)
          0: begin
            rst_pulses++;
            pulse_rst_n();
          end
          1: begin
            pix_pulses++;
            pulse_pix_rst_n();
          end
          2: begin
            trst_pulses++;
            pulse_trst_n();
          end
          default: begin
            // all three, each falling within 100 ns of the first
            joint_pulses++;
            fork
              begin
                #(`RANDOM(seed_reset, 100000) / 1000.0);
                pulse_rst_n();
              end
              begin
                #(`RANDOM(seed_reset, 100000) / 1000.0);
                pulse_pix_rst_n();
              end
              begin
                #(`RANDOM(seed_reset, 100000) / 1000.0);
                pulse_trst_n();
              end
            join
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Scan inputs
  // ==========================================================================
  // scan_en stays 0, so scan_in only toggles
  always @(posedge scan_clk)
    scan_in <= #(DRIVE_DELAY) 8'(`RANDOM(seed_scan, 256));

  // ==========================================================================
  // Centroid link
  // ==========================================================================
  // Frames in raster order, with skipped lenslets, early ends and backward
  // steps, gaps between centroids and pauses between frames. cen_valid is
  // decided before cen_ready is seen.
  bit link_on = 0;

  bit          offering = 0;
  int          link_gap = 0;
  int          frame_next = 0;
  int          frame_last = 255;
  int          skip_percent = 0;
  int          gap_percent = 0;
  int          back_percent = 0;
  logic [7:0]  offer_index;
  logic [11:0] offer_x;
  logic [11:0] offer_y;

  function automatic logic [11:0] random_position();
    case (`RANDOM(seed_link, 20))
      0:       return 12'h000;
      1:       return 12'hFFF;
      default: return 12'(`RANDOM(seed_link, 4096));
    endcase
  endfunction

  task automatic next_centroid();
    int step;
    if (frame_next == 0) begin
      // now and then a frame of a few lenslets, which is often empty
      skip_percent = `RANDOM(seed_link, 12) == 0 ? 99 : `RANDOM(seed_link, 3) * 30;
      gap_percent  = `RANDOM(seed_link, 4) * 20;
      back_percent = `RANDOM(seed_link, 8) == 0 ? 1 : 0;
      frame_last   = `RANDOM(seed_link, 10) == 0 ? 1 + `RANDOM(seed_link, 254) : 255;
    end
    offer_index = 8'(frame_next);
    offer_x     = random_position();
    offer_y     = random_position();
    if (frame_next >= frame_last) begin
      frame_next = 0;
      link_gap   = `RANDOM(seed_link, 4) == 0 ? `RANDOM(seed_link, 400) : 0;
    end else if (`RANDOM(seed_link, 100) < back_percent) begin
      frame_next = `RANDOM(seed_link, frame_next + 1);
    end else begin
      step = 1;
      while (`RANDOM(seed_link, 100) < skip_percent)
        step++;
      frame_next = frame_next + step > frame_last ? frame_last : frame_next + step;
      if (`RANDOM(seed_link, 100) < gap_percent)
        link_gap = 1 + `RANDOM(seed_link, 6);
    end
  endtask

  always @(posedge clk) begin
    if (offering && test_cen_ready === 1'b1) begin
      offering = 0;
      accepted++;
    end
    if (!offering && link_on) begin
      if (link_gap > 0) begin
        link_gap--;
      end else begin
        next_centroid();
        offering = 1;
      end
    end
    cen_valid <= #(DRIVE_DELAY) offering;
    if (offering) begin
      cen_index <= #(DRIVE_DELAY) offer_index;
      cen_x     <= #(DRIVE_DELAY) offer_x;
      cen_y     <= #(DRIVE_DELAY) offer_y;
    end else begin
      cen_index <= #(DRIVE_DELAY) 8'(`RANDOM(seed_link, 256));
      cen_x     <= #(DRIVE_DELAY) random_position();
      cen_y     <= #(DRIVE_DELAY) random_position();
    end
  end

  // ==========================================================================
  // Line sync
  // ==========================================================================
  bit line_on = 0;

  initial begin
    wait (line_on);
    forever begin
      repeat (10 + `RANDOM(seed_line, 400))
        @(posedge pix_clk);
      line_sync <= #(DRIVE_DELAY) 1'b1;
      repeat (1 + `RANDOM(seed_line, 4))
        @(posedge pix_clk);
      line_sync <= #(DRIVE_DELAY) 1'b0;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  // A plan is a list of transfers issued back to back, each address phase in
  // the data phase of the one before. A transfer with hsel low goes to
  // another slave on the bus, which may insert wait states of its own.
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] data;
    logic [1:0]  other_waits;
  } transfer_t;

  localparam int PLAN_SIZE = 64;

  transfer_t   plan [PLAN_SIZE];
  logic [31:0] plan_rdata [PLAN_SIZE];
  int          plan_count = 0;

  logic data_phase_ours = 1'b0;
  logic other_ready     = 1'b1;

  assign hready = data_phase_ours ? test_hreadyout : other_ready;

  task automatic drive_idle_bus();
    hsel   <= #(DRIVE_DELAY) 1'b0;
    htrans <= #(DRIVE_DELAY) `RANDOM(seed_host, 4) == 0 ? BUSY : IDLE;
    haddr  <= #(DRIVE_DELAY) 16'(`RANDOM(seed_host, 65536));
    hwrite <= #(DRIVE_DELAY) 1'(`RANDOM(seed_host, 2));
    hsize  <= #(DRIVE_DELAY) 3'(`RANDOM(seed_host, 8));
  endtask

  // Must be called in the time step of a rising edge of clk
  task automatic issue_plan();
    transfer_t current;
    transfer_t previous;
    int        waits_left;
    for (int i = 0; i <= plan_count; i++) begin
      if (i < plan_count) begin
        current = plan[i];
        hsel   <= #(DRIVE_DELAY) current.sel;
        htrans <= #(DRIVE_DELAY) current.trans;
        haddr  <= #(DRIVE_DELAY) current.addr;
        hwrite <= #(DRIVE_DELAY) current.write;
        hsize  <= #(DRIVE_DELAY) current.size;
      end else begin
        drive_idle_bus();
      end
      waits_left = 0;
      if (i > 0) begin
        previous = plan[i-1];
        hwdata <= #(DRIVE_DELAY) previous.write ? previous.data : 32'($random(seed_host));
        if (!previous.sel && previous.trans == NONSEQ)
          waits_left = previous.other_waits;
      end
      data_phase_ours <= #(DRIVE_DELAY) i > 0 && previous.sel;
      other_ready     <= #(DRIVE_DELAY) waits_left == 0;
      @(posedge clk);
      while (hready !== 1'b1) begin
        if (waits_left > 0) begin
          waits_left--;
          other_ready <= #(DRIVE_DELAY) waits_left == 0;
        end
        @(posedge clk);
      end
      if (i > 0) begin
        plan_rdata[i-1] = test_hrdata;
        if (previous.sel && previous.trans == NONSEQ) begin
          ahb_transfers++;
          if (test_hresp === 1'b1)
            ahb_errors++;
        end
      end
    end
    data_phase_ours <= #(DRIVE_DELAY) 1'b0;
    other_ready     <= #(DRIVE_DELAY) 1'b1;
    plan_count = 0;
  endtask

  task automatic plan_add(input logic sel, input logic [1:0] trans, input logic write,
                          input logic [2:0] size, input logic [15:0] addr, input logic [31:0] data);
    transfer_t entry;
    if (plan_count == PLAN_SIZE)
      issue_plan();
    entry.sel         = sel;
    entry.trans       = trans;
    entry.write       = write;
    entry.size        = size;
    entry.addr        = addr;
    entry.data        = data;
    entry.other_waits = 2'(`RANDOM(seed_host, 4));
    plan[plan_count]  = entry;
    plan_count++;
  endtask

  task automatic plan_write(input logic [15:0] addr, input logic [31:0] data);
    plan_add(1'b1, NONSEQ, 1'b1, 3'd2, addr, data);
  endtask

  task automatic plan_read(input logic [15:0] addr);
    plan_add(1'b1, NONSEQ, 1'b0, 3'd2, addr, 32'h0);
  endtask

  task automatic bus_idle(input int count);
    repeat (count) begin
      drive_idle_bus();
      hwdata <= #(DRIVE_DELAY) 32'($random(seed_host));
      @(posedge clk);
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    plan_read(addr);
    issue_plan();
    data = plan_rdata[0];
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    plan_write(addr, data);
    issue_plan();
  endtask

  // ==========================================================================
  // Host configuration
  // ==========================================================================
  // The map names only a few subapertures, so that a matrix load stays
  // short. Coefficients of the others keep what BIST or an earlier load left.
  int active_subs [24];
  int active_count = 8;

  function automatic logic [31:0] random_gain();
    return {11'h0, 5'(10 + `RANDOM(seed_host, 12)), 16'(`RANDOM(seed_host, 8) == 0 ?
                                                         `RANDOM(seed_host, 65536) : 1 + `RANDOM(seed_host, 4))};
  endfunction

  function automatic logic [31:0] random_shift();
    logic [4:0] row;
    logic [4:0] col;
    row = `RANDOM(seed_host, 4) == 0 ? 5'(`RANDOM(seed_host, 5) - 2) : 5'd0;
    col = `RANDOM(seed_host, 4) == 0 ? 5'(`RANDOM(seed_host, 5) - 2) : 5'd0;
    return {19'h0, col, 3'h0, row};
  endfunction

  function automatic logic [15:0] random_reference();
    return `RANDOM(seed_host, 10) == 0 ? 16'(`RANDOM(seed_host, 65536)) : 16'(`RANDOM(seed_host, 4096));
  endfunction

  function automatic logic [15:0] random_coefficient();
    return `RANDOM(seed_host, 4) == 0 ? 16'(`RANDOM(seed_host, 512) - 256) : 16'(`RANDOM(seed_host, 65536));
  endfunction

  function automatic logic [15:0] matrix_address(input int bank, input int word, input int upper);
    return 16'(bank * 16'h1000 + 8 * word + 4 * upper);
  endfunction

  task automatic load_pupil();
    int density;
    active_count = 4 + `RANDOM(seed_host, 21);
    for (int n = 0; n < active_count; n++)
      active_subs[n] = `RANDOM(seed_host, 128);
    density = 10 + `RANDOM(seed_host, 50);
    for (int i = 0; i < 256; i++)
      plan_write(MAP_BASE + 16'(4 * i),
                 {16'($random(seed_host)), `RANDOM(seed_host, 100) < density, 8'h00,
                  7'(active_subs[`RANDOM(seed_host, active_count)])});
    issue_plan();
  endtask

  task automatic load_references();
    for (int i = 0; i < 256; i++)
      plan_write(REF_BASE + 16'(4 * i), {random_reference(), random_reference()});
    issue_plan();
  endtask

  task automatic load_matrix();
    for (int n = 0; n < active_count; n++)
      for (int bank = 0; bank < 12; bank++)
        for (int word = 4 * active_subs[n]; word < 4 * active_subs[n] + 4; word++)
          for (int upper = 0; upper < 2; upper++)
            plan_write(matrix_address(bank, word, upper), {random_coefficient(), random_coefficient()});
    issue_plan();
  endtask

  task automatic load_registers();
    plan_write(GAIN, random_gain());
    plan_write(SHIFT, random_shift());
    plan_write(CTRL, 32'h3);
    issue_plan();
  endtask

  // ==========================================================================
  // Host traffic
  // ==========================================================================
  bit host_on = 0;
  bit host_configure = 0;
  bit memories_stale = 0;
  int host_rst_falls = 0;
  longint run_resume_cycle = 0;

  // A legal read or write of a register or a macro word
  task automatic plan_random_transfer();
    int          choice;
    logic [15:0] addr;
    choice = `RANDOM(seed_host, 12);
    case (choice)
      0, 1:    addr = 16'hC800 + 16'(4 * `RANDOM(seed_host, 6));
      2, 3, 4: addr = matrix_address(`RANDOM(seed_host, 12), 4 * active_subs[`RANDOM(seed_host, active_count)]
                                     + `RANDOM(seed_host, 4), `RANDOM(seed_host, 2));
      5:       addr = matrix_address(`RANDOM(seed_host, 12), `RANDOM(seed_host, 512), `RANDOM(seed_host, 2));
      6, 7:    addr = REF_BASE + 16'(4 * `RANDOM(seed_host, 256));
      default: addr = MAP_BASE + 16'(4 * `RANDOM(seed_host, 256));
    endcase
    if (`RANDOM(seed_host, 3) == 0 && addr < 16'hC800) begin
      if (addr >= MAP_BASE)
        plan_write(addr, {16'($random(seed_host)), `RANDOM(seed_host, 3) != 0, 8'h00,
                          7'(active_subs[`RANDOM(seed_host, active_count)])});
      else if (addr >= REF_BASE)
        plan_write(addr, {random_reference(), random_reference()});
      else
        plan_write(addr, {random_coefficient(), random_coefficient()});
    end else begin
      plan_read(addr);
    end
  endtask

  // Transfers that the slave must refuse or ignore
  task automatic plan_odd_transfer();
    case (`RANDOM(seed_host, 7))
      0: plan_add(1'b1, NONSEQ, 1'(`RANDOM(seed_host, 2)), 3'd2, 16'hC818 + 16'(4 * `RANDOM(seed_host, 3000)),
                  32'($random(seed_host)));
      1: plan_add(1'b1, NONSEQ, 1'(`RANDOM(seed_host, 2)), 3'(`RANDOM(seed_host, 2)), 16'hC800 + 16'(4 * `RANDOM(seed_host, 6)),
                  32'($random(seed_host)));
      2: plan_add(1'b1, NONSEQ, 1'(`RANDOM(seed_host, 2)), 3'd2, 16'(`RANDOM(seed_host, 65536)) | 16'h1,
                  32'($random(seed_host)));
      3: plan_add(1'b1, IDLE, 1'(`RANDOM(seed_host, 2)), 3'd2, 16'hC800, 32'($random(seed_host)));
      4: plan_add(1'b1, BUSY, 1'(`RANDOM(seed_host, 2)), 3'd2, 16'(`RANDOM(seed_host, 65536)), 32'($random(seed_host)));
      5: plan_write(`RANDOM(seed_host, 2) ? FRAMES : ID, 32'($random(seed_host)));
      default: plan_add(1'b0, NONSEQ, 1'(`RANDOM(seed_host, 2)), 3'd2, 16'(`RANDOM(seed_host, 65536)),
                        32'($random(seed_host)));
    endcase
  endtask

  task automatic service_interrupt();
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[1:0] != 2'b00)
      reg_write(STATUS, {30'h0, status[1:0]});
    if (`RANDOM(seed_host, 4) == 0)
      reg_read(FRAMES, status);
  endtask

  task automatic host_random_step();
    int choice;
    choice = `RANDOM(seed_host, 100);
    if (choice < 30) begin
      bus_idle(1 + `RANDOM(seed_host, 40));
    end else if (choice < 60) begin
      plan_random_transfer();
      issue_plan();
    end else if (choice < 72) begin
      repeat (2 + `RANDOM(seed_host, 7))
        if (`RANDOM(seed_host, 6) == 0)
          plan_odd_transfer();
        else
          plan_random_transfer();
      issue_plan();
    end else if (choice < 76) begin
      plan_odd_transfer();
      issue_plan();
    end else if (choice < 80) begin
      reg_write(GAIN, random_gain());
    end else if (choice < 82) begin
      reg_write(SHIFT, random_shift());
    end else if (choice < 84) begin
      // run off for a while, the open frame waits
      reg_write(CTRL, {30'h0, 1'(`RANDOM(seed_host, 8) != 0), 1'b0});
      run_resume_cycle = clk_cycles + 50 + `RANDOM(seed_host, 2000);
    end else if (choice < 86) begin
      reg_write(STATUS, 32'($random(seed_host)));
    end else begin
      plan_read(16'hC800 + 16'(4 * `RANDOM(seed_host, 6)));
      issue_plan();
    end
  endtask

  task automatic configure_all();
    load_pupil();
    load_references();
    load_matrix();
    load_registers();
  endtask

  initial begin
    @(posedge clk);
    forever begin
      if (host_configure) begin
        configure_all();
        host_configure = 0;
      end else if (!host_on) begin
        bus_idle(1);
      end else if (host_rst_falls != rst_falls) begin
        // reprogram after rst_n, reloading the memories now and then
        while (!rst_n)
          bus_idle(1);
        bus_idle(4 + `RANDOM(seed_host, 8));
        host_rst_falls = rst_falls;
        if (`RANDOM(seed_host, 2) == 0) begin
          load_pupil();
          load_references();
          load_matrix();
        end
        load_registers();
      end else if (memories_stale) begin
        memories_stale = 0;
        load_pupil();
        load_references();
        load_matrix();
      end else if (test_irq === 1'b1) begin
        service_interrupt();
      end else if (run_resume_cycle != 0 && clk_cycles >= run_resume_cycle) begin
        run_resume_cycle = 0;
        reg_write(CTRL, 32'h3);
      end else begin
        host_random_step();
      end
    end
  end

  // ==========================================================================
  // TAP
  // ==========================================================================
  bit tap_on = 0;
  int tap_trst_falls = 0;

  logic [14:0] bist_mask = '0;
  logic [8:0]  bist_address = '0;
  logic [2:0]  bist_status;
  logic [149:0] bist_result;

  // tdo as sampled at the rising edge of the last step
  logic tap_sampled;

  task automatic tap_step(input bit mode, input bit data);
    @(negedge tck);
    tms <= #(DRIVE_DELAY) mode;
    tdi <= #(DRIVE_DELAY) data;
    @(posedge tck);
    tap_sampled = test_tdo;
  endtask

  task automatic tap_idle(input int count);
    repeat (count)
      tap_step(1'b0, 1'(`RANDOM(seed_tap, 2)));
  endtask

  // Five edges with tms high reach Test-Logic-Reset from any state
  task automatic tap_reset_to_idle();
    while (!trst_n)
      @(posedge tck);
    repeat (5 + `RANDOM(seed_tap, 3))
      tap_step(1'b1, 1'(`RANDOM(seed_tap, 2)));
    tap_step(1'b0, 1'b0);
    tap_trst_falls = trst_falls;
  endtask

  // From Run-Test/Idle through one IR or DR scan back to Run-Test/Idle, with
  // a stay in Pause after pause_at bits when pause_at is above 0
  task automatic tap_scan(input bit instruction, input int length, input logic [159:0] data_in,
                          input int pause_at, output logic [159:0] data_out);
    logic [159:0] captured;
    bit           last;
    captured = '0;
    tap_step(1'b1, 1'b0);
    if (instruction)
      tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int i = 0; i < length; i++) begin
      last = i == length - 1;
      tap_step(last || i + 1 == pause_at, data_in[i]);
      captured[i] = tap_sampled;
      if (!last && i + 1 == pause_at) begin
        tap_step(1'b0, 1'b0);
        repeat (`RANDOM(seed_tap, 4))
          tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
      end
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    data_out = captured;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [159:0] unused;
    tap_scan(1'b1, 4, 160'(code), 0, unused);
  endtask

  task automatic tap_data(input int length, input logic [159:0] data_in, output logic [159:0] data_out);
    tap_scan(1'b0, length, data_in, 0, data_out);
  endtask

  function automatic logic [159:0] random_bits();
    return {$random(seed_tap), $random(seed_tap), $random(seed_tap), $random(seed_tap), $random(seed_tap)};
  endfunction

  task automatic tap_random_step();
    logic [159:0] data;
    logic [3:0]   code;
    if (tap_trst_falls != trst_falls || `RANDOM(seed_tap, 30) == 0) begin
      tap_reset_to_idle();
      return;
    end
    case (`RANDOM(seed_tap, 10))
      0, 1: tap_idle(1 + `RANDOM(seed_tap, 40));
      2: begin
        tap_instruction(IR_IDCODE);
        tap_scan(1'b0, 32, random_bits(), `RANDOM(seed_tap, 2) ? 0 : 1 + `RANDOM(seed_tap, 30), data);
      end
      3: begin
        do
          code = 4'(`RANDOM(seed_tap, 16));
        while (code == IR_IDCODE || code == IR_BIST_CTRL || code == IR_BIST_STATUS || code == IR_BIST_RESULT);
        tap_scan(1'b1, 4, 160'(code), `RANDOM(seed_tap, 3) ? 0 : 2, data);
        tap_data(1 + `RANDOM(seed_tap, 40), random_bits(), data);
      end
      4, 5: begin
        tap_instruction(IR_BIST_STATUS);
        tap_data(3, random_bits(), data);
      end
      6: begin
        tap_instruction(IR_BIST_RESULT);
        tap_scan(1'b0, 150, random_bits(), `RANDOM(seed_tap, 2) ? 0 : 1 + `RANDOM(seed_tap, 148), data);
      end
      7: begin
        // start bit 0, so that nothing is sent
        tap_instruction(IR_BIST_CTRL);
        tap_data(25, random_bits() & ~160'h1, data);
      end
      default: tap_data(1 + `RANDOM(seed_tap, 8), random_bits(), data);
    endcase
  endtask

  // Memory BIST program: start, poll BIST_STATUS until done, read it once
  // more, then read BIST_RESULT. A trst_n on the way costs only a reload of
  // the instruction, and a rst_n aborts the run.
  task automatic bist_run();
    logic [159:0] data;
    int           start_rst_falls;
    int           polls;
    bit           seen_busy;
    bit           done;
    bit           aborted;

    tap_reset_to_idle();
    tap_instruction(IR_BIST_CTRL);
    tap_data(25, {135'h0, bist_address, bist_mask, 1'b1}, data);
    start_rst_falls = rst_falls;
    tap_instruction(IR_BIST_STATUS);
    seen_busy = 0;
    done = 0;
    polls = 0;
    aborted = 0;
    while (!done && !aborted && polls < 2000) begin
      if (tap_trst_falls != trst_falls) begin
        tap_reset_to_idle();
        tap_instruction(IR_BIST_STATUS);
      end
      tap_data(3, 160'h0, data);
      bist_status = data[2:0];
      polls++;
      if (bist_status[1])
        seen_busy = 1;
      if (bist_status[0] && !bist_status[1] && seen_busy) begin
        done = 1;
      end else if (rst_falls != start_rst_falls || (!seen_busy && polls > 40)) begin
        aborted = 1;
      end else begin
        tap_idle(`RANDOM(seed_tap, 30));
      end
    end
    if (done) begin
      tap_data(3, 160'h0, data);
      bist_status = data[2:0];
      tap_instruction(IR_BIST_RESULT);
      tap_data(150, 160'h0, data);
      bist_result = data[149:0];
      bist_runs++;
      if (bist_mask != '0)
        bist_diagnostic++;
      else if (bist_status == 3'b101 && bist_result == '0)
        bist_passed++;
      $display("INFO %0.3f ns: BIST run %0d done, status %b, result %0h", $realtime, bist_runs,
               bist_status, bist_result);
    end else begin
      bist_aborted++;
      $display("INFO %0.3f ns: BIST run aborted after %0d polls", $realtime, polls);
    end
    memories_stale = 1;
  endtask

  initial begin
    wait (seeded);
    forever begin
      if (bist_request) begin
        bist_program = 1;
        bist_run();
        bist_request = 0;
        bist_program = 0;
      end else if (tap_on) begin
        tap_random_step();
      end else begin
        @(posedge tck);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    longint traffic_start;
    longint slot;
    longint bist_cycle;
    int     frames_before;
    int     streams_before;

    wait (seeded);
    line_on = 1;

    // every domain in reset together, released one by one
    #(120.0);
    armed = 1;
    $display("ARMED %0.3f", $realtime);
    #(50.0 + `RANDOM(seed_reset, 200000) / 1000.0);
    fork
      begin
        #(`RANDOM(seed_reset, 100000) / 1000.0);
        rst_n = 1'b1;
      end
      begin
        #(`RANDOM(seed_reset, 100000) / 1000.0);
        pix_rst_n = 1'b1;
      end
      begin
        #(`RANDOM(seed_reset, 100000) / 1000.0);
        trst_n = 1'b1;
      end
    join
    clk_wait(8);

    // first BIST run, which also leaves every macro word defined
    bist_request = 1;
    wait (!bist_request);
    if (bist_passed == 0)
      finish_fail("the first BIST run did not pass");
    memories_stale = 0;

    host_configure = 1;
    wait (!host_configure);
    $display("INFO %0.3f ns: configured, random traffic for %0d clk cycles", $realtime, traffic_cycles);

    link_on   = 1;
    host_on   = 1;
    tap_on    = 1;
    resets_on = 1;

    // one BIST run at a random point of each slot of the traffic
    traffic_start = clk_cycles;
    slot = traffic_bist_runs > 0 ? traffic_cycles / traffic_bist_runs : traffic_cycles;
    for (int run = 0; run < traffic_bist_runs; run++) begin
      bist_cycle = traffic_start + run * slot + `RANDOM(seed_reset, slot / 2 + 1);
      while (clk_cycles < bist_cycle)
        @(posedge clk);
      wait (!bist_request);
      bist_mask      = `RANDOM(seed_tap, 2) ? 15'h0 : 15'(1 << `RANDOM(seed_tap, 15));
      bist_address   = 9'(`RANDOM(seed_tap, 512));
      bist_protected = run % 2 == 0;
      bist_request   = 1;
    end
    while (clk_cycles < traffic_start + traffic_cycles)
      @(posedge clk);

    // without resets until one more frame has committed and streamed, then
    // without centroids until the last stream has ended
    resets_on = 0;
    wait (!bist_request);
    frames_before  = frames;
    streams_before = streams;
    for (int cycle = 0; cycle < 30000 && (frames == frames_before || streams == streams_before); cycle++)
      @(posedge clk);
    link_on = 0;
    clk_wait(2000);

    if (streams == 0)
      finish_fail("mir_valid never rose");
    if (frames == 0)
      finish_fail("no frame was committed");
    if (nonzero_words == 0)
      finish_fail("every mirror word was 0");
    if (bist_runs == 0)
      finish_fail("no BIST run completed");
    $display("%s", totals());
    $display("LOCKSTEP PASS %s", counts());
    $finish;
  end

endmodule
