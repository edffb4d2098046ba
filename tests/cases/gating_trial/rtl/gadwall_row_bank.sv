// One slope row of the accumulator, 32 bins of 6-bit layer masks. The two set
// ports are decoded next to the flops and ORed in, so hits on one bin merge
// without a read-modify-write. The mask flops have no reset because reset
// drives the clear. Their clock is gated by the row, by groups of GROUPS
// bins, or by both (ROW_GATE with GROUPS above 1): a gate opens for a set into
// its bins or for the clear.
module gadwall_row_bank #(
  parameter int GROUPS = 1,
  parameter bit ROW_GATE = 1'b1
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         set_valid0,
  input  logic [4:0]   set_bin0,
  input  logic [2:0]   set_layer0,
  input  logic         set_valid1,
  input  logic [4:0]   set_bin1,
  input  logic [2:0]   set_layer1,
  input  logic         clear_request,
  output logic [191:0] masks
);

  localparam int GROUP_BINS = 32 / GROUPS;
  localparam int GROUP_BITS = 6 * GROUP_BINS;
  localparam int SELECT_BITS = $clog2(GROUPS);

  logic clear;
  logic row_clk;
  logic [GROUPS-1:0] group_clk;
  logic [31:0] bin_hit0;
  logic [31:0] bin_hit1;
  logic [5:0] layer_hit0;
  logic [5:0] layer_hit1;
  logic [191:0] set_bits;

  // Clear register of this row
  always_ff @(posedge clk) begin
    clear <= reset | clear_request;
  end

  // Row clock gate
  if (ROW_GATE || GROUPS == 1) begin : row
    logic row_enable;

    assign row_enable = set_valid0 | set_valid1 | clear;

    gadwall_clock_gate row_gate (
      .clk        (clk),
      .enable     (row_enable),
      .test_enable(test_enable),
      .gated_clk  (row_clk)
    );
  end else begin : no_row
    assign row_clk = clk;
  end

  // Group clock gates
  // A group's enable decodes the top bits of each set port's bin, so that it
  // reads the row slice's registers through a compare, an AND and the OR.
  if (GROUPS == 1) begin : whole_row
    assign group_clk = row_clk;
  end else begin : groups
    logic [GROUPS-1:0] group_enable;

    for (genvar group = 0; group < GROUPS; group++) begin : group_gates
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
  end

  // Set port decode
  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      bin_hit0[bin] = set_valid0 & (set_bin0 == 5'(bin));
      bin_hit1[bin] = set_valid1 & (set_bin1 == 5'(bin));
    end
    for (int layer = 0; layer < 6; layer++) begin
      layer_hit0[layer] = set_layer0 == 3'(layer);
      layer_hit1[layer] = set_layer1 == 3'(layer);
    end
    for (int bin = 0; bin < 32; bin++) begin
      for (int layer = 0; layer < 6; layer++) begin
        set_bits[6 * bin + layer] = (bin_hit0[bin] & layer_hit0[layer]) | (bin_hit1[bin] & layer_hit1[layer]);
      end
    end
  end

  // Mask flops, one process for each gated clock
  for (genvar group = 0; group < GROUPS; group++) begin : mask_groups
    always_ff @(posedge group_clk[group]) begin
      if (clear) begin
        masks[GROUP_BITS * group +: GROUP_BITS] <= '0;
      end else begin
        masks[GROUP_BITS * group +: GROUP_BITS] <= masks[GROUP_BITS * group +: GROUP_BITS] | set_bits[GROUP_BITS * group +: GROUP_BITS];
      end
    end
  end

endmodule
