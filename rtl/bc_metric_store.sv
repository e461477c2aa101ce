// Metric snapshot store
module bc_metric_store #(
  parameter int METRIC_WIDTH = 11
) (
  input  logic                       clk,
  input  logic                       l_snapshot_read,
  input  logic [5:0]                 l_well,
  input  logic                       a_snapshot_write,
  input  logic [5:0]                 a_well,
  input  logic [64*METRIC_WIDTH-1:0] metrics,
  input  logic                       p_snapshot,
  output logic [64*METRIC_WIDTH-1:0] load_metrics,
  output logic                       clock_enable
);

  logic [767:0] snapshot;
  logic [767:0] stored;
  logic         enable;
  logic [5:0]   address;

  // Pad the metrics to three banks, with the unused bits at zero
  assign snapshot = 768'(metrics);

  // Let a write take the port. Decode keeps a first pulse from reading in
  // the cycle of a snapshot write, so a read is never pushed back.
  assign enable = a_snapshot_write || l_snapshot_read;
  assign address = a_snapshot_write ? a_well : l_well;

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    bc_sram_64x256 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (a_snapshot_write),
      .address    (address),
      .write_data (snapshot[256*bank +: 256]),
      .read_data  (stored[256*bank +: 256])
    );
  end

  // Load the snapshot, or zero metrics for a fresh start
  assign load_metrics = p_snapshot ? stored[64*METRIC_WIDTH-1:0] : '0;

  assign clock_enable = enable;

endmodule
