// Row order at the candidate queue's input, on the whole core in functional mode. After a reset
// of 16 cycles, with every other input free, the peak finder hands the queue rows 0 to 15 on
// consecutive cycles, leaves at least one idle cycle before the next row 0, and ends a region
// early only when a reset cuts it. These are the rows that queue_miter feeds its two copies.
module row_order_miter (
  input  logic        clk,
  input  logic        reset_request,
  input  logic [15:0] hit_lane0,
  input  logic [15:0] hit_lane1,
  input  logic        hit_eor,
  input  logic [5:0]  hit_tag,
  input  logic [83:0] shadow_base,
  input  logic [83:0] shadow_step,
  input  logic [2:0]  shadow_shift,
  input  logic [2:0]  shadow_threshold,
  input  logic        shadow_enable,
  input  logic        core_ready,
  output logic        row_out_of_order,
  output logic        region_not_at_row0,
  output logic        region_cut_short,
  output logic        row_after_reset,
  output logic        broken_token,
  output logic        broken_read,
  output logic        broken_window,
  output logic        broken_peak
);

  localparam logic [4:0] FRAMING_CYCLES = 5'd20;

  logic reset;
  logic checking;
  logic        cand_valid;
  logic [31:0] cand_data;
  logic        region_open;
  logic        count_region;
  logic        count_candidate;
  logic        count_overflow;
  logic [1:0]  count_dropped;
  logic [1:0]  count_framing;
  logic        last_valid;
  logic [3:0]  last_row;
  logic        last_reset;

  reset_schedule #(.LENGTH(16)) schedule (
    .clk          (clk),
    .reset_request(reset_request),
    .reset        (reset),
    .checking     (checking)
  );

  gadwall_core #(.ROWS(16)) core (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .hit_lane0(hit_lane0), .hit_lane1(hit_lane1), .hit_eor(hit_eor), .hit_tag(hit_tag),
    .cand_valid(cand_valid), .cand_data(cand_data),
    .shadow_base(shadow_base), .shadow_step(shadow_step), .shadow_shift(shadow_shift),
    .shadow_threshold(shadow_threshold), .shadow_enable(shadow_enable), .core_ready(core_ready),
    .region_open(region_open), .count_region(count_region), .count_candidate(count_candidate),
    .count_overflow(count_overflow), .count_dropped(count_dropped), .count_framing(count_framing)
  );

  // Queue input, as the rank stage takes it
  logic       peak_valid;
  logic [3:0] peak_row;

  assign peak_valid = core.peak_valid;
  assign peak_row = core.peak_row;

  always_ff @(posedge clk) begin
    last_valid <= peak_valid;
    last_row <= peak_row;
    last_reset <= reset;
  end

  // The property
  assign row_out_of_order = checking & peak_valid & last_valid & (last_row == 4'd15 || peak_row != last_row + 4'd1);
  assign region_not_at_row0 = checking & peak_valid & ~last_valid & (peak_row != 4'd0);
  assign region_cut_short = checking & ~peak_valid & last_valid & ~last_reset & (last_row != 4'd15);
  assign row_after_reset = checking & last_reset & peak_valid;

  // Invariants that close the induction. They are asserted like the property, never assumed.
  logic       eor_accepted;
  logic       eor_difference;
  logic       eor_set;
  logic [4:0] window;
  logic       reading;
  logic [3:0] read_row;
  logic       awake;
  logic       next_valid;
  logic [3:0] next_row;
  logic       middle_valid;
  logic [3:0] middle_row;
  logic [5:0] reach;

  assign eor_accepted = core.eor_accepted;
  assign eor_difference = core.eor_difference;
  assign eor_set = core.eor_set;
  assign window = core.input_stage.window;
  assign reading = core.row_scanner.reading;
  assign read_row = core.row_scanner.read_row;
  assign awake = core.row_scanner.awake;
  assign next_valid = core.row_scanner.next_valid;
  assign next_row = core.row_scanner.next_row;
  assign middle_valid = core.row_scanner.middle_valid;
  assign middle_row = core.row_scanner.middle_row;

  // The framing window opens with the accepted eor and counts down once per cycle, and nothing
  // reloads it lower, so window + read_row stays at least FRAMING_CYCLES - 3 through the scan.
  // A region therefore reaches the scanner only after the previous one has read its last row.
  assign reach = 6'(window) + 6'(read_row);

  assign broken_token = checking & (
      (eor_accepted & (eor_difference | eor_set | reading))
    | (eor_difference & (eor_set | reading))
    | (eor_set & reading)
    | (eor_accepted & window != FRAMING_CYCLES)
    | (eor_difference & window < FRAMING_CYCLES - 5'd1)
    | (eor_set & window < FRAMING_CYCLES - 5'd2)
    | (reading & reach < 6'(FRAMING_CYCLES) - 6'd3));

  // Read counter one row ahead of the window's entry row, with the scanner's clock running
  assign broken_read = checking & (
      ((reading | next_valid | middle_valid) & ~awake)
    | (reading & next_valid & (next_row == 4'd15 || read_row != next_row + 4'd1))
    | (reading & ~next_valid & read_row != 4'd0)
    | (~reading & next_valid & next_row != 4'd15));

  // Entry row one ahead of the middle row
  assign broken_window = checking & (
      (next_valid & middle_valid & (middle_row == 4'd15 || next_row != middle_row + 4'd1))
    | (next_valid & ~middle_valid & next_row != 4'd0)
    | (~next_valid & middle_valid & middle_row != 4'd15));

  // Middle row one ahead of the peak row
  assign broken_peak = checking & (
      (middle_valid & peak_valid & (peak_row == 4'd15 || middle_row != peak_row + 4'd1))
    | (middle_valid & ~peak_valid & middle_row != 4'd0)
    | (~middle_valid & peak_valid & peak_row != 4'd15));

endmodule
