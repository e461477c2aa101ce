// Clock gate wrapper unit bench
`timescale 1ns / 1ps

module clock_gate_tb;

  logic       clk = 1'b0;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  logic [7:0] counter = '0;
  logic [7:0] captured = '0;
  int         gated_edges = 0;
  int         errors = 0;
  int         pulses = 0;
  int         blocked = 0;

  bc_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = ~clk;

  // Count on the free clock and capture on the gated one
  always @(posedge clk) begin
    counter <= counter + 8'd1;
  end

  always @(posedge gated_clk) begin
    captured <= counter;
    gated_edges++;
    if (!clk) begin
      errors++;
      $display("ERROR: gated clock rose while the clock was low at %0t", $time);
    end
  end

  always @(negedge gated_clk) begin
    if (clk) begin
      errors++;
      $display("ERROR: gated clock fell while the clock was high at %0t", $time);
    end
  end

  // Clock once with the given enables, moving them again inside the cycle
  task automatic cycle(bit next_enable, bit next_test_enable, bit disturb);
    int  edges_before;
    bit  expected;
    logic [7:0] counter_before;
    enable = next_enable;
    test_enable = next_test_enable;
    expected = next_enable | next_test_enable;
    edges_before = gated_edges;
    counter_before = counter;
    @(posedge clk);
    #1;
    if (disturb) begin
      enable = ~enable;
      test_enable = 1'b0;
      #2;
      enable = ~enable;
    end
    if ((gated_edges - edges_before) != (expected ? 1 : 0)) begin
      errors++;
      $display("ERROR: %0d gated edges with enable %b test_enable %b at %0t", gated_edges - edges_before,
               next_enable, next_test_enable, $time);
    end
    if (expected) begin
      pulses++;
      if (captured !== counter_before) begin
        errors++;
        $display("ERROR: gated flop captured %0d, expected the old value %0d at %0t", captured, counter_before, $time);
      end
    end else begin
      blocked++;
    end
    @(negedge clk);
    if (disturb) begin
      #1;
      enable = ~enable;
      #1;
      enable = ~enable;
    end
  endtask

  initial begin
    $display("clock_gate_tb");
    @(negedge clk);

    $display("phase: enable and test enable");
    cycle(1'b0, 1'b0, 1'b0);
    cycle(1'b1, 1'b0, 1'b0);
    cycle(1'b0, 1'b1, 1'b0);
    cycle(1'b1, 1'b1, 1'b0);
    cycle(1'b0, 1'b0, 1'b0);

    $display("phase: enables moving inside the cycle");
    for (int i = 0; i < 200; i++) begin
      cycle(1'($urandom_range(0, 1)), 1'($urandom_range(0, 3) == 0), 1'b1);
    end

    $display("phase: random enables");
    for (int i = 0; i < 2000; i++) begin
      cycle(1'($urandom_range(0, 1)), 1'($urandom_range(0, 7) == 0), 1'b0);
    end

    $display("gated pulses %0d, blocked cycles %0d", pulses, blocked);
    if (errors == 0) begin
      $display("PASS clock_gate_tb");
    end else begin
      $display("FAIL clock_gate_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
