// Front of the core: the input stage and both lanes up to their set ports, compared where the
// accumulator and the row scanner read them. A set port's bin, and a lane's layer, count only
// while a valid bit of theirs is set.
module core_front_miter (
  input  logic        clk,
  input  logic        reset_request,
  input  logic [15:0] hit_lane0,
  input  logic [15:0] hit_lane1,
  input  logic        hit_eor,
  input  logic [5:0]  hit_tag,
  input  logic [83:0] shadow_base,
  input  logic [83:0] shadow_step,
  input  logic [2:0]  shadow_shift,
  input  logic [2:0]  shadow_threshold,
  input  logic        shadow_enable,
  input  logic        core_ready,
  output logic        differ_region_open,
  output logic        differ_count_region,
  output logic        differ_count_dropped,
  output logic        differ_token,
  output logic        differ_lane0,
  output logic        differ_lane1,
  output logic        differ_count_framing
);

  logic reset;
  logic checking;
  logic        cand_valid [2];
  logic [31:0] cand_data [2];
  logic        region_open [2];
  logic        count_region [2];
  logic        count_candidate [2];
  logic        count_overflow [2];
  logic [1:0]  count_dropped [2];
  logic [1:0]  count_framing [2];

  reset_schedule #(.LENGTH(16)) schedule (
    .clk          (clk),
    .reset_request(reset_request),
    .reset        (reset),
    .checking     (checking)
  );

  release_gadwall_core #(.ROWS(16)) released (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .hit_lane0(hit_lane0), .hit_lane1(hit_lane1), .hit_eor(hit_eor), .hit_tag(hit_tag),
    .cand_valid(cand_valid[0]), .cand_data(cand_data[0]),
    .shadow_base(shadow_base), .shadow_step(shadow_step), .shadow_shift(shadow_shift),
    .shadow_threshold(shadow_threshold), .shadow_enable(shadow_enable), .core_ready(core_ready),
    .region_open(region_open[0]), .count_region(count_region[0]), .count_candidate(count_candidate[0]),
    .count_overflow(count_overflow[0]), .count_dropped(count_dropped[0]), .count_framing(count_framing[0])
  );

  gadwall_core #(.ROWS(16)) gated (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .hit_lane0(hit_lane0), .hit_lane1(hit_lane1), .hit_eor(hit_eor), .hit_tag(hit_tag),
    .cand_valid(cand_valid[1]), .cand_data(cand_data[1]),
    .shadow_base(shadow_base), .shadow_step(shadow_step), .shadow_shift(shadow_shift),
    .shadow_threshold(shadow_threshold), .shadow_enable(shadow_enable), .core_ready(core_ready),
    .region_open(region_open[1]), .count_region(count_region[1]), .count_candidate(count_candidate[1]),
    .count_overflow(count_overflow[1]), .count_dropped(count_dropped[1]), .count_framing(count_framing[1])
  );

  assign differ_region_open = checking & (region_open[0] != region_open[1]);
  assign differ_count_region = checking & (count_region[0] != count_region[1]);
  assign differ_count_dropped = checking & (count_dropped[0] != count_dropped[1]);
  assign differ_count_framing = checking & (count_framing[0] != count_framing[1]);

  // Region token, with the tag and threshold that the scanner takes with it
  assign differ_token = checking & ((released.eor_set != gated.eor_set)
                                    | (released.eor_set & ({released.region_tag, released.region_threshold}
                                                           != {gated.region_tag, gated.region_threshold})));

  // Set ports
  always_comb begin
    differ_lane0 = (released.set_valid0 != gated.set_valid0)
                 | ((|released.set_valid0) & (released.set_layer0 != gated.set_layer0));
    differ_lane1 = (released.set_valid1 != gated.set_valid1)
                 | ((|released.set_valid1) & (released.set_layer1 != gated.set_layer1));
    for (int row = 0; row < 16; row++) begin
      differ_lane0 = differ_lane0 | (released.set_valid0[row] & (released.set_bin0[5*row +: 5] != gated.set_bin0[5*row +: 5]));
      differ_lane1 = differ_lane1 | (released.set_valid1[row] & (released.set_bin1[5*row +: 5] != gated.set_bin1[5*row +: 5]));
    end
    differ_lane0 = checking & differ_lane0;
    differ_lane1 = checking & differ_lane1;
  end

endmodule
