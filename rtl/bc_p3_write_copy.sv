// P3 write copy
module bc_p3_write_copy (
  input  logic       clk,
  input  logic       rst_q,
  input  logic       slot_busy,
  input  logic       l_valid,
  input  logic       l_write,
  input  logic [3:0] l_select,
  output logic [3:0] word_write
);

  logic       p_valid;
  logic       p_write;
  logic [3:0] p_select;

  // Repeat the stage P slot registers of the configuration unit
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      p_valid <= 1'b0;
    end else if (slot_busy) begin
      p_valid <= l_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (l_valid) begin
      p_write <= l_write;
      p_select <= l_select;
    end
  end

  assign word_write = {4{p_valid && p_write}} & p_select;

endmodule
