// Row slices with planted faults, each of which must give a counterexample against release 1.1

// The borrow out of bits 3:0 of the difference never reaches bit 4, as in an adder split into
// 4-bit groups with one group borrow left unconnected. At row 0 the product is zero and no
// group ever borrows.
module borrow_fault_slice #(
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

  localparam logic signed [18:0] FACTOR = 19'(ROW);

  logic signed [18:0] extended_offset;
  logic signed [18:0] product;
  logic [3:0]         low_difference;
  logic [14:0]        high_difference;
  logic signed [18:0] difference;
  logic signed [18:0] shifted;

  // Difference stage
  assign extended_offset = {{4{offset[14]}}, offset};
  assign product = FACTOR * signed'({{5{step[13]}}, step});
  assign low_difference = extended_offset[3:0] - product[3:0];
  assign high_difference = extended_offset[18:4] - product[18:4];

  always_ff @(posedge clk) begin
    difference <= {high_difference, low_difference};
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

// The step enters the product zero-extended, so a negative step counts as a large positive one.
// At row 0 the product is zero for either extension.
module sign_fault_slice #(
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

  localparam logic signed [18:0] FACTOR = 19'(ROW);

  logic signed [18:0] row_value;
  logic signed [18:0] difference;
  logic signed [18:0] shifted;

  // Difference stage
  assign row_value = signed'({{4{offset[14]}}, offset}) - FACTOR * signed'({5'd0, step});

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

// The set port's valid flop has lost its reset, a fault that every row shows
module reset_fault_slice #(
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
    set_valid <= difference_valid & (shifted[18:5] == 14'd0);
  end

  always_ff @(posedge clk) begin
    set_bin <= shifted[4:0];
  end

endmodule
