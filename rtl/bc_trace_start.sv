// Traceback start decode
module bc_trace_start (
  input  logic       active,
  input  logic [1:0] pending,
  input  logic       search_done,
  input  logic       search_bank,
  input  logic       trace_bank,
  output logic       start
);

  assign start = !active && (pending[trace_bank] || (search_done && (search_bank == trace_bank)));

endmodule
