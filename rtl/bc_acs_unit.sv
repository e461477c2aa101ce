// Add-compare-select unit
module bc_acs_unit #(
  parameter int METRIC_WIDTH = 11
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
  logic [3:0][7:0]              low_sum;
  logic [3:0]                   low_carry;
  logic                         precedes_10;
  logic                         precedes_20;
  logic                         precedes_30;
  logic                         precedes_21;
  logic                         precedes_31;
  logic                         precedes_32;
  logic [3:0]                   select;
  logic [1:0]                   survivor;
  logic [METRIC_WIDTH-1:0]      held_metric;

  // Test bit W-1 of c(a) - c(b). The upper bits are the metric difference corrected by the
  // low-byte carries and borrow, so the metric part is computed while the branch metrics settle.
  function automatic logic candidate_precedes(
    input logic [METRIC_WIDTH-9:0] upper_a,
    input logic [METRIC_WIDTH-9:0] upper_b,
    input logic                    carry_a,
    input logic                    carry_b,
    input logic [7:0]              low_a,
    input logic [7:0]              low_b
  );
    logic [8:0]              low_difference;
    logic [METRIC_WIDTH-9:0] difference;
    logic [METRIC_WIDTH-9:0] plus_one;
    logic [METRIC_WIDTH-9:0] minus_one;
    logic [METRIC_WIDTH-9:0] minus_two;
    logic                    result;
    low_difference = {1'b0, low_a} - {1'b0, low_b};
    difference = upper_a - upper_b;
    plus_one = difference + 1'b1;
    minus_one = difference - 1'b1;
    minus_two = difference - 2'd2;
    case ({carry_a, carry_b, low_difference[8]})
      3'b100:         result = plus_one[METRIC_WIDTH-9];
      3'b000, 3'b101, 3'b110: result = difference[METRIC_WIDTH-9];
      3'b001, 3'b010, 3'b111: result = minus_one[METRIC_WIDTH-9];
      default:        result = minus_two[METRIC_WIDTH-9];
    endcase
    return result;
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
    assign {low_carry[d], low_sum[d]} = {1'b0, predecessor[d][7:0]} + {1'b0, branch_metric[d]};
    assign candidate[d] = {predecessor[d][METRIC_WIDTH-1:8] + (METRIC_WIDTH-8)'(low_carry[d]), low_sum[d]};
  end

  // Compare every pair modulo 2^W
  assign precedes_10 = candidate_precedes(predecessor[1][METRIC_WIDTH-1:8], predecessor[0][METRIC_WIDTH-1:8], low_carry[1], low_carry[0], low_sum[1], low_sum[0]);
  assign precedes_20 = candidate_precedes(predecessor[2][METRIC_WIDTH-1:8], predecessor[0][METRIC_WIDTH-1:8], low_carry[2], low_carry[0], low_sum[2], low_sum[0]);
  assign precedes_30 = candidate_precedes(predecessor[3][METRIC_WIDTH-1:8], predecessor[0][METRIC_WIDTH-1:8], low_carry[3], low_carry[0], low_sum[3], low_sum[0]);
  assign precedes_21 = candidate_precedes(predecessor[2][METRIC_WIDTH-1:8], predecessor[1][METRIC_WIDTH-1:8], low_carry[2], low_carry[1], low_sum[2], low_sum[1]);
  assign precedes_31 = candidate_precedes(predecessor[3][METRIC_WIDTH-1:8], predecessor[1][METRIC_WIDTH-1:8], low_carry[3], low_carry[1], low_sum[3], low_sum[1]);
  assign precedes_32 = candidate_precedes(predecessor[3][METRIC_WIDTH-1:8], predecessor[2][METRIC_WIDTH-1:8], low_carry[3], low_carry[2], low_sum[3], low_sum[2]);

  // Pick the survivor, lowest d on ties
  assign select[0] = !precedes_10 & !precedes_20 & !precedes_30;
  assign select[1] = precedes_10 & !precedes_21 & !precedes_31;
  assign select[2] = precedes_20 & precedes_21 & !precedes_32;
  assign select[3] = precedes_30 & precedes_31 & precedes_32;
  assign survivor = {select[2] | select[3], select[1] | select[3]};

  // Keep the load and hold selection off the loop
  assign held_metric = load ? load_metric : metric;

  // Fold the step into the one-hot survivor mux
  always_ff @(posedge clk) begin
    metric <= ({METRIC_WIDTH{step & select[0]}} & candidate[0])
            | ({METRIC_WIDTH{step & select[1]}} & candidate[1])
            | ({METRIC_WIDTH{step & select[2]}} & candidate[2])
            | ({METRIC_WIDTH{step & select[3]}} & candidate[3])
            | ({METRIC_WIDTH{!step}} & held_metric);
  end

  // Record the decision
  always_ff @(posedge clk) begin
    if (step) begin
      decision <= survivor;
    end
  end

endmodule
