// Four-state start-up: no control output unknown after both resets
`timescale 1ns / 1ps

module gadwall_x_tb;

  localparam real CLK_PERIOD = 10.0;
  localparam real CFG_CLK_PERIOD = 20.0;

  // Minimum reset lengths of the interface, in cycles of each clock
  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_CFG_CLK_CYCLES = 8;

  localparam int OUTPUTS = 9;
  localparam int REGIONS = 6;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [15:0] hit_lane0 = '0;
  logic [15:0] hit_lane1 = '0;
  logic hit_eor = 1'b0;
  logic [5:0] hit_tag = '0;
  wire cand_valid;
  wire [31:0] cand_data;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [7:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [7:0] scan_out;

  gadwall_htf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .hit_lane0    (hit_lane0),
    .hit_lane1    (hit_lane1),
    .hit_eor      (hit_eor),
    .hit_tag      (hit_tag),
    .cand_valid   (cand_valid),
    .cand_data    (cand_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // Clocks at the 2:1 ratio of both kits, with edges apart
  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(CLK_PERIOD / 4);
    forever #(CFG_CLK_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // Control outputs, each sampled on the falling edge of its own clock once its reset has ended
  string output_name [OUTPUTS] = '{"cand_valid", "cand_data", "scan_out[6:0]", "scan_out[7]", "s_axi_awready",
                                   "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit core_checked = 1'b0;
  bit config_checked = 1'b0;

  function automatic void sample(int index, logic [31:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_checked) begin
      sample(0, cand_valid);
      sample(1, cand_data);
      sample(2, scan_out[6:0]);
    end
  end

  always @(negedge cfg_clk) begin
    if (config_checked) begin
      sample(3, scan_out[7]);
      sample(4, s_axi_awready);
      sample(5, s_axi_wready);
      sample(6, s_axi_bvalid);
      sample(7, s_axi_arready);
      sample(8, s_axi_rvalid);
    end
  end

  // AXI4-Lite master
  // The response readies rise only once the valid is seen, as a master may choose. A response
  // flop that has lost its reset then keeps its unknown value instead of being flushed by ready.
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    do @(negedge cfg_clk); while (s_axi_awready !== 1'b1 && ++waited < 64);
    @(negedge cfg_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && ++waited < 64) @(negedge cfg_clk);
    s_axi_bready = 1'b1;
    @(negedge cfg_clk);
    s_axi_bready = 1'b0;
    if (waited >= 64) $display("note: write of 0x%02h got no handshake", address);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge cfg_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do @(negedge cfg_clk); while (s_axi_arready !== 1'b1 && ++waited < 64);
    @(negedge cfg_clk);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && ++waited < 64) @(negedge cfg_clk);
    data = s_axi_rdata;
    s_axi_rready = 1'b1;
    @(negedge cfg_clk);
    s_axi_rready = 1'b0;
    if (waited >= 64) $display("note: read of 0x%02h got no handshake", address);
  endtask

  // A region every 40 cycles: random hits in its first 20, hit_eor in cycle 19
  task automatic send_region(input logic [5:0] tag);
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clk);
      hit_lane0 = cycle < 20 ? {$urandom_range(1) == 1'b1, 3'($urandom_range(5)), 12'($urandom_range(24))} : '0;
      hit_lane1 = cycle < 20 ? {$urandom_range(1) == 1'b1, 3'($urandom_range(5)), 12'($urandom_range(24))} : '0;
      hit_eor = cycle == 19;
      hit_tag = cycle == 19 ? tag : '0;
    end
  endtask

  int candidates = 0;
  always @(negedge clk) if (core_checked && cand_valid === 1'b1) candidates++;

  initial begin
    logic [31:0] status;
    logic [31:0] regions;
    int failed;

    // Both resets from time zero, for exactly their minimum lengths
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CFG_CLK_CYCLES) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    @(negedge clk);
    core_checked = 1'b1;
    @(negedge cfg_clk);
    config_checked = 1'b1;

    // Idle, then a commit, regions and counter reads
    repeat (40) @(negedge clk);
    for (int layer = 0; layer < 6; layer++) axi_write(8'(4 * layer), 32'h0001_0000);
    axi_write(8'h18, 32'h0000_0300);
    axi_write(8'h1c, 32'h0000_0003);
    status = 32'h1;
    for (int poll = 0; poll < 16 && status[0] !== 1'b0; poll++) axi_read(8'h20, status);
    for (int region = 0; region < REGIONS; region++) send_region(6'(region + 1));
    repeat (60) @(negedge clk);
    axi_read(8'h24, regions);
    failed = 0;
    $display("traffic: STATUS 0x%08h after the commit, REGIONS %0d, %0d candidates seen", status, regions, candidates);

    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0 || unknown[index] > 0) begin
        failed++;
        $display("FAIL %s: %0d of %0d samples after reset unknown, the first at %0.1f ns", output_name[index],
                 unknown[index], samples[index], first_unknown[index]);
      end else begin
        $display("PASS %s: %0d samples after reset, none unknown", output_name[index], samples[index]);
      end
    end
    $display("four-state: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed > 0) $error("four-state: %0d control outputs unknown after reset", failed);
    $finish;
  end

endmodule
