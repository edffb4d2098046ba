// Row scanner and peak finder, compared where the candidate queue reads them. After the first
// reset both copies get the same region token and row masks, and the same tag and threshold with
// the token. Masks and row count only with a valid peak row, and the tag in that cycle and the
// next, when the queue takes it. The released finder must also raise no flag outside a valid row,
// as the queue proof assumes.
module scan_miter (
  input  logic          clk,
  input  logic          reset_request,
  input  logic          start [2],
  input  logic [5:0]    start_tag [2],
  input  logic [2:0]    start_threshold [2],
  input  logic [3071:0] row_masks [2],
  output logic          differ_clear_request,
  output logic          differ_peak_valid,
  output logic          differ_peak_flags,
  output logic          differ_peak_row,
  output logic          differ_region_tag,
  output logic          flags_without_valid
);

  logic reset;
  logic checking;
  logic          gated_start;
  logic [5:0]    gated_tag;
  logic [2:0]    gated_threshold;
  logic [3071:0] gated_masks;
  logic          clear_request [2];
  logic [95:0]   previous_counts [2];
  logic [95:0]   middle_counts [2];
  logic [95:0]   next_counts [2];
  logic [191:0]  middle_masks [2];
  logic          middle_valid [2];
  logic [3:0]    middle_row [2];
  logic [5:0]    scan_tag [2];
  logic [2:0]    scan_threshold [2];
  logic [31:0]   peak_flags [2];
  logic [191:0]  peak_masks [2];
  logic          peak_valid [2];
  logic [3:0]    peak_row [2];
  logic          after_peak = 1'b0;

  reset_schedule #(.LENGTH(16)) schedule (
    .clk          (clk),
    .reset_request(reset_request),
    .reset        (reset),
    .checking     (checking)
  );

  // Inputs of the gated copy: its own before the first reset ends, then the released copy's
  assign gated_start = checking ? start[0] : start[1];
  assign gated_tag = (checking & start[0]) ? start_tag[0] : start_tag[1];
  assign gated_threshold = (checking & start[0]) ? start_threshold[0] : start_threshold[1];
  assign gated_masks = checking ? row_masks[0] : row_masks[1];

  // Release 1.0
  release_gadwall_row_scanner #(.ROWS(16)) released_scanner (
    .clk(clk), .reset(reset), .start(start[0]), .start_tag(start_tag[0]), .start_threshold(start_threshold[0]),
    .row_masks(row_masks[0]), .clear_request(clear_request[0]),
    .previous_counts(previous_counts[0]), .middle_counts(middle_counts[0]), .middle_masks(middle_masks[0]),
    .middle_valid(middle_valid[0]), .middle_row(middle_row[0]), .next_counts(next_counts[0]),
    .region_tag(scan_tag[0]), .region_threshold(scan_threshold[0])
  );

  release_gadwall_peak_finder released_peaks (
    .clk(clk), .reset(reset),
    .previous_counts(previous_counts[0]), .middle_counts(middle_counts[0]), .middle_masks(middle_masks[0]),
    .middle_valid(middle_valid[0]), .middle_row(middle_row[0]), .next_counts(next_counts[0]),
    .threshold(scan_threshold[0]), .peak_flags(peak_flags[0]), .peak_masks(peak_masks[0]),
    .peak_valid(peak_valid[0]), .peak_row(peak_row[0])
  );

  // Gated
  gadwall_row_scanner #(.ROWS(16)) gated_scanner (
    .clk(clk), .reset(reset), .test_enable(1'b0), .start(gated_start), .start_tag(gated_tag),
    .start_threshold(gated_threshold), .row_masks(gated_masks), .clear_request(clear_request[1]),
    .previous_counts(previous_counts[1]), .middle_counts(middle_counts[1]), .middle_masks(middle_masks[1]),
    .middle_valid(middle_valid[1]), .middle_row(middle_row[1]), .next_counts(next_counts[1]),
    .region_tag(scan_tag[1]), .region_threshold(scan_threshold[1])
  );

  gadwall_peak_finder gated_peaks (
    .clk(clk), .reset(reset), .test_enable(1'b0),
    .previous_counts(previous_counts[1]), .middle_counts(middle_counts[1]), .middle_masks(middle_masks[1]),
    .middle_valid(middle_valid[1]), .middle_row(middle_row[1]), .next_counts(next_counts[1]),
    .threshold(scan_threshold[1]), .peak_flags(peak_flags[1]), .peak_masks(peak_masks[1]),
    .peak_valid(peak_valid[1]), .peak_row(peak_row[1])
  );

  always_ff @(posedge clk) begin
    after_peak <= peak_valid[0];
  end

  assign differ_clear_request = checking & (clear_request[0] != clear_request[1]);
  assign differ_peak_valid = checking & (peak_valid[0] != peak_valid[1]);
  assign differ_peak_flags = checking & (peak_flags[0] != peak_flags[1]);
  assign differ_peak_row = checking & peak_valid[0] & ({peak_masks[0], peak_row[0]} != {peak_masks[1], peak_row[1]});
  assign flags_without_valid = checking & ~peak_valid[0] & (|peak_flags[0]);
  assign differ_region_tag = checking & (peak_valid[0] | after_peak) & (scan_tag[0] != scan_tag[1]);

endmodule
