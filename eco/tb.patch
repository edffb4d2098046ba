diff -ruN a/tb/gadwall_model.sv b/tb/gadwall_model.sv
--- a/tb/gadwall_model.sv
+++ b/tb/gadwall_model.sv
@@ -17,9 +17,18 @@
   localparam bit [7:0] ADDRESS_OVERFLOWS = 8'h2C;
   localparam bit [7:0] ADDRESS_DROPPED = 8'h30;
   localparam bit [7:0] ADDRESS_FRAMING = 8'h34;
+  localparam bit [7:0] ADDRESS_ID = 8'h38;
   localparam bit [1:0] OKAY = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
 
+  // Identification register. Kit and grade come from the level's defines, which must be given.
+  localparam bit [15:0] ID_BLOCK_CODE = 16'h4854;
+  localparam int ID_KIT = `GADWALL_ID_KIT;
+  localparam int ID_GRADE = `GADWALL_ID_GRADE;
+  localparam bit [3:0] ID_RELEASE_MAJOR = 4'd1;
+  localparam bit [3:0] ID_RELEASE_MINOR = 4'd3;
+  localparam bit [31:0] ID_VALUE = {ID_BLOCK_CODE, 4'(ID_KIT), 4'(ID_GRADE), ID_RELEASE_MAJOR, ID_RELEASE_MINOR};
+
   // Counter indices, in register order from REGIONS
   localparam int COUNT_REGIONS = 0;
   localparam int COUNT_CANDIDATES = 1;
@@ -298,7 +307,7 @@
       return SLVERR;
     endfunction
 
