// Posterior unit

module sdm_posterior #(
  parameter int DEPTH = 5
) (
  input  logic         clk,
  input  logic         root_clk,
  input  logic         enable,
  input  logic         scan_en,
  input  logic         rst,
  input  logic         checking,
  input  logic [255:0] alpha,
  input  logic [31:0]  alpha_valid,
  input  logic [255:0] beta,
  input  logic [5:0]   gamma_1,
  input  logic [5:0]   gamma_2,
  input  logic [5:0]   gamma_3,
  input  logic [2:0]   energy_1,
  input  logic [2:0]   energy_2,
  input  logic [2:0]   energy_3,
  input  logic [4:0]   bound,
  output logic [6:0]   llr_bit1,
  output logic [6:0]   llr_bit0
);

  localparam int STATES = 32;
  localparam int LEVELS = 5;
  localparam int COPIES = 4;
  localparam int GROUP = STATES / COPIES;
  localparam int ROOT_WIDTH = 15;

  // Registers follow tree levels 1, 3 and 5 (level 0 holds the sums)
  localparam logic [LEVELS:0] REGISTERED = 6'b101010;
  localparam int TREE_STAGES = int'(REGISTERED[0]) + int'(REGISTERED[1]) + int'(REGISTERED[2])
                             + int'(REGISTERED[3]) + int'(REGISTERED[4]) + int'(REGISTERED[5]);
  localparam int STAGES = TREE_STAGES + 2;

  // Count the registered validity bits of the trees below a level
  // Each registered level holds four trees of its nodes, less the first node of amplitude 0.
  function automatic int valid_base(input int level);
    int count;
    count = 0;
    for (int below = 0; below < level; below++) begin
      if (REGISTERED[below]) begin
        count += 4 * (STATES >> below) - 1;
      end
    end
    return count;
  endfunction

  localparam int TREE_VALID = valid_base(LEVELS + 1);

  // Check the depth that the engine assumes
  always_ff @(posedge clk) begin
    assert (DEPTH == STAGES) else $error("sdm_posterior: DEPTH is %0d, the pipeline has %0d stages", DEPTH, STAGES);
  end

  // Split the metric vectors
  logic [7:0] alpha_metric [STATES];
  logic [7:0] beta_metric [STATES];

  for (genvar s = 0; s < STATES; s++) begin : g_metric
    assign alpha_metric[s] = alpha[8*s +: 8];
    assign beta_metric[s] = beta[8*s +: 8];
  end

  // Carry each valid alpha metric up over the invalid states above it
  // Valid states lie at most 7 apart, so steps of 1, 2 and 4 always reach the nearest one below.
  for (genvar level = 0; level < 3; level++) begin : g_fill
    logic [7:0] value [STATES];
    logic       present [STATES];
    for (genvar s = 0; s < STATES; s++) begin : g_state
      if (level == 0) begin : g_start
        assign value[s] = alpha_metric[s];
        assign present[s] = (s == 0) || alpha_valid[s];
      end else if (s >= (1 << (level - 1))) begin : g_move
        localparam int FROM = s - (1 << (level - 1));
        assign value[s] = g_fill[level-1].present[s] ? g_fill[level-1].value[s] : g_fill[level-1].value[FROM];
        assign present[s] = g_fill[level-1].present[s] | g_fill[level-1].present[FROM];
      end else begin : g_keep
        assign value[s] = g_fill[level-1].value[s];
        assign present[s] = g_fill[level-1].present[s];
      end
    end
  end

  // Mark the steps that cross the modulo boundary
  // A turn is +1 (up) or -1 (down) in 2-bit two's complement. Unwrapped, the metric of a state is
  // its 8-bit metric plus 256 times the turns up to it, less the 8-bit metric of state 0.
  logic [1:0] alpha_turn [1:STATES-1];
  logic [1:0] beta_turn [1:STATES-1];

  for (genvar side = 0; side < 2; side++) begin : g_turn
    for (genvar s = 1; s < STATES; s++) begin : g_state
      logic [7:0] upper;
      logic [7:0] lower;
      logic       link;
      logic       below;
      logic       up;
      logic       down;
      if (side == 0) begin : g_alpha
        assign upper = alpha_metric[s];
        assign link = alpha_valid[s];
        if (s > 4) begin : g_far
          assign lower = g_fill[2].present[s-1] ? g_fill[2].value[s-1] : g_fill[2].value[s-5];
        end else begin : g_near
          assign lower = g_fill[2].value[s-1];
        end
        assign alpha_turn[s] = {down, up | down};
      end else begin : g_beta
        assign upper = beta_metric[s];
        assign link = 1'b1;
        assign lower = beta_metric[s-1];
        assign beta_turn[s] = {down, up | down};
      end
      assign below = upper[6:0] < lower[6:0];
      assign up = link & ~upper[7] & lower[7] & below;
      assign down = link & upper[7] & ~lower[7] & ~below;
    end
  end

  // Register the metrics, turns and the word's set
  logic [7:0]        alpha_q [STATES];
  logic [1:0]        alpha_turn_q [1:STATES-1];
  logic [STATES-1:1] valid_q;
  logic [7:0]        beta_q [STATES];
  logic [1:0]        beta_turn_q [1:STATES-1];
  logic [4:0]        bound_q;
  logic [2:0]        energy_q [1:3][COPIES];
  logic [5:0]        gamma_q [1:3];

  logic              set_clk;
  logic              valid_clk;

  always_ff @(posedge clk) begin
    alpha_q <= alpha_metric;
    alpha_turn_q <= alpha_turn;
    beta_q <= beta_metric;
    beta_turn_q <= beta_turn;
    gamma_q[1] <= gamma_1;
    gamma_q[2] <= gamma_2;
    gamma_q[3] <= gamma_3;
  end

  // Clock the validity when it changes
  sdm_change_gate #(
    .WIDTH (STATES - 1)
  ) u_valid_gate (
    .clk         (root_clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .next        (alpha_valid[STATES-1:1]),
    .current     (valid_q),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= alpha_valid[STATES-1:1];
    end
  end

  // Clock the set's copies when the set changes
  // Copy 0 stands for all, since every copy loads at the same edges.
  sdm_change_gate #(
    .WIDTH (14)
  ) u_set_gate (
    .clk         (root_clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .next        ({bound, energy_3, energy_2, energy_1}),
    .current     ({bound_q, energy_q[3][0], energy_q[2][0], energy_q[1][0]}),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk) begin
    bound_q <= bound;
    for (int copy = 0; copy < COPIES; copy++) begin
      energy_q[1][copy] <= energy_1;
      energy_q[2][copy] <= energy_2;
      energy_q[3][copy] <= energy_3;
    end
  end

  // Check that every copy holds the set of copy 0
  always_ff @(posedge clk) begin
    if (checking) begin
      for (int copy = 1; copy < COPIES; copy++) begin
        for (int j = 1; j < 4; j++) begin
          assert (energy_q[j][copy] == energy_q[j][0])
            else $error("sdm_posterior: energy copy %0d of amplitude %0d differs from copy 0", copy, j);
        end
      end
    end
  end

  // Shift the beta metrics and turns down by E_j
  // Each group of 8 states takes its selects from its own copy of the energy registers.
  logic [9:0] shifted [4][STATES];

  for (genvar j = 0; j < 4; j++) begin : g_shift
    for (genvar level = 0; level < 4; level++) begin : g_level
      logic [9:0] value [STATES];
      for (genvar s = 0; s < STATES; s++) begin : g_state
        if (level == 0 && s == 0) begin : g_first
          assign value[s] = {2'b00, beta_q[s]};
        end else if (level == 0) begin : g_start
          assign value[s] = {beta_turn_q[s], beta_q[s]};
        end else if (j > 0 && s + (1 << (level - 1)) < STATES) begin : g_move
          localparam int FROM = s + (1 << (level - 1));
          assign value[s] = energy_q[j][s/GROUP][level-1] ? g_level[level-1].value[FROM] : g_level[level-1].value[s];
        end else begin : g_keep
          assign value[s] = g_level[level-1].value[s];
        end
      end
    end
    for (genvar s = 0; s < STATES; s++) begin : g_out
      assign shifted[j][s] = g_level[3].value[s];
    end
  end

  // Keep the sums of valid alpha states with s + E_j <= B
  logic [5:0] limit [1:3];
  logic       mask [4][STATES];

  for (genvar j = 1; j < 4; j++) begin : g_limit
    assign limit[j] = {1'b0, bound_q} - {3'b000, energy_q[j][0]};
  end

  for (genvar s = 0; s < STATES; s++) begin : g_mask
    logic valid;
    if (s == 0) begin : g_first
      assign valid = 1'b1;
    end else begin : g_other
      assign valid = valid_q[s];
    end
    assign mask[0][s] = valid;
    for (genvar j = 1; j < 4; j++) begin : g_j
      assign mask[j][s] = valid & (signed'(limit[j]) >= s);
    end
  end

  // Count the beta turns up to E_j, which the shift drops
  logic [3:0] base [1:3];

  always_comb begin
    for (int j = 1; j < 4; j++) begin
      base[j] = 4'd0;
      for (int u = 1; u < 8; u++) begin
        if (int'(energy_q[j][0]) >= u) begin
          base[j] = base[j] + 4'(signed'(beta_turn_q[u]));
        end
      end
    end
  end

  // Clock the trees' validity when it changes
  logic                  tree_valid_clk;
  logic [TREE_VALID-1:0] tree_valid_next;
  logic [TREE_VALID-1:0] tree_valid;

  sdm_change_gate #(
    .WIDTH (TREE_VALID)
  ) u_tree_valid_gate (
    .clk         (root_clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .next        (tree_valid_next),
    .current     (tree_valid),
    .gated_clk   (tree_valid_clk)
  );

  // Take the largest sum of each amplitude
  // A node holds the largest sum of its group of states, less 256 times the turns up to its first
  // state, and the turns from its first state to the first state of the next group. Adding 256
  // times the left child's turns brings the right child to the left child's reference. A node of
  // level n then lies within 512 * 2^n, so 10 + n bits hold it for every input, and no turn count
  // over all states is needed.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_tree
    localparam int NODES = STATES >> level;
    localparam int WIDTH = 10 + level;
    logic             valid [4][NODES];
    logic [WIDTH-1:0] value [4][NODES];
    logic             valid_out [4][NODES];
    logic [WIDTH-1:0] value_out [4][NODES];

    for (genvar j = 0; j < 4; j++) begin : g_j
      for (genvar n = 0; n < NODES; n++) begin : g_node
        if (level == 0) begin : g_sum
          assign valid[j][n] = mask[j][n];
          assign value[j][n] = WIDTH'(alpha_q[n]) + WIDTH'(shifted[j][n][7:0]);
        end else begin : g_merge
          logic             left_valid;
          logic             right_valid;
          logic [WIDTH-1:0] left;
          logic [WIDTH-1:0] right;
          logic             take_right;
          assign left_valid = g_tree[level-1].valid_out[j][2*n];
          assign right_valid = g_tree[level-1].valid_out[j][2*n+1];
          assign left = WIDTH'(signed'(g_tree[level-1].value_out[j][2*n]));
          assign right = WIDTH'(signed'(g_tree[level-1].value_out[j][2*n+1])) + {(WIDTH-8)'(signed'(g_tree[level-1].g_link.turns_out[j][2*n])), 8'd0};
          assign take_right = right_valid & (~left_valid | (signed'(right) > signed'(left)));
          assign valid[j][n] = left_valid | right_valid;
          assign value[j][n] = take_right ? right : left;
        end

        // Leave out the register of a constant valid
        // State 0 always counts for amplitude 0, so the first node of that tree is always valid.
        if (REGISTERED[level] && (j > 0 || n > 0)) begin : g_valid_register
          localparam int INDEX = valid_base(level) + j * NODES + n - 1;

          always_ff @(posedge tree_valid_clk) begin
            valid_out[j][n] <= valid[j][n] & !rst;
          end

          assign tree_valid_next[INDEX] = valid[j][n] & !rst;
          assign tree_valid[INDEX] = valid_out[j][n];
        end else begin : g_valid_wire
          assign valid_out[j][n] = valid[j][n];
        end

        if (REGISTERED[level]) begin : g_value_register
          always_ff @(posedge clk) begin
            value_out[j][n] <= value[j][n];
          end
        end else begin : g_value_wire
          assign value_out[j][n] = value[j][n];
        end
      end
    end

    // Add up the turns of each node but the last, whose turns are never read
    if (level < LEVELS) begin : g_link
      localparam int TURNS = level + 3;
      logic [TURNS-1:0] turns [4][NODES-1];
      logic [TURNS-1:0] turns_out [4][NODES-1];
      for (genvar j = 0; j < 4; j++) begin : g_j
        for (genvar n = 0; n < NODES - 1; n++) begin : g_node
          if (level == 0) begin : g_sum
            assign turns[j][n] = TURNS'(signed'(alpha_turn_q[n+1])) + TURNS'(signed'(shifted[j][n+1][9:8]));
          end else begin : g_merge
            assign turns[j][n] = TURNS'(signed'(g_tree[level-1].g_link.turns_out[j][2*n])) + TURNS'(signed'(g_tree[level-1].g_link.turns_out[j][2*n+1]));
          end
          if (REGISTERED[level]) begin : g_register
            always_ff @(posedge clk) begin
              turns_out[j][n] <= turns[j][n];
            end
          end else begin : g_wire
            assign turns_out[j][n] = turns[j][n];
          end
        end
      end
    end
  end

  // Delay the branch metrics and beta bases to the roots
  logic [5:0] gamma_root [1:3];
  logic [3:0] base_root [1:3];

  for (genvar j = 1; j < 4; j++) begin : g_delay
    logic [9:0] line [TREE_STAGES+1];
    assign line[0] = {gamma_q[j], base[j]};
    for (genvar stage = 0; stage < TREE_STAGES; stage++) begin : g_stage
      always_ff @(posedge clk) begin
        line[stage+1] <= line[stage];
      end
    end
    assign {gamma_root[j], base_root[j]} = line[TREE_STAGES];
  end

  // Form the amplitude posteriors
  // Each carries the 8-bit metrics of state 0 as an offset, which cancels in the differences below.
  logic [ROOT_WIDTH-1:0] posterior [4];
  logic                  nonempty [4];

  assign posterior[0] = g_tree[LEVELS].value_out[0][0];
  assign nonempty[0] = 1'b1;

  for (genvar j = 1; j < 4; j++) begin : g_posterior
    logic [ROOT_WIDTH-1:0] offset;
    assign offset = {(ROOT_WIDTH-8)'(signed'(base_root[j])), 8'd0} + ROOT_WIDTH'(signed'(gamma_root[j]));
    assign posterior[j] = g_tree[LEVELS].value_out[j][0] + offset;
    assign nonempty[j] = g_tree[LEVELS].valid_out[j][0];
  end

  // Take every pairwise difference, saturated
  // The sign of a difference also decides which of its two posteriors is larger.
  logic       less [4][4];
  logic [6:0] clipped [4][4];

  for (genvar a = 0; a < 4; a++) begin : g_minuend
    for (genvar b = a + 1; b < 4; b++) begin : g_subtrahend
      logic signed [ROOT_WIDTH:0] difference;
      assign difference = signed'({posterior[a][ROOT_WIDTH-1], posterior[a]}) - signed'({posterior[b][ROOT_WIDTH-1], posterior[b]});
      assign less[a][b] = difference[ROOT_WIDTH];
      assign clipped[a][b] = (difference > 63) ? 7'd63 : (difference < -63) ? 7'h41 : difference[6:0];
    end
  end

  // Pick the bit LLRs, +63 where no amplitude has the bit set
  logic [6:0] llr_bit1_next;
  logic [6:0] llr_bit0_next;

  always_comb begin
    if (!nonempty[2] && !nonempty[3]) begin
      llr_bit1_next = 7'd63;
    end else begin
      case ({nonempty[1] & less[0][1], nonempty[3] & (~nonempty[2] | less[2][3])})
        2'b00:   llr_bit1_next = clipped[0][2];
        2'b01:   llr_bit1_next = clipped[0][3];
        2'b10:   llr_bit1_next = clipped[1][2];
        default: llr_bit1_next = clipped[1][3];
      endcase
    end
    if (!nonempty[1] && !nonempty[2]) begin
      llr_bit0_next = 7'd63;
    end else begin
      case ({nonempty[3] & less[0][3], nonempty[2] & (~nonempty[1] | less[1][2])})
        2'b00:   llr_bit0_next = clipped[0][1];
        2'b01:   llr_bit0_next = clipped[0][2];
        2'b10:   llr_bit0_next = -clipped[1][3];
        default: llr_bit0_next = -clipped[2][3];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    llr_bit1 <= llr_bit1_next;
    llr_bit0 <= llr_bit0_next;
  end

endmodule
