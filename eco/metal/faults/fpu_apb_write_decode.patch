--- a/rtl/fpu_apb.v
+++ b/rtl/fpu_apb.v
@@ -78,8 +78,16 @@
     localparam [1:0] FLAGS1 = 2'd2;
     localparam [1:0] STATUS = 2'd3;
 
+    localparam [11:0] ID_ADDRESS = 12'h010;
+    localparam [31:0] ID         = 32'h0000_0A01;
+
+    // The ID register is a metal-only change. Its read sets bits of the
+    // registered read data and masks the error, so no register is added.
+    wire       id_address = apb_paddr == ID_ADDRESS;
+    wire       id_read    = id_address & ~apb_pwrite;
+
     wire [1:0] index  = apb_paddr[3:2];
-    wire       mapped = (apb_paddr[11:4] == 8'd0) & (apb_paddr[1:0] == 2'd0);
+    wire       mapped = ((apb_paddr[11:4] == 8'd0) | (id_address & apb_pwrite)) & (apb_paddr[1:0] == 2'd0);
     wire       access = apb_psel & apb_penable;
 
     // Every access but a MODE read waits for a round trip.
@@ -217,12 +225,12 @@
             error <= 1'b0;
         end else begin
             ready <= apb_psel & ~complete & (~waits | core_idle | done);
-            error <= apb_psel & ~complete & ~mapped;
+            error <= apb_psel & ~complete & ~mapped & ~id_read;
         end
     end
 
     always @(posedge apb_pclk) begin
-        read_data_q <= mapped ? read_data : 32'd0;
+        read_data_q <= (mapped ? read_data : 32'd0) | (id_read ? ID : 32'd0);
     end
 
     assign apb_prdata  = read_data_q;
