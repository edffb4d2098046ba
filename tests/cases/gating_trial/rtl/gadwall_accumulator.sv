// Accumulator: one row bank per slope row.

// Clock gating of the banks, from the level's design file: gates on groups of
// GADWALL_BIN_GROUPS bins (1 for the row gate alone), and GADWALL_ROW_GATE 1
// to keep the row gate above the group gates.
`ifndef GADWALL_BIN_GROUPS
`define GADWALL_BIN_GROUPS 1
`endif
`ifndef GADWALL_ROW_GATE
`define GADWALL_ROW_GATE 1
`endif

module gadwall_accumulator #(
  parameter int ROWS = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  test_enable,
  input  logic [ROWS-1:0]       set_valid0,
  input  logic [5*ROWS-1:0]     set_bin0,
  input  logic [2:0]            set_layer0,
  input  logic [ROWS-1:0]       set_valid1,
  input  logic [5*ROWS-1:0]     set_bin1,
  input  logic [2:0]            set_layer1,
  input  logic                  clear_request,
  output logic [192*ROWS-1:0]   row_masks
);

  for (genvar row = 0; row < ROWS; row++) begin : bank
    gadwall_row_bank #(
      .GROUPS  (`GADWALL_BIN_GROUPS),
      .ROW_GATE(`GADWALL_ROW_GATE)
    ) row_bank (
      .clk          (clk),
      .reset        (reset),
      .test_enable  (test_enable),
      .set_valid0   (set_valid0[row]),
      .set_bin0     (set_bin0[5*row +: 5]),
      .set_layer0   (set_layer0),
      .set_valid1   (set_valid1[row]),
      .set_bin1     (set_bin1[5*row +: 5]),
      .set_layer1   (set_layer1),
      .clear_request(clear_request),
      .masks        (row_masks[192*row +: 192])
    );
  end

endmodule
