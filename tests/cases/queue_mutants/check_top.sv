// Original and mutated candidate queue side by side, fed as the row scanner feeds it
module check_top #(
  parameter int FORCE_ENTRY = -1,
  parameter bit SLOT4_FILL2_INVERT = 0,
  parameter bit SLOT5_FILL5_ZERO = 0,
  parameter bit SLOT4_FILL2_LOSE = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [31:0]  flags_in,
  input  logic [191:0] masks_in,
  input  logic [5:0]   tag_in,
  output logic         bad
);
  logic running;
  logic [3:0] row;
  logic valid_a, valid_b, over_a, over_b;
  logic [31:0] data_a, data_b;

  // Rows 0 to 15 on consecutive cycles after a start; a new start only once the last row has gone
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      row <= '0;
    end else if (running) begin
      row <= row + 4'd1;
      running <= row != 4'd15;
    end else if (start) begin
      running <= 1'b1;
      row <= '0;
    end
  end

  queue_check #(.ROWS(16), .FORCE_ENTRY(FORCE_ENTRY), .SLOT4_FILL2_INVERT(SLOT4_FILL2_INVERT),
                .SLOT5_FILL5_ZERO(SLOT5_FILL5_ZERO), .SLOT4_FILL2_LOSE(SLOT4_FILL2_LOSE)) check (
    .clk(clk), .reset(reset), .peak_flags(flags_in & {32{running}}), .peak_masks(masks_in),
    .peak_valid(running), .peak_row(row), .region_tag(tag_in),
    .cand_valid(valid_a), .cand_data(data_a), .count_overflow(over_a), .bad(bad));
endmodule
