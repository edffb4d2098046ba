// Tie cell of one constant, IHP SG13G2
module gadwall_tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  if (VALUE) begin : high
    sg13g2_tiehi tie (
      .L_HI(q)
    );
  end else begin : low
    sg13g2_tielo tie (
      .L_LO(q)
    );
  end

endmodule
