// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 10.0;
  localparam int CHAINS = 8;

  logic        clk_core;
  logic        rst_n;
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic        call_valid;
  logic        call_ready;
  logic [31:0] call_data;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  basecaller dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .call_valid (call_valid),
    .call_ready (call_ready),
    .call_data  (call_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int cycles;
  int seed;
  logic [31:0] pattern_state [CHAINS];
  logic [31:0] noise_state;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1300;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Seed one pattern per chain and one for the functional inputs
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_state[chain] = 32'h9e3779b9 ^ ((seed * CHAINS + chain + 1) * 32'h85ebca6b);
    end
    noise_state = 32'h2545f491 ^ (seed * 32'h27d4eb2d);
    $display("scan_shift_tb: shifting %0d cycles at %0.1f ns with scan_en high", cycles, PERIOD_NS);

    // Hold scan_en high and the clock low
    clk_core = 1'b0;
    scan_en = 1'b1;
    scan_in = 8'd0;
    rst_n = 1'b1;
    rec_valid = 1'b0;
    rec_data = 64'd0;
    call_ready = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // Drive the next pattern bits and random functional inputs
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern_state[chain] = xorshift(pattern_state[chain]);
        scan_in[chain] = pattern_state[chain][7];
      end
      noise_state = xorshift(noise_state);
      rst_n = noise_state[3];
      rec_valid = noise_state[5];
      call_ready = noise_state[9];
      rec_data = {noise_state, xorshift(noise_state ^ 32'h5bd1e995)};

      // Sample the outputs just before the rising edge
      #(PERIOD_NS / 2.0 - 0.1);
      $display("shift %0d %02h %02h", cycle, scan_in, scan_out);
      #0.1;
      clk_core = 1'b1;
      #(PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
    $display("scan_shift_tb: done");
    $finish;
  end

endmodule
