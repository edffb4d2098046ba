// AXI4-Lite slave and register file on the configuration clock. It serves one
// transaction at a time, a write before a read when both are waiting, with
// every AXI output driven from a flop. A commit copies the staging registers
// into the hold register and raises a level request to the core, and counter
// reads go through a second request and acknowledge pair with a time-out.
// The identification register answers from constants and tie cells alone.
module gadwall_config_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        commit_request,
  input  logic        commit_acknowledge,
  input  logic        core_ready,
  output logic [83:0] hold_base,
  output logic [83:0] hold_step,
  output logic [2:0]  hold_shift,
  output logic [2:0]  hold_threshold,
  output logic        hold_enable,
  output logic        snapshot_request,
  output logic [2:0]  snapshot_index,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_value
);

  localparam logic [5:0] SCAN_WORD = 6'd6;
  localparam logic [5:0] CONTROL_WORD = 6'd7;
  localparam logic [5:0] STATUS_WORD = 6'd8;
  localparam logic [5:0] FIRST_COUNTER_WORD = 6'd9;
  localparam logic [5:0] LAST_COUNTER_WORD = 6'd13;
  localparam logic [5:0] ID_WORD = 6'd14;
  localparam logic [3:0] SNAPSHOT_TIMEOUT = 4'd15;

  // Identification from the level's design file
  localparam logic [15:0] BLOCK_CODE = 16'h4854;
  localparam logic [3:0] ID_KIT = 4'(`GADWALL_ID_KIT);
  localparam logic [3:0] ID_GRADE = 4'(`GADWALL_ID_GRADE);
  localparam logic [7:0] RELEASE = {4'(`GADWALL_ID_MAJOR), 4'(`GADWALL_ID_MINOR)};

  logic write_phase;
  logic write_response;
  logic read_phase;
  logic read_wait;
  logic read_response;
  logic write_slave_error;
  logic read_slave_error;
  logic idle;
  logic write_waiting;
  logic write_take;
  logic read_take;
  logic [5:0] word;
  logic [3:0] strobe;
  logic acknowledge_synced;
  logic ready_synced;
  logic snapshot_synced;

  logic [13:0] base [6];
  logic [13:0] step [6];
  logic [2:0] shift;
  logic [2:0] threshold;
  logic enable;
  logic staging_enable;
  logic staging_clk;

  logic layer_word;
  logic commit_write;
  logic commit_refused;
  logic commit_accept;
  logic write_error;
  logic [2:0] shift_written;
  logic [3:0] commit_quiet;
  logic commit_idle;
  logic commit_pending;
  logic reload_start;
  logic hold_clear;
  logic hold_load;
  logic hold_clk;

  logic counter_word;
  logic counter_start;
  logic [3:0] snapshot_quiet;
  logic snapshot_idle;
  logic [3:0] snapshot_timer;
  logic snapshot_abort;
  logic snapshot_done;
  logic read_finish;
  logic snapshot_raise;
  logic [7:0] release_bits;
  logic [31:0] register_value;
  logic register_error;
  logic unused_port_bits;

  // Acknowledges and core status from the core clock
  gadwall_sync_cell acknowledge_sync (
    .clk(clk),
    .d  (commit_acknowledge),
    .q  (acknowledge_synced)
  );

  gadwall_sync_cell ready_sync (
    .clk(clk),
    .d  (core_ready),
    .q  (ready_synced)
  );

  gadwall_sync_cell snapshot_sync (
    .clk(clk),
    .d  (snapshot_acknowledge),
    .q  (snapshot_synced)
  );

  // Transaction state
  assign idle = ~(write_phase | write_response | read_phase | read_wait | read_response);
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;

  // The ready cycle ends without a transfer when the master has dropped its
  // valid, which it does only in reset, while ours is still on its way
  // through the synchronizer.
  assign write_take = write_phase & write_waiting;
  assign read_take = read_phase & s_axi_arvalid;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      write_response <= 1'b0;
      read_wait <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_phase <= idle & write_waiting;
      read_phase <= idle & ~write_waiting & s_axi_arvalid;
      write_response <= write_take | (write_response & ~s_axi_bready);
      read_wait <= (read_take & counter_start) | (read_wait & ~read_finish);
      read_response <= (read_take & ~counter_start) | (read_wait & read_finish) | (read_response & ~s_axi_rready);
    end
  end

  // The phase flops are set at the edge at which the synchronized reset rises, from the state
  // before it, and clear only at the next one. The readies are therefore masked by the reset, so
  // that no transfer is taken at the edge at which the slave resets.
  assign s_axi_awready = write_phase & ~reset;
  assign s_axi_wready = write_phase & ~reset;
  assign s_axi_arready = read_phase & ~reset;
  assign s_axi_bvalid = write_response;
  assign s_axi_rvalid = read_response;
  assign s_axi_bresp = {write_slave_error, 1'b0};
  assign s_axi_rresp = {read_slave_error, 1'b0};

  // Address and strobes are taken while idle, so the write that follows
  // decodes from flops. Write data is used straight from the port in the
  // handshake cycle, where AXI holds it stable.
  always_ff @(posedge clk) begin
    if (idle) begin
      word <= write_waiting ? s_axi_awaddr[7:2] : s_axi_araddr[7:2];
      strobe <= s_axi_wstrb;
    end
  end

  // Byte offsets and unlisted data bits are ignored.
  assign unused_port_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:30], s_axi_wdata[15:14]};

  // Write decode
  assign layer_word = word < SCAN_WORD;
  assign commit_write = (word == CONTROL_WORD) & strobe[0] & s_axi_wdata[1];
  assign commit_refused = commit_write & commit_pending;
  assign commit_accept = write_take & commit_write & ~commit_pending & ~reset;
  assign write_error = (word >= STATUS_WORD) | commit_refused;
  assign shift_written = (s_axi_wdata[2] & (s_axi_wdata[1] | s_axi_wdata[0])) ? 3'd4 : s_axi_wdata[2:0];

  // Staging clock gate
  // A write is taken only in the write phase, so the phase flop alone opens
  // the gate and no port reaches its enable.
  assign staging_enable = write_phase | reset;

  gadwall_clock_gate staging_gate (
    .clk        (clk),
    .enable     (staging_enable),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  // Staging registers
  always_ff @(posedge staging_clk) begin
    if (reset) begin
      for (int layer = 0; layer < 6; layer++) begin
        base[layer] <= '0;
        step[layer] <= '0;
      end
      shift <= '0;
      threshold <= '0;
      enable <= 1'b0;
    end else if (write_take && !write_error) begin
      for (int layer = 0; layer < 6; layer++) begin
        if (layer_word && word[2:0] == 3'(layer)) begin
          if (strobe[0]) begin
            base[layer][7:0] <= s_axi_wdata[7:0];
          end
          if (strobe[1]) begin
            base[layer][13:8] <= s_axi_wdata[13:8];
          end
          if (strobe[2]) begin
            step[layer][7:0] <= s_axi_wdata[23:16];
          end
          if (strobe[3]) begin
            step[layer][13:8] <= s_axi_wdata[29:24];
          end
        end
      end
      if (word == SCAN_WORD && strobe[0]) begin
        shift <= shift_written;
      end
      if (word == SCAN_WORD && strobe[1]) begin
        threshold <= s_axi_wdata[10:8];
      end
      if (word == CONTROL_WORD && strobe[0]) begin
        enable <= s_axi_wdata[0];
      end
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slave_error <= 1'b0;
    end else if (write_take) begin
      write_slave_error <= write_error;
    end
  end

  // Commit handshake. The handshake is idle only after the request has been
  // low for four cycles with no acknowledge, because a request withdrawn by
  // reset can still draw a late acknowledge from the core.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_request <= 1'b0;
    end else if (commit_request) begin
      commit_request <= ~acknowledge_synced;
    end else begin
      commit_request <= commit_accept | reload_start;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_request) begin
      commit_quiet <= '0;
    end else begin
      commit_quiet <= {commit_quiet[2:0], 1'b1};
    end
  end

  assign commit_idle = ~commit_request & ~acknowledge_synced & commit_quiet[3];
  assign commit_pending = ~commit_idle | ~ready_synced;
  assign reload_start = commit_idle & ~ready_synced;

  // Hold register. Reset clears it only once the request has been low for
  // three cycles, after the core's last possible sample of it.
  assign hold_clear = reset & ~commit_request & commit_quiet[1];
  assign hold_load = commit_accept | hold_clear;

  gadwall_clock_gate hold_gate (
    .clk        (clk),
    .enable     (hold_load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_clear) begin
      hold_base <= '0;
      hold_step <= '0;
      hold_shift <= '0;
      hold_threshold <= '0;
      hold_enable <= 1'b0;
    end else begin
      for (int layer = 0; layer < 6; layer++) begin
        hold_base[14*layer +: 14] <= base[layer];
        hold_step[14*layer +: 14] <= step[layer];
      end
      hold_shift <= shift;
      hold_threshold <= threshold;
      hold_enable <= s_axi_wdata[0];
    end
  end

  // Snapshot handshake
  assign counter_word = (word >= FIRST_COUNTER_WORD) & (word <= LAST_COUNTER_WORD);
  assign counter_start = counter_word & ready_synced;
  assign snapshot_idle = ~snapshot_request & ~snapshot_synced & snapshot_quiet[3];
  assign snapshot_done = snapshot_request & snapshot_synced;
  assign snapshot_abort = ~ready_synced | ((snapshot_timer == SNAPSHOT_TIMEOUT) & ~snapshot_done);
  assign read_finish = snapshot_abort | snapshot_done;
  assign snapshot_raise = snapshot_idle & ((read_take & counter_start) | (read_wait & ~read_finish));

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= snapshot_raise | (snapshot_request & read_wait & ~read_finish);
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_request) begin
      snapshot_quiet <= '0;
    end else begin
      snapshot_quiet <= {snapshot_quiet[2:0], 1'b1};
    end
  end

  // Counter words 9 to 13 map to indices 0 to 4.
  always_ff @(posedge clk) begin
    if (snapshot_raise) begin
      snapshot_index <= word[2:0] - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_phase) begin
      snapshot_timer <= '0;
    end else if (read_wait) begin
      snapshot_timer <= snapshot_timer + 4'd1;
    end
  end

  // Release number
  // Each bit has a tie cell of its own, so that a metal-only change can
  // move it to a spare tie of the other value.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : release_tie
    gadwall_tie_cell #(
      .VALUE(RELEASE[bit_index])
    ) tie (
      .q(release_bits[bit_index])
    );
  end

  // Register read
  always_comb begin
    register_value = '0;
    register_error = 1'b0;
    if (layer_word) begin
      register_value[13:0] = base[word[2:0]];
      register_value[29:16] = step[word[2:0]];
    end else if (word == SCAN_WORD) begin
      register_value[2:0] = shift;
      register_value[10:8] = threshold;
    end else if (word == CONTROL_WORD) begin
      register_value[0] = enable;
    end else if (word == STATUS_WORD) begin
      register_value[0] = commit_pending;
      register_value[1] = ready_synced;
    end else if (word == ID_WORD) begin
      register_value = {BLOCK_CODE, ID_KIT, ID_GRADE, release_bits};
    end else begin
      register_error = 1'b1;
    end
  end

  // Read response. A counter read while the core is not ready, or one that
  // gets no acknowledge in time, answers SLVERR with zero data.
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_rdata <= '0;
      read_slave_error <= 1'b0;
    end else if (read_take && !counter_start) begin
      s_axi_rdata <= register_value;
      read_slave_error <= register_error;
    end else if (read_wait && snapshot_abort) begin
      s_axi_rdata <= '0;
      read_slave_error <= 1'b1;
    end else if (read_wait && snapshot_done) begin
      s_axi_rdata <= snapshot_value;
      read_slave_error <= 1'b0;
    end
  end

endmodule
