// Base caller smoke test
module smoke_tb #(
  parameter int METRIC_WIDTH = 12
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BURSTS = 6;
  localparam int BURST_PULSES = 256;
  localparam int REPEATED = 32;
  localparam int NEW_PULSES = BURST_PULSES - REPEATED;
  localparam int CYCLE_LIMIT = 20000;
  localparam int MAX_LOST_CYCLES = 7;

  // Label that each width/amplitude entry makes cheapest
  localparam logic [7:0] LABELS = {2'd2, 2'd1, 2'd3, 2'd0};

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

  basecaller #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) dut (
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

  logic [7:0]  gate_enables;
  logic [63:0] records [$];
  logic [31:0] expected_calls [$];
  logic [31:0] expected_responses [$];
  logic [31:0] received_calls [$];
  logic [31:0] received_responses [$];
  int          first_cycles [$];
  int          cycle;
  int          passed;
  int          failed;
  bit          stall_calls;
  logic [31:0] stall_state;

  // Watch the clock gate enables
  assign gate_enables = {
    dut.u_ingress_gate.enable,
    dut.u_config_gate.enable,
    dut.u_branch_gate.enable,
    dut.u_acs_gate.enable,
    dut.u_search_gate.enable,
    dut.u_store_gate.enable,
    dut.u_traceback_gate.enable,
    dut.u_egress_gate.enable
  };

  // Drive the clock at 900 MHz
  initial begin
    clk_core = 1'b0;
    forever #0.5555 clk_core = !clk_core;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Build records
  function automatic logic [63:0] pulse(
    input int well,
    input int index,
    input int color,
    input int level,
    input bit first,
    input bit last,
    input bit overlap
  );
    logic [63:0] record;
    record = 64'd0;
    record[61:56] = 6'(well);
    record[55] = first;
    record[54] = last;
    record[53] = overlap;
    record[51:36] = 16'(index);
    record[35:34] = 2'(color);
    record[25:22] = 4'(level);
    return record;
  endfunction

  function automatic logic [63:0] write_record(input int address, input logic [31:0] data);
    return {2'd1, 12'(address), 18'd0, data};
  endfunction

  function automatic logic [63:0] read_record(input int address);
    return {2'd2, 12'(address), 50'd0};
  endfunction

  function automatic logic [31:0] call_word(input int well, input int index, input int level, input int color);
    logic [1:0] label;
    logic [1:0] count;
    label = label_of(level);
    count = (label == 2'd0) ? 2'd1 : ((label == 2'd3) ? 2'd2 : 2'd0);
    return {2'd0, 6'(well), 16'(index), label, count, (count != 2'd0) ? 2'(color) : 2'd0, (count == 2'd2) ? 2'(color) : 2'd0};
  endfunction

  function automatic logic [1:0] label_of(input int level);
    return LABELS[2*level +: 2];
  endfunction

  function automatic logic [31:0] costs_of(input int level);
    logic [31:0] costs;
    for (int label = 0; label < 4; label++) begin
      costs[8*label +: 8] = (2'(label) == label_of(level)) ? 8'd0 : 8'd60;
    end
    return costs;
  endfunction

  function automatic int level_of(input int index);
    return (index * 7 + index / 5) % 4;
  endfunction

  // Queue a read and its two response words
  task automatic read_back(input int address, input logic [31:0] value);
    records.push_back(read_record(address));
    expected_responses.push_back({2'd1, 12'(address), 2'd0, value[31:16]});
    expected_responses.push_back({2'd2, 12'(address), 2'd0, value[15:0]});
  endtask

  // Queue one burst and the calls it must give
  task automatic burst(input int well, input int first_index, input int pulses, input int overlap_position);
    int limit;
    limit = (overlap_position < 0) ? pulses : overlap_position;
    for (int position = 0; position < pulses; position++) begin
      int index;
      index = first_index + position;
      records.push_back(pulse(well, index, index % 4, level_of(index), position == 0, position == pulses - 1, position == overlap_position));
    end
    for (int position = limit - 1; position >= 0; position--) begin
      int index;
      index = first_index + position;
      expected_calls.push_back(call_word(well, index, level_of(index), index % 4));
    end
  endtask

  // Offer records whenever there are any
  always @(posedge clk_core) begin
    if (rec_valid && rec_ready) begin
      if (rec_data[63:62] == 2'd0 && rec_data[55]) begin
        first_cycles.push_back(cycle);
      end
      void'(records.pop_front());
    end
  end

  always @(negedge clk_core) begin
    rec_valid <= rst_n && (records.size() != 0);
    rec_data <= (records.size() != 0) ? records[0] : 64'd0;
  end

  // Take every word, with stalls when asked
  always @(posedge clk_core) begin
    if (call_valid && call_ready) begin
      if (call_data[31:30] == 2'd0) begin
        received_calls.push_back(call_data);
      end else begin
        received_responses.push_back(call_data);
      end
    end
  end

  always @(negedge clk_core) begin
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 17);
    stall_state = stall_state ^ (stall_state << 5);
    call_ready <= !stall_calls || (stall_state[1:0] != 2'd0);
  end

  task automatic check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Wait until every expected word is in, or the limit runs out
  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((records.size() != 0 || received_calls.size() < expected_calls.size() || received_responses.size() < expected_responses.size()) && (cycle - start < limit)) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
  endtask

  task automatic compare_words(input string name);
    bit same;
    same = (received_calls.size() == expected_calls.size()) && (received_responses.size() == expected_responses.size());
    for (int word = 0; same && word < expected_calls.size(); word++) begin
      if (received_calls[word] !== expected_calls[word]) begin
        $display("smoke: call %0d is %08h, expected %08h", word, received_calls[word], expected_calls[word]);
        same = 1'b0;
      end
    end
    for (int word = 0; same && word < expected_responses.size(); word++) begin
      if (received_responses[word] !== expected_responses[word]) begin
        $display("smoke: response %0d is %08h, expected %08h", word, received_responses[word], expected_responses[word]);
        same = 1'b0;
      end
    end
    $display("smoke: %0d calls and %0d response words received, %0d and %0d expected", received_calls.size(), received_responses.size(), expected_calls.size(), expected_responses.size());
    check(name, same);
    received_calls.delete();
    received_responses.delete();
    expected_calls.delete();
    expected_responses.delete();
  endtask

  initial begin
    int lost;
    int worst_lost;
    real rate;
    cycle = 0;
    passed = 0;
    failed = 0;
    stall_calls = 1'b0;
    stall_state = 32'h1234_5678;
    rst_n = 1'b0;
    rec_valid = 1'b0;
    rec_data = 64'd0;
    call_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;

    // Reset for the minimum length
    repeat (4) @(posedge clk_core);
    rst_n <= 1'b1;
    $display("smoke: reset released at cycle %0d, width %0d", cycle, METRIC_WIDTH);
    @(posedge clk_core);
    check("known_after_reset", (^{rec_ready, call_valid, gate_enables} !== 1'bx));
    repeat (4) @(posedge clk_core);
    check("idle_after_reset", rec_ready && !call_valid && (gate_enables == 8'd0));

    // Write the tables so that each level favours one label
    for (int level = 0; level < 4; level++) begin
      records.push_back(write_record(level, costs_of(level)));
    end
    records.push_back(write_record(12'h100, 32'h0302_0104));
    records.push_back(write_record(12'h200, 32'h0101_0101));
    read_back(12'h001, costs_of(1));
    read_back(12'h100, 32'h0302_0104);
    read_back(12'h200, 32'h0101_0101);
    read_back(12'h220, 32'h0000_0001);

    // Run two short bursts of one well, the second resumed from the snapshot
    burst(5, 100, 8, 5);
    read_back(12'h221, {7'd0, 9'd0, 2'd0, 6'd0, 7'd0, 1'b0});
    burst(5, 105, 6, -1);

    // Drop an orphan and count it
    records.push_back(pulse(9, 7, 0, 0, 1'b0, 1'b0, 1'b0));
    read_back(12'h233, 32'd1);
    $display("smoke: %0d records queued for the short bursts", records.size());
    drain(3000);
    compare_words("short_bursts");

    // Read the status of an open burst
    records.push_back(pulse(12, 40, 1, 0, 1'b1, 1'b0, 1'b0));
    records.push_back(pulse(12, 41, 2, 1, 1'b0, 1'b0, 1'b0));
    read_back(12'h221, {7'd0, 9'd2, 2'd0, 6'd12, 7'd0, 1'b1});
    records.push_back(pulse(12, 42, 3, 2, 1'b0, 1'b1, 1'b0));
    expected_calls.push_back(call_word(12, 42, 2, 3));
    expected_calls.push_back(call_word(12, 41, 1, 2));
    expected_calls.push_back(call_word(12, 40, 0, 1));
    drain(3000);
    compare_words("open_status");

    // Run the sustained workload with the egress always ready
    first_cycles.delete();
    for (int count = 0; count < BURSTS; count++) begin
      burst(3, NEW_PULSES * count, BURST_PULSES, NEW_PULSES);
    end
    $display("smoke: %0d records queued for the workload", records.size());
    drain(CYCLE_LIMIT);
    worst_lost = 0;
    for (int count = 1; count < first_cycles.size(); count++) begin
      lost = first_cycles[count] - first_cycles[count - 1] - BURST_PULSES;
      $display("smoke: burst %0d started %0d cycles after the one before, %0d lost", count, first_cycles[count] - first_cycles[count - 1], lost);
      if (lost > worst_lost) begin
        worst_lost = lost;
      end
    end
    rate = real'(NEW_PULSES) / real'(BURST_PULSES + worst_lost);
    $display("smoke: at most %0d lost cycles a burst, %0.4f new pulses per cycle", worst_lost, rate);
    compare_words("workload_calls");
    check("workload_lost_cycles", first_cycles.size() == BURSTS && worst_lost <= MAX_LOST_CYCLES);

    // Repeat the workload with egress stalls
    stall_calls = 1'b1;
    for (int count = 0; count < 3; count++) begin
      burst(7, 1000 + NEW_PULSES * count, BURST_PULSES, NEW_PULSES);
      burst(8, 2000 + 3 * count, 20, (count == 2) ? -1 : 3);
      read_back(12'h230, 32'd0);
    end
    $display("smoke: %0d records queued for the stalled run", records.size());
    drain(CYCLE_LIMIT);
    compare_words("stalled_calls");

    // Let everything drain and check that every gate closes
    repeat (30) @(posedge clk_core);
    check("idle_gates_closed", gate_enables == 8'd0);

    // Reset in the middle of a traceback, then run a short burst
    stall_calls = 1'b0;
    burst(20, 5000, 256, -1);
    while (received_calls.size() < 50) begin
      @(posedge clk_core);
    end
    rst_n <= 1'b0;
    records.delete();
    repeat (4) @(posedge clk_core);
    rst_n <= 1'b1;
    received_calls.delete();
    received_responses.delete();
    expected_calls.delete();
    expected_responses.delete();
    repeat (2) @(posedge clk_core);
    check("calls_dropped_in_reset", !call_valid);
    burst(21, 300, 10, -1);
    read_back(12'h200, 32'd0);
    read_back(12'h233, 32'd0);
    read_back(12'h221, 32'd0);
    drain(3000);
    compare_words("after_reset");

    $display("smoke: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("FAIL watchdog");
    $display("smoke: watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule
