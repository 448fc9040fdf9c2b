diff -ruN a/rtl/kdc.sv b/rtl/kdc.sv
--- a/rtl/kdc.sv
+++ b/rtl/kdc.sv
@@ -82,6 +82,7 @@
   logic [31:0]            status_sectors;
   logic [11:0]            status_clusters;
   logic [15:0]            status_build;
+  logic [23:0]            status_period;
 
   logic                   config_valid;
   logic [RADIUS_BITS-1:0] radius;
@@ -90,6 +91,7 @@
   logic                   overflow_seen;
   logic [31:0]            sectors;
   logic [15:0]            build_last;
+  logic [23:0]            period_last;
   logic [11:0]            sector_clusters;
 
   // acknowledge falls with the asserted register port reset
@@ -113,7 +115,8 @@
     .status_overflow (status_overflow),
     .status_sectors  (status_sectors),
     .status_clusters (status_clusters),
-    .status_build    (status_build)
+    .status_build    (status_build),
+    .status_period   (status_period)
   );
 
   kdc_cfg_core u_cfg_core (
@@ -127,10 +130,12 @@
     .status_sectors  (status_sectors),
     .status_clusters (status_clusters),
     .status_build    (status_build),
+    .status_period   (status_period),
     .overflow        (overflow_seen),
     .sectors         (sectors),
     .clusters        (sector_clusters),
     .build_cycles    (build_last),
+    .period          (period_last),
     .config_valid    (config_valid),
     .radius          (radius),
     .min_size        (min_size)
@@ -198,7 +203,8 @@
     .sector_done       (sector_done),
     .overflow_seen     (overflow_seen),
     .sectors           (sectors),
-    .build_last        (build_last)
+    .build_last        (build_last),
+    .period_last       (period_last)
   );
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/kdc_cfg_core.sv b/rtl/kdc_cfg_core.sv
--- a/rtl/kdc_cfg_core.sv
+++ b/rtl/kdc_cfg_core.sv
@@ -19,12 +19,14 @@
   output logic [31:0]            status_sectors,
   output logic [11:0]            status_clusters,
   output logic [15:0]            status_build,
+  output logic [23:0]            status_period,
 
   // live status
   input  logic                   overflow,
   input  logic [31:0]            sectors,
   input  logic [11:0]            clusters,
   input  logic [15:0]            build_cycles,
+  input  logic [23:0]            period,
 
   // configuration for the core
   output logic                   config_valid,
@@ -88,6 +90,7 @@
       status_sectors  <= sectors;
       status_clusters <= clusters;
       status_build    <= build_cycles;
+      status_period   <= period;
     end
   end
 
diff -ruN a/rtl/kdc_reg_port.sv b/rtl/kdc_reg_port.sv
--- a/rtl/kdc_reg_port.sv
+++ b/rtl/kdc_reg_port.sv
@@ -30,7 +30,8 @@
   input  logic                   status_overflow,
   input  logic [31:0]            status_sectors,
   input  logic [11:0]            status_clusters,
-  input  logic [15:0]            status_build
+  input  logic [15:0]            status_build,
+  input  logic [23:0]            status_period
 );
 
   // ---------------------------------------------------------------------------
@@ -44,10 +45,11 @@
   localparam logic [3:0]  ADDR_CLUSTERS = 4'h4;
   localparam logic [3:0]  ADDR_BUILD    = 4'h5;
   localparam logic [3:0]  ADDR_ID       = 4'h6;
+  localparam logic [3:0]  ADDR_PERIOD   = 4'h7;
 
   localparam logic [RADIUS_BITS-1:0] RADIUS_RESET   = 12'd50;
   localparam logic [SIZE_BITS-1:0]   MIN_SIZE_RESET = 12'd3;
-  localparam logic [31:0]            ID_VALUE       = 32'h4B44_4301;
+  localparam logic [31:0]            ID_VALUE       = 32'h4B44_4302;
 
   // ---------------------------------------------------------------------------
   // Synchronizers
@@ -107,7 +109,8 @@
 
   assign config_write = cfg_write && (cfg_addr == ADDR_RADIUS || cfg_addr == ADDR_MIN_SIZE);
   assign status_read  = !cfg_write && (cfg_addr == ADDR_STATUS || cfg_addr == ADDR_SECTORS ||
-                                       cfg_addr == ADDR_CLUSTERS || cfg_addr == ADDR_BUILD);
+                                       cfg_addr == ADDR_CLUSTERS || cfg_addr == ADDR_BUILD ||
+                                       cfg_addr == ADDR_PERIOD);
   assign core_access  = config_write || status_read;
 
   // local answer, also the answer while the core is in reset
@@ -134,6 +137,7 @@
       ADDR_SECTORS:  core_data = status_sectors;
       ADDR_CLUSTERS: core_data = {20'd0, status_clusters};
       ADDR_BUILD:    core_data = {16'd0, status_build};
+      ADDR_PERIOD:   core_data = {8'd0, status_period};
       default:       core_data = 32'd0;
     endcase
   end
diff -ruN a/rtl/kdc_sector_ctrl.sv b/rtl/kdc_sector_ctrl.sv
--- a/rtl/kdc_sector_ctrl.sv
+++ b/rtl/kdc_sector_ctrl.sv
@@ -45,7 +45,8 @@
   // status
   output logic                   overflow_seen,
   output logic [31:0]            sectors,
-  output logic [15:0]            build_last
+  output logic [15:0]            build_last,
+  output logic [23:0]            period_last
 );
 
   // ---------------------------------------------------------------------------
@@ -146,6 +147,44 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Sector period
+  // ---------------------------------------------------------------------------
+
+  // period_count holds the clk edges since the last lbl_last transfer, or
+  // since the reset ended, up to the current edge, saturating at its top.
+  // sector_done follows the transfer by one cycle, so the count it takes
+  // ends at the transfer's edge, and the count of the next sector starts
+  // with the edge that takes it.
+  //
+  // The count steps in three bytes. period_carry[k] is registered as "the
+  // bytes below byte k + 1 are all ones", so no carry ripples beyond one byte.
+  logic [23:0] period_count;
+  logic [1:0]  period_carry;
+  logic        period_full;
+
+  assign period_full = period_carry[1] && (period_count[23:16] == 8'hFF);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      period_count <= 24'd0;
+      period_carry <= 2'b00;
+      period_last  <= 24'd0;
+    end else if (sector_done) begin
+      period_count <= 24'd1;
+      period_carry <= 2'b00;
+      period_last  <= period_count;
+    end else if (!period_full) begin
+      period_count[7:0] <= period_count[7:0] + 8'd1;
+      if (period_carry[0])
+        period_count[15:8] <= period_count[15:8] + 8'd1;
+      if (period_carry[1])
+        period_count[23:16] <= period_count[23:16] + 8'd1;
+      period_carry[0] <= (period_count[7:0] == 8'hFE);
+      period_carry[1] <= (period_count[7:0] == 8'hFE) && (period_count[15:8] == 8'hFF);
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Checks
   // ---------------------------------------------------------------------------
 
@@ -153,4 +192,9 @@
   assert property (@(posedge clk) disable iff (rst)
     expand_start |-> expand_done);
 
+  // the byte carries are the count's own all-ones flags, once the reset is
+  // known
+  assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    period_carry == {&period_count[15:0], &period_count[7:0]});
+
 endmodule
