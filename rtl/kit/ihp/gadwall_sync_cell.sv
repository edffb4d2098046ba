// Two-flop synchronizer, IHP SG13G2
module gadwall_sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic unused_stage1_n;
  logic unused_stage2_n;

  // The kit has no plain flop without a clear, so the clear is tied off.
  sg13g2_dfrbp_1 stage1 (
    .CLK    (clk),
    .D      (d),
    .RESET_B(1'b1),
    .Q      (stage1_q),
    .Q_N    (unused_stage1_n)
  );

  sg13g2_dfrbp_1 stage2 (
    .CLK    (clk),
    .D      (stage1_q),
    .RESET_B(1'b1),
    .Q      (q),
    .Q_N    (unused_stage2_n)
  );

endmodule
