`timescale 1ns/1ps
// Top-level testbench of the track finder, checked cycle by cycle against the reference model
module gadwall_tb;
  import gadwall_model::*;

  // Slope rows of the design. The first region of every run has hits in rows 11 to 15 only,
  // so a bench ROWS that differs from the RTL's fails there at once.
  parameter int ROWS = 16;

  // Pipeline
  localparam int FIRST_EDGE = ROWS + 10;
  localparam int LATENCY_LIMIT = 36;

  // Minimum reset lengths
  localparam int CORE_RESET_CLK = 16;
  localparam int CORE_RESET_CFG = 8;
  localparam int CFG_RESET_CLK = 16;
  localparam int CFG_RESET_CFG = 8;

  // Outputs must be idle from the third edge after a reset port falls (two synchronizer stages).
  // In scan mode the reset comes straight from the port and acts on the first edge.
  localparam int RESET_SETTLE = 3;
  localparam int RESET_SETTLE_SCAN = 1;

  // The core leaves a core reset this many clk cycles after rst_n rises (none in scan mode)
  localparam int RESET_RELEASE = 2;

  localparam int AXI_TIMEOUT = 64;
  localparam int SNAPSHOT_TIMEOUT = 16;
  localparam int SETTLE_TIMEOUT = 400;
  localparam int FRAME = 40;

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
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  bit test_started = 1'b0;
  bit test_finished = 1'b0;
  int seed = 1;
  real period_ns = 1.0;
  real cfg_ratio = 2.0;
  int clk_period_ps = 1000;
  int cfg_period_ps = 2000;
  int cfg_jitter_ps = 0;
  real cfg_jitter = 0.0;
  int cfg_phase_ps = 0;
  longint watchdog_cycles = 400000;

  // Results
  int errors = 0;
  int worst_latency = 0;
  int regions_checked = 0;
  int candidates_checked = 0;
  int open_regions = 0;
  int open_regions_new = 0;
  int open_regions_old = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at clk cycle %0d, cfg_clk cycle %0d: %s", cycle, cfg_cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after 20 errors");
      $finish;
    end
  endfunction

  // Random numbers, repeatable from +seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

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

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // Clocks
  bit clk_running = 1'b1;
  longint cycle = 0;
  longint cfg_cycle = 0;
  event clk_sample;
  event cfg_sample;

  function automatic real ns(int picoseconds);
    return picoseconds / 1000.0;
  endfunction

  // Outputs are sampled shortly before each rising edge and inputs change on the falling edge
  task automatic core_clock();
    int high;
    int low;
    int ahead;
    high = clk_period_ps / 2;
    low = clk_period_ps - high;
    ahead = (clk_period_ps / 8 > 1) ? clk_period_ps / 8 : 1;
    forever begin
      #(ns(low - ahead));
      if (!clk_running) wait (clk_running);
      -> clk_sample;
      #(ns(ahead));
      clk = 1'b1;
      cycle++;
      #(ns(high));
      clk = 1'b0;
    end
  endtask

  task automatic configuration_clock();
    int high;
    int low;
    int ahead;
    int this_high;
    int this_low;
    high = cfg_period_ps / 2;
    low = cfg_period_ps - high;
    ahead = (cfg_period_ps / 8 > 1) ? cfg_period_ps / 8 : 1;
    #(ns(cfg_phase_ps));
    forever begin
      this_low = low + random_range(-cfg_jitter_ps, cfg_jitter_ps);
      this_high = high + random_range(-cfg_jitter_ps, cfg_jitter_ps);
      #(ns(this_low - ahead));
      -> cfg_sample;
      #(ns(ahead));
      cfg_clk = 1'b1;
      cfg_cycle++;
      #(ns(this_high));
      cfg_clk = 1'b0;
    end
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_cfg(int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Configuration in force in the core, as far as the bench can tell.
  // While a commit is open a region may use the old or the new configuration, never a mix.
  configuration_t config_old = '0;
  configuration_t config_new = '0;
  bit config_open = 1'b0;
  bit config_frozen = 1'b0;
  longint commit_cycle = 0;
  int epoch = 0;
  int last_epoch_seen = 0;
  bit reload_due = 1'b0;

  // Counter events with the earliest and latest clk cycle at which the core may count them
  typedef struct {
    int index;
    longint early;
    longint late;
  } counter_event_t;

  counter_event_t counter_events[$];

  function automatic void log_event(int index, longint early, longint late);
    counter_event_t entry;
    entry.index = index;
    entry.early = early;
    entry.late = late;
    counter_events.push_back(entry);
  endfunction

  function automatic void clear_events();
    counter_events.delete();
  endfunction

  function automatic int unsigned events_total(int index);
    int unsigned total;
    total = 0;
    foreach (counter_events[position]) if (counter_events[position].index == index) total++;
    return total;
  endfunction

  // Expected candidates of one region, one list per configuration that it may have used
  class expected_region;
    longint eor_cycle;
    longint start;
    bit [5:0] tag;
    int alternatives;
    bit [31:0] words0[$];
    bit [31:0] words1[$];
    int epoch [2];
    bit overflow [2];
    bit alive [2];
  endclass

  expected_region expected[$];

  function automatic int words_size(expected_region region, int alternative);
    return (alternative == 0) ? region.words0.size() : region.words1.size();
  endfunction

  function automatic bit [31:0] word_at(expected_region region, int alternative, int index);
    return (alternative == 0) ? region.words0[index] : region.words1[index];
  endfunction

  // Input side
  typedef struct packed {
    bit [15:0] lane0;
    bit [15:0] lane1;
    bit eor;
    bit [5:0] tag;
    bit frame_start;
  } port_cycle_t;

  port_cycle_t drive_queue[$];
  gadwall_input core_input = new();
  gadwall_registers registers = new();
  longint region_first_cycle = -1;
  bit core_reset_request = 1'b1;
  bit cfg_reset_request = 1'b1;
  bit filler_hits = 1'b0;
  bit idle_noise = 1'b1;
  bit sustained = 1'b0;
  bit frame_stretch = 1'b0;
  longint frame_start_cycle = 0;
  int frame_tag = 0;
  configuration_t frame_geometry = '0;
  int frame_overflow_percent = 3;
  port_cycle_t after_reset_word = '0;
  bit after_reset_pending = 1'b0;
  int after_reset_offset = 0;
  longint core_release_cycle = -1;
  bit reload_known = 1'b0;
  longint reload_cycle = -1;
  bit reload_early = 1'b0;
  int cfg_resets_at_core_reset = 0;
  longint cfg_reset_cycle = -1;
  longint cfg_release_cycle = -100;
  int cfg_resets = 0;
  int core_reset_clk_cycles = CORE_RESET_CLK;
  int core_reset_cfg_cycles = CORE_RESET_CFG;
  longint core_reset_cycle = -1;
  longint lenient_until = -1;
  bit checking_core = 1'b0;
  int core_resets = 0;
  longint first_eor_cycle = -1;
  longint last_eor_cycle = -1;
  int eor_count = 0;

  function automatic bit [15:0] idle_lane();
    return idle_noise ? {1'b0, 15'(random32())} : 16'h0000;
  endfunction

  function automatic bit [15:0] lane_word(hit_t hit);
    return {hit.valid, hit.layer, hit.strip};
  endfunction

  function automatic port_cycle_t idle_word();
    port_cycle_t word;
    word = '0;
    word.lane0 = idle_lane();
    word.lane1 = idle_lane();
    word.tag = idle_noise ? 6'(random32()) : 6'd0;
    return word;
  endfunction

  function automatic port_cycle_t filler_word();
    port_cycle_t word;
    word = idle_word();
    word.lane0 = {1'b1, 15'(random32())};
    if (chance(50)) word.lane1 = {1'b1, 15'(random32())};
    return word;
  endfunction

  // Hits spread over at least cycles cycles, two lanes, hit_eor with the last ones
  function automatic void push_hits(hit_t hits[$], bit eor, bit [5:0] tag, int cycles = 1, bit scatter = 1);
    port_cycle_t words[$];
    int slots;
    int slot;
    int count;
    count = hits.size();
    if (cycles < (count + 1) / 2) cycles = (count + 1) / 2;
    if (cycles < 1) cycles = 1;
    for (int index = 0; index < cycles; index++) words.push_back(idle_word());
    slots = 2 * cycles;
    for (int index = 0; index < count; index++) begin
      slot = scatter ? random_range(0, slots - 1) : index;
      while ((slot % 2 == 0 && words[slot / 2].lane0[15]) || (slot % 2 == 1 && words[slot / 2].lane1[15]))
        slot = (slot + 1) % slots;
      if (slot % 2 == 0) words[slot / 2].lane0 = lane_word(hits[index]);
      else words[slot / 2].lane1 = lane_word(hits[index]);
    end
    if (eor) begin
      words[cycles - 1].eor = 1'b1;
      words[cycles - 1].tag = tag;
    end
    foreach (words[index]) drive_queue.push_back(words[index]);
  endfunction

  function automatic void push_idle(int cycles);
    for (int index = 0; index < cycles; index++) drive_queue.push_back(idle_word());
  endfunction

  function automatic void push_eor(bit [5:0] tag);
    port_cycle_t word;
    word = idle_word();
    word.eor = 1'b1;
    word.tag = tag;
    drive_queue.push_back(word);
  endfunction

  function automatic void shuffle_hits(ref hit_t hits[$]);
    hit_t swap;
    int other;
    for (int index = hits.size() - 1; index > 0; index--) begin
      other = random_range(0, index);
      swap = hits[index];
      hits[index] = hits[other];
      hits[other] = swap;
    end
  endfunction

  // Strip range that reaches some bin of some row, for noise near the tracks
  function automatic void strip_span(configuration_t geometry, int layer, output int low, output int high);
    int corner;
    low = 4095;
    high = 0;
    for (int row = 0; row < ROWS; row += ROWS - 1)
      for (int bin = 0; bin < BINS; bin += BINS - 1) begin
        corner = signed_field(geometry.base[layer]) + row * signed_field(geometry.step[layer]) + (bin << geometry.shift);
        if (corner < low) low = corner;
        if (corner > high) high = corner;
      end
    if (low < 0) low = 0;
    if (high > 4095) high = 4095;
    if (high < low) high = low;
  endfunction

  // A straight track through (row, bin): one hit per layer, each layer missed with the given chance
  function automatic void add_track(configuration_t geometry, int row, int bin, int miss_percent, ref hit_t hits[$]);
    int strip;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (chance(miss_percent)) continue;
      strip = signed_field(geometry.base[layer]) + row * signed_field(geometry.step[layer]) + (bin << geometry.shift)
              + random_range(0, (1 << geometry.shift) - 1);
      if (strip >= 0 && strip <= 4095) hits.push_back(make_hit(layer, strip));
    end
  endfunction

  function automatic hit_t noise_hit(configuration_t geometry, int invalid_percent);
    int layer;
    int low;
    int high;
    layer = random_range(0, LAYERS - 1);
    strip_span(geometry, layer, low, high);
    if (chance(invalid_percent)) layer = random_range(6, 7);
    return make_hit(layer, random_range(low, high));
  endfunction

  // One workload region: tracks and noise, 40 hits in 20 cycles, hit_eor in cycle 19
  function automatic void push_frame();
    hit_t hits[$];
    port_cycle_t words[$];
    int tracks;
    if (chance(frame_overflow_percent)) begin
      for (int track = 0; track < 9; track++)
        add_track(frame_geometry, random_range(0, ROWS - 1), random_range(0, BINS - 1), 30, hits);
    end
    else begin
      tracks = random_range(0, 5);
      for (int track = 0; track < tracks; track++)
        add_track(frame_geometry, random_range(0, ROWS - 1), random_range(0, BINS - 1), 8, hits);
    end
    while (hits.size() > 40) void'(hits.pop_back());
    while (hits.size() < 40) hits.push_back(noise_hit(frame_geometry, 2));
    shuffle_hits(hits);
    for (int index = 0; index < 20; index++) begin
      port_cycle_t word;
      word = idle_word();
      word.lane0 = lane_word(hits[2 * index]);
      word.lane1 = lane_word(hits[2 * index + 1]);
      word.frame_start = (index == 0);
      if (index == 19) begin
        word.eor = 1'b1;
        word.tag = 6'(frame_tag);
      end
      drive_queue.push_back(word);
    end
    frame_tag++;
    push_idle((frame_stretch && chance(30)) ? 21 : 20);
  endfunction

  // Core domain driver, one word per cycle on the falling edge
  always @(negedge clk) drive_core();

  function automatic void drive_core();
    port_cycle_t word;
    bit was_low;
    was_low = !rst_n;
    rst_n = !core_reset_request;
    if (!rst_n && !was_low) on_core_reset();
    if (sustained && drive_queue.size() < 2) push_frame();
    // No hit_eor may reach the core between a core reset and the bench seeing the reload done,
    // except the one word that a test places in a chosen cycle after the reset
    if (rst_n && was_low) begin
      sustained = 1'b0;
      drive_queue.delete();
      filler_hits = 1'b1;
      core_release_cycle = cycle;
      if (reload_known && cfg_rst_n && cfg_resets == cfg_resets_at_core_reset &&
          core_reset_clk_cycles >= CORE_RESET_CLK && core_reset_cfg_cycles >= CORE_RESET_CFG)
        reload_cycle = cycle + (scan_mode ? 0 : RESET_RELEASE);
    end
    if (rst_n && reload_cycle == cycle) begin
      reload_cycle = -1;
      apply_reload();
      reload_early = 1'b1;
    end
    if (rst_n && after_reset_pending && cycle == core_release_cycle + after_reset_offset) begin
      word = after_reset_word;
      after_reset_pending = 1'b0;
    end
    else if (drive_queue.size() > 0) word = drive_queue.pop_front();
    else if (filler_hits) word = filler_word();
    else word = idle_word();
    hit_lane0 = word.lane0;
    hit_lane1 = word.lane1;
    hit_eor = word.eor;
    hit_tag = word.tag;
    if (word.frame_start) frame_start_cycle = cycle;
    if (rst_n) track_input(word);
  endfunction

  // A core reset of the minimum length with the configuration side idle ends with the reload already
  // requested, so the core loads in its first cycle out of reset (specification, section Core reset).
  function automatic void on_core_reset();
    reload_known = !config_open && cfg_rst_n && cfg_cycle - cfg_release_cycle > 2 * CORE_RESET_CFG;
    cfg_resets_at_core_reset = cfg_resets;
    reload_cycle = -1;
    reload_early = 1'b0;
    core_reset_cycle = cycle;
    core_resets++;
    core_input.reset();
    region_first_cycle = -1;
    clear_events();
    lenient_until = cycle + (scan_mode ? RESET_SETTLE_SCAN : RESET_SETTLE);
    config_old = '0;
    config_open = 1'b0;
    config_frozen = 1'b0;
    reload_due = 1'b1;
    epoch++;
    last_epoch_seen = epoch;
  endfunction

  // A commit that waits for an open region loads a fixed number of cycles after the region's hit_eor.
  // A test that knows this sets load_after_eor, and the model takes the load just before judging the
  // word that many cycles after the next accepted hit_eor.
  int load_after_eor = -1;
  longint model_load_cycle = -1;

  function automatic void track_input(port_cycle_t word);
    hit_t closed[$];
    int new_dropped;
    int new_framing;
    int prior;
    bit done;
    if (model_load_cycle == cycle) begin
      model_load_cycle = -1;
      close_commit(1'b1);
    end
    prior = core_input.hits.size();
    done = core_input.cycle(hit_t'(word.lane0), hit_t'(word.lane1), word.eor, closed, new_dropped, new_framing);
    for (int index = 0; index < new_dropped; index++) log_event(COUNT_DROPPED, cycle, cycle + 6);
    for (int index = 0; index < new_framing; index++) log_event(COUNT_FRAMING, cycle, cycle + 6);
    if (core_input.hits.size() > prior && region_first_cycle < 0) region_first_cycle = cycle;
    if (!done) return;
    if (load_after_eor >= 0) begin
      model_load_cycle = cycle + load_after_eor;
      load_after_eor = -1;
    end
    log_event(COUNT_REGIONS, cycle, cycle + 6);
    add_expectation(cycle, (region_first_cycle < 0) ? cycle : region_first_cycle, word.tag, closed);
    region_first_cycle = -1;
    if (first_eor_cycle < 0) first_eor_cycle = cycle;
    last_eor_cycle = cycle;
    eor_count++;
  endfunction

  function automatic void add_expectation(longint eor_cycle, longint first_cycle, bit [5:0] tag, hit_t hits[$]);
    expected_region region;
    bit [31:0] words[$];
    int peaks;
    region = new();
    region.eor_cycle = eor_cycle;
    region.start = eor_cycle + FIRST_EDGE;
    region.tag = tag;
    peaks = region_candidates(config_old, ROWS, hits, tag, words);
    region.words0 = words;
    region.epoch[0] = epoch;
    region.overflow[0] = peaks > SLOTS;
    region.alive[0] = 1'b1;
    region.alternatives = 1;
    // A region opened before the commit was taken can't see the load
    if (config_open && first_cycle >= commit_cycle) begin
      peaks = region_candidates(config_new, ROWS, hits, tag, words);
      region.words1 = words;
      region.epoch[1] = epoch + 1;
      region.overflow[1] = peaks > SLOTS;
      region.alive[1] = 1'b1;
      region.alternatives = 2;
    end
    expected.push_back(region);
  endfunction

  // Candidate output, judged every cycle
  always @(clk_sample) if (checking_core) check_candidates();

  function automatic string describe(expected_region region);
    string text;
    text = $sformatf("region with hit_eor in cycle %0d, tag %0d:", region.eor_cycle, region.tag);
    for (int alternative = 0; alternative < region.alternatives; alternative++) begin
      text = {text, $sformatf(" [configuration %0d:", region.epoch[alternative])};
      for (int index = 0; index < words_size(region, alternative); index++)
        text = {text, $sformatf(" %h", word_at(region, alternative, index))};
      text = {text, "]"};
    end
    return text;
  endfunction

  function automatic void check_candidates();
    expected_region region;
    bit valid;
    bit [31:0] data;
    longint offset;
    bit any_alive;
    bit finished;
    int chosen;
    valid = cand_valid;
    data = cand_data;
    if ($isunknown({cand_valid, cand_data})) begin
      fail($sformatf("candidate output unknown: valid %b data %h", cand_valid, cand_data));
      return;
    end
    if (!valid && data != 0) fail($sformatf("cand_data %h while cand_valid is low", data));

    // First cycles of a core reset: the stream may stop at any point
    if (lenient_until >= 0) begin
      if (cycle >= lenient_until) begin
        expected.delete();
        lenient_until = -1;
      end
      else begin
        // The core runs on until the reset has passed its synchronizer, so a drain that falls due in
        // these cycles may still start. A silent cycle ends the stream only once something was due.
        if (!valid) begin
          if (expected.size() != 0 && expected[0].start <= cycle) expected.delete();
          return;
        end
        if (expected.size() == 0 || expected[0].start > cycle) begin
          fail($sformatf("candidate %h during reset with none due", data));
          return;
        end
      end
    end

    if (expected.size() == 0 || expected[0].start > cycle) begin
      if (valid) fail($sformatf("candidate %h with none due", data));
      return;
    end

    region = expected[0];
    offset = cycle - region.start;
    any_alive = 1'b0;
    for (int alternative = 0; alternative < region.alternatives; alternative++) begin
      if (!region.alive[alternative]) continue;
      if (offset < words_size(region, alternative))
        region.alive[alternative] = valid && data == word_at(region, alternative, int'(offset));
      else
        region.alive[alternative] = !valid;
      any_alive |= region.alive[alternative];
    end
    if (!any_alive) begin
      fail($sformatf("candidate %0d: saw valid %b data %h; expected %s%s", offset, valid, data, describe(region),
                     (regions_checked == 0) ? " (the first region also probes rows 11 to 15, check ROWS)" : ""));
      void'(expected.pop_front());
      return;
    end
    if (valid && lenient_until < 0) log_event(COUNT_CANDIDATES, cycle - 4, cycle + 4);

    finished = 1'b1;
    for (int alternative = 0; alternative < region.alternatives; alternative++)
      if (region.alive[alternative] && offset + 1 < words_size(region, alternative)) finished = 1'b0;
    if (!finished) return;

    void'(expected.pop_front());
    if (lenient_until >= 0) return;
    chosen = region.alive[0] ? 0 : 1;
    resolve_region(region, chosen);
  endfunction

  function automatic void resolve_region(expected_region region, int chosen);
    int size;
    bit settled;
    regions_checked++;
    size = words_size(region, chosen);
    candidates_checked += size;
    if (size > 0) begin
      if (region.start + size - 1 - region.eor_cycle > worst_latency)
        worst_latency = int'(region.start + size - 1 - region.eor_cycle);
    end
    if (region.overflow[chosen]) log_event(COUNT_OVERFLOWS, region.eor_cycle + ROWS, region.start + size + 4);

    settled = region.alternatives == 1 || !(region.alive[0] && region.alive[1]);
    if (region.alternatives == 2) begin
      open_regions++;
      if (settled && chosen == 1) open_regions_new++;
      if (settled && chosen == 0) open_regions_old++;
    end
    if (!settled) return;
    if (region.epoch[chosen] < last_epoch_seen)
      fail($sformatf("region with hit_eor in cycle %0d used configuration %0d after a region used %0d",
                     region.eor_cycle, region.epoch[chosen], last_epoch_seen));
    if (region.epoch[chosen] > last_epoch_seen) last_epoch_seen = region.epoch[chosen];

    // A region on the new configuration proves the load
    if (config_open && region.alternatives == 2 && chosen == 1 && region.epoch[1] == epoch + 1) close_commit(1'b1);
    else if (config_open && config_frozen && region.alternatives == 2 && chosen == 0) close_commit(1'b0);
  endfunction

  function automatic void close_commit(bit loaded);
    if (!config_open) return;
    config_open = 1'b0;
    config_frozen = 1'b0;
    if (!loaded) return;
    if (config_new.enable && !config_old.enable) begin
      core_input.start_at_boundary();
      region_first_cycle = -1;
    end
    if (!config_new.enable) core_input.disable_input();
    config_old = config_new;
    epoch++;
  endfunction

  // Configuration side
  bit checking_cfg = 1'b0;
  int bready_delay_max = 0;
  int rready_delay_max = 0;

  always @(negedge cfg_clk) drive_configuration_reset();

  function automatic void drive_configuration_reset();
    bit was_low;
    was_low = !cfg_rst_n;
    cfg_rst_n = !cfg_reset_request;
    if (cfg_rst_n && was_low) cfg_release_cycle = cfg_cycle;
    if (cfg_rst_n || was_low) return;
    cfg_reset_cycle = cfg_cycle;
    cfg_resets++;
    registers.reset();
    if (config_open) config_frozen = 1'b1;
  endfunction

  // AXI protocol, judged every cfg_clk cycle
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  bit b_held = 1'b0;
  bit r_held = 1'b0;
  bit [1:0] held_bresp;
  bit [31:0] held_rdata;
  bit [1:0] held_rresp;

  always @(cfg_sample) if (checking_cfg) monitor_axi();

  function automatic void monitor_axi();
    int settle;
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
      fail("AXI handshake output unknown");
      return;
    end
    // Edges count from the first that samples cfg_rst_n low, and again from the first that samples it
    // high. The slave's reset acts at edge settle of the first count and ends at edge settle of the
    // second. No transfer may be taken at or between those edges, and response valids are low from the
    // edge after the first.
    settle = scan_mode ? RESET_SETTLE_SCAN : RESET_SETTLE;
    if (!cfg_rst_n || cfg_cycle - cfg_release_cycle + 1 <= settle) begin
      if ((cfg_rst_n || cfg_cycle - cfg_reset_cycle + 1 >= settle) && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail($sformatf("AXI ready high at edge %0d of the configuration reset",
                       cfg_rst_n ? cfg_cycle - cfg_release_cycle + 1 : cfg_cycle - cfg_reset_cycle + 1));
      if ((cfg_rst_n || cfg_cycle - cfg_reset_cycle + 1 > settle) && (s_axi_bvalid || s_axi_rvalid))
        fail("AXI response valid during the configuration reset");
      write_open = 1'b0;
      read_open = 1'b0;
      b_held = 1'b0;
      r_held = 1'b0;
      return;
    end
    if (s_axi_awready != s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    aw_taken = s_axi_awvalid && s_axi_awready;
    w_taken = s_axi_wvalid && s_axi_wready;
    ar_taken = s_axi_arvalid && s_axi_arready;
    b_taken = s_axi_bvalid && s_axi_bready;
    r_taken = s_axi_rvalid && s_axi_rready;
    if (aw_taken != w_taken) fail("write address and write data taken in different cycles");
    if (s_axi_bvalid && !write_open) fail("s_axi_bvalid with no write taken");
    if (s_axi_rvalid && !read_open) fail("s_axi_rvalid with no read taken");
    if (s_axi_rvalid && $isunknown({s_axi_rdata, s_axi_rresp})) fail("read data unknown");
    if (s_axi_bvalid && $isunknown(s_axi_bresp)) fail("write response unknown");
    if (b_held && (!s_axi_bvalid || s_axi_bresp != held_bresp)) fail("write response changed before s_axi_bready");
    if (r_held && (!s_axi_rvalid || s_axi_rdata != held_rdata || s_axi_rresp != held_rresp))
      fail("read data changed before s_axi_rready");
    if ((aw_taken || ar_taken) && ((write_open && !b_taken) || (read_open && !r_taken)))
      fail("transaction taken while another is open");
    if (aw_taken && ar_taken) fail("a write and a read taken in one cycle");

    b_held = s_axi_bvalid && !b_taken;
    held_bresp = s_axi_bresp;
    r_held = s_axi_rvalid && !r_taken;
    held_rdata = s_axi_rdata;
    held_rresp = s_axi_rresp;
    if (b_taken) write_open = 1'b0;
    if (r_taken) read_open = 1'b0;
    if (aw_taken) write_open = 1'b1;
    if (ar_taken) read_open = 1'b1;
  endfunction

  // AXI master. Each loop step samples before a rising edge and drives after it.
  longint write_taken_cycle = 0;
  longint write_taken_cfg = 0;
  longint write_taken_offset = 0;
  longint read_taken_cycle = 0;
  longint read_taken_cfg = 0;
  longint read_done_cycle = 0;
  longint read_done_cfg = 0;
  longint read_valid_cfg = 0;

  task automatic finish_write(int resets, bit survive, output bit [1:0] response, output bit lost);
    int delay;
    int waited;
    delay = random_range(0, bready_delay_max);
    @(negedge cfg_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 8'(random32());
    s_axi_wdata = random32();
    s_axi_wstrb = 4'(random32());
    s_axi_bready = (delay == 0);
    waited = 0;
    forever begin
      @(cfg_sample);
      if (!survive && cfg_resets != resets) begin
        lost = 1'b1;
        break;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail("no write response");
        lost = 1'b1;
        break;
      end
      @(negedge cfg_clk);
      if (s_axi_bvalid && delay > 0) delay--;
      s_axi_bready = (delay == 0);
    end
    @(negedge cfg_clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic finish_read(int resets, bit survive, output bit [31:0] data, output bit [1:0] response,
                             output bit lost);
    int delay;
    int waited;
    delay = random_range(0, rready_delay_max);
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'(random32());
    s_axi_rready = (delay == 0);
    waited = 0;
    read_valid_cfg = -1;
    forever begin
      @(cfg_sample);
      if (!survive && cfg_resets != resets) begin
        lost = 1'b1;
        break;
      end
      if (s_axi_rvalid && read_valid_cfg < 0) read_valid_cfg = cfg_cycle;
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        read_done_cycle = cycle;
        read_done_cfg = cfg_cycle;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail("no read response");
        lost = 1'b1;
        break;
      end
      @(negedge cfg_clk);
      if (s_axi_rvalid && delay > 0) delay--;
      s_axi_rready = (delay == 0);
    end
    @(negedge cfg_clk);
    s_axi_rready = 1'b0;
  endtask

  // A write lost to a configuration reset returns lost = 1. With survive set the access is held through the reset.
  task automatic axi_write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, output bit [1:0] response,
                           output bit lost, input int data_delay = 0, input bit survive = 0);
    int resets;
    int waited;
    bit taken;
    resets = cfg_resets;
    lost = 1'b0;
    response = 2'b11;
    taken = 1'b0;
    @(negedge cfg_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = (data_delay == 0);
    waited = 0;
    forever begin
      @(cfg_sample);
      if (!survive && cfg_resets != resets) break;
      if (s_axi_awready && s_axi_wready && s_axi_awvalid && s_axi_wvalid) begin
        taken = 1'b1;
        break;
      end
      if ((s_axi_awready || s_axi_wready) && !s_axi_wvalid) fail("write taken before its data was valid");
      if (++waited > AXI_TIMEOUT + data_delay) begin
        fail($sformatf("write to %h not taken", address));
        break;
      end
      @(negedge cfg_clk);
      if (waited >= data_delay) s_axi_wvalid = 1'b1;
    end
    if (!taken) begin
      lost = 1'b1;
      @(negedge cfg_clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      return;
    end
    write_taken_cycle = cycle;
    write_taken_cfg = cfg_cycle;
    write_taken_offset = cycle - frame_start_cycle;
    finish_write(resets, survive, response, lost);
  endtask

  task automatic axi_read(bit [7:0] address, output bit [31:0] data, output bit [1:0] response, output bit lost,
                          input bit survive = 0);
    int resets;
    int waited;
    bit taken;
    resets = cfg_resets;
    lost = 1'b0;
    response = 2'b11;
    data = '0;
    taken = 1'b0;
    @(negedge cfg_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(cfg_sample);
      if (!survive && cfg_resets != resets) break;
      if (s_axi_arready) begin
        taken = 1'b1;
        break;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not taken", address));
        break;
      end
      @(negedge cfg_clk);
    end
    if (!taken) begin
      lost = 1'b1;
      @(negedge cfg_clk);
      s_axi_arvalid = 1'b0;
      return;
    end
    read_taken_cycle = cycle;
    read_taken_cfg = cfg_cycle;
    finish_read(resets, survive, data, response, lost);
  endtask

  // Register accesses checked against the model
  task automatic write_register(bit [7:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF, bit pending = 1'b0,
                                int data_delay = 0);
    bit [1:0] wanted;
    bit [1:0] response;
    bit commit;
    bit lost;
    gadwall_registers prior;
    prior = new();
    prior.layer_word = registers.layer_word;
    prior.shift = registers.shift;
    prior.threshold = registers.threshold;
    prior.enable = registers.enable;
    prior.hold = registers.hold;
    wanted = prior.write(address, data, strobe, pending, commit);
    axi_write(address, data, strobe, response, lost, data_delay);
    if (lost) return;
    if (response != wanted) begin
      fail($sformatf("write of %h to %h with strobe %b answered %0d, expected %0d", data, address, strobe, response,
                     wanted));
      return;
    end
    registers = prior;
    if (commit) begin
      config_new = registers.hold;
      config_open = 1'b1;
      config_frozen = 1'b0;
      commit_cycle = write_taken_cycle;
    end
  endtask

  task automatic read_register(bit [7:0] address, output bit [31:0] data);
    bit [31:0] wanted;
    bit [1:0] expected_response;
    bit [1:0] response;
    bit lost;
    expected_response = registers.read(address, wanted);
    axi_read(address, data, response, lost);
    if (lost) return;
    if (response != expected_response || data != wanted)
      fail($sformatf("read of %h gave %h response %0d, expected %h response %0d", address, data, response, wanted,
                     expected_response));
  endtask

  task automatic check_staging();
    bit [31:0] data;
    for (int address = 0; address <= ADDRESS_CONTROL; address += 4) read_register(8'(address), data);
  endtask

  bit seen_busy = 1'b0;

  task automatic read_status(output bit pending, output bit ready);
    bit [31:0] data;
    bit [1:0] response;
    bit lost;
    axi_read(ADDRESS_STATUS, data, response, lost);
    pending = data[0];
    ready = data[1];
    if (lost) return;
    if (response != OKAY || data[31:2] != 0) fail($sformatf("STATUS read %h response %0d", data, response));
    if (pending || !ready) seen_busy = 1'b1;
  endtask

  // ID answers OKAY with the level's value in every state of the core, and raises s_axi_rvalid at edge 0.
  // The release is written here and in the model, never taken from the defines that the RTL reads.
  localparam bit [3:0] BENCH_RELEASE_MAJOR = 4'd2;
  localparam bit [3:0] BENCH_RELEASE_MINOR = 4'd0;

  int id_reads = 0;

  function automatic void check_id(bit [31:0] data, bit [1:0] response, string moment);
    if (response != OKAY) begin
      fail($sformatf("ID read %s answered %0d data %h", moment, response, data));
      return;
    end
    if (data[31:16] != ID_BLOCK_CODE)
      fail($sformatf("ID read %s gave block code %h, expected %h", moment, data[31:16], ID_BLOCK_CODE));
    if (data[15:12] != ID_KIT) fail($sformatf("ID read %s gave kit %0d, expected %0d", moment, data[15:12], ID_KIT));
    if (data[11:8] != ID_GRADE)
      fail($sformatf("ID read %s gave grade %0d, expected %0d", moment, data[11:8], ID_GRADE));
    if (data[7:4] != BENCH_RELEASE_MAJOR)
      fail($sformatf("ID read %s gave release major %0d, expected %0d", moment, data[7:4], BENCH_RELEASE_MAJOR));
    if (data[3:0] != BENCH_RELEASE_MINOR)
      fail($sformatf("ID read %s gave release minor %0d, expected %0d", moment, data[3:0], BENCH_RELEASE_MINOR));
    id_reads++;
  endfunction

  task automatic read_id(string moment);
    bit [31:0] data;
    bit [1:0] response;
    bit lost;
    axi_read(ADDRESS_ID + 8'(random_range(0, 3)), data, response, lost);
    if (lost) begin
      fail($sformatf("ID read %s lost", moment));
      return;
    end
    check_id(data, response, moment);
    if (read_valid_cfg - (read_taken_cfg + 1) != 0)
      fail($sformatf("ID read %s raised s_axi_rvalid at edge %0d, expected 0", moment,
                     read_valid_cfg - (read_taken_cfg + 1)));
  endtask

  task automatic write_id(bit [31:0] value, bit [3:0] strobe);
    bit [1:0] response;
    bit lost;
    axi_write(ADDRESS_ID + 8'(random_range(0, 3)), value, strobe, response, lost);
    if (lost) fail($sformatf("write of %h to ID with strobe %b lost", value, strobe));
    else if (response != SLVERR)
      fail($sformatf("write of %h to ID with strobe %b answered %0d, expected SLVERR", value, strobe, response));
  endtask

  // The defines must give the kit and grade whose core clock the run applies. IHP runs at 5.714 ns, and
  // the ASAP7 grades at 0.943 and 0.833 ns, so 2 ns and 0.89 ns tell them apart.
  function automatic void check_id_defines();
    int kit;
    int grade;
    kit = (period_ns > 2.0) ? 1 : 0;
    grade = (period_ns < 0.89) ? 1 : 0;
    if (ID_KIT != kit || ID_GRADE != grade)
      fail($sformatf("defines give kit %0d grade %0d, but a %.3f ns core clock is that of kit %0d grade %0d", ID_KIT,
                     ID_GRADE, period_ns, kit, grade));
    if (ID_RELEASE_MAJOR != BENCH_RELEASE_MAJOR || ID_RELEASE_MINOR != BENCH_RELEASE_MINOR)
      fail($sformatf("model expects release %0d.%0d, bench %0d.%0d", ID_RELEASE_MAJOR, ID_RELEASE_MINOR,
                     BENCH_RELEASE_MAJOR, BENCH_RELEASE_MINOR));
  endfunction

  // Poll STATUS until the core is ready and nothing is pending, then take the reload or commit as done
  task automatic settle();
    bit pending;
    bit ready;
    int polls;
    longint started;
    started = cfg_cycle;
    forever begin
      read_status(pending, ready);
      if (!pending && ready) break;
      if (cfg_cycle - started > SETTLE_TIMEOUT) begin
        fail($sformatf("STATUS stuck at pending %b ready %b", pending, ready));
        break;
      end
    end
    if (reload_due) begin
      apply_reload();
      filler_hits = 1'b0;
    end
    else if (reload_early) begin
      reload_early = 1'b0;
      filler_hits = 1'b0;
    end
    else if (!config_frozen) close_commit(1'b1);
  endtask

  // The core has loaded the hold register after a core reset and waits for a region boundary
  function automatic void apply_reload();
    reload_due = 1'b0;
    config_old = registers.hold;
    config_open = 1'b0;
    config_frozen = 1'b0;
    epoch++;
    core_input.disable_input();
    if (config_old.enable) core_input.start_at_boundary();
    region_first_cycle = -1;
  endfunction

  task automatic stage(configuration_t setting);
    for (int layer = 0; layer < LAYERS; layer++)
      write_register(8'(4 * layer), {2'b00, setting.step[layer], 2'b00, setting.base[layer]});
    write_register(ADDRESS_SCAN, {21'b0, setting.threshold, 5'b0, setting.shift});
  endtask

  task automatic commit_write(bit enable, bit pending = 1'b0);
    write_register(ADDRESS_CONTROL, {30'b0, 1'b1, enable}, 4'b0001, pending);
  endtask

  task automatic commit(configuration_t setting);
    stage(setting);
    commit_write(setting.enable);
    settle();
  endtask

  // Counters
  task automatic read_counter(int index, output bit [31:0] value, output bit [1:0] response, output bit lost,
                              input bit survive = 0);
    axi_read(ADDRESS_REGIONS + 8'(4 * index), value, response, lost, survive);
    if (!lost && response != OKAY && value != 0) fail($sformatf("%s answered SLVERR with data %h", counter_name(index), value));
  endtask

  task automatic expect_counters();
    bit [31:0] value;
    bit [1:0] response;
    bit lost;
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value, response, lost);
      if (lost) continue;
      if (response != OKAY) fail($sformatf("%s read answered %0d", counter_name(index), response));
      else if (value != events_total(index))
        fail($sformatf("%s reads %0d, expected %0d", counter_name(index), value, events_total(index)));
      if (read_done_cfg - read_taken_cfg > SNAPSHOT_TIMEOUT + 2)
        fail($sformatf("%s took %0d cfg_clk cycles", counter_name(index), read_done_cfg - read_taken_cfg));
    end
  endtask

  // Under traffic: the value must lie between the events surely counted before the request and those
  // possibly counted before the answer. The check waits until later events are logged.
  task automatic expect_counter_bounded(int index, bit refusal_allowed = 1'b0);
    bit [31:0] value;
    bit [1:0] response;
    bit lost;
    longint taken;
    longint done;
    int low;
    int high;
    read_counter(index, value, response, lost);
    if (lost) return;
    taken = read_taken_cycle;
    done = read_done_cycle;
    if (response != OKAY) begin
      if (!refusal_allowed) fail($sformatf("%s read under traffic answered %0d", counter_name(index), response));
      return;
    end
    wait_clk(FIRST_EDGE + 20);
    low = 0;
    high = 0;
    foreach (counter_events[position]) begin
      if (counter_events[position].index != index) continue;
      if (counter_events[position].late < taken) low++;
      if (counter_events[position].early <= done) high++;
    end
    if (value < low || value > high)
      fail($sformatf("%s reads %0d under traffic, expected %0d to %0d", counter_name(index), value, low, high));
  endtask

  // Traffic control
  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (sustained || drive_queue.size() > 0 || expected.size() > 0 || !checking_core) begin
      @(posedge clk);
      if (++waited > 100000) begin
        fail("traffic did not drain");
        break;
      end
    end
    wait_clk(8);
  endtask

  task automatic stop_frames();
    sustained = 1'b0;
    while (drive_queue.size() > 0) @(posedge clk);
  endtask

  // Reset agents. A test starts a reset and goes on with its accesses, then waits for the reset to end.
  // A reset is held for both of its figures, counted in rising edges while it is low. With after_read set
  // it starts delay cycles after the next read address is taken.
  bit core_reset_go = 1'b0;
  int core_reset_delay = 0;
  bit core_reset_after_read = 1'b0;
  bit cfg_reset_go = 1'b0;
  int cfg_reset_clk_cycles = CFG_RESET_CLK;
  int cfg_reset_cfg_cycles = CFG_RESET_CFG;
  int cfg_reset_delay = 0;
  bit cfg_reset_after_read = 1'b0;

  initial begin
    longint clk_start;
    longint cfg_start;
    forever begin
      wait (core_reset_go);
      if (core_reset_after_read) begin
        do @(cfg_sample); while (!(s_axi_arvalid && s_axi_arready));
        @(posedge cfg_clk);
      end
      repeat (core_reset_delay) @(posedge clk);
      core_reset_request = 1'b1;
      @(negedge clk);
      clk_start = cycle;
      cfg_start = cfg_cycle;
      while (cycle - clk_start < core_reset_clk_cycles || cfg_cycle - cfg_start < core_reset_cfg_cycles)
        @(posedge clk or posedge cfg_clk);
      core_reset_request = 1'b0;
      @(negedge clk);
      core_reset_go = 1'b0;
    end
  end

  initial begin
    longint clk_start;
    longint cfg_start;
    forever begin
      wait (cfg_reset_go);
      if (cfg_reset_after_read) begin
        do @(cfg_sample); while (!(s_axi_arvalid && s_axi_arready));
        @(posedge cfg_clk);
      end
      repeat (cfg_reset_delay) @(posedge cfg_clk);
      cfg_reset_request = 1'b1;
      @(negedge cfg_clk);
      clk_start = cycle;
      cfg_start = cfg_cycle;
      while (cycle - clk_start < cfg_reset_clk_cycles || cfg_cycle - cfg_start < cfg_reset_cfg_cycles)
        @(posedge clk or posedge cfg_clk);
      cfg_reset_request = 1'b0;
      @(negedge cfg_clk);
      cfg_reset_go = 1'b0;
    end
  end

  task automatic start_core_reset(int clk_cycles = CORE_RESET_CLK, int cfg_cycles = CORE_RESET_CFG, int delay = 0,
                                  bit after_read = 1'b0);
    core_reset_clk_cycles = clk_cycles;
    core_reset_cfg_cycles = cfg_cycles;
    core_reset_delay = delay;
    core_reset_after_read = after_read;
    core_reset_go = 1'b1;
  endtask

  task automatic start_configuration_reset(int delay = 0, bit after_read = 1'b0);
    cfg_reset_clk_cycles = CFG_RESET_CLK;
    cfg_reset_cfg_cycles = CFG_RESET_CFG;
    cfg_reset_delay = delay;
    cfg_reset_after_read = after_read;
    cfg_reset_go = 1'b1;
  endtask

  task automatic wait_resets();
    wait (!core_reset_go && !cfg_reset_go);
  endtask

  task automatic reset_core(int clk_cycles = CORE_RESET_CLK, int cfg_cycles = CORE_RESET_CFG);
    start_core_reset(clk_cycles, cfg_cycles);
    wait_resets();
  endtask

  task automatic reset_configuration();
    start_configuration_reset();
    wait_resets();
  endtask

  task automatic reset_both();
    start_core_reset();
    start_configuration_reset();
    wait_resets();
  endtask

  // Configurations
  function automatic configuration_t grid_config(int threshold);
    configuration_t setting;
    setting = '0;
    for (int layer = 0; layer < LAYERS; layer++) setting.step[layer] = 14'd32;
    setting.threshold = 3'(threshold);
    setting.enable = 1'b1;
    return setting;
  endfunction

  // A hit at strip s sets bin s - 2i of row i, so one hit gives a diagonal of separate peaks
  function automatic configuration_t diagonal_config();
    configuration_t setting;
    setting = '0;
    for (int layer = 0; layer < LAYERS; layer++) setting.step[layer] = 14'd2;
    setting.threshold = 3'd1;
    setting.enable = 1'b1;
    return setting;
  endfunction

  // Six layers with steps proportional to their distance from the middle, four strips per bin
  function automatic configuration_t track_config(int threshold, int offset = 0);
    configuration_t setting;
    setting = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      setting.base[layer] = 14'(1600 + 8 * layer + offset);
      setting.step[layer] = 14'(6 * (2 * layer - 5));
    end
    setting.shift = 3'd2;
    setting.threshold = 3'(threshold);
    setting.enable = 1'b1;
    return setting;
  endfunction

  function automatic configuration_t random_config();
    configuration_t setting;
    setting = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (chance(80)) begin
        setting.base[layer] = 14'(random_range(-200, 3000));
        setting.step[layer] = 14'(random_range(-60, 60));
      end
      else begin
        setting.base[layer] = 14'(random32());
        setting.step[layer] = 14'(random32());
      end
    end
    setting.shift = 3'(random_range(0, 4));
    setting.threshold = chance(80) ? 3'(random_range(1, 4)) : 3'(random32());
    setting.enable = 1'b1;
    return setting;
  endfunction

  // Grid pattern helpers: strip 32 x row + bin reaches only (row, bin) under grid_config
  function automatic void put_bin(ref hit_t hits[$], input int row, input int bin, input bit [5:0] mask);
    for (int layer = 0; layer < LAYERS; layer++)
      if (mask[layer]) hits.push_back(make_hit(layer, 32 * row + bin));
  endfunction

  // Whether (row, bin) or a bin beside it in that row already has a hit
  function automatic bit taken_bin(hit_t hits[$], int row, int bin);
    foreach (hits[index])
      if (hits[index].strip / 32 == row && hits[index].strip % 32 >= bin - 1 && hits[index].strip % 32 <= bin + 1)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [5:0] mask_of(int count);
    return 6'((1 << count) - 1);
  endfunction

  task automatic push_pattern(hit_t hits[$], bit [5:0] tag, int gap = 30);
    shuffle_hits(hits);
    push_hits(hits, 1'b1, tag);
    push_idle(gap);
  endtask

  // Accumulator clock gating as seen at the ports. Under grid_config(1) a hit at strip 32 x row + bin sets
  // that one bin, and a bin whose neighbours are empty is a peak of its own, so each set below decides one
  // candidate word. Bin 4q + offset lies in quarter q of its row, and the eight quarters cover every group
  // of four or of eight bins. A set that is lost, or a bit that outlives a clear, changes a candidate.
  function automatic bit [15:0] grid_lane(int row, int bin, int layer);
    return lane_word(make_hit(layer, 32 * row + bin));
  endfunction

  // One lane sets one bin in each quarter of one row, a set per cycle and never one group in two cycles
  // running, and hit_eor comes with the last set. Every row is done from each lane, and each region follows
  // the one before as early as the framing window allows.
  task automatic gating_each_group();
    int order [8] = '{0, 5, 2, 7, 4, 1, 6, 3};
    port_cycle_t word;
    int quarter;
    int offset;
    $display("gating: a set into each quarter of each row from each lane");
    for (int lane = 0; lane < 2; lane++)
      for (int row = 0; row < ROWS; row++) begin
        offset = (row + lane) % 4;
        for (int step = 0; step < 8; step++) begin
          quarter = order[(step + row) % 8];
          word = idle_word();
          if (lane == 0) word.lane0 = grid_lane(row, 4 * quarter + offset, (row + step) % LAYERS);
          else word.lane1 = grid_lane(row, 4 * quarter + offset, (row + step) % LAYERS);
          if (step == 7) begin
            word.eor = 1'b1;
            word.tag = 6'(ROWS * lane + row);
          end
          drive_queue.push_back(word);
        end
        push_idle(FRAMING_WINDOW);
      end
    wait_quiet();
    expect_counters();
    $display("gating: each quarter done");
  endtask

  // Both lanes set one row in the same cycle, in two quarters. The four pairs of a region match up the eight
  // quarters, and over fourteen regions every ordered pair of quarters comes once.
  task automatic gating_lane_pairs();
    port_cycle_t word;
    int round;
    int row;
    int offset;
    int first;
    int second;
    int swap;
    $display("gating: both lanes into two quarters of one row in one cycle");
    for (int region = 0; region < 14; region++) begin
      round = region % 7;
      row = (3 * region + 1) % ROWS;
      offset = region % 4;
      for (int pair = 0; pair < 4; pair++) begin
        if (pair == 0) begin
          first = 7;
          second = round;
        end
        else begin
          first = (round + pair) % 7;
          second = (round + 7 - pair) % 7;
        end
        if (region >= 7) begin
          swap = first;
          first = second;
          second = swap;
        end
        word = idle_word();
        word.lane0 = grid_lane(row, 4 * first + offset, (2 * pair + region) % LAYERS);
        word.lane1 = grid_lane(row, 4 * second + offset, (2 * pair + region + 1) % LAYERS);
        if (pair == 3) begin
          word.eor = 1'b1;
          word.tag = 6'(40 + region);
        end
        drive_queue.push_back(word);
      end
      push_idle(FRAMING_WINDOW);
    end
    wait_quiet();
    expect_counters();
    $display("gating: lane pairs done");
  endtask

  // Regions of one word each, 21 cycles apart, the closest that the framing window allows. Each word's sets
  // are the last of their region, followed by its clear, and the first after the clear of the region before.
  // Each row takes two regions on the same two bins with other layers, so a bit left over from before the
  // clear shows in a mask, and one left in another row shows as an extra peak.
  task automatic gating_clear_chain();
    port_cycle_t word;
    int pair;
    int row;
    int offset;
    int layer;
    $display("gating: last sets followed by the clear, next sets as early as allowed");
    for (int region = 0; region < 32; region++) begin
      pair = region / 2;
      row = pair % ROWS;
      offset = pair % 4;
      layer = pair + 2 * (region % 2);
      word = idle_word();
      word.lane0 = grid_lane(row, 4 * (pair % 8) + offset, layer % LAYERS);
      word.lane1 = grid_lane(row, 4 * ((pair + 3 + pair / 8) % 8) + offset, (layer + 1) % LAYERS);
      word.eor = 1'b1;
      word.tag = 6'(region);
      drive_queue.push_back(word);
      push_idle(FRAMING_WINDOW);
    end
    wait_quiet();
    expect_counters();
    $display("gating: clear chain done");
  endtask

  // Both lanes set every quarter of every row of an open region until a core reset, which must clear them
  // all. The region after the reset has one known peak and nothing else.
  task automatic gating_reset_clear();
    port_cycle_t word;
    hit_t hits[$];
    $display("gating: sets streaming into a core reset");
    for (int index = 0; index < 4 * ROWS; index++) begin
      word = idle_word();
      word.lane0 = grid_lane(index / 4, 8 * (index % 4) + index % 3, index % LAYERS);
      word.lane1 = grid_lane(index / 4, 8 * (index % 4) + 4 + index % 3, (index + 3) % LAYERS);
      drive_queue.push_back(word);
    end
    while (drive_queue.size() > 6) @(posedge clk);
    reset_core();
    settle();
    push_eor(6'd61);
    push_idle(FRAMING_WINDOW + 1);
    put_bin(hits, ROWS / 2, 15, 6'b100001);
    push_hits(hits, 1'b1, 6'd62, 2);
    push_idle(30);
    wait_quiet();
    expect_counters();
    $display("gating: reset clear done");
  endtask

  // Start of every run: both resets at their minimum length, defaults checked, then the row probe
  task automatic startup();
    hit_t hits[$];
    on_core_reset();
    cfg_reset_cycle = 0;
    while (cycle < CORE_RESET_CLK || cfg_cycle < CORE_RESET_CFG) @(posedge clk or posedge cfg_clk);
    core_reset_request = 1'b0;
    while (cycle < CFG_RESET_CLK || cfg_cycle < CFG_RESET_CFG) @(posedge clk or posedge cfg_clk);
    cfg_reset_request = 1'b0;
    wait (rst_n && cfg_rst_n);
    settle();
    check_staging();
    expect_counters();

    commit(grid_config(1));
    push_eor(6'd63);
    push_idle(21);
    put_bin(hits, 11, 1, 6'b000001);
    put_bin(hits, 12, 5, 6'b000011);
    put_bin(hits, 13, 9, 6'b000100);
    put_bin(hits, 14, 13, 6'b111000);
    put_bin(hits, 15, 17, 6'b100000);
    push_hits(hits, 1'b1, 6'd21, 3);
    push_idle(30);
    wait_quiet();
    expect_counters();
  endtask

  // Sustained workload: a region every 40 cycles, 40 hits in its first 20
  task automatic test_workload();
    int regions;
    longint start;
    idle_noise = 1'b0;
    frame_geometry = track_config(4);
    commit(frame_geometry);
    regions = 300;
    void'($value$plusargs("regions=%d", regions));
    first_eor_cycle = -1;
    eor_count = 0;
    start = 0;
    sustained = 1'b1;
    for (int read = 0; read < 5; read++) begin
      while (eor_count - start < (read + 1) * regions / 6) @(posedge clk);
      expect_counter_bounded(read % COUNTERS);
    end
    while (eor_count - start < regions) @(posedge clk);
    stop_frames();
    wait_quiet();
    expect_counters();
    if (eor_count - start < 2) fail("too few regions for the period");
    else $display("FIGURE region_cycles %0d", (last_eor_cycle - first_eor_cycle) / (eor_count - 1));
  endtask

  // Random configurations, region lengths, gaps, tags and hits
  task automatic random_regions(configuration_t setting, int count);
    hit_t hits[$];
    int length;
    int tracks;
    for (int region = 0; region < count; region++) begin
      hits.delete();
      tracks = random_range(0, 4);
      for (int track = 0; track < tracks; track++)
        add_track(setting, random_range(0, ROWS - 1), random_range(0, BINS - 1), 25, hits);
      for (int noise = random_range(0, 30); noise > 0; noise--) hits.push_back(noise_hit(setting, 8));
      if (chance(5)) hits.delete();
      length = random_range(1, chance(20) ? 60 : 20);
      push_hits(hits, 1'b1, 6'(random32()), length);
      if (chance(15)) begin
        // stray hits or hit_eor inside the framing window
        for (int k = 1; k <= 20; k++) begin
          port_cycle_t word;
          word = idle_word();
          if (chance(10)) word.lane0 = lane_word(noise_hit(setting, 20));
          if (chance(10)) word.lane1 = lane_word(noise_hit(setting, 20));
          if (chance(3)) word.eor = 1'b1;
          drive_queue.push_back(word);
        end
        push_idle(random_range(0, 10));
      end
      else push_idle(random_range(20, chance(30) ? 20 : 50));
    end
  endtask

  task automatic test_random();
    configuration_t setting;
    bready_delay_max = 3;
    rready_delay_max = 3;
    for (int phase = 0; phase < 8; phase++) begin
      setting = random_config();
      commit(setting);
      check_staging();
      random_regions(setting, 25);
      for (int read = 0; read < 3; read++) begin
        wait_clk(random_range(50, 300));
        expect_counter_bounded(random_range(0, COUNTERS - 1));
      end
      wait_quiet();
      expect_counters();
    end
  endtask

  // Earlier rows leave k = 0 to 7 candidates, then one row holds 8 to 10 peaks, which fill every slot
  // from k on. The banks alternate by region, so the empty region between the two passes puts each k
  // into the other bank the second time.
  task automatic fill_before_wide_row();
    hit_t hits[$];
    int wide_row;
    int wide_peaks;
    for (int pass = 0; pass < 2; pass++) begin
      for (int filled = 0; filled < SLOTS; filled++) begin
        hits.delete();
        wide_row = 3 + (filled + 3 * pass) % (ROWS - 5);
        wide_peaks = SLOTS + (filled + pass) % 3;
        for (int peak = 0; peak < filled; peak++)
          put_bin(hits, (peak % 2) ? 0 : wide_row - 2, 4 * peak + pass, 6'(1 + (5 * peak + 9 * filled + pass) % 63));
        for (int peak = 0; peak < wide_peaks; peak++)
          put_bin(hits, wide_row, 2 * peak + pass, 6'(1 + (7 * peak + 11 * filled + 13 * pass) % 63));
        push_pattern(hits, 6'(16 * pass + filled), 22);
      end
      if (pass == 0) begin
        push_eor(6'd60);
        push_idle(22);
      end
    end
    wait_quiet();
  endtask

  // Peak rule, plateaus, grid edges, thresholds and overflow
  task automatic test_peaks();
    hit_t hits[$];
    bit [5:0] mask;
    int threshold;

    // Gating cases first, so that a gating fault is reported under them before the 20-error stop
    commit(grid_config(1));
    gating_each_group();
    gating_lane_pairs();

    commit(grid_config(4));
    put_bin(hits, 2, 5, mask_of(4));
    put_bin(hits, 2, 6, mask_of(4));
    push_pattern(hits, 6'd1);
    hits.delete();
    put_bin(hits, 2, 5, 6'b001111);
    put_bin(hits, 2, 7, 6'b110011);
    put_bin(hits, 3, 6, 6'b011110);
    push_pattern(hits, 6'd2);
    hits.delete();
    put_bin(hits, 6, 10, mask_of(4));
    put_bin(hits, 7, 11, mask_of(5));
    put_bin(hits, 8, 12, mask_of(4));
    put_bin(hits, 9, 20, mask_of(4));
    put_bin(hits, 10, 19, mask_of(4));
    push_pattern(hits, 6'd3);
    wait_quiet();

    commit(grid_config(3));
    hits.delete();
    put_bin(hits, 3, 7, mask_of(3));
    put_bin(hits, 3, 8, 6'b111000);
    put_bin(hits, 4, 7, 6'b010101);
    put_bin(hits, 4, 8, 6'b101010);
    push_pattern(hits, 6'd4);
    hits.delete();
    for (int bin = 0; bin < BINS; bin++) put_bin(hits, 5, bin, 6'b000111 << (bin % 4));
    push_pattern(hits, 6'd5);
    wait_quiet();

    // corners and edges at every threshold
    for (threshold = 0; threshold < 8; threshold++) begin
      commit(grid_config(threshold));
      hits.delete();
      put_bin(hits, 0, 0, mask_of(1));
      put_bin(hits, 0, 31, mask_of(2));
      put_bin(hits, ROWS - 1, 0, mask_of(3));
      put_bin(hits, ROWS - 1, 31, mask_of(6));
      put_bin(hits, 0, 15, mask_of(5));
      put_bin(hits, 7, 0, 6'b100001);
      put_bin(hits, 8, 31, 6'b011110);
      put_bin(hits, 8, 30, 6'b000001);
      push_pattern(hits, 6'(threshold));
      hits.delete();
      for (int bin = 0; bin < BINS; bin++) put_bin(hits, 9, bin, mask_of(threshold > 6 ? 6 : threshold));
      push_pattern(hits, 6'(8 + threshold));
      wait_quiet();
    end

    // more than eight peaks
    commit(grid_config(1));
    hits.delete();
    for (int bin = 0; bin < BINS; bin += 2) put_bin(hits, 9, bin, 6'(1 + random_range(0, 62)));
    push_pattern(hits, 6'd20);
    hits.delete();
    for (int peak = 0; peak < 8; peak++) put_bin(hits, 2 * (peak % 8), 4 * peak + 1, 6'(1 << (peak % 6)));
    push_pattern(hits, 6'd21);
    put_bin(hits, ROWS - 1, 10, 6'b000001);
    push_pattern(hits, 6'd22);
    hits.delete();
    for (int peak = 0; peak < 12; peak++) put_bin(hits, peak, (7 * peak) % 32, mask_of(1 + peak % 6));
    push_pattern(hits, 6'd23);
    wait_quiet();

    // every fill count before a row of eight or more peaks, in both queue banks
    fill_before_wide_row();

    // two regions in flight: eight peaks in the last rows, the next hit_eor 21 and 22 cycles later
    commit(diagonal_config());
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      hits.delete();
      hits.push_back(make_hit(repeat_index, 2 * (ROWS - 1) + 16));
      push_hits(hits, 1'b1, 6'd30, 1);
      push_idle(20);
      hits.delete();
      hits.push_back(make_hit(1, 14));
      if (repeat_index % 2) hits.push_back(make_hit(2, 31));
      push_hits(hits, 1'b1, 6'd31, 1);
      push_idle(21);
      hits.delete();
      hits.push_back(make_hit(3, (repeat_index < 2) ? 14 : 31));
      push_hits(hits, 1'b1, 6'd32, 1);
      push_idle(20);
    end
    push_idle(40);
    wait_quiet();
    expect_counters();

    // isolated peaks spread over rows in every way, around eight per region
    commit(grid_config(1));
    for (int region = 0; region < 48; region++) begin
      int total;
      int rows_used;
      int row;
      total = (region < 16) ? 8 : random_range(5, 11);
      rows_used = random_range(1, (total < 8) ? total : 8);
      hits.delete();
      for (int peak = 0, placed = 0; placed < total && peak < 200; peak++) begin
        int bin;
        row = 2 * ((placed * rows_used) / total);
        if (region % 4 == 1) row = 2 * random_range(0, rows_used - 1);
        bin = random_range(0, BINS - 1);
        if (row >= ROWS) row = ROWS - 1 - (ROWS % 2 == 0);
        if (taken_bin(hits, row, bin)) continue;
        put_bin(hits, row, bin, 6'(random_range(1, 63)));
        placed++;
      end
      push_pattern(hits, 6'(random32()), 22);
    end
    wait_quiet();
    expect_counters();

    // random sparse and clustered grids
    for (int region = 0; region < 24; region++) begin
      threshold = random_range(0, 4);
      if (region % 6 == 0) commit(grid_config(threshold));
      hits.delete();
      for (int row = 0; row < ROWS; row++)
        for (int bin = 0; bin < BINS; bin++)
          if (chance((region % 2) ? 6 : 15)) begin
            mask = 6'(random32());
            put_bin(hits, row, bin, mask);
          end
      if (region % 2) begin
        for (int cluster = 0; cluster < 6; cluster++) begin
          int row;
          int bin;
          row = random_range(0, ROWS - 1);
          bin = random_range(0, BINS - 1);
          for (int dr = -1; dr <= 1; dr++)
            for (int db = -1; db <= 1; db++)
              if (row + dr >= 0 && row + dr < ROWS && bin + db >= 0 && bin + db < BINS)
                put_bin(hits, row + dr, bin + db, mask_of(random_range(2, 5)));
        end
      end
      push_pattern(hits, 6'(random32()), 22);
    end
    wait_quiet();
    expect_counters();
  endtask

  // Framing window and invalid layers
  // k counts from the hit_eor cycle, which must be the last word queued
  task automatic push_stray(int k, hit_t lane0, hit_t lane1, bit eor);
    port_cycle_t word;
    int queued;
    queued = drive_queue.size();
    while (drive_queue.size() < queued + k) push_idle(1);
    word = drive_queue[queued + k - 1];
    if (lane0.valid) word.lane0 = lane_word(lane0);
    if (lane1.valid) word.lane1 = lane_word(lane1);
    if (eor) begin
      word.eor = 1'b1;
      word.tag = 6'(random32());
    end
    drive_queue[queued + k - 1] = word;
  endtask

  // A commit with enable 0 waits for an open region and loads when that region closes, two cycles after
  // its hit_eor is judged. Words at the ports 1 and 2 cycles after the hit_eor are judged on the old
  // enable and count as framing errors. From cycle 3 on they are discarded and not counted.
  task automatic disable_in_window();
    hit_t hits[$];
    int queued;
    configuration_t setting;
    setting = grid_config(2);
    commit(setting);
    hits.delete();
    put_bin(hits, 6, 9, mask_of(3));
    push_hits(hits, 1'b0, 6'd0, 2);
    while (drive_queue.size() > 0) @(posedge clk);
    commit_write(1'b0);
    wait_clk(10);
    load_after_eor = 3;
    hits.delete();
    put_bin(hits, 6, 12, 6'b011000);
    push_hits(hits, 1'b1, 6'd44, 1);
    queued = drive_queue.size();
    for (int k = 1; k <= FRAMING_WINDOW; k++) begin
      push_idle(1);
      drive_queue[queued + k - 1].lane0 = lane_word(make_hit(k % LAYERS, 32 * 6 + 9));
      drive_queue[queued + k - 1].lane1 = lane_word(make_hit(6 + k % 2, 32 * 2 + k));
      drive_queue[queued + k - 1].eor = (k == 2 || k == 9);
    end
    push_idle(30);
    wait_quiet();
    settle();
    if (config_old.enable) fail("model still enabled after a commit of enable 0 in a framing window");
    expect_counters();

    // enable again, with a boundary hit_eor and one region
    commit(setting);
    push_eor(6'd45);
    push_idle(21);
    hits.delete();
    put_bin(hits, 3, 3, mask_of(2));
    push_pattern(hits, 6'd46);
    wait_quiet();
    expect_counters();
  endtask

  task automatic test_framing();
    hit_t base[$];
    hit_t none;
    int stray_cycles [5] = '{1, 3, 16, 17, 20};
    none = '0;
    commit(grid_config(1));
    gating_clear_chain();

    commit(grid_config(2));
    put_bin(base, 4, 10, mask_of(3));
    put_bin(base, 9, 3, 6'b000110);
    put_bin(base, 9, 5, 6'b011000);
    base.push_back(make_hit(6, 32 * 4 + 10));
    base.push_back(make_hit(7, 32 * 2 + 2));

    // each stray cycle alone, with hits that would change the candidates
    foreach (stray_cycles[index]) begin
      int queued;
      shuffle_hits(base);
      push_hits(base, 1'b1, 6'(index), 4);
      queued = drive_queue.size();
      push_idle(20);
      drive_queue[queued + stray_cycles[index] - 1].lane0 = lane_word(make_hit(5, 32 * 4 + 10));
      drive_queue[queued + stray_cycles[index] - 1].lane1 = lane_word(make_hit(index % 2 ? 7 : 4, 32 * 9 + 3));
      push_idle(random_range(0, 3));
    end
    push_idle(30);
    wait_quiet();
    expect_counters();

    // all stray cycles in one window, an early hit_eor, then the next region at 21
    for (int early = 1; early <= 20; early += 19) begin
      int queued;
      push_hits(base, 1'b1, 6'd40, 2);
      queued = drive_queue.size();
      push_idle(20);
      foreach (stray_cycles[index]) begin
        drive_queue[queued + stray_cycles[index] - 1].lane0 = lane_word(make_hit(index, 32 * 9 + 4));
        drive_queue[queued + stray_cycles[index] - 1].lane1 = lane_word(make_hit(6 + index % 2, 32 * 3 + 4));
      end
      drive_queue[queued + early - 1].eor = 1'b1;
      drive_queue[queued + early - 1].tag = 6'd41;
      // The next region starts 21 cycles after the first hit_eor, inside the window of the dropped one
      push_hits(base, 1'b1, 6'd42, 2, 1'b0);
      push_idle(21);
      push_eor(6'd43);
      push_idle(25);
    end
    wait_quiet();
    expect_counters();

    // the enable turned off inside a framing window
    disable_in_window();

    // back-to-back hit_eor at exactly 21 cycles with no hits, and invalid hits outside windows
    for (int index = 0; index < 6; index++) begin
      hit_t hits[$];
      hits.push_back(make_hit(6 + index % 2, random_range(0, 4095)));
      if (index % 3 == 0) hits.push_back(make_hit(index % 6, 32 * (index + 1) + 3));
      push_hits(hits, 1'b1, 6'(50 + index), 1);
      push_idle(20);
    end
    push_idle(30);
    wait_quiet();
    expect_counters();
  endtask

  // Commits under sustained traffic
  task automatic test_commit();
    configuration_t first;
    configuration_t second;
    configuration_t target;
    bit covered [FRAME + 1];
    int covered_count;
    int attempts;
    int wanted;
    int offset;
    int lag;
    int steered;
    bit pending;
    bit ready;
    hit_t hits[$];
    bit [31:0] data;

    // a commit at every cycle offset of the frame
    first = track_config(4);
    second = track_config(3, 8);
    frame_geometry = first;
    frame_stretch = 1'b1;
    commit(first);
    foreach (covered[index]) covered[index] = 1'b0;
    covered_count = 0;
    attempts = 0;
    sustained = 1'b1;
    wait_clk(100);
    lag = 3;
    while (covered_count < FRAME && attempts < 200) begin
      attempts++;
      wanted = random_range(0, FRAME - 1);
      while (covered[wanted]) wanted = (wanted + 1) % FRAME;
      target = (attempts % 2) ? second : first;
      stage(target);
      steered = (wanted + 2 * FRAME - lag) % FRAME;
      while (((cycle - frame_start_cycle) % FRAME) != steered) @(posedge clk);
      commit_write(1'b1);
      offset = int'(write_taken_offset % FRAME);
      lag = (offset - steered + FRAME) % FRAME;
      if (!covered[offset]) covered_count++;
      covered[offset] = 1'b1;
      settle();
      wait_clk(random_range(0, 50));
    end
    $display("commit offsets reached %0d of %0d in %0d commits", covered_count, FRAME, attempts);
    stop_frames();
    wait_quiet();
    expect_counters();
    if (covered_count < FRAME) fail($sformatf("commits reached %0d of %0d frame offsets", covered_count, FRAME));
    frame_stretch = 1'b0;

    // the threshold travels with its region
    for (int trial = 0; trial < 20; trial++) begin
      commit(grid_config(3));
      wait_quiet();
      stage(grid_config(5));
      hits.delete();
      put_bin(hits, ROWS - 1, 7, 6'b011110);
      put_bin(hits, 3, 10, mask_of(3));
      put_bin(hits, 5, 20, mask_of(5));
      put_bin(hits, 5, 22, mask_of(2));
      push_hits(hits, 1'b1, 6'd1, 20, 1'b0);
      push_idle(20);
      hits.delete();
      put_bin(hits, 8, 4, 6'b000011);
      push_hits(hits, 1'b1, 6'd2, 1);
      push_idle(30);
      while (drive_queue.size() > 70 - 1 - 2 * trial) @(posedge clk);
      commit_write(1'b1);
      settle();
      wait_quiet();
    end
    expect_counters();

    // a commit while one is pending, with the core clock stopped so that it stays pending
    commit(grid_config(2));
    stage(grid_config(4));
    clk_running = 1'b0;
    wait_cfg(2);
    commit_write(1'b1);
    read_status(pending, ready);
    if (!pending) fail("commit_pending low with the core clock stopped");
    read_id("with the core clock stopped and a commit pending");
    stage(grid_config(1));
    commit_write(1'b0, 1'b1);
    read_register(ADDRESS_CONTROL, data);
    read_status(pending, ready);
    if (!pending) fail("commit_pending low after a refused commit");
    clk_running = 1'b1;
    settle();
    push_idle(5);
    hits.delete();
    put_bin(hits, 1, 1, mask_of(3));
    put_bin(hits, 6, 8, mask_of(4));
    push_pattern(hits, 6'd5);
    wait_quiet();

    // a second commit straight after the first: refused while pending, or taken once idle
    stage(grid_config(3));
    commit_write(1'b1);
    begin
      bit [1:0] response;
      bit lost;
      axi_write(ADDRESS_CONTROL, 32'h3, 4'b0001, response, lost);
      if (response == OKAY) begin
        registers.enable = 1'b1;
        registers.hold = registers.staged();
        config_new = registers.hold;
        commit_cycle = write_taken_cycle;
      end
      else if (response != SLVERR) fail("second commit answered neither OKAY nor SLVERR");
    end
    settle();
    push_pattern(hits, 6'd6);
    wait_quiet();
    expect_counters();

    // enable from 0 to 1 in mid-region
    target = track_config(4);
    target.enable = 1'b0;
    commit(target);
    frame_geometry = track_config(4);
    sustained = 1'b1;
    wait_clk(400);
    sustained = 1'b0;
    filler_hits = 1'b1;
    while (drive_queue.size() > 0) @(posedge clk);
    stage(track_config(4));
    commit_write(1'b1);
    settle();
    filler_hits = 1'b0;
    wait_clk(3);
    push_eor(6'd7);
    push_stray(5, make_hit(0, 1700), make_hit(7, 1700), 1'b0);
    push_idle(16);
    sustained = 1'b1;
    wait_clk(600);
    stop_frames();
    wait_quiet();
    expect_counters();
  endtask

  // Counter reads: under traffic, with the core clock stopped, and during a core reset
  task automatic test_snapshot();
    bit [31:0] value;
    bit [1:0] response;
    bit lost;
    bit pending;
    bit ready;

    commit(grid_config(1));
    gating_reset_clear();

    frame_geometry = track_config(3);
    commit(frame_geometry);
    sustained = 1'b1;
    rready_delay_max = 2;
    for (int read = 0; read < 25; read++) begin
      expect_counter_bounded(random_range(0, COUNTERS - 1));
      wait_clk(random_range(0, 40));
    end

    // ID straight after a counter read, while its handshake returns to idle
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value, response, lost);
      if (response != OKAY) fail($sformatf("%s read under traffic answered %0d", counter_name(index), response));
      read_id("right after a counter read");
    end
    stop_frames();
    wait_quiet();
    expect_counters();

    // core clock stopped
    clk_running = 1'b0;
    wait_cfg(3);
    for (int index = 0; index < 2; index++) begin
      read_counter(index, value, response, lost);
      if (response != SLVERR || value != 0)
        fail($sformatf("counter read with the core clock stopped answered %0d data %h", response, value));
      check_timeout_edge();
    end
    read_id("with the core clock stopped after a counter time-out");
    write_id(random32(), 4'(random32()));
    read_id("with the core clock stopped after a write of ID");
    read_status(pending, ready);
    if (!ready) fail("core_ready low with the core clock stopped");
    clk_running = 1'b1;
    expect_counters();
    clk_running = 1'b0;
    wait_cfg(1);
    read_counter(COUNT_DROPPED, value, response, lost);
    if (response != SLVERR) fail("second read with the core clock stopped was answered");
    check_timeout_edge();
    wait_cfg(random_range(0, 4));
    clk_running = 1'b1;
    expect_counters();

    // reads during a core reset and before the reload has finished
    sustained = 1'b1;
    wait_clk(random_range(20, 60));
    read_id("in traffic before a core reset");
    start_core_reset(120, 60);
    wait_cfg(10);
    read_status(pending, ready);
    if (ready) fail("core_ready high during a core reset");
    read_id("during a core reset");
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value, response, lost);
      if (response != SLVERR || value != 0)
        fail($sformatf("%s during a core reset answered %0d data %h", counter_name(index), response, value));
      if (read_done_cfg - read_taken_cfg > 4)
        fail($sformatf("SLVERR in a core reset took %0d cfg_clk cycles", read_done_cfg - read_taken_cfg));
    end
    read_id("during a core reset after counter reads");
    if (!core_reset_request) fail("counter reads outlasted the core reset");
    wait_resets();
    hold_reload(value);
    sustained = 1'b1;
    wait_clk(400);
    stop_frames();
    wait_quiet();
    expect_counters();
  endtask

  // Edges count from the one that takes the read address (edge 0). A register read raises s_axi_rvalid
  // at edge 0, and a counter read with no acknowledge raises it with SLVERR at exactly SNAPSHOT_TIMEOUT.
  function automatic void check_timeout_edge();
    longint rise;
    rise = read_valid_cfg - (read_taken_cfg + 1);
    $display("counter read with the core clock stopped: s_axi_rvalid rose at edge %0d, data taken at edge %0d",
             rise, read_done_cfg - read_taken_cfg);
    if (read_valid_cfg < 0 || rise != SNAPSHOT_TIMEOUT)
      fail($sformatf("time-out SLVERR raised s_axi_rvalid at edge %0d after the address, expected %0d", rise,
                     SNAPSHOT_TIMEOUT));
  endfunction

  // After a core reset: stop clk once the reload request is pending, read a counter there, then let it finish
  task automatic hold_reload(output bit [31:0] value);
    bit pending;
    bit ready;
    bit [1:0] response;
    bit lost;
    int steps;
    steps = 0;
    forever begin
      clk_running = 1'b0;
      wait_cfg(1);
      read_status(pending, ready);
      if (pending) break;
      if (++steps > 60) begin
        fail("no reload request seen after a core reset");
        break;
      end
      clk_running = 1'b1;
      @(posedge clk);
    end
    if (ready) fail("core_ready high while the reload is pending");
    read_counter(COUNT_REGIONS, value, response, lost);
    if (response != SLVERR || value != 0) fail("counter read before the reload answered");
    read_id("with the core clock stopped and the reload pending");
    stage(random_config());
    commit_write(1'b1, 1'b1);
    clk_running = 1'b1;
    settle();
  endtask

  // Register map and AXI behaviour
  task automatic test_registers();
    bit [31:0] data;
    bit [31:0] value;
    bit [1:0] response;
    bit [1:0] read_response;
    bit [31:0] wanted;
    bit committed;
    bit pending;
    bit ready;
    bit lost;
    int address;

    bready_delay_max = 4;
    rready_delay_max = 4;
    for (int index = 0; index < 120; index++) begin
      address = random_range(0, 7) * 4 + (chance(20) ? random_range(1, 3) : 0);
      value = random32();
      if (address >= ADDRESS_CONTROL) value[1] = 1'b0;
      write_register(8'(address), value, chance(50) ? 4'hF : 4'(random32()), 1'b0, chance(20) ? random_range(1, 3) : 0);
      if (chance(40)) read_register(8'(random_range(0, 7) * 4 + random_range(0, 3)), data);
    end
    check_staging();

    // SCAN clamp
    for (int shift = 0; shift < 8; shift++) begin
      write_register(ADDRESS_SCAN, {random32()} & 32'hFFFF_FFF8 | shift, 4'b0011);
      read_register(ADDRESS_SCAN, data);
    end

    // read-only and unmapped
    for (address = ADDRESS_STATUS; address < 256; address += 4) begin
      write_register(8'(address + random_range(0, 3)), random32(), 4'hF);
      if (address == ADDRESS_ID) read_id("in the register walk");
      else if (address > ADDRESS_FRAMING) begin
        axi_read(8'(address + random_range(0, 3)), data, response, lost);
        if (response != SLVERR || data != 0) fail($sformatf("read of unmapped %h answered %0d data %h", address, response, data));
      end
    end
    check_staging();
    expect_counters();

    // ID writes with every strobe change nothing
    for (int strobe = 0; strobe < 16; strobe++) begin
      write_id(~ID_VALUE, 4'(strobe));
      write_id(random32() | 32'h3, 4'(strobe));
      read_id($sformatf("after writes with strobe %b", 4'(strobe)));
    end
    check_staging();
    read_status(pending, ready);
    if (pending || !ready) fail($sformatf("STATUS pending %b ready %b after writes to ID", pending, ready));
    expect_counters();
    random_regions(config_old, 4);
    wait_quiet();
    expect_counters();

    // write and read waiting in the same cycle
    for (int index = 0; index < 12; index++) begin
      address = random_range(0, 7) * 4;
      value = random32();
      if (address == ADDRESS_CONTROL) value[1] = 1'b0;
      write_and_read(8'(address), value);
    end

    // a read offered while a write response is held
    value = random32();
    axi_write_read(8'h08, value, 4'hF, 8'h08, response, data, read_response, 1'b0, 2, 6);
    void'(registers.write(8'h08, value, 4'hF, 1'b0, lost));
    void'(registers.read(8'h08, value));
    if (response != OKAY || read_response != OKAY || data != value)
      fail($sformatf("read behind a held write response gave %h, expected %h", data, value));

    // ID: the write goes first and is refused, the read then gives the unchanged value
    for (int strobe = 0; strobe < 16; strobe++) begin
      value = (strobe % 2) ? ~ID_VALUE : random32();
      axi_write_read(ADDRESS_ID + 8'(random_range(0, 3)), value, 4'(strobe), ADDRESS_ID + 8'(random_range(0, 3)),
                     response, data, read_response);
      if (response != SLVERR)
        fail($sformatf("write of ID with strobe %b beside a read of ID answered %0d", 4'(strobe), response));
      check_id(data, read_response, "beside a write of ID");
    end

    // ID beside a staging register, both ways
    value = random32();
    axi_write_read(ADDRESS_ID, value, 4'hF, 8'h14, response, data, read_response);
    void'(registers.read(8'h14, wanted));
    if (response != SLVERR || read_response != OKAY || data != wanted)
      fail($sformatf("write of ID beside a read of LAYER5 answered %0d, read %h response %0d, expected %h", response,
                     data, read_response, wanted));
    axi_write_read(8'h14, value, 4'hF, ADDRESS_ID, response, data, read_response);
    void'(registers.write(8'h14, value, 4'hF, 1'b0, committed));
    if (response != OKAY) fail($sformatf("write of LAYER5 beside a read of ID answered %0d", response));
    check_id(data, read_response, "beside a write of LAYER5");
    check_staging();

    // ID while a commit settles
    stage(random_config());
    commit_write(1'b1);
    read_id("while a commit settles");
    settle();

    // the staged values take effect only through a commit
    commit(random_config());
    random_regions(registers.hold, 10);
    wait_quiet();
    stage(grid_config(1));
    write_register(ADDRESS_CONTROL, 32'h3, 4'b0010);
    random_regions(config_old, 6);
    wait_quiet();
    expect_counters();
  endtask

  task automatic write_and_read(bit [7:0] address, bit [31:0] value);
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit [31:0] data;
    bit [31:0] wanted;
    bit commit;
    axi_write_read(address, value, 4'hF, address, write_response, data, read_response);
    if (registers.write(address, value, 4'hF, 1'b0, commit) != write_response)
      fail($sformatf("write beside a read to %h answered %0d", address, write_response));
    void'(registers.read(address, wanted));
    if (read_response != OKAY || data != wanted)
      fail($sformatf("read beside a write to %h gave %h, expected the new %h", address, data, wanted));
  endtask

  // A write and a read handled in one loop. The read address is offered read_delay cycles after the
  // write is offered, and bready is held low for bready_hold cycles of a valid response. The write was
  // offered first or with the read, so its response must come first.
  task automatic axi_write_read(bit [7:0] write_address, bit [31:0] value, bit [3:0] strobe, bit [7:0] read_address,
                                output bit [1:0] write_response, output bit [31:0] read_data,
                                output bit [1:0] read_response, input bit survive = 1'b0, input int read_delay = 0,
                                input int bready_hold = 0);
    bit write_taken;
    bit read_taken;
    bit write_done;
    bit read_done;
    bit write_now;
    bit read_now;
    int waited;
    write_taken = 1'b0;
    read_taken = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    write_response = 2'b11;
    read_response = 2'b11;
    read_data = '0;
    @(negedge cfg_clk);
    s_axi_awaddr = write_address;
    s_axi_wdata = value;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = read_address;
    s_axi_arvalid = (read_delay == 0);
    s_axi_bready = (bready_hold == 0);
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(cfg_sample);
      write_now = s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready;
      read_now = s_axi_arvalid && s_axi_arready;
      if ((write_now || read_now) && !cfg_rst_n) fail("access taken during a configuration reset");
      if (s_axi_bvalid && s_axi_bready) begin
        write_response = s_axi_bresp;
        write_done = 1'b1;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        read_done = 1'b1;
        if (!write_done) fail("read answered before the write offered with it");
      end
      write_taken |= write_now;
      read_taken |= read_now;
      if (write_done && read_done) break;
      if (++waited > 3 * AXI_TIMEOUT) begin
        fail("write and read offered together were not both answered");
        break;
      end
      @(negedge cfg_clk);
      if (write_now) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = 8'(random32());
        s_axi_wdata = random32();
      end
      if (read_now) begin
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 8'(random32());
      end
      if (!read_taken && waited >= read_delay) s_axi_arvalid = 1'b1;
      if (s_axi_bvalid && bready_hold > 0) bready_hold--;
      s_axi_bready = (bready_hold == 0);
    end
    @(negedge cfg_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // A core reset in traffic, then a hit_eor offset cycles after rst_n rises, a STATUS read, a write and a
  // counter read right after it. The hit_eor is discarded while the core is still in reset, and is the
  // region boundary from the cycle in which the core leaves reset.
  task automatic core_reset_in_traffic(int offset = 0);
    port_cycle_t word;
    sustained = 1'b1;
    wait_clk(random_range(40, 120));
    word = filler_word();
    word.eor = 1'b1;
    after_reset_word = word;
    after_reset_offset = offset;
    after_reset_pending = 1'b1;
    seen_busy = 1'b0;
    reset_core();
    sustained = 1'b0;
    drive_queue.delete();
    filler_hits = 1'b1;
    begin
      bit pending;
      bit ready;
      read_status(pending, ready);
    end
    read_id("right after a core reset");
    write_register(8'h10, random32());
    expect_counter_bounded(random_range(0, COUNTERS - 1), 1'b1);
    settle();
    if (!seen_busy) fail("STATUS never showed the reload after a core reset");
    expect_counters();
    filler_hits = 1'b0;
    sustained = 1'b1;
    wait_clk(400);
    stop_frames();
    wait_quiet();
    expect_counters();
  endtask

  // Core reset: alone in traffic, after two commits, in every cycle of a commit and of a counter read
  task automatic test_core_reset();
    configuration_t setting [2];
    int refused;
    int answered;
    hit_t hits[$];
    setting[0] = track_config(4);
    setting[1] = track_config(3, -12);
    frame_geometry = setting[0];
    commit(setting[0]);
    commit(setting[1]);
    core_reset_in_traffic(0);
    core_reset_in_traffic(RESET_RELEASE);

    // in every cycle of a commit, the core reloads the commit
    for (int delay = 0; delay < 32; delay++) begin
      stage(setting[delay % 2]);
      commit_write(1'b1);
      wait_clk(delay);
      reset_core();
      settle();
      verify_region(6'(delay));
    end
    expect_counters();

    // in every cycle of a counter read
    refused = 0;
    answered = 0;
    for (int delay = 0; delay < 26; delay++) begin
      int index;
      bit [31:0] prior;
      bit [31:0] value;
      bit [1:0] response;
      bit lost;
      index = delay % COUNTERS;
      prior = events_total(index);
      start_core_reset(CORE_RESET_CLK, CORE_RESET_CFG, delay, 1'b1);
      read_counter(index, value, response, lost);
      wait_resets();
      // The snapshot was taken before the reset, or the read is refused
      if (!(response == SLVERR && value == 0) && !(response == OKAY && value == prior))
        fail($sformatf("%s read across a core reset answered %0d data %0d, before %0d", counter_name(index), response,
                       value, prior));
      if (response == SLVERR) refused++;
      else answered++;
      settle();
      verify_region(6'(delay));
      expect_counters();
    end
    $display("reads across a core reset: SLVERR %0d, value before the reset %0d", refused, answered);

    // ID read back to back from before a core reset to after it, from several starting phases
    for (int delay = 0; delay < 6; delay++) begin
      int reads_inside;
      reads_inside = 0;
      read_id("before a core reset");
      start_core_reset(CORE_RESET_CLK, CORE_RESET_CFG, delay);
      while (core_reset_go) begin
        read_id("through a core reset");
        if (core_reset_request && read_taken_cycle >= core_reset_cycle + RESET_SETTLE) reads_inside++;
      end
      read_id("right after a core reset");
      if (reads_inside == 0) fail("no ID read was taken inside the core reset");
      settle();
    end
  endtask

  // A boundary hit_eor, then one region whose candidates tell the configurations apart
  task automatic verify_region(bit [5:0] tag);
    hit_t hits[$];
    push_eor(6'(tag + 1));
    push_idle(21);
    add_track(frame_geometry, random_range(0, ROWS - 1), random_range(2, 29), 0, hits);
    add_track(frame_geometry, random_range(0, ROWS - 1), random_range(2, 29), 0, hits);
    for (int noise = 0; noise < 10; noise++) hits.push_back(noise_hit(frame_geometry, 5));
    hits.push_back(make_hit(7, random_range(0, 4095)));
    push_hits(hits, 1'b1, tag, 8);
    push_stray(3, make_hit(2, 1700), '0, 1'b0);
    push_idle(25);
    wait_quiet();
  endtask

  // An access in flight as cfg_rst_n falls. Edges count from the first that samples cfg_rst_n low
  // (edge 1), and from the first that samples it high again (rise edge 1). The master raises valid for
  // edge offer, holds it until the transfer and takes the response from edge take on. A transfer at
  // edge 1 or 2 is served as usual, but its response is lost unless taken by edge 3. From edge 3 nothing
  // is taken until rise edge 4, where the held access is served as after any reset.
  task automatic access_across_reset(bit write, int offer, int take, bit [7:0] address = 8'h08);
    bit [31:0] value;
    bit [31:0] prior;
    bit [31:0] data;
    bit [1:0] response;
    bit commit;
    int sampled;
    int transfer_edge;
    int transfer_rise;
    int response_edge;
    int wanted_transfer;
    bit answer_due;
    bit valid_on;
    bit taken;
    bit answered;
    string kind;
    string place;
    string outcome;
    value = random32() & 32'h3FFF_3FFF;
    prior = (address == ADDRESS_ID) ? ID_VALUE : registers.layer_word[2];
    transfer_edge = 0;
    transfer_rise = 0;
    response_edge = 0;
    taken = 1'b0;
    answered = 1'b0;
    valid_on = 1'b0;

    // edge 0 is the one at which the reset is requested
    @(negedge cfg_clk);
    if (offer == 0) valid_on = 1'b1;
    drive_reset_access(write, address, value, valid_on, take <= 0);
    @(posedge cfg_clk);
    start_configuration_reset();
    sampled = 0;
    while (sampled < 40) begin
      @(negedge cfg_clk);
      if (!taken && sampled + 1 >= offer) valid_on = 1'b1;
      drive_reset_access(write, address, value, valid_on && !taken, sampled + 1 >= take);
      @(cfg_sample);
      sampled++;
      if (!taken && valid_on && (write ? (s_axi_awready && s_axi_wready) : s_axi_arready)) begin
        taken = 1'b1;
        if (cfg_rst_n && cfg_cycle >= cfg_release_cycle) transfer_rise = int'(cfg_cycle - cfg_release_cycle + 1);
        else transfer_edge = sampled;
      end
      if (write ? (s_axi_bvalid && s_axi_bready) : (s_axi_rvalid && s_axi_rready)) begin
        answered = 1'b1;
        response = write ? s_axi_bresp : s_axi_rresp;
        data = s_axi_rdata;
        response_edge = sampled;
        if (cfg_rst_n && cfg_cycle >= cfg_release_cycle) response_edge = -int'(cfg_cycle - cfg_release_cycle + 1);
        break;
      end
    end
    @(negedge cfg_clk);
    drive_reset_access(write, address, value, 1'b0, 1'b0);
    wait_resets();

    // expected from the rule
    wanted_transfer = (offer + 1 < RESET_SETTLE) ? offer + 1 : 0;
    answer_due = wanted_transfer == 0 || take <= RESET_SETTLE;
    kind = write ? "write" : "read";
    if (!answered) outcome = "response lost";
    else if (response_edge < 0) outcome = $sformatf("answered at rise edge %0d", -response_edge);
    else outcome = $sformatf("answered at edge %0d", response_edge);
    if (!taken) place = "never taken";
    else if (transfer_rise > 0) place = $sformatf("taken at rise edge %0d", transfer_rise);
    else place = $sformatf("taken at edge %0d", transfer_edge);
    $display("configuration reset: %s offered for edge %0d, %s, %s", kind, offer, place, outcome);
    if (wanted_transfer > 0 && transfer_edge != wanted_transfer)
      fail($sformatf("access offered for edge %0d of a configuration reset taken at edge %0d, expected %0d", offer,
                     transfer_edge, wanted_transfer));
    if (wanted_transfer == 0 && transfer_rise != RESET_SETTLE + 1)
      fail($sformatf("access offered for edge %0d of a configuration reset %s, expected at rise edge %0d", offer, place,
                     RESET_SETTLE + 1));
    if (answered && !answer_due)
      fail($sformatf("access offered for edge %0d of a configuration reset answered, expected it lost", offer));
    if (!answered && answer_due)
      fail($sformatf("access offered for edge %0d of a configuration reset lost, expected an answer", offer));
    if (answered && response != ((write && address == ADDRESS_ID) ? SLVERR : OKAY))
      fail($sformatf("%s of %h offered for edge %0d of a configuration reset answered %0d, expected %0d", kind, address,
                     offer, response, (write && address == ADDRESS_ID) ? SLVERR : OKAY));
    if (answered && !write && data != ((wanted_transfer > 0 || address == ADDRESS_ID) ? prior : 32'h0))
      fail($sformatf("read of %h across a configuration reset gave %h, expected %h", address, data,
                     (wanted_transfer > 0 || address == ADDRESS_ID) ? prior : 32'h0));
    if (write && taken && transfer_rise > 0) void'(registers.write(address, value, 4'hF, 1'b0, commit));
    check_staging();
    if (address == ADDRESS_ID)
      read_id($sformatf("after a %s of ID offered for edge %0d of a configuration reset", kind, offer));
  endtask

  function automatic void drive_reset_access(bit write, bit [7:0] address, bit [31:0] value, bit valid, bit ready);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = address;
    s_axi_awvalid = write && valid;
    s_axi_wvalid = write && valid;
    s_axi_arvalid = !write && valid;
    s_axi_bready = write && ready;
    s_axi_rready = !write && ready;
  endfunction

  // Configuration reset: alone in traffic, in every cycle of a commit then a core reset, in every cycle of a counter read
  task automatic test_cfg_reset();
    configuration_t setting [2];
    int reads_lost;
    bit [31:0] value;
    bit [31:0] data;
    bit [1:0] response;
    bit lost;
    setting[0] = track_config(4);
    setting[1] = track_config(3, 12);
    frame_geometry = setting[0];
    commit(setting[0]);

    for (int round = 0; round < 2; round++) begin
      sustained = 1'b1;
      wait_clk(random_range(40, 200));
      start_configuration_reset();
      wait_cfg(RESET_SETTLE);
      begin
        bit [1:0] write_response;
        bit [1:0] read_response;
        bit [31:0] read_data;
        value = random32() & 32'h3FFF_3FFF;
        axi_write_read(8'h08, value, 4'hF, 8'h08, write_response, read_data, read_response, 1'b1);
        if (write_response != OKAY || read_response != OKAY || read_data != value)
          fail($sformatf("access held through a configuration reset answered %0d, read %h", write_response, read_data));
      end
      wait_resets();
      void'(registers.write(8'h08, value, 4'hF, 1'b0, lost));
      check_staging();
      settle();
      wait_clk(300);
      stop_frames();
      wait_quiet();
      expect_counters();
      commit(setting[round % 2]);
    end

    // an access in flight as cfg_rst_n falls
    for (int offer = 0; offer <= RESET_SETTLE; offer++) begin
      access_across_reset(1'b1, offer, 0);
      access_across_reset(1'b0, offer, 0);
    end
    access_across_reset(1'b1, 1, RESET_SETTLE + 1);
    access_across_reset(1'b0, 1, RESET_SETTLE + 1);
    for (int offer = 0; offer <= RESET_SETTLE; offer++) begin
      access_across_reset(1'b1, offer, 0, ADDRESS_ID);
      access_across_reset(1'b0, offer, 0, ADDRESS_ID);
    end
    access_across_reset(1'b1, 1, RESET_SETTLE + 1, ADDRESS_ID);
    access_across_reset(1'b0, 1, RESET_SETTLE + 1, ADDRESS_ID);
    settle();
    commit(setting[0]);

    // a core reset then reloads the reset values
    sustained = 1'b1;
    wait_clk(200);
    read_id("in traffic before a configuration reset");
    reset_configuration();
    read_id("right after a configuration reset");
    settle();
    wait_clk(100);
    reset_core();
    settle();
    wait_clk(200);
    stop_frames();
    wait_quiet();
    expect_counters();
    commit(setting[0]);

    // in every cycle of a commit, then a core reset, which reloads the reset values
    for (int delay = 0; delay < 16; delay++) begin
      stage(setting[(delay + 1) % 2]);
      commit_write(1'b1);
      wait_cfg(delay);
      reset_configuration();
      settle();
      verify_region(6'(delay));
      if (config_open) fail("configuration after a configuration reset in a commit not told apart");
      reset_core();
      settle();
      verify_region(6'(delay));
      commit(setting[(delay + 1) % 2]);
    end
    expect_counters();

    // in every cycle of a counter read
    reads_lost = 0;
    for (int delay = 0; delay < 14; delay++) begin
      int index;
      bit [31:0] prior;
      index = delay % COUNTERS;
      prior = events_total(index);
      start_configuration_reset(delay, 1'b1);
      read_counter(index, value, response, lost);
      wait_resets();
      if (!lost && !(response == OKAY && value == prior))
        fail($sformatf("%s read before a configuration reset answered %0d data %0d", counter_name(index), response, value));
      if (lost) reads_lost++;
      settle();
      read_counter((index + 2) % COUNTERS, value, response, lost);
      if (response != OKAY || value != events_total((index + 2) % COUNTERS))
        fail($sformatf("first counter read after a configuration reset answered %0d data %0d", response, value));
      expect_counters();
      commit(setting[delay % 2]);
    end
    $display("reads across a configuration reset: lost %0d of 14", reads_lost);
  endtask


  // Each reset at its minimum length, alone and together, in traffic and in every cycle of both transfers
  task automatic test_resets_min();
    configuration_t setting;
    bit [31:0] value;
    bit [1:0] response;
    bit lost;
    setting = track_config(4);
    frame_geometry = setting;
    commit(setting);

    core_reset_in_traffic(RESET_RELEASE - 1);

    sustained = 1'b1;
    wait_clk(random_range(40, 200));
    reset_configuration();
    settle();
    wait_clk(200);
    stop_frames();
    wait_quiet();
    expect_counters();

    commit(setting);
    sustained = 1'b1;
    wait_clk(random_range(40, 200));
    reset_both();
    read_id("right after both resets");
    settle();
    wait_clk(200);
    stop_frames();
    wait_quiet();
    expect_counters();

    for (int delay = 0; delay < 16; delay++) begin
      commit(track_config(3 + delay % 2, delay));
      stage(track_config(4, -delay));
      commit_write(1'b1);
      wait_cfg(delay);
      reset_both();
      settle();
      verify_region(6'(delay));
      expect_counters();
    end

    for (int delay = 0; delay < 14; delay++) begin
      commit(setting);
      verify_region(6'(delay));
      start_core_reset(CORE_RESET_CLK, CORE_RESET_CFG, 2 * delay, 1'b1);
      start_configuration_reset(delay, 1'b1);
      read_counter(delay % COUNTERS, value, response, lost);
      wait_resets();
      settle();
      expect_counters();
    end

    // scan mode: the resets bypass their synchronizers
    commit(setting);
    verify_region(6'd1);
    @(negedge clk);
    scan_mode = 1'b1;
    core_reset_in_traffic(0);
    sustained = 1'b1;
    wait_clk(random_range(40, 200));
    start_configuration_reset();
    wait_cfg(RESET_SETTLE_SCAN);
    begin
      bit [1:0] write_response;
      bit [1:0] read_response;
      bit [31:0] read_data;
      value = random32() & 32'h3FFF_3FFF;
      axi_write_read(8'h0C, value, 4'hF, 8'h0C, write_response, read_data, read_response, 1'b1);
      if (write_response != OKAY || read_response != OKAY || read_data != value)
        fail($sformatf("access held through a configuration reset in scan mode answered %0d, read %h", write_response,
                       read_data));
    end
    wait_resets();
    read_id("right after a configuration reset in scan mode");
    void'(registers.write(8'h0C, value, 4'hF, 1'b0, lost));
    check_staging();
    settle();
    stop_frames();
    wait_quiet();
    expect_counters();
    @(negedge clk);
    scan_mode = 1'b0;
  endtask

  // Clocks, watchdog and output checks start once the plusargs are read
  bit settings_done = 1'b0;

  initial begin
    wait (settings_done);
    core_clock();
  end

  initial begin
    wait (settings_done);
    configuration_clock();
  end

  initial begin
    wait (settings_done);
    #(ns(clk_period_ps) * watchdog_cycles);
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin
    wait (settings_done);
    wait_clk(RESET_SETTLE);
    checking_core = 1'b1;
  end

  initial begin
    wait (settings_done);
    wait_cfg(RESET_SETTLE);
    checking_cfg = 1'b1;
  end

  // Tests
  // Each test runs in a process of its own, so that the simulator builds each as a routine of its own
  // rather than one routine of every test, which took ten minutes to compile.
  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_random();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "peaks") begin
      test_peaks();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "framing") begin
      test_framing();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "commit") begin
      test_commit();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "snapshot") begin
      test_snapshot();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets_min") begin
      test_resets_min();
      test_finished = 1'b1;
    end
  end

  initial begin
    int value;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", value)) seed = value;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($value$plusargs("cfg_ratio=%f", cfg_ratio));
    void'($value$plusargs("cfg_jitter=%f", cfg_jitter));
    clk_period_ps = int'(period_ns * 1000.0);
    cfg_period_ps = int'(period_ns * 1000.0 * cfg_ratio);
    cfg_jitter_ps = int'(cfg_period_ps * cfg_jitter / 100.0);
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    repeat (4) void'(random32());
    cfg_phase_ps = random_range(clk_period_ps / 10, clk_period_ps);
    $display("test %s seed %0d clk %0d ps cfg_clk %0d ps jitter %0d ps rows %0d", test_name, seed, clk_period_ps,
             cfg_period_ps, cfg_jitter_ps, ROWS);

    settings_done = 1'b1;
    check_id_defines();
    startup();
    if (!(test_name inside {"workload", "random", "peaks", "framing", "commit", "snapshot", "registers",
                            "core_reset", "cfg_reset", "resets_min"}))
      fail($sformatf("unknown test %s", test_name));
    else begin
      test_started = 1'b1;
      wait (test_finished);
    end

    wait_quiet();
    expect_counters();
    if (regions_checked == 0) fail("no region was checked");
    if (worst_latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles over the limit", worst_latency));
    $display("regions %0d candidates %0d core resets %0d configuration resets %0d", regions_checked,
             candidates_checked, core_resets, cfg_resets);
    if (open_regions > 0)
      $display("regions open to two configurations %0d: old %0d new %0d either %0d", open_regions, open_regions_old,
               open_regions_new, open_regions - open_regions_old - open_regions_new);
    if (id_reads > 0) $display("ID reads %0d", id_reads);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
