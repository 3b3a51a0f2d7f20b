--- a/rtl/fqs_apb.sv
+++ b/rtl/fqs_apb.sv
@@ -46,6 +46,8 @@
   logic snap_ack_pclk;
   logic core_ready_pclk;
   logic mbist_active_pclk;
+  logic evicting;
+  logic evicting_pclk;
 
   // the pclk-side synchronizers have no reset, so that they show the true core state as soon as prst_n is released
   fqs_sync #(
@@ -77,6 +79,15 @@
 
   fqs_sync #(
     .WIDTH (1)
+  ) u_sync_evicting (
+    .clk   (pclk),
+    .rst_n (1'b1),
+    .d     (evicting),
+    .q     (evicting_pclk)
+  );
+
+  fqs_sync #(
+    .WIDTH (1)
   ) u_sync_cfg_req (
     .clk   (clk),
     .rst_n (1'b1),
@@ -193,7 +204,7 @@
                 WORD_ID:        prdata_reg <= ID_VALUE;
                 WORD_QUANTUM:   prdata_reg <= {16'd0, quantum_reg};
                 WORD_THRESHOLD: prdata_reg <= {22'd0, threshold_reg};
-                WORD_STATUS:    prdata_reg <= {30'd0, mbist_active_pclk, core_ready_pclk};
+                WORD_STATUS:    prdata_reg <= {29'd0, evicting_pclk, mbist_active_pclk, core_ready_pclk};
                 default:        pslverr_reg <= 1'b1;
               endcase
 
@@ -305,6 +316,16 @@
     end
   end
 
+  // pool at or above its threshold, as seen by the eviction
+  // the core reset also holds during an MBIST run, and the threshold is unknown until the first load
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      evicting <= 1'b0;
+    end else begin
+      evicting <= cfg_loaded & (occupancy >= cfg_threshold);
+    end
+  end
+
   // event counters
   logic [31:0] enq_count;
   logic [31:0] deq_count;
