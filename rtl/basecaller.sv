// Viterbi pulse-to-base caller
module basecaller #(
  parameter int METRIC_WIDTH = 11
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [63:0] rec_data,
  output logic        call_valid,
  input  logic        call_ready,
  output logic [31:0] call_data,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and reset
  logic rst_q;
  logic gating_enable;
  logic gate_open;
  logic ingress_clk;
  logic config_clk;
  logic branch_clk;
  logic acs_clk;
  logic search_clk;
  logic store_clk;
  logic traceback_clk;
  logic egress_clk;
  logic ingress_enable;
  logic config_enable;
  logic search_busy;
  logic metric_store_enable;
  logic survivor_store_enable;
  logic traceback_enable;
  logic egress_enable;

  // Decode to configuration
  logic        config_write;
  logic        config_read;
  logic [11:0] config_address;
  logic [31:0] config_data;
  logic        error_gap;
  logic        error_overrun;
  logic        overrun_possible;
  logic        error_unclosed;
  logic        error_orphan;
  logic        error_type;
  logic        burst_open;
  logic [5:0]  burst_well;
  logic [8:0]  burst_count;
  logic        read_credit;

  // Decode to traceback
  logic [1:0]  admit_ok;
  logic        burst_start;
  logic        start_bank;
  logic        burst_close;
  logic        record_waiting;
  logic        close_bank;
  logic [5:0]  close_well;
  logic [15:0] close_first_index;
  logic [8:0]  close_length;
  logic [8:0]  close_call_limit;

  // Pulse pipeline
  logic        t_pulse;
  logic [7:0]  t_wa_index;
  logic [7:0]  t_ipd_index;
  logic        l_pulse;
  logic        l_match1;
  logic        l_match2;
  logic        l_snapshot_read;
  logic [5:0]  l_well;
  logic        p_pulse;
  logic        p_snapshot;
  logic        a_pulse;
  logic        a_snapshot_write;
  logic [5:0]  a_well;
  logic        w_pulse;
  logic        w_bank;
  logic [7:0]  w_position;
  logic [1:0]  w_color;
  logic [3:0]  quarter_psum_load;
  logic [3:0]  quarter_load;
  logic [3:0]  quarter_step;
  logic [3:0]  search_start_copy;

  // Emission tables
  logic        wa_enable;
  logic        wa_write;
  logic [7:0]  wa_address;
  logic [31:0] wa_write_data;
  logic [31:0] wa_read_data;
  logic        ipd_enable;
  logic        ipd_write;
  logic [7:0]  ipd_address;
  logic [31:0] ipd_write_data;
  logic [31:0] ipd_read_data;

  // Trellis
  logic [255:0]              p1;
  logic [255:0]              p2;
  logic                      p3_write;
  logic [15:0]               p3_word_write;
  logic [31:0]               p3_data;
  logic [127:0]              p3;
  logic [511:0]              partial_sum;
  logic [64*METRIC_WIDTH-1:0] load_metrics;
  logic [64*METRIC_WIDTH-1:0] metrics;
  logic [127:0]              decisions;
  logic                      search_done;
  logic [5:0]                best_state;

  // Traceback and egress
  logic         read_enable;
  logic         read_request;
  logic         read_bank;
  logic [7:0]   read_address;
  logic [127:0] read_data;
  logic [1:0]   egress_room;
  logic         hold_responses;
  logic         queue_valid;
  logic [31:0]  queue_word;
  logic         queue_taken;
  logic         response_valid;
  logic [11:0]  response_address;
  logic [31:0]  response_data;
  logic         response_taken;

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = 8'd0;

  // Open every gate in reset and when gating is disabled
  assign gate_open = !rst_q || !gating_enable;

  bc_clock_gate u_ingress_gate (
    .clk         (clk_core),
    .enable      (ingress_enable | gate_open),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  bc_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_enable | gate_open),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  bc_clock_gate u_branch_gate (
    .clk         (clk_core),
    .enable      (l_pulse | wa_enable | ipd_enable | gate_open),
    .test_enable (scan_en),
    .gated_clk   (branch_clk)
  );

  bc_clock_gate u_acs_gate (
    .clk         (clk_core),
    .enable      (p_pulse | a_pulse | p3_write | gate_open),
    .test_enable (scan_en),
    .gated_clk   (acs_clk)
  );

  bc_clock_gate u_search_gate (
    .clk         (clk_core),
    .enable      (search_busy | gate_open),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  bc_clock_gate u_store_gate (
    .clk         (clk_core),
    .enable      (metric_store_enable | survivor_store_enable | gate_open),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  bc_clock_gate u_traceback_gate (
    .clk         (clk_core),
    .enable      (traceback_enable | gate_open),
    .test_enable (scan_en),
    .gated_clk   (traceback_clk)
  );

  bc_clock_gate u_egress_gate (
    .clk         (clk_core),
    .enable      (egress_enable | gate_open),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // Records in, decode and pulse pipeline
  bc_ingress u_ingress (
    .clk               (clk_core),
    .data_clk          (ingress_clk),
    .rst_n             (rst_n),
    .rst_q             (rst_q),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .read_credit       (read_credit),
    .admit_ok          (admit_ok),
    .config_write      (config_write),
    .config_read       (config_read),
    .config_address    (config_address),
    .config_data       (config_data),
    .error_gap         (error_gap),
    .error_overrun     (error_overrun),
    .overrun_possible  (overrun_possible),
    .error_unclosed    (error_unclosed),
    .error_orphan      (error_orphan),
    .error_type        (error_type),
    .burst_open        (burst_open),
    .burst_well        (burst_well),
    .burst_count       (burst_count),
    .burst_start       (burst_start),
    .start_bank        (start_bank),
    .burst_close       (burst_close),
    .record_waiting    (record_waiting),
    .close_bank        (close_bank),
    .close_well        (close_well),
    .close_first_index (close_first_index),
    .close_length      (close_length),
    .close_call_limit  (close_call_limit),
    .t_pulse           (t_pulse),
    .t_wa_index        (t_wa_index),
    .t_ipd_index       (t_ipd_index),
    .l_pulse           (l_pulse),
    .l_match1          (l_match1),
    .l_match2          (l_match2),
    .l_snapshot_read   (l_snapshot_read),
    .l_well            (l_well),
    .p_pulse           (p_pulse),
    .p_snapshot        (p_snapshot),
    .a_pulse           (a_pulse),
    .a_snapshot_write  (a_snapshot_write),
    .a_well            (a_well),
    .w_pulse           (w_pulse),
    .w_bank            (w_bank),
    .w_position        (w_position),
    .w_color           (w_color),
    .quarter_psum_load (quarter_psum_load),
    .quarter_load      (quarter_load),
    .quarter_step      (quarter_step),
    .search_start_copy (search_start_copy),
    .search_busy       (search_busy),
    .data_enable       (ingress_enable)
  );

  // Tables, penalties, control, status and error counters
  bc_config u_config (
    .clk              (config_clk),
    .rst_q            (rst_q),
    .config_write     (config_write),
    .config_read      (config_read),
    .config_address   (config_address),
    .config_data      (config_data),
    .error_gap        (error_gap),
    .error_overrun    (error_overrun),
    .overrun_possible (overrun_possible),
    .error_unclosed   (error_unclosed),
    .error_orphan     (error_orphan),
    .error_type       (error_type),
    .burst_open       (burst_open),
    .burst_well       (burst_well),
    .burst_count      (burst_count),
    .t_pulse          (t_pulse),
    .t_wa_index       (t_wa_index),
    .t_ipd_index      (t_ipd_index),
    .wa_enable        (wa_enable),
    .wa_write         (wa_write),
    .wa_address       (wa_address),
    .wa_write_data    (wa_write_data),
    .wa_read_data     (wa_read_data),
    .ipd_enable       (ipd_enable),
    .ipd_write        (ipd_write),
    .ipd_address      (ipd_address),
    .ipd_write_data   (ipd_write_data),
    .ipd_read_data    (ipd_read_data),
    .p1               (p1),
    .p2               (p2),
    .p3_write         (p3_write),
    .p3_word_write    (p3_word_write),
    .p3_data          (p3_data),
    .p3               (p3),
    .gating_enable    (gating_enable),
    .read_credit      (read_credit),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_taken   (response_taken),
    .clock_enable     (config_enable)
  );

  bc_sram_256x32 u_wa_table (
    .clk        (branch_clk),
    .enable     (wa_enable),
    .write      (wa_write),
    .address    (wa_address),
    .write_data (wa_write_data),
    .read_data  (wa_read_data)
  );

  bc_sram_256x32 u_ipd_table (
    .clk        (branch_clk),
    .enable     (ipd_enable),
    .write      (ipd_write),
    .address    (ipd_address),
    .write_data (ipd_write_data),
    .read_data  (ipd_read_data)
  );

  // Branch metrics and trellis
  bc_branch_metric u_branch_metric (
    .clk         (branch_clk),
    .label_load  (l_pulse),
    .wa_costs    (wa_read_data),
    .ipd_costs   (ipd_read_data),
    .match1      (l_match1),
    .match2      (l_match2),
    .p1          (p1),
    .p2          (p2),
    .partial_sum (partial_sum)
  );

  bc_acs_array #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_acs_array (
    .clk           (acs_clk),
    .rst_q         (rst_q),
    .psum_load     (quarter_psum_load),
    .partial_sum   (partial_sum),
    .p3_word_write (p3_word_write),
    .p3_data       (p3_data),
    .p3            (p3),
    .step          (quarter_step),
    .load          (quarter_load),
    .load_metrics  (load_metrics),
    .metrics       (metrics),
    .decisions     (decisions)
  );

  bc_min_search #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_min_search (
    .clk        (search_clk),
    .rst_n      (rst_q),
    .start      (search_start_copy),
    .metrics    (metrics),
    .done       (search_done),
    .best_state (best_state)
  );

  // Snapshots and survivors
  bc_metric_store #(
    .METRIC_WIDTH(METRIC_WIDTH)
  ) u_metric_store (
    .clk              (store_clk),
    .l_snapshot_read  (l_snapshot_read),
    .l_well           (l_well),
    .a_snapshot_write (a_snapshot_write),
    .a_well           (a_well),
    .metrics          (metrics),
    .p_snapshot       (p_snapshot),
    .load_metrics     (load_metrics),
    .clock_enable     (metric_store_enable)
  );

  bc_survivor_store u_survivor_store (
    .clk          (store_clk),
    .w_pulse      (w_pulse),
    .w_bank       (w_bank),
    .w_position   (w_position),
    .decisions    (decisions),
    .read_enable  (read_enable),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_data    (read_data),
    .clock_enable (survivor_store_enable)
  );

  // Traceback and calls out
  bc_traceback u_traceback (
    .clk               (traceback_clk),
    .rst_q             (rst_q),
    .burst_start       (burst_start),
    .start_bank        (start_bank),
    .burst_close       (burst_close),
    .record_waiting    (record_waiting),
    .close_bank        (close_bank),
    .close_well        (close_well),
    .close_first_index (close_first_index),
    .close_length      (close_length),
    .close_call_limit  (close_call_limit),
    .search_done       (search_done),
    .best_state        (best_state),
    .w_pulse           (w_pulse),
    .w_bank            (w_bank),
    .w_position        (w_position),
    .w_color           (w_color),
    .read_enable       (read_enable),
    .read_request      (read_request),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_data         (read_data),
    .egress_room       (egress_room),
    .queue_taken       (queue_taken),
    .queue_valid       (queue_valid),
    .queue_word        (queue_word),
    .admit_ok          (admit_ok),
    .hold_responses    (hold_responses),
    .clock_enable      (traceback_enable)
  );

  bc_egress u_egress (
    .clk              (egress_clk),
    .rst_n            (rst_n),
    .rst_q            (rst_q),
    .call_valid       (call_valid),
    .call_ready       (call_ready),
    .call_data        (call_data),
    .queue_valid      (queue_valid),
    .queue_word       (queue_word),
    .queue_taken      (queue_taken),
    .response_valid   (response_valid),
    .response_address (response_address),
    .response_data    (response_data),
    .response_taken   (response_taken),
    .hold_responses   (hold_responses),
    .room             (egress_room),
    .clock_enable     (egress_enable)
  );

endmodule
