--- a/rtl/reg_file.v
+++ b/rtl/reg_file.v
@@ -26,6 +26,8 @@
     input  wire        link_kept,
     input  wire        seed_accepted,
     input  wire        slice_done,
+    input  wire        slice_start,
+    input  wire        start_fit,
 
     output reg         bin_read_request,
     output reg  [7:0]  bin_read_addr,
@@ -48,7 +50,7 @@
     localparam [7:0] ADDR_SEED_COUNT  = 8'h0C;
     localparam [7:0] ADDR_SLICE_COUNT = 8'h0D;
 
-    localparam [31:0] ID_VALUE = 32'h5EED0100;
+    localparam [31:0] ID_VALUE = 32'h5EED0101;
 
     // ------------------------------------------------------------------
     //  Configuration writes
@@ -185,10 +187,41 @@
     wire [31:0] slice_count = {g_counter[5].high, g_counter[5].low};
 
     // ------------------------------------------------------------------
+    //  Drop flag
+    // ------------------------------------------------------------------
+
+    // The next slice loads while this one fits, so the flag moves with its
+    // slice: marked while loading, copied when the fit starts and shown
+    // when the slice is counted.
+    reg drop_loading;
+    reg drop_fitting;
+    reg drop_shown;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            drop_loading <= 1'b0;
+            drop_fitting <= 1'b0;
+            drop_shown   <= 1'b0;
+        end else begin
+            if (events[1]) begin
+                drop_loading <= 1'b1;
+            end else if (slice_start) begin
+                drop_loading <= 1'b0;
+            end
+            if (start_fit) begin
+                drop_fitting <= drop_loading;
+            end
+            if (events[5]) begin
+                drop_shown <= drop_fitting;
+            end
+        end
+    end
+
+    // ------------------------------------------------------------------
     //  Read mux
     // ------------------------------------------------------------------
 
-    wire [31:0] status = {27'd0, bin_data_valid, slice_active, 1'b0, phase};
+    wire [31:0] status = {27'd0, bin_data_valid, slice_active, drop_shown, phase};
 
     always @* begin
         case (access_addr)
--- a/rtl/seeder.v
+++ b/rtl/seeder.v
@@ -118,6 +118,8 @@
     wire [7:0]  bin_read_addr;
     wire        bin_read_grant;
     wire [15:0] bi_rdata;
+    wire        slice_start;
+    wire        start_fit;
 
     reg_file u_reg_file (
         .clk              (clk),
@@ -139,6 +141,8 @@
         .link_kept        (link_kept),
         .seed_accepted    (seed_accepted),
         .slice_done       (slice_done),
+        .slice_start      (slice_start),
+        .start_fit        (start_fit),
         .bin_read_request (bin_read_request),
         .bin_read_addr    (bin_read_addr),
         .bin_read_grant   (bin_read_grant),
@@ -149,7 +153,6 @@
     //  Slice control and unit clocks
     // ------------------------------------------------------------------
 
-    wire        slice_start;
     wire        slice_loaded;
     wire        finder_done;
     wire        evolve_done;
@@ -159,7 +162,6 @@
     wire [8:0]  top_count;
     wire        load_enable;
     wire        start_evolve;
-    wire        start_fit;
     wire [7:0]  cfg_pad_window;
     wire [9:0]  cfg_time_window;
     wire [2:0]  cfg_pass_count;
