// Reset synchronizer: active-low port in, synchronous active-high reset out
module gadwall_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic synced_n;

  // Both edges of the port reset are synchronized, so the clock must run
  // while the port is low.
  gadwall_sync_cell sync (
    .clk(clk),
    .d  (reset_n),
    .q  (synced_n)
  );

  // Scan mode bypass
  assign reset = scan_mode ? ~reset_n : ~synced_n;

endmodule
