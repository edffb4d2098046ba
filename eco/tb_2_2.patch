diff -ruN a/tb/gadwall_model.sv b/tb/gadwall_model.sv
--- a/tb/gadwall_model.sv
+++ b/tb/gadwall_model.sv
@@ -28,7 +28,7 @@
   localparam int ID_KIT = `GADWALL_ID_KIT;
   localparam int ID_GRADE = `GADWALL_ID_GRADE;
   localparam bit [3:0] ID_RELEASE_MAJOR = 4'd2;
-  localparam bit [3:0] ID_RELEASE_MINOR = 4'd1;
+  localparam bit [3:0] ID_RELEASE_MINOR = 4'd2;
   localparam bit [31:0] ID_VALUE = {ID_BLOCK_CODE, 4'(ID_KIT), 4'(ID_GRADE), ID_RELEASE_MAJOR, ID_RELEASE_MINOR};
 
   // Counter indices, in register order from REGIONS
diff -ruN a/tb/gadwall_tb.sv b/tb/gadwall_tb.sv
--- a/tb/gadwall_tb.sv
+++ b/tb/gadwall_tb.sv
@@ -99,7 +99,8 @@
 
   // Run settings
   string test_name = "workload";
-  bit test_started = 1'b0;
+  string tests[$];
+  event test_start;
   bit test_finished = 1'b0;
   int seed = 1;
   real period_ns = 1.0;
@@ -801,15 +802,16 @@
     end
     // Edges count from the first that samples cfg_rst_n low, and again from the first that samples it
     // high. The slave's reset acts at edge settle of the first count and ends at edge settle of the
-    // second. No transfer may be taken at or between those edges, and response valids are low from the
-    // edge after the first.
+    // second. No transfer may be taken at or between those edges. Response valids are low at every edge
+    // of the first count (check_reset_valids) and up to edge settle of the second.
     settle = scan_mode ? RESET_SETTLE_SCAN : RESET_SETTLE;
     if (!cfg_rst_n || cfg_cycle - cfg_release_cycle + 1 <= settle) begin
       if ((cfg_rst_n || cfg_cycle - cfg_reset_cycle + 1 >= settle) && (s_axi_awready || s_axi_wready || s_axi_arready))
         fail($sformatf("AXI ready high at edge %0d of the configuration reset",
                        cfg_rst_n ? cfg_cycle - cfg_release_cycle + 1 : cfg_cycle - cfg_reset_cycle + 1));
-      if ((cfg_rst_n || cfg_cycle - cfg_reset_cycle + 1 > settle) && (s_axi_bvalid || s_axi_rvalid))
-        fail("AXI response valid during the configuration reset");
+      if (cfg_rst_n && (s_axi_bvalid || s_axi_rvalid))
+        fail($sformatf("AXI response valid at rise edge %0d of the configuration reset",
+                       cfg_cycle - cfg_release_cycle + 1));
       write_open = 1'b0;
       read_open = 1'b0;
       b_held = 1'b0;
@@ -845,6 +847,31 @@
     if (ar_taken) read_open = 1'b1;
   endfunction
 
+  // Response valids in a configuration reset
+  // The port itself clears both valids, so they must be known low at every edge that samples it low. We
+  // judge from the first edge of the run on, unlike monitor_axi, because the slave's flops may start high.
+  // Each reset fails once, at its first such edge, and the others are counted for the closing line.
+  int reset_valid_edges = 0;
+  int power_up_valid_edges = 0;
+  int reset_valid_faults = 0;
+  int reset_valid_reported = -1;
+
+  always @(cfg_sample) if (!cfg_rst_n) check_reset_valids();
+
+  function automatic void check_reset_valids();
+    string reset;
+    reset_valid_edges++;
+    if (cfg_resets == 0) power_up_valid_edges++;
+    if (s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0) return;
+    reset_valid_faults++;
+    if (reset_valid_reported == cfg_resets) return;
+    reset_valid_reported = cfg_resets;
+    reset = "a configuration reset";
+    if (cfg_resets == 0) reset = "the power-up reset";
+    fail($sformatf("s_axi_bvalid %b s_axi_rvalid %b at edge %0d of %s", s_axi_bvalid, s_axi_rvalid,
+                   cfg_cycle - cfg_reset_cycle + 1, reset));
+  endfunction
+
   // AXI master. Each loop step samples before a rising edge and drives after it.
   longint write_taken_cycle = 0;
   longint write_taken_cfg = 0;
