// Collects the peaks of each region into eight candidate slots and sends them
// one per cycle. The rank stage numbers the peaks of a row in bin order with a
// thermometer-coded prefix count and keeps the region's running peak count.
// The slot stage writes the row's first peaks into the free slots after that
// count, and the drain starts in the cycle after a region's last row is
// written. Two slot banks alternate between regions because the next region's
// first rows can arrive while the previous one is still draining. The rank
// stage and each slot bank have their own clock gate.
module gadwall_candidate_queue #(
  parameter int ROWS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [31:0]  peak_flags,
  input  logic [191:0] peak_masks,
  input  logic         peak_valid,
  input  logic [3:0]   peak_row,
  input  logic [5:0]   region_tag,
  output logic         cand_valid,
  output logic [31:0]  cand_data,
  output logic         count_overflow
);

  // Thermometer codes: bit k is set when the value exceeds k, so a 9-bit code
  // saturates at 9, just enough to tell an overflowed region.
  function automatic logic [8:0] add_counts(input logic [8:0] left, input logic [8:0] right);
    logic [8:0] sum;
    for (int k = 0; k < 9; k++) begin
      sum[k] = left[k] | right[k];
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (left[i] & right[k-1-i]);
      end
    end
    return sum;
  endfunction

  function automatic logic [2:0] encode_count(input logic [6:0] code);
    logic [2:0] value;
    value[2] = code[3];
    value[1] = (code[1] & ~code[3]) | code[5];
    value[0] = (code[0] & ~code[1]) | (code[2] & ~code[3]) | (code[4] & ~code[5]) | code[6];
    return value;
  endfunction

  logic rank_gate_enable;
  logic rank_clk;
  logic [1:0] slot_enable;
  logic [1:0] slot_clk;
  logic [8:0] prefix [6][32];
  logic [8:0] rank [32];
  logic [8:0] fill_start;
  logic [8:0] fill_total;
  logic [31:0] rank_enable;
  logic [95:0] rank_index;
  logic [191:0] rank_masks;
  logic rank_valid;
  logic [3:0] rank_row;
  logic rank_last;
  logic [7:0] fill_before;
  logic [8:0] fill_after;
  logic [7:0] fill_select;
  logic [7:0] entry_hit;
  logic [4:0] entry_bin [8];
  logic [5:0] entry_mask [8];
  logic [7:0] slot_hit;
  logic [4:0] slot_bin [8];
  logic [5:0] slot_mask [8];
  logic region_end;
  logic write_bank;
  logic [1:0][7:0][14:0] slot_store;
  logic [1:0][5:0] bank_tag;
  logic drain_active;
  logic drain_bank;
  logic [2:0] drain_index;
  logic [2:0] drain_final;
  logic drain_overflow;
  logic [14:0] drain_entry;
  logic [2:0] drain_count;

  // Prefix count of peaks along the row
  always_comb begin
    for (int bin = 0; bin < 32; bin++) begin
      prefix[0][bin] = {8'b0, peak_flags[bin]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int bin = 0; bin < 32; bin++) begin
        if (((bin >> level) & 1) == 1) begin
          prefix[level+1][bin] = add_counts(prefix[level][bin], prefix[level][((bin >> level) << level) - 1]);
        end else begin
          prefix[level+1][bin] = prefix[level][bin];
        end
      end
    end
    rank[0] = '0;
    for (int bin = 1; bin < 32; bin++) begin
      rank[bin] = prefix[5][bin-1];
    end
  end

  // Running peak count of the region, restarted after its last row
  assign rank_last = rank_valid & (rank_row == 4'(ROWS - 1));
  assign fill_start = fill_after & ~{9{rank_last}};
  assign fill_total = add_counts(fill_start, prefix[5][31]);

  // Rank clock gate
  assign rank_gate_enable = peak_valid | rank_valid | reset;

  gadwall_clock_gate rank_gate (
    .clk        (clk),
    .enable     (rank_gate_enable),
    .test_enable(test_enable),
    .gated_clk  (rank_clk)
  );

  // Rank stage
  always_ff @(posedge rank_clk) begin
    if (reset) begin
      rank_enable <= '0;
      rank_valid <= 1'b0;
      fill_after <= '0;
    end else begin
      for (int bin = 0; bin < 32; bin++) begin
        rank_enable[bin] <= peak_flags[bin] & ~rank[bin][7];
      end
      rank_valid <= peak_valid;
      fill_after <= fill_total;
    end
  end

  always_ff @(posedge rank_clk) begin
    for (int bin = 0; bin < 32; bin++) begin
      rank_index[3*bin +: 3] <= encode_count(rank[bin][6:0]);
    end
    rank_masks <= peak_masks;
    rank_row <= peak_row;
    fill_before <= fill_start[7:0];
  end

  // Row peaks in rank order
  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      entry_hit[entry] = 1'b0;
      entry_bin[entry] = '0;
      entry_mask[entry] = '0;
      for (int bin = 0; bin < 32; bin++) begin
        if (rank_enable[bin] && rank_index[3*bin +: 3] == 3'(entry)) begin
          entry_hit[entry] = 1'b1;
          entry_bin[entry] = entry_bin[entry] | 5'(bin);
          entry_mask[entry] = entry_mask[entry] | rank_masks[6*bin +: 6];
        end
      end
    end
  end

  // Shift past the slots already filled
  always_comb begin
    for (int fill = 0; fill < 8; fill++) begin
      if (fill == 0) begin
        fill_select[fill] = ~fill_before[0];
      end else begin
        fill_select[fill] = fill_before[fill-1] & ~fill_before[fill];
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      slot_hit[slot] = 1'b0;
      slot_bin[slot] = '0;
      slot_mask[slot] = '0;
      for (int fill = 0; fill <= slot; fill++) begin
        if (fill_select[fill]) begin
          slot_hit[slot] = slot_hit[slot] | entry_hit[slot-fill];
          slot_bin[slot] = slot_bin[slot] | entry_bin[slot-fill];
          slot_mask[slot] = slot_mask[slot] | entry_mask[slot-fill];
        end
      end
    end
  end

  // Slot stage; the tag is taken with row 0, while the scanner still holds it
  assign region_end = rank_last;

  for (genvar bank = 0; bank < 2; bank++) begin : slot_bank
    assign slot_enable[bank] = (rank_valid & (write_bank == 1'(bank))) | reset;

    gadwall_clock_gate slot_gate (
      .clk        (clk),
      .enable     (slot_enable[bank]),
      .test_enable(test_enable),
      .gated_clk  (slot_clk[bank])
    );

    logic [7:0][14:0] slots;
    logic [5:0] tag;

    always_ff @(posedge slot_clk[bank]) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot_hit[slot] && write_bank == 1'(bank)) begin
          slots[slot] <= {rank_row, slot_bin[slot], slot_mask[slot]};
        end
      end
      if (rank_valid && rank_row == 4'd0 && write_bank == 1'(bank)) begin
        tag <= region_tag;
      end
    end

    assign slot_store[bank] = slots;
    assign bank_tag[bank] = tag;
  end

  always_ff @(posedge rank_clk) begin
    if (reset) begin
      write_bank <= 1'b0;
    end else begin
      write_bank <= write_bank ^ region_end;
    end
  end

  // Drain
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
    end else if (region_end) begin
      drain_active <= fill_after[0];
    end else begin
      drain_active <= drain_active & (drain_index != drain_final);
    end
  end

  always_ff @(posedge clk) begin
    if (region_end) begin
      drain_bank <= write_bank;
      drain_index <= '0;
      drain_final <= encode_count(fill_after[7:1]);
      drain_overflow <= fill_after[8];
    end else begin
      drain_index <= drain_index + 3'(drain_active);
    end
  end

  // Output register, zero between candidates
  assign drain_entry = slot_store[drain_bank][drain_index];
  assign drain_count = 3'(drain_entry[0]) + 3'(drain_entry[1]) + 3'(drain_entry[2])
                     + 3'(drain_entry[3]) + 3'(drain_entry[4]) + 3'(drain_entry[5]);

  always_ff @(posedge clk) begin
    if (reset || !drain_active) begin
      cand_valid <= 1'b0;
      cand_data <= '0;
    end else begin
      cand_valid <= 1'b1;
      cand_data <= {6'b0, drain_index == drain_final, drain_overflow, bank_tag[drain_bank], drain_count, drain_entry[5:0], drain_entry[10:6], drain_entry[14:11]};
    end
  end

  assign count_overflow = region_end & fill_after[8];

endmodule
