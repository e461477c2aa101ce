// Record ingress and decode
module bc_ingress (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  output logic        rst_q,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  input  logic        read_credit,
  input  logic [1:0]  admit_ok,
  output logic        config_write,
  output logic        config_read,
  output logic [11:0] config_address,
  output logic [31:0] config_data,
  output logic        error_gap,
  output logic        error_overrun,
  output logic        overrun_possible,
  output logic        error_unclosed,
  output logic        error_orphan,
  output logic        error_type,
  output logic        burst_open,
  output logic [5:0]  burst_well,
  output logic [8:0]  burst_count,
  output logic        burst_start,
  output logic        start_bank,
  output logic        burst_close,
  output logic        record_waiting,
  output logic        close_bank,
  output logic [5:0]  close_well,
  output logic [15:0] close_first_index,
  output logic [8:0]  close_length,
  output logic [8:0]  close_call_limit,
  output logic        t_pulse,
  output logic [7:0]  t_wa_index,
  output logic [7:0]  t_ipd_index,
  output logic        l_pulse,
  output logic        l_match1,
  output logic        l_match2,
  output logic        l_snapshot_read,
  output logic [5:0]  l_well,
  output logic        p_pulse,
  output logic        p_snapshot,
  output logic        a_pulse,
  output logic        a_snapshot_write,
  output logic [5:0]  a_well,
  output logic        w_pulse,
  output logic        w_bank,
  output logic [7:0]  w_position,
  output logic [1:0]  w_color,
  output logic [3:0]  quarter_psum_load,
  output logic [3:0]  quarter_load,
  output logic [3:0]  quarter_step,
  output logic [3:0]  search_start_copy,
  output logic        search_busy,
  output logic        data_enable
);

  // Skid buffer and output register
  logic        ready_q;
  logic        skid_valid;
  logic        skid_next;
  logic [63:0] skid_record;
  logic        record_valid;
  logic [63:0] record;
  logic        accept;
  logic        take;
  logic        record_load;

  // Record fields
  logic [1:0]  kind;
  logic [5:0]  well;
  logic        first;
  logic        last;
  logic        overlap;
  logic        fresh;
  logic [15:0] index;
  logic [1:0]  color;
  logic [3:0]  width_level;
  logic [3:0]  amplitude_level;
  logic [11:0] ipd;

  // Burst state
  logic        open_q;
  logic [5:0]  well_q;
  logic [8:0]  count_q;
  logic [15:0] next_index_q;
  logic [15:0] first_index_q;
  logic        bank_q;
  logic        overlap_set_q;
  logic [7:0]  overlap_position_q;
  logic [1:0]  one_back_color_q;
  logic        one_back_valid_q;
  logic [1:0]  two_back_color_q;
  logic        two_back_valid_q;
  logic        issued_pulse_q;
  logic [1:0]  issued_overlap_q;

  // Per-well snapshot state
  logic [63:0] snapshot_valid;
  logic [1:0]  saved_one_back_color [64];
  logic        saved_one_back_valid [64];
  logic [1:0]  saved_two_back_color [64];
  logic        saved_two_back_valid [64];

  // Decode results
  logic        is_pulse;
  logic        is_write;
  logic        is_read;
  logic        is_reserved;
  logic        member;
  logic        close_old;
  logic        first_blocked;
  logic        issue_first;
  logic        issue_member;
  logic        issue_pulse;
  logic        drop_orphan;
  logic        issue_read;
  logic [7:0]  position;
  logic [8:0]  new_count;
  logic        ends;
  logic        overlap_now;
  logic        snapshot_use;
  logic [1:0]  one_back_color;
  logic        one_back_valid;
  logic [1:0]  two_back_color;
  logic        two_back_valid;
  logic        match1;
  logic        match2;
  logic [15:0] burst_first_index;
  logic        burst_bank;
  logic        has_overlap;
  logic [7:0]  overlap_at;
  logic [8:0]  pulse_call_limit;

  // Pipeline stages
  logic        t_close;
  logic        t_match1;
  logic        t_match2;
  logic        t_first;
  logic        t_snapshot;
  logic        t_end;
  logic        t_overlap;
  logic [5:0]  t_well;
  logic [7:0]  t_position;
  logic [1:0]  t_color;
  logic        t_bank;
  logic        l_close;
  logic        l_first;
  logic        l_snapshot;
  logic        l_end;
  logic        l_overlap;
  logic [7:0]  l_position;
  logic [1:0]  l_color;
  logic        l_bank;
  logic        p_close;
  logic        p_end;
  logic        p_overlap;
  logic [5:0]  p_well;
  logic [7:0]  p_position;
  logic [1:0]  p_color;
  logic        p_bank;
  logic        a_close;
  logic        a_end;
  logic        a_overlap;
  logic [7:0]  a_position;
  logic [1:0]  a_color;
  logic        a_bank;
  logic        w_end;
  logic        pipe_busy;
  logic        advance;
  logic [2:0]  search_delay;
  logic        search_start;

  // Register the reset at the west edge
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Accept records
  assign rec_ready = ready_q & rst_n;
  assign accept = rec_valid & rec_ready;
  assign record_load = !record_valid || take;
  assign skid_next = record_load ? 1'b0 : (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q <= 1'b0;
      skid_valid <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      ready_q <= !skid_next;
      skid_valid <= skid_next;
      if (record_load) begin
        record_valid <= skid_valid | accept;
      end
    end
  end

  // Load the record and skid registers in four slices, each enabled by its own
  // copy of the load decode in a module of its own. From one decode, repair
  // buffered the enable of all 128 flops as a chain of a dozen buffers, 295 ps
  // on the path from the admission at 1000 ps (run place_margin).
  for (genvar slice = 0; slice < 4; slice++) begin : g_record_slice
    logic record_enable;
    logic skid_enable;

    bc_record_enable u_enable (
      .record_valid  (record_valid),
      .take          (take),
      .skid_valid    (skid_valid),
      .accept        (accept),
      .record_enable (record_enable),
      .skid_enable   (skid_enable)
    );

    always_ff @(posedge data_clk) begin
      if (record_enable) begin
        record[16*slice +: 16] <= skid_valid ? skid_record[16*slice +: 16] : rec_data[16*slice +: 16];
      end
    end

    always_ff @(posedge data_clk) begin
      if (skid_enable) begin
        skid_record[16*slice +: 16] <= rec_data[16*slice +: 16];
      end
    end
  end

  // Split the record
  assign kind = record[63:62];
  assign well = record[61:56];
  assign first = record[55];
  assign last = record[54];
  assign overlap = record[53];
  assign fresh = record[52];
  assign index = record[51:36];
  assign color = record[35:34];
  assign width_level = record[33:30];
  assign amplitude_level = record[25:22];
  assign ipd = record[17:6];

  assign is_pulse = record_valid && (kind == 2'd0);
  assign is_write = record_valid && (kind == 2'd1);
  assign is_read = record_valid && (kind == 2'd2);
  assign is_reserved = record_valid && (kind == 2'd3);

  // Decide what the record does this cycle
  assign member = open_q && (well_q == well);
  assign close_old = is_pulse && first && open_q;

  // A first pulse waits for a free ACS cycle before its load, for a free
  // metric store port, and for its survivor bank.
  assign first_blocked = issued_pulse_q || issued_overlap_q[1] || !admit_ok[!bank_q];

  assign issue_first = is_pulse && first && !open_q && !first_blocked;
  assign issue_member = is_pulse && !first && member;
  assign issue_pulse = issue_first || issue_member;
  assign drop_orphan = is_pulse && !first && !member;
  assign issue_read = is_read && read_credit;
  assign take = issue_pulse || drop_orphan || is_write || issue_read || is_reserved;

  // Place the pulse in its burst
  assign position = first ? 8'd0 : count_q[7:0];
  assign new_count = {1'b0, position} + 9'd1;
  assign ends = last || (new_count == 9'd256);
  assign overlap_now = issue_pulse && overlap && (first || !overlap_set_q);

  // Restore or continue the color history
  assign snapshot_use = first && !fresh && snapshot_valid[well];
  assign one_back_color = first ? saved_one_back_color[well] : one_back_color_q;
  assign one_back_valid = first ? (snapshot_use && saved_one_back_valid[well]) : one_back_valid_q;
  assign two_back_color = first ? saved_two_back_color[well] : two_back_color_q;
  assign two_back_valid = first ? (snapshot_use && saved_two_back_valid[well]) : two_back_valid_q;
  assign match1 = one_back_valid && (one_back_color == color);
  assign match2 = two_back_valid && (two_back_color == color);

  // Update the burst state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      open_q <= 1'b0;
      count_q <= 9'd0;
      bank_q <= 1'b1;
      overlap_set_q <= 1'b0;
    end else if (close_old) begin
      open_q <= 1'b0;
      count_q <= 9'd0;
    end else if (issue_pulse) begin
      open_q <= !ends;
      count_q <= ends ? 9'd0 : new_count;
      overlap_set_q <= overlap || (!first && overlap_set_q);
      if (first) begin
        bank_q <= !bank_q;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (issue_pulse) begin
      next_index_q <= index + 16'd1;
      one_back_color_q <= color;
      one_back_valid_q <= 1'b1;
      two_back_color_q <= one_back_color;
      two_back_valid_q <= one_back_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (issue_first) begin
      well_q <= well;
      first_index_q <= index;
    end
  end

  always_ff @(posedge data_clk) begin
    if (overlap_now) begin
      overlap_position_q <= position;
    end
  end

  // Remember the last two issued slots
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      issued_pulse_q <= 1'b0;
      issued_overlap_q <= 2'b00;
    end else begin
      issued_pulse_q <= issue_pulse;
      issued_overlap_q <= {issued_overlap_q[0], overlap_now};
    end
  end

  // Save the snapshot state of the well at its overlap pulse
  always_ff @(posedge data_clk) begin
    if (!rst_q) begin
      snapshot_valid <= 64'd0;
    end else if (overlap_now) begin
      snapshot_valid[well] <= 1'b1;
    end
  end

  always_ff @(posedge data_clk) begin
    if (overlap_now) begin
      saved_one_back_color[well] <= one_back_color;
      saved_one_back_valid[well] <= one_back_valid;
      saved_two_back_color[well] <= two_back_color;
      saved_two_back_valid[well] <= two_back_valid;
    end
  end

  // Report configuration records
  assign config_write = is_write;
  assign config_read = issue_read;
  assign config_address = record[61:50];
  assign config_data = record[31:0];

  // Report errors and status
  assign error_gap = issue_member && (index != next_index_q);
  assign error_overrun = issue_pulse && ends && !last;

  // Flag a possible overrun for the configuration gate without the admission,
  // which runs through the traceback and the egress
  assign overrun_possible = is_pulse && ends && !last;
  assign error_unclosed = close_old;
  assign error_orphan = drop_orphan;
  assign error_type = is_reserved;

  assign burst_open = open_q;
  assign burst_well = open_q ? well_q : 6'd0;
  assign burst_count = count_q;

  // Report burst opens and closes
  assign burst_first_index = first ? index : first_index_q;
  assign burst_bank = first ? !bank_q : bank_q;
  assign has_overlap = overlap_now || (!first && overlap_set_q);
  assign overlap_at = overlap_now ? position : overlap_position_q;
  assign pulse_call_limit = has_overlap ? {1'b0, overlap_at} : new_count;

  assign burst_start = issue_first;
  assign start_bank = !bank_q;

  assign burst_close = close_old || (issue_pulse && ends);

  // Tell the traceback gate, from a register, that decode may start or close a burst
  assign record_waiting = record_valid;
  assign close_bank = close_old ? bank_q : burst_bank;
  assign close_well = close_old ? well_q : well;
  assign close_first_index = close_old ? first_index_q : burst_first_index;
  assign close_length = close_old ? count_q : new_count;
  assign close_call_limit = close_old ? (overlap_set_q ? {1'b0, overlap_position_q} : count_q) : pulse_call_limit;

  // Move the slots down the pipeline
  assign pipe_busy = t_pulse | t_close | l_pulse | l_close | p_pulse | p_close | a_pulse | a_close | w_pulse;
  assign advance = issue_pulse | close_old | pipe_busy;

  always_ff @(posedge data_clk) begin
    if (!rst_q) begin
      t_pulse <= 1'b0;
      t_close <= 1'b0;
      l_pulse <= 1'b0;
      l_close <= 1'b0;
      p_pulse <= 1'b0;
      p_close <= 1'b0;
      a_pulse <= 1'b0;
      a_close <= 1'b0;
      w_pulse <= 1'b0;
    end else if (advance) begin
      t_pulse <= issue_pulse;
      t_close <= close_old;
      l_pulse <= t_pulse;
      l_close <= t_close;
      p_pulse <= l_pulse;
      p_close <= l_close;
      a_pulse <= p_pulse;
      a_close <= p_close;
      w_pulse <= a_pulse;
    end
  end

  // Load stage T with the table indexes
  always_ff @(posedge data_clk) begin
    if (issue_pulse) begin
      t_wa_index <= {width_level, amplitude_level};
      t_ipd_index <= (ipd[11:8] != 4'd0) ? 8'hff : ipd[7:0];
      t_match1 <= match1;
      t_match2 <= match2;
      t_first <= first;
      t_snapshot <= snapshot_use;
      t_end <= ends;
      t_overlap <= overlap_now;
      t_well <= well;
      t_position <= position;
      t_color <= color;
      t_bank <= burst_bank;
    end
  end

  // Load stage L for the label sums and snapshot read
  always_ff @(posedge data_clk) begin
    if (t_pulse) begin
      l_match1 <= t_match1;
      l_match2 <= t_match2;
      l_first <= t_first;
      l_snapshot <= t_snapshot;
      l_end <= t_end;
      l_overlap <= t_overlap;
      l_well <= t_well;
      l_position <= t_position;
      l_color <= t_color;
      l_bank <= t_bank;
    end
  end

  assign l_snapshot_read = l_pulse && l_first && l_snapshot;

  // Load stage P for the partial sums and metric load
  always_ff @(posedge data_clk) begin
    if (l_pulse) begin
      p_snapshot <= l_snapshot;
      p_end <= l_end;
      p_overlap <= l_overlap;
      p_well <= l_well;
      p_position <= l_position;
      p_color <= l_color;
      p_bank <= l_bank;
    end
  end

  // Load stage A for the step and snapshot write
  always_ff @(posedge data_clk) begin
    if (p_pulse) begin
      a_end <= p_end;
      a_overlap <= p_overlap;
      a_well <= p_well;
      a_position <= p_position;
      a_color <= p_color;
      a_bank <= p_bank;
    end
  end

  assign a_snapshot_write = a_pulse && a_overlap;

  // Load stage W for the survivor and color writes
  always_ff @(posedge data_clk) begin
    if (a_pulse) begin
      w_end <= a_end;
      w_position <= a_position;
      w_color <= a_color;
      w_bank <= a_bank;
    end
  end

  // Start the minimum search on the final metrics of a burst. A burst closed
  // by the next first pulse has its close slot in A in the cycle of that
  // pulse's load, which is the last cycle that still holds the final metrics.
  assign search_start = a_close || (w_pulse && w_end);

  always_ff @(posedge data_clk) begin
    if (!rst_q) begin
      search_delay <= 3'd0;
    end else if (search_busy) begin
      search_delay <= {search_delay[1:0], search_start};
    end
  end

  assign search_busy = search_start || (search_delay != 3'd0);

  // Copy the partial-sum load, step and load strobes for each quarter of the
  // ACS array, the 16 units that one P3 bank serves. From single registers
  // they spread across the die to every unit, and run recovery timed at
  // 1000 ps failed the partial-sum load by 35 ps. The step also failed after
  // the clock tree at 900 MHz. The copies run on the data clock of their
  // originals, so that they change in the same cycles, also under reset, and
  // each is a module of its own, so that synthesis does not merge them.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_acs_copy
    bc_acs_strobe_copy u_copy (
      .clk       (data_clk),
      .rst_q     (rst_q),
      .advance   (advance),
      .l_pulse   (l_pulse),
      .l_first   (l_first),
      .psum_load (quarter_psum_load[quarter]),
      .load      (quarter_load[quarter]),
      .step      (quarter_step[quarter])
    );
  end

  // Copy the search start for each group of four first-stage comparators of
  // the minimum search, 52 flops each. From one register it failed by 34 ps at
  // 1000 ps in run recovery.
  for (genvar group = 0; group < 4; group++) begin : g_search_copy
    bc_search_start_copy u_copy (
      .clk     (data_clk),
      .rst_q   (rst_q),
      .advance (advance),
      .p_close (p_close),
      .a_pulse (a_pulse),
      .a_end   (a_end),
      .start   (search_start_copy[group])
    );
  end

  // Open the data gate for every register change. A waiting record stands in
  // for the issue and close decisions, which wait on the admission through
  // the traceback and the egress, too late for a gate clocked near the root.
  assign data_enable = accept | skid_valid | record_valid | pipe_busy | search_busy;

endmodule