@@ -1077,7 +1104,7 @@
   // ID answers OKAY with the level's value in every state of the core, and raises s_axi_rvalid at edge 0.
   // The release is written here and in the model, never taken from the defines that the RTL reads.
   localparam bit [3:0] BENCH_RELEASE_MAJOR = 4'd2;
-  localparam bit [3:0] BENCH_RELEASE_MINOR = 4'd1;
+  localparam bit [3:0] BENCH_RELEASE_MINOR = 4'd2;
 
   int id_reads = 0;
 
@@ -2566,11 +2593,12 @@
   // An access in flight as cfg_rst_n falls. Edges count from the first that samples cfg_rst_n low
   // (edge 1), and from the first that samples it high again (rise edge 1). The master raises valid for
   // edge offer, holds it until the transfer and takes the response from edge take on. A transfer at
-  // edge 1 or 2 is served as usual, but its response is lost unless taken by edge 3. From edge 3 nothing
-  // is taken until rise edge 4, where the held access is served as after any reset.
+  // edge 1 or 2 is still served, but the port holds its response valid low until the slave's reset
+  // clears it, so the access is lost whatever take is. From edge 3 nothing is taken until rise edge 4,
+  // where the held access is served as after any reset.
   task automatic access_across_reset(bit write, int offer, int take, bit [7:0] address = 8'h08);
     bit [31:0] value;
-    bit [31:0] prior;
+    bit [31:0] wanted_data;
     bit [31:0] data;
     bit [1:0] response;
     bit commit;
@@ -2587,7 +2615,7 @@
     string place;
     string outcome;
     value = random32() & 32'h3FFF_3FFF;
-    prior = (address == ADDRESS_ID) ? ID_VALUE : registers.layer_word[2];
+    wanted_data = (address == ADDRESS_ID) ? ID_VALUE : 32'h0;
     transfer_edge = 0;
     transfer_rise = 0;
     response_edge = 0;
@@ -2628,7 +2656,7 @@
 
     // expected from the rule
     wanted_transfer = (offer + 1 < RESET_SETTLE) ? offer + 1 : 0;
-    answer_due = wanted_transfer == 0 || take <= RESET_SETTLE;
+    answer_due = wanted_transfer == 0;
     kind = write ? "write" : "read";
     if (!answered) outcome = "response lost";
     else if (response_edge < 0) outcome = $sformatf("answered at rise edge %0d", -response_edge);
@@ -2650,9 +2678,8 @@
     if (answered && response != ((write && address == ADDRESS_ID) ? SLVERR : OKAY))
       fail($sformatf("%s of %h offered for edge %0d of a configuration reset answered %0d, expected %0d", kind, address,
                      offer, response, (write && address == ADDRESS_ID) ? SLVERR : OKAY));
-    if (answered && !write && data != ((wanted_transfer > 0 || address == ADDRESS_ID) ? prior : 32'h0))
-      fail($sformatf("read of %h across a configuration reset gave %h, expected %h", address, data,
-                     (wanted_transfer > 0 || address == ADDRESS_ID) ? prior : 32'h0));
+    if (answered && !write && data != wanted_data)
+      fail($sformatf("read of %h across a configuration reset gave %h, expected %h", address, data, wanted_data));
     if (write && taken && transfer_rise > 0) void'(registers.write(address, value, 4'hF, 1'b0, commit));
     check_staging();
     if (address == ADDRESS_ID)
@@ -2867,6 +2894,157 @@
     scan_mode = 1'b0;
   endtask
 
+  // A response held on B or R as cfg_rst_n falls. The master keeps its ready low through the reset, so
+  // the slave's own flop still holds the response up to edge 3 and only the port keeps it off the bus.
+  // Readies then go high for watch edges, in which the lost response must not come back.
+  localparam int HELD_WATCH = 16;
+
+  int held_responses = 0;
+
+  task automatic held_across_reset(bit write, bit [7:0] address, int hold);
+    bit [31:0] value;
+    bit [31:0] wanted;
+    bit [1:0] wanted_response;
+    bit [31:0] data;
+    bit [1:0] response;
+    bit commit;
+    bit lost;
+    bit pending;
+    bit ready;
+    int counter;
+    int waited;
+    int valid_edges;
+    int low_edges;
+    int valid_high_edges;
+    int first_high;
+    int reappeared;
+    string access;
+    access = $sformatf("read of %h", address);
+    if (write) access = $sformatf("write of %h", address);
+    $display("axi_reset: %s held for %0d more edges", access, hold);
+    settle();
+    counter = (address >= ADDRESS_REGIONS && address <= ADDRESS_FRAMING) ? (address - ADDRESS_REGIONS) / 4 : -1;
+    value = random32();
+    wanted = '0;
+    wanted_response = OKAY;
+    if (write) wanted_response = registers.write(address, value, 4'hF, 1'b0, commit);
+    else if (address == ADDRESS_STATUS) wanted = 32'h2;
+    else if (counter >= 0) wanted = events_total(counter);
+    else wanted_response = registers.read(address, wanted);
+
+    // transfer
+    @(negedge cfg_clk);
+    drive_reset_access(write, address, value, 1'b1, 1'b0);
+    waited = 0;
+    forever begin
+      @(cfg_sample);
+      if (write ? (s_axi_awready && s_axi_wready) : s_axi_arready) break;
+      if (++waited > AXI_TIMEOUT) begin
+        fail($sformatf("%s not taken", access));
+        break;
+      end
+    end
+    @(negedge cfg_clk);
+    drive_reset_access(write, address, value, 1'b0, 1'b0);
+
+    // response held for hold edges after the first, then the reset
+    valid_edges = 0;
+    waited = 0;
+    while (valid_edges <= hold) begin
+      @(cfg_sample);
+      if (write ? s_axi_bvalid : s_axi_rvalid) valid_edges++;
+      if (++waited > AXI_TIMEOUT + hold) begin
+        fail($sformatf("%s gave no response to hold", access));
+        return;
+      end
+    end
+    response = write ? s_axi_bresp : s_axi_rresp;
+    data = s_axi_rdata;
+    if (response != wanted_response || (!write && data != wanted))
+      fail($sformatf("%s held before the reset: data %h response %0d, expected %h response %0d", access, data,
+                     response, wanted, wanted_response));
+    start_configuration_reset();
+
+    // every edge that samples cfg_rst_n low
+    low_edges = 0;
+    valid_high_edges = 0;
+    first_high = 0;
+    forever begin
+      @(cfg_sample);
+      if (cfg_rst_n) break;
+      low_edges++;
+      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
+        valid_high_edges++;
+        if (first_high == 0) first_high = low_edges;
+      end
+    end
+    if (low_edges < CFG_RESET_CFG)
+      fail($sformatf("%s: cfg_rst_n sampled low at %0d edges, expected at least %0d", access, low_edges,
+                     CFG_RESET_CFG));
+    if (valid_high_edges > 0)
+      fail($sformatf("%s held as cfg_rst_n fell: a response valid not low at %0d of %0d edges, first at edge %0d",
+                     access, valid_high_edges, low_edges, first_high));
+
+    // the lost response stays lost, this sample being rise edge 1
+    reappeared = 0;
+    for (int rise = 1; rise <= HELD_WATCH; rise++) begin
+      if ((s_axi_bvalid || s_axi_rvalid) && reappeared == 0) reappeared = rise;
+      @(negedge cfg_clk);
+      s_axi_bready = 1'b1;
+      s_axi_rready = 1'b1;
+      @(cfg_sample);
+    end
+    @(negedge cfg_clk);
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (reappeared > 0)
+      fail($sformatf("%s: a response valid at rise edge %0d with no access since the reset", access, reappeared));
+    wait_resets();
+    held_responses++;
+
+    // the same access answered normally
+    if (write) begin
+      write_register(address, random32());
+      read_register(address, data);
+    end
+    else if (address == ADDRESS_STATUS) begin
+      read_status(pending, ready);
+      if (pending || !ready) fail($sformatf("STATUS pending %b ready %b after a held read was lost", pending, ready));
+    end
+    else if (address == ADDRESS_ID) read_id("after a held read of ID was lost to a configuration reset");
+    else if (counter >= 0) begin
+      read_counter(counter, data, response, lost);
+      if (lost || response != OKAY || data != events_total(counter))
+        fail($sformatf("%s after a held read was lost answered %0d data %0d, expected %0d", counter_name(counter),
+                       response, data, events_total(counter)));
+    end
+    else read_register(address, data);
+    check_staging();
+  endtask
+
+  // Configuration reset with a response held on B, then on R for each kind of register
+  task automatic test_axi_reset();
+    wait_quiet();
+    for (int round = 0; round < 2; round++) begin
+      int hold;
+      hold = (round == 0) ? 0 : random_range(1, 3);
+      write_register(ADDRESS_LAYER0, random32() | 32'h1);
+      held_across_reset(1'b1, ADDRESS_LAYER0, hold);
+      write_register(ADDRESS_LAYER0, random32() | 32'h1);
+      held_across_reset(1'b0, ADDRESS_LAYER0, hold);
+      held_across_reset(1'b0, ADDRESS_STATUS, hold);
+      held_across_reset(1'b0, ADDRESS_ID, hold);
+      for (int index = 0; index < COUNTERS; index++) held_across_reset(1'b0, ADDRESS_REGIONS + 8'(4 * index), hold);
+    end
+    $display("axi_reset: done");
+
+    // power-up, judged by check_reset_valids from the first edge of the run
+    if (power_up_valid_edges < CFG_RESET_CFG)
+      fail($sformatf("response valids judged at %0d edges of the power-up reset, expected at least %0d",
+                     power_up_valid_edges, CFG_RESET_CFG));
+    $display("held responses lost to a configuration reset %0d", held_responses);
+  endtask
+
   // Clocks, watchdog and output checks start once the plusargs are read
   bit settings_done = 1'b0;
 
@@ -2902,89 +3080,86 @@
   // Tests
   // Each test runs in a process of its own, so that the simulator builds each as a routine of its own
   // rather than one routine of every test, which took ten minutes to compile.
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "workload") begin
       test_workload();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "random") begin
       test_random();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "peaks") begin
       test_peaks();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "framing") begin
       test_framing();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "commit") begin
       test_commit();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "snapshot") begin
       test_snapshot();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "registers") begin
       test_registers();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "core_reset") begin
       test_core_reset();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "cfg_reset") begin
       test_cfg_reset();
       test_finished = 1'b1;
     end
-  end
 
-  initial begin
-    wait (test_started);
+  always @(test_start)
     if (test_name == "resets_min") begin
       test_resets_min();
       test_finished = 1'b1;
     end
-  end
+
+  always @(test_start)
+    if (test_name == "axi_reset") begin
+      test_axi_reset();
+      test_finished = 1'b1;
+    end
 
   initial begin
     int value;
+    int start;
+    bit unknown;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+
+    // Sign-off takes at most twelve runs, so a short test may follow another in one run, as in
+    // +test=cfg_reset+axi_reset. The tests run in the order given, after one startup.
+    start = 0;
+    for (int position = 0; position <= test_name.len(); position++)
+      if (position == test_name.len() || test_name[position] == "+") begin
+        tests.push_back(test_name.substr(start, position - 1));
+        start = position + 1;
+      end
     if ($value$plusargs("seed=%d", value)) seed = value;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
     void'($value$plusargs("cfg_ratio=%f", cfg_ratio));
@@ -3001,13 +3176,20 @@
     settings_done = 1'b1;
     check_id_defines();
     startup();
-    if (!(test_name inside {"workload", "random", "peaks", "framing", "commit", "snapshot", "registers",
-                            "core_reset", "cfg_reset", "resets_min"}))
-      fail($sformatf("unknown test %s", test_name));
-    else begin
-      test_started = 1'b1;
-      wait (test_finished);
-    end
+    unknown = 1'b0;
+    foreach (tests[index])
+      if (!(tests[index] inside {"workload", "random", "peaks", "framing", "commit", "snapshot", "registers",
+                                 "core_reset", "cfg_reset", "resets_min", "axi_reset"})) begin
+        fail($sformatf("unknown test %s", tests[index]));
+        unknown = 1'b1;
+      end
+    if (!unknown)
+      foreach (tests[index]) begin
+        test_name = tests[index];
+        test_finished = 1'b0;
+        -> test_start;
+        wait (test_finished);
+      end
 
     wait_quiet();
     expect_counters();
@@ -3022,6 +3204,8 @@
       $display("regions open to two configurations %0d: old %0d new %0d either %0d", open_regions, open_regions_old,
                open_regions_new, open_regions - open_regions_old - open_regions_new);
     if (id_reads > 0) $display("ID reads %0d", id_reads);
+    $display("response valids judged at %0d edges with cfg_rst_n low, %0d of them at power-up, %0d not low",
+             reset_valid_edges, power_up_valid_edges, reset_valid_faults);
     $display("sequence checked on %0d candidates in %0d regions", sequence_candidates, sequence_regions);
     $display("FIGURE latency_cycles %0d", worst_latency);
     $display("FIGURE cycles %0d", cycle);
