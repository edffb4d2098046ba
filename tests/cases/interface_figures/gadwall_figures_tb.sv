`timescale 1ns/1ps
// Configuration port timing, measured over many phases of the two clocks
module gadwall_figures_tb;

  localparam int AXI_TIMEOUT = 64;
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_CFG = 8;
  localparam int LOAD_TIMEOUT = 400;

  // Register map
  localparam bit [7:0] SCAN = 8'h18;
  localparam bit [7:0] CONTROL = 8'h1C;
  localparam bit [7:0] STATUS = 8'h20;
  localparam bit [7:0] ID = 8'h38;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;
  localparam bit [31:0] ID_VALUE = {16'h4854, 4'(`GADWALL_ID_KIT), 4'(`GADWALL_ID_GRADE), 4'(`GADWALL_ID_MAJOR),
                                    4'(`GADWALL_ID_MINOR)};

  // Ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [15:0] hit_lane0 = '0;
  logic [15:0] hit_lane1 = '0;
  logic hit_eor = 1'b0;
  logic [5:0] hit_tag = '0;
  wire cand_valid;
  wire [31:0] cand_data;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [7:0] scan_out;

  gadwall_htf dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .hit_lane0(hit_lane0),
    .hit_lane1(hit_lane1),
    .hit_eor(hit_eor),
    .hit_tag(hit_tag),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Run settings
  int seed = 1;
  int trials = 24;
  real ratio = 2.0;
  real jitter = 0.0;
  int clk_period_ps = 1000;
  int cfg_period_ps = 2000;
  int cfg_jitter_ps = 0;
  bit settings_done = 1'b0;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, message);
  endfunction

  // Random numbers from +seed
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real ns(int picoseconds);
    return picoseconds / 1000.0;
  endfunction

  // Figures with their samples and range
  string figure_names[$];
  bit figure_required[string];
  int figure_count[string];
  int figure_min[string];
  int figure_max[string];

  function automatic void declare(string name, bit required);
    figure_names.push_back(name);
    figure_required[name] = required;
    figure_count[name] = 0;
  endfunction

  function automatic void note(string name, int value);
    if (!figure_count.exists(name)) begin
      fail($sformatf("figure %s was never declared", name));
      return;
    end
    if (figure_count[name] == 0 || value < figure_min[name]) figure_min[name] = value;
    if (figure_count[name] == 0 || value > figure_max[name]) figure_max[name] = value;
    figure_count[name]++;
  endfunction

  // Clocks
  // Outputs are sampled shortly before each rising edge, and the master drives after the falling edge.
  longint clk_edges = 0;
  longint cfg_edges = 0;
  realtime clk_edge_times[$];
  realtime cfg_edge_time = 0;
  event clk_sample;
  event cfg_sample;
  int cfg_shift_ps = 0;
  bit cfg_stop = 1'b0;
  bit cfg_stopped = 1'b0;

  task automatic core_clock();
    int high;
    int low;
    int ahead;
    high = clk_period_ps / 2;
    low = clk_period_ps - high;
    ahead = clk_period_ps / 8;
    forever begin
      #(ns(low - ahead));
      -> clk_sample;
      #(ns(ahead));
      clk = 1'b1;
      clk_edges++;
      clk_edge_times.push_back($realtime);
      if (clk_edge_times.size() > 512) void'(clk_edge_times.pop_front());
      #(ns(high));
      clk = 1'b0;
    end
  endtask

  // We stretch one low phase before each trial, so that each trial meets clk at another phase.
  task automatic configuration_clock();
    int high;
    int low;
    int ahead;
    int this_high;
    int this_low;
    high = cfg_period_ps / 2;
    low = cfg_period_ps - high;
    ahead = cfg_period_ps / 8;
    #(ns(random_range(clk_period_ps / 10, clk_period_ps)));
    forever begin
      this_low = low + random_range(-cfg_jitter_ps, cfg_jitter_ps) + cfg_shift_ps;
      this_high = high + random_range(-cfg_jitter_ps, cfg_jitter_ps);
      cfg_shift_ps = 0;
      #(ns(this_low - ahead));
      if (cfg_stop) begin
        cfg_stopped = 1'b1;
        wait (!cfg_stop);
        cfg_stopped = 1'b0;
      end
      -> cfg_sample;
      #(ns(ahead));
      cfg_clk = 1'b1;
      cfg_edges++;
      cfg_edge_time = $realtime;
      #(ns(this_high));
      cfg_clk = 1'b0;
    end
  endtask

  initial begin
    wait (settings_done);
    core_clock();
  end

  initial begin
    wait (settings_done);
    configuration_clock();
  end

  // Core clock edges after time from, up to and including time to
  function automatic int clk_edges_between(realtime from, realtime to);
    int count = 0;
    foreach (clk_edge_times[index])
      if (clk_edge_times[index] > from && clk_edge_times[index] <= to) count++;
    return count;
  endfunction

  task automatic shift_phase();
    cfg_shift_ps = random_range(0, clk_period_ps - 1);
    repeat (2) @(posedge cfg_clk);
    repeat (random_range(0, 3)) @(posedge cfg_clk);
  endtask

  // Shadow loads
  // We take the load edge from the shadow's gate enable, sampled before the edge, and check that the
  // shadow itself changes at that edge.
  bit load_due = 1'b0;
  int loads = 0;
  realtime load_time = 0;
  realtime shadow_change_time = 0;

  always @(clk_sample) load_due = dut.core_control.load;

  always @(posedge clk) begin
    if (load_due) begin
      loads++;
      load_time = $realtime;
    end
  end

  always @(dut.core_control.shadow_base or dut.core_control.shadow_step or dut.core_control.shadow_shift
           or dut.core_control.shadow_threshold or dut.core_control.shadow_enable)
    shadow_change_time = $realtime;

  // AXI master
  // Edges count rising edges of cfg_clk from the one that completes the address transfer (edge 0). A
  // valid first sampled high before edge n + 1 was raised at edge n.
  longint transfer_edge = 0;
  realtime transfer_time = 0;
  realtime raised_time = 0;
  event transferred;
  bit ready_at_transfer = 1'b0;

  task automatic axi_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                           output int raised);
    int waited;
    @(negedge cfg_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(cfg_sample);
      if (s_axi_awready && s_axi_wready) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not taken", address));
        break;
      end
    end
    @(posedge cfg_clk);
    transfer_edge = cfg_edges;
    transfer_time = $realtime;
    -> transferred;
    @(negedge cfg_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    forever begin
      @(cfg_sample);
      if (s_axi_bvalid) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no response to the write to %h", address));
        break;
      end
    end
    raised = int'(cfg_edges - transfer_edge);
    raised_time = cfg_edge_time;
    response = s_axi_bresp;
    @(negedge cfg_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response, output int raised);
    int waited;
    @(negedge cfg_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(cfg_sample);
      if (s_axi_arready) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken", address));
        break;
      end
    end
    ready_at_transfer = dut.config_slave.ready_synced;
    @(posedge cfg_clk);
    transfer_edge = cfg_edges;
    transfer_time = $realtime;
    -> transferred;
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    waited = 0;
    forever begin
      @(cfg_sample);
      if (s_axi_rvalid) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("no response to the read of %h", address));
        break;
      end
    end
    raised = int'(cfg_edges - transfer_edge);
    raised_time = cfg_edge_time;
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge cfg_clk);
    s_axi_rready = 1'b0;
  endtask

  // Staging registers as written
  bit [13:0] staged_base [6];
  bit [13:0] staged_step [6];
  bit [2:0] staged_shift = '0;
  bit [2:0] staged_threshold = '0;
  bit staged_enable = 1'b0;

  function automatic void stage(bit [7:0] address, bit [31:0] data, bit [3:0] strobe);
    int word;
    word = address[7:2];
    if (word < 6) begin
      if (strobe[0]) staged_base[word][7:0] = data[7:0];
      if (strobe[1]) staged_base[word][13:8] = data[13:8];
      if (strobe[2]) staged_step[word][7:0] = data[23:16];
      if (strobe[3]) staged_step[word][13:8] = data[29:24];
    end else if (word == 6) begin
      if (strobe[0]) staged_shift = (data[2] && data[1:0] != 2'b00) ? 3'd4 : data[2:0];
      if (strobe[1]) staged_threshold = data[10:8];
    end else if (word == 7) begin
      if (strobe[0]) staged_enable = data[0];
    end
  endfunction

  function automatic bit [31:0] staged_value(bit [7:0] address);
    int word;
    word = address[7:2];
    if (word < 6) return {2'b0, staged_step[word], 2'b0, staged_base[word]};
    if (word == 6) return {21'b0, staged_threshold, 5'b0, staged_shift};
    return {31'b0, staged_enable};
  endfunction

  // Register accesses against the staging model
  task automatic write_checked(string name, bit [7:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] wanted);
    bit [1:0] response;
    int raised;
    axi_write(address, data, strobe, response, raised);
    if (response != wanted)
      fail($sformatf("write of %h to %h with strobe %b answered %b", data, address, strobe, response));
    else if (response == OKAY) stage(address, data, strobe);
    note(name, raised);
  endtask

  task automatic read_checked(string name, bit [7:0] address, bit [31:0] wanted, bit [1:0] wanted_response);
    bit [31:0] data;
    bit [1:0] response;
    int raised;
    axi_read(address, data, response, raised);
    if (response != wanted_response || data != wanted)
      fail($sformatf("read of %h gave %h response %b, expected %h response %b", address, data, response, wanted,
                     wanted_response));
    note(name, raised);
  endtask

  function automatic bit [7:0] any_of_word(int word);
    return {6'(word), 2'(random32())};
  endfunction

  task automatic register_round();
    int layer;
    wait_core_ready();
    layer = random_range(0, 5);
    write_checked("write_layer", any_of_word(layer), random32(), 4'(random32()), OKAY);
    read_checked("read_layer", any_of_word(layer), staged_value(8'(layer * 4)), OKAY);
    write_checked("write_scan", any_of_word(6), random32(), 4'(random32()), OKAY);
    read_checked("read_scan", any_of_word(6), staged_value(SCAN), OKAY);
    write_checked("write_control", any_of_word(7), 32'h1, 4'hF, OKAY);
    read_checked("read_control", any_of_word(7), staged_value(CONTROL), OKAY);
    write_checked("write_read_only", any_of_word(random_range(8, 13)), random32(), 4'(random32()), SLVERR);
    write_checked("write_id", any_of_word(14), random32(), 4'(random32()), SLVERR);
    write_checked("write_unmapped", any_of_word(random_range(15, 63)), random32(), 4'(random32()), SLVERR);
    read_checked("read_status", any_of_word(8), 32'h2, OKAY);
    read_checked("read_id", any_of_word(14), ID_VALUE, OKAY);
    read_checked("read_unmapped", any_of_word(random_range(15, 63)), 32'h0, SLVERR);
  endtask

  // Core traffic
  // We count hits with layer 7 outside a framing window in DROPPED, so the counters hold values of
  // our own without opening a region, which would hold back a commit.
  task automatic push_eor();
    @(negedge clk);
    hit_eor = 1'b1;
    hit_tag = 6'(random32());
    @(negedge clk);
    hit_eor = 1'b0;
  endtask

  task automatic push_dropped(int count);
    repeat (count) begin
      @(negedge clk);
      hit_lane0 = {1'b1, 3'd7, 12'(random32())};
    end
    @(negedge clk);
    hit_lane0 = '0;
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    while (!(dut.core_control.core_ready && dut.config_slave.ready_synced && !dut.config_slave.commit_pending)) begin
      @(posedge cfg_clk);
      if (++waited > LOAD_TIMEOUT) begin
        fail("the core did not become ready");
        break;
      end
    end
  endtask

  task automatic make_counts();
    wait_core_ready();
    push_eor();
    repeat (24) @(posedge clk);
    push_eor();
    repeat (24) @(posedge clk);
    push_dropped(random_range(1, 3));
    repeat (8) @(posedge clk);
  endtask

  function automatic bit [31:0] core_counter(bit [7:0] address);
    case (address[7:2])
      6'd9: return dut.core_control.regions;
      6'd10: return dut.core_control.candidates;
      6'd11: return dut.core_control.overflows;
      6'd12: return dut.core_control.dropped;
      default: return dut.core_control.framing;
    endcase
  endfunction

  function automatic bit [7:0] any_counter();
    return {6'(random_range(9, 13)), 2'(random32())};
  endfunction

  task automatic wait_snapshot_idle();
    int waited = 0;
    do begin
      @(cfg_sample);
      if (++waited > AXI_TIMEOUT) begin
        fail("the snapshot handshake did not return to idle");
        break;
      end
    end while (!dut.config_slave.snapshot_idle);
  endtask

  // A counter read, noted under name, or under name_timeout when it answers SLVERR
  task automatic counter_read(string name, bit [7:0] address, output bit okay);
    bit [31:0] data;
    bit [1:0] response;
    int raised;
    bit [31:0] wanted;
    wanted = core_counter(address);
    axi_read(address, data, response, raised);
    okay = (response == OKAY);
    if (response == OKAY) begin
      if (data != wanted) fail($sformatf("counter %h read %0d, the core holds %0d", address, data, wanted));
      note(name, raised);
    end else begin
      if (data != 0) fail($sformatf("counter %h answered SLVERR with data %h", address, data));
      note({name, "_timeout"}, raised);
    end
  endtask

  // Commit latency and the end of commit_pending
  // The shadow takes a new base for layer 0 on every commit, so that its change shows the load.
  int commit_number = 0;

  task automatic commit_trial();
    int loads_before;
    int waited;
    longint commit_edge;
    realtime commit_time;
    bit [13:0] base;
    int idle_edge;
    int first_zero;
    int last_one;
    longint poll_edge;
    int poll_delay;

    wait_core_ready();
    shift_phase();
    commit_number++;
    base = 14'(commit_number * 37 + 1);
    write_checked("write_layer", 8'h00, {2'b0, 14'(random32()), 2'b0, base}, 4'hF, OKAY);
    loads_before = loads;
    idle_edge = -1;
    fork
      begin
        @(transferred);
        commit_edge = transfer_edge;
        commit_time = transfer_time;
        do @(cfg_sample); while (dut.config_slave.commit_pending);
        idle_edge = int'(cfg_edges + 1 - commit_edge);
      end
    join_none
    write_checked("write_commit", CONTROL, 32'h3, 4'(random32()) | 4'h1, OKAY);

    // A second commit while the first is pending, in every third trial
    if (commit_number % 3 == 0) write_checked("write_commit_refused", CONTROL, 32'h3, 4'hF, SLVERR);

    // STATUS polled with back-to-back reads from a random start
    poll_delay = random_range(0, 2);
    repeat (poll_delay) @(negedge cfg_clk);
    first_zero = -1;
    last_one = -1;
    @(negedge cfg_clk);
    s_axi_araddr = STATUS;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (first_zero < 0) begin
      @(cfg_sample);
      if (s_axi_arready) poll_edge = cfg_edges + 1;
      if (s_axi_rvalid) begin
        if (s_axi_rresp != OKAY || s_axi_rdata[31:2] != 0) fail($sformatf("STATUS read %h", s_axi_rdata));
        if (s_axi_rdata[0]) last_one = int'(poll_edge - commit_edge);
        else first_zero = int'(poll_edge - commit_edge);
      end
      if (++waited > LOAD_TIMEOUT) begin
        fail("STATUS.commit_pending stayed 1");
        break;
      end
    end
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    wait fork;

    waited = 0;
    while (loads == loads_before) begin
      @(posedge clk);
      if (++waited > LOAD_TIMEOUT) break;
    end
    if (loads != loads_before + 1) begin
      fail($sformatf("commit %0d gave %0d loads", commit_number, loads - loads_before));
      return;
    end
    if (dut.core_control.shadow_base[13:0] != base || shadow_change_time != load_time)
      fail($sformatf("commit %0d: the shadow did not change at the load", commit_number));
    note("commit_latency", clk_edges_between(commit_time, load_time));
    note("commit_latency_ps", int'((load_time - commit_time) * 1000.0));
    note("status_idle", idle_edge);
    if (first_zero >= 0) note("status_poll_first_zero", first_zero);
    if (last_one >= 0) note("status_poll_last_one", last_one);
    if (first_zero >= 0 && first_zero < idle_edge) fail("STATUS read 0 before commit_pending fell");
    if (last_one >= idle_edge) fail("STATUS read 1 after commit_pending fell");
  endtask

  // Counter reads, alone and back to back
  task automatic counter_trial();
    bit okay;
    wait_core_ready();
    shift_phase();
    wait_snapshot_idle();
    counter_read("counter_read", any_counter(), okay);
    counter_read("counter_read_next", any_counter(), okay);
  endtask

  // A core reset of the minimum length that starts while a counter read is under way
  task automatic reset_trial();
    bit [31:0] prior;
    bit [31:0] data;
    bit [1:0] response;
    int raised;
    int delay_ps;
    realtime fall_time = -1;
    realtime raise_time;
    longint clk_start;
    longint cfg_start;
    bit [7:0] address;
    int first;

    make_counts();
    shift_phase();
    wait_snapshot_idle();
    address = any_counter();
    prior = core_counter(address);
    delay_ps = random_range(0, 6 * cfg_period_ps);
    fork
      begin
        axi_read(address, data, response, raised);
        raise_time = raised_time;
      end
      begin
        @(transferred);
        #(ns(delay_ps));
        rst_n = 1'b0;
        fall_time = $realtime;
        clk_start = clk_edges;
        cfg_start = cfg_edges;
        while (clk_edges - clk_start < CORE_RESET_CLK || cfg_edges - cfg_start < CORE_RESET_CFG)
          @(posedge clk or posedge cfg_clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join_any

    // Only a reset that falls before the edge that raises the valid meets the read.
    if (fall_time >= 0 && fall_time < raise_time) begin
      if (response == OKAY) begin
        note("reset_read_okay", raised);
        if (data != prior) note("reset_read_okay_other_value", raised);
      end else begin
        note("reset_read_slverr", raised);
        if (data != 0) fail($sformatf("counter read in a core reset answered SLVERR with data %h", data));
      end
    end

    // Accesses while the core is not ready, the first of them in turn
    while (dut.config_slave.ready_synced) @(posedge cfg_clk);
    first = random_range(0, 2);
    for (int turn = 0; turn < 3; turn++) begin
      case ((first + turn) % 3)
        0: begin
          axi_read(any_counter(), data, response, raised);
          if (!ready_at_transfer && (response != SLVERR || data != 0))
            fail($sformatf("counter read in a core reset gave %h response %b", data, response));
          if (!ready_at_transfer) note("counter_read_not_ready", raised);
        end
        1: begin
          axi_read(any_of_word(14), data, response, raised);
          if (response != OKAY || data != ID_VALUE)
            fail($sformatf("ID read in a core reset gave %h response %b", data, response));
          if (!ready_at_transfer) note("read_id_in_reset", raised);
        end
        default: begin
          axi_read(any_of_word(8), data, response, raised);
          if (response != OKAY || data[31:2] != 0)
            fail($sformatf("STATUS read in a core reset gave %h response %b", data, response));
          if (!ready_at_transfer) note("read_status_in_reset", raised);
        end
      endcase
    end
    wait fork;
    wait_core_ready();
  endtask

  // Configuration clock stopped with no access open, then the next access
  task automatic stop_configuration_clock();
    int length;
    length = random_range(10, 300);
    @(negedge cfg_clk);
    cfg_stop = 1'b1;
    wait (cfg_stopped);
    repeat (length) @(posedge clk);
    cfg_stop = 1'b0;
  endtask

  task automatic next_access_after_stop(string name);
    bit okay;
    int waited;
    counter_read({name, "_counter_read"}, any_counter(), okay);
    waited = 0;
    while (dut.config_slave.commit_pending) begin
      @(posedge cfg_clk);
      if (++waited > LOAD_TIMEOUT) begin
        fail({name, ": commit_pending stayed 1"});
        break;
      end
    end
    read_checked("read_status", STATUS, 32'h2, OKAY);
  endtask

  task automatic stop_trials();
    bit okay;
    bit [13:0] base;

    // An idle port
    wait_core_ready();
    wait_snapshot_idle();
    repeat (random_range(0, 8)) @(posedge cfg_clk);
    stop_configuration_clock();
    next_access_after_stop("stop_idle");

    // A commit whose response was taken, in its handshake
    wait_core_ready();
    commit_number++;
    base = 14'(commit_number * 37 + 1);
    write_checked("write_layer", 8'h00, {16'h0, 2'b0, base}, 4'hF, OKAY);
    write_checked("write_commit", CONTROL, 32'h3, 4'h1, OKAY);
    repeat (random_range(0, 5)) @(posedge cfg_clk);
    if (!dut.config_slave.commit_pending) fail("stop_commit: the handshake ended before the stop");
    stop_configuration_clock();
    fork
      next_access_after_stop("stop_commit");
      begin
        longint restart_edge;
        restart_edge = cfg_edges;
        do @(cfg_sample); while (dut.config_slave.commit_pending);
        note("stop_commit_idle", int'(cfg_edges + 1 - restart_edge));
      end
    join
    if (dut.core_control.shadow_base[13:0] != base) fail("stop_commit: the commit was not loaded");

    // A counter read whose response was taken, in its snapshot handshake
    wait_core_ready();
    wait_snapshot_idle();
    counter_read("counter_read", any_counter(), okay);
    repeat (random_range(0, 2)) @(posedge cfg_clk);
    if (dut.config_slave.snapshot_idle) fail("stop_snapshot: the handshake ended before the stop");
    stop_configuration_clock();
    next_access_after_stop("stop_snapshot");
  endtask

  // Run
  string required_figures[] = '{"commit_latency", "commit_latency_ps", "status_idle", "status_poll_first_zero",
                                "counter_read_not_ready",
                                "write_layer", "write_scan", "write_control", "write_commit", "write_commit_refused",
                                "write_read_only", "write_id", "write_unmapped", "read_layer", "read_scan",
                                "read_control", "read_status", "read_status_in_reset", "read_id", "read_id_in_reset",
                                "read_unmapped"};
  string other_figures[] = '{"status_poll_last_one", "counter_read", "counter_read_timeout", "counter_read_next",
                             "counter_read_next_timeout", "reset_read_okay", "reset_read_okay_other_value",
                             "reset_read_slverr", "stop_idle_counter_read", "stop_idle_counter_read_timeout",
                             "stop_commit_counter_read", "stop_commit_counter_read_timeout", "stop_commit_idle",
                             "stop_snapshot_counter_read", "stop_snapshot_counter_read_timeout"};

  initial begin
    int value;
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("trials=%d", value)) trials = value;
    void'($value$plusargs("ratio=%f", ratio));
    void'($value$plusargs("jitter=%f", jitter));
    cfg_period_ps = int'(clk_period_ps * ratio);
    cfg_jitter_ps = int'(cfg_period_ps * jitter / 100.0);
    random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    repeat (4) void'(random32());
    $display("seed %0d clk %0d ps cfg_clk %0d ps jitter %0d ps trials %0d", seed, clk_period_ps, cfg_period_ps,
             cfg_jitter_ps, trials);
    foreach (required_figures[index]) declare(required_figures[index], 1'b1);
    foreach (other_figures[index]) declare(other_figures[index], 1'b0);
    settings_done = 1'b1;

    // Both resets at their minimum length, then the enable
    while (clk_edges < CORE_RESET_CLK || cfg_edges < CORE_RESET_CFG) @(posedge clk or posedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    wait_core_ready();
    write_checked("write_commit", CONTROL, 32'h3, 4'hF, OKAY);
    make_counts();

    for (int trial = 0; trial < trials; trial++) begin
      register_round();
      commit_trial();
      counter_trial();
      reset_trial();
    end
    repeat (3) stop_trials();

    foreach (figure_names[index]) begin
      string name;
      name = figure_names[index];
      if (figure_count[name] == 0) begin
        $display("FIGURE %s 0 - -", name);
        if (figure_required[name]) fail($sformatf("no sample of %s", name));
      end else begin
        $display("FIGURE %s %0d %0d %0d", name, figure_count[name], figure_min[name], figure_max[name]);
      end
    end
    if (figure_count["counter_read"] + figure_count["counter_read_timeout"] == 0) fail("no counter read was taken");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("figures bench failed");
    end
    $finish;
  end

endmodule
