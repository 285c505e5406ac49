// Change gate

module sdm_change_gate #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             reset,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] next,
  input  logic [WIDTH-1:0] current,
  output logic             gated_clk
);

  logic changed;
  logic load;

  // Pass an edge only where the group takes a new value
  // The reset loads the group whatever it holds, so copies that start unequal become equal.
  assign changed = next != current;
  assign load = enable & (reset | changed);

  sdm_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
