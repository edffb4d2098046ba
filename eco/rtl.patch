--- a/rtl/gadwall_candidate_queue.sv
+++ b/rtl/gadwall_candidate_queue.sv
@@ -238,6 +238,8 @@
   end
 
   // Output register, zero between candidates
+  // The sequence field is the drain index, so a candidate's place in its
+  // region goes out with it.
   assign drain_entry = slot_store[drain_bank][drain_index];
   assign drain_count = 3'(drain_entry[0]) + 3'(drain_entry[1]) + 3'(drain_entry[2])
                      + 3'(drain_entry[3]) + 3'(drain_entry[4]) + 3'(drain_entry[5]);
@@ -248,7 +250,7 @@
       cand_data <= '0;
     end else begin
       cand_valid <= 1'b1;
-      cand_data <= {6'b0, drain_index == drain_final, drain_overflow, bank_tag[drain_bank], drain_count, drain_entry[5:0], drain_entry[10:6], drain_entry[14:11]};
+      cand_data <= {3'b0, drain_index, drain_index == drain_final, drain_overflow, bank_tag[drain_bank], drain_count, drain_entry[5:0], drain_entry[10:6], drain_entry[14:11]};
     end
   end
 
