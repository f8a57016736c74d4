--- a/rtl/stc_apb_if.sv
+++ b/rtl/stc_apb_if.sv
@@ -28,7 +28,7 @@
   output logic [63:0] req_wdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5354_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5354_4302;
 
   logic        core_ready;
   logic        ack_seen;
--- a/rtl/stc_combiner.sv
+++ b/rtl/stc_combiner.sv
@@ -1,7 +1,8 @@
 // One combiner serves the four tracks of two lanes, one track per cycle in the
 // slot order of tags 0, 2, 1, 3. The track's current samples, its history and
 // its weights are muxed into a register, then multiplied, summed in two stages,
-// rounded and saturated into the output register, five edges after the read.
+// rounded to nearest even and saturated to +-127 into the output register, five
+// edges after the read.
 // The history of a track moves only when its lane's word is valid.
 module stc_combiner
   import stc_pkg::*;
@@ -45,14 +46,18 @@
 
   logic [TOTAL_BITS-1:0]                      total_sum;
   logic [TOTAL_BITS-1:0]                      total;
+  logic                                       total_fraction_zero;
   logic [1:0]                                 total_tag;
   logic                                       total_valid;
 
-  // The four fraction bits below the rounding point are dropped
+  // The four fraction bits below the rounding point are dropped, and the
+  // three below the half are only read through total_fraction_zero
   /* verilator lint_off UNUSEDSIGNAL */
   logic signed [TOTAL_BITS-1:0]               biased;
   /* verilator lint_on UNUSEDSIGNAL */
   logic signed [SCALED_BITS-1:0]              scaled;
+  logic                                       tie;
+  logic signed [SCALED_BITS-1:0]              even;
   logic                                       in_range;
   logic [OUT_BITS-1:0]                        saturated;
 
@@ -139,14 +144,20 @@
 
   always_ff @(posedge clk) begin
     total <= total_sum;
+    total_fraction_zero <= total_sum[2:0] == '0;
     total_tag <= partial_tag;
   end
 
-  // Round to nearest, ties upward, and saturate
+  // Round to nearest, ties to even, and saturate to +-127. The clamp acts on
+  // the even value, so that a tie just above +127 still gives +127.
+  // -128 is never sent, because the detectors take it as an erasure.
+  assign tie = total[3] && total_fraction_zero;
   assign biased = signed'(total) + TOTAL_BITS'(8);
   assign scaled = biased[TOTAL_BITS-1:4];
-  assign in_range = scaled[SCALED_BITS-1:OUT_BITS-1] == '0 || scaled[SCALED_BITS-1:OUT_BITS-1] == '1;
-  assign saturated = in_range ? scaled[OUT_BITS-1:0] : {scaled[SCALED_BITS-1], {(OUT_BITS-1){!scaled[SCALED_BITS-1]}}};
+  assign even = {scaled[SCALED_BITS-1:1], scaled[0] && !tie};
+  assign in_range = even[SCALED_BITS-1:OUT_BITS-1] == '0
+                 || (even[SCALED_BITS-1:OUT_BITS-1] == '1 && even[OUT_BITS-2:0] != '0);
+  assign saturated = in_range ? even[OUT_BITS-1:0] : {even[SCALED_BITS-1], {(OUT_BITS-2){!even[SCALED_BITS-1]}}, 1'b1};
 
   always_ff @(posedge clk) begin
     out_tag <= total_tag;
--- a/model/stc_model_pkg.sv
+++ b/model/stc_model_pkg.sv
@@ -30,7 +30,7 @@
   localparam bit [15:0] ADDR_CAP_STATUS = 16'h0044;
   localparam bit [15:0] ADDR_CAPTURE = 16'h1000;
   localparam bit [15:0] ADDR_WEIGHTS = 16'h2000;
-  localparam bit [31:0] ID_VALUE = 32'h5354_4301;
+  localparam bit [31:0] ID_VALUE = 32'h5354_4302;
 
   function automatic int reader_sample(readers_t readers, int reader);
     bit signed [5:0] value;
@@ -69,11 +69,14 @@
       end
     end
     rounded = (sum + 8) >>> 4;
+    if ((sum & 15) == 8) begin
+      rounded = rounded & ~1;
+    end
     if (rounded > 127) begin
       rounded = 127;
     end
-    if (rounded < -128) begin
-      rounded = -128;
+    if (rounded < -127) begin
+      rounded = -127;
     end
     return rounded[7:0];
   endfunction
