// Scan shift through every chain of the routed netlist
`timescale 1ns / 1ps

module gadwall_scan_tb;

  localparam int CHAINS = 8;
  localparam int CONFIG_CHAIN = 7;
  localparam int LEAD_ZEROS = 8;
  localparam int PATTERN_HEAD = 32;
  localparam real PERIOD = 10.0;

  // Chain table, one length and inversion count a chain
  int length [CHAINS];
  int inversions [CHAINS];
  int gated [CHAINS];

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  int passed = 0;
  int failed = 0;

  gadwall_htf dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (1'b1),
    .hit_lane0    (16'h0000),
    .hit_lane1    (16'h0000),
    .hit_eor      (1'b0),
    .hit_tag      (6'h00),
    .cand_valid   (),
    .cand_data    (),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr (8'h00),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_wdata  (32'h0),
    .s_axi_wstrb  (4'h0),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_bresp  (),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr (8'h00),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks at the shift rate, a quarter period apart
  initial forever #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  task automatic falling_edge(int chain);
    if (chain == CONFIG_CHAIN) @(negedge cfg_clk);
    else @(negedge clk);
  endtask

  // One chain: a walking one after a few zeros, then a pseudo-random stream from a seed of
  // the chain's own, so that swapped or shorted chains differ. scan_in changes and scan_out is
  // strobed on the falling edge. The bit driven before rising edge k must come out at the
  // falling edge after rising edge k + length - 1, inverted once for each inversion on the way.
  // The walking one is timed by the first change between known values, whatever the parity.
  task automatic shift_chain(int chain);
    int total = 2 * length[chain] + 64;
    bit parity = inversions[chain] % 2;
    bit stream[];
    logic [31:0] lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    logic seen;
    logic previous = 1'bx;
    int one_seen_at = -1;
    int compared = 0;
    int mismatches = 0;

    stream = new[total];
    for (int k = 0; k < total; k++) begin
      if (k < PATTERN_HEAD) begin
        stream[k] = (k == LEAD_ZEROS);
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stream[k] = lfsr[0];
      end
    end

    for (int k = 0; k < total; k++) begin
      falling_edge(chain);
      seen = scan_out[chain];
      if (one_seen_at < 0 && k < PATTERN_HEAD + length[chain] && !$isunknown({previous, seen}) && seen != previous) begin
        one_seen_at = k;
      end
      previous = seen;
      if (k >= length[chain]) begin
        compared++;
        if (seen !== (stream[k - length[chain]] ^ parity)) begin
          mismatches++;
          if (mismatches <= 3) begin
            $display("chain %0d: shift %0d gave %b, expected %b", chain, k, seen, stream[k - length[chain]] ^ parity);
          end
        end
      end
      scan_in[chain] = stream[k];
    end

    if (mismatches == 0 && one_seen_at - LEAD_ZEROS == length[chain]) begin
      passed++;
      $display("PASS chain %0d: %0d flops (%0d behind clock gates), %0d inversions, walking one out after %0d shifts, %0d bits compared",
               chain, length[chain], gated[chain], inversions[chain], one_seen_at - LEAD_ZEROS, compared);
    end else begin
      failed++;
      $display("FAIL chain %0d: %0d flops (%0d behind clock gates), %0d inversions, walking one %s, %0d of %0d bits wrong",
               chain, length[chain], gated[chain], inversions[chain],
               one_seen_at < 0 ? "never came out" : $sformatf("out after %0d shifts", one_seen_at - LEAD_ZEROS),
               mismatches, compared);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) begin
        $display("FAIL chain %0d: no length or inversion count given", chain);
        $error("scan shift: chain table incomplete");
        $finish;
      end
      void'($value$plusargs($sformatf("gated%0d=%%d", chain), gated[chain]));
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift_chain(index);
      join_none
    end
    wait fork;

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $error("scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
