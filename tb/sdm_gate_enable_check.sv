// Clock-gate enable check

`timescale 1ns / 1ps

package sdm_gate_enable_check_count;
  int gates = 0;
  int armed = 0;
  bit announced = 1'b0;
endpackage

module sdm_gate_enable_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic scan_en,
  input logic gated_clk
);

  // An enable must be known once this many edges have passed, because every case resets first
  localparam int ARM_EDGES = 100;
  localparam int MAX_ERRORS = 5;

  logic  expected;
  logic  judged;
  logic  rose;
  logic  unknown;
  logic  armed;
  int    edge_count;
  int    errors;
  string gate;

  initial begin
    gate = $sformatf("%m");
    expected = 1'b0;
    judged = 1'b0;
    rose = 1'b0;
    unknown = 1'b0;
    armed = 1'b0;
    edge_count = -1;
    errors = 0;
    sdm_gate_enable_check_count::gates++;
  end

  task automatic report(input string what);
    errors++;
    $error("sdm_gate_enable_check: %s: %s at edge %0d", gate, what, edge_count);
    if (errors >= MAX_ERRORS)
      $fatal(1, "sdm_gate_enable_check: %s: stopped after %0d errors", gate, errors);
  endtask

  // Take the enable that the gate's latch holds as the edge rises
  always @(posedge clk) begin
    edge_count++;
    expected = enable | test_enable;
    judged = !$isunknown(expected);
    if (judged && !armed) begin
      armed = 1'b1;
      sdm_gate_enable_check_count::armed++;
    end
    if (armed && !judged)
      report("enable unknown");
    if (armed && test_enable !== scan_en)
      report($sformatf("test enable %b against scan_en %b", test_enable, scan_en));
    if (edge_count == ARM_EDGES && !armed)
      report($sformatf("enable still unknown after %0d edges", ARM_EDGES));
    if (edge_count == ARM_EDGES && !sdm_gate_enable_check_count::announced) begin
      sdm_gate_enable_check_count::announced = 1'b1;
      $display("sdm_gate_enable_check: %0d of %0d clock gates armed at edge %0d",
               sdm_gate_enable_check_count::armed, sdm_gate_enable_check_count::gates,
               ARM_EDGES);
    end
  end

  // Note what the gated clock did in this cycle
  always @(gated_clk) begin
    if (gated_clk === 1'b1)
      rose = 1'b1;
    else if (gated_clk !== 1'b0)
      unknown = 1'b1;
  end

  // Compare the high phase with the enable
  always @(negedge clk) begin
    if (judged) begin
      if (unknown)
        report("gated clock unknown");
      else if (rose && !expected)
        report("gated clock ran with its enable low");
      else if (!rose && expected)
        report("gated clock stayed still with its enable high");
    end
    judged = 1'b0;
    rose = 1'b0;
    unknown = 1'b0;
  end

endmodule

// Attach the check to every clock gate, including those inside the change gates and delay rings
// The testbench's scan_en is probed by name, so that an inverted test enable anywhere on its way
// to a gate shows.
bind sdm_clock_gate sdm_gate_enable_check u_enable_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .scan_en     (sdm_tb.scan_en),
  .gated_clk   (gated_clk)
);
