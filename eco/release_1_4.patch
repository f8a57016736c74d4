diff -ru a/rtl/hayle_stc.sv b/rtl/hayle_stc.sv
--- a/rtl/hayle_stc.sv
+++ b/rtl/hayle_stc.sv
@@ -49,6 +49,7 @@
   logic                              apb_handshake_rst_n;
   logic                              keep_rst_n;
   logic                              handshake_in_n;
+  logic                              core_handshake_in_n;
   logic                              keep_in_n;
 
   logic [1:0]                        slot;
@@ -112,6 +113,12 @@
   assign handshake_in_n = crst_n && prst_n;
   assign keep_in_n = crst_n || prst_n;
 
+  // The cclk side of the handshake leaves reset only after the pclk side has. A core reset that
+  // falls between two pclk edges would otherwise release the cclk side while the request toggle
+  // still holds a dropped request, which the cclk side would then run, and run again once the
+  // pclk side clears the toggle.
+  assign core_handshake_in_n = handshake_in_n && apb_handshake_rst_n;
+
   stc_reset_sync u_core_reset (
     .clk       (cclk),
     .rst_in_n  (crst_n),
@@ -128,7 +135,7 @@
 
   stc_reset_sync u_core_handshake_reset (
     .clk       (cclk),
-    .rst_in_n  (handshake_in_n),
+    .rst_in_n  (core_handshake_in_n),
     .test_mode (test_mode),
     .rst_out_n (core_handshake_rst_n)
   );
