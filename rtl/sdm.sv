// Soft dematcher top level

module sdm #(
  parameter int ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_cfg,
  input  logic [41:0] in_llr,
  input  logic        dec_frame_start,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_err,
  output logic        out_cfg_err,
  output logic [41:0] out_llr,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic            rst;
  logic            checking;

  logic            port_valid;
  logic            port_first;
  logic            port_cfg;
  logic            port_in_pair;
  logic [41:0]     port_llr;
  logic [13:0]     active_trellis;
  logic [4:0]      next_scale;
  logic            packet_reject;
  logic            packet_accept;
  logic            frame_start_east;

  logic            word_valid;
  logic            word_first;
  logic            word_err;
  logic [1:0][6:0] word_sign;
  logic [1:0][4:0] word_bit1;
  logic [1:0][4:0] word_bit0;
  logic [2:0]      energy_1;
  logic [2:0]      energy_2;
  logic [2:0]      energy_3;
  logic [4:0]      bound;

  logic            engine_valid;
  logic            engine_first;
  logic            engine_err;
  logic [41:0]     engine_llr;

  // Scan chains are stitched into the netlist after the floorplan, so the RTL
  // leaves scan_in open and ties scan_out low.
  assign scan_out = 8'd0;

  sdm_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Enable the datapath assertions once a reset has cleared the pipeline
  // From a random start state the recursions hold garbage until the internal reset acts.
  assign checking = rst_n & ~rst;

  sdm_input u_input (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_cfg         (in_cfg),
    .in_llr         (in_llr),
    .active_trellis (active_trellis),
    .next_scale     (next_scale),
    .port_valid     (port_valid),
    .port_first     (port_first),
    .port_cfg       (port_cfg),
    .port_in_pair   (port_in_pair),
    .port_llr       (port_llr),
    .word_valid     (word_valid),
    .word_first     (word_first),
    .word_err       (word_err),
    .word_sign      (word_sign),
    .word_bit1      (word_bit1),
    .word_bit0      (word_bit0),
    .energy_1       (energy_1),
    .energy_2       (energy_2),
    .energy_3       (energy_3),
    .bound          (bound)
  );

  // Capture the frame strobe at the east edge
  always_ff @(posedge clk) begin
    if (rst)
      frame_start_east <= 1'b0;
    else
      frame_start_east <= dec_frame_start;
  end

  sdm_parser u_parser (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .port_valid     (port_valid),
    .port_first     (port_first),
    .port_cfg       (port_cfg),
    .port_in_pair   (port_in_pair),
    .port_llr       (port_llr),
    .frame_start    (frame_start_east),
    .packet_reject  (packet_reject),
    .packet_accept  (packet_accept),
    .active_trellis (active_trellis),
    .next_scale     (next_scale)
  );

  sdm_engine u_engine_0 (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .checking   (checking),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_sign  (word_sign[0]),
    .word_bit1  (word_bit1[0]),
    .word_bit0  (word_bit0[0]),
    .word_err   (word_err),
    .energy_1   (energy_1),
    .energy_2   (energy_2),
    .energy_3   (energy_3),
    .bound      (bound),
    .out_valid  (engine_valid),
    .out_first  (engine_first),
    .out_err    (engine_err),
    .out_llr    (engine_llr[20:0])
  );

  if (ENGINES > 1) begin : g_lane_1
    logic lane_valid;
    logic lane_first;
    logic lane_err;

    sdm_engine u_engine_1 (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
    .checking   (checking),
      .word_valid (word_valid),
      .word_first (word_first),
      .word_sign  (word_sign[1]),
      .word_bit1  (word_bit1[1]),
      .word_bit0  (word_bit0[1]),
      .word_err   (word_err),
      .energy_1   (energy_1),
      .energy_2   (energy_2),
      .energy_3   (energy_3),
      .bound      (bound),
      .out_valid  (lane_valid),
      .out_first  (lane_first),
      .out_err    (lane_err),
      .out_llr    (engine_llr[41:21])
    );

    // Check that the engines run in lockstep
    always_ff @(posedge clk) begin
      if (checking)
        assert ({lane_valid, lane_first, lane_err} == {engine_valid, engine_first, engine_err})
          else $error("sdm: engine 1 control differs from engine 0");
    end
  end else begin : g_no_lane_1
    assign engine_llr[41:21] = 21'd0;
  end

  sdm_output u_output (
    .clk           (clk),
    .rst           (rst),
    .engine_valid  (engine_valid),
    .engine_first  (engine_first),
    .engine_err    (engine_err),
    .engine_llr    (engine_llr),
    .packet_reject (packet_reject),
    .packet_accept (packet_accept),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_err       (out_err),
    .out_cfg_err   (out_cfg_err),
    .out_llr       (out_llr)
  );

endmodule
