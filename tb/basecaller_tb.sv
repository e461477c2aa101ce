// Base caller testbench

module basecaller_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int FIRST_RESET_CYCLES = 4;
  localparam int READY_AFTER_RESET_CYCLES = 4;
  localparam int LATE_WORD_CYCLES = 600;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int QUIET_CYCLES = 1000;
  localparam int PROGRESS_REPORT_RECORDS = 1000;
  localparam real MIN_NEW_PULSES_PER_CYCLE = 0.85;

  logic clk_core;
  logic rst_n;
  logic rec_valid;
  logic rec_ready;
  logic [63:0] rec_data;
  logic call_valid;
  logic call_ready;
  logic [31:0] call_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  basecaller dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .call_valid(call_valid),
    .call_ready(call_ready),
    .call_data(call_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  real high_ns;
  real low_ns;
  integer record_file;

  // Expected words, one queue per kind
  logic [31:0] expected_calls[$];
  int expected_call_segments[$];
  logic [31:0] expected_responses[$];
  int expected_response_segments[$];
  int call_pointer;
  int response_pointer;

  // Case totals from the first pass
  int case_records;
  int case_words;
  int cycle_limit;

  // Bench state
  logic [31:0] random_state;
  int cycle;
  int segment;
  bit failed;
  int first_reset_edges;
  bit in_first_reset;
  int withhold_percent;
  int stall_percent;
  bit hold_inputs;
  int cycles_since_record;
  int cycles_since_reset;
  bit ready_seen;
  bit waiting;
  bit drained;
  int quiet_cycles;
  int cycles_without_progress;
  int resets;
  int resets_with_call_valid;
  string deferred_failure;

  // Sampled transfers of the current cycle
  bit record_transfer;
  bit word_transfer;

  // Call stream receiver
  bit call_held;
  logic [31:0] held_word;
  bit response_pending;
  logic [31:0] pending_response;
  int calls_received;
  int responses_received;
  int segment_calls;
  int segment_responses;

  // Record counts
  int records_sent;
  int new_records_sent;

  // Throughput window
  bit window_open;
  bit window_stalled;
  int window_new_records;
  int window_records;
  int window_switches;
  int window_first_cycle;
  int window_last_cycle;

  // Stop at the first error
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d (%0.3f ns) segment %0d: %s", cycle, $realtime, segment, reason);
      $finish(0);
    end
  endtask

  // Draw from the seeded xorshift generator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit random_percent(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic random_bit();
    logic [31:0] value;
    value = random_word();
    return value[0];
  endfunction

  function automatic logic [63:0] junk_record();
    logic [63:0] value;
    value[63:32] = random_word();
    value[31:0] = random_word();
    return value;
  endfunction

  // Read one command of the record file
  task automatic read_command(
    input integer file,
    output logic [7:0] command,
    output logic [63:0] record,
    output int first,
    output int second,
    output bit ok
  );
    int count;
    record = 64'd0;
    first = 0;
    second = 0;
    ok = 1'b0;
    count = $fscanf(file, " %c", command);
    if (count != 1) begin
      command = "?";
    end else begin
      case (command)
        "R", "N": ok = ($fscanf(file, "%h", record) == 1);
        "I", "G", "S", "W", "Q": ok = ($fscanf(file, "%d", first) == 1);
        "X": ok = ($fscanf(file, "%d %d", first, second) == 2);
        "D", "E": ok = 1'b1;
        default: ok = 1'b0;
      endcase
    end
  endtask

  // Load expected words
  task automatic load_expected(input string path);
    integer file;
    int count;
    int word_segment;
    int last_segment;
    logic [31:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    last_segment = 0;
    while (!failed) begin
      count = $fscanf(file, "%d %h", word_segment, word);
      if (count != 2) begin
        if (!$feof(file)) fail($sformatf("unreadable line %0d in %s", case_words + 1, path));
        break;
      end
      if (word_segment < last_segment) fail($sformatf("line %0d of %s goes back to segment %0d", case_words + 1, path, word_segment));
      last_segment = word_segment;
      case_words = case_words + 1;
      if (word[31:30] == 2'd0) begin
        expected_calls.push_back(word);
        expected_call_segments.push_back(word_segment);
      end else begin
        expected_responses.push_back(word);
        expected_response_segments.push_back(word_segment);
      end
    end
    $fclose(file);
    $display("bench: %s has %0d call words and %0d response words", path, expected_calls.size(), expected_responses.size());
  endtask

  // Check the record file and size the watchdog
  task automatic scan_case(input string path);
    integer file;
    logic [7:0] command;
    logic [63:0] record;
    int first;
    int second;
    bit ok;
    bit ended;
    int line;
    int worst_percent;
    int fixed_cycles;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    ended = 1'b0;
    line = 0;
    worst_percent = 0;
    fixed_cycles = 20000;
    while (!ended && !failed) begin
      read_command(file, command, record, first, second, ok);
      line = line + 1;
      if (!ok) begin
        if (command == "?") fail($sformatf("%s ends without E", path));
        else fail($sformatf("command %0d of %s (%c) cannot be read", line, path, command));
      end
      case (command)
        "R", "N": case_records = case_records + 1;
        "I", "Q": fixed_cycles = fixed_cycles + first;
        "G", "S": begin
          if (first < 0 || first > 95) fail($sformatf("command %0d of %s: percentage %0d out of 0 to 95", line, path, first));
          if (first > worst_percent) worst_percent = first;
        end
        "X": begin
          if (first < FIRST_RESET_CYCLES) fail($sformatf("command %0d of %s: reset of %0d cycles is below the minimum", line, path, first));
          fixed_cycles = fixed_cycles + first + second + 2000;
        end
        "D": fixed_cycles = fixed_cycles + 2000;
        "E": ended = 1'b1;
        default: ;
      endcase
    end
    $fclose(file);
    cycle_limit = fixed_cycles + (case_records + case_words) * 400 / (100 - worst_percent);
    $display("bench: %s has %0d records in %0d commands, cycle limit %0d", path, case_records, line, cycle_limit);
  endtask

  // Receive one call word
  task automatic check_call(input logic [31:0] word);
    if (call_pointer >= expected_calls.size() || expected_call_segments[call_pointer] != segment) begin
      fail($sformatf("extra call word %08h after %0d calls of the segment", word, segment_calls));
      return;
    end
    if (word !== expected_calls[call_pointer]) begin
      fail($sformatf("call %0d of the segment is %08h, expected %08h", segment_calls, word, expected_calls[call_pointer]));
      return;
    end
    call_pointer = call_pointer + 1;
    segment_calls = segment_calls + 1;
    calls_received = calls_received + 1;
  endtask

  // Receive one response word
  task automatic check_response(input logic [31:0] word);
    if (response_pointer >= expected_responses.size() || expected_response_segments[response_pointer] != segment) begin
      fail($sformatf("extra response word %08h after %0d response words of the segment", word, segment_responses));
      return;
    end
    if (word !== expected_responses[response_pointer]) begin
      fail($sformatf("response word %0d of the segment is %08h, expected %08h", segment_responses, word, expected_responses[response_pointer]));
      return;
    end
    response_pointer = response_pointer + 1;
    segment_responses = segment_responses + 1;
    responses_received = responses_received + 1;
  endtask

  // Sort a transferred word by type
  task automatic receive_word(input logic [31:0] word);
    if (response_pending) begin
      if (word[31:30] != 2'd2) begin
        fail($sformatf("word %08h follows the first response word %08h", word, pending_response));
      end else if (word[29:18] != pending_response[29:18]) begin
        fail($sformatf("response words %08h and %08h carry different addresses", pending_response, word));
      end else begin
        response_pending = 1'b0;
        check_response(pending_response);
        check_response(word);
      end
    end else begin
      case (word[31:30])
        2'd0: check_call(word);
        2'd1: begin
          response_pending = 1'b1;
          pending_response = word;
        end
        default: fail($sformatf("second response word %08h without a first", word));
      endcase
    end
  endtask

  // Judge the ports just before the rising edge
  task automatic observe();
    record_transfer = 1'b0;
    word_transfer = 1'b0;

    // Check outputs during reset
    // The flops start from random values, so the first reset is judged from its second edge on.
    if (rst_n === 1'b0) begin
      if (!in_first_reset || first_reset_edges > 0) begin
        if (rec_ready !== 1'b0) fail($sformatf("rec_ready is %b during reset", rec_ready));
        if (call_valid !== 1'b0) fail($sformatf("call_valid is %b during reset", call_valid));
      end
      call_held = 1'b0;
      quiet_cycles = 0;
      return;
    end

    // Check for unknown outputs
    if ($isunknown(rec_ready)) fail("rec_ready is unknown");
    if ($isunknown(call_valid)) fail("call_valid is unknown");
    if (call_valid === 1'b1 && $isunknown(call_data)) fail($sformatf("call_data is %h while call_valid is high", call_data));

    // Check rec_ready after reset
    cycles_since_reset = cycles_since_reset + 1;
    if (rec_ready === 1'b1) ready_seen = 1'b1;
    if (!ready_seen && cycles_since_reset >= READY_AFTER_RESET_CYCLES) begin
      fail($sformatf("rec_ready still low %0d cycles after reset", cycles_since_reset));
    end

    // Check the call stream handshake
    if (call_held) begin
      if (call_valid !== 1'b1) fail($sformatf("call_valid fell before word %08h was transferred", held_word));
      else if (call_data !== held_word) fail($sformatf("call_data changed from %08h to %08h before the transfer", held_word, call_data));
    end
    if (call_valid === 1'b1 && call_data[31:30] == 2'd3) fail($sformatf("call_data %08h has type 3", call_data));
    call_held = (call_valid === 1'b1) && (call_ready !== 1'b1);
    held_word = call_data;

    // Collect transfers
    if (call_valid === 1'b1) quiet_cycles = 0;
    else quiet_cycles = quiet_cycles + 1;
    record_transfer = (rec_valid === 1'b1) && (rec_ready === 1'b1);
    word_transfer = (call_valid === 1'b1) && (call_ready === 1'b1);
    if (word_transfer) receive_word(call_data);
  endtask

  // Advance one clock cycle
  task automatic tick();
    #(low_ns / 2.0);
    observe();
    @(posedge clk_core);
    cycle = cycle + 1;
    if (in_first_reset) first_reset_edges = first_reset_edges + 1;
    if (record_transfer) cycles_since_record = 0;
    else cycles_since_record = cycles_since_record + 1;

    // Watch for a hang
    if (waiting && !record_transfer && !word_transfer) cycles_without_progress = cycles_without_progress + 1;
    else cycles_without_progress = 0;
    if (cycles_without_progress >= PROGRESS_LIMIT) fail($sformatf("no transfer for %0d cycles", cycles_without_progress));
    if (cycle >= cycle_limit) fail($sformatf("cycle limit %0d reached", cycle_limit));

    @(negedge clk_core);
  endtask

  // Drive a cycle with no record
  task automatic drive_quiet();
    rec_valid = 1'b0;
    if (!hold_inputs) begin
      rec_data = junk_record();
      call_ready = !random_percent(stall_percent);
    end
  endtask

  // Offer one record until it transfers
  task automatic send_record(input logic [63:0] record, input bit is_new, input bit after_reset);
    waiting = 1'b1;
    record_transfer = 1'b0;
    while (!record_transfer && !failed) begin
      if (after_reset || !random_percent(withhold_percent)) begin
        rec_valid = 1'b1;
        rec_data = record;
      end else begin
        rec_valid = 1'b0;
        rec_data = junk_record();
      end
      call_ready = !random_percent(stall_percent);
      tick();
    end
    waiting = 1'b0;
    rec_valid = 1'b0;

    // Count the record
    drained = 1'b0;
    records_sent = records_sent + 1;
    if (is_new) new_records_sent = new_records_sent + 1;
    if (window_open) begin
      if (window_records == 0) window_first_cycle = cycle;
      window_last_cycle = cycle;
      window_records = window_records + 1;
      if (is_new) window_new_records = window_new_records + 1;
      if (record[63:62] == 2'd0 && record[55]) window_switches = window_switches + 1;
    end
    if (records_sent % PROGRESS_REPORT_RECORDS == 0) begin
      $display("bench: cycle %0d, %0d records in, %0d calls and %0d response words out", cycle, records_sent, calls_received, responses_received);
    end
  endtask

  // Offer nothing for a number of cycles
  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive_quiet();
      tick();
    end
  endtask

  function automatic bit segment_complete();
    bit calls_done;
    bit responses_done;
    calls_done = call_pointer >= expected_calls.size() || expected_call_segments[call_pointer] != segment;
    responses_done = response_pointer >= expected_responses.size() || expected_response_segments[response_pointer] != segment;
    return calls_done && responses_done && !response_pending;
  endfunction

  function automatic int remaining_words();
    int count;
    count = 0;
    for (int index = call_pointer; index < expected_calls.size() && expected_call_segments[index] == segment; index++) count++;
    for (int index = response_pointer; index < expected_responses.size() && expected_response_segments[index] == segment; index++) count++;
    return count;
  endfunction

  // Wait for the words of the segment
  // A drain inside a segment cannot tell the words of earlier records from those of later ones,
  // so it also ends once call_valid has stayed low for longer than any traceback takes.
  task automatic drain(input bit complete);
    int remaining;
    int limit;
    int waited;
    remaining = remaining_words();
    limit = 2000 + remaining * 400 / (100 - stall_percent);
    $display("bench: drain at cycle %0d, segment %0d has %0d words to come", cycle, segment, remaining);
    waiting = 1'b1;
    waited = 0;
    quiet_cycles = 0;
    while (!segment_complete() && !failed && (complete || quiet_cycles < QUIET_CYCLES)) begin
      if (waited >= limit) begin
        fail($sformatf("drain timed out after %0d cycles with %0d words missing", waited, remaining_words()));
      end
      drive_quiet();
      tick();
      waited = waited + 1;
    end
    waiting = 1'b0;
    cycles_without_progress = 0;
    drained = 1'b1;
    $display("bench: drained at cycle %0d, segment %0d has %0d calls and %0d response words, %0d words to come",
             cycle, segment, segment_calls, segment_responses, remaining_words());
  endtask

  // Reset in the middle of traffic
  task automatic reset_block(input int length, input int delay);
    logic [63:0] junk;
    int cut_calls;
    int cut_responses;

    // Hold call_ready low before the reset so that a pending word meets rst_n falling.
    while (cycles_since_record < delay && !failed) begin
      drive_quiet();
      call_ready = 1'b0;
      tick();
    end

    // Close the segment
    if (drained && !segment_complete()) begin
      fail($sformatf("segment ends with a drain but %0d words never arrived", remaining_words()));
      return;
    end
    resets = resets + 1;
    if (call_valid === 1'b1) resets_with_call_valid = resets_with_call_valid + 1;
    cut_calls = 0;
    while (call_pointer < expected_calls.size() && expected_call_segments[call_pointer] == segment) begin
      call_pointer = call_pointer + 1;
      cut_calls = cut_calls + 1;
    end
    cut_responses = 0;
    while (response_pointer < expected_responses.size() && expected_response_segments[response_pointer] == segment) begin
      response_pointer = response_pointer + 1;
      cut_responses = cut_responses + 1;
    end
    $display("bench: reset %0d at cycle %0d for %0d cycles, call_valid %b, segment %0d cut after %0d calls and %0d response words, %0d words dropped",
             resets, cycle, length, call_valid, segment, segment_calls, segment_responses, cut_calls + cut_responses);
    if (response_pending) $display("bench: lone first response word %08h dropped", pending_response);
    response_pending = 1'b0;

    // Offer a junk record during reset
    junk = junk_record();
    rst_n = 1'b0;
    repeat (length) begin
      rec_valid = 1'b1;
      rec_data = junk;
      call_ready = 1'b1;
      tick();
    end

    // Start the next segment
    rst_n = 1'b1;
    segment = segment + 1;
    segment_calls = 0;
    segment_responses = 0;
    cycles_since_reset = 0;
    ready_seen = 1'b0;
    $display("bench: segment %0d starts at cycle %0d", segment, cycle);
  endtask

  // Open or close the throughput window
  task automatic set_window(input int open);
    real figure;
    int lost_cycles;
    if (open != 0) begin
      if (window_open) fail("window opened twice");
      window_open = 1'b1;
      window_stalled = (withhold_percent != 0) || (stall_percent != 0);
      window_records = 0;
      window_new_records = 0;
      window_switches = 0;
      $display("FIGURE load_start_ns %0.3f", $realtime);
      return;
    end
    if (!window_open) fail("window closed but not open");
    window_open = 1'b0;
    $display("FIGURE load_end_ns %0.3f", $realtime);
    if (window_records == 0) begin
      fail("no record transferred in the window");
      return;
    end
    figure = real'(window_new_records) / real'(window_last_cycle - window_first_cycle + 1);
    $display("bench: window took %0d records (%0d new) in cycles %0d to %0d", window_records, window_new_records, window_first_cycle, window_last_cycle);
    $display("FIGURE new_pulses_per_cycle %0.4f", figure);

    // Judge throughput only under full load
    if (!window_stalled && figure < MIN_NEW_PULSES_PER_CYCLE) begin
      deferred_failure = $sformatf("throughput %0.4f new pulses per cycle is below %0.2f", figure, MIN_NEW_PULSES_PER_CYCLE);
      $display("bench: %s", deferred_failure);
    end

    // Allow one lost cycle a well switch under full load, as the interface specification states for equal bursts
    lost_cycles = window_last_cycle - window_first_cycle + 1 - window_records;
    $display("bench: window lost %0d cycles over %0d well switches", lost_cycles, window_switches);
    if (!window_stalled && lost_cycles > window_switches) begin
      deferred_failure = $sformatf("window lost %0d cycles over %0d well switches", lost_cycles, window_switches);
      $display("bench: %s", deferred_failure);
    end
  endtask

  // Keep the clock running with no record
  task automatic idle_stretch(input int cycles);
    drain(1'b0);
    hold_inputs = 1'b1;
    call_ready = 1'b1;
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    idle(cycles);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    hold_inputs = 1'b0;
  endtask

  // Finish the case
  task automatic finish_case();
    drain(1'b1);
    $display("bench: watching %0d cycles for late words", LATE_WORD_CYCLES);
    idle(LATE_WORD_CYCLES);
    if (failed) return;
    if (window_open) fail("window still open at the end");
    if (call_pointer < expected_calls.size()) fail($sformatf("%0d call words of later segments never checked", expected_calls.size() - call_pointer));
    if (response_pointer < expected_responses.size()) fail($sformatf("%0d response words of later segments never checked", expected_responses.size() - response_pointer));
    if (records_sent != case_records) fail($sformatf("%0d records sent of %0d", records_sent, case_records));
    if (failed) return;
    $display("bench: %0d segments, %0d records (%0d new), %0d calls, %0d response words, %0d cycles",
             segment + 1, records_sent, new_records_sent, calls_received, responses_received, cycle);
    $display("bench: %0d of %0d resets began with call_valid high", resets_with_call_valid, resets);
    if (deferred_failure != "") begin
      fail(deferred_failure);
      return;
    end
    $display("BENCH PASS");
    $finish(0);
  endtask

  // Play the record file
  task automatic run_case();
    logic [7:0] command;
    logic [63:0] record;
    int first;
    int second;
    bit ok;
    bit ended;
    bit after_reset;
    ended = 1'b0;
    after_reset = 1'b1;
    while (!ended && !failed) begin
      read_command(record_file, command, record, first, second, ok);
      if (!ok) begin
        fail("record file cannot be read");
        return;
      end
      case (command)
        "R", "N": begin
          send_record(record, command == "N", after_reset);
          after_reset = 1'b0;
        end
        "I": begin
          idle(first);
          after_reset = 1'b0;
        end
        "G": withhold_percent = first;
        "S": stall_percent = first;
        "X": begin
          reset_block(first, second);
          after_reset = 1'b1;
        end
        "D": drain(1'b0);
        "W": set_window(first);
        "Q": idle_stretch(first);
        "E": begin
          finish_case();
          ended = 1'b1;
        end
        default: fail($sformatf("unknown command %c", command));
      endcase
      if (window_open && (withhold_percent != 0 || stall_percent != 0)) window_stalled = 1'b1;
    end
  endtask

  // Generate the clock
  task automatic run_clock();
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  endtask

  initial begin
    // Clear bench state
    failed = 1'b0;
    cycle = 0;
    segment = 0;
    call_pointer = 0;
    response_pointer = 0;
    case_records = 0;
    case_words = 0;
    cycle_limit = 0;
    withhold_percent = 0;
    stall_percent = 0;
    hold_inputs = 1'b0;
    cycles_since_record = 0;
    cycles_since_reset = 0;
    ready_seen = 1'b0;
    waiting = 1'b0;
    drained = 1'b0;
    quiet_cycles = 0;
    cycles_without_progress = 0;
    resets = 0;
    resets_with_call_valid = 0;
    deferred_failure = "";
    record_transfer = 1'b0;
    word_transfer = 1'b0;
    call_held = 1'b0;
    held_word = 32'd0;
    response_pending = 1'b0;
    pending_response = 32'd0;
    calls_received = 0;
    responses_received = 0;
    segment_calls = 0;
    segment_responses = 0;
    records_sent = 0;
    new_records_sent = 0;
    window_open = 1'b0;
    window_stalled = 1'b0;
    window_new_records = 0;
    window_records = 0;
    window_switches = 0;
    window_first_cycle = 0;
    window_last_cycle = 0;
    first_reset_edges = 0;
    in_first_reset = 1'b1;

    // Read plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 32'd0) random_state = 32'h1;
    $display("bench: test %s, seed %0d, period %0.3f ns", test_name, seed, period_ns);

    // Load the case
    load_expected({"tests/cases/", test_name, ".exp"});
    scan_case({"tests/cases/", test_name, ".rec"});
    record_file = $fopen({"tests/cases/", test_name, ".rec"}, "r");
    if (record_file == 0) fail("cannot open the record file");

    // Start from random inputs in reset
    clk_core = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    rec_valid = random_bit();
    rec_data = junk_record();
    call_ready = random_bit();
    if (!failed) begin
      fork
        run_clock();
      join_none
      $display("bench: reset 0 for %0d cycles from random inputs", FIRST_RESET_CYCLES);
      repeat (FIRST_RESET_CYCLES) begin
        tick();
        rec_valid = random_bit();
        rec_data = junk_record();
        call_ready = random_bit();
      end
      in_first_reset = 1'b0;
      rst_n = 1'b1;
      $display("bench: segment 0 starts at cycle %0d", cycle);
      run_case();
    end
  end
endmodule
