// Core clock datapath: hits in, candidates out, counter pulses to the control.
module gadwall_core #(
  parameter int ROWS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [15:0] hit_lane0,
  input  logic [15:0] hit_lane1,
  input  logic        hit_eor,
  input  logic [5:0]  hit_tag,
  output logic        cand_valid,
  output logic [31:0] cand_data,
  input  logic [83:0] shadow_base,
  input  logic [83:0] shadow_step,
  input  logic [2:0]  shadow_shift,
  input  logic [2:0]  shadow_threshold,
  input  logic        shadow_enable,
  input  logic        core_ready,
  output logic        region_open,
  output logic        count_region,
  output logic        count_candidate,
  output logic        count_overflow,
  output logic [1:0]  count_dropped,
  output logic [1:0]  count_framing
);

  logic hit_valid0;
  logic hit_valid1;
  logic lane_awake0;
  logic lane_awake1;
  logic lane_enable0;
  logic lane_enable1;
  logic lane_clk0;
  logic lane_clk1;
  logic accept0;
  logic accept1;
  logic [2:0] layer0;
  logic [2:0] layer1;
  logic [11:0] strip0;
  logic [11:0] strip1;
  logic eor_accepted;
  logic [5:0] region_tag;
  logic [2:0] region_threshold;
  logic front_valid0;
  logic front_valid1;
  logic [2:0] front_layer0;
  logic [2:0] front_layer1;
  logic [14:0] front_offset0;
  logic [14:0] front_offset1;
  logic [13:0] front_step0;
  logic [13:0] front_step1;
  logic [ROWS-1:0] set_valid0;
  logic [ROWS-1:0] set_valid1;
  logic [5*ROWS-1:0] set_bin0;
  logic [5*ROWS-1:0] set_bin1;
  logic difference_valid0;
  logic difference_valid1;
  logic [2:0] difference_layer0;
  logic [2:0] difference_layer1;
  logic [2:0] set_layer0;
  logic [2:0] set_layer1;
  logic eor_difference;
  logic eor_set;
  logic clear_request;
  logic [192*ROWS-1:0] row_masks;
  logic [95:0] previous_counts;
  logic [95:0] middle_counts;
  logic [95:0] next_counts;
  logic [191:0] middle_masks;
  logic middle_valid;
  logic [3:0] middle_row;
  logic [5:0] scan_tag;
  logic [2:0] scan_threshold;
  logic [31:0] peak_flags;
  logic [191:0] peak_masks;
  logic peak_valid;
  logic [3:0] peak_row;

  // Input register and qualification
  gadwall_input_stage input_stage (
    .clk             (clk),
    .reset           (reset),
    .hit_lane0       (hit_lane0),
    .hit_lane1       (hit_lane1),
    .hit_eor         (hit_eor),
    .hit_tag         (hit_tag),
    .shadow_enable   (shadow_enable),
    .core_ready      (core_ready),
    .shadow_threshold(shadow_threshold),
    .hit_valid0      (hit_valid0),
    .hit_valid1      (hit_valid1),
    .accept0         (accept0),
    .layer0          (layer0),
    .strip0          (strip0),
    .accept1         (accept1),
    .layer1          (layer1),
    .strip1          (strip1),
    .eor_accepted    (eor_accepted),
    .region_tag      (region_tag),
    .region_threshold(region_threshold),
    .region_open     (region_open),
    .count_dropped   (count_dropped),
    .count_framing   (count_framing)
  );

  assign count_region = eor_accepted;

  // Lane clock gates
  // A lane wakes with a hit in the input register and stays awake until its
  // last hit has left the set stage. Front end and slices share the gate, so
  // the lane's longest path starts and ends on one branch of the tree.
  assign lane_enable0 = hit_valid0 | lane_awake0 | reset;
  assign lane_enable1 = hit_valid1 | lane_awake1 | reset;

  gadwall_clock_gate lane_gate0 (
    .clk        (clk),
    .enable     (lane_enable0),
    .test_enable(scan_en),
    .gated_clk  (lane_clk0)
  );

  gadwall_clock_gate lane_gate1 (
    .clk        (clk),
    .enable     (lane_enable1),
    .test_enable(scan_en),
    .gated_clk  (lane_clk1)
  );

  always_ff @(posedge lane_clk0) begin
    lane_awake0 <= hit_valid0 | front_valid0 | difference_valid0;
  end

  always_ff @(posedge lane_clk1) begin
    lane_awake1 <= hit_valid1 | front_valid1 | difference_valid1;
  end

  // Row-value generator
  gadwall_row_value_front front0 (
    .clk        (lane_clk0),
    .reset      (reset),
    .accept     (accept0),
    .layer      (layer0),
    .strip      (strip0),
    .shadow_base(shadow_base),
    .shadow_step(shadow_step),
    .valid      (front_valid0),
    .hit_layer  (front_layer0),
    .offset     (front_offset0),
    .step       (front_step0)
  );

  gadwall_row_value_front front1 (
    .clk        (lane_clk1),
    .reset      (reset),
    .accept     (accept1),
    .layer      (layer1),
    .strip      (strip1),
    .shadow_base(shadow_base),
    .shadow_step(shadow_step),
    .valid      (front_valid1),
    .hit_layer  (front_layer1),
    .offset     (front_offset1),
    .step       (front_step1)
  );

  for (genvar row = 0; row < ROWS; row++) begin : slice
    gadwall_row_slice #(
      .ROW(row)
    ) lane0_slice (
      .clk             (lane_clk0),
      .reset           (reset),
      .offset          (front_offset0),
      .step            (front_step0),
      .difference_valid(difference_valid0),
      .shift           (shadow_shift),
      .set_valid       (set_valid0[row]),
      .set_bin         (set_bin0[5*row +: 5])
    );

    gadwall_row_slice #(
      .ROW(row)
    ) lane1_slice (
      .clk             (lane_clk1),
      .reset           (reset),
      .offset          (front_offset1),
      .step            (front_step1),
      .difference_valid(difference_valid1),
      .shift           (shadow_shift),
      .set_valid       (set_valid1[row]),
      .set_bin         (set_bin1[5*row +: 5])
    );
  end

  // Lane valid and layer alongside the row slices
  always_ff @(posedge lane_clk0) begin
    if (reset) begin
      difference_valid0 <= 1'b0;
    end else begin
      difference_valid0 <= front_valid0;
    end
  end

  always_ff @(posedge lane_clk1) begin
    if (reset) begin
      difference_valid1 <= 1'b0;
    end else begin
      difference_valid1 <= front_valid1;
    end
  end

  always_ff @(posedge lane_clk0) begin
    difference_layer0 <= front_layer0;
    set_layer0 <= difference_layer0;
  end

  always_ff @(posedge lane_clk1) begin
    difference_layer1 <= front_layer1;
    set_layer1 <= difference_layer1;
  end

  // Region token
  always_ff @(posedge clk) begin
    if (reset) begin
      eor_difference <= 1'b0;
      eor_set <= 1'b0;
    end else begin
      eor_difference <= eor_accepted;
      eor_set <= eor_difference;
    end
  end

  // Accumulator
  gadwall_accumulator #(
    .ROWS(ROWS)
  ) accumulator (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .set_valid0   (set_valid0),
    .set_bin0     (set_bin0),
    .set_layer0   (set_layer0),
    .set_valid1   (set_valid1),
    .set_bin1     (set_bin1),
    .set_layer1   (set_layer1),
    .clear_request(clear_request),
    .row_masks    (row_masks)
  );

  // Row scan and peak search
  gadwall_row_scanner #(
    .ROWS(ROWS)
  ) row_scanner (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .start           (eor_set),
    .start_tag       (region_tag),
    .start_threshold (region_threshold),
    .row_masks       (row_masks),
    .clear_request   (clear_request),
    .previous_counts (previous_counts),
    .middle_counts   (middle_counts),
    .middle_masks    (middle_masks),
    .middle_valid    (middle_valid),
    .middle_row      (middle_row),
    .next_counts     (next_counts),
    .region_tag      (scan_tag),
    .region_threshold(scan_threshold)
  );

  gadwall_peak_finder peak_finder (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .previous_counts(previous_counts),
    .middle_counts  (middle_counts),
    .middle_masks   (middle_masks),
    .middle_valid   (middle_valid),
    .middle_row     (middle_row),
    .next_counts    (next_counts),
    .threshold      (scan_threshold),
    .peak_flags     (peak_flags),
    .peak_masks     (peak_masks),
    .peak_valid     (peak_valid),
    .peak_row       (peak_row)
  );

  // Candidates
  gadwall_candidate_queue #(
    .ROWS(ROWS)
  ) candidate_queue (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (scan_en),
    .peak_flags    (peak_flags),
    .peak_masks    (peak_masks),
    .peak_valid    (peak_valid),
    .peak_row      (peak_row),
    .region_tag    (scan_tag),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .count_overflow(count_overflow)
  );

  assign count_candidate = cand_valid;

endmodule
