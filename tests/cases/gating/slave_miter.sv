// Release and gated configuration slave side by side. The snapshot index has no reset and is
// read only while the snapshot request is high, so it is compared only then.
module slave_miter (
  input  logic        clk,
  input  logic        reset_request,
  input  logic        s_axi_awvalid,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bready,
  input  logic        s_axi_arvalid,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_rready,
  input  logic        commit_acknowledge,
  input  logic        core_ready,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_value,
  output logic        differ_write_address,
  output logic        differ_write_response,
  output logic        differ_read_address,
  output logic        differ_read_data,
  output logic        differ_commit,
  output logic        differ_hold,
  output logic        differ_snapshot
);

  logic reset;
  logic checking;
  logic [7:0] read_address;
  logic        awready [2];
  logic        wready [2];
  logic        bvalid [2];
  logic [1:0]  bresp [2];
  logic        arready [2];
  logic        rvalid [2];
  logic [31:0] rdata [2];
  logic [1:0]  rresp [2];
  logic        commit_request [2];
  logic [83:0] hold_base [2];
  logic [83:0] hold_step [2];
  logic [2:0]  hold_shift [2];
  logic [2:0]  hold_threshold [2];
  logic        hold_enable [2];
  logic        snapshot_request [2];
  logic [2:0]  snapshot_index [2];

  // Reads of ID (word 14), which release 1.0 answered with SLVERR, go to word 15 in both copies.
  // The roll-in proof compares them with release 1.3, where the register came in.
  assign read_address = s_axi_araddr[7:2] == 6'd14 ? {6'd15, s_axi_araddr[1:0]} : s_axi_araddr;

  reset_schedule #(.LENGTH(8)) schedule (
    .clk          (clk),
    .reset_request(reset_request),
    .reset        (reset),
    .checking     (checking)
  );

  release_gadwall_config_slave released (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(awready[0]), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(wready[0]), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(bvalid[0]), .s_axi_bready(s_axi_bready), .s_axi_bresp(bresp[0]),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(arready[0]), .s_axi_araddr(read_address),
    .s_axi_rvalid(rvalid[0]), .s_axi_rready(s_axi_rready), .s_axi_rdata(rdata[0]), .s_axi_rresp(rresp[0]),
    .commit_request(commit_request[0]), .commit_acknowledge(commit_acknowledge), .core_ready(core_ready),
    .hold_base(hold_base[0]), .hold_step(hold_step[0]), .hold_shift(hold_shift[0]),
    .hold_threshold(hold_threshold[0]), .hold_enable(hold_enable[0]),
    .snapshot_request(snapshot_request[0]), .snapshot_index(snapshot_index[0]),
    .snapshot_acknowledge(snapshot_acknowledge), .snapshot_value(snapshot_value)
  );

  gadwall_config_slave gated (
    .clk(clk), .reset(reset), .scan_en(1'b0),
    .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(awready[1]), .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(wready[1]), .s_axi_wdata(s_axi_wdata), .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(bvalid[1]), .s_axi_bready(s_axi_bready), .s_axi_bresp(bresp[1]),
    .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(arready[1]), .s_axi_araddr(read_address),
    .s_axi_rvalid(rvalid[1]), .s_axi_rready(s_axi_rready), .s_axi_rdata(rdata[1]), .s_axi_rresp(rresp[1]),
    .commit_request(commit_request[1]), .commit_acknowledge(commit_acknowledge), .core_ready(core_ready),
    .hold_base(hold_base[1]), .hold_step(hold_step[1]), .hold_shift(hold_shift[1]),
    .hold_threshold(hold_threshold[1]), .hold_enable(hold_enable[1]),
    .snapshot_request(snapshot_request[1]), .snapshot_index(snapshot_index[1]),
    .snapshot_acknowledge(snapshot_acknowledge), .snapshot_value(snapshot_value)
  );

  assign differ_write_address = checking & ({awready[0], wready[0]} != {awready[1], wready[1]});
  assign differ_write_response = checking & ({bvalid[0], bresp[0]} != {bvalid[1], bresp[1]});
  assign differ_read_address = checking & (arready[0] != arready[1]);
  assign differ_read_data = checking & ({rvalid[0], rdata[0], rresp[0]} != {rvalid[1], rdata[1], rresp[1]});
  assign differ_commit = checking & (commit_request[0] != commit_request[1]);
  assign differ_hold = checking & ({hold_base[0], hold_step[0], hold_shift[0], hold_threshold[0], hold_enable[0]}
                                                != {hold_base[1], hold_step[1], hold_shift[1], hold_threshold[1], hold_enable[1]});
  assign differ_snapshot = checking & ((snapshot_request[0] != snapshot_request[1])
                                       | (snapshot_request[0] & (snapshot_index[0] != snapshot_index[1])));

endmodule
