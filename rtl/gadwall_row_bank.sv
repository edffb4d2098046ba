// One slope row of the accumulator, 32 bins of 6-bit layer masks. The two set
// ports are decoded next to the flops and ORed in, so hits on one bin merge
// without a read-modify-write. The bank's clock gates come from the level's
// implementation of gadwall_bank_gates, as a clock for each bin, and the mask
// flops have no reset because reset drives the clear.
module gadwall_row_bank (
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

  logic clear;
  logic [31:0] bin_clk;
  logic [31:0] bin_hit0;
  logic [31:0] bin_hit1;
  logic [5:0] layer_hit0;
  logic [5:0] layer_hit1;
  logic [191:0] set_bits;

  // Clear register of this row
  always_ff @(posedge clk) begin
    clear <= reset | clear_request;
  end

  // Clock gates of the bank
  gadwall_bank_gates bank_gates (
    .clk        (clk),
    .test_enable(test_enable),
    .set_valid0 (set_valid0),
    .set_bin0   (set_bin0),
    .set_valid1 (set_valid1),
    .set_bin1   (set_bin1),
    .clear      (clear),
    .bin_clk    (bin_clk)
  );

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

  // Mask flops, one process for each bin's clock
  for (genvar bin = 0; bin < 32; bin++) begin : bin_masks
    always_ff @(posedge bin_clk[bin]) begin
      if (clear) begin
        masks[6 * bin +: 6] <= '0;
      end else begin
        masks[6 * bin +: 6] <= masks[6 * bin +: 6] | set_bits[6 * bin +: 6];
      end
    end
  end

endmodule