-    // Reads of the staging registers; STATUS and the counters come from elsewhere
+    // Reads of the staging registers and ID; STATUS and the counters come from elsewhere
     function bit [1:0] read(bit [7:0] address, output bit [31:0] data);
       bit [7:0] word;
       word = {address[7:2], 2'b00};
@@ -315,6 +324,10 @@
         data = {31'b0, enable};
         return OKAY;
       end
+      if (word == ADDRESS_ID) begin
+        data = ID_VALUE;
+        return OKAY;
+      end
       return SLVERR;
     endfunction
   endclass
diff -ruN a/tb/gadwall_tb.sv b/tb/gadwall_tb.sv
--- a/tb/gadwall_tb.sv
+++ b/tb/gadwall_tb.sv
@@ -1024,6 +1024,62 @@
     if (pending || !ready) seen_busy = 1'b1;
   endtask
 
+  // ID answers OKAY with the level's value in every state of the core, and raises s_axi_rvalid at edge 0
+  int id_reads = 0;
+
+  function automatic void check_id(bit [31:0] data, bit [1:0] response, string moment);
+    if (response != OKAY) begin
+      fail($sformatf("ID read %s answered %0d data %h", moment, response, data));
+      return;
+    end
+    if (data[31:16] != ID_BLOCK_CODE)
+      fail($sformatf("ID read %s gave block code %h, expected %h", moment, data[31:16], ID_BLOCK_CODE));
+    if (data[15:12] != ID_KIT) fail($sformatf("ID read %s gave kit %0d, expected %0d", moment, data[15:12], ID_KIT));
+    if (data[11:8] != ID_GRADE)
+      fail($sformatf("ID read %s gave grade %0d, expected %0d", moment, data[11:8], ID_GRADE));
+    if (data[7:4] != ID_RELEASE_MAJOR)
+      fail($sformatf("ID read %s gave release major %0d, expected %0d", moment, data[7:4], ID_RELEASE_MAJOR));
+    if (data[3:0] != ID_RELEASE_MINOR)
+      fail($sformatf("ID read %s gave release minor %0d, expected %0d", moment, data[3:0], ID_RELEASE_MINOR));
+    id_reads++;
+  endfunction
+
+  task automatic read_id(string moment);
+    bit [31:0] data;
+    bit [1:0] response;
+    bit lost;
+    axi_read(ADDRESS_ID + 8'(random_range(0, 3)), data, response, lost);
+    if (lost) begin
+      fail($sformatf("ID read %s lost", moment));
+      return;
+    end
+    check_id(data, response, moment);
+    if (read_valid_cfg - (read_taken_cfg + 1) != 0)
+      fail($sformatf("ID read %s raised s_axi_rvalid at edge %0d, expected 0", moment,
+                     read_valid_cfg - (read_taken_cfg + 1)));
+  endtask
+
+  task automatic write_id(bit [31:0] value, bit [3:0] strobe);
+    bit [1:0] response;
+    bit lost;
+    axi_write(ADDRESS_ID + 8'(random_range(0, 3)), value, strobe, response, lost);
+    if (lost) fail($sformatf("write of %h to ID with strobe %b lost", value, strobe));
+    else if (response != SLVERR)
+      fail($sformatf("write of %h to ID with strobe %b answered %0d, expected SLVERR", value, strobe, response));
+  endtask
+
+  // The defines must give the kit and grade whose core clock the run applies. IHP runs at 5.714 ns, and
+  // the ASAP7 grades at 0.943 and 0.833 ns, so 2 ns and 0.89 ns tell them apart.
+  function automatic void check_id_defines();
+    int kit;
+    int grade;
+    kit = (period_ns > 2.0) ? 1 : 0;
+    grade = (period_ns < 0.89) ? 1 : 0;
+    if (ID_KIT != kit || ID_GRADE != grade)
+      fail($sformatf("defines give kit %0d grade %0d, but a %.3f ns core clock is that of kit %0d grade %0d", ID_KIT,
+                     ID_GRADE, period_ns, kit, grade));
+  endfunction
+
   // Poll STATUS until the core is ready and nothing is pending, then take the reload or commit as done
   task automatic settle();
     bit pending;
@@ -1800,6 +1856,7 @@
     commit_write(1'b1);
     read_status(pending, ready);
     if (!pending) fail("commit_pending low with the core clock stopped");
+    read_id("with the core clock stopped and a commit pending");
     stage(grid_config(1));
     commit_write(1'b0, 1'b1);
     read_register(ADDRESS_CONTROL, data);
@@ -1875,6 +1932,13 @@
       expect_counter_bounded(random_range(0, COUNTERS - 1));
       wait_clk(random_range(0, 40));
     end
+
+    // ID straight after a counter read, while its handshake returns to idle
+    for (int index = 0; index < COUNTERS; index++) begin
+      read_counter(index, value, response, lost);
+      if (response != OKAY) fail($sformatf("%s read under traffic answered %0d", counter_name(index), response));
+      read_id("right after a counter read");
+    end
     stop_frames();
     wait_quiet();
     expect_counters();
@@ -1888,6 +1952,9 @@
         fail($sformatf("counter read with the core clock stopped answered %0d data %h", response, value));
       check_timeout_edge();
     end
+    read_id("with the core clock stopped after a counter time-out");
+    write_id(random32(), 4'(random32()));
+    read_id("with the core clock stopped after a write of ID");
     read_status(pending, ready);
     if (!ready) fail("core_ready low with the core clock stopped");
     clk_running = 1'b1;
@@ -1904,10 +1971,12 @@
     // reads during a core reset and before the reload has finished
     sustained = 1'b1;
     wait_clk(random_range(20, 60));
-    start_core_reset(100, 50);
+    read_id("in traffic before a core reset");
+    start_core_reset(120, 60);
     wait_cfg(10);
     read_status(pending, ready);
     if (ready) fail("core_ready high during a core reset");
+    read_id("during a core reset");
     for (int index = 0; index < COUNTERS; index++) begin
       read_counter(index, value, response, lost);
       if (response != SLVERR || value != 0)
@@ -1915,6 +1984,7 @@
       if (read_done_cfg - read_taken_cfg > 4)
         fail($sformatf("SLVERR in a core reset took %0d cfg_clk cycles", read_done_cfg - read_taken_cfg));
     end
+    read_id("during a core reset after counter reads");
     if (!core_reset_request) fail("counter reads outlasted the core reset");
     wait_resets();
     hold_reload(value);
@@ -1960,6 +2030,7 @@
     if (ready) fail("core_ready high while the reload is pending");
     read_counter(COUNT_REGIONS, value, response, lost);
     if (response != SLVERR || value != 0) fail("counter read before the reload answered");
+    read_id("with the core clock stopped and the reload pending");
     stage(random_config());
     commit_write(1'b1, 1'b1);
     clk_running = 1'b1;
@@ -1972,6 +2043,10 @@
     bit [31:0] value;
     bit [1:0] response;
     bit [1:0] read_response;
+    bit [31:0] wanted;
+    bit committed;
+    bit pending;
+    bit ready;
     bit lost;
     int address;
 
@@ -1995,7 +2070,8 @@
     // read-only and unmapped
     for (address = ADDRESS_STATUS; address < 256; address += 4) begin
       write_register(8'(address + random_range(0, 3)), random32(), 4'hF);
-      if (address > ADDRESS_FRAMING) begin
+      if (address == ADDRESS_ID) read_id("in the register walk");
+      else if (address > ADDRESS_FRAMING) begin
         axi_read(8'(address + random_range(0, 3)), data, response, lost);
         if (response != SLVERR || data != 0) fail($sformatf("read of unmapped %h answered %0d data %h", address, response, data));
       end
@@ -2003,6 +2079,20 @@
     check_staging();
     expect_counters();
 
+    // ID writes with every strobe change nothing
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      write_id(~ID_VALUE, 4'(strobe));
+      write_id(random32() | 32'h3, 4'(strobe));
+      read_id($sformatf("after writes with strobe %b", 4'(strobe)));
+    end
+    check_staging();
+    read_status(pending, ready);
+    if (pending || !ready) fail($sformatf("STATUS pending %b ready %b after writes to ID", pending, ready));
+    expect_counters();
+    random_regions(config_old, 4);
+    wait_quiet();
+    expect_counters();
+
     // write and read waiting in the same cycle
     for (int index = 0; index < 12; index++) begin
       address = random_range(0, 7) * 4;
@@ -2019,6 +2109,35 @@
     if (response != OKAY || read_response != OKAY || data != value)
       fail($sformatf("read behind a held write response gave %h, expected %h", data, value));
 
+    // ID: the write goes first and is refused, the read then gives the unchanged value
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      value = (strobe % 2) ? ~ID_VALUE : random32();
+      axi_write_read(ADDRESS_ID + 8'(random_range(0, 3)), value, 4'(strobe), ADDRESS_ID + 8'(random_range(0, 3)),
+                     response, data, read_response);
+      if (response != SLVERR)
+        fail($sformatf("write of ID with strobe %b beside a read of ID answered %0d", 4'(strobe), response));
+      check_id(data, read_response, "beside a write of ID");
+    end
+
+    // ID beside a staging register, both ways
+    value = random32();
+    axi_write_read(ADDRESS_ID, value, 4'hF, 8'h14, response, data, read_response);
+    void'(registers.read(8'h14, wanted));
+    if (response != SLVERR || read_response != OKAY || data != wanted)
+      fail($sformatf("write of ID beside a read of LAYER5 answered %0d, read %h response %0d, expected %h", response,
+                     data, read_response, wanted));
+    axi_write_read(8'h14, value, 4'hF, ADDRESS_ID, response, data, read_response);
+    void'(registers.write(8'h14, value, 4'hF, 1'b0, committed));
+    if (response != OKAY) fail($sformatf("write of LAYER5 beside a read of ID answered %0d", response));
+    check_id(data, read_response, "beside a write of LAYER5");
+    check_staging();
+
+    // ID while a commit settles
+    stage(random_config());
+    commit_write(1'b1);
+    read_id("while a commit settles");
+    settle();
+
     // the staged values take effect only through a commit
     commit(random_config());
     random_regions(registers.hold, 10);
@@ -2143,6 +2262,7 @@
       bit ready;
       read_status(pending, ready);
     end
+    read_id("right after a core reset");
     write_register(8'h10, random32());
     expect_counter_bounded(random_range(0, COUNTERS - 1), 1'b1);
     settle();
@@ -2206,6 +2326,21 @@
       expect_counters();
     end
     $display("reads across a core reset: SLVERR %0d, value before the reset %0d", refused, answered);
+
+    // ID read back to back from before a core reset to after it, from several starting phases
+    for (int delay = 0; delay < 6; delay++) begin
+      int reads_inside;
+      reads_inside = 0;
+      read_id("before a core reset");
+      start_core_reset(CORE_RESET_CLK, CORE_RESET_CFG, delay);
+      while (core_reset_go) begin
+        read_id("through a core reset");
+        if (core_reset_request && read_taken_cycle >= core_reset_cycle + RESET_SETTLE) reads_inside++;
+      end
+      read_id("right after a core reset");
+      if (reads_inside == 0) fail("no ID read was taken inside the core reset");
+      settle();
+    end
   endtask
 
   // A boundary hit_eor, then one region whose candidates tell the configurations apart
@@ -2228,8 +2363,7 @@
   // edge offer, holds it until the transfer and takes the response from edge take on. A transfer at
   // edge 1 or 2 is served as usual, but its response is lost unless taken by edge 3. From edge 3 nothing
   // is taken until rise edge 4, where the held access is served as after any reset.
-  task automatic access_across_reset(bit write, int offer, int take);
-    bit [7:0] address;
+  task automatic access_across_reset(bit write, int offer, int take, bit [7:0] address = 8'h08);
     bit [31:0] value;
     bit [31:0] prior;
     bit [31:0] data;
@@ -2247,9 +2381,8 @@
     string kind;
     string place;
     string outcome;
-    address = 8'h08;
     value = random32() & 32'h3FFF_3FFF;
-    prior = registers.layer_word[2];
+    prior = (address == ADDRESS_ID) ? ID_VALUE : registers.layer_word[2];
     transfer_edge = 0;
     transfer_rise = 0;
     response_edge = 0;
@@ -2309,10 +2442,11 @@
       fail($sformatf("access offered for edge %0d of a configuration reset answered, expected it lost", offer));
     if (!answered && answer_due)
       fail($sformatf("access offered for edge %0d of a configuration reset lost, expected an answer", offer));
-    if (answered && response != OKAY) fail($sformatf("access across a configuration reset answered %0d", response));
-    if (answered && !write && data != ((wanted_transfer > 0) ? prior : 32'h0))
-      fail($sformatf("read across a configuration reset gave %h, expected %h", data,
-                     (wanted_transfer > 0) ? prior : 32'h0));
+    if (answered && response != ((write && address == ADDRESS_ID) ? SLVERR : OKAY))
+      fail($sformatf("%s of %h across a configuration reset answered %0d", kind, address, response));
+    if (answered && !write && data != ((wanted_transfer > 0 || address == ADDRESS_ID) ? prior : 32'h0))
+      fail($sformatf("read of %h across a configuration reset gave %h, expected %h", address, data,
+                     (wanted_transfer > 0 || address == ADDRESS_ID) ? prior : 32'h0));
     if (write && taken && transfer_rise > 0) void'(registers.write(address, value, 4'hF, 1'b0, commit));
     check_staging();
   endtask
@@ -2374,13 +2508,20 @@
     end
     access_across_reset(1'b1, 1, RESET_SETTLE + 1);
     access_across_reset(1'b0, 1, RESET_SETTLE + 1);
+    for (int offer = 0; offer <= RESET_SETTLE; offer++) begin
+      access_across_reset(1'b1, offer, 0, ADDRESS_ID);
+      access_across_reset(1'b0, offer, 0, ADDRESS_ID);
+    end
+    access_across_reset(1'b0, 1, RESET_SETTLE + 1, ADDRESS_ID);
     settle();
     commit(setting[0]);
 
     // a core reset then reloads the reset values
     sustained = 1'b1;
     wait_clk(200);
+    read_id("in traffic before a configuration reset");
     reset_configuration();
+    read_id("right after a configuration reset");
     settle();
     wait_clk(100);
     reset_core();
@@ -2456,6 +2597,7 @@
     sustained = 1'b1;
     wait_clk(random_range(40, 200));
     reset_both();
+    read_id("right after both resets");
     settle();
     wait_clk(200);
     stop_frames();
@@ -2505,6 +2647,7 @@
                        read_data));
     end
     wait_resets();
+    read_id("right after a configuration reset in scan mode");
     void'(registers.write(8'h0C, value, 4'hF, 1'b0, lost));
     check_staging();
     settle();
@@ -2647,6 +2790,7 @@
              cfg_period_ps, cfg_jitter_ps, ROWS);
 
     settings_done = 1'b1;
+    check_id_defines();
     startup();
     if (!(test_name inside {"workload", "random", "peaks", "framing", "commit", "snapshot", "registers",
                             "core_reset", "cfg_reset", "resets_min"}))
@@ -2665,6 +2809,7 @@
     if (open_regions > 0)
       $display("regions open to two configurations %0d: old %0d new %0d either %0d", open_regions, open_regions_old,
                open_regions_new, open_regions - open_regions_old - open_regions_new);
+    if (id_reads > 0) $display("ID reads %0d", id_reads);
     $display("FIGURE latency_cycles %0d", worst_latency);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) $display("BENCH PASS");
