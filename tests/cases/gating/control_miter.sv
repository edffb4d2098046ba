// Release and gated core control side by side. A core reset leaves both handshakes, the shadow
// and the snapshot value as they were, so the comparison holds only for runs in which the two
// copies start with these equal. A snapshot taken in the first cycle of the reset copies a
// counter before the reset reaches it, so runs that start with one are left out as well.
module control_miter (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        commit_request,
  input  logic [83:0] hold_base,
  input  logic [83:0] hold_step,
  input  logic [2:0]  hold_shift,
  input  logic [2:0]  hold_threshold,
  input  logic        hold_enable,
  input  logic        region_open,
  input  logic        count_region,
  input  logic        count_candidate,
  input  logic        count_overflow,
  input  logic [1:0]  count_dropped,
  input  logic [1:0]  count_framing,
  input  logic        snapshot_request,
  input  logic [2:0]  snapshot_index,
  output logic        differ_commit_acknowledge,
  output logic        differ_shadow,
  output logic        differ_core_ready,
  output logic        differ_snapshot_acknowledge,
  output logic        differ_snapshot_value
);

  logic reset;
  logic checking;
  logic        commit_acknowledge [2];
  logic [83:0] shadow_base [2];
  logic [83:0] shadow_step [2];
  logic [2:0]  shadow_shift [2];
  logic [2:0]  shadow_threshold [2];
  logic        shadow_enable [2];
  logic        core_ready [2];
  logic        snapshot_acknowledge [2];
  logic [31:0] snapshot_value [2];
  logic first = 1'b1;
  logic kept_equal = 1'b0;

  reset_schedule #(.LENGTH(16)) schedule (
    .clk          (clk),
    .reset_request(reset_request),
    .reset        (reset),
    .checking     (checking)
  );

  release_gadwall_core_control released (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .commit_request(commit_request), .commit_acknowledge(commit_acknowledge[0]),
    .hold_base(hold_base), .hold_step(hold_step), .hold_shift(hold_shift),
    .hold_threshold(hold_threshold), .hold_enable(hold_enable), .region_open(region_open),
    .shadow_base(shadow_base[0]), .shadow_step(shadow_step[0]), .shadow_shift(shadow_shift[0]),
    .shadow_threshold(shadow_threshold[0]), .shadow_enable(shadow_enable[0]), .core_ready(core_ready[0]),
    .count_region(count_region), .count_candidate(count_candidate), .count_overflow(count_overflow),
    .count_dropped(count_dropped), .count_framing(count_framing),
    .snapshot_request(snapshot_request), .snapshot_index(snapshot_index),
    .snapshot_acknowledge(snapshot_acknowledge[0]), .snapshot_value(snapshot_value[0])
  );

  gadwall_core_control gated (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .commit_request(commit_request), .commit_acknowledge(commit_acknowledge[1]),
    .hold_base(hold_base), .hold_step(hold_step), .hold_shift(hold_shift),
    .hold_threshold(hold_threshold), .hold_enable(hold_enable), .region_open(region_open),
    .shadow_base(shadow_base[1]), .shadow_step(shadow_step[1]), .shadow_shift(shadow_shift[1]),
    .shadow_threshold(shadow_threshold[1]), .shadow_enable(shadow_enable[1]), .core_ready(core_ready[1]),
    .count_region(count_region), .count_candidate(count_candidate), .count_overflow(count_overflow),
    .count_dropped(count_dropped), .count_framing(count_framing),
    .snapshot_request(snapshot_request), .snapshot_index(snapshot_index),
    .snapshot_acknowledge(snapshot_acknowledge[1]), .snapshot_value(snapshot_value[1])
  );

  // State that survives reset, compared once at the start
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (first) begin
      kept_equal <= (released.commit_sync.stage1 == gated.commit_sync.stage1)
                  & (released.commit_sync.q == gated.commit_sync.q)
                  & (released.commit_acknowledge == gated.commit_acknowledge)
                  & (released.snapshot_sync.stage1 == gated.snapshot_sync.stage1)
                  & (released.snapshot_sync.q == gated.snapshot_sync.q)
                  & (released.snapshot_acknowledge == gated.snapshot_acknowledge)
                  & (released.shadow_base == gated.shadow_base)
                  & (released.shadow_step == gated.shadow_step)
                  & (released.shadow_shift == gated.shadow_shift)
                  & (released.shadow_threshold == gated.shadow_threshold)
                  & (released.shadow_enable == gated.shadow_enable)
                  & (released.snapshot_value == gated.snapshot_value)
                  & ~(released.snapshot_sync.q & ~released.snapshot_acknowledge);
    end
  end

  assign differ_commit_acknowledge = checking & kept_equal & (commit_acknowledge[0] != commit_acknowledge[1]);
  assign differ_shadow = checking & kept_equal & ({shadow_base[0], shadow_step[0], shadow_shift[0], shadow_threshold[0], shadow_enable[0]}
                                                  != {shadow_base[1], shadow_step[1], shadow_shift[1], shadow_threshold[1], shadow_enable[1]});
  assign differ_core_ready = checking & kept_equal & (core_ready[0] != core_ready[1]);
  assign differ_snapshot_acknowledge = checking & kept_equal & (snapshot_acknowledge[0] != snapshot_acknowledge[1]);
  assign differ_snapshot_value = checking & kept_equal & (snapshot_value[0] != snapshot_value[1]);

endmodule
