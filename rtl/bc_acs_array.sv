// Add-compare-select array
module bc_acs_array #(
  parameter int METRIC_WIDTH = 11
) (
  input  logic                       clk,
  input  logic                       rst_q,
  input  logic                       psum_load,
  input  logic [511:0]               partial_sum,
  input  logic                       p3_write,
  input  logic [1:0]                 p3_word,
  input  logic [31:0]                p3_data,
  output logic [127:0]               p3,
  input  logic                       step,
  input  logic                       load,
  input  logic [64*METRIC_WIDTH-1:0] load_metrics,
  output logic [64*METRIC_WIDTH-1:0] metrics,
  output logic [127:0]               decisions
);

  logic [127:0] label_penalty;

  // Group P3 by label, because the 16 units of a label read only its byte of each word
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      label_penalty <= '0;
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (p3_write && (p3_word == 2'(word))) begin
          for (int label = 0; label < 4; label++) begin
            label_penalty[32*label + 8*word +: 8] <= p3_data[8*label +: 8];
          end
        end
      end
    end
  end

  // Read P3 back in word order
  for (genvar d = 0; d < 4; d++) begin : g_word
    for (genvar label = 0; label < 4; label++) begin : g_byte
      assign p3[8*(4*d + label) +: 8] = label_penalty[32*label + 8*d +: 8];
    end
  end

  for (genvar state = 0; state < 64; state++) begin : g_state
    localparam int LABEL = state / 16;
    localparam int FIRST_PREDECESSOR = 4 * (state % 16);

    bc_acs_unit #(
      .METRIC_WIDTH(METRIC_WIDTH)
    ) u_unit (
      .clk                 (clk),
      .psum_load           (psum_load),
      .partial_sum         (partial_sum[8*state +: 8]),
      .penalties           (label_penalty[32*LABEL +: 32]),
      .step                (step),
      .load                (load),
      .load_metric         (load_metrics[METRIC_WIDTH*state +: METRIC_WIDTH]),
      .predecessor_metrics (metrics[METRIC_WIDTH*FIRST_PREDECESSOR +: 4*METRIC_WIDTH]),
      .metric              (metrics[METRIC_WIDTH*state +: METRIC_WIDTH]),
      .decision            (decisions[2*state +: 2])
    );
  end

endmodule
