--- a/rtl/rrc.sv
+++ b/rtl/rrc.sv
@@ -271,6 +271,12 @@
   logic bridge_done;
   logic [31:0] bridge_read_data;
 
+  // hreadyout is high from the assertion of hresetn itself, which AHB-Lite allows at any
+  // time, while the slave's register and its accept term take the reset at the next edge
+  logic ahb_ready;
+
+  assign hreadyout = ahb_ready | !hresetn;
+
   rrc_ahb_regs u_ahb_regs (
     .hclk(hclk),
     .hresetn(hresetn),
@@ -282,7 +288,7 @@
     .hsize(hsize),
     .hwdata(hwdata),
     .hready(hready),
-    .hreadyout(hreadyout),
+    .hreadyout(ahb_ready),
     .hrdata(hrdata),
     .hresp(hresp),
     .core_rst_n(core_rst_n),
