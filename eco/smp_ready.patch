The smp_ready mend: smp_ready rises only once the sample side's copy of busy has been seen low at two sample
edges. Applied in reverse to rtl/ it gives the RTL of the base layers.

diff --git a/rtl/ifd_capture.sv b/rtl/ifd_capture.sv
index 433d5fd..fa4ba77 100644
--- a/rtl/ifd_capture.sv
+++ b/rtl/ifd_capture.sv
@@ -87,12 +87,20 @@ module ifd_capture (
   end
 
   // smp_ready stays low from the 512th sample until the core has released the buffers
+  // the copies of cap_enable and busy come through separate synchronizers, whose first stages can take one change of
+  // both at edges one apart, as a core reset during processing does; smp_ready therefore rises only once busy has been
+  // seen low at two edges. busy_before resets to 0, as the spare flop that holds it in the layout does, which changes
+  // nothing, since the busy copy itself restarts at 1
+  logic busy_before;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       smp_ready <= 1'b0;
       done <= 1'b0;
+      busy_before <= 1'b0;
     end else begin
-      smp_ready <= cap_enable & ~busy & ~done & ~complete;
+      busy_before <= busy;
+      smp_ready <= cap_enable & ~busy & ~busy_before & ~done & ~complete;
       if (complete) begin
         done <= 1'b1;
       end else if (full & busy) begin
