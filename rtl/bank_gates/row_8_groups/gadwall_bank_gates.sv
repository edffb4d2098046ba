// Clock gates of one row bank: the row gate, and below it 8 group gates of
// 4 bins each.
// The row gate opens for a set on either port or for the row's clear. A group
// gate opens for a set into one of its bins or for the clear. Its enable
// decodes the top 3 bits of each port's bin, so that it reads the row
// slice's registers through a compare, an AND and the OR, and the clear
// register is its reset term.
module gadwall_bank_gates (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        set_valid0,
  input  logic [4:0]  set_bin0,
  input  logic        set_valid1,
  input  logic [4:0]  set_bin1,
  input  logic        clear,
  output logic [31:0] bin_clk
);

  localparam int GROUPS = 8;
  localparam int GROUP_BINS = 32 / GROUPS;
  localparam int SELECT_BITS = 3;

  logic row_enable;
  logic row_clk;
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  // Row clock gate
  assign row_enable = set_valid0 | set_valid1 | clear;

  gadwall_clock_gate row_gate (
    .clk        (clk),
    .enable     (row_enable),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  // Group clock gates
  for (genvar group = 0; group < GROUPS; group++) begin : groups
    assign group_enable[group] = (set_valid0 & (set_bin0[4 -: SELECT_BITS] == SELECT_BITS'(group)))
                               | (set_valid1 & (set_bin1[4 -: SELECT_BITS] == SELECT_BITS'(group)))
                               | clear;

    gadwall_clock_gate group_gate (
      .clk        (row_clk),
      .enable     (group_enable[group]),
      .test_enable(test_enable),
      .gated_clk  (group_clk[group])
    );
  end

  // Bin clocks
  for (genvar bin = 0; bin < 32; bin++) begin : bin_clocks
    assign bin_clk[bin] = group_clk[bin / GROUP_BINS];
  end

endmodule
