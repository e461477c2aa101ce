// ACS strobe copy
module bc_acs_strobe_copy (
  input  logic clk,
  input  logic rst_q,
  input  logic advance,
  input  logic l_pulse,
  input  logic l_first,
  output logic psum_load,
  output logic load,
  output logic step
);

  logic p_pulse;
  logic p_first;
  logic a_pulse;

  // Repeat the slot registers of stages P and A
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      p_pulse <= 1'b0;
      a_pulse <= 1'b0;
    end else if (advance) begin
      p_pulse <= l_pulse;
      a_pulse <= p_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (l_pulse) begin
      p_first <= l_first;
    end
  end

  assign psum_load = p_pulse;
  assign load = p_pulse && p_first;
  assign step = a_pulse;

endmodule
