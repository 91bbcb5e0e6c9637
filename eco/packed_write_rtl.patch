--- a/rtl/rf_column.v
+++ b/rtl/rf_column.v
@@ -13,6 +13,7 @@
     input  wire [3:0]   write_bank,
     input  wire [6:0]   write_row,
     input  wire [1:0]   write_lanes,
+    input  wire [1:0]   write_half,
     input  wire [63:0]  write_data,
     input  wire [2:0]   scalar_valid,
     input  wire         scalar_collector,
@@ -40,6 +41,7 @@
         .stage1_bank        (write_bank),
         .stage1_row         (write_row),
         .stage1_lanes       (write_lanes),
+        .stage1_half        (write_half),
         .stage1_data        (write_data),
         .stage2_valid       (stage2_valid),
         .stage2_bank        (stage2_bank),
--- a/rtl/rf_column_write.v
+++ b/rtl/rf_column_write.v
@@ -6,6 +6,7 @@
     input  wire [3:0]  stage1_bank,
     input  wire [6:0]  stage1_row,
     input  wire [1:0]  stage1_lanes,
+    input  wire [1:0]  stage1_half,
     input  wire [63:0] stage1_data,
     output reg         stage2_valid,
     output reg  [3:0]  stage2_bank,
@@ -19,6 +20,8 @@
 
     // one enable per 16-bit half lane: {lane 1 high, lane 1 low, lane 0 high, lane 0 low}
     reg  [3:0] stage2_halves;
+    wire       low_half = stage1_half != 2'b10;
+    wire       high_half = stage1_half != 2'b01;
     wire       stage2_clk;
     wire       stage3_clk;
 
@@ -45,10 +48,10 @@
         stage2_bank <= stage1_bank;
         stage2_row <= stage1_row;
         stage2_data <= stage1_data;
-        stage2_halves[0] <= stage1_lanes[0];
-        stage2_halves[1] <= stage1_lanes[0];
-        stage2_halves[2] <= stage1_lanes[1];
-        stage2_halves[3] <= stage1_lanes[1];
+        stage2_halves[0] <= stage1_lanes[0] & low_half;
+        stage2_halves[1] <= stage1_lanes[0] & high_half;
+        stage2_halves[2] <= stage1_lanes[1] & low_half;
+        stage2_halves[3] <= stage1_lanes[1] & high_half;
     end
 
     always @(posedge stage3_clk) begin
--- a/rtl/rf_write_stage.v
+++ b/rtl/rf_write_stage.v
@@ -8,10 +8,12 @@
     input  wire [7:0]   wb_mask,
     input  wire [2:0]   wb_wave,
     input  wire [5:0]   wb_reg,
+    input  wire [1:0]   wb_half,
     output reg          write_valid,
     output reg  [3:0]   write_bank,
     output reg  [6:0]   write_row,
     output reg  [7:0]   write_mask,
+    output reg  [1:0]   write_half,
     output reg  [255:0] write_data
 );
 
@@ -33,6 +35,7 @@
         write_bank <= 4'b0001 << bank_index;
         write_row <= {wb_wave, wb_reg[5:2]};
         write_mask <= wb_mask;
+        write_half <= wb_half;
         write_data <= wb_data;
     end
 
--- a/rtl/tarweed_rf.v
+++ b/rtl/tarweed_rf.v
@@ -10,7 +10,7 @@
     input  wire         ring_clk,
     input  wire         ring_rst_n,
     input  wire         issue_valid,
-    // reserved issue bits 31:28 and 63:59 and wb_half have no function in this revision
+    // reserved issue bits 31:28 and 63:59 have no function
     /* verilator lint_off UNUSEDSIGNAL */
     input  wire [95:0]  issue_data,
     output wire         issue_ready,
@@ -274,6 +274,7 @@
     wire [3:0]   write_bank;
     wire [6:0]   write_row;
     wire [7:0]   write_mask;
+    wire [1:0]   write_half;
     wire [255:0] write_data;
 
     rf_write_stage u_write (
@@ -285,10 +286,12 @@
         .wb_mask     (wb_mask),
         .wb_wave     (wb_wave),
         .wb_reg      (wb_reg),
+        .wb_half     (wb_half),
         .write_valid (write_valid),
         .write_bank  (write_bank),
         .write_row   (write_row),
         .write_mask  (write_mask),
+        .write_half  (write_half),
         .write_data  (write_data)
     );
 
@@ -322,6 +325,7 @@
         .write_bank         (write_bank),
         .write_row          (write_row),
         .write_lanes        (write_mask[1:0]),
+        .write_half         (write_half),
         .write_data         (write_data[63:0]),
         .scalar_valid       (broadcast_valid),
         .scalar_collector   (broadcast_collector),
@@ -344,6 +348,7 @@
         .write_bank         (write_bank),
         .write_row          (write_row),
         .write_lanes        (write_mask[3:2]),
+        .write_half         (write_half),
         .write_data         (write_data[127:64]),
         .scalar_valid       (broadcast_valid),
         .scalar_collector   (broadcast_collector),
@@ -366,6 +371,7 @@
         .write_bank         (write_bank),
         .write_row          (write_row),
         .write_lanes        (write_mask[5:4]),
+        .write_half         (write_half),
         .write_data         (write_data[191:128]),
         .scalar_valid       (broadcast_valid),
         .scalar_collector   (broadcast_collector),
@@ -388,6 +394,7 @@
         .write_bank         (write_bank),
         .write_row          (write_row),
         .write_lanes        (write_mask[7:6]),
+        .write_half         (write_half),
         .write_data         (write_data[255:192]),
         .scalar_valid       (broadcast_valid),
         .scalar_collector   (broadcast_collector),
