// Branch metric unit bench
`timescale 1ns / 1ps

module branch_metric_tb;

  logic         clk = 1'b0;
  logic         label_load = 1'b0;
  logic [31:0]  wa_costs = '0;
  logic [31:0]  ipd_costs = '0;
  logic         match1 = 1'b0;
  logic         match2 = 1'b0;
  logic [255:0] p1 = '0;
  logic [255:0] p2 = '0;
  logic [511:0] partial_sum;

  int model_emission [4];
  bit model_match1;
  bit model_match2;
  int errors = 0;
  int checks = 0;
  int saturated = 0;
  int match_seen [4];

  bc_branch_metric dut (
    .clk         (clk),
    .label_load  (label_load),
    .wa_costs    (wa_costs),
    .ipd_costs   (ipd_costs),
    .match1      (match1),
    .match2      (match2),
    .p1          (p1),
    .p2          (p2),
    .partial_sum (partial_sum)
  );

  always #5 clk = ~clk;

  // Compute one state's partial sum from the reference registers
  function automatic int expected_sum(int state);
    int label_0;
    int label_1;
    int label_2;
    int m1;
    int m2;
    int sum;
    label_0 = state / 16;
    label_1 = (state / 4) % 4;
    label_2 = state % 4;
    m1 = (model_match1 && (label_1 == 0 || label_1 == 3)) ? 1 : 0;
    m2 = (model_match2 && (label_2 == 0 || label_2 == 3)) ? 1 : 0;
    sum = model_emission[label_0] + int'(p1[8*(16*m1 + 4*label_1 + label_0) +: 8])
        + int'(p2[8*(16*m2 + 4*label_2 + label_0) +: 8]);
    return sum > 255 ? 255 : sum;
  endfunction

  task automatic check_outputs(string phase);
    int expected;
    for (int s = 0; s < 64; s++) begin
      expected = expected_sum(s);
      checks++;
      if (expected == 255) begin
        saturated++;
      end
      if (int'(partial_sum[8*s +: 8]) != expected) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR: %s: state %0d partial sum %0d, expected %0d", phase, s, partial_sum[8*s +: 8], expected);
        end
      end
    end
  endtask

  // Clock once, update the reference and check
  task automatic tick(string phase);
    int sum;
    @(posedge clk);
    if (label_load) begin
      for (int label = 0; label < 4; label++) begin
        sum = int'(wa_costs[8*label +: 8]) + int'(ipd_costs[8*label +: 8]);
        model_emission[label] = sum > 255 ? 255 : sum;
      end
      model_match1 = match1;
      model_match2 = match2;
      match_seen[{match1, match2}]++;
    end
    #1;
    check_outputs(phase);
    label_load = 1'b0;
  endtask

  task automatic randomize_inputs(int largest);
    for (int k = 0; k < 4; k++) begin
      wa_costs[8*k +: 8] = 8'($urandom_range(0, largest));
      ipd_costs[8*k +: 8] = 8'($urandom_range(0, largest));
    end
    for (int k = 0; k < 32; k++) begin
      p1[8*k +: 8] = 8'($urandom_range(0, largest));
      p2[8*k +: 8] = 8'($urandom_range(0, largest));
    end
    match1 = 1'($urandom_range(0, 1));
    match2 = 1'($urandom_range(0, 1));
  endtask

  initial begin
    $display("branch_metric_tb");
    for (int k = 0; k < 4; k++) begin
      match_seen[k] = 0;
    end

    $display("phase: distinct penalties for every match case");
    for (int k = 0; k < 32; k++) begin
      p1[8*k +: 8] = 8'(k);
      p2[8*k +: 8] = 8'(2 * k + 40);
    end
    wa_costs = 32'h04030201;
    ipd_costs = 32'h40302010;
    for (int m = 0; m < 4; m++) begin
      {match1, match2} = 2'(m);
      label_load = 1'b1;
      tick("match");
    end

    $display("phase: emission saturation");
    wa_costs = 32'hff80_ff01;
    ipd_costs = 32'h0180_fffe;
    p1 = '0;
    p2 = '0;
    label_load = 1'b1;
    tick("emission saturation");

    $display("phase: saturated emission plus penalties");
    p1 = {32{8'hff}};
    p2 = {32{8'h01}};
    tick("saturated sum");

    $display("phase: hold without label_load");
    randomize_inputs(255);
    label_load = 1'b1;
    tick("hold");
    for (int i = 0; i < 20; i++) begin
      randomize_inputs(255);
      tick("hold");
    end

    $display("phase: random, full range");
    for (int i = 0; i < 3000; i++) begin
      randomize_inputs(255);
      label_load = 1'($urandom_range(0, 3) != 0);
      tick("random");
    end

    $display("phase: random, near the saturation edge");
    for (int i = 0; i < 3000; i++) begin
      randomize_inputs(130);
      label_load = 1'b1;
      tick("edge");
    end

    $display("checks %0d, saturated %0d, label loads by match case %0d %0d %0d %0d", checks, saturated,
             match_seen[0], match_seen[1], match_seen[2], match_seen[3]);
    if (errors == 0) begin
      $display("PASS branch_metric_tb");
    end else begin
      $display("FAIL branch_metric_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
