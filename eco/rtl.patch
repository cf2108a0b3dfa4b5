--- a/rtl/lzd_regs.sv
+++ b/rtl/lzd_regs.sv
@@ -37,6 +37,7 @@
   logic        access;
   logic        ctrl_write;
   logic        size_write;
+  logic        status_write;
   logic        ctrl_enable;
   logic [14:0] hist_size_cfg;
   logic        size_legal;
@@ -44,12 +45,17 @@
   logic        size_reject;
   logic [5:0]  status_cfg;
   logic        idle_cfg;
+  logic        clear_toggle;
+  logic [5:0]  clear_mask;
   logic [31:0] read_data;
 
   logic        enable_sync;
   logic        running_start;
   logic [5:0]  status_core;
   logic        idle_core;
+  logic        clear_sync;
+  logic        clear_seen;
+  logic [5:0]  clear_bits;
 
   // ===========================================================================
   // cfg_clk domain
@@ -71,6 +77,7 @@
   assign access     = request & ~reg_ack;
   assign ctrl_write = access & reg_write & (reg_addr == ADDR_CTRL);
   assign size_write = access & reg_write & (reg_addr == ADDR_HIST_SIZE);
+  assign status_write = access & reg_write & (reg_addr == ADDR_STATUS);
 
   // Read select
   always_comb begin
@@ -141,6 +148,24 @@
     end
   end
 
+  // Status clear request
+  // Each STATUS write flips the toggle and holds its bit mask until the next
+  // write. The reset is asserted asynchronously, so at its first edge some of
+  // these flops may take it and others not. The toggle is therefore cleared
+  // only from the second edge on, once port_ready is low and the mask has
+  // been cleared, and a toggle change made by the reset never carries a mask.
+  always_ff @(posedge cfg_clk) begin
+    if (!cfg_rst_n) begin
+      clear_mask <= 6'b0;
+      if (!port_ready) begin
+        clear_toggle <= 1'b0;
+      end
+    end else if (status_write) begin
+      clear_toggle <= ~clear_toggle;
+      clear_mask   <= reg_wdata[5:0];
+    end
+  end
+
   // Status into cfg_clk
   // Each sticky bit only rises until the core clears it, so the bits are
   // synchronized one by one.
@@ -200,15 +225,35 @@
     end
   end
 
+  // Status clear into core_clk
+  // Neither the synchronizer nor clear_seen is reset. clear_seen follows the
+  // synchronized toggle through a core reset, so a clear written before the
+  // reset is taken up there and never applied after it.
+  lzd_sync #(
+    .RESET_VALUE (1'b0)
+  ) u_clear_sync (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (clear_toggle),
+    .q     (clear_sync)
+  );
+
+  always_ff @(posedge core_clk) begin
+    clear_seen <= clear_sync;
+  end
+
+  assign clear_bits = (clear_sync != clear_seen) ? clear_mask : 6'b0;
+
   // Sticky status
-  // An event in the start cycle is kept, only older bits are cleared.
+  // An event in the start cycle or in the cycle of a clear is kept. The start
+  // clears every older bit, a clear only the bits of its mask.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       status_core <= 6'b0;
     end else if (running_start) begin
       status_core <= status_set;
     end else begin
-      status_core <= status_core | status_set;
+      status_core <= (status_core & ~clear_bits) | status_set;
     end
   end
 
