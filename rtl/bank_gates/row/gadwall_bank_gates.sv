// Clock gates of one row bank: the row gate alone.
// The gate opens for a set on either port or for the row's clear, and every
// bin of the row takes its clock. This is the bank's clock in release 1.1 to
// 1.3, kept by gadwall_asap7.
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

  logic row_enable;
  logic row_clk;

  // Row clock gate
  assign row_enable = set_valid0 | set_valid1 | clear;

  gadwall_clock_gate row_gate (
    .clk        (clk),
    .enable     (row_enable),
    .test_enable(test_enable),
    .gated_clk  (row_clk)
  );

  // Bin clocks
  assign bin_clk = {32{row_clk}};

endmodule
