// Add-compare-select array
module bc_acs_array #(
  parameter int METRIC_WIDTH = 11
) (
  input  logic                       clk,
  input  logic                       rst_q,
  input  logic [3:0]                 psum_load,
  input  logic [511:0]               partial_sum,
  input  logic [15:0]                p3_word_write,
  input  logic [31:0]                p3_data,
  output logic [127:0]               p3,
  input  logic [3:0]                 step,
  input  logic [3:0]                 load,
  input  logic [64*METRIC_WIDTH-1:0] load_metrics,
  output logic [64*METRIC_WIDTH-1:0] metrics,
  output logic [127:0]               decisions
);

  // P3 is held in four equal banks. Bank c serves the 16 units whose state
  // modulo 16 lies in 4c to 4c+3. Those units share their predecessors, so
  // that placement can put each bank beside the quarter of the units that it
  // drives. With a single copy, the routed timing of run route_second showed
  // the block's worst setup path fanning out from P3 through about 260 ps of
  // buffers into the loop. Each bank is a module of its own, kept as such by
  // synthesis, so that the equal registers are not merged.
  localparam int P3_BANKS = 4;
  logic [127:0] label_penalty [P3_BANKS];

  for (genvar bank = 0; bank < P3_BANKS; bank++) begin : g_p3
    bc_penalty_bank u_bank (
      .clk           (clk),
      .rst_q         (rst_q),
      .word_write    (p3_word_write[4*bank +: 4]),
      .p3_data       (p3_data),
      .label_penalty (label_penalty[bank])
    );
  end

  // Read P3 back in word order from the first bank
  for (genvar d = 0; d < 4; d++) begin : g_word
    for (genvar label = 0; label < 4; label++) begin : g_byte
      assign p3[8*(4*d + label) +: 8] = label_penalty[0][32*label + 8*d +: 8];
    end
  end

  // Each quarter of the units takes its bank's penalties and its own copy of
  // the partial-sum load, step and load strobes
  for (genvar state = 0; state < 64; state++) begin : g_state
    localparam int LABEL = state / 16;
    localparam int FIRST_PREDECESSOR = 4 * (state % 16);
    localparam int BANK = (state % 16) / 4;

    bc_acs_unit #(
      .METRIC_WIDTH(METRIC_WIDTH)
    ) u_unit (
      .clk                 (clk),
      .psum_load           (psum_load[BANK]),
      .partial_sum         (partial_sum[8*state +: 8]),
      .penalties           (label_penalty[BANK][32*LABEL +: 32]),
      .step                (step[BANK]),
      .load                (load[BANK]),
      .load_metric         (load_metrics[METRIC_WIDTH*state +: METRIC_WIDTH]),
      .predecessor_metrics (metrics[METRIC_WIDTH*FIRST_PREDECESSOR +: 4*METRIC_WIDTH]),
      .metric              (metrics[METRIC_WIDTH*state +: METRIC_WIDTH]),
      .decision            (decisions[2*state +: 2])
    );
  end

endmodule
