// Unknown outputs after reset

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.111;
  localparam int RESET_EDGES = 4;
  localparam int BURST_PULSES = 24;
  localparam int RESPONSE_WORDS = 4;
  localparam int DRAIN_LIMIT = 600;
  localparam int SEND_LIMIT = 200;
  localparam int IDLE_CYCLES = 200;
  localparam logic [5:0] WELL = 6'd5;
  localparam logic [15:0] FIRST_INDEX = 16'd100;
  localparam logic [7:0] WIDTH = 8'h35;
  localparam logic [7:0] AMPLITUDE = 8'h72;
  localparam logic [11:0] IPD = 12'd40;
  localparam logic [11:0] WA_ADDRESS = 12'h037;
  localparam logic [11:0] IPD_ADDRESS = 12'h128;
  localparam logic [11:0] STATUS_ADDRESS = 12'h221;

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

  // Checker state
  bit          watching;
  int          cycle;
  int          samples;
  int          unknown_ready;
  int          unknown_valid;
  int          unknown_scan;
  int          unknown_data;
  int          first_ready;
  int          first_valid;
  int          first_scan;
  int          first_data;
  int          calls;
  int          responses;
  bit          stuck;
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] pulse_record(input int position, input logic [1:0] color);
    logic [63:0] record;
    record = 64'd0;
    record[61:56] = WELL;
    record[55] = (position == 0);
    record[54] = (position == BURST_PULSES - 1);
    record[52] = (position == 0);
    record[51:36] = FIRST_INDEX + 16'(position);
    record[35:34] = color;
    record[33:26] = WIDTH;
    record[25:18] = AMPLITUDE;
    record[17:6] = IPD;
    return record;
  endfunction

  function automatic logic [63:0] write_record(input logic [11:0] address, input logic [31:0] data);
    return {2'd1, address, 18'd0, data};
  endfunction

  function automatic logic [63:0] read_record(input logic [11:0] address);
    return {2'd2, address, 50'd0};
  endfunction

  // Sample the outputs before each rising edge and at each falling edge
  task automatic sample();
    if (!watching) begin
      return;
    end
    samples = samples + 1;
    if ($isunknown(rec_ready)) begin
      if (unknown_ready == 0) first_ready = cycle;
      unknown_ready = unknown_ready + 1;
    end
    if ($isunknown(call_valid)) begin
      if (unknown_valid == 0) first_valid = cycle;
      unknown_valid = unknown_valid + 1;
    end
    if ($isunknown(scan_out)) begin
      if (unknown_scan == 0) first_scan = cycle;
      unknown_scan = unknown_scan + 1;
    end
    if (call_valid === 1'b1 && $isunknown(call_data)) begin
      if (unknown_data == 0) first_data = cycle;
      unknown_data = unknown_data + 1;
    end
  endtask

  // Advance one cycle and count the words taken at its edge
  task automatic tick();
    logic taken;
    #(PERIOD_NS / 2.0 - 0.05);
    sample();
    taken = (call_valid === 1'b1) && (call_ready === 1'b1);
    if (taken && call_data[31:30] == 2'd0) calls = calls + 1;
    if (taken && call_data[31:30] != 2'd0) responses = responses + 1;
    #0.05;
    clk_core = 1'b1;
    cycle = cycle + 1;
    #(PERIOD_NS / 2.0);
    clk_core = 1'b0;
    sample();
  endtask

  // Offer one record until it is taken, stalling call_ready at random
  task automatic send(input logic [63:0] record);
    logic accepted;
    int waited;
    accepted = 1'b0;
    waited = 0;
    rec_valid = 1'b1;
    rec_data = record;
    while (!accepted && !stuck) begin
      call_ready = (random_word() % 4) != 0;
      accepted = (rec_ready === 1'b1);
      tick();
      waited = waited + 1;
      if (waited >= SEND_LIMIT) begin
        stuck = 1'b1;
        $display("reset_x: no record taken for %0d cycles at cycle %0d, sending stops", waited, cycle);
      end
    end
    rec_valid = 1'b0;
    rec_data = {random_word(), random_word()};
  endtask

  // Report one output
  task automatic report(input string name, input int count, input int first);
    if (count == 0) begin
      $display("PASS %s: known in all %0d samples after rst_n rose", name, samples);
    end else begin
      $display("FAIL %s: unknown in %0d of %0d samples, first in cycle %0d", name, count, samples, first);
    end
  endtask

  initial begin
    random_state = 32'h6d2b79f5;
    watching = 1'b0;
    cycle = 0;
    samples = 0;
    unknown_ready = 0;
    unknown_valid = 0;
    unknown_scan = 0;
    unknown_data = 0;
    calls = 0;
    responses = 0;
    stuck = 1'b0;

    // Hold reset for the minimum number of edges with random inputs
    clk_core = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    $display("reset_x: rst_n low for %0d rising edges, inputs random, registers and SRAM outputs unknown", RESET_EDGES);
    repeat (RESET_EDGES) begin
      rec_valid = random_word() % 2;
      rec_data = {random_word(), random_word()};
      call_ready = random_word() % 2;
      scan_in = random_word();
      tick();
    end

    // Judge the outputs from the first edge after reset on
    rst_n = 1'b1;
    rec_valid = 1'b0;
    watching = 1'b1;
    $display("reset_x: rst_n high at cycle %0d", cycle);

    // Write the two table entries that the burst reads
    send(write_record(WA_ADDRESS, 32'h0a141e28));
    send(write_record(IPD_ADDRESS, 32'h05060708));
    $display("reset_x: table entries written by cycle %0d", cycle);

    // Send one fresh burst, then read a table entry and the status
    for (int position = 0; position < BURST_PULSES; position++) begin
      send(pulse_record(position, 2'(random_word())));
    end
    $display("reset_x: burst of %0d pulses sent by cycle %0d", BURST_PULSES, cycle);
    send(read_record(WA_ADDRESS));
    send(read_record(STATUS_ADDRESS));

    // Drain the call stream, then idle
    for (int wait_cycle = 0; wait_cycle < DRAIN_LIMIT && calls + responses < BURST_PULSES + RESPONSE_WORDS; wait_cycle++) begin
      call_ready = (random_word() % 4) != 0;
      tick();
    end
    repeat (IDLE_CYCLES) begin
      tick();
    end
    $display("reset_x: %0d cycles, %0d calls and %0d response words received", cycle, calls, responses);

    report("rec_ready", unknown_ready, first_ready);
    report("call_valid", unknown_valid, first_valid);
    report("scan_out", unknown_scan, first_scan);
    report("call_data while call_valid", unknown_data, first_data);
    if (!stuck && calls == BURST_PULSES && responses == RESPONSE_WORDS) begin
      $display("PASS traffic: %0d of %0d calls and %0d of %0d response words", calls, BURST_PULSES, responses, RESPONSE_WORDS);
    end else begin
      $display("FAIL traffic: %0d of %0d calls and %0d of %0d response words", calls, BURST_PULSES, responses, RESPONSE_WORDS);
    end
    $finish;
  end

endmodule
