// =============================================================================
// index_unit.sv : frame tracking, pupil shift and map lookup
// =============================================================================

module index_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        func_hold,
  input  logic        link_valid,
  input  logic [7:0]  link_index,
  input  logic [11:0] link_x,
  input  logic [11:0] link_y,
  input  logic [4:0]  shift_row,
  input  logic [4:0]  shift_col,
  output logic [1:0]  skid_count_next,
  output logic        frame_start,
  output logic        seq_error,
  input  logic        host_map_go,
  input  logic        host_ref_go,
  input  logic        host_write,
  input  logic [7:0]  host_index,
  input  logic [31:0] host_wdata,
  output logic        map_men,
  output logic        map_wen,
  output logic [7:0]  map_addr,
  output logic [15:0] map_din,
  output logic        ref_men,
  output logic        ref_wen,
  output logic [7:0]  ref_addr,
  output logic [31:0] ref_din,
  output logic        lookup_valid_q,
  output logic        lookup_in_grid_q,
  output logic [11:0] lookup_x_q,
  output logic [11:0] lookup_y_q,
  output logic        lookup_close_before_q,
  output logic        lookup_last_after_q
);

  // ==========================================================================
  // Frame tracking
  // ==========================================================================
  logic       frame_open_q;
  logic [7:0] prev_index_q;
  logic [4:0] frame_row_q;
  logic [4:0] frame_col_q;
  logic       out_of_order;
  logic       first;
  logic       last;

  assign out_of_order = frame_open_q && link_index <= prev_index_q;
  assign first        = !frame_open_q || out_of_order;
  assign last         = link_index == 8'd255;
  assign frame_start  = link_valid && first;
  assign seq_error    = link_valid && out_of_order;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open_q <= 1'b0;
      prev_index_q <= '0;
      frame_row_q  <= '0;
      frame_col_q  <= '0;
    end else if (func_hold) begin
      frame_open_q <= 1'b0;
      prev_index_q <= '0;
    end else if (link_valid) begin
      frame_open_q <= !last;
      prev_index_q <= link_index;
      if (first) begin
        frame_row_q <= shift_row;
        frame_col_q <= shift_col;
      end
    end
  end

  // ==========================================================================
  // Pupil shift and grid bounds
  // ==========================================================================
  logic [4:0] use_row;
  logic [4:0] use_col;
  logic [5:0] shifted_row;
  logic [5:0] shifted_col;

  assign use_row     = first ? shift_row : frame_row_q;
  assign use_col     = first ? shift_col : frame_col_q;
  assign shifted_row = {2'b00, link_index[7:4]} + {use_row[4], use_row};
  assign shifted_col = {2'b00, link_index[3:0]} + {use_col[4], use_col};

  typedef struct packed {
    logic        in_grid;
    logic [7:0]  map_index;
    logic [7:0]  raw_index;
    logic [11:0] x;
    logic [11:0] y;
    logic        close_before;
    logic        last_after;
  } lookup_t;

  lookup_t link_lookup;

  assign link_lookup.in_grid      = shifted_row[5:4] == 2'b00 && shifted_col[5:4] == 2'b00;
  assign link_lookup.map_index    = {shifted_row[3:0], shifted_col[3:0]};
  assign link_lookup.raw_index    = link_index;
  assign link_lookup.x            = link_x;
  assign link_lookup.y            = link_y;
  assign link_lookup.close_before = out_of_order;
  assign link_lookup.last_after   = last;

  // ==========================================================================
  // Skid queue in front of the read stage
  // ==========================================================================
  // The read stage holds while the host takes the map or the references.
  // The link register never holds, so two entries catch what arrives then.
  lookup_t    skid_q [2];
  logic [1:0] skid_count_q;
  logic       read_free;
  logic       skid_push;
  logic       skid_pop;
  lookup_t    read_source;
  logic       read_load;

  assign read_source = (skid_count_q != 2'd0) ? skid_q[0] : link_lookup;
  assign read_load   = read_free && (skid_count_q != 2'd0 || link_valid);
  assign skid_pop    = read_free && skid_count_q != 2'd0;
  assign skid_push   = link_valid && !(read_free && skid_count_q == 2'd0);

  always_comb begin
    skid_count_next = skid_count_q;
    if (func_hold) begin
      skid_count_next = 2'd0;
    end else if (skid_push && !skid_pop) begin
      skid_count_next = skid_count_q + 2'd1;
    end else if (skid_pop && !skid_push) begin
      skid_count_next = skid_count_q - 2'd1;
    end
  end

  // The skid entries change only on a push or a pop, which come only while
  // the host holds the read stage. The gate also opens in reset, so that the
  // reset values are loaded even where a simulator sees no falling edge on
  // rst_n.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_push || skid_pop || !rst_n),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count_q <= '0;
    end else begin
      skid_count_q <= skid_count_next;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_q[0] <= '0;
      skid_q[1] <= '0;
    end else begin
      if (skid_pop) begin
        skid_q[0] <= (skid_push && skid_count_q == 2'd1) ? link_lookup : skid_q[1];
        if (skid_push) begin
          skid_q[1] <= link_lookup;
        end
      end else if (skid_push) begin
        if (skid_count_q == 2'd0) begin
          skid_q[0] <= link_lookup;
        end else begin
          skid_q[1] <= link_lookup;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_push && !skid_pop && skid_count_q == 2'd2));
    end
  end

  // ==========================================================================
  // Read stage: map at the shifted index, reference at the raw index
  // ==========================================================================
  logic    read_valid_q;
  lookup_t read_q;
  logic    host_takes;
  logic    read_issue;

  assign host_takes = host_map_go || host_ref_go;
  assign read_issue = read_valid_q && read_q.in_grid && !host_takes;
  assign read_free  = !read_valid_q || !(read_q.in_grid && host_takes);

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((read_free && read_load && !func_hold) || !rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else if (func_hold) begin
      read_valid_q <= 1'b0;
    end else if (read_free) begin
      read_valid_q <= read_load;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= '0;
    end else begin
      read_q <= read_source;
    end
  end

  assign map_men  = host_map_go || read_issue;
  assign map_wen  = host_map_go && host_write;
  assign map_addr = host_map_go ? host_index : read_q.map_index;
  assign map_din  = host_wdata[15:0];
  assign ref_men  = host_ref_go || read_issue;
  assign ref_wen  = host_ref_go && host_write;
  assign ref_addr = host_ref_go ? host_index : read_q.raw_index;
  assign ref_din  = host_wdata;

  // ==========================================================================
  // Data stages, aligned with the macro captures
  // ==========================================================================
  // The capture registers hold the word of the read issued two cycles
  // earlier, and the stage valid bits are the tags that match them.
  logic    wait_valid_q;
  lookup_t wait_q;
  lookup_t lookup_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid_q   <= 1'b0;
      wait_q         <= '0;
      lookup_valid_q <= 1'b0;
      lookup_q       <= '0;
    end else begin
      wait_valid_q   <= read_valid_q && read_free && !func_hold;
      wait_q         <= read_q;
      lookup_valid_q <= wait_valid_q && !func_hold;
      lookup_q       <= wait_q;
    end
  end

  assign lookup_in_grid_q      = lookup_q.in_grid;
  assign lookup_x_q            = lookup_q.x;
  assign lookup_y_q            = lookup_q.y;
  assign lookup_close_before_q = lookup_q.close_before;
  assign lookup_last_after_q   = lookup_q.last_after;

endmodule
