// Survivor traceback
module bc_traceback (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         burst_start,
  input  logic         start_bank,
  input  logic         burst_close,
  input  logic         record_waiting,
  input  logic         close_bank,
  input  logic [5:0]   close_well,
  input  logic [15:0]  close_first_index,
  input  logic [8:0]   close_length,
  input  logic [8:0]   close_call_limit,
  input  logic         search_done,
  input  logic [5:0]   best_state,
  input  logic         w_pulse,
  input  logic         w_bank,
  input  logic [7:0]   w_position,
  input  logic [1:0]   w_color,
  output logic         read_enable,
  output logic         read_request,
  output logic         read_bank,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,
  input  logic [1:0]   egress_room,
  input  logic         queue_taken,
  output logic         queue_valid,
  output logic [31:0]  queue_word,
  output logic [1:0]   admit_ok,
  output logic         hold_responses,
  output logic         clock_enable
);

  localparam int QUEUE_DEPTH = 6;

  // A first pulse admitted in decode writes its survivor bank five cycles
  // later, so a traceback with up to six reads left can still finish first.
  localparam int TURN_WINDOW = 6;

  // Burst info and search results by bank
  logic [5:0]  info_well [2];
  logic [15:0] info_first_index [2];
  logic [8:0]  info_length [2];
  logic [8:0]  info_call_limit [2];
  logic [5:0]  info_best [2];
  logic [1:0]  pending;
  logic [1:0]  written;
  logic        turn;
  logic        search_bank;
  logic        trace_bank;

  // Traceback in progress
  logic        active;
  logic [5:0]  state;
  logic [7:0]  position;
  logic [5:0]  work_well;
  logic [15:0] work_first_index;
  logic [8:0]  work_call_limit;
  logic        start;
  logic        read_start;
  logic [5:0]  start_state;
  logic [7:0]  start_position;
  logic [1:0]  decision;
  logic        need_call;
  logic        queue_room;
  logic        accept;
  logic        finish;
  logic        push;
  logic [1:0]  color;
  logic [15:0] call_index;
  logic [4:0]  room_total;
  logic        near_end;

  // Color store
  logic [1:0]  colors [2][256];

  // Call queue
  logic [25:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_write_pointer;
  logic [2:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic [25:0] head;
  logic [1:0]  head_label;
  logic [1:0]  head_color;
  logic [1:0]  head_count;

  // Store the colors with the decisions
  always_ff @(posedge clk) begin
    if (w_pulse) begin
      colors[w_bank][w_position] <= w_color;
    end
  end

  // Store the info of each closed burst
  always_ff @(posedge clk) begin
    if (burst_close) begin
      info_well[close_bank] <= close_well;
      info_first_index[close_bank] <= close_first_index;
      info_length[close_bank] <= close_length;
      info_call_limit[close_bank] <= close_call_limit;
    end
  end

  // Store each search result for its bank
  always_ff @(posedge clk) begin
    if (search_done) begin
      info_best[search_bank] <= best_state;
    end
  end

  // Start on a pending result or on a search that ends now
  bc_trace_start u_start (
    .active      (active),
    .pending     (pending),
    .search_done (search_done),
    .search_bank (search_bank),
    .trace_bank  (trace_bank),
    .start       (start)
  );

  assign start_state = pending[trace_bank] ? info_best[trace_bank] : best_state;
  assign start_position = 8'(info_length[trace_bank] - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending <= 2'b00;
      search_bank <= 1'b0;
    end else if (start || search_done) begin
      if (search_done) begin
        search_bank <= !search_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (start && (trace_bank == 1'(bank))) begin
          pending[bank] <= 1'b0;
        end else if (search_done && (search_bank == 1'(bank))) begin
          pending[bank] <= 1'b1;
        end
      end
    end
  end

  // Step back one position a cycle
  assign decision = read_data[2*state +: 2];
  assign need_call = {1'b0, position} < work_call_limit;
  assign queue_room = (queue_count != 3'(QUEUE_DEPTH)) || queue_taken;
  assign accept = active && (!need_call || queue_room);
  assign push = accept && need_call;
  assign finish = accept && (position == 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      active <= 1'b0;
    end else if (start || finish) begin
      active <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      state <= start_state;
      position <= start_position;
      work_well <= info_well[trace_bank];
      work_first_index <= info_first_index[trace_bank];
      work_call_limit <= info_call_limit[trace_bank];
    end else if (accept) begin
      state <= {state[3:0], decision};
      position <= position - 8'd1;
    end
  end

  // Decode the start a second time for the survivor read enable alone. In run
  // recovery timed at 1000 ps, the start net, buffered out to the 45 flops
  // that it loads, brought the search result to the survivor bank address
  // 84 ps late. A module of its own keeps the copy apart in synthesis.
  bc_trace_start u_read_start (
    .active      (active),
    .pending     (pending),
    .search_done (search_done),
    .search_bank (search_bank),
    .trace_bank  (trace_bank),
    .start       (read_start)
  );

  // Read the next position, or the same one again after a stall
  assign read_enable = read_start || (active && !finish);

  // Request the store clock from registers alone. The read enable decodes the
  // start late in the cycle, too late for the store gate's enable, so the gate
  // opens whenever a read may follow and the SRAM enables pick the cycles.
  assign read_request = active || (|pending) || search_done;
  assign read_bank = trace_bank;

  // Select the address by the active bit. An idle traceback either starts or
  // reads nothing, so its address can be the start position in every idle
  // cycle, and the start decode stays off the address.
  assign read_address = active ? (accept ? position - 8'd1 : position) : start_position;

  // Queue the call words
  assign color = colors[trace_bank][position];
  assign call_index = work_first_index + {8'd0, position};

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[queue_write_pointer] <= {work_well, call_index, state[5:4], color};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        queue_write_pointer <= (queue_write_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write_pointer + 3'd1;
      end
      if (queue_taken) begin
        queue_read_pointer <= (queue_read_pointer == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read_pointer + 3'd1;
      end
      if (push != queue_taken) begin
        queue_count <= push ? queue_count + 3'd1 : queue_count - 3'd1;
      end
    end
  end

  // Expand the head entry into a call word
  assign head = queue_entry[queue_read_pointer];
  assign head_label = head[3:2];
  assign head_color = head[1:0];
  assign head_count = (head_label == 2'd0) ? 2'd1 : ((head_label == 2'd3) ? 2'd2 : 2'd0);
  assign queue_valid = queue_count != 3'd0;
  assign queue_word = {2'd0, head[25:4], head_label, head_count, (head_count != 2'd0) ? head_color : 2'd0, (head_count == 2'd2) ? head_color : 2'd0};

  // Track which banks still hold a burst to trace
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      written <= 2'b00;
      turn <= 1'b0;
      trace_bank <= 1'b0;
    end else if (burst_start || finish) begin
      if (finish) begin
        trace_bank <= !trace_bank;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (burst_start && (start_bank == 1'(bank))) begin
          written[bank] <= 1'b1;
        end else if (finish && (trace_bank == 1'(bank)) && !turn) begin
          written[bank] <= 1'b0;
        end
      end
      if (burst_start && written[start_bank] && !(finish && (trace_bank == start_bank))) begin
        turn <= 1'b1;
      end else if (finish) begin
        turn <= 1'b0;
      end
    end
  end

  // Admit a burst into a bank still being read only when the reads left are
  // sure to finish before its first write. Every read left may push a call,
  // so the queue and the egress must have room for all of them.
  assign room_total = 5'(QUEUE_DEPTH) - {2'd0, queue_count} + {3'd0, egress_room};
  assign near_end = active && (position < 8'(TURN_WINDOW)) && ({1'b0, position[3:0]} < room_total);

  for (genvar bank = 0; bank < 2; bank++) begin : g_admit
    assign admit_ok[bank] = !written[bank] || (near_end && (trace_bank == 1'(bank)) && !turn);
  end

  // Keep responses out of the egress while a bank turn depends on its room
  assign hold_responses = turn || (active && (position < 8'(TURN_WINDOW)));

  // Open the gate for every register change. A burst starts or closes only
  // while decode holds a record, so the gate takes decode's record valid bit
  // in place of the start and close decisions. Those depend on the admission
  // and the egress room, and that path ran through the egress, the traceback
  // and the ingress back to the gate, 113.5 ps short at the tree stage at
  // 1000 ps (run base_1ghz).
  assign clock_enable = start | active | search_done | record_waiting | w_pulse | queue_taken;

endmodule
