--- a/rtl/gorgona_ifd.sv
+++ b/rtl/gorgona_ifd.sv
@@ -34,14 +34,19 @@
   localparam int RESULT_WORDS = 45;
 
   // reset synchronizers
+  // a CORE_RESET request joins the port ahead of both core synchronizers, and scan mode leaves the tester alone on the port
+  logic core_reset_req;
+  logic rst_core_any_n;
   logic rst_core_sync_n;
   logic rst_sample_sync_n;
   logic core_seen_n;
   logic hclk_seen_n;
 
+  assign rst_core_any_n = rst_core_n & ~(core_reset_req & ~scan_mode);
+
   ifd_reset_sync u_rst_core (
     .clk       (clk_core),
-    .rst_n_in  (rst_core_n),
+    .rst_n_in  (rst_core_any_n),
     .scan_mode (scan_mode),
     .rst_n_out (rst_core_sync_n)
   );
@@ -55,7 +60,7 @@
 
   ifd_reset_sync u_rst_core_hclk (
     .clk       (HCLK),
-    .rst_n_in  (rst_core_n),
+    .rst_n_in  (rst_core_any_n),
     .scan_mode (scan_mode),
     .rst_n_out (core_seen_n)
   );
@@ -256,7 +261,9 @@
     .HRESP         (HRESP),
     .HRDATA        (HRDATA),
     .irq           (irq),
+    .bus_active    (hclk_active),
     .core_in_reset (~core_seen_n),
+    .core_reset_req (core_reset_req),
     .start_req     (start_req),
     .start_ack     (start_ack_hclk),
     .hold_gain     (hold_gain),
--- a/rtl/ifd_ahb_slave.sv
+++ b/rtl/ifd_ahb_slave.sv
@@ -15,7 +15,9 @@
   output logic                   HRESP,
   output logic [31:0]            HRDATA,
   output logic                   irq,
+  input  logic                   bus_active,
   input  logic                   core_in_reset,
+  output logic                   core_reset_req,
   output logic                   start_req,
   input  logic                   start_ack,
   output logic [11:0]            hold_gain,
@@ -38,6 +40,7 @@
   localparam logic [9:0]  ADDR_GAIN = 10'h003;
   localparam logic [9:0]  ADDR_RUNCFG = 10'h004;
   localparam logic [9:0]  ADDR_START = 10'h005;
+  localparam logic [9:0]  ADDR_CORE_RESET = 10'h007;
   localparam logic [3:0]  RESULT_PAGE = 4'h1;
   localparam logic [5:0]  LAST_WORD = 6'(WORDS - 1);
 
@@ -51,6 +54,7 @@
   logic       data_start;
   logic [9:0] data_addr;
 
+  logic       core_reset_write;
   logic       run;
   logic       done;
   logic       abort;
@@ -59,7 +63,8 @@
 
   assign transfer = HSEL & HTRANS[1] & HREADY;
   assign bad_access = (HSIZE != 3'b010) | (HADDR[1:0] != 2'b00);
-  assign start_refused = HWRITE & (HADDR[11:2] == ADDR_START) & (run | data_start | core_in_reset);
+  // a START behind a CORE_RESET write would be accepted and then lost to the reset, so it is refused from the write's data phase on
+  assign start_refused = HWRITE & (HADDR[11:2] == ADDR_START) & (run | data_start | core_in_reset | core_reset_write | core_reset_req);
   assign error = bad_access | start_refused;
 
   always_ff @(posedge HCLK or negedge HRESETn) begin
@@ -183,6 +188,26 @@
     end
   end
 
+  // software core reset, four HCLK cycles from the end of the write
+  // HRESETn clears the request only through hclk_active, so the core never sees a clear pulse shorter than one HCLK period
+  logic [1:0] core_reset_count;
+
+  assign core_reset_write = data_write & (data_addr == ADDR_CORE_RESET);
+
+  always_ff @(posedge HCLK) begin
+    if (!bus_active) begin
+      core_reset_req <= 1'b0;
+      core_reset_count <= 2'd0;
+    end else if (core_reset_write) begin
+      core_reset_req <= 1'b1;
+      core_reset_count <= 2'd3;
+    end else if (core_reset_count != 2'd0) begin
+      core_reset_count <= core_reset_count - 2'd1;
+    end else begin
+      core_reset_req <= 1'b0;
+    end
+  end
+
   // start request, raised only once the previous acknowledge is seen low
   logic start_pending;
 
@@ -211,7 +236,8 @@
   logic             last_stored;
   logic [WORDS-1:0] word_enable;
 
-  assign store = res_req & ~res_ack & run & ~reporting;
+  // the core's word and index read 0 as soon as it is reset, while the synchronized request lasts two more edges
+  assign store = res_req & ~res_ack & run & ~reporting & ~core_in_reset;
   assign last_stored = store & (res_index == LAST_WORD);
 
   // the report starts at the edge that sets DONE, so no abort can fall between the two
