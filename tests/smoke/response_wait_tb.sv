// Base caller response wait test
module response_wait_tb #(
  parameter int METRIC_WIDTH = 12
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_READS = 4096;
  localparam int WORD_BOUND_BASE = 19;
  localparam int WORD_BOUND_STEP = 15;
  localparam int CYCLE_BOUND_BASE = 14;
  localparam int CYCLE_BOUND_STEP = 11;
  localparam int MAX_WAITING = 3;
  localparam int SHOWN_FAILURES = 8;
  localparam int READY_HIGH = 0;
  localparam int READY_ALTERNATE = 1;
  localparam int READY_RANDOM = 2;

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

  // Stream and expected words of the running case
  logic [63:0] records [$];
  logic [31:0] expected_calls [$];
  logic [31:0] received_calls [$];
  logic [11:0] expected_address [$];
  logic [31:0] expected_value [$];
  string       expected_context [$];

  // Timing of every read, by stream order
  int          read_transfer [MAX_READS];
  int          read_start [MAX_READS];
  int          read_waiting [MAX_READS];
  int          read_words [MAX_READS];
  int          read_offered [MAX_READS];
  int          read_first [MAX_READS];
  int          read_second [MAX_READS];
  bit          read_steady [MAX_READS];
  int          reads_seen;
  int          first_done;
  int          second_done;

  // Worst figures by the number of responses waiting ahead
  int          read_count [MAX_WAITING + 2];
  int          steady_count [MAX_WAITING + 2];
  int          worst_words [MAX_WAITING + 2];
  int          worst_cycles [MAX_WAITING + 2];
  int          worst_words_read [MAX_WAITING + 2];
  int          early_reads;
  int          word_failures;
  int          cycle_failures;
  int          waiting_failures;
  int          response_errors;
  int          protocol_errors;
  int          shown_failures;

  // Call port state
  bit          second_pending;
  logic [31:0] second_word;
  bit          held_offer;
  logic [31:0] held_word;

  int          cycle;
  int          passed;
  int          failed;
  bit          monitoring;
  int          ready_mode;
  bit          ready_phase;
  logic [31:0] ready_state;
  logic [31:0] draw_state;
  string       case_name;
  int          case_start;
  int          bursts_queued;
  logic [31:0] seed_offset;

  // Register model in stream order
  logic [31:0] table_wa [256];
  logic [31:0] table_ipd [256];
  logic [31:0] penalties [20];
  bit          gating_enable;
  int          address_errors;
  bit          burst_open;
  int          open_well;
  int          open_count;

  // Drive the clock at 900 MHz
  initial begin
    clk_core = 1'b0;
    forever #0.5555 clk_core = !clk_core;
  end

  // Count rising edges
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Draw from the stream generator
  function automatic int draw(input int range);
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 17);
    draw_state = draw_state ^ (draw_state << 5);
    return int'(draw_state % 32'(range));
  endfunction

  // Derive table and penalty contents
  function automatic logic [1:0] favoured_label(input int entry);
    return 2'((entry + 3 * (entry >> 4)) % 4);
  endfunction

  function automatic logic [31:0] wa_costs(input int entry);
    logic [31:0] costs;
    for (int label = 0; label < 4; label++) begin
      costs[8*label +: 8] = (2'(label) == favoured_label(entry)) ? 8'd0 : 8'(60 + (entry + label) % 8);
    end
    return costs;
  endfunction

  function automatic logic [31:0] ipd_costs(input int entry);
    logic [31:0] costs;
    for (int label = 0; label < 4; label++) begin
      costs[8*label +: 8] = 8'((3 * entry + 5 * label) % 8);
    end
    return costs;
  endfunction

  // Keep every penalty at 2 or less, so that the label favoured by the width/amplitude table always wins
  function automatic logic [31:0] penalty_costs(input int word);
    logic [31:0] costs;
    for (int label = 0; label < 4; label++) begin
      costs[8*label +: 8] = 8'((7 * word + 3 * label) % 3);
    end
    return costs;
  endfunction

  // Derive the fields of a pulse from its well and index
  function automatic logic [31:0] pulse_hash(input int well, input int index);
    logic [31:0] value;
    value = (32'(well) * 32'h9E37_79B9) ^ (32'(index & 16'hFFFF) * 32'h85EB_CA6B);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  // Build records and call words
  function automatic logic [63:0] pulse(
    input int well,
    input int index,
    input bit first,
    input bit last,
    input bit overlap,
    input bit fresh
  );
    logic [31:0] hash;
    logic [11:0] ipd;
    hash = pulse_hash(well, index);
    ipd = hash[28] ? {4'd0, hash[23:16]} : hash[27:16];
    return {2'd0, 6'(well), first, last, overlap, fresh, 16'(index), hash[30:29], hash[7:0], hash[15:8], ipd, 6'd0};
  endfunction

  function automatic logic [31:0] call_word(input int well, input int index);
    logic [31:0] hash;
    logic [1:0]  label;
    logic [1:0]  count;
    logic [1:0]  color;
    hash = pulse_hash(well, index);
    color = hash[30:29];
    label = favoured_label({hash[7:4], hash[15:12]});
    count = (label == 2'd0) ? 2'd1 : ((label == 2'd3) ? 2'd2 : 2'd0);
    return {2'd0, 6'(well), 16'(index), label, count, (count != 2'd0) ? color : 2'd0, (count == 2'd2) ? color : 2'd0};
  endfunction

  function automatic logic [63:0] write_record(input int address, input logic [31:0] data);
    return {2'd1, 12'(address), 18'd0, data};
  endfunction

  function automatic logic [63:0] read_record(input int address);
    return {2'd2, 12'(address), 50'd0};
  endfunction

  // Count an access to an unlisted or read-only address
  function automatic void count_address_error();
    if (address_errors < 65535) begin
      address_errors = address_errors + 1;
    end
  endfunction

  // Queue a write and apply it to the model
  function automatic void queue_write(input int address, input logic [31:0] data);
    records.push_back(write_record(address, data));
    if (address < 12'h100) begin
      table_wa[address] = data;
    end else if (address < 12'h200) begin
      table_ipd[address - 12'h100] = data;
    end else if (address < 12'h214) begin
      penalties[address - 12'h200] = data;
    end else if (address == 12'h220) begin
      gating_enable = data[0];
      if (data[1]) begin
        address_errors = 0;
      end
    end else begin
      count_address_error();
    end
  endfunction

  // Queue a read and the value the model gives for it
  function automatic void queue_read(input int address, input string context_text);
    logic [31:0] value;
    value = 32'd0;
    if (address < 12'h100) begin
      value = table_wa[address];
    end else if (address < 12'h200) begin
      value = table_ipd[address - 12'h100];
    end else if (address < 12'h214) begin
      value = penalties[address - 12'h200];
    end else if (address == 12'h220) begin
      value = {31'd0, gating_enable};
    end else if (address == 12'h221) begin
      value = {7'd0, 9'(open_count), 2'd0, 6'(open_well), 7'd0, burst_open};
    end else if (address == 12'h235) begin
      value = 32'(address_errors);
    end else if (address >= 12'h230 && address <= 12'h234) begin
      value = 32'd0;
    end else begin
      count_address_error();
    end
    records.push_back(read_record(address));
    expected_address.push_back(12'(address));
    expected_value.push_back(value);
    expected_context.push_back(context_text);
  endfunction

  // Queue one pulse and follow the burst state
  function automatic void queue_pulse(input int well, input int index, input bit first, input bit last, input bit overlap, input bit fresh);
    records.push_back(pulse(well, index, first, last, overlap, fresh));
    if (first) begin
      burst_open = 1'b1;
      open_well = well;
      open_count = 0;
    end
    open_count = open_count + 1;
    if (last || open_count == 256) begin
      burst_open = 1'b0;
      open_well = 0;
      open_count = 0;
    end
  endfunction

  // Queue the calls of one burst
  function automatic void queue_calls(input int well, input int first_index, input int pulses, input int overlap_position);
    int limit;
    limit = (overlap_position < 0) ? pulses : overlap_position;
    for (int position = limit - 1; position >= 0; position--) begin
      expected_calls.push_back(call_word(well, (first_index + position) & 16'hFFFF));
    end
    bursts_queued = bursts_queued + 1;
  endfunction

  // Queue a whole burst with no read inside
  function automatic void queue_burst(input int well, input int first_index, input int pulses, input int overlap_position, input bit fresh);
    for (int position = 0; position < pulses; position++) begin
      queue_pulse(well, first_index + position, position == 0, position == pulses - 1, position == overlap_position, fresh && position == 0);
    end
    queue_calls(well, first_index, pulses, overlap_position);
  endfunction

  // Offer records whenever there are any
  always @(negedge clk_core) begin
    rec_valid <= rst_n && (records.size() != 0);
    rec_data <= (records.size() != 0) ? records[0] : 64'd0;
  end

  // Drive call_ready by the mode of the case
  always @(negedge clk_core) begin
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    ready_phase = !ready_phase;
    case (ready_mode)
      READY_ALTERNATE: call_ready <= ready_phase;
      READY_RANDOM: call_ready <= ready_state[3];
      default: call_ready <= 1'b1;
    endcase
  end

  // Report a fault of the call port
  function automatic void protocol_fault(input string text);
    protocol_errors = protocol_errors + 1;
    if (protocol_errors <= SHOWN_FAILURES) begin
      $display("response_wait: %s at cycle %0d: %s", case_name, cycle, text);
    end
  endfunction

  // Count a word transferred ahead of every read that waits
  function automatic void count_word();
    for (int read = first_done; read < reads_seen; read++) begin
      if (read_start[read] >= 0) begin
        read_words[read] = read_words[read] + 1;
      end
    end
  endfunction

  // Judge the wait of a read when its first word goes
  function automatic void close_wait(input int read);
    int waiting;
    int bucket;
    int word_bound;
    int cycle_bound;
    int cycles;
    bit over;
    if (read_start[read] < 0) begin
      early_reads = early_reads + 1;
      return;
    end
    waiting = read_waiting[read];
    bucket = (waiting > MAX_WAITING) ? MAX_WAITING + 1 : waiting;
    word_bound = WORD_BOUND_BASE + WORD_BOUND_STEP * waiting;
    cycle_bound = CYCLE_BOUND_BASE + CYCLE_BOUND_STEP * waiting;
    cycles = cycle - read_start[read];
    read_count[bucket] = read_count[bucket] + 1;
    if (read_words[read] > worst_words[bucket]) begin
      worst_words[bucket] = read_words[read];
      worst_words_read[bucket] = read;
    end
    if (read_steady[read]) begin
      steady_count[bucket] = steady_count[bucket] + 1;
      if (cycles > worst_cycles[bucket]) begin
        worst_cycles[bucket] = cycles;
      end
    end
    over = 1'b0;
    if (waiting > MAX_WAITING) begin
      waiting_failures = waiting_failures + 1;
      over = 1'b1;
    end
    if (read_words[read] > word_bound) begin
      word_failures = word_failures + 1;
      over = 1'b1;
    end
    if (read_steady[read] && cycles > cycle_bound) begin
      cycle_failures = cycle_failures + 1;
      over = 1'b1;
    end
    if (over && shown_failures < SHOWN_FAILURES) begin
      string note;
      note = "";
      if (!read_steady[read]) begin
        note = " (call_ready low at times)";
      end
      shown_failures = shown_failures + 1;
      $display("response_wait: %s read %0d (%s, address %03h) transferred at cycle %0d, c %0d, n %0d: %0d words ahead, first word at cycle %0d, %0d cycles after c%s, bounds %0d words and %0d cycles",
               case_name, read, expected_context[read], expected_address[read], read_transfer[read] - case_start, read_start[read] - case_start,
               waiting, read_words[read], cycle - case_start, cycles, note, word_bound, cycle_bound);
      for (int earlier = read - waiting; earlier < read; earlier++) begin
        $display("response_wait: %s   earlier read %0d (%s) transferred at cycle %0d, first word offered at cycle %0d and transferred at cycle %0d, second word at cycle %0d",
                 case_name, earlier, expected_context[earlier], read_transfer[earlier] - case_start,
                 read_offered[earlier] - case_start, read_first[earlier] - case_start, (read_second[earlier] < 0) ? -1 : read_second[earlier] - case_start);
      end
    end
  endfunction

  // Follow both ports at every rising edge
  always @(posedge clk_core) begin
    if (monitoring && rst_n) begin
      logic [31:0] expected;

      // Check that an offered word is held until it goes
      if (held_offer && !(call_valid && call_data == held_word)) begin
        protocol_fault($sformatf("word %08h withdrawn or changed before its transfer", held_word));
      end
      held_offer = call_valid && !call_ready;
      held_word = call_data;

      // Check that nothing is offered between the two words of a response
      if (second_pending && call_valid && call_data != second_word) begin
        response_errors = response_errors + 1;
        protocol_fault($sformatf("word %08h offered while second response word %08h is due", call_data, second_word));
      end

      // Note when a first response word is offered
      if (call_valid && call_data[31:30] == 2'd1 && first_done < reads_seen && read_offered[first_done] < 0) begin
        read_offered[first_done] = cycle;
      end

      // Take a word from the call port
      if (call_valid && call_ready) begin
        case (call_data[31:30])
          2'd0: begin
            received_calls.push_back(call_data);
            count_word();
          end
          2'd1: begin
            if (first_done >= reads_seen || first_done >= expected_address.size()) begin
              response_errors = response_errors + 1;
              protocol_fault($sformatf("first response word %08h with no read waiting", call_data));
            end else begin
              expected = {2'd1, expected_address[first_done], 2'd0, expected_value[first_done][31:16]};
              if (call_data != expected) begin
                response_errors = response_errors + 1;
                protocol_fault($sformatf("first response word %08h for read %0d (%s), expected %08h", call_data, first_done, expected_context[first_done], expected));
              end
              read_first[first_done] = cycle;
              close_wait(first_done);
              second_word = {2'd2, expected_address[first_done], 2'd0, expected_value[first_done][15:0]};
              second_pending = 1'b1;
              first_done = first_done + 1;
              count_word();
            end
          end
          2'd2: begin
            if (!second_pending) begin
              response_errors = response_errors + 1;
              protocol_fault($sformatf("second response word %08h without a first word", call_data));
            end else begin
              second_pending = 1'b0;
              read_second[second_done] = cycle;
              second_done = second_done + 1;
            end
            count_word();
          end
          default: begin
            protocol_fault($sformatf("word %08h of type 3", call_data));
            count_word();
          end
        endcase
      end

      // Take a record and start the timing of a read
      if (rec_valid && rec_ready) begin
        void'(records.pop_front());
        if (rec_data[63:62] == 2'd2 && reads_seen < MAX_READS) begin
          read_transfer[reads_seen] = cycle;
          read_start[reads_seen] = -1;
          read_waiting[reads_seen] = 0;
          read_words[reads_seen] = 0;
          read_offered[reads_seen] = -1;
          read_first[reads_seen] = -1;
          read_second[reads_seen] = -1;
          read_steady[reads_seen] = 1'b1;
          reads_seen = reads_seen + 1;
        end
      end

      // Note call_ready and find c for each waiting read. The wait of a read starts at the first
      // edge after its transfer at which rec_ready is high, and words taken at that edge are not counted.
      for (int read = first_done; read < reads_seen; read++) begin
        if (!call_ready) begin
          read_steady[read] = 1'b0;
        end
        if (read_start[read] < 0 && read_transfer[read] < cycle && rec_ready) begin
          read_start[read] = cycle;
          read_waiting[read] = (read > second_done) ? read - second_done : 0;
        end
      end
    end
  end

  // Report one check
  function automatic void check(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Clear the bench and the model for a new case
  function automatic void clear_case(input string name, input int mode, input logic [31:0] seed);
    records.delete();
    expected_calls.delete();
    received_calls.delete();
    expected_address.delete();
    expected_value.delete();
    expected_context.delete();
    reads_seen = 0;
    first_done = 0;
    second_done = 0;
    for (int bucket = 0; bucket < MAX_WAITING + 2; bucket++) begin
      read_count[bucket] = 0;
      steady_count[bucket] = 0;
      worst_words[bucket] = -1;
      worst_cycles[bucket] = -1;
      worst_words_read[bucket] = -1;
    end
    early_reads = 0;
    word_failures = 0;
    cycle_failures = 0;
    waiting_failures = 0;
    response_errors = 0;
    protocol_errors = 0;
    shown_failures = 0;
    second_pending = 1'b0;
    held_offer = 1'b0;
    bursts_queued = 0;
    case_name = name;
    ready_mode = mode;
    draw_state = ((seed ^ seed_offset) == 32'd0) ? 32'd1 : (seed ^ seed_offset);

    // Restore the model to the reset values
    for (int word = 0; word < 20; word++) begin
      penalties[word] = 32'd0;
    end
    gating_enable = 1'b1;
    address_errors = 0;
    burst_open = 1'b0;
    open_well = 0;
    open_count = 0;
  endfunction

  // Write every table and penalty word
  function automatic void queue_tables();
    for (int entry = 0; entry < 256; entry++) begin
      queue_write(entry, wa_costs(entry));
    end
    for (int entry = 0; entry < 256; entry++) begin
      queue_write(12'h100 + entry, ipd_costs(entry));
    end
    for (int word = 0; word < 20; word++) begin
      queue_write(12'h200 + word, penalty_costs(word));
    end
  endfunction

  // Reset the block for a new case
  task automatic start_case(input string name, input int mode, input logic [31:0] seed);
    monitoring = 1'b0;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk_core);
    clear_case(name, mode, seed);
    rst_n <= 1'b1;
    @(posedge clk_core);
    case_start = cycle;
    monitoring = 1'b1;
    queue_tables();
  endtask

  // Name the call_ready pattern
  function automatic string ready_text(input int mode);
    if (mode == READY_HIGH) begin
      return "high";
    end else if (mode == READY_ALTERNATE) begin
      return "high every second cycle";
    end
    return "random at half";
  endfunction

  // Judge the case from what came out
  function automatic void judge_case(input int took);
    bit complete;
    bit same;
    string text;
    string waiting_text;
    complete = (records.size() == 0) && (received_calls.size() == expected_calls.size()) && (second_done == expected_address.size()) && !second_pending;
    $display("response_wait: %s: ran %0d cycles, %0d of %0d calls and %0d of %0d responses received, %0d records left",
             case_name, took, received_calls.size(), expected_calls.size(), second_done, expected_address.size(), records.size());
    if (!complete && first_done < reads_seen) begin
      $display("response_wait: %s: read %0d (%s) transferred at cycle %0d still waits, c %0d, n %0d, %0d words ahead so far",
               case_name, first_done, expected_context[first_done], read_transfer[first_done] - case_start,
               read_start[first_done] - case_start, read_waiting[first_done], read_words[first_done]);
    end

    // Compare the calls in order
    same = (received_calls.size() == expected_calls.size());
    for (int word = 0; word < expected_calls.size() && word < received_calls.size(); word++) begin
      if (received_calls[word] !== expected_calls[word]) begin
        $display("response_wait: %s: call %0d is %08h, expected %08h", case_name, word, received_calls[word], expected_calls[word]);
        same = 1'b0;
        break;
      end
    end

    // Show the worst wait for each n
    for (int bucket = 0; bucket < MAX_WAITING + 2; bucket++) begin
      if (read_count[bucket] != 0) begin
        waiting_text = (bucket > MAX_WAITING) ? $sformatf("%0d or more", bucket) : $sformatf("%0d", bucket);
        if (steady_count[bucket] != 0) begin
          text = $sformatf("%0d cycles after c", worst_cycles[bucket]);
        end else begin
          text = "cycles not bounded (call_ready low at times)";
        end
        $display("response_wait: %s with n=%s: %0d reads, worst %0d words ahead (%s) and %s, bounds %0d words and %0d cycles",
                 case_name, waiting_text, read_count[bucket], worst_words[bucket],
                 expected_context[worst_words_read[bucket] < 0 ? 0 : worst_words_read[bucket]], text,
                 WORD_BOUND_BASE + WORD_BOUND_STEP * bucket, CYCLE_BOUND_BASE + CYCLE_BOUND_STEP * bucket);
      end
    end
    if (early_reads != 0) begin
      $display("response_wait: %s: %0d reads answered before rec_ready rose again", case_name, early_reads);
    end

    check({case_name, "_complete"}, complete);
    check({case_name, "_calls"}, complete && same);
    check({case_name, "_responses"}, complete && response_errors == 0 && protocol_errors == 0);
    check({case_name, "_wait_words"}, complete && word_failures == 0);
    check({case_name, "_at_most_three_waiting"}, complete && waiting_failures == 0);
    if (ready_mode == READY_HIGH) begin
      check({case_name, "_wait_cycles"}, complete && cycle_failures == 0 && (steady_count[0] + steady_count[1] + steady_count[2] != 0));
    end
  endfunction

  // Wait for every word or for the cycle limit
  task automatic finish_case(input int limit);
    int took;
    $display("response_wait: %s: %0d records, %0d bursts, %0d calls and %0d reads queued, call_ready %s",
             case_name, records.size(), bursts_queued, expected_calls.size(), expected_address.size(), ready_text(ready_mode));
    while ((records.size() != 0 || received_calls.size() < expected_calls.size() || second_done < expected_address.size())
           && (cycle - case_start < limit)) begin
      @(posedge clk_core);
    end
    took = cycle - case_start;
    repeat (20) @(posedge clk_core);
    judge_case(took);
  endtask

  // Queue 600 six-pulse bursts with reads between them
  function automatic void queue_short_bursts();
    for (int count = 0; count < 600; count++) begin
      queue_burst(count % 64, 6 * count, 6, -1, 1'b1);
      if (count == 20) begin
        queue_read(12'h220, "control after burst 20");
      end
      if (count == 200) begin
        queue_write(12'h220, 32'h0000_0000);
        queue_read(12'h220, "control after burst 200");
      end
      if (count == 300) begin
        queue_read(12'h221, "status after burst 300, first of two");
        queue_read(12'h007, "E_wa word 7 after burst 300, second of two");
      end
      if (count == 400) begin
        queue_write(12'h220, 32'hFFFF_FFFD);
        queue_read(12'h220, "control after burst 400");
      end
      if (count == 500) begin
        queue_read(12'h3A0, "unlisted address after burst 500, first of three");
        queue_read(12'h235, "err_address after burst 500, second of three");
        queue_read(12'h220, "control after burst 500, third of three");
      end
      if (count == 550) begin
        queue_read(12'h213, "P3 word 3 after burst 550, first of three");
        queue_read(12'h1F0, "E_ipd word 240 after burst 550, second of three");
        queue_read(12'h221, "status after burst 550, third of three");
      end
    end
  endfunction

  // Queue twenty 256-pulse bursts with reads between and inside them
  function automatic void queue_long_bursts();
    for (int count = 0; count < 20; count++) begin
      if (count == 10) begin
        for (int position = 0; position < 256; position++) begin
          if (position == 100) begin
            queue_read(12'h221, "status inside burst 10 before position 100");
          end
          queue_pulse(10, 256 * count + position, position == 0, position == 255, 1'b0, position == 0);
        end
        queue_calls(10, 256 * count, 256, -1);
      end else begin
        queue_burst(count % 64, 256 * count, 256, -1, 1'b1);
      end
      if (count == 1) begin
        queue_read(12'h220, "control after burst 1");
      end
      if (count == 6) begin
        queue_read(12'h140, "E_ipd word 64 after burst 6");
      end
      if (count == 13) begin
        queue_read(12'h220, "control after burst 13, first of three");
        queue_read(12'h230, "err_gap after burst 13, second of three");
        queue_read(12'h212, "P3 word 2 after burst 13, third of three");
      end
      if (count == 17) begin
        queue_read(12'h235, "err_address after burst 17, first of two");
        queue_read(12'h221, "status after burst 17, second of two");
      end
    end
  endfunction

  // Queue a read of a random address
  function automatic void queue_random_read(input string context_text);
    int choice;
    choice = draw(100);
    if (choice < 30) begin
      queue_read(12'h220, {"control ", context_text});
    end else if (choice < 45) begin
      queue_read(12'h221, {"status ", context_text});
    end else if (choice < 55) begin
      queue_read(draw(256), {"E_wa word ", context_text});
    end else if (choice < 62) begin
      queue_read(12'h100 + draw(256), {"E_ipd word ", context_text});
    end else if (choice < 70) begin
      queue_read(12'h200 + draw(20), {"penalty word ", context_text});
    end else if (choice < 80) begin
      queue_read(12'h235, {"err_address ", context_text});
    end else if (choice < 88) begin
      queue_read((draw(2) == 0) ? 12'h214 + draw(12) : 12'h236 + draw(12'hDC9), {"unlisted address ", context_text});
    end else begin
      queue_read(12'h230 + draw(5), {"error counter ", context_text});
    end
  endfunction

  // Queue short bursts of many wells with reads at random
  function automatic void queue_stress(input int bursts);
    int snapshot_index [64];
    int next_index [64];
    int well;
    int first_index;
    int pulses;
    int overlap_position;
    int inside_read;
    int group;
    bit fresh;
    for (int slot = 0; slot < 64; slot++) begin
      snapshot_index[slot] = -1;
      next_index[slot] = draw(65536);
    end
    for (int count = 0; count < bursts; count++) begin
      // Sprinkle reads and control writes between bursts
      if (draw(100) < 3) begin
        queue_write(12'h220, {16'(draw(65536)), 16'(draw(65536))});
      end
      if (draw(100) < 9) begin
        group = 1 + ((draw(100) < 40) ? 1 : 0);
        group = group + ((group == 2 && draw(100) < 40) ? 1 : 0);
        for (int read = 0; read < group; read++) begin
          queue_random_read($sformatf("before burst %0d, %0d of %0d", count, read + 1, group));
        end
      end

      // Pick the well and where its burst starts. A burst that does not resume the well's snapshot
      // carries fresh, since the snapshot belongs to another index, and may go without it only on a well that has none.
      well = draw(64);
      if (snapshot_index[well] >= 0 && draw(100) < 75) begin
        first_index = snapshot_index[well];
        fresh = 1'b0;
      end else begin
        first_index = (next_index[well] + draw(4)) & 16'hFFFF;
        fresh = (snapshot_index[well] >= 0 || draw(2) == 0);
      end
      pulses = 1 + draw(10);
      overlap_position = -1;
      if (pulses >= 2 && draw(100) < 45) begin
        overlap_position = (draw(100) < 85) ? 1 + draw((pulses > 2) ? 2 : 1) : 1 + draw(pulses - 1);
      end
      inside_read = (pulses >= 2 && draw(100) < 4) ? 1 + draw(pulses - 1) : -1;

      for (int position = 0; position < pulses; position++) begin
        if (position == inside_read) begin
          queue_random_read($sformatf("inside burst %0d of well %0d before position %0d", count, well, position));
          if (draw(3) == 0) begin
            queue_random_read($sformatf("inside burst %0d of well %0d before position %0d, second", count, well, position));
          end
        end
        queue_pulse(well, (first_index + position) & 16'hFFFF, position == 0, position == pulses - 1, position == overlap_position, fresh && position == 0);
      end
      queue_calls(well, first_index, pulses, overlap_position);

      // Follow the snapshot that the next burst of the well may resume
      if (overlap_position >= 0) begin
        snapshot_index[well] = (first_index + overlap_position) & 16'hFFFF;
      end
      next_index[well] = (first_index + pulses) & 16'hFFFF;
    end
  endfunction

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    monitoring = 1'b0;
    ready_mode = READY_HIGH;
    ready_phase = 1'b0;
    ready_state = 32'h2545_F491;
    draw_state = 32'h1;
    case_name = "none";
    rst_n = 1'b0;
    rec_valid = 1'b0;
    rec_data = 64'd0;
    call_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;

    // Take another stream seed when asked
    seed_offset = 32'd0;
    if ($value$plusargs("seed=%d", seed_offset)) begin
      ready_state = ready_state ^ (seed_offset * 32'h9E37_79B9);
    end
    $display("response_wait: metric width %0d, seed %0d, bounds %0d + %0d n words and %0d + %0d n cycles", METRIC_WIDTH, seed_offset,
             WORD_BOUND_BASE, WORD_BOUND_STEP, CYCLE_BOUND_BASE, CYCLE_BOUND_STEP);

    start_case("case_a", READY_HIGH, 32'h0BAD_CAFE);
    queue_short_bursts();
    finish_case(30000);

    start_case("case_b_alternate", READY_ALTERNATE, 32'h1357_9BDF);
    queue_long_bursts();
    finish_case(60000);

    start_case("case_b_random", READY_RANDOM, 32'h2468_ACE0);
    queue_long_bursts();
    finish_case(60000);

    start_case("stress", READY_HIGH, 32'h7F4A_7C15);
    queue_stress(3000);
    finish_case(200000);

    start_case("stress_random_ready", READY_RANDOM, 32'h3C6E_F372);
    queue_stress(1500);
    finish_case(200000);

    $display("response_wait: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("FAIL watchdog");
    $display("response_wait: watchdog expired at cycle %0d in %s", cycle, case_name);
    $finish;
  end

endmodule
