// Core side of the configuration crossing. The shadow configuration loads
// from the hold register when a synchronized commit request is seen and no
// region is open, and the load is acknowledged with a level that follows the
// request back down. After reset the core is not ready, and the low ready
// asks the configuration side for a reload. The five status counters are
// copied into the snapshot register on a synchronized snapshot request.
module gadwall_core_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        commit_request,
  output logic        commit_acknowledge,
  input  logic [83:0] hold_base,
  input  logic [83:0] hold_step,
  input  logic [2:0]  hold_shift,
  input  logic [2:0]  hold_threshold,
  input  logic        hold_enable,
  input  logic        region_open,
  output logic [83:0] shadow_base,
  output logic [83:0] shadow_step,
  output logic [2:0]  shadow_shift,
  output logic [2:0]  shadow_threshold,
  output logic        shadow_enable,
  output logic        core_ready,
  input  logic        count_region,
  input  logic        count_candidate,
  input  logic        count_overflow,
  input  logic [1:0]  count_dropped,
  input  logic [1:0]  count_framing,
  input  logic        snapshot_request,
  input  logic [2:0]  snapshot_index,
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_value
);

  logic commit_synced;
  logic load;
  logic shadow_clk;
  logic snapshot_synced;
  logic snapshot_take;
  logic snapshot_clk;
  logic [31:0] snapshot_select;
  logic region_event;
  logic candidate_event;
  logic overflow_event;
  logic [1:0] dropped_events;
  logic [1:0] framing_events;
  logic [31:0] regions;
  logic [31:0] candidates;
  logic [31:0] overflows;
  logic [31:0] dropped;
  logic [31:0] framing;
  logic [4:0] counter_enable;
  logic [4:0] counter_clk;

  // Commit request
  gadwall_sync_cell commit_sync (
    .clk(clk),
    .d  (commit_request),
    .q  (commit_synced)
  );

  assign load = commit_synced & ~commit_acknowledge & ~reset & ~region_open;

  // Reset neither raises nor drops the acknowledge, so the handshake keeps
  // its order across a core reset. A request still waiting when reset ends
  // is loaded then, and one acknowledged before it is followed by a reload.
  always_ff @(posedge clk) begin
    commit_acknowledge <= commit_synced & (commit_acknowledge | load);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
    end else if (load) begin
      core_ready <= 1'b1;
    end
  end

  // Shadow configuration
  gadwall_clock_gate shadow_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (shadow_clk)
  );

  // The shadow has no reset: nothing reads it before the first load, because
  // core_ready stays low until then.
  always_ff @(posedge shadow_clk) begin
    shadow_base <= hold_base;
    shadow_step <= hold_step;
    shadow_shift <= hold_shift;
    shadow_threshold <= hold_threshold;
    shadow_enable <= hold_enable;
  end

  // Counter events, registered once so that each increment starts at a flop
  always_ff @(posedge clk) begin
    if (reset) begin
      region_event <= 1'b0;
      candidate_event <= 1'b0;
      overflow_event <= 1'b0;
      dropped_events <= '0;
      framing_events <= '0;
    end else begin
      region_event <= count_region;
      candidate_event <= count_candidate;
      overflow_event <= count_overflow;
      dropped_events <= count_dropped;
      framing_events <= count_framing;
    end
  end

  // Counter clock gates
  assign counter_enable[0] = region_event | reset;
  assign counter_enable[1] = candidate_event | reset;
  assign counter_enable[2] = overflow_event | reset;
  assign counter_enable[3] = (|dropped_events) | reset;
  assign counter_enable[4] = (|framing_events) | reset;

  for (genvar counter = 0; counter < 5; counter++) begin : counter_gate
    gadwall_clock_gate gate (
      .clk        (clk),
      .enable     (counter_enable[counter]),
      .test_enable(scan_en),
      .gated_clk  (counter_clk[counter])
    );
  end

  // Status counters
  always_ff @(posedge counter_clk[0]) begin
    if (reset) begin
      regions <= '0;
    end else begin
      regions <= regions + 32'(region_event);
    end
  end

  always_ff @(posedge counter_clk[1]) begin
    if (reset) begin
      candidates <= '0;
    end else begin
      candidates <= candidates + 32'(candidate_event);
    end
  end

  always_ff @(posedge counter_clk[2]) begin
    if (reset) begin
      overflows <= '0;
    end else begin
      overflows <= overflows + 32'(overflow_event);
    end
  end

  always_ff @(posedge counter_clk[3]) begin
    if (reset) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + 32'(dropped_events);
    end
  end

  always_ff @(posedge counter_clk[4]) begin
    if (reset) begin
      framing <= '0;
    end else begin
      framing <= framing + 32'(framing_events);
    end
  end

  // Snapshot responder
  gadwall_sync_cell snapshot_sync (
    .clk(clk),
    .d  (snapshot_request),
    .q  (snapshot_synced)
  );

  assign snapshot_take = snapshot_synced & ~snapshot_acknowledge;

  always_ff @(posedge clk) begin
    snapshot_acknowledge <= snapshot_synced;
  end

  always_comb begin
    case (snapshot_index)
      3'd0: snapshot_select = regions;
      3'd1: snapshot_select = candidates;
      3'd2: snapshot_select = overflows;
      3'd3: snapshot_select = dropped;
      default: snapshot_select = framing;
    endcase
  end

  gadwall_clock_gate snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_take),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_value <= snapshot_select;
  end

endmodule
