// Candidate queue. After the first reset both copies are fed as the row scanner feeds the queue:
// rows 0 to 15 on consecutive cycles after a start, a new start only once the last row has gone,
// and no flags outside a row. Both get the same flags, the same masks and row numbers with a row,
// and the same tag in that cycle and the next. scan_miter proves the equal inputs (differ_peak_*,
// differ_region_tag) and the quiet flags (flags_without_valid), and row_order_miter proves the
// row order and the start spacing on the whole core.
module queue_miter (
  input  logic          clk,
  input  logic          reset_request,
  input  logic          region_start,
  input  logic [31:0]   peak_flags [2],
  input  logic [191:0]  peak_masks [2],
  input  logic          peak_valid [2],
  input  logic [3:0]    peak_row [2],
  input  logic [5:0]    region_tag [2],
  output logic          differ_cand_valid,
  output logic          differ_cand_data,
  output logic          differ_count_overflow,
  output logic          broken_sequence,
  output logic          broken_rank,
  output logic          broken_count,
  output logic          broken_drain,
  output logic          broken_write_slots,
  output logic          broken_drain_slots
);

  logic reset;
  logic checking;
  logic          after_peak = 1'b0;
  logic          running = 1'b0;
  logic [3:0]    row = '0;
  logic          released_valid;
  logic [3:0]    released_row;
  logic [31:0]   released_flags;
  logic [31:0]   gated_flags;
  logic [191:0]  gated_masks;
  logic          gated_valid;
  logic [3:0]    gated_row;
  logic [5:0]    gated_tag;
  logic          cand_valid [2];
  logic [31:0]   cand_data [2];
  logic          count_overflow [2];

  reset_schedule #(.LENGTH(16)) schedule (
    .clk          (clk),
    .reset_request(reset_request),
    .reset        (reset),
    .checking     (checking)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      row <= '0;
    end else if (running) begin
      row <= row + 4'd1;
      running <= row != 4'd15;
    end else if (region_start) begin
      running <= 1'b1;
      row <= '0;
    end
    after_peak <= released_valid;
  end

  assign released_valid = checking ? running : peak_valid[0];
  assign released_row = (checking & running) ? row : peak_row[0];

  // Inputs of the gated copy: its own before the first reset ends, then the released copy's
  assign released_flags = checking ? (peak_flags[0] & {32{running}}) : peak_flags[0];
  assign gated_flags = checking ? released_flags : peak_flags[1];
  assign gated_valid = checking ? running : peak_valid[1];
  assign gated_masks = (checking & running) ? peak_masks[0] : peak_masks[1];
  assign gated_row = (checking & running) ? row : peak_row[1];
  assign gated_tag = (checking & (running | after_peak)) ? region_tag[0] : region_tag[1];

  release_gadwall_candidate_queue #(.ROWS(16)) released (
    .clk(clk), .reset(reset), .peak_flags(released_flags), .peak_masks(peak_masks[0]),
    .peak_valid(released_valid), .peak_row(released_row), .region_tag(region_tag[0]),
    .cand_valid(cand_valid[0]), .cand_data(cand_data[0]), .count_overflow(count_overflow[0])
  );

  gadwall_candidate_queue #(.ROWS(16)) gated (
    .clk(clk), .reset(reset), .test_enable(1'b0), .peak_flags(gated_flags), .peak_masks(gated_masks),
    .peak_valid(gated_valid), .peak_row(gated_row), .region_tag(gated_tag),
    .cand_valid(cand_valid[1]), .cand_data(cand_data[1]), .count_overflow(count_overflow[1])
  );

  assign differ_cand_valid = checking & (cand_valid[0] != cand_valid[1]);
  assign differ_cand_data = checking & (cand_data[0] != cand_data[1]);
  assign differ_count_overflow = checking & (count_overflow[0] != count_overflow[1]);

  // Invariants that close the induction. They are asserted like the outputs above, never assumed.
  logic       rank_valid;
  logic [3:0] rank_row;
  logic [7:0] fill_before;
  logic [8:0] fill_after;
  logic       write_bank;
  logic       drain_active;
  logic       drain_bank;
  logic [2:0] drain_index;
  logic [2:0] drain_final;
  logic [7:0] write_slots_differ;
  logic [7:0] drain_slots_differ;

  assign rank_valid = released.rank_valid;
  assign rank_row = released.rank_row;
  assign fill_before = released.fill_before;
  assign fill_after = released.fill_after;
  assign write_bank = released.write_bank;
  assign drain_active = released.drain_active;
  assign drain_bank = released.drain_bank;
  assign drain_index = released.drain_index;
  assign drain_final = released.drain_final;

  // Rows follow the start one per cycle into the rank stage
  assign broken_sequence = checking & (
      (!running && row != 4'd0)
    | (rank_valid && rank_row != 4'd15 && !(running && row == rank_row + 4'd1))
    | (rank_valid && rank_row == 4'd15 && running)
    | (running && row != 4'd0 && !(rank_valid && rank_row == row - 4'd1)));

  // Rank stage equal, and idle outside a row
  assign broken_rank = checking & (
      (released.rank_enable != gated.rank_enable)
    | (released.rank_valid != gated.rank_valid)
    | (released.fill_after != gated.fill_after)
    | (released.write_bank != gated.write_bank)
    | (released.rank_enable != '0 && !released.rank_valid)
    | (gated.rank_enable != '0 && !gated.rank_valid)
    | (rank_valid && {released.rank_index, released.rank_masks, released.rank_row, released.fill_before}
                  != {gated.rank_index, gated.rank_masks, gated.rank_row, gated.fill_before}));

  // Thermometer counts; the row's slots run from the count before it to the count after it
  assign broken_count = checking & (
      ((fill_after >> 1) & ~fill_after) != '0
    | (!rank_valid && fill_after != '0)
    | (rank_valid && (((fill_before >> 1) & ~fill_before) != '0 || (fill_before & ~fill_after[7:0]) != '0))
    | (released.slot_hit != (rank_valid ? fill_after[7:0] & ~fill_before : 8'd0)));

  // Drain state equal, and done before its bank is written again
  assign broken_drain = checking & (
      (released.drain_active != gated.drain_active)
    | (drain_active && {released.drain_bank, released.drain_index, released.drain_final, released.drain_overflow}
                    != {gated.drain_bank, gated.drain_index, gated.drain_final, gated.drain_overflow})
    | (drain_active && drain_index > drain_final)
    | (drain_active && drain_bank == write_bank)
    | (drain_active && rank_valid && rank_row >= {1'b0, drain_index}));

  // Slots written since the region began, and the tag once row 0 has passed
  for (genvar slot = 0; slot < 8; slot++) begin : slot_check
    assign write_slots_differ[slot] = rank_valid && fill_before[slot]
                                    && released.slot_store[write_bank][slot] != gated.slot_store[write_bank][slot];
    assign drain_slots_differ[slot] = drain_active && 3'(slot) <= drain_final
                                    && released.slot_store[drain_bank][slot] != gated.slot_store[drain_bank][slot];
  end

  assign broken_write_slots = checking & (
      (write_slots_differ != '0)
    | (rank_valid && rank_row != 4'd0 && released.bank_tag[write_bank] != gated.bank_tag[write_bank]));
  assign broken_drain_slots = checking & (
      (drain_slots_differ != '0)
    | (drain_active && released.bank_tag[drain_bank] != gated.bank_tag[drain_bank]));

endmodule
