# ------------------------------------------------------------------
# reset_tb.patch    Release 1.3 run of the reset handshakes
# ------------------------------------------------------------------

--- a/tb/sort_slice_tb.sv
+++ b/tb/sort_slice_tb.sv
@@ -342,6 +342,9 @@
     logic   gather_valid_before;
     logic   request_valid_before;
 
+    // Neighbour pins left to the running test while rst_n is low
+    bit     partners_held;
+
     // Reports
     batch   report_table[int];
     bit     report_watch;
@@ -838,6 +841,8 @@
         if (!rst_n) begin
             enter_core_reset();
             valids_recorded  = 1'b0;
+            if (partners_held)
+                return;
             run_valid        = 1'b0;
             load_valid       = 1'b0;
             suffix_req_ready = 1'b0;
@@ -2971,6 +2976,160 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Run reset_handshakes
+    // ------------------------------------------------------------------
+
+    localparam int HANDSHAKES  = 5;
+    localparam int RESET_EDGES = 33;
+
+    string handshake_names[HANDSHAKES] = '{"run_ready", "load_ready", "suffix_rsp_ready", "suffix_req_valid",
+                                           "gather_valid"};
+    string transfer_names[HANDSHAKES]  = '{"run record taken", "payload beat taken", "suffix response taken",
+                                           "suffix request taken by the column buffer",
+                                           "gathered beat taken by the egress"};
+
+    // Slice side of each handshake, in the order of the names
+    function automatic bit [HANDSHAKES-1:0] handshake_levels();
+        return {gather_valid, suffix_req_valid, suffix_rsp_ready, load_ready, run_ready};
+    endfunction
+
+    function automatic bit [HANDSHAKES-1:0] handshake_transfers();
+        return {gather_valid && gather_ready, suffix_req_valid && suffix_req_ready,
+                suffix_rsp_valid && suffix_rsp_ready, load_valid && load_ready, run_valid && run_ready};
+    endfunction
+
+    // Neighbour side of every handshake, idle or set to transfer
+    function automatic void drive_partners(bit transfer);
+        bit [63:0] noise;
+        noise            = rng.next();
+        run_valid        = transfer;
+        run_data         = noise;
+        run_last         = noise[63];
+        load_valid       = transfer;
+        load_data        = {4{noise}};
+        load_last        = noise[0];
+        suffix_req_ready = transfer;
+        suffix_rsp_valid = transfer;
+        suffix_rsp_row   = noise[15:0];
+        suffix_rsp_batch = noise[31:16];
+        suffix_rsp_data  = noise;
+        gather_ready     = transfer;
+    endfunction
+
+    // rst_n falls the given time after a clk edge and rises just after edge
+    // 33. The neighbours are idle at edges 1 and 2 and set to transfer on
+    // every later edge with rst_n low, so a handshake still high at edge 3
+    // completes a transfer there. The handshakes in expected must be high
+    // at edge 1, or the state under test was not reached.
+    task automatic handshake_reset(string state, bit [HANDSHAKES-1:0] expected, int fall_ps);
+        bit [HANDSHAKES-1:0] levels[3];
+        bit [HANDSHAKES-1:0] seen;
+        bit [HANDSHAKES-1:0] taken;
+        bit [HANDSHAKES-1:0] failed;
+        realtime             fall;
+        string               trace;
+
+        @(posedge clk);
+        #(fall_ps * 1ps);
+        partners_held = 1'b1;
+        rst_n         = 1'b0;
+        fall          = $realtime;
+        drive_partners(1'b0);
+
+        failed = '0;
+        for (int clk_edge = 1; clk_edge <= RESET_EDGES; clk_edge++) begin
+            @(clk_sample);
+            seen  = handshake_levels();
+            taken = handshake_transfers();
+            if (clk_edge <= 3)
+                levels[clk_edge - 1] = seen;
+
+            if (clk_edge == 1)
+                for (int i = 0; i < HANDSHAKES; i++)
+                    if (expected[i] && !seen[i])
+                        fail($sformatf("setup: %s: %s low at edge 1 after rst_n fell", state, handshake_names[i]));
+
+            if (clk_edge >= 3)
+                for (int i = 0; i < HANDSHAKES; i++)
+                    if (seen[i] && !failed[i]) begin
+                        failed[i] = 1'b1;
+                        fail($sformatf("%s: %s high at edge %0d after rst_n fell%s", state, handshake_names[i],
+                                       clk_edge, taken[i] ? {", ", transfer_names[i]} : ""));
+                    end
+
+            if (clk_edge == 2) begin
+                @(negedge clk);
+                drive_partners(1'b1);
+            end
+        end
+
+        partners_held = 1'b0;
+        release_core_reset();
+
+        trace = "";
+        for (int i = 0; i < HANDSHAKES; i++)
+            trace = {trace, $sformatf(" %s %b%b%b", handshake_names[i], levels[0][i], levels[1][i], levels[2][i])};
+        $display("RESET %s: rst_n fell %0d ps after clk rose, low for %.3f ns, edges 1 to 3:%s", state, fall_ps,
+                 ($realtime - fall) / 1ns, trace);
+    endtask
+
+    // The core takes its configuration again and numbers batches from 0.
+    task automatic batch_after_reset(string state);
+        batch item;
+        int   plan[$];
+        wait_config_idle();
+        plan = '{3, 1, 1, 5, 1, 1, 2, 1, 1, 1, 4, 1, 1, 1};
+        item = planned_batch(24, 2, plan, rng.range(1, fan_in), 20);
+        send(item);
+        wait_drained(5000);
+        expect_report(item);
+        if (item.number != 0)
+            fail($sformatf("%s: first batch after the core reset numbered %0d", state, item.number));
+    endtask
+
+    task automatic test_reset_handshakes();
+        batch item;
+        int   plan[$];
+        set_stalls(0, 0, 0, 0, 100, 0, 4);
+        report_watch = 1'b0;
+        use_config(24, 2);
+
+        // Configuration held and no record offered, at both halves of the cycle
+        handshake_reset("waiting for a batch", 5'b00101, 300);
+        batch_after_reset("waiting for a batch");
+        handshake_reset("waiting for a batch", 5'b00101, 1000);
+        batch_after_reset("waiting for a batch");
+
+        // Batch started with its payload held back
+        load_gate = load_beats_total;
+        item = random_batch(24, 2, 3, 1'b0, 0, 0, 0);
+        send(item);
+        `WAIT_UNTIL(item.number >= 0 && !ingest_active && load_ready, 2000, "load_ready with the payload held back")
+        wait_cycles(4);
+        handshake_reset("payload held back", 5'b00010, 300);
+        batch_after_reset("payload held back");
+
+        // Suffix request refused by the column buffer
+        request_stall = 100;
+        plan = '{4, 4, 4, 4, 4, 4};
+        send(planned_batch(24, 2, plan, 3, 0));
+        `WAIT_UNTIL(suffix_req_valid, 2000, "a suffix request held by the column buffer")
+        wait_cycles(4);
+        handshake_reset("suffix request held", 5'b01000, 1000);
+        request_stall = 0;
+        batch_after_reset("suffix request held");
+
+        // Gathered beat refused by the egress
+        gather_hold = 1'b1;
+        send(random_batch(24, 2, 3, 1'b0, 0, 0, 0));
+        `WAIT_UNTIL(gather_valid, 2000, "a gathered beat held by the egress")
+        wait_cycles(4);
+        handshake_reset("gathered beat held", 5'b10000, 300);
+        gather_hold = 1'b0;
+        batch_after_reset("gathered beat held");
+    endtask
+
+    // ------------------------------------------------------------------
     // Run wrap
     // ------------------------------------------------------------------
 
@@ -3155,6 +3314,7 @@
         first_valid_cycle = 0;
         records_done_cycle = 0;
         background_reading = 1'b0;
+        partners_held      = 1'b0;
         output_start_time  = 0.0;
         apb_epoch       = 0;
         pclk_rise       = 0.0;
@@ -3201,6 +3361,7 @@
             "report_apb_reset":  time_limit_us = 55;
             "report_core_reset": time_limit_us = 40;
             "reset_access":      time_limit_us = 20;
+            "reset_handshakes":  time_limit_us = 15;
             default:             time_limit_us = 60;
         endcase
         void'($value$plusargs("timeout_us=%d", time_limit_us));
@@ -3246,6 +3407,7 @@
             "report_apb_reset":  fork test_report_apb_reset();  join
             "report_core_reset": fork test_report_core_reset(); join
             "reset_access":      fork test_reset_access();      join
+            "reset_handshakes":  fork test_reset_handshakes();  join
             default:             fail($sformatf("unknown test %s", test_name));
         endcase
 
