diff -ruN a/model/nyasa_aoc_model_pkg.sv b/model/nyasa_aoc_model_pkg.sv
--- a/model/nyasa_aoc_model_pkg.sv
+++ b/model/nyasa_aoc_model_pkg.sv
@@ -39,8 +39,9 @@
   localparam int PIX_RELEASE_EDGES = 2;
   localparam int TCK_RELEASE_EDGES = 2;
 
-  // March C- over 512 addresses, then port B of the command memory
-  localparam int BIST_OPERATIONS   = 10 * 512 + 256;
+  // March C- over 512 addresses twice, the second pass also reading the
+  // command memory through port B, one restart cycle, then port B alone
+  localparam int BIST_OPERATIONS   = 20 * 512 + 256 + 1;
   localparam int BIST_CYCLE_LIMIT  = 50000;
 
   function automatic int bank_of(int actuator);
diff -ruN a/rtl/coef_bank.sv b/rtl/coef_bank.sv
--- a/rtl/coef_bank.sv
+++ b/rtl/coef_bank.sv
@@ -9,6 +9,7 @@
   input  logic                            clk,
   input  logic                            rst_n,
   input  logic                            scan_en,
+  input  logic                            test_mode,
   input  logic                            func_hold,
   input  nyasa_aoc_pkg::read_broadcast_t  engine_request,
   output logic [63:0]                     engine_word,
@@ -80,6 +81,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .scan_en        (scan_en),
+    .test_mode      (test_mode),
     .func_hold      (func_hold),
     .men            (port_men),
     .wen            (port_wen),
diff -ruN a/rtl/mbist_ctrl.sv b/rtl/mbist_ctrl.sv
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -15,6 +15,7 @@
   output logic                          done,
   output logic                          pass,
   output logic                          bist_en,
+  output logic                          pass_b,
   output nyasa_aoc_pkg::bist_request_t  bist_request,
   output logic [8:0]                    bist_diag_addr,
   output logic [14:0]                   bist_diag_mask
@@ -59,6 +60,8 @@
   logic        pass_q;
   logic        clear_q;
   logic        bist_en_q;
+  logic        pass_b_q;
+  logic        restart;
   logic [8:0]  diag_addr_q;
   logic [14:0] diag_mask_q;
 
@@ -90,6 +93,11 @@
     end
   end
 
+  // The first cycle of the port B element in the first pass restarts the
+  // March for the port B pass, in which the command memory's reads also go
+  // through port B. That cycle's port B read of address 0 is compared too.
+  assign restart = bist_en_q && (element_q == B_UP_R0) && !pass_b_q;
+
   assign op_write  = (element_q == UP_W0) || (paired && second_q);
   assign op_read_a = (paired && !second_q) || (element_q == UP_R0);
   assign op_read_b = (element_q == B_UP_R0);
@@ -214,6 +222,25 @@
           state_q <= IDLE;
         end
       endcase
+
+      if (restart) begin
+        element_q <= UP_W0;
+        addr_q    <= '0;
+      end
+    end
+  end
+
+  // ===========================================================================
+  // Port B pass
+  // ===========================================================================
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      pass_b_q <= 1'b0;
+    end else if (clear_q) begin
+      pass_b_q <= 1'b0;
+    end else if (restart) begin
+      pass_b_q <= 1'b1;
     end
   end
 
@@ -262,6 +289,7 @@
   assign done                    = done_q;
   assign pass                    = pass_q;
   assign bist_en                 = bist_en_q;
+  assign pass_b                  = pass_b_q;
   assign bist_request.men        = men_q;
   assign bist_request.wen        = wen_q;
   assign bist_request.ren        = ren_q;
diff -ruN a/rtl/nyasa_aoc.sv b/rtl/nyasa_aoc.sv
--- a/rtl/nyasa_aoc.sv
+++ b/rtl/nyasa_aoc.sv
@@ -174,6 +174,7 @@
   logic         bist_done;
   logic         bist_pass;
   logic         bist_en;
+  logic         bist_pass_b;
   logic [8:0]   bist_diag_addr;
   logic [14:0]  bist_diag_mask;
   logic [14:0]  bist_fail;
@@ -210,6 +211,7 @@
     .done           (bist_done),
     .pass           (bist_pass),
     .bist_en        (bist_en),
