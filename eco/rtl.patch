--- a/rtl/gadwall_candidate_queue.sv
+++ b/rtl/gadwall_candidate_queue.sv
@@ -242,13 +242,14 @@
   assign drain_count = 3'(drain_entry[0]) + 3'(drain_entry[1]) + 3'(drain_entry[2])
                      + 3'(drain_entry[3]) + 3'(drain_entry[4]) + 3'(drain_entry[5]);
 
+  // The drain index goes out as the candidate's sequence number in its region.
   always_ff @(posedge clk) begin
     if (reset || !drain_active) begin
       cand_valid <= 1'b0;
       cand_data <= '0;
     end else begin
       cand_valid <= 1'b1;
-      cand_data <= {6'b0, drain_index == drain_final, drain_overflow, bank_tag[drain_bank], drain_count, drain_entry[5:0], drain_entry[10:6], drain_entry[14:11]};
+      cand_data <= {3'b0, drain_index, drain_index == drain_final, drain_overflow, bank_tag[drain_bank], drain_count, drain_entry[5:0], drain_entry[10:6], drain_entry[14:11]};
     end
   end
 
