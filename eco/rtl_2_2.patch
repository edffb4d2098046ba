--- a/rtl/gadwall_config_slave.sv
+++ b/rtl/gadwall_config_slave.sv
@@ -1,8 +1,9 @@
 // AXI4-Lite slave and register file on the configuration clock. It serves one
 // transaction at a time, a write before a read when both are waiting, with
-// every AXI output driven from a flop. A commit copies the staging registers
-// into the hold register and raises a level request to the core, and counter
-// reads go through a second request and acknowledge pair with a time-out.
+// every AXI output driven from a flop (the top then clears the two response
+// valids with the reset port). A commit copies the staging registers into the
+// hold register and raises a level request to the core, and counter reads go
+// through a second request and acknowledge pair with a time-out.
 // The identification register answers from constants and tie cells alone.
 module gadwall_config_slave (
   input  logic        clk,
--- a/rtl/gadwall_htf.sv
+++ b/rtl/gadwall_htf.sv
@@ -61,6 +61,8 @@
   logic snapshot_acknowledge;
   logic [31:0] snapshot_value;
   logic unused_scan_in;
+  logic slave_bvalid;
+  logic slave_rvalid;
 
   // Resets
   gadwall_reset_sync core_reset_sync (
@@ -89,13 +91,13 @@
     .s_axi_wready        (s_axi_wready),
     .s_axi_wdata         (s_axi_wdata),
     .s_axi_wstrb         (s_axi_wstrb),
-    .s_axi_bvalid        (s_axi_bvalid),
+    .s_axi_bvalid        (slave_bvalid),
     .s_axi_bready        (s_axi_bready),
     .s_axi_bresp         (s_axi_bresp),
     .s_axi_arvalid       (s_axi_arvalid),
     .s_axi_arready       (s_axi_arready),
     .s_axi_araddr        (s_axi_araddr),
-    .s_axi_rvalid        (s_axi_rvalid),
+    .s_axi_rvalid        (slave_rvalid),
     .s_axi_rready        (s_axi_rready),
     .s_axi_rdata         (s_axi_rdata),
     .s_axi_rresp         (s_axi_rresp),
@@ -113,6 +115,11 @@
     .snapshot_value      (snapshot_value)
   );
 
+  // AXI wants both response valids low in reset, so we clear them with the port at once, as an
+  // asynchronous clear would. The slave's synchronized reset drops the response two edges later.
+  assign s_axi_bvalid = slave_bvalid & cfg_rst_n;
+  assign s_axi_rvalid = slave_rvalid & cfg_rst_n;
+
   // Core clock domain
   gadwall_core_control core_control (
     .clk                 (clk),
