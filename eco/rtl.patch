diff -ruN a/rtl/gadwall_config_slave.sv b/rtl/gadwall_config_slave.sv
--- a/rtl/gadwall_config_slave.sv
+++ b/rtl/gadwall_config_slave.sv
@@ -3,6 +3,7 @@
 // every AXI output driven from a flop. A commit copies the staging registers
 // into the hold register and raises a level request to the core, and counter
 // reads go through a second request and acknowledge pair with a time-out.
+// The identification register answers from constants and tie cells alone.
 module gadwall_config_slave (
   input  logic        clk,
   input  logic        reset,
@@ -43,8 +44,15 @@
   localparam logic [5:0] STATUS_WORD = 6'd8;
   localparam logic [5:0] FIRST_COUNTER_WORD = 6'd9;
   localparam logic [5:0] LAST_COUNTER_WORD = 6'd13;
+  localparam logic [5:0] ID_WORD = 6'd14;
   localparam logic [3:0] SNAPSHOT_TIMEOUT = 4'd15;
 
+  // Identification: the kit and grade come from the level's design file
+  localparam logic [15:0] BLOCK_CODE = 16'h4854;
+  localparam logic [3:0] ID_KIT = 4'(`GADWALL_ID_KIT);
+  localparam logic [3:0] ID_GRADE = 4'(`GADWALL_ID_GRADE);
+  localparam logic [7:0] RELEASE = 8'h13;
+
   logic write_phase;
   logic write_response;
   logic read_phase;
@@ -93,6 +101,7 @@
   logic snapshot_done;
   logic read_finish;
   logic snapshot_raise;
+  logic [7:0] release_bits;
   logic [31:0] register_value;
   logic register_error;
   logic unused_port_bits;
@@ -329,6 +338,17 @@
     end
   end
 
+  // Release number
+  // Each bit has a tie cell of its own, so that a metal-only change can
+  // move it to a spare tie of the other value.
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : release_tie
+    gadwall_tie_cell #(
+      .VALUE(RELEASE[bit_index])
+    ) tie (
+      .q(release_bits[bit_index])
+    );
+  end
+
   // Register read
   always_comb begin
     register_value = '0;
@@ -344,6 +364,8 @@
     end else if (word == STATUS_WORD) begin
       register_value[0] = commit_pending;
       register_value[1] = ready_synced;
+    end else if (word == ID_WORD) begin
+      register_value = {BLOCK_CODE, ID_KIT, ID_GRADE, release_bits};
     end else begin
       register_error = 1'b1;
     end
diff -ruN a/rtl/kit/asap7/gadwall_tie_cell.sv b/rtl/kit/asap7/gadwall_tie_cell.sv
--- a/rtl/kit/asap7/gadwall_tie_cell.sv
+++ b/rtl/kit/asap7/gadwall_tie_cell.sv
@@ -0,0 +1,18 @@
+// Tie cell of one constant, ASAP7
+module gadwall_tie_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic q
+);
+
+  if (VALUE) begin : high
+    TIEHIx1_ASAP7_75t_R tie (
+      .H(q)
+    );
+  end else begin : low
+    TIELOx1_ASAP7_75t_R tie (
+      .L(q)
+    );
+  end
+
+endmodule
diff -ruN a/rtl/kit/ihp/gadwall_tie_cell.sv b/rtl/kit/ihp/gadwall_tie_cell.sv
--- a/rtl/kit/ihp/gadwall_tie_cell.sv
+++ b/rtl/kit/ihp/gadwall_tie_cell.sv
@@ -0,0 +1,18 @@
+// Tie cell of one constant, IHP SG13G2
+module gadwall_tie_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic q
+);
+
+  if (VALUE) begin : high
+    sg13g2_tiehi tie (
+      .L_HI(q)
+    );
+  end else begin : low
+    sg13g2_tielo tie (
+      .L_LO(q)
+    );
+  end
+
+endmodule
