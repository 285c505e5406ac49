// Port activity for synthesis

`timescale 1ns / 1ps

module port_activity;

  sdm_tb bench ();

  string vcd_file = "ports.vcd";

  // Dump the design's ports through the whole run, reset included
  initial begin
    if (!$value$plusargs("vcd_file=%s", vcd_file))
      $display("port_activity: no +vcd_file given, using %s", vcd_file);
    $display("port_activity: dumping the ports of bench.dut to %s", vcd_file);
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
  end

endmodule
