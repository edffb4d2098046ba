// Judges the middle row of the scanner window, one row per cycle. A bin is a
// peak when its count reaches max(threshold, 1), is at least each of its eight
// neighbors, and is strictly above the four neighbors scanned before it in
// raster order: the three bins of the row above and the bin to its left.
// Neighbors outside the grid count as zero. The clock runs while a row is in
// the middle of the window and for the edge that clears the last flags.
module gadwall_peak_finder (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [95:0]  previous_counts,
  input  logic [95:0]  middle_counts,
  input  logic [191:0] middle_masks,
  input  logic         middle_valid,
  input  logic [3:0]   middle_row,
  input  logic [95:0]  next_counts,
  input  logic [2:0]   threshold,
  output logic [31:0]  peak_flags,
  output logic [191:0] peak_masks,
  output logic         peak_valid,
  output logic [3:0]   peak_row
);

  logic [2:0] above [34];
  logic [2:0] level [34];
  logic [2:0] below [34];
  logic [31:0] peaks;
  logic gate_enable;
  logic gated_clk;

  // Window with a zero column on each side
  always_comb begin
    above[0] = '0;
    level[0] = '0;
    below[0] = '0;
    above[33] = '0;
    level[33] = '0;
    below[33] = '0;
    for (int bin = 0; bin < 32; bin++) begin
      above[bin+1] = previous_counts[3*bin +: 3];
      level[bin+1] = middle_counts[3*bin +: 3];
      below[bin+1] = next_counts[3*bin +: 3];
    end
  end

  // Peak rule
  always_comb begin
    for (int bin = 1; bin <= 32; bin++) begin
      peaks[bin-1] = (level[bin] != 3'd0)
                   & (level[bin] >= threshold)
                   & (level[bin] > above[bin-1])
                   & (level[bin] > above[bin])
                   & (level[bin] > above[bin+1])
                   & (level[bin] > level[bin-1])
                   & (level[bin] >= level[bin+1])
                   & (level[bin] >= below[bin-1])
                   & (level[bin] >= below[bin])
                   & (level[bin] >= below[bin+1]);
    end
  end

  // Peak clock gate
  assign gate_enable = middle_valid | peak_valid | reset;

  gadwall_clock_gate peak_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      peak_flags <= '0;
      peak_valid <= 1'b0;
    end else begin
      peak_flags <= peaks & {32{middle_valid}};
      peak_valid <= middle_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    peak_masks <= middle_masks;
    peak_row <= middle_row;
  end

endmodule
