// One copy of the P3 label penalties
module bc_penalty_bank (
  input  logic         clk,
  input  logic         rst_q,
  input  logic [3:0]   word_write,
  input  logic [31:0]  p3_data,
  output logic [127:0] label_penalty
);

  // Group P3 by label, because the 16 units of a label read only its byte of each word
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      label_penalty <= '0;
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (word_write[word]) begin
          for (int label = 0; label < 4; label++) begin
            label_penalty[32*label + 8*word +: 8] <= p3_data[8*label +: 8];
          end
        end
      end
    end
  end

endmodule
