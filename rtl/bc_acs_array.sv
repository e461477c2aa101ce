// Add-compare-select array
module bc_acs_array #(
  parameter int METRIC_WIDTH = 11
) (
  input  logic                       clk,
  input  logic                       psum_load,
  input  logic [511:0]               partial_sum,
  input  logic [127:0]               p3,
  input  logic                       step,
  input  logic                       load,
  input  logic [64*METRIC_WIDTH-1:0] load_metrics,
  output logic [64*METRIC_WIDTH-1:0] metrics,
  output logic [127:0]               decisions
);

  for (genvar state = 0; state < 64; state++) begin : g_state
    localparam int LABEL = state / 16;
    localparam int FIRST_PREDECESSOR = 4 * (state % 16);

    logic [31:0] penalties;

    // Gather P3 of this label for d = 0 to 3
    for (genvar d = 0; d < 4; d++) begin : g_penalty
      assign penalties[8*d +: 8] = p3[8*(4*d + LABEL) +: 8];
    end

    bc_acs_unit #(
      .METRIC_WIDTH(METRIC_WIDTH)
    ) u_unit (
      .clk                 (clk),
      .psum_load           (psum_load),
      .partial_sum         (partial_sum[8*state +: 8]),
      .penalties           (penalties),
      .step                (step),
      .load                (load),
      .load_metric         (load_metrics[METRIC_WIDTH*state +: METRIC_WIDTH]),
      .predecessor_metrics (metrics[METRIC_WIDTH*FIRST_PREDECESSOR +: 4*METRIC_WIDTH]),
      .metric              (metrics[METRIC_WIDTH*state +: METRIC_WIDTH]),
      .decision            (decisions[2*state +: 2])
    );
  end

endmodule
