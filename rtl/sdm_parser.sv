// Configuration parser

module sdm_parser (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        port_valid,
  input  logic        port_first,
  input  logic        port_cfg,
  input  logic        port_in_pair,
  input  logic [41:0] port_llr,

  input  logic        frame_start,

  output logic        packet_reject,
  output logic        packet_accept,
  output logic [13:0] active_trellis,
  output logic [4:0]  next_scale
);

  localparam logic [7:0]  PACKET_KEY = 8'hC3;
  localparam logic [18:0] DEFAULT_SET = {5'd8, 5'd31, 3'd6, 3'd3, 3'd1};

  logic        packet;
  logic        packet_bad;
  logic        table_bad;
  logic        accept_1;
  logic        accept_2;
  logic        accept_3;
  logic [18:0] fields_1;
  logic [18:0] fields_2;
  logic [18:0] fields_3;
  logic        strobe_1;
  logic        strobe_2;
  logic        strobe_3;
  logic        cfg_enable;
  logic        cfg_clk;
  logic [18:0] shadow_set;
  logic [18:0] active_set;

  // Check the packet in the port register
  // The energy table must rise strictly from zero, 0 < E_1 < E_2 < E_3.
  assign packet = port_valid & port_cfg;
  assign table_bad = (port_llr[2:0] == 3'd0)
                   | (port_llr[5:3] <= port_llr[2:0])
                   | (port_llr[8:6] <= port_llr[5:3]);
  assign packet_bad = (port_llr[41:34] != PACKET_KEY)
                    | (port_llr[33:19] != 15'd0)
                    | (port_llr[18:14] == 5'd0)
                    | table_bad
                    | port_first
                    | port_in_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_reject <= 1'b0;
      accept_1 <= 1'b0;
    end else begin
      packet_reject <= packet & packet_bad;
      accept_1 <= packet & ~packet_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (packet)
      fields_1 <= port_llr[18:0];
  end

  assign packet_accept = accept_1;

  // Delay accepted packets to the commit edge
  // A strobe in cycle t commits at edge t + 4, the last edge before pairs from cycle
  // t + 4 take their set. A packet in cycle t loads the shadow set at that same edge,
  // so the commit still copies the set from before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_2 <= 1'b0;
      accept_3 <= 1'b0;
    end else begin
      accept_2 <= accept_1;
      accept_3 <= accept_2;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_1)
      fields_2 <= fields_1;
    if (accept_2)
      fields_3 <= fields_2;
  end

  // Carry the strobe west
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_1 <= 1'b0;
      strobe_2 <= 1'b0;
      strobe_3 <= 1'b0;
    end else begin
      strobe_1 <= frame_start;
      strobe_2 <= strobe_1;
      strobe_3 <= strobe_2;
    end
  end

  // Gate the configuration registers
  // The reset also opens the gate, or the defaults would never load.
  assign cfg_enable = accept_3 | strobe_3 | rst;

  sdm_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_enable),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  assign active_trellis = active_set[13:0];

  // Give the scale that the active set holds after this edge
  assign next_scale = rst ? DEFAULT_SET[18:14] : strobe_3 ? shadow_set[18:14] : active_set[18:14];

  // Load the shadow set and commit it
  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      shadow_set <= DEFAULT_SET;
      active_set <= DEFAULT_SET;
    end else begin
      if (accept_3)
        shadow_set <= fields_3;
      if (strobe_3)
        active_set <= shadow_set;
    end
  end

endmodule
