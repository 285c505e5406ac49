// Pair schedule

module sdm_schedule #(
  parameter int GROUPS = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              checking,
  input  logic              word_valid,
  input  logic              word_first,
  input  logic              word_err,
  input  logic [2:0]        energy_1,
  input  logic [2:0]        energy_2,
  input  logic [2:0]        energy_3,
  input  logic [4:0]        bound,
  output logic              forward_enable,
  output logic              backward_enable,
  output logic              posterior_enable,
  output logic [GROUPS-1:0] forward_step,
  output logic              llr_write_enable,
  output logic [6:0]        llr_write_address,
  output logic              alpha_write_enable,
  output logic [6:0]        alpha_write_address,
  output logic              llr_read_enable,
  output logic [6:0]        llr_read_address,
  output logic              alpha_read_enable,
  output logic [6:0]        alpha_read_address,
  output logic [GROUPS-1:0] backward_step,
  output logic [13:0]       backward_set,
  output logic [13:0]       posterior_set,
  output logic              out_load,
  output logic              out_valid,
  output logic              out_first,
  output logic              out_err
);

  localparam logic [5:0] LAST_WORD = 6'd63;

  // Only the first 62 words of a pass make a metric that is used. The two slots of the last
  // step run with no valid candidate, which leaves the start metric in the loop for the next pair.
  localparam logic [5:0] STEP_WORDS = 6'd62;

  // With word_first sampled at edge c, the read address of slot m is registered at
  // edge c + 64 + m and output word m at edge c + 82 + m.
  localparam logic [5:0] OUTPUT_SLOT = 6'd17;

  logic [5:0]  word_position;
  logic        forward_active;
  logic [5:0]  forward_position;
  logic [1:0]  forward_pair;
  logic        forward_err;
  logic [13:0] forward_set;
  logic [13:0] next_forward_set;
  logic [13:0] next_backward_set;
  logic [13:0] next_posterior_set;
  logic        set_clk;
  logic        read_start;
  logic        read_active;
  logic [5:0]  read_slot;
  logic [1:0]  read_pair;
  logic        read_err;
  logic [2:0]  read_busy;
  logic [1:0]  read_step;
  logic [1:0]  read_first;
  logic        posterior_load;
  logic        out_start;
  logic [5:0]  out_slot;
  logic [1:0]  pair_distance;
  logic [5:0]  read_word;

  // Count the word positions of the pair at the input
  assign word_position = word_first ? 6'd0 : forward_position + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_active <= 1'b0;
      forward_position <= '0;
      forward_pair <= '0;
      forward_err <= 1'b0;
      forward_step <= '0;
    end else begin
      forward_active <= word_valid;
      forward_step <= {GROUPS{word_valid && word_position < STEP_WORDS}};
      if (word_valid) begin
        forward_position <= word_position;
      end
      if (word_valid && word_first) begin
        forward_pair <= forward_pair + 2'd1;
      end
      if (word_valid && word_position == LAST_WORD) begin
        forward_err <= word_err;
      end
    end
  end

  // Carry the pair's set along with it
  always_ff @(posedge set_clk) begin
    forward_set <= next_forward_set;
  end

  // Write each word at {parity, block, step}
  assign llr_write_enable = forward_active;
  assign llr_write_address = {forward_pair[0], forward_position[0], forward_position[5:1]};

  // Write alpha one cycle later, from the metric copy
  always_ff @(posedge clk) begin
    if (rst) begin
      alpha_write_enable <= 1'b0;
      alpha_write_address <= '0;
    end else begin
      alpha_write_enable <= llr_write_enable;
      alpha_write_address <= llr_write_address;
    end
  end

  // Read the pair back once its last word is written
  assign read_start = forward_active && forward_position == LAST_WORD;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_slot <= '0;
      read_pair <= '0;
      read_err <= 1'b0;
    end else begin
      read_active <= read_start || (read_active && read_slot != LAST_WORD);
      if (read_start) begin
        read_slot <= '0;
        read_pair <= forward_pair;
        read_err <= forward_err;
      end else if (read_active) begin
        read_slot <= read_slot + 6'd1;
      end
    end
  end

  // Hold the set through the backward pass
  // The reset clears it, so that the backward unit's change gate compares known values.
  always_ff @(posedge set_clk) begin
    backward_set <= next_backward_set;
  end

  // Read the steps in reverse order, A31 B31 A30 and so on
  assign llr_read_enable = read_active;
  assign llr_read_address = {read_pair[0], read_slot[0], ~read_slot[5:1]};

  // Read alpha one cycle later, straight into the posterior's register
  always_ff @(posedge clk) begin
    if (rst) begin
      alpha_read_enable <= 1'b0;
      alpha_read_address <= '0;
    end else begin
      alpha_read_enable <= llr_read_enable;
      alpha_read_address <= llr_read_address;
    end
  end

  // Follow the read down the backward pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= '0;
      read_step <= '0;
      read_first <= '0;
      backward_step <= '0;
    end else begin
      read_busy <= {read_busy[1:0], read_active};
      read_step <= {read_step[0], read_active && read_slot < STEP_WORDS};
      read_first <= {read_first[0], read_active && read_slot == 6'd0};
      backward_step <= {GROUPS{read_step[1]}};
    end
  end

  // Hand the set to the posterior with slot 0
  // The posterior takes its last word three cycles after the next pair's read has replaced
  // the backward set, so it keeps a copy of its own.
  assign posterior_load = read_first[1];

  always_ff @(posedge set_clk) begin
    posterior_set <= next_posterior_set;
  end

  // Clock the three sets when one of them changes
  assign next_forward_set = rst ? '0 : (word_valid && word_first) ? {bound, energy_3, energy_2, energy_1} : forward_set;
  assign next_backward_set = rst ? '0 : read_start ? forward_set : backward_set;
  assign next_posterior_set = rst ? '0 : posterior_load ? backward_set : posterior_set;

  sdm_change_gate #(
    .WIDTH (42)
  ) u_set_gate (
    .clk         (clk),
    .enable      (1'b1),
    .reset       (rst),
    .test_enable (scan_en),
    .next        ({next_forward_set, next_backward_set, next_posterior_set}),
    .current     ({forward_set, backward_set, posterior_set}),
    .gated_clk   (set_clk)
  );

  // Count the output words
  assign out_start = read_active && read_slot == OUTPUT_SLOT;
  assign out_load = !rst && (out_start || (out_valid && out_slot != LAST_WORD));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_err <= 1'b0;
      out_slot <= '0;
    end else begin
      out_valid <= out_load;
      out_first <= out_start;
      out_err <= out_load && (out_start ? read_err : out_err);
      if (out_start) begin
        out_slot <= '0;
      end else if (out_valid) begin
        out_slot <= out_slot + 6'd1;
      end
    end
  end

  // Run each bank for its pairs and their pipeline tails
  assign forward_enable = rst || word_valid || forward_active;
  assign backward_enable = rst || read_busy[0] || read_busy[2];
  assign posterior_enable = rst || read_busy[1] || out_valid;

  // Check the input framing
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(word_valid && word_first) || !forward_active || forward_position == LAST_WORD)
        else $error("schedule: a pair starts at position %0d of the previous one", word_position);
      assert (word_valid || !forward_active || forward_position == LAST_WORD)
        else $error("schedule: position %0d of a pair is missing", word_position);
      assert (!word_valid || word_first || (forward_active && forward_position != LAST_WORD))
        else $error("schedule: a word arrives outside a pair");
    end
  end

  // Check each read against the writes of its address
  // A pair's word may be read once written and until pair p+2 writes it again.
  assign pair_distance = forward_pair - read_pair;
  assign read_word = {~read_slot[5:1], read_slot[0]};

  always_ff @(posedge clk) begin
    if (checking && llr_read_enable) begin
      assert ((pair_distance == 2'd0 && (!forward_active || read_word < forward_position))
              || pair_distance == 2'd1
              || (pair_distance == 2'd2 && forward_active && read_word > forward_position))
        else $error("schedule: read of word %0d of pair %0d meets write of word %0d of pair %0d",
                    read_word, read_pair, forward_position, forward_pair);
    end
  end

endmodule
