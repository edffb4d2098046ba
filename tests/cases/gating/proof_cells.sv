// Cycle models of the kit cells for the gating proofs, and the reset schedule of the miters

// The latch holds the enable while clk is low, so a gated flop loads at an edge only when the
// enable was 1 before that edge or the test enable is 1. fold_gates.tcl turns each gate into
// clock enables on clk.
module gadwall_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic gate_open;
  logic open_latched;

  assign gate_open = enable | test_enable;

  always_latch begin
    if (!clk) begin
      open_latched = gate_open;
    end
  end

  assign gated_clk = clk & open_latched;

endmodule

module gadwall_tie_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic q
);

  assign q = VALUE;

endmodule

module gadwall_sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule

// Reset for the first LENGTH cycles, then on request for at least LENGTH cycles each time.
// checking rises with the first cycle after the first reset and stays high.
module reset_schedule #(
  parameter int LENGTH = 16
) (
  input  logic clk,
  input  logic reset_request,
  output logic reset,
  output logic checking
);

  logic [4:0] remaining = 5'(LENGTH);
  logic started = 1'b0;

  assign reset = (remaining != 5'd0) | reset_request;
  assign checking = started;

  always_ff @(posedge clk) begin
    if (remaining != 5'd0) begin
      remaining <= remaining - 5'd1;
    end else if (reset_request) begin
      remaining <= 5'(LENGTH - 1);
    end
    if (remaining == 5'd1) begin
      started <= 1'b1;
    end
  end

endmodule
