// Activity of the top-level bench from time zero to a given time

`timescale 1ns/1ps

module power_window;

  pde_top_tb bench ();

  real   stop_ns;
  string dump_file;

  // Dump every signal of the engine, then stop the bench at the given time
  initial begin
    if (!$value$plusargs("stop_ns=%f", stop_ns) || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "power_window: +stop_ns and +dump are needed");
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    #(stop_ns);
    $display("power_window: activity dumped up to %0.3f ns", $realtime);
    $finish;
  end

endmodule
