// Minimum search unit bench
`timescale 1ns / 1ps

module min_search_tb;

  parameter int METRIC_WIDTH = 12;

  localparam int MASK = (1 << METRIC_WIDTH) - 1;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       start = 1'b0;
  logic [64*METRIC_WIDTH-1:0] metrics = '0;
  logic                       done;
  logic [5:0]                 best_state;

  int     expected_best [3];
  bit     expected_valid [3];
  longint true_value [64];
  int     errors = 0;
  int     searches = 0;
  int     tied_searches = 0;
  int     wrapped_searches = 0;

  bc_min_search #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      ({4{start}}),
    .metrics    (metrics),
    .done       (done),
    .best_state (best_state)
  );

  always #5 clk = ~clk;

  function automatic bit precedes(int x, int y);
    return (((x - y) & MASK) >> (METRIC_WIDTH - 1)) != 0;
  endfunction

  // Find the state that no other precedes, lowest index on ties
  function automatic int reference_best();
    int value;
    bit minimal;
    for (int s = 0; s < 64; s++) begin
      value = int'(metrics[METRIC_WIDTH*s +: METRIC_WIDTH]);
      minimal = 1'b1;
      for (int t = 0; t < 64; t++) begin
        if (precedes(int'(metrics[METRIC_WIDTH*t +: METRIC_WIDTH]), value)) begin
          minimal = 1'b0;
        end
      end
      if (minimal) begin
        return s;
      end
    end
    return -1;
  endfunction

  // Drive metrics of one well: a base and offsets up to the spread
  task automatic drive_metrics(int spread, int choices);
    longint base;
    longint lowest;
    int     best_count;
    int     true_best;
    base = longint'($urandom_range(0, MASK));
    for (int s = 0; s < 64; s++) begin
      if (choices > 0) begin
        true_value[s] = base + longint'($urandom_range(0, choices - 1)) * (spread / (choices > 1 ? choices - 1 : 1));
      end else begin
        true_value[s] = base + longint'($urandom_range(0, spread));
      end
      metrics[METRIC_WIDTH*s +: METRIC_WIDTH] = METRIC_WIDTH'(true_value[s] & MASK);
    end
    lowest = true_value[0];
    true_best = 0;
    best_count = 0;
    for (int s = 1; s < 64; s++) begin
      if (true_value[s] < lowest) begin
        lowest = true_value[s];
        true_best = s;
      end
    end
    for (int s = 0; s < 64; s++) begin
      if (true_value[s] == lowest) begin
        best_count++;
      end
      if ((true_value[s] >> METRIC_WIDTH) != (base >> METRIC_WIDTH)) begin
        wrapped_searches++;
        break;
      end
    end
    if (best_count > 1) begin
      tied_searches++;
    end
    if (reference_best() != true_best) begin
      $display("ERROR: reference rule gives state %0d, true minimum is state %0d", reference_best(), true_best);
      errors++;
    end
  endtask

  // Clock once and check done and best_state, which follow start by three edges
  task automatic tick();
    @(posedge clk);
    for (int k = 2; k > 0; k--) begin
      expected_valid[k] = expected_valid[k-1];
      expected_best[k] = expected_best[k-1];
    end
    expected_valid[0] = rst_n && start;
    expected_best[0] = start ? reference_best() : -1;
    if (!rst_n) begin
      for (int k = 1; k < 3; k++) begin
        expected_valid[k] = 1'b0;
      end
    end
    if (start && rst_n) begin
      searches++;
    end
    #1;
    if (done !== expected_valid[2]) begin
      errors++;
      $display("ERROR: done %b, expected %b at %0t", done, expected_valid[2], $time);
    end else if (done && int'(best_state) != expected_best[2]) begin
      errors++;
      $display("ERROR: best_state %0d, expected %0d at %0t", best_state, expected_best[2], $time);
    end
  endtask

  // Present a new set of metrics every cycle, starting in some of them
  task automatic run_searches(int cycles, int start_percent, int spread, int choices);
    for (int i = 0; i < cycles; i++) begin
      drive_metrics(spread, choices);
      start = $urandom_range(0, 99) < start_percent;
      tick();
    end
    start = 1'b0;
  endtask

  initial begin
    $display("min_search_tb: METRIC_WIDTH=%0d", METRIC_WIDTH);
    for (int k = 0; k < 3; k++) begin
      expected_valid[k] = 1'b0;
      expected_best[k] = -1;
    end

    $display("phase: reset");
    rst_n = 1'b0;
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    tick();

    $display("phase: single searches");
    for (int i = 0; i < 50; i++) begin
      drive_metrics(765, 0);
      start = 1'b1;
      tick();
      start = 1'b0;
      for (int k = 0; k < 4; k++) begin
        drive_metrics(765, 0);
        tick();
      end
    end

    $display("phase: back-to-back starts");
    run_searches(400, 100, 765, 0);

    $display("phase: ties among few values");
    run_searches(400, 70, 765, 2);
    run_searches(400, 70, 765, 4);
    run_searches(200, 70, 0, 1);

    $display("phase: reset with searches in flight");
    for (int i = 0; i < 20; i++) begin
      run_searches(3, 100, 765, 0);
      rst_n = 1'b0;
      drive_metrics(765, 0);
      start = 1'b1;
      tick();
      rst_n = 1'b1;
      start = 1'b0;
      run_searches(1, 100, 765, 0);
      run_searches(4, 0, 765, 0);
    end

    $display("phase: random traffic");
    run_searches(2000, 40, 765, 0);
    run_searches(8, 0, 765, 0);

    $display("searches %0d, with ties %0d, across the wrap %0d", searches, tied_searches, wrapped_searches);
    if (tied_searches == 0 || wrapped_searches == 0) begin
      $display("ERROR: the stimulus missed ties or the wrap");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS min_search_tb METRIC_WIDTH=%0d", METRIC_WIDTH);
    end else begin
      $display("FAIL min_search_tb METRIC_WIDTH=%0d: %0d errors", METRIC_WIDTH, errors);
    end
    $finish;
  end

endmodule
