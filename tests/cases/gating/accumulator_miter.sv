// Release and gated accumulator side by side. After the first reset both get the same set ports
// and clear, except a set port's bin and a lane's layer while no valid bit of theirs is set,
// which the gated lanes may hold stale.
module accumulator_miter (
  input  logic          clk,
  input  logic          reset_request,
  input  logic [15:0]   set_valid0 [2],
  input  logic [79:0]   set_bin0 [2],
  input  logic [2:0]    set_layer0 [2],
  input  logic [15:0]   set_valid1 [2],
  input  logic [79:0]   set_bin1 [2],
  input  logic [2:0]    set_layer1 [2],
  input  logic          clear_request [2],
  output logic          differ_row_masks
);

  logic reset;
  logic checking;
  logic [15:0] valid0;
  logic [79:0] bin0;
  logic [2:0] layer0;
  logic [15:0] valid1;
  logic [79:0] bin1;
  logic [2:0] layer1;
  logic clear;
  logic [3071:0] row_masks [2];

  reset_schedule #(.LENGTH(16)) schedule (
    .clk          (clk),
    .reset_request(reset_request),
    .reset        (reset),
    .checking     (checking)
  );

  // Ports of the gated copy: its own before the first reset ends, then the released copy's
  always_comb begin
    valid0 = checking ? set_valid0[0] : set_valid0[1];
    valid1 = checking ? set_valid1[0] : set_valid1[1];
    layer0 = (checking & (|set_valid0[0])) ? set_layer0[0] : set_layer0[1];
    layer1 = (checking & (|set_valid1[0])) ? set_layer1[0] : set_layer1[1];
    for (int row = 0; row < 16; row++) begin
      bin0[5*row +: 5] = (checking & set_valid0[0][row]) ? set_bin0[0][5*row +: 5] : set_bin0[1][5*row +: 5];
      bin1[5*row +: 5] = (checking & set_valid1[0][row]) ? set_bin1[0][5*row +: 5] : set_bin1[1][5*row +: 5];
    end
    clear = checking ? clear_request[0] : clear_request[1];
  end

  release_gadwall_accumulator #(.ROWS(16)) released (
    .clk(clk), .reset(reset), .test_enable(1'b0),
    .set_valid0(set_valid0[0]), .set_bin0(set_bin0[0]), .set_layer0(set_layer0[0]),
    .set_valid1(set_valid1[0]), .set_bin1(set_bin1[0]), .set_layer1(set_layer1[0]),
    .clear_request(clear_request[0]), .row_masks(row_masks[0])
  );

  gadwall_accumulator #(.ROWS(16)) gated (
    .clk(clk), .reset(reset), .test_enable(1'b0),
    .set_valid0(valid0), .set_bin0(bin0), .set_layer0(layer0),
    .set_valid1(valid1), .set_bin1(bin1), .set_layer1(layer1),
    .clear_request(clear), .row_masks(row_masks[1])
  );

  assign differ_row_masks = checking & (row_masks[0] != row_masks[1]);

endmodule
