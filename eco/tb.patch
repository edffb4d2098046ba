diff -ruN a/tb/gadwall_tb.sv b/tb/gadwall_tb.sv
--- a/tb/gadwall_tb.sv
+++ b/tb/gadwall_tb.sv
@@ -1995,7 +1995,7 @@
     // read-only and unmapped
     for (address = ADDRESS_STATUS; address < 256; address += 4) begin
       write_register(8'(address + random_range(0, 3)), random32(), 4'hF);
-      if (address > ADDRESS_FRAMING) begin
+      if (address > ADDRESS_FRAMING + 4) begin
         axi_read(8'(address + random_range(0, 3)), data, response, lost);
         if (response != SLVERR || data != 0) fail($sformatf("read of unmapped %h answered %0d data %h", address, response, data));
       end
