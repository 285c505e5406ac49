// Change-gate reset check

`timescale 1ns / 1ps

package sdm_change_gate_reset_count;
  int gates = 0;
  bit announced = 1'b0;
endpackage

module sdm_change_gate_reset_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             reset,
  input logic             test_enable,
  input logic             load,
  input logic [WIDTH-1:0] current,
  input logic             gated_clk
);

  localparam int MAX_ERRORS = 5;

  logic  loading;
  logic  rose;
  logic  unknown;
  logic  was_reset;
  logic  released;
  int    edge_count;
  int    errors;
  string gate;

  initial begin
    gate = $sformatf("%m");
    loading = 1'b0;
    rose = 1'b0;
    unknown = 1'b0;
    was_reset = 1'b0;
    released = 1'b0;
    edge_count = -1;
    errors = 0;
    sdm_change_gate_reset_count::gates++;
  end

  task automatic report(input string what);
    errors++;
    $error("sdm_change_gate_reset_check: %s: %s at edge %0d", gate, what, edge_count);
    if (errors >= MAX_ERRORS)
      $fatal(1, "sdm_change_gate_reset_check: %s: stopped after %0d errors", gate, errors);
  endtask

  // Sample the gate as the edge rises, before the edge's own loads
  always @(posedge clk) begin
    edge_count++;
    loading = reset === 1'b1 && test_enable === 1'b0;

    // Check the group at the first edge after each internal reset, and the enable from then on
    if (reset === 1'b0 && was_reset) begin
      released = 1'b1;
      if ($isunknown(current))
        report("group unknown after the reset");
    end
    if (released && test_enable === 1'b0 && $isunknown(load))
      report("enable unknown after the reset");
    if (released && !sdm_change_gate_reset_count::announced) begin
      sdm_change_gate_reset_count::announced = 1'b1;
      $display("sdm_change_gate_reset_check: checking %0d change gates from edge %0d",
               sdm_change_gate_reset_count::gates, edge_count);
    end
    was_reset = reset === 1'b1;
  end

  // Note what the gated clock did in this cycle
  always @(gated_clk) begin
    if (gated_clk === 1'b1)
      rose = 1'b1;
    else if (gated_clk !== 1'b0)
      unknown = 1'b1;
  end

  // Require a clean pulse at every edge of the internal reset
  always @(negedge clk) begin
    if (loading && (unknown || !rose))
      report(unknown ? "gated clock unknown while the reset acts"
                     : "no load while the reset acts");
    loading = 1'b0;
    rose = 1'b0;
    unknown = 1'b0;
  end

endmodule

// Attach the check to every change gate
// The internal reset is taken from the macro by name, not from the gate's port, so that a gate
// cut off from the reset fails too.
bind sdm_change_gate sdm_change_gate_reset_check #(
  .WIDTH (WIDTH)
) u_reset_check (
  .clk         (clk),
  .reset       (dut.rst),
  .test_enable (test_enable),
  .load        (load),
  .current     (current),
  .gated_clk   (gated_clk)
);
