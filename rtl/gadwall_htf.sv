// Top of GADWALL-HTF, the Hough-transform muon track finder
module gadwall_htf #(
  parameter int ROWS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [15:0] hit_lane0,
  input  logic [15:0] hit_lane1,
  input  logic        hit_eor,
  input  logic [5:0]  hit_tag,
  output logic        cand_valid,
  output logic [31:0] cand_data,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_reset;
  logic cfg_reset;
  logic commit_request;
  logic commit_acknowledge;
  logic [83:0] hold_base;
  logic [83:0] hold_step;
  logic [2:0] hold_shift;
  logic [2:0] hold_threshold;
  logic hold_enable;
  logic [83:0] shadow_base;
  logic [83:0] shadow_step;
  logic [2:0] shadow_shift;
  logic [2:0] shadow_threshold;
  logic shadow_enable;
  logic core_ready;
  logic region_open;
  logic count_region;
  logic count_candidate;
  logic count_overflow;
  logic [1:0] count_dropped;
  logic [1:0] count_framing;
  logic snapshot_request;
  logic [2:0] snapshot_index;
  logic snapshot_acknowledge;
  logic [31:0] snapshot_value;
  logic unused_scan_in;

  // Resets
  gadwall_reset_sync core_reset_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .scan_mode(scan_mode),
    .reset    (core_reset)
  );

  gadwall_reset_sync cfg_reset_sync (
    .clk      (cfg_clk),
    .reset_n  (cfg_rst_n),
    .scan_mode(scan_mode),
    .reset    (cfg_reset)
  );

  // Configuration clock domain
  gadwall_config_slave config_slave (
    .clk                 (cfg_clk),
    .reset               (cfg_reset),
    .scan_en             (scan_en),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge),
    .core_ready          (core_ready),
    .hold_base           (hold_base),
    .hold_step           (hold_step),
    .hold_shift          (hold_shift),
    .hold_threshold      (hold_threshold),
    .hold_enable         (hold_enable),
    .snapshot_request    (snapshot_request),
    .snapshot_index      (snapshot_index),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_value      (snapshot_value)
  );

  // Core clock domain
  gadwall_core_control core_control (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .commit_request      (commit_request),
    .commit_acknowledge  (commit_acknowledge),
    .hold_base           (hold_base),
    .hold_step           (hold_step),
    .hold_shift          (hold_shift),
    .hold_threshold      (hold_threshold),
    .hold_enable         (hold_enable),
    .region_open         (region_open),
    .shadow_base         (shadow_base),
    .shadow_step         (shadow_step),
    .shadow_shift        (shadow_shift),
    .shadow_threshold    (shadow_threshold),
    .shadow_enable       (shadow_enable),
    .core_ready          (core_ready),
    .count_region        (count_region),
    .count_candidate     (count_candidate),
    .count_overflow      (count_overflow),
    .count_dropped       (count_dropped),
    .count_framing       (count_framing),
    .snapshot_request    (snapshot_request),
    .snapshot_index      (snapshot_index),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_value      (snapshot_value)
  );

  gadwall_core #(
    .ROWS(ROWS)
  ) core (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .hit_lane0       (hit_lane0),
    .hit_lane1       (hit_lane1),
    .hit_eor         (hit_eor),
    .hit_tag         (hit_tag),
    .cand_valid      (cand_valid),
    .cand_data       (cand_data),
    .shadow_base     (shadow_base),
    .shadow_step     (shadow_step),
    .shadow_shift    (shadow_shift),
    .shadow_threshold(shadow_threshold),
    .shadow_enable   (shadow_enable),
    .core_ready      (core_ready),
    .region_open     (region_open),
    .count_region    (count_region),
    .count_candidate (count_candidate),
    .count_overflow  (count_overflow),
    .count_dropped   (count_dropped),
    .count_framing   (count_framing)
  );

  // Scan chains are stitched in the layout, so the RTL leaves them open.
  assign scan_out = '0;
  assign unused_scan_in = ^scan_in;

endmodule
