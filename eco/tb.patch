diff -ruN a/tb/gadwall_model.sv b/tb/gadwall_model.sv
--- a/tb/gadwall_model.sv
+++ b/tb/gadwall_model.sv
@@ -28,7 +28,7 @@
   localparam int ID_KIT = `GADWALL_ID_KIT;
   localparam int ID_GRADE = `GADWALL_ID_GRADE;
   localparam bit [3:0] ID_RELEASE_MAJOR = 4'd2;
-  localparam bit [3:0] ID_RELEASE_MINOR = 4'd0;
+  localparam bit [3:0] ID_RELEASE_MINOR = 4'd1;
   localparam bit [31:0] ID_VALUE = {ID_BLOCK_CODE, 4'(ID_KIT), 4'(ID_GRADE), ID_RELEASE_MAJOR, ID_RELEASE_MINOR};
 
   // Counter indices, in register order from REGIONS
@@ -76,10 +76,11 @@
     return value;
   endfunction
 
-  function automatic bit [31:0] candidate_word(int row, int bin, mask_t mask, bit [5:0] tag, bit overflow, bit last);
+  function automatic bit [31:0] candidate_word(int row, int bin, mask_t mask, bit [5:0] tag, bit overflow, bit last,
+                                               int position);
     bit [2:0] count;
     count = 3'($countones(mask));
-    return {6'b0, last, overflow, tag, count, mask, 5'(bin), 4'(row)};
+    return {3'b0, 3'(position), last, overflow, tag, count, mask, 5'(bin), 4'(row)};
   endfunction
 
   // One region's accumulator and its peaks
@@ -147,7 +148,7 @@
       sent = overflow ? SLOTS : peak_rows.size();
       for (int index = 0; index < sent; index++)
         words.push_back(candidate_word(peak_rows[index], peak_bins[index], grid[peak_rows[index]][peak_bins[index]],
-                                       tag, overflow, index == sent - 1));
+                                       tag, overflow, index == sent - 1, index));
       return peak_rows.size();
     endfunction
   endclass
diff -ruN a/tb/gadwall_tb.sv b/tb/gadwall_tb.sv
--- a/tb/gadwall_tb.sv
+++ b/tb/gadwall_tb.sv
@@ -596,6 +596,53 @@
     return text;
   endfunction
 
+  // Sequence field, judged from the port alone and apart from the model. A region's candidates leave in
+  // consecutive cycles, so the first after an idle cycle or after a last starts a region. Only a core
+  // reset may cut a region before its last candidate.
+  int sequence_position = -1;
+  bit [5:0] sequence_tag = '0;
+  int sequence_regions = 0;
+  int sequence_candidates = 0;
+
+  function automatic void check_sequence(bit valid, bit [31:0] data);
+    int field;
+    if (!valid) begin
+      if (sequence_position >= 0 && lenient_until < 0)
+        fail($sformatf("region with tag %0d stopped after candidate %0d without its last", sequence_tag,
+                       sequence_position));
+      sequence_position = -1;
+      return;
+    end
+
+    if (sequence_position >= 0 && data[23:18] != sequence_tag) begin
+      fail($sformatf("candidate %h with tag %0d follows candidate %0d of the region with tag %0d without its last",
+                     data, data[23:18], sequence_position, sequence_tag));
+      sequence_position = -1;
+    end
+    if (sequence_position < 0) begin
+      sequence_tag = data[23:18];
+      sequence_regions++;
+    end
+    sequence_position++;
+    sequence_candidates++;
+    field = int'(data[28:26]);
+
+    if (data[31:29] != 0)
+      fail($sformatf("region with tag %0d, candidate %0d: bits 31:29 are %b in %h", sequence_tag, sequence_position,
+                     data[31:29], data));
+    if (sequence_position >= SLOTS)
+      fail($sformatf("region with tag %0d, candidate %0d: more than %0d candidates", sequence_tag, sequence_position,
+                     SLOTS));
+    else if (field != sequence_position)
+      fail($sformatf("region with tag %0d, candidate %0d%s: sequence %0d, expected %0d, in %h", sequence_tag,
+                     sequence_position, data[25] ? $sformatf(", the last of %0d", sequence_position + 1) : "", field,
+                     sequence_position, data));
+    if (data[25] && data[24] && sequence_position != SLOTS - 1)
+      fail($sformatf("region with tag %0d overflowed and ended at candidate %0d, expected %0d", sequence_tag,
+                     sequence_position, SLOTS - 1));
+    if (data[25]) sequence_position = -1;
+  endfunction
+
   function automatic void check_candidates();
     expected_region region;
     bit valid;
@@ -611,6 +658,7 @@
       return;
     end
     if (!valid && data != 0) fail($sformatf("cand_data %h while cand_valid is low", data));
+    check_sequence(valid, data);
 
     // First cycles of a core reset: the stream may stop at any point
     if (lenient_until >= 0) begin
@@ -1029,7 +1077,7 @@
   // ID answers OKAY with the level's value in every state of the core, and raises s_axi_rvalid at edge 0.
   // The release is written here and in the model, never taken from the defines that the RTL reads.
   localparam bit [3:0] BENCH_RELEASE_MAJOR = 4'd2;
-  localparam bit [3:0] BENCH_RELEASE_MINOR = 4'd0;
+  localparam bit [3:0] BENCH_RELEASE_MINOR = 4'd1;
 
   int id_reads = 0;
 
@@ -2964,6 +3012,9 @@
     wait_quiet();
     expect_counters();
     if (regions_checked == 0) fail("no region was checked");
+    if (sequence_candidates < candidates_checked)
+      fail($sformatf("the sequence check saw %0d candidates, fewer than the %0d compared with the model",
+                     sequence_candidates, candidates_checked));
     if (worst_latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles over the limit", worst_latency));
     $display("regions %0d candidates %0d core resets %0d configuration resets %0d", regions_checked,
              candidates_checked, core_resets, cfg_resets);
@@ -2971,6 +3022,7 @@
       $display("regions open to two configurations %0d: old %0d new %0d either %0d", open_regions, open_regions_old,
                open_regions_new, open_regions - open_regions_old - open_regions_new);
     if (id_reads > 0) $display("ID reads %0d", id_reads);
+    $display("sequence checked on %0d candidates in %0d regions", sequence_candidates, sequence_regions);
     $display("FIGURE latency_cycles %0d", worst_latency);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) $display("BENCH PASS");
