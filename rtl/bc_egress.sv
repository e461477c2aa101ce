// Call stream egress
module bc_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_q,
  output logic        call_valid,
  input  logic        call_ready,
  output logic [31:0] call_data,
  input  logic        queue_valid,
  input  logic [31:0] queue_word,
  output logic        queue_taken,
  input  logic        response_valid,
  input  logic [11:0] response_address,
  input  logic [31:0] response_data,
  output logic        response_taken,
  input  logic        hold_responses,
  output logic [1:0]  room,
  output logic        clock_enable
);

  logic        valid_q;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        second_pending;
  logic        in_ready;
  logic        send_first;
  logic        waiting;
  logic        response_due;
  logic        reserved;
  logic        send_second;
  logic        push;
  logic [31:0] push_word;
  logic        transfer;
  logic        main_load;
  logic        fill;
  logic [31:0] fill_word;
  logic [31:0] data_if_ready;
  logic [31:0] data_if_stalled;
  logic [31:0] skid_if_ready;
  logic [31:0] skid_if_stalled;
  logic [1:0]  free_slots;

  // Send the second half of a response first. A waiting response goes when no
  // call waits, or else after one call. A response that waits outside a hold
  // reserves its two slots, which the room then leaves out, so it may go while
  // a bank turn counts on the room and never waits for more than one hold.
  assign in_ready = !skid_valid;
  assign send_second = in_ready && second_pending;
  assign waiting = response_valid && !second_pending;
  assign response_due = waiting && (reserved || (!hold_responses && !queue_valid));
  assign send_first = in_ready && response_due;
  assign queue_taken = in_ready && !second_pending && queue_valid && !response_due;
  assign push = send_second || queue_taken || send_first;
  assign response_taken = send_second;

  always_comb begin
    push_word = queue_word;
    if (send_second) begin
      push_word = {2'd2, response_address, 2'd0, response_data[15:0]};
    end else if (send_first) begin
      push_word = {2'd1, response_address, 2'd0, response_data[31:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      second_pending <= 1'b0;
    end else if (send_first || send_second) begin
      second_pending <= send_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      reserved <= 1'b0;
    end else if (send_first) begin
      reserved <= 1'b0;
    end else if (waiting && !hold_responses) begin
      reserved <= 1'b1;
    end
  end

  // Drive the port from the skid buffer
  assign call_valid = valid_q & rst_n;
  assign transfer = call_valid & call_ready;
  assign main_load = !valid_q || transfer;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid_q <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (transfer || (!valid_q && push)) begin
        valid_q <= skid_valid | push;
      end
      if (main_load && skid_valid) begin
        skid_valid <= 1'b0;
      end else if (!main_load && push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Form both next words ahead of call_ready, which arrives late from the read
  // buffer across the quadrant and then only selects between them.
  assign fill = skid_valid || push;
  assign fill_word = skid_valid ? skid_data : push_word;
  assign data_if_ready = ((!valid_q || rst_n) && fill) ? fill_word : call_data;
  assign data_if_stalled = (!valid_q && fill) ? fill_word : call_data;
  assign skid_if_ready = (valid_q && !rst_n && push) ? push_word : skid_data;
  assign skid_if_stalled = (valid_q && push) ? push_word : skid_data;

  always_ff @(posedge clk) begin
    call_data <= call_ready ? data_if_ready : data_if_stalled;
  end

  always_ff @(posedge clk) begin
    skid_data <= call_ready ? skid_if_ready : skid_if_stalled;
  end

  // Tell traceback how many call words fit without a transfer
  assign free_slots = 2'(!valid_q) + 2'(!skid_valid);
  assign room = reserved ? 2'd0 : (!second_pending ? free_slots : ((free_slots == 2'd0) ? 2'd0 : free_slots - 2'd1));

  // Keep the gate open while a word waits, since call_ready must not reach it
  assign clock_enable = push | valid_q | skid_valid;

endmodule
