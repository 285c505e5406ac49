// Clock-gate window check

`timescale 1ns / 1ps

module sdm_gate_check (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic        in_first,
  input logic        in_cfg,
  input logic [41:0] in_llr,
  input logic        dec_frame_start,
  input logic        scan_en,
  input logic [1:0]  forward_clk,
  input logic [1:0]  backward_clk,
  input logic [1:0]  posterior_clk,
  input logic        config_clk
);

  // Open edges of each bank, counted from the edge that samples a pair's first word
  localparam int FORWARD_FIRST = 3;
  localparam int FORWARD_LAST = 67;
  localparam int BACKWARD_FIRST = 69;
  localparam int BACKWARD_LAST = 134;
  localparam int POSTERIOR_FIRST = 70;
  localparam int POSTERIOR_LAST = 149;
  localparam int CONFIG_DELAY = 4;
  localparam int PAIR_WORDS = 64;
  localparam int MAX_ERRORS = 10;

  localparam int GATES = 7;
  localparam int CONFIG_GATE = 6;

  logic [POSTERIOR_LAST:0] pair_starts;
  logic [CONFIG_DELAY:0]   config_loads;
  logic [4:0]              reset_low;
  logic                    reset_fell;
  logic                    reset_acts;
  logic                    armed;
  int                      words_left;
  int                      edge_count;
  int                      errors;
  logic [GATES-1:0]        pulsed;
  logic [GATES-1:0]        expected;
  logic [GATES-1:0]        gated;

  assign gated = {config_clk, posterior_clk, backward_clk, forward_clk};

  function automatic string gate_name(input int gate);
    case (gate)
      0: return "engine 0 forward";
      1: return "engine 1 forward";
      2: return "engine 0 backward";
      3: return "engine 1 backward";
      4: return "engine 0 posterior";
      5: return "engine 1 posterior";
      default: return "parser configuration";
    endcase
  endfunction

  initial begin
    pair_starts = '0;
    config_loads = '0;
    reset_low = '0;
    reset_fell = 1'b0;
    reset_acts = 1'b0;
    armed = 1'b0;
    words_left = 0;
    edge_count = -1;
    errors = 0;
    pulsed = '0;
    expected = '0;
    $display("sdm_gate_check: checking %0d clock gates against their open windows", GATES);
  end

  // Catch a reset pulse that no edge samples
  always @(negedge rst_n)
    reset_fell = 1'b1;

  // Note every pulse of a gated clock
  for (genvar gate = 0; gate < GATES; gate++) begin : g_pulse
    always @(posedge gated[gate])
      pulsed[gate] = 1'b1;
  end

  // Work out which gates the edge must pass
  // The internal reset acts from the second to the fourth edge after rst_n is seen low.
  always @(posedge clk) begin
    logic pair_start;
    logic within_pair;
    logic accepted;

    edge_count++;
    reset_low = {reset_low[3:0], !rst_n || reset_fell};
    reset_fell = 1'b0;
    reset_acts = |reset_low[4:2];

    pair_start = 1'b0;
    within_pair = 1'b0;
    if (reset_acts) begin
      words_left = 0;
    end else if (words_left > 0) begin
      within_pair = 1'b1;
      words_left--;
    end else if (in_valid && in_first && !in_cfg) begin
      pair_start = 1'b1;
      words_left = PAIR_WORDS - 1;
    end

    // Accept a packet under the parser's rules
    accepted = !reset_acts && in_valid && in_cfg && !in_first && !within_pair
               && in_llr[41:34] == 8'hC3 && in_llr[33:19] == 15'd0 && in_llr[18:14] != 5'd0
               && in_llr[2:0] != 3'd0 && in_llr[5:3] > in_llr[2:0] && in_llr[8:6] > in_llr[5:3];

    // Drop every pair and set load in flight at a reset
    if (reset_acts) begin
      pair_starts = '0;
      config_loads = '0;
    end else begin
      pair_starts = {pair_starts[POSTERIOR_LAST-1:0], pair_start};
      config_loads = {config_loads[CONFIG_DELAY-1:0], accepted || dec_frame_start};
    end

    // Give both engines the same windows, because they run in lockstep
    expected[1:0] = {2{|pair_starts[FORWARD_LAST:FORWARD_FIRST]}};
    expected[3:2] = {2{|pair_starts[BACKWARD_LAST:BACKWARD_FIRST]}};
    expected[5:4] = {2{|pair_starts[POSTERIOR_LAST:POSTERIOR_FIRST]}};
    expected[CONFIG_GATE] = config_loads[CONFIG_DELAY];
    if (reset_acts || scan_en)
      expected = '1;

    if (reset_acts && !armed) begin
      armed = 1'b1;
      $display("sdm_gate_check: armed at edge %0d, where the internal reset first acts", edge_count);
    end
  end

  // Compare the pulses of the last edge with the windows
  always @(negedge clk) begin
    if (armed) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (pulsed[gate] !== expected[gate]) begin
          errors++;
          if (expected[gate])
            $error("sdm_gate_check: %s gate stayed still at edge %0d, where it must be open",
                   gate_name(gate), edge_count);
          else
            $error("sdm_gate_check: %s gate ran at edge %0d, where it must be closed",
                   gate_name(gate), edge_count);
          if (errors >= MAX_ERRORS)
            $fatal(1, "sdm_gate_check: stopped after %0d clock-gate errors", errors);
        end
      end
    end
    pulsed = '0;
  end

endmodule

// Attach the check to the testbench and probe the gated clocks
bind sdm_tb sdm_gate_check u_gate_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .in_valid        (in_valid),
  .in_first        (in_first),
  .in_cfg          (in_cfg),
  .in_llr          (in_llr),
  .dec_frame_start (dec_frame_start),
  .scan_en         (scan_en),
  .forward_clk     ({dut.g_lane_1.u_engine_1.u_fwd_gate.gated_clk, dut.u_engine_0.u_fwd_gate.gated_clk}),
  .backward_clk    ({dut.g_lane_1.u_engine_1.u_bwd_gate.gated_clk, dut.u_engine_0.u_bwd_gate.gated_clk}),
  .posterior_clk   ({dut.g_lane_1.u_engine_1.u_post_gate.gated_clk, dut.u_engine_0.u_post_gate.gated_clk}),
  .config_clk      (dut.u_parser.u_cfg_gate.gated_clk)
);
