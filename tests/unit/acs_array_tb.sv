// Add-compare-select array unit bench
`timescale 1ns / 1ps

module acs_array_tb;

  parameter int METRIC_WIDTH = 12;

  localparam int MASK = (1 << METRIC_WIDTH) - 1;

  logic                       clk = 1'b0;
  logic                       rst_q = 1'b0;
  logic                       psum_load = 1'b0;
  logic [511:0]               partial_sum = '0;
  logic                       p3_write = 1'b0;
  logic [1:0]                 p3_word = '0;
  logic [31:0]                p3_data = '0;
  logic [127:0]               p3;
  logic                       step = 1'b0;
  logic                       load = 1'b0;
  logic [64*METRIC_WIDTH-1:0] load_metrics = '0;
  logic [64*METRIC_WIDTH-1:0] metrics;
  logic [127:0]               decisions;
  logic [15:0]                p3_word_write;

  logic [127:0] model_p3 = '0;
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
  int     p3_writes = 0;
  int     p3_step_writes = 0;
  int     resets = 0;

  bc_acs_array #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) dut (
    .clk           (clk),
    .rst_q         (rst_q),
    .psum_load     ({4{psum_load}}),
    .partial_sum   (partial_sum),
    .p3_word_write (p3_word_write),
    .p3_data       (p3_data),
    .p3            (p3),
    .step          ({4{step}}),
    .load          ({4{load}}),
    .load_metrics  (load_metrics),
    .metrics       (metrics),
    .decisions     (decisions)
  );

  // Drive every bank's word write from the one write port of the stimulus
  assign p3_word_write = {4{p3_write ? 4'(1 << p3_word) : 4'd0}};

  always #5 clk = ~clk;

  // Apply the precedence rule to two modulo metrics
  function automatic bit precedes(int x, int y);
    return (((x - y) & MASK) >> (METRIC_WIDTH - 1)) != 0;
  endfunction

  function automatic int penalty(int d, int label);
    return int'(model_p3[8*(4*d + label) +: 8]);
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

    // Write P3 behind the step, reset first
    if (!rst_q) begin
      model_p3 = '0;
      resets++;
    end else if (p3_write) begin
      model_p3[32*p3_word +: 32] = p3_data;
      p3_writes++;
      if (step) begin
        p3_step_writes++;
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

  // Compare the P3 readback with the reference
  task automatic check_readback(string phase);
    checks++;
    if (p3 !== model_p3) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR: %s: P3 reads %h, expected %h", phase, p3, model_p3);
      end
    end
  endtask

  // Compare the array with the reference
  task automatic check_outputs(string phase);
    check_readback(phase);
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

  // Clock once. The readback is also checked before the edge, where a pending write must not show.
  task automatic tick(string phase);
    @(negedge clk);
    check_readback(phase);
    @(posedge clk);
    update_model();
    #1;
    check_outputs(phase);
    step = 1'b0;
    load = 1'b0;
    psum_load = 1'b0;
    p3_write = 1'b0;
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

  // Write one P3 word with the same penalty for every label at the next edge
  task automatic set_penalty(int d, int value);
    p3_write = 1'b1;
    p3_word = 2'(d);
    p3_data = {4{8'(value)}};
  endtask

  task automatic set_penalties(int value_0, int value_1, int value_2, int value_3, string phase);
    int value [4];
    value = '{value_0, value_1, value_2, value_3};
    for (int d = 0; d < 4; d++) begin
      set_penalty(d, value[d]);
      tick(phase);
    end
  endtask

  task automatic expect_decisions(int d, string phase);
    for (int s = 0; s < 64; s++) begin
      checks++;
      if (int'(decisions[2*s +: 2]) != d) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR: %s: state %0d decision %0d, directed case expects %0d", phase, s,
                   decisions[2*s +: 2], d);
        end
      end
    end
  endtask

  task automatic scramble_inputs();
    partial_sum = {16{$urandom()}};
    p3_word = 2'($urandom());
    p3_data = $urandom();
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

  // Step from random data, with idle cycles, loads, P3 writes and resets in between
  task automatic random_traffic(int cycles, int largest_value, string phase);
    int choice;
    for (int d = 0; d < 4; d++) begin
      p3_write = 1'b1;
      p3_word = 2'(d);
      for (int k = 0; k < 4; k++) begin
        p3_data[8*k +: 8] = 8'($urandom_range(0, largest_value));
      end
      tick(phase);
    end
    for (int i = 0; i < cycles; i++) begin
      scramble_inputs();
      if (largest_value < 255) begin
        for (int k = 0; k < 64; k++) begin
          partial_sum[8*k +: 8] = 8'($urandom_range(0, largest_value));
        end
        for (int k = 0; k < 4; k++) begin
          p3_data[8*k +: 8] = 8'($urandom_range(0, largest_value));
        end
      end
      psum_load = 1'($urandom_range(0, 1));
      p3_write = $urandom_range(0, 99) < 30;
      rst_q = $urandom_range(0, 99) >= 2;
      choice = $urandom_range(0, 99);
      if (choice < 3) begin
        random_load(255, phase);
      end else begin
        step = choice < 70;
        tick(phase);
      end
    end
    rst_q = 1'b1;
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
    for (int d = 0; d < 4; d++) begin
      if (d == low_d) begin
        set_penalty(d, 0);
      end else if (d == high_d) begin
        set_penalty(d, 255);
      end else begin
        set_penalty(d, 128);
      end
      if (d < 3) begin
        tick(phase);
      end
    end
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

    // Start every register from a known value, P3 from reset
    @(negedge clk);
    step = 1'b1;
    @(posedge clk);
    #1;
    step = 1'b0;
    set_partial_sums(0);
    load_true("reset");
    step = 1'b1;
    tick("reset");
    rst_q = 1'b1;

    $display("phase: all candidates equal");
    for (int i = 0; i < 4; i++) begin
      step = 1'b1;
      tick("equal");
    end

    $display("phase: directed ties");
    set_partial_sums(10);
    set_penalties(5, 3, 3, 4, "ties");
    load_true("ties");
    step = 1'b1;
    tick("ties 1 and 2");
    set_penalties(9, 9, 7, 7, "ties");
    load_true("ties");
    step = 1'b1;
    tick("ties 2 and 3");
    set_penalties(9, 8, 8, 2, "ties");
    load_true("ties");
    step = 1'b1;
    tick("single 3");

    $display("phase: saturation");
    set_partial_sums(200);
    set_penalties(100, 56, 55, 255, "saturation");
    load_true("saturation");
    step = 1'b1;
    tick("saturation");

    $display("phase: P3 write in a step cycle");
    set_partial_sums(0);
    set_penalties(0, 9, 9, 9, "write in step");
    for (int s = 0; s < 64; s++) begin
      load_values[s] = 100;
    end
    load_true("write in step");
    step = 1'b1;
    set_penalty(0, 20);
    tick("write in step, old P3");
    expect_decisions(0, "write in step, old P3");
    step = 1'b1;
    tick("write in step, new P3");
    expect_decisions(1, "write in step, new P3");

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

    $display("phase: reset against a P3 write");
    set_penalties(1, 2, 3, 4, "reset");
    rst_q = 1'b0;
    set_penalty(2, 99);
    tick("reset");
    rst_q = 1'b1;
    tick("reset");
    if (p3 !== 128'd0) begin
      $display("ERROR: reset left P3 at %h", p3);
      errors++;
    end

    $display("phase: random traffic, small values");
    random_traffic(1500, 2, "small");

    $display("steps %0d, checks %0d, metric wraps %0d", steps, checks, wraps);
    $display("largest candidate spread %0d (%0d states at 1020), largest metric spread %0d",
             largest_candidate_spread, spread_1020_steps, largest_metric_spread);
    $display("survivors by d: %0d %0d %0d %0d", survivor_count[0], survivor_count[1],
             survivor_count[2], survivor_count[3]);
    $display("P3 writes %0d (%0d in step cycles), reset cycles %0d", p3_writes, p3_step_writes, resets);
    if (spread_1020_steps == 0 || wraps == 0) begin
      $display("ERROR: the stimulus missed the spread of 1020 or the wrap");
      errors++;
    end
    if (p3_step_writes == 0 || resets < 20) begin
      $display("ERROR: the stimulus missed P3 writes in step cycles or resets");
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
