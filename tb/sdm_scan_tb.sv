// Childers-SDM scan shift testbench

`timescale 1ns / 1ps

module sdm_scan_tb;

  localparam int PATTERN_EXTRA = 64;
  localparam int PROGRESS_CYCLES = 500;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire out_valid;
  wire out_first;
  wire out_err;
  wire out_cfg_err;
  wire [41:0] out_llr;
  wire [7:0] scan_out;

  sdm dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_first(1'b0),
    .in_cfg(1'b0),
    .in_llr(42'd0),
    .dec_frame_start(1'b0),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_err(out_err),
    .out_cfg_err(out_cfg_err),
    .out_llr(out_llr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths, inversion and flop samples, written from the netlist
  `include "scan_chains.svh"

  real period_ns = 5.0;
  int seed = 1;
  int cycle = 0;
  int failures = 0;
  int emerged [CHAINS];
  logic [7:0] sent [$];
  logic [MAX_LENGTH-1:0] loaded [CHAINS];
  logic [MAX_LENGTH-1:0] captured [CHAINS];

  task automatic fail(input string reason);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("sdm_scan_tb: cycle %0d: %s", cycle, reason);
  endtask

  // Drive scan_in while the clock is low, then give one rising edge
  task automatic shift_edge(input logic enable);
    logic [7:0] pattern;
    pattern = 8'($urandom);
    scan_en = enable;
    scan_in = pattern;
    sent.push_back(pattern);
    #(period_ns / 2.0) clk = 1'b1;
    #(period_ns / 2.0) clk = 1'b0;
    cycle++;
    if (cycle % PROGRESS_CYCLES == 0)
      $display("sdm_scan_tb: cycle %0d, %0d failures", cycle, failures);
  endtask

  initial begin : run
    int shifts;
    int changed;
    int unknown;
    int total;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("sdm_scan_tb: chain %0d: %0d flops, %sinverted", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERT[chain] ? "" : "not ");
      emerged[chain] = -1;
    end

    // Shift a random pattern through every chain from the unknown start
    // An output must stay unknown until the chain's first value reaches it, so a short
    // chain shows as well as a long one.
    shifts = MAX_LENGTH + PATTERN_EXTRA;
    $display("sdm_scan_tb: shifting %0d cycles with scan_en high", shifts);
    #(period_ns / 2.0);
    for (int step = 0; step < shifts; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < CHAIN_LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain]) && emerged[chain] < 0) begin
            emerged[chain] = step;
            fail($sformatf("chain %0d: scan_out known after %0d shifts, before its %0d flops",
                           chain, step, CHAIN_LENGTH[chain]));
          end
        end else begin
          if (step == CHAIN_LENGTH[chain] && emerged[chain] < 0) begin
            emerged[chain] = step;
            $display("sdm_scan_tb: chain %0d: first value out after %0d shifts", chain, step);
          end
          if (scan_out[chain] !== (sent[step - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain]))
            fail($sformatf("chain %0d: scan_out %b, sent %b %0d shifts before", chain,
                           scan_out[chain], sent[step - CHAIN_LENGTH[chain]][chain],
                           CHAIN_LENGTH[chain]));
        end
      end
      shift_edge(1'b1);
    end

    // Capture once with scan_en low
    sample_chains(loaded);
    $display("sdm_scan_tb: cycle %0d: capture with scan_en low", cycle);
    shift_edge(1'b0);
    sample_chains(captured);
    changed = 0;
    unknown = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < CHAIN_LENGTH[chain]; index++) begin
        total++;
        if ($isunknown(captured[chain][index]))
          unknown++;
        else if (captured[chain][index] !== loaded[chain][index])
          changed++;
      end
    end
    $display("sdm_scan_tb: capture changed %0d of %0d flops, %0d unknown", changed, total,
             unknown);
    if (changed == 0)
      fail("capture changed no flop");

    // Shift the captured values out
    $display("sdm_scan_tb: shifting out %0d cycles", MAX_LENGTH);
    for (int step = 0; step < MAX_LENGTH; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step < CHAIN_LENGTH[chain] && scan_out[chain] !== captured[chain][step])
          fail($sformatf("chain %0d: shift-out %0d gave %b, captured %b", chain, step,
                         scan_out[chain], captured[chain][step]));
      end
      shift_edge(1'b1);
    end

    // Report
    $display("sdm_scan_tb: %0d cycles, %0d failures", cycle, failures);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d failed checks", failures);
      $fatal(1, "sdm_scan_tb stopped");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
