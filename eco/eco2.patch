diff -ruN a/rtl/txe_csr.sv b/rtl/txe_csr.sv
--- a/rtl/txe_csr.sv
+++ b/rtl/txe_csr.sv
@@ -60,6 +60,8 @@
 
     localparam logic [31:0] ID_VALUE         = 32'h5458_4531;
     localparam logic [3:0]  INFO_LANES       = LANES[3:0];
+    // Metal revision: 0 in releases 1.0 to 1.2, 1 from release 1.3 (metal-only ECO 2)
+    localparam logic [3:0]  INFO_REVISION    = 4'd1;
 
     // ------------------------------------------------------------------------
     // Write channels
@@ -235,7 +237,7 @@
     always_comb begin
         case (read_address)
             WORD_ID:          read_value = ID_VALUE;
-            WORD_INFO:        read_value = {28'd0, INFO_LANES};
+            WORD_INFO:        read_value = {24'd0, INFO_REVISION, INFO_LANES};
             WORD_CTRL:        read_value = {30'd0, ctrl_pass2_en, ctrl_cache_en};
             WORD_THRESH:      read_value = {16'd0, thresh};
             WORD_STATUS:      read_value = {29'd0, framing_error, cfg_busy, core_ready};
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -62,8 +62,8 @@
 =========================  =====================================================
 
 Every run ends by reading FRAME_COUNT, BLOCK_COUNT and DCT_COUNT until they
-match the counts since the last core reset, and STATUS, whose FRAMING_ERROR
-must match the stimulus.
+match the counts since the last core reset, STATUS, whose FRAMING_ERROR must
+match the stimulus, and INFO (section 2.2).
 
 2. Runs
 -------
@@ -220,6 +220,35 @@
   releases, because a snapshot requested just before the reset can still be
   copied with the core's reset values. The bench accepts either value.
 
+2.2 Metal revision
+~~~~~~~~~~~~~~~~~~
+
+INFO must read REVISION = 1 in bits 7:4, 0 in bits 31:8 and, in bits 3:0,
+the lane count of the first read. These checks need release 1.3 and fail
+on releases 1.0 to 1.2, which read REVISION = 0, so every run fails there.
+The table gives the points where INFO is read.
+
+============  ================================================================
+Run           INFO read
+============  ================================================================
+Every run     After the initial reset, in which both resets are asserted
+              together, and at the end of the run.
+config        Before a write of ``FFFFFFFF`` and after it, and after writes of
+              ``00000000`` and of ``000000E8`` to byte 0 alone. Then every 24
+              control cycles while the config case streams. At least one read
+              must be open while beats are accepted.
+core_reset    During the first core reset, as the first read after its
+              release, and after each of the two later core resets.
+axil_reset    After the control reset, once the access at its release is done.
+reset_length  As the first read after each reset of minimum length (core,
+              control, both), and after every reset of the two sweeps.
+clear_reset   After every control and core reset, once the clear checks of
+              that reset are done.
+============  ================================================================
+
+A reset released again before INFO has been read after its previous release
+fails the run, so every reset is followed by a read.
+
 3. Building
 -----------
 
diff -ruN a/tb/txe_tb.sv b/tb/txe_tb.sv
--- a/tb/txe_tb.sv
+++ b/tb/txe_tb.sv
@@ -29,6 +29,7 @@
     localparam logic [31:0] ID_VALUE       = 32'h5458_4531;
     localparam logic [31:0] CTRL_DEFAULT   = 32'h0000_0003;
     localparam logic [31:0] THRESH_DEFAULT = 32'h0000_0100;
+    localparam logic [3:0]  INFO_REVISION  = 4'd1;
 
     localparam int STATUS_CORE_READY    = 0;
     localparam int STATUS_CFG_BUSY      = 1;
@@ -904,15 +905,41 @@
         wait_config_idle();
     endtask
 
+    // INFO is read after every reset. A reset released again before that
+    // read fails the run, so no release goes unchecked.
+    bit info_core_due = 1'b0;
+    bit info_axil_due = 1'b0;
+
+    function automatic void check_info(input logic [31:0] value, input string when);
+        if (value[7:4] !== INFO_REVISION)
+            report_error($sformatf("INFO.REVISION reads %0d %s (INFO %08h), expected %0d",
+                                   value[7:4], when, value, INFO_REVISION));
+        if (value[31:8] !== '0)
+            report_error($sformatf("INFO bits 31:8 read %06h %s", value[31:8], when));
+        if (value[3:0] !== 4'(lanes))
+            report_error($sformatf("INFO lane count reads %0d %s, expected %0d", value[3:0], when, lanes));
+    endfunction
+
+    task automatic expect_info(input string when);
+        logic [31:0] value;
+        axil_read(REG_INFO, value);
+        info_core_due = 1'b0;
+        info_axil_due = 1'b0;
+        check_info(value, when);
+    endtask
+
     task automatic read_identity();
         logic [31:0] value;
         expect_register(REG_ID, ID_VALUE);
         axil_read(REG_INFO, value);
-        if (value[31:4] !== '0 || value[3:0] < 4 || value[3:0] > 8)
+        if (value[31:8] !== '0 || value[3:0] < 4 || value[3:0] > 8)
             report_error($sformatf("INFO reads %08h, no lane count from 4 to 8", value));
         else
             lanes = int'(value[3:0]);
-        $display("INFO: %0d lanes", lanes);
+        info_core_due = 1'b0;
+        info_axil_due = 1'b0;
+        check_info(value, "after both resets");
+        $display("INFO: %0d lanes, revision %0d", lanes, value[7:4]);
     endtask
 
     // ------------------------------------------------------------------------
@@ -1131,6 +1158,9 @@
         ready_bound_ns       = 1.0e12;
         release_axil_edges   = 0;
         core_release_pending = 1'b1;
+        if (info_core_due)
+            report_error("core reset released again before INFO was read after the previous release");
+        info_core_due = 1'b1;
     endtask
 
     task automatic axil_reset_assert();
@@ -1150,6 +1180,9 @@
             @(posedge axil_clk);
         axil_abort = 1'b0;
         axil_rst_n = 1'b1;
+        if (info_axil_due)
+            report_error("control reset released again before INFO was read after the previous release");
+        info_axil_due = 1'b1;
     endtask
 
     // Moves to a random point of a core clock cycle, clear of the edges and
@@ -1212,6 +1245,7 @@
             @(posedge clk);
         check_counters();
         expect_register(REG_ID, ID_VALUE);
+        expect_info("at the end of the run");
     endtask
 
     task automatic initial_reset();
@@ -1343,8 +1377,14 @@
         axil_write(REG_ID, 32'h0000_0000);
         expect_register(REG_ID, ID_VALUE);
         axil_read(REG_INFO, info_value);
+        check_info(info_value, "before a write to INFO");
         axil_write(REG_INFO, 32'hFFFF_FFFF);
         expect_register(REG_INFO, info_value);
+        expect_info("after a write of FFFFFFFF to INFO");
+        axil_write(REG_INFO, 32'h0000_0000);
+        expect_info("after a write of 00000000 to INFO");
+        axil_write(REG_INFO, 32'h0000_00E8, 4'h1);
+        expect_info("after a write of 000000E8 to byte 0 of INFO");
         axil_write(12'h020, 32'hFFFF_FFFF);
         expect_register(12'h020, 32'h0000_0000);
         axil_write(12'h80C, 32'h0000_0042);
@@ -1383,9 +1423,43 @@
         wait_config_idle();
     endtask
 
+    // INFO polls for the config run. A read counts as one in traffic when
+    // beats were accepted while it was open.
+    localparam int INFO_POLL_GAP = 24;
+
+    bit info_polls            = 1'b0;
+    int info_polls_in_traffic = 0;
+
+    initial forever begin
+        logic [31:0] value;
+        bit          read_done;
+        int          beats_before;
+        wait (info_polls);
+        while (info_polls) begin
+            beats_before = beats_accepted;
+            axil_acquire();
+            axil_read_raw(REG_INFO, 1'b0, value, read_done);
+            axil_lock = 1'b0;
+            if (!read_done)
+                report_error("INFO read in traffic did not complete");
+            else
+                check_info(value, "while blocks stream");
+            if (beats_accepted > beats_before)
+                info_polls_in_traffic = info_polls_in_traffic + 1;
+            repeat (INFO_POLL_GAP)
+                @(posedge axil_clk);
+        end
+    end
+
     task automatic test_config();
         test_registers();
+        info_polls_in_traffic = 0;
+        info_polls            = 1'b1;
         test_mixed("config", READY_MOSTLY, READY_MOSTLY);
+        info_polls = 1'b0;
+        $display("INFO read %0d times while blocks were accepted", info_polls_in_traffic);
+        if (info_polls_in_traffic == 0)
+            report_error("no INFO read overlapped the stream, so REVISION went unchecked in traffic");
     endtask
 
     task automatic test_backpressure();
@@ -1473,6 +1547,7 @@
         repeat (4)
             @(posedge axil_clk);
         expect_core_ready(1'b0);
+        expect_info("during a core reset");
         load_case("restart");
         write_config(case_frames[0]);
         expect_register(REG_CTRL, shadow_ctrl);
@@ -1486,6 +1561,7 @@
         mid_cycle(RNG_TEST);
         core_reset_release(0);
         stream_start(0, block_total - 1, 1'b1);
+        expect_info("after a core reset in traffic");
         expect_core_ready(1'b1);
         stream_wait();
         wait_outputs();
@@ -1515,6 +1591,7 @@
         drive_blocks(0, block_total - 1, 1'b1);
         wait_outputs();
         check_counters();
+        expect_info("after a core reset between blocks");
 
         // New configuration written while the core is in reset
         load_case("restart");
@@ -1531,6 +1608,7 @@
         core_reset_release(0);
         drive_blocks(0, block_total - 1, 1'b1);
         wait_outputs();
+        expect_info("after a core reset with restart_cfg written in it");
     endtask
 
     // Status polls for the control reset run
@@ -1598,6 +1676,7 @@
             report_error($sformatf("CTRL reads %08h after control reset", value));
 
         expect_register(REG_ID, ID_VALUE);
+        expect_info("after a control reset in traffic");
         expect_register(REG_CTRL, CTRL_DEFAULT);
         expect_register(REG_THRESH, THRESH_DEFAULT);
         wait_config_idle();
@@ -1644,6 +1723,7 @@
         core_reset_in_traffic(random_range(RNG_TEST, 1, beat_total - 2));
         #(core_reset_time_ns + RESET_MINIMUM_NS - $realtime);
         core_reset_release(-1);
+        expect_info("after a core reset of minimum length");
         run_case("restart");
 
         // Control reset alone
@@ -1651,6 +1731,7 @@
         axil_reset_assert();
         #(RESET_MINIMUM_NS);
         axil_reset_release();
+        expect_info("after a control reset of minimum length");
         run_case("restart");
 
         // Both together
@@ -1660,6 +1741,7 @@
         #(RESET_MINIMUM_NS);
         axil_reset_release();
         core_reset_release(-1);
+        expect_info("after both resets of minimum length");
         run_case("restart");
 
         // Length of one transfer, seen from the bus
@@ -1687,6 +1769,7 @@
             sweep_armed    = 1'b1;
             write_config(case_frames[0]);
             wait (!sweep_armed);
+            expect_info($sformatf("after a core reset %0d core cycles into a transfer", point));
             run_case("restart_cfg");
         end
 
@@ -1701,6 +1784,7 @@
             axil_write_raw(REG_THRESH, {16'd0, case_frames[0][15:0]}, 4'hF, 1'b0, write_done);
             axil_lock = 1'b0;
             wait (!sweep_armed);
+            expect_info($sformatf("after a control reset %0d core cycles into a transfer", point));
             run_case("restart");
         end
     endtask
@@ -2234,6 +2318,7 @@
         end while (reads < 12);
         poll_idle(1'b0, "control reset", status);
         expect_framing(1'b1, "clear dropped by a control reset");
+        expect_info("after a control reset that dropped a clear");
     endtask
 
     task automatic access_after_core_reset();
@@ -2296,6 +2381,7 @@
         wait_outputs();
         expect_register(REG_THRESH, {16'd0, setting[15:0]});
         check_counters();
+        expect_info("after a core reset with an access at its end");
     endtask
 
     // Flag set after a core reset must survive the next transfer.
@@ -2369,6 +2455,7 @@
             settle_read(3 * SETTLE_CYCLES, status);
             if (status[STATUS_FRAMING_ERROR] !== framing_expected)
                 report_error("FRAMING_ERROR changed after a control reset with no new error");
+            expect_info($sformatf("after a control reset %0d core cycles into a clear", point));
         end
         if (ones == 0 || zeros == 0)
             report_error($sformatf("control reset sweep: %0d dropped and %0d applied", ones, zeros));
@@ -2384,6 +2471,7 @@
             wait (!sweep_armed);
             $display("core reset %0d core cycles into the clear", point);
             error_after_core_reset($sformatf("core reset %0d cycles into the clear", point));
+            expect_info($sformatf("after a core reset %0d core cycles into a clear", point));
         end
 
         // Clear written while the core is in reset
@@ -2404,6 +2492,7 @@
         mid_cycle(RNG_TEST);
         core_reset_release(-1);
         error_after_core_reset("clear in core reset");
+        expect_info("after a core reset with a clear written in it");
 
         // Core reset with an access in the first cycle after it
         access_after_core_reset();
