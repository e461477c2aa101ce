// Behavioural model of fakeram7_256x32
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];

  integer word;

  // Read the old word, then overwrite it
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {32{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
