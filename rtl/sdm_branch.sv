// Branch metrics

module sdm_branch #(
  parameter int COPIES = 4
) (
  input  logic                   clk,
  input  logic [4:0]             llr_bit1,
  input  logic [4:0]             llr_bit0,
  output logic [COPIES-1:0][5:0] gamma_1,
  output logic [COPIES-1:0][5:0] gamma_2,
  output logic [COPIES-1:0][5:0] gamma_3
);

  logic [5:0] bit1;
  logic [5:0] bit0;
  logic [5:0] next_1;
  logic [5:0] next_2;
  logic [5:0] next_3;

  // Negate the labelled sums
  assign bit1 = {llr_bit1[4], llr_bit1};
  assign bit0 = {llr_bit0[4], llr_bit0};
  assign next_1 = -bit0;
  assign next_2 = -bit1 - bit0;
  assign next_3 = -bit1;

  // Register one copy per group of loads
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      gamma_1[copy] <= next_1;
      gamma_2[copy] <= next_2;
      gamma_3[copy] <= next_3;
    end
  end

endmodule
