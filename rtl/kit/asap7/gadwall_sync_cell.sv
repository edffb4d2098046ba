// Two-flop synchronizer, ASAP7
module gadwall_sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // The kit's plain flop has only an inverted output. Chaining QN to D
  // inverts twice, so q follows d two edges later.
  DFFHQNx1_ASAP7_75t_R stage1 (
    .CLK(clk),
    .D  (d),
    .QN (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R stage2 (
    .CLK(clk),
    .D  (stage1_n),
    .QN (q)
  );

endmodule
