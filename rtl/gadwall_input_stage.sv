// Port register and hit qualification of the core. Hits, eor and tag are
// registered at the port with no logic in front, and judged in the next cycle:
// a hit is accepted, dropped for an invalid layer, or counted as a framing
// error during the 20 cycles after an eor. After reset and whenever the enable
// rises, everything up to and including the first eor is discarded, and that
// eor starts the framing window.
module gadwall_input_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] hit_lane0,
  input  logic [15:0] hit_lane1,
  input  logic        hit_eor,
  input  logic [5:0]  hit_tag,
  input  logic        shadow_enable,
  input  logic        core_ready,
  input  logic [2:0]  shadow_threshold,
  output logic        hit_valid0,
  output logic        hit_valid1,
  output logic        accept0,
  output logic [2:0]  layer0,
  output logic [11:0] strip0,
  output logic        accept1,
  output logic [2:0]  layer1,
  output logic [11:0] strip1,
  output logic        eor_accepted,
  output logic [5:0]  region_tag,
  output logic [2:0]  region_threshold,
  output logic        region_open,
  output logic [1:0]  count_dropped,
  output logic [1:0]  count_framing
);

  localparam logic [4:0] FRAMING_CYCLES = 5'd20;

  logic [15:0] lane0;
  logic [15:0] lane1;
  logic eor;
  logic [5:0] tag;
  logic active;
  logic discard;
  logic [4:0] window;
  logic window_open;
  logic taking;
  logic judging;
  logic invalid0;
  logic invalid1;
  logic drop0;
  logic drop1;
  logic frame0;
  logic frame1;
  logic frame_eor;
  logic eor_take;
  logic eor_boundary;
  logic open_state;

  // Port register
  always_ff @(posedge clk) begin
    lane0 <= hit_lane0;
    lane1 <= hit_lane1;
    eor <= hit_eor;
    tag <= hit_tag;
  end

  assign hit_valid0 = lane0[15];
  assign hit_valid1 = lane1[15];
  assign layer0 = lane0[14:12];
  assign strip0 = lane0[11:0];
  assign layer1 = lane1[14:12];
  assign strip1 = lane1[11:0];

  // Qualification
  assign active = shadow_enable & core_ready;
  assign window_open = window != 5'd0;
  assign taking = active & ~discard & ~window_open;
  assign judging = active & ~discard & window_open;

  assign invalid0 = layer0[2] & layer0[1];
  assign invalid1 = layer1[2] & layer1[1];
  assign accept0 = taking & lane0[15] & ~invalid0;
  assign accept1 = taking & lane1[15] & ~invalid1;
  assign drop0 = taking & lane0[15] & invalid0;
  assign drop1 = taking & lane1[15] & invalid1;
  assign frame0 = judging & lane0[15];
  assign frame1 = judging & lane1[15];
  assign frame_eor = judging & eor;
  assign eor_take = taking & eor;
  assign eor_boundary = active & discard & eor;

  // Discard until a region boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      discard <= 1'b1;
    end else begin
      discard <= ~active | (discard & ~eor);
    end
  end

  // Framing window
  always_ff @(posedge clk) begin
    if (reset) begin
      window <= '0;
    end else if (eor_take || eor_boundary) begin
      window <= FRAMING_CYCLES;
    end else if (window_open) begin
      window <= window - 5'd1;
    end
  end

  // Region open from its first accepted hit until its eor has passed the
  // front end, so the shadow stays still while the row slices use it.
  always_ff @(posedge clk) begin
    if (reset) begin
      open_state <= 1'b0;
    end else begin
      open_state <= (open_state | accept0 | accept1) & ~eor_accepted;
    end
  end

  assign region_open = open_state | accept0 | accept1;

  // Region token, tag and threshold
  always_ff @(posedge clk) begin
    if (reset) begin
      eor_accepted <= 1'b0;
    end else begin
      eor_accepted <= eor_take;
    end
  end

  always_ff @(posedge clk) begin
    if (eor_take) begin
      region_tag <= tag;
      region_threshold <= shadow_threshold;
    end
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      count_dropped <= '0;
      count_framing <= '0;
    end else begin
      count_dropped <= 2'(drop0) + 2'(drop1);
      count_framing <= 2'(frame0) + 2'(frame1) + 2'(frame_eor);
    end
  end

endmodule
