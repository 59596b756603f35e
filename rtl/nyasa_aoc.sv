// =============================================================================
// nyasa_aoc.sv : Nyasa-AOC wavefront reconstructor top level
// =============================================================================

module nyasa_aoc #(
  parameter int LANES = nyasa_aoc_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cen_valid,
  input  logic [7:0]  cen_index,
  input  logic [11:0] cen_x,
  input  logic [11:0] cen_y,
  output logic        cen_ready,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        line_sync,
  output logic [15:0] mir_data,
  output logic        mir_valid,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (LANES != 12 && LANES != 8) begin : g_lanes_check
    $fatal(1, "LANES must be 12 or 8");
  end

  localparam int QUADS = 96 / LANES / 4;

  // The flow replaces the flops by scan flops and stitches the chains.
  assign scan_out = 8'h00;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_core;
  logic pix_clk_core;
  logic tck_core;
  logic rst_core_n;
  logic pix_rst_core_n;
  logic trst_core_n;
  logic pix_in_reset;

  clock_mux u_clk_mux (
    .clk_func  (clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  clock_mux u_pix_clk_mux (
    .clk_func  (pix_clk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (pix_clk_core)
  );

  clock_mux u_tck_mux (
    .clk_func  (tck),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (tck_core)
  );

  reset_sync u_rst_sync (
    .clk         (clk_core),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (rst_core_n)
  );

  reset_sync u_pix_rst_sync (
    .clk         (pix_clk_core),
    .rst_async_n (pix_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (pix_rst_core_n)
  );

  reset_sync u_trst_sync (
    .clk         (tck_core),
    .rst_async_n (trst_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (trst_core_n)
  );

  // Regional reset stages of the clk domain
  logic             west_rst_n;
  logic             host_rst_n;
  logic             output_rst_n;
  logic [11:0]      bank_rst_n;
  logic [LANES-1:0] lane_rst_n;

  reset_stage u_west_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (west_rst_n)
  );

  reset_stage u_host_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (host_rst_n)
  );

  reset_stage u_output_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .test_rst_n  (rst_n),
    .rst_n       (output_rst_n)
  );

  for (genvar bank = 0; bank < 12; bank++) begin : g_bank_reset
    reset_stage u_stage (
      .clk         (clk_core),
      .rst_async_n (rst_core_n),
      .test_mode   (test_mode),
      .test_rst_n  (rst_n),
      .rst_n       (bank_rst_n[bank])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    reset_stage u_stage (
      .clk         (clk_core),
      .rst_async_n (rst_core_n),
      .test_mode   (test_mode),
      .test_rst_n  (rst_n),
      .rst_n       (lane_rst_n[lane])
    );
  end

  peer_reset u_pix_peer_reset (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .peer_rst_async_n (pix_rst_n),
    .test_mode        (test_mode),
    .peer_in_reset    (pix_in_reset)
  );

  // ==========================================================================
  // Memory BIST and TAP
  // ==========================================================================
  logic         func_hold;
  logic         bist_active;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_pass;
  logic         bist_en;
  logic         bist_pass_b;
  logic [8:0]   bist_diag_addr;
  logic [14:0]  bist_diag_mask;
  logic [14:0]  bist_fail;
  logic [8:0]   fail_addr [15];
  logic [149:0] bist_results;
  logic         bist_start;
  logic [23:0]  bist_start_data;
  logic         stream_idle;
  logic         tap_start_valid;
  logic         tap_start_ready;
  logic [23:0]  tap_start_data;
  logic         done_tck;
  logic         busy_tck;
  logic         pass_tck;

  nyasa_aoc_pkg::bist_request_t bist_issue;
  nyasa_aoc_pkg::bist_request_t bist_south;
  nyasa_aoc_pkg::bist_compare_t bist_south_compare;

  for (genvar macro = 0; macro < 15; macro++) begin : g_results
    assign bist_results[10*macro +: 10] = {bist_fail[macro], fail_addr[macro]};
  end

  mbist_ctrl u_mbist (
    .clk            (clk_core),
    .rst_n          (output_rst_n),
    .start          (bist_start),
    .start_data     (bist_start_data),
    .stream_idle    (stream_idle),
    .bist_fail      (bist_fail),
    .func_hold      (func_hold),
    .bist_active    (bist_active),
    .busy           (bist_busy),
    .done           (bist_done),
    .pass           (bist_pass),
    .bist_en        (bist_en),
    .pass_b         (bist_pass_b),
    .bist_request   (bist_issue),
    .bist_diag_addr (bist_diag_addr),
    .bist_diag_mask (bist_diag_mask)
  );

  // South request stage, for the map, the references and the command memory
  bist_request #(
    .PORT_B (1'b1),
    .DEPTH  (256)
  ) u_south_bist_request (
    .clk       (clk_core),
    .rst_n     (output_rst_n),
    .request   (bist_issue),
    .diag_addr (bist_diag_addr),
    .request_q (bist_south),
    .compare_q (bist_south_compare)
  );

  cdc_handshake #(
    .WIDTH (24)
  ) u_start_cdc (
    .src_clk   (tck_core),
    .src_rst_n (trst_core_n),
    .src_valid (tap_start_valid),
    .src_ready (tap_start_ready),
    .src_data  (tap_start_data),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_valid (bist_start),
    .dst_data  (bist_start_data)
  );

  sync_bit u_done_sync (
    .clk   (tck_core),
    .rst_n (trst_core_n),
    .d     (bist_done),
    .q     (done_tck)
  );

  sync_bit u_busy_sync (
    .clk   (tck_core),
    .rst_n (trst_core_n),
    .d     (bist_busy),
    .q     (busy_tck)
  );

  sync_bit u_pass_sync (
    .clk   (tck_core),
    .rst_n (trst_core_n),
    .d     (bist_pass),
    .q     (pass_tck)
  );

  jtag_tap u_tap (
    .tck          (tck_core),
    .rst_n        (trst_core_n),
    .tms          (tms),
    .tdi          (tdi),
    .done_s       (done_tck),
    .busy_s       (busy_tck),
    .pass_s       (pass_tck),
    .bist_results (bist_results),
    .start_ready  (tap_start_ready),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .start_valid  (tap_start_valid),
    .start_data   (tap_start_data)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================
  logic              run;
  logic [4:0]        shift_row;
  logic [4:0]        shift_col;
  logic [15:0]       gain;
  logic [4:0]        gain_shift;
  logic              commit;
  logic              commit_half;
  logic              frame_start;
  logic              seq_error;
  logic              stream_busy;
  logic              stream_busy_pix;
  logic [11:0]       bank_busy_next;
  logic [11:0]       bank_go;
  logic              map_go;
  logic              ref_go;
  logic              host_write;
  logic [8:0]        host_addr;
  logic              host_half;
  logic [31:0]       host_wdata;
  logic [1:0][31:0]  channel_rdata;
  logic [15:0]       map_rdata;
  logic [31:0]       ref_rdata;

  ahb_slave #(
    .LANES (LANES)
  ) u_ahb (
    .clk            (clk_core),
    .rst_n          (host_rst_n),
    .scan_en        (scan_en),
    .func_hold      (func_hold),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .run            (run),
    .shift_row      (shift_row),
    .shift_col      (shift_col),
    .gain           (gain),
    .gain_shift     (gain_shift),
    .commit         (commit),
    .commit_half    (commit_half),
    .frame_start    (frame_start),
    .seq_error      (seq_error),
    .stream_busy    (stream_busy),
    .bist_active    (bist_active),
    .bank_busy_next (bank_busy_next),
    .bank_go        (bank_go),
    .map_go         (map_go),
    .ref_go         (ref_go),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_half      (host_half),
    .host_wdata     (host_wdata),
    .channel_rdata  (channel_rdata),
    .map_rdata      (map_rdata),
    .ref_rdata      (ref_rdata)
  );

  // ==========================================================================
  // Centroid link, lookup and slopes
  // ==========================================================================
  logic        link_valid;
  logic [7:0]  link_index;
  logic [11:0] link_x;
  logic [11:0] link_y;
  logic [1:0]  skid_count_next;
  logic        resolve_drop;
  logic        pop;
  logic        map_men;
  logic        map_wen;
  logic [7:0]  map_addr;
  logic [15:0] map_din;
  logic        ref_men;
  logic        ref_wen;
  logic [7:0]  ref_addr;
  logic [31:0] ref_din;
  logic        lookup_valid;
  logic        lookup_in_grid;
  logic [11:0] lookup_x;
  logic [11:0] lookup_y;
  logic        lookup_close_before;
  logic        lookup_last_after;

  cen_input #(
    .LANES (LANES)
  ) u_cen (
    .clk             (clk_core),
    .rst_n           (west_rst_n),
    .func_hold       (func_hold),
    .run             (run),
    .cen_valid       (cen_valid),
    .cen_index       (cen_index),
    .cen_x           (cen_x),
    .cen_y           (cen_y),
    .cen_ready       (cen_ready),
    .skid_count_next (skid_count_next),
    .resolve_drop    (resolve_drop),
    .pop             (pop),
    .link_valid_q    (link_valid),
    .link_index_q    (link_index),
    .link_x_q        (link_x),
    .link_y_q        (link_y)
  );

  index_unit u_index (
    .clk                   (clk_core),
    .rst_n                 (west_rst_n),
    .scan_en               (scan_en),
    .func_hold             (func_hold),
    .link_valid            (link_valid),
    .link_index            (link_index),
    .link_x                (link_x),
    .link_y                (link_y),
    .shift_row             (shift_row),
    .shift_col             (shift_col),
    .skid_count_next       (skid_count_next),
    .frame_start           (frame_start),
    .seq_error             (seq_error),
    .host_map_go           (map_go),
    .host_ref_go           (ref_go),
    .host_write            (host_write),
    .host_index            (host_addr[7:0]),
    .host_wdata            (host_wdata),
    .map_men               (map_men),
    .map_wen               (map_wen),
    .map_addr              (map_addr),
    .map_din               (map_din),
    .ref_men               (ref_men),
    .ref_wen               (ref_wen),
    .ref_addr              (ref_addr),
    .ref_din               (ref_din),
    .lookup_valid_q        (lookup_valid),
    .lookup_in_grid_q      (lookup_in_grid),
    .lookup_x_q            (lookup_x),
    .lookup_y_q            (lookup_y),
    .lookup_close_before_q (lookup_close_before),
    .lookup_last_after_q   (lookup_last_after)
  );

  sram_256x16 u_map (
    .clk            (clk_core),
    .rst_n          (west_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .func_hold      (func_hold),
    .men            (map_men),
    .wen            (map_wen),
    .ren            (!map_wen),
    .addr           (map_addr),
    .din            (map_din),
    .bm             (16'hffff),
    .dout_q         (map_rdata),
    .bist_en        (bist_en),
    .bist_request   (bist_south),
    .bist_compare   (bist_south_compare),
    .bist_diag_mask (bist_diag_mask[12]),
    .fail           (bist_fail[12]),
    .fail_addr      (fail_addr[12])
  );

  sram_256x32 u_ref (
    .clk            (clk_core),
    .rst_n          (west_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .func_hold      (func_hold),
    .men            (ref_men),
    .wen            (ref_wen),
    .ren            (!ref_wen),
    .addr           (ref_addr),
    .din            (ref_din),
    .bm             (32'hffffffff),
    .dout_q         (ref_rdata),
    .bist_en        (bist_en),
    .bist_request   (bist_south),
    .bist_compare   (bist_south_compare),
    .bist_diag_mask (bist_diag_mask[13]),
    .fail           (bist_fail[13]),
    .fail_addr      (fail_addr[13])
  );

  logic        push;
  logic        push_steps;
  logic        push_close_before;
  logic        push_last_after;
  logic [6:0]  push_sub;
  logic [15:0] push_slope_x;
  logic [15:0] push_slope_y;

  slope_unit u_slope (
    .lookup_valid        (lookup_valid),
    .lookup_in_grid      (lookup_in_grid),
    .lookup_x            (lookup_x),
    .lookup_y            (lookup_y),
    .lookup_close_before (lookup_close_before),
    .lookup_last_after   (lookup_last_after),
    .map_word            (map_rdata),
    .ref_word            (ref_rdata),
    .push                (push),
    .push_steps          (push_steps),
    .push_close_before   (push_close_before),
    .push_last_after     (push_last_after),
    .push_sub            (push_sub),
    .push_slope_x        (push_slope_x),
    .push_slope_y        (push_slope_y),
    .resolve_drop        (resolve_drop)
  );

  // ==========================================================================
  // Slope queue and sequencer
  // ==========================================================================
  logic        head_valid;
  logic        head_steps;
  logic        head_close_before;
  logic        head_last_after;
  logic [6:0]  head_sub;
  logic [15:0] head_slope_x;
  logic [15:0] head_slope_y;
  logic        step_valid;
  logic        step_drain;
  logic [2:0]  step_group;
  logic [1:0]  step_k;
  logic        step_first;
  logic [15:0] step_slope;
  logic        drain_begin;
  logic        drain_empty;

  nyasa_aoc_pkg::read_broadcast_t [1:0] engine_request;

  slope_queue u_queue (
    .clk               (clk_core),
    .rst_n             (west_rst_n),
    .scan_en           (scan_en),
    .func_hold         (func_hold),
    .push              (push),
    .push_steps        (push_steps),
    .push_close_before (push_close_before),
    .push_last_after   (push_last_after),
    .push_sub          (push_sub),
    .push_slope_x      (push_slope_x),
    .push_slope_y      (push_slope_y),
    .pop               (pop),
    .head_valid        (head_valid),
    .head_steps        (head_steps),
    .head_close_before (head_close_before),
    .head_last_after   (head_last_after),
    .head_sub          (head_sub),
    .head_slope_x      (head_slope_x),
    .head_slope_y      (head_slope_y)
  );

  mac_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk               (clk_core),
    .rst_n             (west_rst_n),
    .func_hold         (func_hold),
    .head_valid        (head_valid),
    .head_steps        (head_steps),
    .head_close_before (head_close_before),
    .head_last_after   (head_last_after),
    .head_sub          (head_sub),
    .head_slope_x      (head_slope_x),
    .head_slope_y      (head_slope_y),
    .pop               (pop),
    .commit            (commit),
    .engine_request_q  (engine_request),
    .bank_busy_next_q  (bank_busy_next),
    .step_valid_q      (step_valid),
    .step_drain_q      (step_drain),
    .step_group_q      (step_group),
    .step_k_q          (step_k),
    .step_first_q      (step_first),
    .step_slope_q      (step_slope),
    .drain_begin       (drain_begin),
    .drain_empty       (drain_empty)
  );

  // ==========================================================================
  // Matrix banks
  // ==========================================================================
  logic [63:0]       bank_word [12];
  logic [11:0][31:0] bank_rdata;
  logic [11:0]       host_loaded;

  nyasa_aoc_pkg::host_request_t [1:0] host_request;
  nyasa_aoc_pkg::bist_request_t [1:0] bist_request;
  nyasa_aoc_pkg::bist_compare_t [1:0] bist_compare;

  // Channel A serves banks 0 to 5 and channel B banks 6 to 11. The stages of
  // a channel take the reset of its first bank.
  for (genvar channel = 0; channel < 2; channel++) begin : u_channel
    bank_channel u_stages (
      .clk            (clk_core),
      .rst_n          (bank_rst_n[6*channel]),
      .scan_en        (scan_en),
      .bank_go        (bank_go[6*channel +: 6]),
      .host_write     (host_write),
      .host_half      (host_half),
      .host_addr      (host_addr),
      .host_wdata     (host_wdata),
      .host_request_q (host_request[channel]),
      .bank_rdata     (bank_rdata[6*channel +: 6]),
      .host_loaded    (host_loaded[6*channel +: 6]),
      .rdata_q        (channel_rdata[channel]),
      .bist_request   (bist_issue),
      .bist_diag_addr (bist_diag_addr),
      .bist_request_q (bist_request[channel]),
      .bist_compare_q (bist_compare[channel])
    );
  end

  coef_bank #(
    .BANK  (0),
    .LANES (LANES)
  ) u_bank_0 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[0]),
    .engine_request (engine_request[0]),
    .engine_word    (bank_word[0]),
    .host_request   (host_request[0]),
    .host_rdata     (bank_rdata[0]),
    .host_loaded    (host_loaded[0]),
    .bist_request   (bist_request[0]),
    .bist_compare   (bist_compare[0]),
    .bist_diag_mask (bist_diag_mask[0]),
    .fail           (bist_fail[0]),
    .fail_addr      (fail_addr[0]),
    .*
  );

  coef_bank #(
    .BANK  (1),
    .LANES (LANES)
  ) u_bank_1 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[1]),
    .engine_request (engine_request[0]),
    .engine_word    (bank_word[1]),
    .host_request   (host_request[0]),
    .host_rdata     (bank_rdata[1]),
    .host_loaded    (host_loaded[1]),
    .bist_request   (bist_request[0]),
    .bist_compare   (bist_compare[0]),
    .bist_diag_mask (bist_diag_mask[1]),
    .fail           (bist_fail[1]),
    .fail_addr      (fail_addr[1]),
    .*
  );

  coef_bank #(
    .BANK  (2),
    .LANES (LANES)
  ) u_bank_2 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[2]),
    .engine_request (engine_request[0]),
    .engine_word    (bank_word[2]),
    .host_request   (host_request[0]),
    .host_rdata     (bank_rdata[2]),
    .host_loaded    (host_loaded[2]),
    .bist_request   (bist_request[0]),
    .bist_compare   (bist_compare[0]),
    .bist_diag_mask (bist_diag_mask[2]),
    .fail           (bist_fail[2]),
    .fail_addr      (fail_addr[2]),
    .*
  );

  coef_bank #(
    .BANK  (3),
    .LANES (LANES)
  ) u_bank_3 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[3]),
    .engine_request (engine_request[0]),
    .engine_word    (bank_word[3]),
    .host_request   (host_request[0]),
    .host_rdata     (bank_rdata[3]),
    .host_loaded    (host_loaded[3]),
    .bist_request   (bist_request[0]),
    .bist_compare   (bist_compare[0]),
    .bist_diag_mask (bist_diag_mask[3]),
    .fail           (bist_fail[3]),
    .fail_addr      (fail_addr[3]),
    .*
  );

  coef_bank #(
    .BANK  (4),
    .LANES (LANES)
  ) u_bank_4 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[4]),
    .engine_request (engine_request[0]),
    .engine_word    (bank_word[4]),
    .host_request   (host_request[0]),
    .host_rdata     (bank_rdata[4]),
    .host_loaded    (host_loaded[4]),
    .bist_request   (bist_request[0]),
    .bist_compare   (bist_compare[0]),
    .bist_diag_mask (bist_diag_mask[4]),
    .fail           (bist_fail[4]),
    .fail_addr      (fail_addr[4]),
    .*
  );

  coef_bank #(
    .BANK  (5),
    .LANES (LANES)
  ) u_bank_5 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[5]),
    .engine_request (engine_request[0]),
    .engine_word    (bank_word[5]),
    .host_request   (host_request[0]),
    .host_rdata     (bank_rdata[5]),
    .host_loaded    (host_loaded[5]),
    .bist_request   (bist_request[0]),
    .bist_compare   (bist_compare[0]),
    .bist_diag_mask (bist_diag_mask[5]),
    .fail           (bist_fail[5]),
    .fail_addr      (fail_addr[5]),
    .*
  );

  coef_bank #(
    .BANK  (6),
    .LANES (LANES)
  ) u_bank_6 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[6]),
    .engine_request (engine_request[1]),
    .engine_word    (bank_word[6]),
    .host_request   (host_request[1]),
    .host_rdata     (bank_rdata[6]),
    .host_loaded    (host_loaded[6]),
    .bist_request   (bist_request[1]),
    .bist_compare   (bist_compare[1]),
    .bist_diag_mask (bist_diag_mask[6]),
    .fail           (bist_fail[6]),
    .fail_addr      (fail_addr[6]),
    .*
  );

  coef_bank #(
    .BANK  (7),
    .LANES (LANES)
  ) u_bank_7 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[7]),
    .engine_request (engine_request[1]),
    .engine_word    (bank_word[7]),
    .host_request   (host_request[1]),
    .host_rdata     (bank_rdata[7]),
    .host_loaded    (host_loaded[7]),
    .bist_request   (bist_request[1]),
    .bist_compare   (bist_compare[1]),
    .bist_diag_mask (bist_diag_mask[7]),
    .fail           (bist_fail[7]),
    .fail_addr      (fail_addr[7]),
    .*
  );

  coef_bank #(
    .BANK  (8),
    .LANES (LANES)
  ) u_bank_8 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[8]),
    .engine_request (engine_request[1]),
    .engine_word    (bank_word[8]),
    .host_request   (host_request[1]),
    .host_rdata     (bank_rdata[8]),
    .host_loaded    (host_loaded[8]),
    .bist_request   (bist_request[1]),
    .bist_compare   (bist_compare[1]),
    .bist_diag_mask (bist_diag_mask[8]),
    .fail           (bist_fail[8]),
    .fail_addr      (fail_addr[8]),
    .*
  );

  coef_bank #(
    .BANK  (9),
    .LANES (LANES)
  ) u_bank_9 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[9]),
    .engine_request (engine_request[1]),
    .engine_word    (bank_word[9]),
    .host_request   (host_request[1]),
    .host_rdata     (bank_rdata[9]),
    .host_loaded    (host_loaded[9]),
    .bist_request   (bist_request[1]),
    .bist_compare   (bist_compare[1]),
    .bist_diag_mask (bist_diag_mask[9]),
    .fail           (bist_fail[9]),
    .fail_addr      (fail_addr[9]),
    .*
  );

  coef_bank #(
    .BANK  (10),
    .LANES (LANES)
  ) u_bank_10 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[10]),
    .engine_request (engine_request[1]),
    .engine_word    (bank_word[10]),
    .host_request   (host_request[1]),
    .host_rdata     (bank_rdata[10]),
    .host_loaded    (host_loaded[10]),
    .bist_request   (bist_request[1]),
    .bist_compare   (bist_compare[1]),
    .bist_diag_mask (bist_diag_mask[10]),
    .fail           (bist_fail[10]),
    .fail_addr      (fail_addr[10]),
    .*
  );

  coef_bank #(
    .BANK  (11),
    .LANES (LANES)
  ) u_bank_11 (
    .clk            (clk_core),
    .rst_n          (bank_rst_n[11]),
    .engine_request (engine_request[1]),
    .engine_word    (bank_word[11]),
    .host_request   (host_request[1]),
    .host_rdata     (bank_rdata[11]),
    .host_loaded    (host_loaded[11]),
    .bist_request   (bist_request[1]),
    .bist_compare   (bist_compare[1]),
    .bist_diag_mask (bist_diag_mask[11]),
    .fail           (bist_fail[11]),
    .fail_addr      (fail_addr[11]),
    .*
  );

  // ==========================================================================
  // MAC lanes and drain chain
  // ==========================================================================
  logic [39:0] drain_word  [LANES];
  logic        drain_first [LANES];

  // Hop register from the east end of channel A to the west end of channel B
  logic [39:0] hop_q;

  always_ff @(posedge clk_core or negedge lane_rst_n[LANES/2]) begin
    if (!lane_rst_n[LANES/2]) begin
      hop_q <= '0;
    end else begin
      hop_q <= drain_word[LANES/2-1];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic [39:0] drain_in;

    if (lane == 0) begin : g_head
      assign drain_in = 40'h0;
    end else if (lane == LANES / 2) begin : g_hop
      assign drain_in = hop_q;
    end else begin : g_link
      assign drain_in = drain_word[lane-1];
    end

    mac_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_mac (
      .clk           (clk_core),
      .rst_n         (lane_rst_n[lane]),
      .scan_en       (scan_en),
      .func_hold     (func_hold),
      .step_valid    (step_valid),
      .step_drain    (step_drain),
      .step_group    (step_group),
      .step_k        (step_k),
      .step_first    (step_first),
      .step_slope    (step_slope),
      .coef_low      (bank_word[(QUADS * lane) / 2]),
      .coef_high     (bank_word[(QUADS * lane + QUADS - 1) / 2]),
      .drain_in      (drain_in),
      .drain_q       (drain_word[lane]),
      .drain_first_q (drain_first[lane])
    );
  end

  // ==========================================================================
  // Output unit, command memory and mirror stream
  // ==========================================================================
  logic        cmd_men;
  logic [7:0]  cmd_addr;
  logic [15:0] cmd_din;
  logic        lsync_event;
  logic        done_event;
  logic        grant_valid;
  logic        grant_ready;
  logic        grant_half;
  logic        req_valid;
  logic        req_ready;
  logic        done_valid;
  logic        done_ready;
  logic        pix_grant_valid;
  logic        pix_grant_half;
  logic        lsync_data;
  logic        done_data;
  logic        b_men;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [15:0] b_dout;
  logic [15:0] cmd_dout;

  output_unit #(
    .LANES (LANES)
  ) u_output (
    .clk              (clk_core),
    .rst_n            (output_rst_n),
    .func_hold        (func_hold),
    .drain_begin      (drain_begin),
    .drain_empty      (drain_empty),
    .gain             (gain),
    .gain_shift       (gain_shift),
    .chain_word       (drain_word[LANES-1]),
    .chain_start      (drain_first[LANES-1]),
    .cmd_men          (cmd_men),
    .cmd_addr         (cmd_addr),
    .cmd_din          (cmd_din),
    .commit           (commit),
    .commit_half      (commit_half),
    .lsync_event      (lsync_event),
    .done_event       (done_event),
    .pix_in_reset     (pix_in_reset),
    .stream_busy      (stream_busy),
    .stream_busy_half (b_addr[7]),
    .grant_ready      (grant_ready),
    .grant_valid      (grant_valid),
    .grant_half       (grant_half),
    .stream_idle      (stream_idle)
  );

  sram_2p_256x16 u_cmd (
    .clk            (clk_core),
    .rst_n          (output_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .func_hold      (func_hold),
    .men            (cmd_men),
    .wen            (1'b1),
    .ren            (1'b0),
    .addr           (cmd_addr),
    .din            (cmd_din),
    .bm             (16'hffff),
    .dout_q         (cmd_dout),
    .b_clk          (pix_clk_core),
    .b_men          (b_men),
    .b_ren          (b_ren),
    .b_addr         (b_addr),
    .b_dout         (b_dout),
    .bist_en        (bist_en),
    .bist_pass_b    (bist_pass_b),
    .bist_request   (bist_south),
    .bist_compare   (bist_south_compare),
    .bist_diag_mask (bist_diag_mask[14]),
    .fail           (bist_fail[14]),
    .fail_addr      (fail_addr[14])
  );

  cdc_handshake #(
    .WIDTH (1)
  ) u_lsync_cdc (
    .src_clk   (pix_clk_core),
    .src_rst_n (pix_rst_core_n),
    .src_valid (req_valid),
    .src_ready (req_ready),
    .src_data  (1'b0),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_valid (lsync_event),
    .dst_data  (lsync_data)
  );

  cdc_handshake #(
    .WIDTH (1)
  ) u_grant_cdc (
    .src_clk   (clk_core),
    .src_rst_n (rst_core_n),
    .src_valid (grant_valid),
    .src_ready (grant_ready),
    .src_data  (grant_half),
    .dst_clk   (pix_clk_core),
    .dst_rst_n (pix_rst_core_n),
    .dst_valid (pix_grant_valid),
    .dst_data  (pix_grant_half)
  );

  cdc_handshake #(
    .WIDTH (1)
  ) u_done_cdc (
    .src_clk   (pix_clk_core),
    .src_rst_n (pix_rst_core_n),
    .src_valid (done_valid),
    .src_ready (done_ready),
    .src_data  (1'b0),
    .dst_clk   (clk_core),
    .dst_rst_n (rst_core_n),
    .dst_valid (done_event),
    .dst_data  (done_data)
  );

  sync_bit u_stream_busy_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (stream_busy_pix),
    .q     (stream_busy)
  );

  pix_streamer u_streamer (
    .pix_clk     (pix_clk_core),
    .rst_n       (pix_rst_core_n),
    .line_sync   (line_sync),
    .req_ready   (req_ready),
    .grant_valid (pix_grant_valid),
    .grant_half  (pix_grant_half),
    .done_ready  (done_ready),
    .b_dout      (b_dout),
    .req_valid   (req_valid),
    .done_valid  (done_valid),
    .b_men       (b_men),
    .b_ren       (b_ren),
    .b_addr      (b_addr),
    .mir_data    (mir_data),
    .mir_valid   (mir_valid),
    .busy        (stream_busy_pix)
  );

endmodule
