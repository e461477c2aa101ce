// Workload activity dump

module idle_power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  string vcd_path;

  basecaller_tb bench ();

  // Dump the netlist from the opening of the load window to the end of the run.
  // $dumpoff has no effect in this simulator, so the windows are cut from the file afterwards.
  initial begin
    if (!$value$plusargs("vcd=%s", vcd_path)) begin
      vcd_path = "activity.vcd";
    end
    wait (bench.window_open === 1'b1);
    $display("idle_power_tb: dumping to %s from %0.3f ns", vcd_path, $realtime);
    $dumpfile(vcd_path);
    $dumpvars(0, bench.dut);
  end

endmodule
