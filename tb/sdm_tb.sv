// Childers-SDM testbench

`timescale 1ns / 1ps

// verilator lint_off ZERODLY

module sdm_tb;

  localparam int MAX_CYCLES = 16384;
  localparam int FIELDS = 4;
  localparam int MAX_MISMATCHES = 12;
  localparam int PROGRESS_CYCLES = 2000;
  localparam real STOP_PERIODS = 10.0;

  // Control field bits, shared with model/gen_cases.py
  localparam int RST_N = 0;
  localparam int VALID = 1;
  localparam int FIRST = 2;
  localparam int CFG = 3;
  localparam int STROBE = 4;
  localparam int CHECK = 5;
  localparam int PAIR_START = 6;
  localparam int WINDOW = 7;
  localparam int CLOCK_STOP = 8;
  localparam int END = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_cfg = 1'b0;
  logic [41:0] in_llr = '0;
  logic dec_frame_start = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire out_valid;
  wire out_first;
  wire out_err;
  wire out_cfg_err;
  wire [41:0] out_llr;

  // Leave scan_out unchecked, because the netlist drives it from the scan chains
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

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

  logic [43:0] rows [FIELDS * MAX_CYCLES];
  string test = "";
  string path = "";
  real period_ns = 0.888;
  realtime watchdog_ns = 0.0;
  int cycles = 0;
  int mismatches = 0;
  int first_mismatch = -1;
  int pairs_out = 0;
  int latency_min = 0;
  int latency_max = 0;
  int window_cycles = 0;
  int window_amplitudes = 0;
  realtime window_start_ns = 0.0;
  realtime window_end_ns = 0.0;
  int starts [$];

  // Stop at once, because $finish lets the calling process run on to its next delay
  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "testbench stopped");
  endtask

  function automatic string lanes(input logic [41:0] word);
    return $sformatf("lane0 %0d %0d %0d, lane1 %0d %0d %0d",
                     $signed(word[20:14]), $signed(word[13:7]), $signed(word[6:0]),
                     $signed(word[41:35]), $signed(word[34:28]), $signed(word[27:21]));
  endfunction

  // Compare the outputs that edge n samples
  task automatic compare(input int n, input logic [3:0] flags, input logic [41:0] llr);
    logic [3:0] seen;
    seen = {out_cfg_err, out_err, out_first, out_valid};
    if (seen !== flags || out_llr !== llr) begin
      mismatches++;
      if (first_mismatch < 0)
        first_mismatch = n;
      if (mismatches <= MAX_MISMATCHES) begin
        $display("MISMATCH cycle %0d: cfg_err/err/first/valid expected %b got %b", n, flags, seen);
        if (out_llr !== llr) begin
          $display("  out_llr expected %s", lanes(llr));
          $display("  out_llr got      %s (%h)", lanes(out_llr), out_llr);
        end
      end
    end
  endtask

  // Measure latency, throughput and the steady window
  task automatic measure(input int n, input logic [9:0] control);
    int latency;
    if (control[CHECK] && out_first === 1'b1) begin
      if (starts.size() == 0) begin
        $display("MISMATCH cycle %0d: out_first with no pair in flight", n);
        mismatches++;
        if (first_mismatch < 0)
          first_mismatch = n;
      end else begin
        latency = n - starts.pop_front();
        if (pairs_out == 0 || latency < latency_min)
          latency_min = latency;
        if (pairs_out == 0 || latency > latency_max)
          latency_max = latency;
        pairs_out++;
      end
    end
    if (control[WINDOW]) begin
      if (window_cycles == 0)
        window_start_ns = $realtime + period_ns / 2.0;
      window_end_ns = $realtime + period_ns / 2.0;
      window_cycles++;
      if (out_valid === 1'b1)
        window_amplitudes += 2;
    end
    if (control[PAIR_START])
      starts.push_back(n);
  endtask

  initial begin : run
    logic [9:0] control;
    int stops;
    int file;
    real half;

    // Read the case
    if (!$value$plusargs("test=%s", test))
      fail("no case given, use +test=NAME");
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("sdm_tb: no +period_ns given, using %0.3f ns", period_ns);
    path = {"tests/cases/", test, ".hex"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot open ", path});
    $fclose(file);
    for (int index = 0; index < FIELDS * MAX_CYCLES; index++)
      rows[index] = '0;
    $readmemh(path, rows);
    stops = 0;
    while (cycles < MAX_CYCLES && rows[FIELDS * cycles][END] !== 1'b1) begin
      if (rows[FIELDS * cycles][CLOCK_STOP])
        stops++;
      cycles++;
    end
    if (cycles == 0 || cycles == MAX_CYCLES)
      fail({"no end marker in ", path});
    $display("sdm_tb: case %s, %0d cycles, clock period %0.3f ns", test, cycles, period_ns);

    // Arm the watchdog
    half = period_ns / 2.0;
    watchdog_ns = (cycles + 2.0 * STOP_PERIODS * stops + 100.0) * period_ns * 1.5;

    // Check the outputs and drive the inputs while the clock is low
    #(half);
    for (int n = 0; n < cycles; n++) begin
      control = rows[FIELDS * n][9:0];
      if (control[CHECK])
        compare(n, rows[FIELDS * n + 2][3:0], rows[FIELDS * n + 3][41:0]);
      measure(n, control);
      if (mismatches > MAX_MISMATCHES)
        fail($sformatf("more than %0d mismatches, the first in cycle %0d", MAX_MISMATCHES,
                       first_mismatch));

      // Hold the clock low and move rst_n in the middle of the stop
      if (control[CLOCK_STOP]) begin
        #(STOP_PERIODS * period_ns);
        rst_n = control[RST_N];
        #(STOP_PERIODS * period_ns);
      end
      rst_n = control[RST_N];
      in_valid = control[VALID];
      in_first = control[FIRST];
      in_cfg = control[CFG];
      dec_frame_start = control[STROBE];
      in_llr = rows[FIELDS * n + 1][41:0];
      #(half) clk = 1'b1;
      #(half) clk = 1'b0;
      if ((n + 1) % PROGRESS_CYCLES == 0)
        $display("sdm_tb: cycle %0d of %0d, %0d pairs out, %0d mismatches", n + 1, cycles,
                 pairs_out, mismatches);
    end

    // Report
    if (starts.size() != 0)
      fail($sformatf("%0d pairs never came out", starts.size()));
    if (mismatches != 0)
      fail($sformatf("%0d mismatches, the first in cycle %0d", mismatches, first_mismatch));
    $display("sdm_tb: case %s done, %0d cycles, %0d pairs out", test, cycles, pairs_out);
    $display("FIGURE cycles %0d", cycles);
    if (pairs_out != 0) begin
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end
    if (window_cycles != 0) begin
      $display("FIGURE amplitudes_per_cycle %0.4f", real'(window_amplitudes) / window_cycles);
      $display("FIGURE steady_start_ns %0.3f", window_start_ns);
      $display("FIGURE steady_end_ns %0.3f", window_end_ns);
    end
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.1f ns", watchdog_ns));
  end

endmodule
