// Reads the accumulator one row per cycle, from the edge after a region's last
// hits land. A registered one-hot row select, copied once per group of bin
// columns to keep its fanout low, drives an AND-OR select down each column, and
// the layer count of every bin is taken on the way into a three-row window.
// Once the select has run off the last row it reads as all zero, so the last
// row is judged against an empty row and the next region starts on one. The
// scanner's clock runs from the region token until the window has emptied.
module gadwall_row_scanner #(
  parameter int ROWS = 16,
  parameter int SELECT_GROUPS = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                test_enable,
  input  logic                start,
  input  logic [5:0]          start_tag,
  input  logic [2:0]          start_threshold,
  input  logic [192*ROWS-1:0] row_masks,
  output logic                clear_request,
  output logic [95:0]         previous_counts,
  output logic [95:0]         middle_counts,
  output logic [191:0]        middle_masks,
  output logic                middle_valid,
  output logic [3:0]          middle_row,
  output logic [95:0]         next_counts,
  output logic [5:0]          region_tag,
  output logic [2:0]          region_threshold
);

  localparam int GROUP_BINS = 32 / SELECT_GROUPS;

  logic awake;
  logic gate_enable;
  logic gated_clk;
  logic [SELECT_GROUPS*ROWS-1:0] select;
  logic reading;
  logic [3:0] read_row;
  logic [191:0] selected;
  logic [95:0] selected_counts;
  logic [191:0] next_masks;
  logic next_valid;
  logic [3:0] next_row;

  // Scanner clock gate
  assign gate_enable = start | awake | reset;

  gadwall_clock_gate scanner_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    awake <= start | reading | next_valid | middle_valid;
  end

  // Row select and read counter
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      select <= '0;
      reading <= 1'b0;
      read_row <= '0;
    end else if (start) begin
      for (int group = 0; group < SELECT_GROUPS; group++) begin
        select[group*ROWS +: ROWS] <= ROWS'(1);
      end
      reading <= 1'b1;
      read_row <= '0;
    end else begin
      for (int group = 0; group < SELECT_GROUPS; group++) begin
        select[group*ROWS +: ROWS] <= select[group*ROWS +: ROWS] << 1;
      end
      reading <= reading & (read_row != 4'(ROWS - 1));
      read_row <= read_row + 4'(reading);
    end
  end

  // Region tag and threshold, held until the next start
  always_ff @(posedge gated_clk) begin
    if (start) begin
      region_tag <= start_tag;
      region_threshold <= start_threshold;
    end
  end

  // The banks clear in the cycle after the last row is read. At 16 rows the
  // framing window keeps the next region's first set four cycles behind it.
  assign clear_request = select[ROWS-1];

  // AND-OR row select
  always_comb begin
    selected = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int bin = 0; bin < 32; bin++) begin
        selected[6*bin +: 6] = selected[6*bin +: 6] | (row_masks[192*row + 6*bin +: 6] & {6{select[(bin / GROUP_BINS)*ROWS + row]}});
      end
    end
  end

  // Layer counts
  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      selected_counts[3*bin +: 3] = 3'(selected[6*bin]) + 3'(selected[6*bin+1]) + 3'(selected[6*bin+2])
                                  + 3'(selected[6*bin+3]) + 3'(selected[6*bin+4]) + 3'(selected[6*bin+5]);
    end
  end

  // Three-row window
  always_ff @(posedge gated_clk) begin
    next_masks <= selected;
    next_counts <= selected_counts;
    next_row <= read_row;
    middle_masks <= next_masks;
    middle_counts <= next_counts;
    middle_row <= next_row;
    previous_counts <= middle_counts;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      next_valid <= 1'b0;
      middle_valid <= 1'b0;
    end else begin
      next_valid <= reading;
      middle_valid <= next_valid;
    end
  end

endmodule
