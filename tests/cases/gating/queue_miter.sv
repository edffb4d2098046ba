// Candidate queue. After the first reset both copies are fed as the row scanner feeds the queue:
// rows 0 to 15 on consecutive cycles after a start, a new start only once the last row has gone,
// and no flags outside a row. Both get the same flags and rows, the same masks with a row, and
// the same tag in that cycle and the next.
module queue_miter (
  input  logic          clk,
  input  logic          reset_request,
  input  logic          region_start,
  input  logic [31:0]   peak_flags [2],
  input  logic [191:0]  peak_masks [2],
  input  logic          peak_valid [2],
  input  logic [3:0]    peak_row [2],
  input  logic [5:0]    region_tag [2],
  output logic          differ_cand_valid,
  output logic          differ_cand_data,
  output logic          differ_count_overflow
);

  logic reset;
  logic checking;
  logic          after_peak = 1'b0;
  logic          running = 1'b0;
  logic [3:0]    row = '0;
  logic          released_valid;
  logic [3:0]    released_row;
  logic [31:0]   released_flags;
  logic [31:0]   gated_flags;
  logic [191:0]  gated_masks;
  logic          gated_valid;
  logic [3:0]    gated_row;
  logic [5:0]    gated_tag;
  logic          cand_valid [2];
  logic [31:0]   cand_data [2];
  logic          count_overflow [2];

  reset_schedule #(.LENGTH(16)) schedule (
    .clk          (clk),
    .reset_request(reset_request),
    .reset        (reset),
    .checking     (checking)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      row <= '0;
    end else if (running) begin
      row <= row + 4'd1;
      running <= row != 4'd15;
    end else if (region_start) begin
      running <= 1'b1;
      row <= '0;
    end
    after_peak <= released_valid;
  end

  assign released_valid = checking ? running : peak_valid[0];
  assign released_row = checking ? row : peak_row[0];

  // Inputs of the gated copy: its own before the first reset ends, then the released copy's
  assign released_flags = checking ? (peak_flags[0] & {32{running}}) : peak_flags[0];
  assign gated_flags = checking ? released_flags : peak_flags[1];
  assign gated_valid = checking ? running : peak_valid[1];
  assign gated_masks = (checking & running) ? peak_masks[0] : peak_masks[1];
  assign gated_row = checking ? row : peak_row[1];
  assign gated_tag = (checking & (running | after_peak)) ? region_tag[0] : region_tag[1];

  release_gadwall_candidate_queue #(.ROWS(16)) released (
    .clk(clk), .reset(reset), .peak_flags(released_flags), .peak_masks(peak_masks[0]),
    .peak_valid(released_valid), .peak_row(released_row), .region_tag(region_tag[0]),
    .cand_valid(cand_valid[0]), .cand_data(cand_data[0]), .count_overflow(count_overflow[0])
  );

  gadwall_candidate_queue #(.ROWS(16)) gated (
    .clk(clk), .reset(reset), .test_enable(1'b0), .peak_flags(gated_flags), .peak_masks(gated_masks),
    .peak_valid(gated_valid), .peak_row(gated_row), .region_tag(gated_tag),
    .cand_valid(cand_valid[1]), .cand_data(cand_data[1]), .count_overflow(count_overflow[1])
  );

  assign differ_cand_valid = checking & (cand_valid[0] != cand_valid[1]);
  assign differ_cand_data = checking & (cand_data[0] != cand_data[1]);
  assign differ_count_overflow = checking & (count_overflow[0] != count_overflow[1]);

endmodule
