// SRAM wrapper and macro model unit bench
`timescale 1ns / 1ps

module sram_tb;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;
  int   unknown_checks = 0;
  bit   four_state;

  always #5 clk = ~clk;

  logic         table_enable = 1'b0;
  logic         table_write = 1'b0;
  logic [7:0]   table_address = '0;
  logic [31:0]  table_write_data = '0;
  logic [31:0]  table_read_data;

  logic         metric_enable = 1'b0;
  logic         metric_write = 1'b0;
  logic [5:0]   metric_address = '0;
  logic [255:0] metric_write_data = '0;
  logic [255:0] metric_read_data;

  logic         survivor_enable = 1'b0;
  logic         survivor_write = 1'b0;
  logic [7:0]   survivor_address = '0;
  logic [127:0] survivor_write_data = '0;
  logic [127:0] survivor_read_data;

  bc_sram_256x32 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  bc_sram_64x256 u_metric (
    .clk        (clk),
    .enable     (metric_enable),
    .write      (metric_write),
    .address    (metric_address),
    .write_data (metric_write_data),
    .read_data  (metric_read_data)
  );

  bc_sram_256x128 u_survivor (
    .clk        (clk),
    .enable     (survivor_enable),
    .write      (survivor_write),
    .address    (survivor_address),
    .write_data (survivor_write_data),
    .read_data  (survivor_read_data)
  );

  // Reference contents, with a flag for words written at least once
  logic [31:0]  table_model [256];
  logic [255:0] metric_model [64];
  logic [127:0] survivor_model [256];
  bit           table_known [256];
  bit           metric_known [64];
  bit           survivor_known [256];

  // Expected read data in the cycle after an access
  int           table_mode;
  int           metric_mode;
  int           survivor_mode;
  logic [31:0]  table_expected;
  logic [255:0] metric_expected;
  logic [127:0] survivor_expected;

  localparam int SKIP = 0;
  localparam int WORD = 1;
  localparam int UNKNOWN = 2;

  function automatic int read_mode(bit enable, bit known);
    if (!enable) begin
      return UNKNOWN;
    end
    return known ? WORD : SKIP;
  endfunction

  task automatic check_word(string name, int mode, logic [255:0] expected, logic [255:0] actual, int bits);
    logic [255:0] mask;
    mask = (bits == 256) ? '1 : ((256'd1 << bits) - 1);
    if (mode == WORD) begin
      checks++;
      if (((actual ^ expected) & mask) !== '0) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR: %s read %h, expected %h at %0t", name, actual & mask, expected & mask, $time);
        end
      end
    end else if (mode == UNKNOWN && four_state) begin
      unknown_checks++;
      if ((actual & mask) !== ({256{1'bx}} & mask)) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR: %s read %h after a cycle without a read, expected all X at %0t", name, actual & mask, $time);
        end
      end
    end
  endtask

  // Clock once, update the references and check the read data
  task automatic tick();
    @(posedge clk);
    table_mode = read_mode(table_enable, table_known[table_address]);
    table_expected = table_model[table_address];
    if (table_enable && table_write) begin
      table_model[table_address] = table_write_data;
      table_known[table_address] = 1'b1;
    end
    metric_mode = read_mode(metric_enable, metric_known[metric_address]);
    metric_expected = metric_model[metric_address];
    if (metric_enable && metric_write) begin
      metric_model[metric_address] = metric_write_data;
      metric_known[metric_address] = 1'b1;
    end
    survivor_mode = read_mode(survivor_enable, survivor_known[survivor_address]);
    survivor_expected = survivor_model[survivor_address];
    if (survivor_enable && survivor_write) begin
      survivor_model[survivor_address] = survivor_write_data;
      survivor_known[survivor_address] = 1'b1;
    end
    #1;
    check_word("E table", table_mode, 256'(table_expected), 256'(table_read_data), 32);
    check_word("metric bank", metric_mode, metric_expected, metric_read_data, 256);
    check_word("survivor bank", survivor_mode, 256'(survivor_expected), 256'(survivor_read_data), 128);
  endtask

  task automatic idle();
    table_enable = 1'b0;
    metric_enable = 1'b0;
    survivor_enable = 1'b0;
    table_write = 1'($urandom_range(0, 1));
    metric_write = 1'($urandom_range(0, 1));
    survivor_write = 1'($urandom_range(0, 1));
  endtask

  task automatic access_all(bit write, int address, logic [255:0] data);
    table_enable = 1'b1;
    metric_enable = 1'b1;
    survivor_enable = 1'b1;
    table_write = write;
    metric_write = write;
    survivor_write = write;
    table_address = 8'(address);
    metric_address = 6'(address);
    survivor_address = 8'(address);
    table_write_data = data[31:0];
    metric_write_data = data;
    survivor_write_data = data[127:0];
  endtask

  function automatic logic [255:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  initial begin
    four_state = $test$plusargs("four_state");
    $display("sram_tb: %s", four_state ? "four-state, unknown read data checked" : "two-state, unknown read data not checked");
    for (int a = 0; a < 256; a++) begin
      table_known[a] = 1'b0;
      survivor_known[a] = 1'b0;
    end
    for (int a = 0; a < 64; a++) begin
      metric_known[a] = 1'b0;
    end
    idle();
    tick();

    $display("phase: write and read back");
    for (int a = 0; a < 64; a++) begin
      access_all(1'b1, a, random_word());
      tick();
    end
    for (int a = 0; a < 64; a++) begin
      access_all(1'b0, a, random_word());
      tick();
    end

    $display("phase: overwrite, not OR");
    access_all(1'b1, 5, {8{32'hf0f0_f0f0}});
    tick();
    access_all(1'b1, 5, {8{32'h0f0f_0f0f}});
    tick();
    access_all(1'b1, 5, {8{32'h1234_5678}});
    tick();
    access_all(1'b0, 5, '0);
    tick();

    $display("phase: read before write in one cycle");
    access_all(1'b1, 9, {8{32'haaaa_5555}});
    tick();
    access_all(1'b1, 9, {8{32'h5555_aaaa}});
    tick();
    access_all(1'b0, 9, '0);
    tick();

    $display("phase: read data after a cycle without a read");
    for (int i = 0; i < 20; i++) begin
      access_all(1'b0, $urandom_range(0, 63), '0);
      tick();
      idle();
      tick();
      tick();
    end

    $display("phase: random accesses");
    for (int i = 0; i < 4000; i++) begin
      table_enable = 1'($urandom_range(0, 1));
      metric_enable = 1'($urandom_range(0, 1));
      survivor_enable = 1'($urandom_range(0, 1));
      table_write = 1'($urandom_range(0, 1));
      metric_write = 1'($urandom_range(0, 1));
      survivor_write = 1'($urandom_range(0, 1));
      table_address = 8'($urandom_range(0, 255));
      metric_address = 6'($urandom_range(0, 63));
      survivor_address = 8'($urandom_range(0, 255));
      table_write_data = $urandom();
      metric_write_data = random_word();
      survivor_write_data = metric_write_data[255:128];
      tick();
    end

    $display("checks %0d, unknown-data checks %0d", checks, unknown_checks);
    if (errors == 0) begin
      $display("PASS sram_tb");
    end else begin
      $display("FAIL sram_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
