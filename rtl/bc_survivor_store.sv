// Survivor store
module bc_survivor_store (
  input  logic         clk,
  input  logic         w_pulse,
  input  logic         w_bank,
  input  logic [7:0]   w_position,
  input  logic [127:0] decisions,
  input  logic         read_enable,
  input  logic         read_request,
  input  logic         read_bank,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  output logic         clock_enable
);

  logic [127:0] bank_data [2];
  logic         read_bank_q;

  // Write the decision word at its position, else serve the traceback read
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic write;
    logic enable;

    assign write = w_pulse && (w_bank == 1'(bank));
    assign enable = write || (read_enable && (read_bank == 1'(bank)));

    bc_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (write ? w_position : read_address),
      .write_data (decisions),
      .read_data  (bank_data[bank])
    );
  end

  // Return the data of the bank read last cycle
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = bank_data[read_bank_q];

  assign clock_enable = w_pulse | read_request;

endmodule
