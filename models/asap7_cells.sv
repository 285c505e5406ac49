// ASAP7 sequential cell models

/* verilator lint_off DECLFILENAME */

module ICGx2_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latched;

  // Follow the enables while the clock is low
  // The latch closes as CLK rises, so a register on GCLK sees the enable from the low
  // phase before its edge and never a value that its own edge produces.
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  // Store the complement, with SETN ahead of RESETN
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      state <= 1'b0;
    else if (!RESETN)
      state <= 1'b1;
    else
      state <= ~D;
  end

  assign QN = state;

endmodule
