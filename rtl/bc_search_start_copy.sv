// Search start copy
module bc_search_start_copy (
  input  logic clk,
  input  logic rst_q,
  input  logic advance,
  input  logic p_close,
  input  logic a_pulse,
  input  logic a_end,
  output logic start
);

  logic a_close;
  logic w_pulse;
  logic w_end;

  // Repeat the slot registers that decode the search start
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      a_close <= 1'b0;
      w_pulse <= 1'b0;
    end else if (advance) begin
      a_close <= p_close;
      w_pulse <= a_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (a_pulse) begin
      w_end <= a_end;
    end
  end

  assign start = a_close || (w_pulse && w_end);

endmodule
