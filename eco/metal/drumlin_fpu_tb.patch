--- a/tb/drumlin_fpu_tb.sv
+++ b/tb/drumlin_fpu_tb.sv
@@ -19,9 +19,13 @@
   localparam logic [11:0] ADDR_FLAGS0 = 12'h004;
   localparam logic [11:0] ADDR_FLAGS1 = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
+  localparam logic [11:0] ADDR_ID     = 12'h010;
 
   localparam logic [31:0] STATUS_READY = 32'h0000_0100;
 
+  // Grade 10 (1.0 GHz) in [15:8], revision 1 in [7:0]
+  localparam logic [31:0] ID_VALUE = 32'h0000_0A01;
+
   // Flag bits
   localparam logic [4:0] FLAG_NV = 5'h10;
   localparam logic [4:0] FLAG_OF = 5'h04;
@@ -814,6 +818,23 @@
       error($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, expected));
   endtask
 
+  // A read of the ID register needs no round trip, so it has no wait state
+  // but where an APB reset ends during it.
+  function automatic void check_id(logic [31:0] data, logic slverr, int waits, int allowed,
+                                   string what);
+    if (data !== ID_VALUE || slverr !== 1'b0 || waits > allowed)
+      error($sformatf("%s: 0x%08h, pslverr %b after %0d wait states; expected 0x%08h, 0 after %0d at most",
+                      what, data, slverr, waits, ID_VALUE, allowed));
+  endfunction
+
+  task automatic id_expect(string what, bit at_edge = 1'b0, int allowed = 0);
+    logic [31:0] data;
+    logic slverr;
+    int waits;
+    apb_access(1'b0, ADDR_ID, 32'h0, data, slverr, waits, at_edge);
+    check_id(data, slverr, waits, allowed, what);
+  endtask
+
   // -------------------------------------------------------------------------
   // Test sequencing
   // -------------------------------------------------------------------------
@@ -1232,8 +1253,12 @@
       if (slverr !== 1'b1 || waits != 0)
         error($sformatf("write of 0x%03h: pslverr %b after %0d wait states, expected 1 at once",
                         bad_addresses[i], slverr, waits));
+      if (bad_addresses[i] == ADDR_ID)
+        apb_expect(ADDR_MODE, 32'h6, "MODE after a write to the ID register");
       apb_access(1'b0, bad_addresses[i], 32'h0, data, slverr, waits);
-      if (slverr !== 1'b1 || data !== 32'h0 || waits != 0)
+      if (bad_addresses[i] == ADDR_ID)
+        check_id(data, slverr, waits, 0, "read of the ID register");
+      else if (slverr !== 1'b1 || data !== 32'h0 || waits != 0)
         error($sformatf("read of 0x%03h: 0x%08h, pslverr %b after %0d wait states, expected 0, 1 at once",
                         bad_addresses[i], data, slverr, waits));
     end
@@ -1332,6 +1357,21 @@
     wait_drain("load after dropped returns");
     apb_expect(ADDR_STATUS, STATUS_READY, "STATUS after a matched return");
     check_flags(5'h0, 5'h0, "flags at the end");
+
+    // Both resets together, the ID read started with their release
+    rst_n = 1'b0;
+    apb_presetn = 1'b0;
+    core_in_reset = 1'b1;
+    flush_core_model();
+    repeat (3) @(posedge apb_pclk);
+    @(negedge apb_pclk);
+    apb_presetn = 1'b1;
+    release_request = 1'b1;
+    id_expect("ID read started with the release of both resets", 1'b1, 2);
+    wait (!core_in_reset);
+    wait_credits();
+    apb_expect(ADDR_MODE, 32'h0, "MODE after both resets");
+    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS after both resets");
   endtask
 
   task automatic test_core_reset();
@@ -1375,6 +1415,7 @@
     apb_access(1'b0, ADDR_FLAGS0, 32'h0, data, slverr, waits);
     if (slverr !== 1'b0 || waits > 8)
       error($sformatf("FLAGS0 read in core reset: pslverr %b after %0d wait states", slverr, waits));
+    id_expect("ID read in core reset");
     wait_cycles(5);
 
     // Release: a stray return in the first cycle, then the RTZ check in the
@@ -1388,6 +1429,7 @@
     stray_return_with_release = 1'b1;
     release_request = 1'b1;
     wait (!core_in_reset);
+    id_expect("ID read in the first APB cycle after the core reset");
     wait_credits();
     wait_drain("first instructions after the core reset");
     $display("core reset released in cycle %0d, first credits in cycles %0d and %0d, first multiply-add presented in cycle %0d",
@@ -1458,6 +1500,17 @@
       error("apb_reset: traffic ended before the reset mode was checked");
     $display("APB reset in cycle %0d, reset mode settled by cycle %0d, %0d instructions still queued",
              reset_cycle, strict_new_mode_after, issue_queue[0].size() + issue_queue[1].size());
+
+    // The ID under traffic, then from the release of a second APB reset
+    id_expect("ID read after the APB reset");
+    apb_presetn = 1'b0;
+    repeat (3) @(posedge apb_pclk);
+    @(negedge apb_pclk);
+    apb_presetn = 1'b1;
+    id_expect("ID read started with the release of a second APB reset", 1'b1, 2);
+    apb_expect(ADDR_MODE, 32'h0, "MODE after the second APB reset");
+    if (issue_queue[0].size() + issue_queue[1].size() == 0)
+      error("apb_reset: traffic ended before the ID was read after the second APB reset");
     wait_drain("traffic through the APB reset");
     strict_new_mode_after = 64'h7FFF_FFFF_FFFF_FFFF;
     strict_old_mode_before = -1;
