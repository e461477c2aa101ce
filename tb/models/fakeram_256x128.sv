// Behavioural model of fakeram_256x128
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];

  integer word;

  // Read the old word, then overwrite it.
  // An unknown write enable or address turns every word to X, as in the kit model.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {128{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
