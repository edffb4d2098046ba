// One row slice of the working tree beside release 1.1's, on the same inputs. Each copy starts in
// any state of its own, so the outputs are compared from the third cycle on, when both pipeline
// stages have been loaded from the inputs.
module slice_miter #(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [14:0] offset,
  input  logic [13:0] step,
  input  logic        difference_valid,
  input  logic [2:0]  shift,
  output logic        differ_set_valid,
  output logic        differ_set_bin
);

  logic       set_valid [2];
  logic [4:0] set_bin [2];
  logic [1:0] cycle = 2'd0;
  logic       checking;

  release_gadwall_row_slice #(
    .ROW(ROW)
  ) released (
    .clk             (clk),
    .reset           (reset),
    .offset          (offset),
    .step            (step),
    .difference_valid(difference_valid),
    .shift           (shift),
    .set_valid       (set_valid[0]),
    .set_bin         (set_bin[0])
  );

  `SLICE_MODULE #(
    .ROW(ROW)
  ) changed (
    .clk             (clk),
    .reset           (reset),
    .offset          (offset),
    .step            (step),
    .difference_valid(difference_valid),
    .shift           (shift),
    .set_valid       (set_valid[1]),
    .set_bin         (set_bin[1])
  );

  // Pipeline fill
  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign checking = cycle == 2'd2;

  assign differ_set_valid = checking & (set_valid[0] != set_valid[1]);
  assign differ_set_bin = checking & (set_bin[0] != set_bin[1]);

endmodule
