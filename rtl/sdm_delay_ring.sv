// Delay ring

module sdm_delay_ring #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             bank_clk,
  input  logic             enable,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [DEPTH-1:0]            pointer;
  logic [DEPTH-1:0]            entry_clk;
  logic [WIDTH-1:0]            selected [DEPTH];

  // Rotate the write pointer at every edge of the bank
  // The entry under the pointer was written DEPTH edges ago, which is the output of a shift
  // register of that depth.
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      pointer <= DEPTH'(1);
    end else begin
      pointer <= {pointer[DEPTH-2:0], pointer[DEPTH-1]};
    end
  end

  // Clock one entry at each edge
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] value;

    sdm_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable & pointer[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      value <= data_in;
    end

    assign selected[index] = value & {WIDTH{pointer[index]}};
  end

  // Read the entry under the pointer
  always_comb begin
    data_out = '0;
    for (int index = 0; index < DEPTH; index++) begin
      data_out = data_out | selected[index];
    end
  end

endmodule
