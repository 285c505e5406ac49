// Four-state watch of the netlist

`timescale 1ns / 1ps

module sdm_xprop_check (
  input logic clk,
  input logic rst_n
);

  `include "xprop_points.svh"

  localparam int OUTPUT_DELAY = 3;
  localparam int DUMP_EDGES = 16;

  logic [4:0] reset_low = '0;
  logic       reset_fell = 1'b0;
  logic       reset_seen = 1'b0;
  logic       checking = 1'b0;
  int         edge_count = -1;
  int         first_low_edge = -1;
  int         reset_start = -1;
  int         check_from = -1;
  int         coming_edge = 0;
  int         checked_edges = 0;
  int         errors = 0;
  int         dump = 0;
  int         unknown_edges [string];
  int         first_unknown [string];
  int         last_unknown [string];

  // Print the first unknown value of each pin, and count the rest for the summary
  function automatic void report(input string pin, input int at, input string message);
    if (!unknown_edges.exists(pin)) begin
      $error("xprop: %s", message);
      unknown_edges[pin] = 0;
      first_unknown[pin] = at;
    end
    unknown_edges[pin]++;
    last_unknown[pin] = at;
    errors++;
  endfunction

  function automatic string reversed(input string bits);
    string result = bits;
    for (int index = 0; index < bits.len(); index++)
      result[index] = bits[bits.len() - 1 - index];
    return result;
  endfunction

  // Check the start state and open the dump
  initial begin
    string dump_file;
    int known_registers;
    int unknown_words;

    $display("xprop: watching %0d clock gates (%0d enable pins), %0d register files (%0d pins), %0d output bits",
             GATES, 2 * GATES, MACROS, MACROS * (4 + 2 * 7 + 64), OUTPUT_BITS);
    if ($value$plusargs("xprop_dump=%s", dump_file)) begin
      dump = $fopen(dump_file, "w");
      if (dump == 0)
        $fatal(1, "xprop: cannot write %s", dump_file);
    end
    #0.01;
    known_registers = 0;
    for (int index = 0; index < REGISTERS; index++)
      known_registers += !$isunknown(register_bits[index]);
    unknown_words = unknown_macro_words();
    $display("xprop: at power-up %0d of %0d registers and %0d of %0d register file words are unknown",
             REGISTERS - known_registers, REGISTERS, unknown_words, MACROS * MACRO_WORDS);
    if (known_registers != 0 || unknown_words != MACROS * MACRO_WORDS)
      $fatal(1, "xprop: the run must start with every register and word unknown");
  end

  always @(negedge rst_n)
    reset_fell = 1'b1;

  // Follow the internal reset, which acts from the second to the fourth edge after rst_n is seen low
  always @(posedge clk) begin
    edge_count++;
    reset_low = {reset_low[3:0], !rst_n || reset_fell};
    reset_fell = 1'b0;
    if (reset_low[0] && first_low_edge < 0)
      first_low_edge = edge_count;
    if (|reset_low[4:2] && !reset_seen) begin
      reset_seen = 1'b1;
      reset_start = edge_count;
    end

    // Check the outputs that this edge samples
    // The reset drives the flags and out_llr low from the third edge after rst_n is seen low, and
    // the scan outputs follow the chains' last registers, which may load later in the reset.
    if (first_low_edge >= 0 && edge_count >= first_low_edge + OUTPUT_DELAY) begin
      for (int index = 0; index < OUTPUT_BITS; index++)
        if ((RESET_OUTPUTS[index] || checking) && $isunknown(output_bits[index]))
          report({"output ", output_name(index)}, edge_count,
                 $sformatf("output %s is %b at edge %0d", output_name(index), output_bits[index], edge_count));
    end
    if (checking)
      checked_edges++;

    // Dump the early edges for the comparison with the RTL
    if (dump != 0 && (!checking || edge_count < check_from + DUMP_EDGES))
      $fwrite(dump, "edge %0d %s %s %s %s\n", edge_count, reversed($sformatf("%b", gate_enable)),
              reversed($sformatf("%b", macro_inputs)),
              reversed($sformatf("%b", output_bits)), reversed($sformatf("%b", register_bits)));
  end

  // Arm the pin checks from the first edge after the internal reset
  always @(negedge clk) begin
    coming_edge = edge_count + 1;
    if (reset_seen && !checking && !(|reset_low[3:1])) begin
      checking = 1'b1;
      check_from = edge_count + 1;
      $display("xprop: internal reset from edge %0d to edge %0d, pins checked from edge %0d",
               reset_start, edge_count, check_from);
    end
  end

  // Check the enables that each gate latches
  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    always @(posedge gate_clock[gate]) begin
      if (checking && $isunknown({gate_enable[gate], gate_test[gate]}))
        report({"clock gate ", gate_name(gate)}, coming_edge,
               $sformatf("clock gate %s has an unknown enable at edge %0d (ENA %b, SE %b)",
                         gate_name(gate), coming_edge, gate_enable[gate], gate_test[gate]));
    end
  end

  // Check the register file pins that each clock edge samples
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    always @(posedge macro_read_clock[macro]) begin
      if (checking) begin
        if ($isunknown({macro_read_clock[macro], macro_read_enable[macro]}))
          report({"read enable of ", macro_name(macro)}, coming_edge,
                 $sformatf("register file %s has an unknown read enable at edge %0d (rclk %b, ren_in %b)",
                           macro_name(macro), coming_edge, macro_read_clock[macro],
                           macro_read_enable[macro]));
        else if (macro_read_enable[macro] && $isunknown(macro_read_address[macro]))
          report({"read address of ", macro_name(macro)}, coming_edge,
                 $sformatf("register file %s reads an unknown address at edge %0d (raddr_in %b)",
                           macro_name(macro), coming_edge, macro_read_address[macro]));
      end
    end

    always @(posedge macro_write_clock[macro]) begin
      if (checking) begin
        if ($isunknown({macro_write_clock[macro], macro_write_enable[macro]}))
          report({"write enable of ", macro_name(macro)}, coming_edge,
                 $sformatf("register file %s has an unknown write enable at edge %0d (wclk %b, wen_in %b)",
                           macro_name(macro), coming_edge, macro_write_clock[macro],
                           macro_write_enable[macro]));
        else if (macro_write_enable[macro]
                 && $isunknown({macro_write_address[macro], macro_write_mask[macro]}))
          report({"write address or mask of ", macro_name(macro)}, coming_edge,
                 $sformatf("register file %s writes an unknown address or mask at edge %0d (waddr_in %b)",
                           macro_name(macro), coming_edge, macro_write_address[macro]));
      end
    end
  end

  final begin
    if (dump != 0)
      $fclose(dump);
    foreach (unknown_edges[pin])
      $display("xprop: %s unknown at %0d edges, from edge %0d to edge %0d", pin, unknown_edges[pin],
               first_unknown[pin], last_unknown[pin]);
    if (!checking)
      $display("XPROP FAIL: the internal reset never ended, so no pin was checked");
    else if (errors != 0)
      $display("XPROP FAIL: %0d unknown values on %0d pins", errors, unknown_edges.num());
    else
      $display("xprop: %0d edges checked from edge %0d, no unknown value; XPROP PASS", checked_edges,
               check_from);
  end

endmodule

bind sdm_tb sdm_xprop_check u_xprop_check (
  .clk   (clk),
  .rst_n (rst_n)
);
