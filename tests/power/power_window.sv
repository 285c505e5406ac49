// Activity dump for power analysis

`timescale 1ns / 1ps

module power_window;

  sdm_tb bench ();

  string saif_file = "activity.saif";
  real stop_ns = 0.0;

  // Dump the design from the start and stop the run at the given time
  // The simulator counts toggles from time 0 whenever $dumpvars is called, so a window is taken
  // as the difference of two runs that stop at its two ends. Without +stop_ns the bench runs to
  // its own end with no dump.
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      if (stop_ns <= 0.0)
        $fatal(1, "power_window: +stop_ns must be positive");
      if (!$value$plusargs("saif_file=%s", saif_file))
        $display("power_window: no +saif_file given, using %s", saif_file);
      $display("power_window: dumping to %s, stop at %0.3f ns", saif_file, stop_ns);
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
      #(stop_ns);
      $display("power_window: stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
