// Add-compare-select unit
module bc_acs_unit #(
  parameter int METRIC_WIDTH = 12
) (
  input  logic                      clk,
  input  logic                      psum_load,
  input  logic [7:0]                partial_sum,
  input  logic [31:0]               penalties,
  input  logic                      step,
  input  logic                      load,
  input  logic [METRIC_WIDTH-1:0]   load_metric,
  input  logic [4*METRIC_WIDTH-1:0] predecessor_metrics,
  output logic [METRIC_WIDTH-1:0]   metric,
  output logic [1:0]                decision
);

  logic [7:0]                   partial_sum_reg;
  logic [3:0][8:0]              branch_sum;
  logic [3:0][7:0]              branch_metric;
  logic [3:0][METRIC_WIDTH-1:0] predecessor;
  logic [3:0][METRIC_WIDTH-1:0] candidate;
  logic                         precedes_10;
  logic                         precedes_20;
  logic                         precedes_30;
  logic                         precedes_21;
  logic                         precedes_31;
  logic                         precedes_32;
  logic [3:0]                   select;
  logic [METRIC_WIDTH-1:0]      held_metric;
  logic [METRIC_WIDTH-1:0]      next_metric;

  function automatic logic [METRIC_WIDTH-1:0] majority(
    input logic [METRIC_WIDTH-1:0] x,
    input logic [METRIC_WIDTH-1:0] y,
    input logic [METRIC_WIDTH-1:0] z
  );
    return (x & y) | (x & z) | (y & z);
  endfunction

  // Test bit W-1 of c(a) - c(b) = m(a) + b(a) + ~m(b) + ~b(b) + 2.
  // The four terms are reduced in carry-save form, so the compare does not wait for the candidate adders.
  function automatic logic candidate_precedes(
    input logic [METRIC_WIDTH-1:0] metric_a,
    input logic [7:0]              branch_a,
    input logic [METRIC_WIDTH-1:0] metric_b,
    input logic [7:0]              branch_b
  );
    logic [METRIC_WIDTH-1:0] term_a;
    logic [METRIC_WIDTH-1:0] term_b;
    logic [METRIC_WIDTH-1:0] term_c;
    logic [METRIC_WIDTH-1:0] term_d;
    logic [METRIC_WIDTH-1:0] sum_first;
    logic [METRIC_WIDTH-1:0] carry_first;
    logic [METRIC_WIDTH-1:0] sum_second;
    logic [METRIC_WIDTH-1:0] carry_second;
    logic [METRIC_WIDTH-1:0] total;
    term_a = metric_a;
    term_b = ~metric_b;
    term_c = METRIC_WIDTH'(branch_a);
    term_d = ~METRIC_WIDTH'(branch_b);
    sum_first = term_a ^ term_b ^ term_c;
    carry_first = (majority(term_a, term_b, term_c) << 1) | METRIC_WIDTH'(1);
    sum_second = sum_first ^ carry_first ^ term_d;
    carry_second = (majority(sum_first, carry_first, term_d) << 1) | METRIC_WIDTH'(1);
    total = sum_second + carry_second;
    return total[METRIC_WIDTH-1];
  endfunction

  // Register the partial sum
  always_ff @(posedge clk) begin
    if (psum_load) begin
      partial_sum_reg <= partial_sum;
    end
  end

  assign predecessor = predecessor_metrics;

  for (genvar d = 0; d < 4; d++) begin : g_candidate
    // Add the penalty of the pulse three back
    assign branch_sum[d] = {1'b0, partial_sum_reg} + {1'b0, penalties[8*d +: 8]};
    assign branch_metric[d] = branch_sum[d][8] ? 8'hff : branch_sum[d][7:0];

    // Form the candidate
    assign candidate[d] = predecessor[d] + METRIC_WIDTH'(branch_metric[d]);
  end

  // Compare every pair modulo 2^W
  assign precedes_10 = candidate_precedes(predecessor[1], branch_metric[1], predecessor[0], branch_metric[0]);
  assign precedes_20 = candidate_precedes(predecessor[2], branch_metric[2], predecessor[0], branch_metric[0]);
  assign precedes_30 = candidate_precedes(predecessor[3], branch_metric[3], predecessor[0], branch_metric[0]);
  assign precedes_21 = candidate_precedes(predecessor[2], branch_metric[2], predecessor[1], branch_metric[1]);
  assign precedes_31 = candidate_precedes(predecessor[3], branch_metric[3], predecessor[1], branch_metric[1]);
  assign precedes_32 = candidate_precedes(predecessor[3], branch_metric[3], predecessor[2], branch_metric[2]);

  // Pick the survivor, lowest d on ties
  assign select[0] = !precedes_10 & !precedes_20 & !precedes_30;
  assign select[1] = precedes_10 & !precedes_21 & !precedes_31;
  assign select[2] = precedes_20 & precedes_21 & !precedes_32;
  assign select[3] = precedes_30 & precedes_31 & precedes_32;

  // Fold the step into the survivor mux, so that the load and hold selection stays off the loop
  assign held_metric = load ? load_metric : metric;
  assign next_metric = ({METRIC_WIDTH{step & select[0]}} & candidate[0])
                     | ({METRIC_WIDTH{step & select[1]}} & candidate[1])
                     | ({METRIC_WIDTH{step & select[2]}} & candidate[2])
                     | ({METRIC_WIDTH{step & select[3]}} & candidate[3])
                     | ({METRIC_WIDTH{!step}} & held_metric);

  always_ff @(posedge clk) begin
    metric <= next_metric;
  end

  // Record the decision
  always_ff @(posedge clk) begin
    if (step) begin
      decision <= {select[2] | select[3], select[1] | select[3]};
    end
  end

endmodule
