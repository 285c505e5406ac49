// Childers-SDM reset testbench

`timescale 1ns / 1ps

// verilator lint_off ZERODLY

module sdm_reset_tb;

  localparam int PAIR_WORDS = 64;
  localparam int LATENCY = 88;
  localparam int RESET_EDGES = 3;
  localparam int ACT_EDGES = 2;
  localparam int ACCEPT_EDGES = 4;
  localparam int PROGRESS_CYCLES = 200;
  localparam logic [7:0] PACKET_KEY = 8'hC3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid;
  logic in_first;
  logic in_cfg;
  logic [41:0] in_llr;
  logic dec_frame_start;
  logic scan_en = 1'b0;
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
    .in_valid(in_valid),
    .in_first(in_first),
    .in_cfg(in_cfg),
    .in_llr(in_llr),
    .dec_frame_start(dec_frame_start),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_err(out_err),
    .out_cfg_err(out_cfg_err),
    .out_llr(out_llr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 0.888;
  int low_edges = RESET_EDGES;
  int early = 0;
  int idle_edges = 0;
  int seed = 1;
  int cycle = 0;
  int check_from = -1;
  int failures = 0;
  int words_out = 0;
  int error_words = 0;
  int rejects = 0;
  int expected_first [$];

  // Cycles of the reset in force, for the low-output check
  int quiet_from = -1;
  int quiet_to = -1;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 10)
      $display("sdm_reset_tb: cycle %0d: %s", cycle, reason);
  endtask

  // Check the outputs that edge `cycle` samples
  task automatic check_outputs();
    if (check_from < 0 || cycle < check_from)
      return;
    if ($isunknown({out_valid, out_first, out_err, out_cfg_err}))
      fail($sformatf("control outputs unknown: valid %b first %b err %b cfg_err %b",
                     out_valid, out_first, out_err, out_cfg_err));
    if ($isunknown(out_llr))
      fail($sformatf("out_llr unknown: %h", out_llr));
    if (out_valid !== 1'b1) begin
      if ($isunknown(scan_out))
        fail($sformatf("scan_out unknown while out_valid is low: %b", scan_out));
      if (out_first !== 1'b0 || out_err !== 1'b0 || out_llr !== 42'd0)
        fail("out_first, out_err or out_llr not zero while out_valid is low");
    end
    if (cycle >= quiet_from && cycle <= quiet_to
        && {out_valid, out_first, out_err, out_cfg_err} !== 4'b0000)
      fail("control outputs not low while the reset is in force");
    if (expected_first.size() != 0 && cycle == expected_first[0]) begin
      void'(expected_first.pop_front());
      if (out_valid !== 1'b1 || out_first !== 1'b1)
        fail("first pair after a reset not out after the latency");
      else
        $display("sdm_reset_tb: cycle %0d: first word of the pair back", cycle);
    end
    if (out_valid === 1'b1)
      words_out++;
    if (out_err === 1'b1)
      error_words++;
    if (out_cfg_err === 1'b1)
      rejects++;
  endtask

  // Advance one clock cycle: check, drive the inputs of this cycle, then the edge
  task automatic step(input logic reset_n, input logic valid, input logic first, input logic cfg,
                      input logic [41:0] llr, input logic strobe);
    check_outputs();
    rst_n = reset_n;
    in_valid = valid;
    in_first = first;
    in_cfg = cfg;
    in_llr = llr;
    dec_frame_start = strobe;
    #(period_ns / 2.0) clk = 1'b1;
    #(period_ns / 2.0) clk = 1'b0;
    cycle++;
    if (cycle % PROGRESS_CYCLES == 0)
      $display("sdm_reset_tb: cycle %0d, %0d words out, %0d failures", cycle, words_out,
               failures);
  endtask

  function automatic logic [41:0] random_word();
    return 42'({$urandom, $urandom});
  endfunction

  function automatic logic [41:0] packet_word(input logic [4:0] scale, input logic [4:0] bound,
                                              input logic [8:0] energies, input logic good);
    return {good ? PACKET_KEY : 8'h5A, 15'd0, scale, bound, energies};
  endfunction

  task automatic idle(input int count);
    repeat (count) step(1'b1, 1'b0, 1'b0, 1'b0, random_word(), 1'b0);
  endtask

  task automatic unknown_inputs(input logic reset_n);
    step(reset_n, 1'bx, 1'bx, 1'bx, 'x, 1'bx);
  endtask

  // Send a pair, with an erasure and a rejected packet inside if asked
  task automatic pair(input bit with_errors);
    for (int position = 0; position < PAIR_WORDS; position++) begin
      if (with_errors && position == 10)
        step(1'b1, 1'b0, 1'b0, 1'b0, random_word(), 1'b0);
      else if (with_errors && position == 20)
        step(1'b1, 1'b1, 1'b0, 1'b1, packet_word(5'd8, 5'd20, 9'o631, 1'b1), 1'b0);
      else
        step(1'b1, 1'b1, position == 0, 1'b0, random_word(), $urandom_range(0, 15) == 0);
    end
  endtask

  // Hold rst_n low for some edges in traffic and give back the release edge r
  task automatic reset_in_traffic(input int edges, output int release_edge);
    int fall;
    fall = cycle;
    release_edge = fall + edges;
    quiet_from = fall + ACT_EDGES + 1 - early;
    quiet_to = release_edge + ACCEPT_EDGES;
    $display("sdm_reset_tb: rst_n low at edges %0d to %0d, outputs low in cycles %0d to %0d",
             fall, release_edge - 1, quiet_from, quiet_to);
    for (int index = 0; index < edges; index++)
      step(1'b0, 1'b1, index == 0, 1'b0, random_word(), 1'b1);
  endtask

  initial begin : run
    int release_edge;
    int fall;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("low_edges=%d", low_edges));
    void'($value$plusargs("early=%d", early));
    void'($value$plusargs("idle_edges=%d", idle_edges));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("sdm_reset_tb: period %0.3f ns, %0d edges before the reset, rst_n low for %0d edges",
             period_ns, idle_edges, low_edges);
    if (early != 0)
      $display("sdm_reset_tb: checking %0d cycles before the specified cycle", early);

    // Set the cycles that the specification gives for the power-up reset
    fall = idle_edges;
    release_edge = fall + low_edges;
    check_from = fall + ACT_EDGES + 1 - early;
    quiet_from = check_from;
    quiet_to = release_edge + ACCEPT_EDGES;
    $display("sdm_reset_tb: rst_n low at edges %0d to %0d, checking from cycle %0d",
             fall, release_edge - 1, check_from);

    // Power up with the state and the inputs unknown
    rst_n = idle_edges == 0 ? 1'b0 : 1'b1;
    for (int index = 0; index < idle_edges; index++)
      unknown_inputs(1'b1);

    // Hold the reset, then release it with the inputs still unknown
    for (int index = 0; index < low_edges; index++)
      unknown_inputs(1'b0);
    while (cycle < release_edge + ACCEPT_EDGES)
      unknown_inputs(1'b1);

    // Send the first pair in cycle r + 4, then a packet, a rejected packet and a marked pair
    $display("sdm_reset_tb: cycle %0d: first pair", cycle);
    expected_first.push_back(cycle + LATENCY);
    pair(0);
    step(1'b1, 1'b1, 1'b0, 1'b1, packet_word(5'd12, 5'd24, 9'o521, 1'b1), 1'b0);
    step(1'b1, 1'b1, 1'b0, 1'b1, packet_word(5'd12, 5'd24, 9'o521, 1'b0), 1'b1);
    idle(3);
    pair(1);
    pair(0);
    pair(0);

    // Reset again in mid-pair, with outputs in flight
    for (int index = 0; index < 30; index++)
      step(1'b1, 1'b1, index == 0, 1'b0, random_word(), 1'b0);
    $display("sdm_reset_tb: cycle %0d: reset in mid-traffic", cycle);
    reset_in_traffic(RESET_EDGES, release_edge);

    // Offer words and strobes while the reset is in force, which the macro must ignore
    while (cycle < release_edge + ACCEPT_EDGES)
      step(1'b1, 1'b1, 1'b1, 1'b0, random_word(), 1'b1);
    $display("sdm_reset_tb: cycle %0d: first pair after the second reset", cycle);
    expected_first.push_back(cycle + LATENCY);
    pair(0);
    pair(1);
    idle(LATENCY + PAIR_WORDS + 8);

    // Report
    if (words_out < 5 * PAIR_WORDS || error_words == 0 || rejects == 0)
      fail($sformatf("too little traffic: %0d words out, %0d marked, %0d rejected packets",
                     words_out, error_words, rejects));
    if (expected_first.size() != 0)
      fail("a first pair never came out");
    $display("sdm_reset_tb: %0d cycles, %0d words out, %0d marked, %0d rejected packets",
             cycle, words_out, error_words, rejects);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d failed checks", failures);
      $fatal(1, "sdm_reset_tb stopped");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
