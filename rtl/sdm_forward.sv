// Forward recursion

module sdm_forward #(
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
  output logic [255:0]           alpha_write,
  output logic [31:0]            valid_write
);

  localparam int STATES = 32;
  localparam int GROUP_STATES = STATES / GROUPS;

  logic                         set_clk;
  logic                         valid_clk;
  logic [13:0]                  set;
  logic [STATES-1:0][2:0][2:0]  energy;
  logic [STATES-1:0]            in_bound;
  logic [STATES-1:0][7:0]       metric;
  logic [STATES-1:1]            reachable;
  logic [STATES-1:1]            reachable_next;
  logic [STATES-1:0]            valid;
  logic [2:0][STATES-1:0][8:0]  shifted;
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

  // Copy the pair's set for every state
  // The inputs hold the set through the pair, and a copy per state keeps each shifter select
  // at nine loads.
  always_ff @(posedge set_clk) begin
    set <= {bound, energy_3, energy_2, energy_1};
    for (int s = 0; s < STATES; s++) begin
      energy[s] <= {energy_3, energy_2, energy_1};
      in_bound[s] <= (5'(s) <= bound);
    end
  end

  // State 0 is reachable at every step
  assign valid = {reachable, 1'b1};

  // Check that every copy holds the unit's set
  always_ff @(posedge clk) begin
    if (checking) begin
      for (int s = 0; s < STATES; s++) begin
        assert (energy[s] == set[8:0])
          else $error("sdm_forward: energy copy of state %0d differs from the set", s);
        assert (in_bound[s] == (5'(s) <= set[13:9]))
          else $error("sdm_forward: bound copy of state %0d differs from the set", s);
      end
    end
  end

  // Shift metric and validity up by each energy
  for (genvar j = 0; j < 3; j++) begin : g_shift
    logic [3:0][STATES-1:0][8:0] level;

    for (genvar s = 0; s < STATES; s++) begin : g_lane
      assign level[0][s] = {valid[s], metric[s]};
    end

    for (genvar step = 0; step < 3; step++) begin : g_level
      for (genvar s = 0; s < STATES; s++) begin : g_state
        if (s >= (1 << step)) begin : g_move
          assign level[step+1][s] = energy[s][j][step] ? level[step][s-(1<<step)] : level[step][s];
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
      sum[s][0] = shifted[0][s][7:0] + {{2{gamma_1[s/GROUP_STATES][5]}}, gamma_1[s/GROUP_STATES]};
      sum[s][1] = shifted[1][s][7:0] + {{2{gamma_2[s/GROUP_STATES][5]}}, gamma_2[s/GROUP_STATES]};
      sum[s][2] = shifted[2][s][7:0] + {{2{gamma_3[s/GROUP_STATES][5]}}, gamma_3[s/GROUP_STATES]};
    end
  end

  // Mask the validity
  always_comb begin
    for (int s = 0; s < STATES; s++) begin
      candidate_valid_next[s] = {shifted[2][s][8], shifted[1][s][8], shifted[0][s][8], valid[s]}
                              & {4{in_bound[s] & step_enable[s/GROUP_STATES]}};
    end
  end

  // Register the candidates
  always_ff @(posedge clk) begin
    for (int s = 0; s < STATES; s++) begin
      candidate[s] <= {sum[s], metric[s]};
    end
  end

  // Clock the validity when it changes
  for (genvar s = 1; s < STATES; s++) begin : g_reachable
    assign reachable_next[s] = |candidate_valid[s];
  end

  sdm_change_gate #(
    .WIDTH (4 * STATES + STATES - 1)
  ) u_valid_gate (
    .clk         (root_clk),
    .enable      (enable),
    .reset       (rst),
    .test_enable (scan_en),
    .next        ({candidate_valid_next, reachable_next}),
    .current     ({candidate_valid, reachable}),
    .gated_clk   (valid_clk)
  );

  // Clear the validity outside a step
  // A cleared stage makes the next metric alpha_0, which starts every pair.
  always_ff @(posedge valid_clk) begin
    if (rst) begin
      candidate_valid <= '0;
      reachable <= '0;
    end else begin
      candidate_valid <= candidate_valid_next;
      reachable <= reachable_next;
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

  // Register the metrics
  always_ff @(posedge clk) begin
    metric <= selected;
  end

  // Write the memories from the candidates
  // The first operand of each state is the metric of the step that the stage took, one edge
  // after the loop register, which is when the memories take it.
  for (genvar s = 0; s < STATES; s++) begin : g_write
    assign alpha_write[8*s +: 8] = candidate[s][0];
  end

  assign valid_write = {reachable, 1'b1};

endmodule
