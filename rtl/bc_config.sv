// Configuration registers
module bc_config (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         config_write,
  input  logic         config_read,
  input  logic [11:0]  config_address,
  input  logic [31:0]  config_data,
  input  logic         error_gap,
  input  logic         error_overrun,
  input  logic         overrun_possible,
  input  logic         error_unclosed,
  input  logic         error_orphan,
  input  logic         error_type,
  input  logic         burst_open,
  input  logic [5:0]   burst_well,
  input  logic [8:0]   burst_count,
  input  logic         t_pulse,
  input  logic [7:0]   t_wa_index,
  input  logic [7:0]   t_ipd_index,
  output logic         wa_enable,
  output logic         wa_write,
  output logic [7:0]   wa_address,
  output logic [31:0]  wa_write_data,
  input  logic [31:0]  wa_read_data,
  output logic         ipd_enable,
  output logic         ipd_write,
  output logic [7:0]   ipd_address,
  output logic [31:0]  ipd_write_data,
  input  logic [31:0]  ipd_read_data,
  output logic [255:0] p1,
  output logic [255:0] p2,
  output logic         p3_write,
  output logic [15:0]  p3_word_write,
  output logic [31:0]  p3_data,
  input  logic [127:0] p3,
  output logic         gating_enable,
  output logic         read_credit,
  output logic         response_valid,
  output logic [11:0]  response_address,
  output logic [31:0]  response_data,
  input  logic         response_taken,
  output logic         clock_enable
);

  localparam logic [11:0] CONTROL = 12'h220;
  localparam logic [11:0] STATUS = 12'h221;
  localparam int PENALTY_WORDS = 20;
  localparam int HELD_WORDS = 16;
  localparam int ERROR_COUNTERS = 6;
  localparam int RESPONSE_DEPTH = 2;

  // Address classes
  function automatic logic in_wa(input logic [11:0] address);
    return address < 12'h100;
  endfunction

  function automatic logic in_ipd(input logic [11:0] address);
    return (address >= 12'h100) && (address < 12'h200);
  endfunction

  function automatic logic in_penalty(input logic [11:0] address);
    return (address[11:5] == 7'h10) && (address[4:0] < 5'(PENALTY_WORDS));
  endfunction

  function automatic logic in_error(input logic [11:0] address);
    return (address[11:3] == 9'h046) && (address[2:0] < 3'(ERROR_COUNTERS));
  endfunction

  // Registers
  logic [31:0] penalty [HELD_WORDS];
  logic [15:0] error_count [ERROR_COUNTERS];
  logic [5:0]  error_event;
  logic        address_error;
  logic        clear_errors;
  logic        writable;
  logic        readable;
  logic [31:0] sampled;

  // Slot pipeline
  logic        slot_busy;
  logic        t_valid;
  logic        t_write;
  logic [11:0] t_address;
  logic [31:0] t_data;
  logic        l_valid;
  logic        l_write;
  logic [11:0] l_address;
  logic [31:0] l_data;
  logic [31:0] l_value;
  logic [PENALTY_WORDS-1:0] l_select;
  logic        p_valid;
  logic        p_write;
  logic [11:0] p_address;
  logic [PENALTY_WORDS-1:0] p_select;
  logic [31:0] p_data;
  logic [31:0] p_value;

  // Response queue
  logic [43:0] response_entry [RESPONSE_DEPTH];
  logic        response_push;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  response_count;
  logic [1:0]  credit_count;

  // Check the address of a configuration record
  assign writable = in_wa(config_address) || in_ipd(config_address) || in_penalty(config_address) || (config_address == CONTROL);
  assign readable = writable || (config_address == STATUS) || in_error(config_address);
  assign address_error = (config_write && !writable) || (config_read && !readable);

  // Write the control register in stream order
  assign clear_errors = config_write && (config_address == CONTROL) && config_data[1];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      gating_enable <= 1'b1;
    end else if (config_write && (config_address == CONTROL)) begin
      gating_enable <= config_data[0];
    end
  end

  // Count errors, held at the top
  assign error_event = {address_error, error_type, error_orphan, error_unclosed, error_overrun, error_gap};

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < ERROR_COUNTERS; counter++) begin
      if (!rst_q || clear_errors) begin
        error_count[counter] <= 16'd0;
      end else if (error_event[counter] && (error_count[counter] != 16'hffff)) begin
        error_count[counter] <= error_count[counter] + 16'd1;
      end
    end
  end

  // Sample the registers that a read sees in decode
  always_comb begin
    sampled = 32'd0;
    if (config_address == CONTROL) begin
      sampled = {31'd0, gating_enable};
    end else if (config_address == STATUS) begin
      sampled = {7'd0, burst_count, 2'd0, burst_well, 7'd0, burst_open};
    end else if (in_error(config_address)) begin
      sampled = {16'd0, error_count[config_address[2:0]]};
    end
  end

  // Access the tables in stage T
  assign slot_busy = config_write | config_read | t_valid | l_valid | p_valid;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      t_valid <= 1'b0;
      l_valid <= 1'b0;
      p_valid <= 1'b0;
    end else if (slot_busy) begin
      t_valid <= config_write || config_read;
      l_valid <= t_valid;
      p_valid <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (config_write || config_read) begin
      t_write <= config_write;
      t_address <= config_address;
      t_data <= config_write ? config_data : sampled;
    end
  end

  assign wa_enable = t_pulse || (t_valid && in_wa(t_address));
  assign wa_write = t_valid && t_write && in_wa(t_address);
  assign wa_address = t_pulse ? t_wa_index : t_address[7:0];
  assign wa_write_data = t_data;

  assign ipd_enable = t_pulse || (t_valid && in_ipd(t_address));
  assign ipd_write = t_valid && t_write && in_ipd(t_address);
  assign ipd_address = t_pulse ? t_ipd_index : t_address[7:0];
  assign ipd_write_data = t_data;

  // Capture table read data in stage L
  always_ff @(posedge clk) begin
    if (t_valid) begin
      l_write <= t_write;
      l_address <= t_address;
      l_data <= t_data;
    end
  end

  always_comb begin
    l_value = l_data;
    if (!l_write && in_wa(l_address)) begin
      l_value = wa_read_data;
    end else if (!l_write && in_ipd(l_address)) begin
      l_value = ipd_read_data;
    end
  end

  // Decode the penalty word in stage L, so that stage P selects from a register
  for (genvar word = 0; word < PENALTY_WORDS; word++) begin : g_select
    assign l_select[word] = in_penalty(l_address) && (l_address[4:0] == 5'(word));
  end

  // Write and read the penalties in stage P
  always_ff @(posedge clk) begin
    if (l_valid) begin
      p_write <= l_write;
      p_address <= l_address;
      p_data <= l_value;
      p_select <= l_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < HELD_WORDS; word++) begin
      if (!rst_q) begin
        penalty[word] <= 32'd0;
      end else if (p_valid && p_write && p_select[word]) begin
        penalty[word] <= p_data;
      end
    end
  end

  // Write P3 into the ACS array, which holds it among the units
  assign p3_write = p_valid && p_write && (p_select[PENALTY_WORDS-1:HELD_WORDS] != 4'd0);
  assign p3_data = p_data;

  // Copy the P3 write strobe for each bank, one module each, so that every
  // copy drives the enables of its own bank's 128 flops alone. From one
  // register it failed by 59 ps at 1000 ps in run recovery. The copies run on
  // this unit's clock like their originals.
  for (genvar bank = 0; bank < 4; bank++) begin : g_p3_copy
    bc_p3_write_copy u_copy (
      .clk        (clk),
      .rst_q      (rst_q),
      .slot_busy  (slot_busy),
      .l_valid    (l_valid),
      .l_write    (l_write),
      .l_select   (l_select[PENALTY_WORDS-1:HELD_WORDS]),
      .word_write (p3_word_write[4*bank +: 4])
    );
  end

  // A penalty read carries zero data from decode, so the selected word is ORed onto it
  always_comb begin
    p_value = p_data;
    for (int word = 0; word < HELD_WORDS; word++) begin
      p_value = p_value | ({32{p_select[word]}} & penalty[word]);
    end
    for (int word = 0; word < PENALTY_WORDS - HELD_WORDS; word++) begin
      p_value = p_value | ({32{p_select[HELD_WORDS + word]}} & p3[32*word +: 32]);
    end
  end

  // Lay the penalty words out as the branch metric units index them
  for (genvar word = 0; word < 8; word++) begin : g_p1_p2
    assign p1[32*word +: 32] = penalty[word];
    assign p2[32*word +: 32] = penalty[8 + word];
  end

  // Queue the responses in stream order
  assign response_push = p_valid && !p_write;

  always_ff @(posedge clk) begin
    if (response_push) begin
      response_entry[write_pointer] <= {p_address, p_value};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      response_count <= 2'd0;
    end else begin
      if (response_push) begin
        write_pointer <= !write_pointer;
      end
      if (response_taken) begin
        read_pointer <= !read_pointer;
      end
      if (response_push != response_taken) begin
        response_count <= response_push ? response_count + 2'd1 : response_count - 2'd1;
      end
    end
  end

  assign response_valid = response_count != 2'd0;
  assign response_address = response_entry[read_pointer][43:32];
  assign response_data = response_entry[read_pointer][31:0];

  // Admit a read only when its response has a place in the queue
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      credit_count <= 2'(RESPONSE_DEPTH);
    end else if (config_read != response_taken) begin
      credit_count <= config_read ? credit_count - 2'd1 : credit_count + 2'd1;
    end
  end

  assign read_credit = credit_count != 2'd0;

  // Open the gate for every register change. A possible overrun stands in for
  // the overrun itself, whose issue decision waits on the admission through
  // the traceback and the egress. From the egress to this gate, clocked near
  // the root, that path was 44.1 ps short at the tree stage at 1000 ps (run
  // place_margin).
  assign clock_enable = slot_busy | ((error_event & 6'b111101) != 6'd0) | overrun_possible | response_taken;

endmodule
