// One slope row of one lane: v0 - ROW * step, shifted and range checked into a set port.
module gadwall_row_slice #(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic [14:0] offset,
  input  logic [13:0] step,
  input  logic        difference_valid,
  input  logic [2:0]  shift,
  output logic        set_valid,
  output logic [4:0]  set_bin
);

  // 19 bits hold strip - base - 15 * step for any 14-bit base and step
  localparam logic signed [18:0] FACTOR = 19'(ROW);

  logic signed [18:0] row_value;
  logic signed [18:0] difference;
  logic signed [18:0] shifted;

  // Difference stage
  assign row_value = signed'({{4{offset[14]}}, offset}) - FACTOR * signed'({{5{step[13]}}, step});

  always_ff @(posedge clk) begin
    difference <= row_value;
  end

  // Shift and range check
  assign shifted = difference >>> shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= difference_valid & (shifted[18:5] == 14'd0);
    end
  end

  always_ff @(posedge clk) begin
    set_bin <= shifted[4:0];
  end

endmodule
