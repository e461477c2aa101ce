// Behavioural model of fakeram7_64x256
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];

  integer word;

  // Read the old word, then overwrite it.
  // An unknown write enable or address turns every word to X, as in the kit model.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (word = 0; word < 64; word = word + 1) begin
          memory[word] <= {256{1'bx}};
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule
