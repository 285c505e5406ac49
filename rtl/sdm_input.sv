// West input stage

module sdm_input (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            in_valid,
  input  logic            in_first,
  input  logic            in_cfg,
  input  logic [41:0]     in_llr,

  input  logic [13:0]     active_trellis,
  input  logic [4:0]      next_scale,

  output logic            port_valid,
  output logic            port_first,
  output logic            port_cfg,
  output logic            port_in_pair,
  output logic [41:0]     port_llr,

  output logic            word_valid,
  output logic            word_first,
  output logic            word_err,
  output logic [1:0][6:0] word_sign,
  output logic [1:0][4:0] word_bit1,
  output logic [1:0][4:0] word_bit0,
  output logic [2:0]      energy_1,
  output logic [2:0]      energy_2,
  output logic [2:0]      energy_3,
  output logic [4:0]      bound
);

  localparam int SATURATION = 7;

  logic [5:0]       position;
  logic             in_pair;
  logic             next_in_pair;
  logic             marked;
  logic             pair_start;
  logic             erasure;
  logic [13:0]      pair_set;
  logic [4:0]       scale;

  logic             stage_valid;
  logic             stage_first;
  logic             stage_err;
  logic [1:0][6:0]  stage_sign;
  logic [1:0][7:0]  stage_bit1_magnitude;
  logic [1:0][7:0]  stage_bit0_magnitude;
  logic [1:0]       stage_bit1_negative;
  logic [1:0]       stage_bit0_negative;
  logic [13:0]      engine_set;
  logic [13:0]      next_pair_set;
  logic             set_clk;

  // Scale by c/8 and round half away from zero, as a magnitude
  // The sign is folded into the product (|x| = ~x + 1 for negative x), so no
  // separate negation sits in front of the multiplier.
  function automatic logic [7:0] rounded_magnitude(input logic [6:0] value, input logic [4:0] factor);
    logic [10:0] folded;
    logic [10:0] correction;
    folded = {4'd0, value ^ {7{value[6]}}};
    correction = value[6] ? {6'd0, factor} : 11'd0;
    return 8'((folded * {6'd0, factor} + correction + 11'd4) >> 3);
  endfunction

  // Limit to the saturation bound and apply the sign
  function automatic logic [4:0] saturated_llr(input logic negative, input logic [7:0] magnitude);
    logic [4:0] limited;
    limited = (magnitude > 8'(SATURATION)) ? 5'(SATURATION) : {1'b0, magnitude[3:0]};
    return negative ? -limited : limited;
  endfunction

  // Register the west port
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      port_cfg <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_first <= in_first;
      port_cfg <= in_cfg;
    end
  end

  always_ff @(posedge clk) begin
    port_llr <= in_llr;
  end

  // Frame the pairs
  assign pair_start = port_valid & port_first & ~port_cfg & ~in_pair;
  assign erasure = in_pair & (~port_valid | port_first | port_cfg);
  assign next_in_pair = pair_start | (in_pair & position != 6'd63);
  assign port_in_pair = in_pair;

  // Count word positions, wrapping to zero after 63
  always_ff @(posedge clk) begin
    if (rst)
      position <= 6'd0;
    else if (pair_start)
      position <= 6'd1;
    else if (in_pair)
      position <= position + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      in_pair <= 1'b0;
    else
      in_pair <= next_in_pair;
  end

  // Mark the pair on a protocol error
  always_ff @(posedge clk) begin
    if (rst)
      marked <= 1'b0;
    else if (pair_start)
      marked <= 1'b0;
    else if (erasure)
      marked <= 1'b1;
  end

  // Clock the pair's set and its copy when either changes
  assign next_pair_set = (in_pair && !rst) ? pair_set : active_trellis;

  sdm_change_gate #(
    .WIDTH (28)
  ) u_set_gate (
    .clk         (clk),
    .enable      (1'b1),
    .reset       (rst),
    .test_enable (scan_en),
    .next        ({next_pair_set, rst ? active_trellis : pair_set}),
    .current     ({pair_set, engine_set}),
    .gated_clk   (set_clk)
  );

  // Take the active set at the first word
  always_ff @(posedge set_clk) begin
    pair_set <= next_pair_set;
  end

  // Hold the scale for the word in the port register
  // The register loads the scale that the active set takes at the same edge, so the
  // multipliers see a flop output and not the set selection.
  always_ff @(posedge clk) begin
    if (!next_in_pair)
      scale <= next_scale;
  end

  // Register the first stage control
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_err <= 1'b0;
    end else begin
      stage_valid <= pair_start | in_pair;
      stage_first <= pair_start;
      stage_err <= (position == 6'd63) & (marked | erasure);
    end
  end

  // Scale into the first stage, zero for an erasure
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (erasure) begin
        stage_sign[lane] <= 7'd0;
        stage_bit1_magnitude[lane] <= 8'd0;
        stage_bit0_magnitude[lane] <= 8'd0;
        stage_bit1_negative[lane] <= 1'b0;
        stage_bit0_negative[lane] <= 1'b0;
      end else begin
        stage_sign[lane] <= port_llr[21*lane+14 +: 7];
        stage_bit1_magnitude[lane] <= rounded_magnitude(port_llr[21*lane+7 +: 7], scale);
        stage_bit0_magnitude[lane] <= rounded_magnitude(port_llr[21*lane +: 7], scale);
        stage_bit1_negative[lane] <= port_llr[21*lane+13];
        stage_bit0_negative[lane] <= port_llr[21*lane+6];
      end
    end
  end

  // Pass the control to the engines
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_err <= 1'b0;
    end else begin
      word_valid <= stage_valid;
      word_first <= stage_first;
      word_err <= stage_err;
    end
  end

  // Saturate into the second stage
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      word_sign[lane] <= stage_sign[lane];
      word_bit1[lane] <= saturated_llr(stage_bit1_negative[lane], stage_bit1_magnitude[lane]);
      word_bit0[lane] <= saturated_llr(stage_bit0_negative[lane], stage_bit0_magnitude[lane]);
    end
  end

  // Delay the pair's set to the engines
  always_ff @(posedge set_clk) begin
    engine_set <= rst ? active_trellis : pair_set;
  end

  assign energy_1 = engine_set[2:0];
  assign energy_2 = engine_set[5:3];
  assign energy_3 = engine_set[8:6];
  assign bound = engine_set[13:9];

endmodule
