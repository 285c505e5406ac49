// Backward recursion

module sdm_backward #(
  parameter int GROUPS = 4
) (
  input  logic                   clk,
  input  logic                   root_clk,
  input  logic                   enable,
  input  logic                   scan_en,
  input  logic                   checking,
  input  logic                   rst,
  input  logic [2:0]             energy_1,
  input  logic [2:0]             energy_2,
  input  logic [2:0]             energy_3,
  input  logic [4:0]             bound,
  input  logic [GROUPS-1:0]      step_enable,
  input  logic [GROUPS-1:0][5:0] gamma_1,
  input  logic [GROUPS-1:0][5:0] gamma_2,
  input  logic [GROUPS-1:0][5:0] gamma_3,
  output logic [255:0]           beta
);

  localparam int STATES = 32;
  localparam int GROUP_STATES = STATES / GROUPS;

  logic                         set_clk;
  logic                         valid_clk;
  logic [13:0]                  set;
  logic [STATES-1:0][2:0][2:0]  energy;
  logic [3:1][5:0]              threshold;
  logic [STATES-1:0][7:0]       metric;
  logic [2:0][STATES-1:0][7:0]  shifted;
  logic [STATES-1:0][3:0]       target_valid;
  logic [STATES-1:0][3:0][7:0]  candidate;
  logic [STATES-1:0][3:0]       candidate_valid;
  logic [STATES-1:0][2:0][7:0]  sum;
  logic [STATES-1:0][3:0]       candidate_valid_next;
  logic [STATES-1:0][7:0]       selected;

  // Clock the set's copies when the set changes
  sdm_change_gate #(
    .WIDTH (14)
  ) u_set_gate (
    .clk         (root_clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .next        ({bound, energy_3, energy_2, energy_1}),
    .current     (set),
    .gated_clk   (set_clk)
  );

  // Copy the energies for every state
  // The schedule holds the set through the pass, and a copy per state keeps each shifter
  // select at eight loads.
  always_ff @(posedge set_clk) begin
    set <= {bound, energy_3, energy_2, energy_1};
    for (int s = 0; s < STATES; s++) begin
      energy[s] <= {energy_3, energy_2, energy_1};
    end
  end

  // Mark the targets within the bound
  // Every state up to the bound is valid backwards, so the set alone decides.
  assign threshold[1] = {1'b0, bound} - {3'b000, energy_1};
  assign threshold[2] = {1'b0, bound} - {3'b000, energy_2};
  assign threshold[3] = {1'b0, bound} - {3'b000, energy_3};

  always_ff @(posedge set_clk) begin
    for (int s = 0; s < STATES; s++) begin
      target_valid[s][0] <= (5'(s) <= bound);
      for (int j = 1; j < 4; j++) begin
        target_valid[s][j] <= !threshold[j][5] && (5'(s) <= threshold[j][4:0]);
      end
    end
  end

  // Check that every copy holds the unit's set
  always_ff @(posedge clk) begin
    if (checking) begin
      for (int s = 0; s < STATES; s++) begin
        assert (energy[s] == set[8:0])
          else $error("sdm_backward: energy copy of state %0d differs from the set", s);
      end
    end
  end

  // Shift the metrics down by each energy
  for (genvar j = 0; j < 3; j++) begin : g_shift
    logic [3:0][STATES-1:0][7:0] level;

    assign level[0] = metric;

    for (genvar step = 0; step < 3; step++) begin : g_level
      for (genvar s = 0; s < STATES; s++) begin : g_state
        if (s + (1 << step) < STATES) begin : g_move
          assign level[step+1][s] = energy[s][j][step] ? level[step][s+(1<<step)] : level[step][s];
        end else begin : g_fill
          assign level[step+1][s] = energy[s][j][step] ? '0 : level[step][s];
        end
      end
    end

    assign shifted[j] = level[3];
  end

  // Add the branch metrics
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      sum[s][0] = shifted[0][s] + {{2{gamma_1[s/GROUP_STATES][5]}}, gamma_1[s/GROUP_STATES]};
      sum[s][1] = shifted[1][s] + {{2{gamma_2[s/GROUP_STATES][5]}}, gamma_2[s/GROUP_STATES]};
      sum[s][2] = shifted[2][s] + {{2{gamma_3[s/GROUP_STATES][5]}}, gamma_3[s/GROUP_STATES]};
    end
  end

  // Mask the validity
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      candidate_valid_next[s] = target_valid[s] & {4{step_enable[s/GROUP_STATES]}};
    end
  end

  // Register the candidates
  always_ff @(posedge clk) begin
    for (int s = 0; s < STATES; s++) begin
      candidate[s] <= {sum[s], metric[s]};
    end
  end

  // Clock the validity when it changes
  sdm_change_gate #(
    .WIDTH (4 * STATES)
  ) u_valid_gate (
    .clk         (root_clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .next        (candidate_valid_next),
    .current     (candidate_valid),
    .gated_clk   (valid_clk)
  );

  // Clear the validity outside a step
  // A cleared stage makes the next metric zero in every state, which is beta_32.
  always_ff @(posedge valid_clk) begin
    if (rst) begin
      candidate_valid <= '0;
    end else begin
      candidate_valid <= candidate_valid_next;
    end
  end

  // Compare and select per state
  for (genvar s = 0; s < STATES; s++) begin : g_state
    sdm_acs u_acs (
      .clk             (clk),
      .checking        (checking),
      .candidate       (candidate[s]),
      .candidate_valid (candidate_valid[s]),
      .selected        (selected[s])
    );
  end

  // Register the metrics, which the posterior also takes
  always_ff @(posedge clk) begin
    metric <= selected;
  end

  assign beta = metric;

endmodule
