// Add-compare-select array unit bench
`timescale 1ns / 1ps

module acs_array_tb;

  parameter int METRIC_WIDTH = 12;

  localparam int MASK = (1 << METRIC_WIDTH) - 1;

  logic                       clk = 1'b0;
  logic                       psum_load = 1'b0;
  logic [511:0]               partial_sum = '0;
  logic [127:0]               p3 = '0;
  logic                       step = 1'b0;
  logic                       load = 1'b0;
  logic [64*METRIC_WIDTH-1:0] load_metrics = '0;
  logic [64*METRIC_WIDTH-1:0] metrics;
  logic [127:0]               decisions;

  int     model_partial_sum [64];
  int     model_metric [64];
  int     model_decision [64];
  longint true_metric [64];
  longint load_values [64];
  int     errors = 0;
  int     checks = 0;
  int     steps = 0;
  int     wraps = 0;
  int     largest_candidate_spread = 0;
  int     largest_metric_spread = 0;
  int     spread_1020_steps = 0;
  int     survivor_count [4];

  bc_acs_array #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) dut (
    .clk          (clk),
    .psum_load    (psum_load),
    .partial_sum  (partial_sum),
    .p3           (p3),
    .step         (step),
    .load         (load),
    .load_metrics (load_metrics),
    .metrics      (metrics),
    .decisions    (decisions)
  );

  always #5 clk = ~clk;

  // Apply the precedence rule to two modulo metrics
  function automatic bit precedes(int x, int y);
    return (((x - y) & MASK) >> (METRIC_WIDTH - 1)) != 0;
  endfunction

  function automatic int penalty(int d, int label);
    return int'(p3[8*(4*d + label) +: 8]);
  endfunction

  // Advance the reference by one clock edge
  task automatic update_model();
    int     next_metric [64];
    longint next_true [64];
    int     next_decision [64];
    int     candidate [4];
    longint true_candidate [4];
    int     branch;
    int     winner;
    int     true_winner;
    longint lowest;
    longint highest;
    bit     minimal;

    for (int s = 0; s < 64; s++) begin
      next_metric[s] = model_metric[s];
      next_true[s] = true_metric[s];
      next_decision[s] = model_decision[s];
    end

    if (step) begin
      steps++;
      for (int s = 0; s < 64; s++) begin
        for (int d = 0; d < 4; d++) begin
          branch = model_partial_sum[s] + penalty(d, s / 16);
          if (branch > 255) begin
            branch = 255;
          end
          candidate[d] = (model_metric[4*(s % 16) + d] + branch) & MASK;
          true_candidate[d] = true_metric[4*(s % 16) + d] + branch;
        end

        winner = -1;
        for (int d = 0; d < 4; d++) begin
          minimal = 1'b1;
          for (int e = 0; e < 4; e++) begin
            if (e != d && precedes(candidate[e], candidate[d])) begin
              minimal = 1'b0;
            end
          end
          if (minimal && winner < 0) begin
            winner = d;
          end
        end

        true_winner = 0;
        lowest = true_candidate[0];
        highest = true_candidate[0];
        for (int d = 1; d < 4; d++) begin
          if (true_candidate[d] < lowest) begin
            lowest = true_candidate[d];
            true_winner = d;
          end
          if (true_candidate[d] > highest) begin
            highest = true_candidate[d];
          end
        end
        if (int'(highest - lowest) > largest_candidate_spread) begin
          largest_candidate_spread = int'(highest - lowest);
        end
        if (highest - lowest == 1020) begin
          spread_1020_steps++;
        end
        if (highest - lowest > 1020) begin
          $display("ERROR: stimulus spread %0d in state %0d exceeds 1020", highest - lowest, s);
          errors++;
        end
        if (winner != true_winner) begin
          $display("ERROR: reference rule gives d=%0d, true minimum is at d=%0d (state %0d)", winner, true_winner, s);
          errors++;
          winner = true_winner;
        end

        next_metric[s] = candidate[winner];
        next_true[s] = true_candidate[winner];
        next_decision[s] = winner;
        survivor_count[winner]++;
        if ((true_candidate[winner] >> METRIC_WIDTH) != (true_metric[s] >> METRIC_WIDTH)) begin
          wraps++;
        end
      end
    end else if (load) begin
      for (int s = 0; s < 64; s++) begin
        next_metric[s] = int'(load_metrics[METRIC_WIDTH*s +: METRIC_WIDTH]);
      end
    end

    if (psum_load) begin
      for (int s = 0; s < 64; s++) begin
        model_partial_sum[s] = int'(partial_sum[8*s +: 8]);
      end
    end

    for (int s = 0; s < 64; s++) begin
      model_metric[s] = next_metric[s];
      true_metric[s] = next_true[s];
      model_decision[s] = next_decision[s];
    end

    lowest = true_metric[0];
    highest = true_metric[0];
    for (int s = 1; s < 64; s++) begin
      if (true_metric[s] < lowest) begin
        lowest = true_metric[s];
      end
      if (true_metric[s] > highest) begin
        highest = true_metric[s];
      end
    end
    if (step && int'(highest - lowest) > largest_metric_spread) begin
      largest_metric_spread = int'(highest - lowest);
    end
  endtask

  // Compare the array with the reference
  task automatic check_outputs(string phase);
    for (int s = 0; s < 64; s++) begin
      checks++;
      if (int'(metrics[METRIC_WIDTH*s +: METRIC_WIDTH]) != model_metric[s]) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR: %s: state %0d metric %0d, expected %0d", phase, s,
                   metrics[METRIC_WIDTH*s +: METRIC_WIDTH], model_metric[s]);
        end
      end
      if (int'(decisions[2*s +: 2]) != model_decision[s]) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR: %s: state %0d decision %0d, expected %0d", phase, s,
                   decisions[2*s +: 2], model_decision[s]);
        end
      end
    end
  endtask

  task automatic tick(string phase);
    @(posedge clk);
    update_model();
    #1;
    check_outputs(phase);
    step = 1'b0;
    load = 1'b0;
    psum_load = 1'b0;
  endtask

  // Load the unwrapped values in load_values
  task automatic load_true(string phase);
    for (int s = 0; s < 64; s++) begin
      load_metrics[METRIC_WIDTH*s +: METRIC_WIDTH] = METRIC_WIDTH'(load_values[s] & MASK);
    end
    load = 1'b1;
    tick(phase);
    for (int s = 0; s < 64; s++) begin
      true_metric[s] = load_values[s];
    end
  endtask

  task automatic set_partial_sums(int value);
    for (int s = 0; s < 64; s++) begin
      partial_sum[8*s +: 8] = 8'(value);
    end
    psum_load = 1'b1;
  endtask

  task automatic set_penalty(int d, int value);
    for (int label = 0; label < 4; label++) begin
      p3[8*(4*d + label) +: 8] = 8'(value);
    end
  endtask

  task automatic scramble_inputs();
    partial_sum = {16{$urandom()}};
    p3 = {4{$urandom()}};
    load_metrics = {24{$urandom()}};
  endtask

  task automatic random_load(int spread, string phase);
    longint base;
    base = longint'($urandom_range(0, MASK));
    for (int s = 0; s < 64; s++) begin
      load_values[s] = base + longint'($urandom_range(0, spread));
    end
    load_true(phase);
  endtask

  // Step from random data, with idle cycles and loads in between
  task automatic random_traffic(int cycles, int largest_value, string phase);
    int choice;
    for (int i = 0; i < cycles; i++) begin
      scramble_inputs();
      if (largest_value < 255) begin
        for (int k = 0; k < 64; k++) begin
          partial_sum[8*k +: 8] = 8'($urandom_range(0, largest_value));
        end
        for (int k = 0; k < 16; k++) begin
          p3[8*k +: 8] = 8'($urandom_range(0, largest_value));
        end
      end
      psum_load = 1'($urandom_range(0, 1));
      choice = $urandom_range(0, 99);
      if (choice < 3) begin
        random_load(255, phase);
      end else begin
        step = choice < 70;
        tick(phase);
      end
    end
  endtask

  // Build a worst-case spread: one candidate at the base, another 1,020 above
  task automatic spread_case(int low_d, int high_d, string phase);
    longint base;
    base = longint'($urandom_range(0, MASK));
    for (int s = 0; s < 64; s++) begin
      load_values[s] = base + longint'($urandom_range(0, 765));
    end
    for (int g = 0; g < 16; g++) begin
      load_values[4*g + low_d] = base;
      load_values[4*g + high_d] = base + 765;
    end
    set_partial_sums(0);
    tick(phase);
    for (int d = 0; d < 4; d++) begin
      set_penalty(d, 128);
    end
    set_penalty(low_d, 0);
    set_penalty(high_d, 255);
    load_true(phase);
    step = 1'b1;
    tick(phase);
  endtask

  initial begin

    $display("acs_array_tb: METRIC_WIDTH=%0d", METRIC_WIDTH);
    for (int d = 0; d < 4; d++) begin
      survivor_count[d] = 0;
    end
    for (int s = 0; s < 64; s++) begin
      model_partial_sum[s] = 0;
      model_metric[s] = 0;
      model_decision[s] = 0;
      true_metric[s] = 0;
      load_values[s] = 0;
    end

    // Start every register from a known value
    @(negedge clk);
    step = 1'b1;
    @(posedge clk);
    #1;
    step = 1'b0;
    set_partial_sums(0);
    load_true("reset");
    step = 1'b1;
    tick("reset");

    $display("phase: all candidates equal");
    for (int i = 0; i < 4; i++) begin
      step = 1'b1;
      tick("equal");
    end

    $display("phase: directed ties");
    set_partial_sums(10);
    tick("ties");
    load_true("ties");
    set_penalty(0, 5);
    set_penalty(1, 3);
    set_penalty(2, 3);
    set_penalty(3, 4);
    step = 1'b1;
    tick("ties 1 and 2");
    load_true("ties");
    set_penalty(0, 9);
    set_penalty(1, 9);
    set_penalty(2, 7);
    set_penalty(3, 7);
    step = 1'b1;
    tick("ties 2 and 3");
    load_true("ties");
    set_penalty(0, 9);
    set_penalty(1, 8);
    set_penalty(2, 8);
    set_penalty(3, 2);
    step = 1'b1;
    tick("single 3");

    $display("phase: saturation");
    set_partial_sums(200);
    tick("saturation");
    load_true("saturation");
    set_penalty(0, 100);
    set_penalty(1, 56);
    set_penalty(2, 55);
    set_penalty(3, 255);
    step = 1'b1;
    tick("saturation");

    $display("phase: spread of 1020");
    for (int i = 0; i < 20; i++) begin
      for (int low_d = 0; low_d < 4; low_d++) begin
        for (int high_d = 0; high_d < 4; high_d++) begin
          if (low_d != high_d) begin
            spread_case(low_d, high_d, "spread");
          end
        end
      end
    end

    $display("phase: hold with scrambled inputs");
    random_load(255, "hold");
    set_partial_sums(77);
    step = 1'b1;
    tick("hold");
    for (int i = 0; i < 10; i++) begin
      scramble_inputs();
      tick("hold");
    end
    step = 1'b1;
    tick("hold");

    $display("phase: random traffic, full range");
    random_traffic(1500, 255, "random");

    $display("phase: random traffic, small values");
    random_traffic(1500, 2, "small");

    $display("steps %0d, checks %0d, metric wraps %0d", steps, checks, wraps);
    $display("largest candidate spread %0d (%0d states at 1020), largest metric spread %0d",
             largest_candidate_spread, spread_1020_steps, largest_metric_spread);
    $display("survivors by d: %0d %0d %0d %0d", survivor_count[0], survivor_count[1],
             survivor_count[2], survivor_count[3]);
    if (spread_1020_steps == 0 || wraps == 0) begin
      $display("ERROR: the stimulus missed the spread of 1020 or the wrap");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS acs_array_tb METRIC_WIDTH=%0d", METRIC_WIDTH);
    end else begin
      $display("FAIL acs_array_tb METRIC_WIDTH=%0d: %0d errors", METRIC_WIDTH, errors);
    end
    $finish;
  end

endmodule
