// Tie cell of one constant, ASAP7
module gadwall_tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  if (VALUE) begin : high
    TIEHIx1_ASAP7_75t_R tie (
      .H(q)
    );
  end else begin : low
    TIELOx1_ASAP7_75t_R tie (
      .L(q)
    );
  end

endmodule
