// Minimum metric search
module bc_min_search #(
  parameter int METRIC_WIDTH = 11
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [3:0]                 start,
  input  logic [64*METRIC_WIDTH-1:0] metrics,
  output logic                       done,
  output logic [5:0]                 best_state
);

  logic [63:0][METRIC_WIDTH-1:0] metric;
  logic [15:0][METRIC_WIDTH-1:0] first_value_next;
  logic [15:0][1:0]              first_index_next;
  logic [15:0][METRIC_WIDTH-1:0] first_value;
  logic [15:0][1:0]              first_index;
  logic [3:0][METRIC_WIDTH-1:0]  second_value_next;
  logic [3:0][3:0]               second_index_next;
  logic [3:0][METRIC_WIDTH-1:0]  second_value;
  logic [3:0][3:0]               second_index;
  logic [1:0]                    final_choice;
  logic                          first_valid;
  logic                          second_valid;

  // Pick the value that no other precedes, lowest position on ties
  function automatic logic [1:0] lowest_of_four(input logic [3:0][METRIC_WIDTH-1:0] value);
    logic [METRIC_WIDTH-1:0] difference_10;
    logic [METRIC_WIDTH-1:0] difference_20;
    logic [METRIC_WIDTH-1:0] difference_30;
    logic [METRIC_WIDTH-1:0] difference_21;
    logic [METRIC_WIDTH-1:0] difference_31;
    logic [METRIC_WIDTH-1:0] difference_32;
    logic                    precedes_10;
    logic                    precedes_20;
    logic                    precedes_30;
    logic                    precedes_21;
    logic                    precedes_31;
    logic                    precedes_32;
    logic [1:0]              choice;
    difference_10 = value[1] - value[0];
    difference_20 = value[2] - value[0];
    difference_30 = value[3] - value[0];
    difference_21 = value[2] - value[1];
    difference_31 = value[3] - value[1];
    difference_32 = value[3] - value[2];
    precedes_10 = difference_10[METRIC_WIDTH-1];
    precedes_20 = difference_20[METRIC_WIDTH-1];
    precedes_30 = difference_30[METRIC_WIDTH-1];
    precedes_21 = difference_21[METRIC_WIDTH-1];
    precedes_31 = difference_31[METRIC_WIDTH-1];
    precedes_32 = difference_32[METRIC_WIDTH-1];
    choice[1] = (precedes_20 & precedes_21 & !precedes_32) | (precedes_30 & precedes_31 & precedes_32);
    choice[0] = (precedes_10 & !precedes_21 & !precedes_31) | (precedes_30 & precedes_31 & precedes_32);
    return choice;
  endfunction

  assign metric = metrics;

  // Reduce 64 metrics to 16
  for (genvar group = 0; group < 16; group++) begin : g_first
    logic [3:0][METRIC_WIDTH-1:0] value;

    assign value = metric[4*group +: 4];
    assign first_index_next[group] = lowest_of_four(value);
    assign first_value_next[group] = value[first_index_next[group]];
  end

  // Load groups 4c to 4c+3 on their own copy of the start
  for (genvar group = 0; group < 16; group++) begin : g_first_load
    always_ff @(posedge clk) begin
      if (start[group / 4]) begin
        first_value[group] <= first_value_next[group];
        first_index[group] <= first_index_next[group];
      end
    end
  end

  // Reduce 16 to 4
  for (genvar group = 0; group < 4; group++) begin : g_second
    logic [3:0][METRIC_WIDTH-1:0] value;
    logic [3:0][1:0]              index;
    logic [1:0]                   choice;

    assign value = first_value[4*group +: 4];
    assign index = first_index[4*group +: 4];
    assign choice = lowest_of_four(value);
    assign second_value_next[group] = value[choice];
    assign second_index_next[group] = {choice, index[choice]};
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_value <= second_value_next;
      second_index <= second_index_next;
    end
  end

  // Reduce 4 to the best state
  assign final_choice = lowest_of_four(second_value);

  always_ff @(posedge clk) begin
    if (second_valid) begin
      best_state <= {final_choice, second_index[final_choice]};
    end
  end

  // Track the searches in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      first_valid <= start[0];
      second_valid <= first_valid;
      done <= second_valid;
    end
  end

endmodule
