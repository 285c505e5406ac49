// Reset synchronizer

module sdm_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic reset_meta;
  logic release_meta;
  logic reset_sync;
  logic reset_retimed;

  // Hold the reset in two flops with asynchronous preset
  // The kit flop has only an inverted output, which is high while rst_n is low. An
  // inverter between the stages keeps the polarity of the released value.
  DFFASRHQNx1_ASAP7_75t_L u_sync_0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (reset_meta)
  );

  assign release_meta = ~reset_meta;

  DFFASRHQNx1_ASAP7_75t_L u_sync_1 (
    .CLK    (clk),
    .D      (release_meta),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (reset_sync)
  );

  // Retime through two ordinary flops
  always_ff @(posedge clk) begin
    reset_retimed <= reset_sync;
    rst <= reset_retimed;
  end

endmodule
