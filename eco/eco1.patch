diff -ruN a/rtl/txe_cfg_cdc.sv b/rtl/txe_cfg_cdc.sv
--- a/rtl/txe_cfg_cdc.sv
+++ b/rtl/txe_cfg_cdc.sv
@@ -8,6 +8,7 @@
     input  logic        axil_clk,
     input  logic        axil_rst_n,
     input  logic        config_write,
+    input  logic        clear_write,
     input  logic [15:0] thresh,
     input  logic        cache_en,
     input  logic        pass2_en,
@@ -20,7 +21,8 @@
     output logic        cfg_valid,
     output logic [15:0] cfg_thresh,
     output logic        cfg_cache_en,
-    output logic        cfg_pass2_en
+    output logic        cfg_pass2_en,
+    output logic        clear_framing_error
 );
 
     // ------------------------------------------------------------------------
@@ -37,6 +39,8 @@
     logic [15:0] hold_thresh;
     logic        hold_cache_en;
     logic        hold_pass2_en;
+    logic        clear_pending;
+    logic        hold_clear;
 
     txe_sync u_core_ready_sync (
         .clk   (axil_clk),
@@ -56,16 +60,19 @@
 
     // The request stays closed while the core is in reset and the registers
     // are marked dirty again, so the first transfer after a core reset never
-    // carries values older than the registers.
+    // carries values older than the registers. A clear pending then is
+    // dropped, since the core reset clears the error itself.
     always_ff @(posedge axil_clk or negedge axil_rst_n) begin
         if (!axil_rst_n) begin
-            dirty   <= 1'b1;
-            loaded  <= 1'b0;
-            request <= 1'b0;
+            dirty         <= 1'b1;
+            clear_pending <= 1'b0;
+            loaded        <= 1'b0;
+            request       <= 1'b0;
         end else if (!core_ready) begin
-            dirty   <= 1'b1;
-            loaded  <= 1'b0;
-            request <= 1'b0;
+            dirty         <= 1'b1;
+            clear_pending <= 1'b0;
+            loaded        <= 1'b0;
+            request       <= 1'b0;
         end else begin
             if (config_write) begin
                 dirty <= 1'b1;
@@ -73,6 +80,12 @@
                 dirty <= 1'b0;
             end
 
+            if (clear_write) begin
+                clear_pending <= 1'b1;
+            end else if (start_load) begin
+                clear_pending <= 1'b0;
+            end
+
             loaded <= start_load;
 
             if (loaded) begin
@@ -90,6 +103,7 @@
             hold_thresh   <= thresh;
             hold_cache_en <= cache_en;
             hold_pass2_en <= pass2_en;
+            hold_clear    <= clear_pending;
         end
     end
 
@@ -109,7 +123,8 @@
         .q     (request_sync)
     );
 
-    assign capture = request_sync & ~acknowledge;
+    assign capture             = request_sync & ~acknowledge;
+    assign clear_framing_error = capture & hold_clear;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/txe_csr.sv b/rtl/txe_csr.sv
--- a/rtl/txe_csr.sv
+++ b/rtl/txe_csr.sv
@@ -122,10 +122,14 @@
     logic [15:0] thresh;
     logic        write_ctrl;
     logic        write_thresh;
+    logic        write_clear;
 
     assign write_ctrl   = write_effect & (write_address == WORD_CTRL);
     assign write_thresh = write_effect & (write_address == WORD_THRESH);
 
+    // FRAMING_ERROR is write-one-to-clear in byte 0
+    assign write_clear  = write_effect & (write_address == WORD_STATUS) & write_strobe[0] & write_data[2];
+
     always_ff @(posedge axil_clk or negedge axil_rst_n) begin
         if (!axil_rst_n) begin
             ctrl_cache_en <= 1'b1;
@@ -157,11 +161,13 @@
     logic [31:0] block_count;
     logic [31:0] dct_count;
     logic        framing_error;
+    logic        clear_framing_error;
 
     txe_cfg_cdc u_cfg_cdc (
         .axil_clk     (axil_clk),
         .axil_rst_n   (axil_rst_n),
-        .config_write (write_ctrl | write_thresh),
+        .config_write (write_ctrl | write_thresh | write_clear),
+        .clear_write  (write_clear),
         .thresh       (thresh),
         .cache_en     (ctrl_cache_en),
         .pass2_en     (ctrl_pass2_en),
@@ -172,7 +178,8 @@
         .cfg_valid    (cfg_valid),
         .cfg_thresh   (cfg_thresh),
         .cfg_cache_en (cfg_cache_en),
-        .cfg_pass2_en (cfg_pass2_en)
+        .cfg_pass2_en (cfg_pass2_en),
+        .clear_framing_error (clear_framing_error)
     );
 
     txe_status_cdc u_status_cdc (
@@ -183,6 +190,7 @@
         .inc_block         (inc_block),
         .inc_dct           (inc_dct),
         .set_framing_error (set_framing_error),
+        .clear_framing_error (clear_framing_error),
         .axil_clk          (axil_clk),
         .axil_rst_n        (axil_rst_n),
         .frame_count       (frame_count),
diff -ruN a/rtl/txe_status_cdc.sv b/rtl/txe_status_cdc.sv
--- a/rtl/txe_status_cdc.sv
+++ b/rtl/txe_status_cdc.sv
@@ -12,6 +12,7 @@
     input  logic        inc_block,
     input  logic        inc_dct,
     input  logic        set_framing_error,
+    input  logic        clear_framing_error,
 
     // control side
     input  logic        axil_clk,
@@ -39,7 +40,7 @@
     // is open in reset, as the unit gates are.
     txe_clock_gate u_count_gate (
         .clk         (clk),
-        .enable      (inc_frame | inc_block | inc_dct | set_framing_error | ~rst_n),
+        .enable      (inc_frame | inc_block | inc_dct | set_framing_error | clear_framing_error | ~rst_n),
         .test_enable (scan_en),
         .gated_clk   (count_clk)
     );
@@ -68,11 +69,14 @@
         end
     end
 
+    // A framing error detected in the cycle of a clear wins
     always_ff @(posedge count_clk or negedge rst_n) begin
         if (!rst_n) begin
             core_framing_error <= 1'b0;
         end else if (set_framing_error) begin
             core_framing_error <= 1'b1;
+        end else if (clear_framing_error) begin
+            core_framing_error <= 1'b0;
         end
     end
 