+    .pass_b         (bist_pass_b),
     .bist_request   (bist_issue),
     .bist_diag_addr (bist_diag_addr),
     .bist_diag_mask (bist_diag_mask)
@@ -430,6 +432,7 @@
   sram_256x16 u_map (
     .clk            (clk_core),
     .rst_n          (west_rst_n),
+    .test_mode      (test_mode),
     .func_hold      (func_hold),
     .men            (map_men),
     .wen            (map_wen),
@@ -449,6 +452,7 @@
   sram_256x32 u_ref (
     .clk            (clk_core),
     .rst_n          (west_rst_n),
+    .test_mode      (test_mode),
     .func_hold      (func_hold),
     .men            (ref_men),
     .wen            (ref_wen),
@@ -928,6 +932,7 @@
     .clk            (clk_core),
     .rst_n          (output_rst_n),
     .scan_en        (scan_en),
+    .test_mode      (test_mode),
     .func_hold      (func_hold),
     .men            (cmd_men),
     .wen            (1'b1),
@@ -942,6 +947,7 @@
     .b_addr         (b_addr),
     .b_dout         (b_dout),
     .bist_en        (bist_en),
+    .bist_pass_b    (bist_pass_b),
     .bist_request   (bist_south),
     .bist_compare   (bist_south_compare),
     .bist_diag_mask (bist_diag_mask[14]),
diff -ruN a/rtl/sram_256x16.sv b/rtl/sram_256x16.sv
--- a/rtl/sram_256x16.sv
+++ b/rtl/sram_256x16.sv
@@ -5,6 +5,7 @@
 module sram_256x16 (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          test_mode,
   input  logic                          func_hold,
   input  logic                          men,
   input  logic                          wen,
@@ -42,12 +43,20 @@
   // ==========================================================================
   logic [15:0] macro_dout;
   logic        bist_men_in_depth;
-
+  logic        macro_a_men;
+  logic        macro_bist_men;
+  logic        macro_bist_en;
+
+  // Scan loads every enable at random, so test mode holds them low and
+  // BIST_EN at 0
+  assign macro_a_men       = macro_men && !test_mode;
   assign bist_men_in_depth = bist_request.men && !bist_request.addr[8];
+  assign macro_bist_men    = bist_men_in_depth && !test_mode;
+  assign macro_bist_en     = bist_en && !test_mode;
 
   RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (macro_men),
+    .A_MEN       (macro_a_men),
     .A_WEN       (wen),
     .A_REN       (ren),
     .A_ADDR      (addr),
@@ -56,8 +65,8 @@
     .A_DOUT      (macro_dout),
     .A_BM        (bm),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men_in_depth),
+    .A_BIST_EN   (macro_bist_en),
+    .A_BIST_MEN  (macro_bist_men),
     .A_BIST_WEN  (bist_request.wen),
     .A_BIST_REN  (bist_request.ren),
     .A_BIST_ADDR (bist_request.addr[7:0]),
@@ -101,8 +110,8 @@
   bist_enable_check u_enable_check (
     .clk     (clk),
     .rst_n   (rst_n),
-    .bist_en (bist_en),
-    .enable  (macro_men || bist_men_in_depth)
+    .bist_en (macro_bist_en),
+    .enable  (macro_a_men || macro_bist_men)
   );
 
 endmodule
diff -ruN a/rtl/sram_256x32.sv b/rtl/sram_256x32.sv
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -5,6 +5,7 @@
 module sram_256x32 (
   input  logic                          clk,
   input  logic                          rst_n,
+  input  logic                          test_mode,
   input  logic                          func_hold,
   input  logic                          men,
   input  logic                          wen,
@@ -42,12 +43,20 @@
   // ==========================================================================
   logic [31:0] macro_dout;
   logic        bist_men_in_depth;
-
+  logic        macro_a_men;
+  logic        macro_bist_men;
+  logic        macro_bist_en;
+
+  // Scan loads every enable at random, so test mode holds them low and
+  // BIST_EN at 0
+  assign macro_a_men       = macro_men && !test_mode;
   assign bist_men_in_depth = bist_request.men && !bist_request.addr[8];
+  assign macro_bist_men    = bist_men_in_depth && !test_mode;
+  assign macro_bist_en     = bist_en && !test_mode;
 
   RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (macro_men),
+    .A_MEN       (macro_a_men),
     .A_WEN       (wen),
     .A_REN       (ren),
     .A_ADDR      (addr),
@@ -56,8 +65,8 @@
     .A_DOUT      (macro_dout),
     .A_BM        (bm),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men_in_depth),
+    .A_BIST_EN   (macro_bist_en),
+    .A_BIST_MEN  (macro_bist_men),
     .A_BIST_WEN  (bist_request.wen),
     .A_BIST_REN  (bist_request.ren),
     .A_BIST_ADDR (bist_request.addr[7:0]),
@@ -101,8 +110,8 @@
   bist_enable_check u_enable_check (
     .clk     (clk),
     .rst_n   (rst_n),
-    .bist_en (bist_en),
-    .enable  (macro_men || bist_men_in_depth)
+    .bist_en (macro_bist_en),
+    .enable  (macro_a_men || macro_bist_men)
   );
 
 endmodule
diff -ruN a/rtl/sram_2p_256x16.sv b/rtl/sram_2p_256x16.sv
--- a/rtl/sram_2p_256x16.sv
+++ b/rtl/sram_2p_256x16.sv
@@ -6,6 +6,7 @@
   input  logic                          clk,
   input  logic                          rst_n,
   input  logic                          scan_en,
+  input  logic                          test_mode,
   input  logic                          func_hold,
   input  logic                          men,
   input  logic                          wen,
@@ -20,6 +21,7 @@
   input  logic [7:0]                    b_addr,
   output logic [15:0]                   b_dout,
   input  logic                          bist_en,
+  input  logic                          bist_pass_b,
   input  nyasa_aoc_pkg::bist_request_t  bist_request,
   input  nyasa_aoc_pkg::bist_compare_t  bist_compare,
   input  logic                          bist_diag_mask,
@@ -49,13 +51,34 @@
   logic [15:0] macro_dout;
   logic        bist_men_in_depth;
   logic        bist_b_men_in_depth;
+  logic        bist_b_read;
+  logic        bist_a_access;
+  logic        macro_a_men;
+  logic        macro_b_men;
+  logic        macro_bist_men;
+  logic        macro_bist_b_men;
+  logic        macro_bist_en;
 
   assign bist_men_in_depth   = bist_request.men && !bist_request.addr[8];
   assign bist_b_men_in_depth = bist_request.b_ren && !bist_request.addr[8];
 
+  // In the port B pass every BIST read goes to port B, and port A only
+  // writes, so that no cycle opens one word through both ports
+  assign bist_b_read   = bist_b_men_in_depth
+                      || (bist_pass_b && bist_men_in_depth && bist_request.ren);
+  assign bist_a_access = bist_men_in_depth && !(bist_pass_b && bist_request.ren);
+
+  // Scan loads every enable at random, so test mode holds them low and
+  // BIST_EN at 0
+  assign macro_a_men      = macro_men && !test_mode;
+  assign macro_b_men      = b_men && !test_mode;
+  assign macro_bist_men   = bist_a_access && !test_mode;
+  assign macro_bist_b_men = bist_b_read && !test_mode;
+  assign macro_bist_en    = bist_en && !test_mode;
+
   RM_IHPSG13_2P_256x16_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (macro_men),
+    .A_MEN       (macro_a_men),
     .A_WEN       (wen),
     .A_REN       (ren),
     .A_ADDR      (addr),
@@ -64,15 +87,15 @@
     .A_DOUT      (macro_dout),
     .A_BM        (bm),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_men_in_depth),
+    .A_BIST_EN   (macro_bist_en),
+    .A_BIST_MEN  (macro_bist_men),
     .A_BIST_WEN  (bist_request.wen),
     .A_BIST_REN  (bist_request.ren),
     .A_BIST_ADDR (bist_request.addr[7:0]),
     .A_BIST_DIN  ({16{bist_request.wdata}}),
     .A_BIST_BM   ({16{1'b1}}),
     .B_CLK       (b_clk),
-    .B_MEN       (b_men),
+    .B_MEN       (macro_b_men),
     .B_WEN       (1'b0),
     .B_REN       (b_ren),
     .B_ADDR      (b_addr),
@@ -81,10 +104,10 @@
     .B_DOUT      (b_dout),
     .B_BM        (16'h0000),
     .B_BIST_CLK  (clk),
-    .B_BIST_EN   (bist_en),
-    .B_BIST_MEN  (bist_b_men_in_depth),
+    .B_BIST_EN   (macro_bist_en),
+    .B_BIST_MEN  (macro_bist_b_men),
     .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (bist_b_men_in_depth),
+    .B_BIST_REN  (macro_bist_b_men),
     .B_BIST_ADDR (bist_request.addr[7:0]),
     .B_BIST_DIN  (16'h0000),
     .B_BIST_BM   (16'h0000)
@@ -105,7 +128,7 @@
       bist_b_read_q <= 1'b0;
     end else begin
       dout_q        <= macro_dout;
-      bist_b_read_q <= bist_b_men_in_depth;
+      bist_b_read_q <= bist_b_read;
     end
   end
 
@@ -127,13 +150,22 @@
   // ==========================================================================
   // BIST collar
   // ==========================================================================
+  // The group's compare marks only element 7 as a port B read, and the port B
+  // pass is marked here
+  nyasa_aoc_pkg::bist_compare_t collar_compare;
+
+  always_comb begin
+    collar_compare        = bist_compare;
+    collar_compare.port_b = bist_compare.port_b || bist_pass_b;
+  end
+
   bist_collar #(
     .WIDTH (16)
   ) u_collar (
     .clk       (clk),
     .rst_n     (rst_n),
     .clear     (bist_request.clear),
-    .compare   (bist_compare),
+    .compare   (collar_compare),
     .diag_mask (bist_diag_mask),
     .data_a    (dout_q),
     .data_b    (b_dout_q),
@@ -147,8 +179,8 @@
   bist_enable_check u_enable_check (
     .clk     (clk),
     .rst_n   (rst_n),
-    .bist_en (bist_en),
-    .enable  (macro_men || b_men || bist_men_in_depth || bist_b_men_in_depth)
+    .bist_en (macro_bist_en),
+    .enable  (macro_a_men || macro_b_men || macro_bist_men || macro_bist_b_men)
   );
 
 endmodule
diff -ruN a/rtl/sram_512x64.sv b/rtl/sram_512x64.sv
--- a/rtl/sram_512x64.sv
+++ b/rtl/sram_512x64.sv
@@ -6,6 +6,7 @@
   input  logic                          clk,
   input  logic                          rst_n,
   input  logic                          scan_en,
+  input  logic                          test_mode,
   input  logic                          func_hold,
   input  logic                          men,
   input  logic                          wen,
@@ -49,12 +50,20 @@
   // ==========================================================================
   logic [63:0] macro_dout;
   logic        bist_read;
-
-  assign bist_read = bist_request.men && bist_request.ren;
+  logic        macro_a_men;
+  logic        macro_bist_men;
+  logic        macro_bist_en;
+
+  // Scan loads every enable at random, so test mode holds them low and
+  // BIST_EN at 0
+  assign bist_read      = bist_request.men && bist_request.ren;
+  assign macro_a_men    = macro_men && !test_mode;
+  assign macro_bist_men = bist_request.men && !test_mode;
+  assign macro_bist_en  = bist_en && !test_mode;
 
   RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
     .A_CLK       (clk),
-    .A_MEN       (macro_men),
+    .A_MEN       (macro_a_men),
     .A_WEN       (wen),
     .A_REN       (ren),
     .A_ADDR      (addr),
@@ -63,8 +72,8 @@
     .A_DOUT      (macro_dout),
     .A_BM        (bm),
     .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_request.men),
+    .A_BIST_EN   (macro_bist_en),
+    .A_BIST_MEN  (macro_bist_men),
     .A_BIST_WEN  (bist_request.wen),
     .A_BIST_REN  (bist_request.ren),
     .A_BIST_ADDR (bist_request.addr),
@@ -154,8 +163,8 @@
   bist_enable_check u_enable_check (
     .clk     (clk),
     .rst_n   (rst_n),
-    .bist_en (bist_en),
-    .enable  (macro_men || bist_request.men)
+    .bist_en (macro_bist_en),
+    .enable  (macro_a_men || macro_bist_men)
   );
 
 endmodule
