// Branch metric label sums
module bc_branch_metric (
  input  logic         clk,
  input  logic         label_load,
  input  logic [31:0]  wa_costs,
  input  logic [31:0]  ipd_costs,
  input  logic         match1,
  input  logic         match2,
  input  logic [255:0] p1,
  input  logic [255:0] p2,
  output logic [511:0] partial_sum
);

  logic [3:0][8:0] emission_sum;
  logic [3:0][7:0] emission_next;
  logic [3:0][7:0] emission;
  logic            match1_reg;
  logic            match2_reg;

  // Add the two emission costs of each label
  for (genvar label = 0; label < 4; label++) begin : g_label
    assign emission_sum[label] = {1'b0, wa_costs[8*label +: 8]} + {1'b0, ipd_costs[8*label +: 8]};
    assign emission_next[label] = emission_sum[label][8] ? 8'hff : emission_sum[label][7:0];
  end

  // Register the label sums and match bits
  always_ff @(posedge clk) begin
    if (label_load) begin
      emission <= emission_next;
      match1_reg <= match1;
      match2_reg <= match2;
    end
  end

  for (genvar state = 0; state < 64; state++) begin : g_state
    localparam int LABEL_0 = state / 16;
    localparam int LABEL_1 = (state / 4) % 4;
    localparam int LABEL_2 = state % 4;
    localparam bit BASE_1 = (LABEL_1 == 0) || (LABEL_1 == 3);
    localparam bit BASE_2 = (LABEL_2 == 0) || (LABEL_2 == 3);

    logic       m1;
    logic       m2;
    logic [7:0] penalty_1;
    logic [7:0] penalty_2;
    logic [9:0] sum;

    // Select the penalties by match bit
    assign m1 = match1_reg & BASE_1;
    assign m2 = match2_reg & BASE_2;
    assign penalty_1 = m1 ? p1[8*(16 + 4*LABEL_1 + LABEL_0) +: 8] : p1[8*(4*LABEL_1 + LABEL_0) +: 8];
    assign penalty_2 = m2 ? p2[8*(16 + 4*LABEL_2 + LABEL_0) +: 8] : p2[8*(4*LABEL_2 + LABEL_0) +: 8];

    // Add and saturate
    assign sum = {2'b00, emission[LABEL_0]} + {2'b00, penalty_1} + {2'b00, penalty_2};
    assign partial_sum[8*state +: 8] = (sum[9:8] != 2'b00) ? 8'hff : sum[7:0];
  end

endmodule
