// Dematcher engine

module sdm_engine #(
  parameter int POSTERIOR_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        checking,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic [6:0]  word_sign,
  input  logic [4:0]  word_bit1,
  input  logic [4:0]  word_bit0,
  input  logic        word_err,
  input  logic [2:0]  energy_1,
  input  logic [2:0]  energy_2,
  input  logic [2:0]  energy_3,
  input  logic [4:0]  bound,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_err,
  output logic [20:0] out_llr
);

  localparam int GROUPS = 4;

  // With word_first sampled at edge c, the posterior samples output word m at edge c + 68 + m
  // and the output register takes it at edge c + 82 + m. The posterior and the pad registers
  // behind it therefore span 14 cycles, and the sign, registered from the LLR memory at
  // edge c + 66 + m, passes 15 more registers.
  localparam int OUTPUT_PAD = 14 - POSTERIOR_DEPTH;
  localparam int SIGN_DELAY = 15;

  logic                   forward_clk;
  logic                   backward_clk;
  logic                   posterior_clk;
  logic                   read_valid_clk;
  logic                   alpha_valid_clk;
  logic                   forward_enable;
  logic                   backward_enable;
  logic                   posterior_enable;
  logic [GROUPS-1:0]      forward_step;
  logic [GROUPS-1:0]      backward_step;
  logic [13:0]            backward_set;
  logic [13:0]            posterior_set;
  logic                   out_load;
  logic                   llr_write_enable;
  logic [6:0]             llr_write_address;
  logic                   alpha_write_enable;
  logic [6:0]             alpha_write_address;
  logic                   llr_read_enable;
  logic [6:0]             llr_read_address;
  logic                   alpha_read_enable;
  logic [6:0]             alpha_read_address;
  logic [GROUPS-1:0][5:0] forward_gamma_1;
  logic [GROUPS-1:0][5:0] forward_gamma_2;
  logic [GROUPS-1:0][5:0] forward_gamma_3;
  logic [GROUPS:0][5:0]   backward_gamma_1;
  logic [GROUPS:0][5:0]   backward_gamma_2;
  logic [GROUPS:0][5:0]   backward_gamma_3;
  logic [20:0]            word_llr;
  logic [255:0]           alpha_write;
  logic [31:0]            valid_write;
  logic [63:0]            llr_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]            llr_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]            read_valid;
  logic [6:0]             read_sign;
  logic [4:0]             read_bit1;
  logic [4:0]             read_bit0;
  logic [255:0]           alpha_read_data;
  logic [255:0]           alpha;
  logic [31:0]            alpha_valid;
  logic [255:0]           beta;
  logic [6:0]             posterior_bit1;
  logic [6:0]             posterior_bit0;
  logic [13:0]            padded;
  logic [6:0]             delayed_sign;
  logic [6:0]             sign;

  // Schedule
  sdm_schedule #(
    .GROUPS (GROUPS)
  ) u_schedule (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .checking            (checking),
    .word_valid          (word_valid),
    .word_first          (word_first),
    .word_err            (word_err),
    .energy_1            (energy_1),
    .energy_2            (energy_2),
    .energy_3            (energy_3),
    .bound               (bound),
    .forward_enable      (forward_enable),
    .backward_enable     (backward_enable),
    .posterior_enable    (posterior_enable),
    .forward_step        (forward_step),
    .llr_write_enable    (llr_write_enable),
    .llr_write_address   (llr_write_address),
    .alpha_write_enable  (alpha_write_enable),
    .alpha_write_address (alpha_write_address),
    .llr_read_enable     (llr_read_enable),
    .llr_read_address    (llr_read_address),
    .alpha_read_enable   (alpha_read_enable),
    .alpha_read_address  (alpha_read_address),
    .backward_step       (backward_step),
    .backward_set        (backward_set),
    .posterior_set       (posterior_set),
    .out_load            (out_load),
    .out_valid           (out_valid),
    .out_first           (out_first),
    .out_err             (out_err)
  );

  // Clock gates
  sdm_clock_gate u_fwd_gate (
    .clk         (clk),
    .enable      (forward_enable),
    .test_enable (scan_en),
    .gated_clk   (forward_clk)
  );

  sdm_clock_gate u_bwd_gate (
    .clk         (clk),
    .enable      (backward_enable),
    .test_enable (scan_en),
    .gated_clk   (backward_clk)
  );

  sdm_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (posterior_enable),
    .test_enable (scan_en),
    .gated_clk   (posterior_clk)
  );

  // Forward pass
  sdm_branch #(
    .COPIES (GROUPS)
  ) u_fwd_branch (
    .clk      (forward_clk),
    .llr_bit1 (word_bit1),
    .llr_bit0 (word_bit0),
    .gamma_1  (forward_gamma_1),
    .gamma_2  (forward_gamma_2),
    .gamma_3  (forward_gamma_3)
  );

  sdm_forward #(
    .GROUPS (GROUPS)
  ) u_forward (
    .clk         (forward_clk),
    .root_clk    (clk),
    .enable      (forward_enable),
    .scan_en     (scan_en),
    .checking    (checking),
    .rst         (rst),
    .energy_1    (energy_1),
    .energy_2    (energy_2),
    .energy_3    (energy_3),
    .bound       (bound),
    .step_enable (forward_step),
    .gamma_1     (forward_gamma_1),
    .gamma_2     (forward_gamma_2),
    .gamma_3     (forward_gamma_3),
    .alpha_write (alpha_write),
    .valid_write (valid_write)
  );

  // Hold the word's LLRs for the memory write
  always_ff @(posedge forward_clk) begin
    word_llr <= {word_sign, {2{word_bit1[4]}}, word_bit1, {2{word_bit0[4]}}, word_bit0};
  end

  assign llr_write_data = {11'd0, valid_write, word_llr};

  // Memories
  sdm_ram u_alpha_ram_0 (
    .clk           (clk),
    .read_enable   (alpha_read_enable),
    .read_address  (alpha_read_address),
    .read_data     (alpha_read_data[63:0]),
    .write_enable  (alpha_write_enable),
    .write_address (alpha_write_address),
    .write_data    (alpha_write[63:0])
  );

  sdm_ram u_alpha_ram_1 (
    .clk           (clk),
    .read_enable   (alpha_read_enable),
    .read_address  (alpha_read_address),
    .read_data     (alpha_read_data[127:64]),
    .write_enable  (alpha_write_enable),
    .write_address (alpha_write_address),
    .write_data    (alpha_write[127:64])
  );

  sdm_ram u_alpha_ram_2 (
    .clk           (clk),
    .read_enable   (alpha_read_enable),
    .read_address  (alpha_read_address),
    .read_data     (alpha_read_data[191:128]),
    .write_enable  (alpha_write_enable),
    .write_address (alpha_write_address),
    .write_data    (alpha_write[191:128])
  );

  sdm_ram u_alpha_ram_3 (
    .clk           (clk),
    .read_enable   (alpha_read_enable),
    .read_address  (alpha_read_address),
    .read_data     (alpha_read_data[255:192]),
    .write_enable  (alpha_write_enable),
    .write_address (alpha_write_address),
    .write_data    (alpha_write[255:192])
  );

  sdm_ram u_llr_ram (
    .clk           (clk),
    .read_enable   (llr_read_enable),
    .read_address  (llr_read_address),
    .read_data     (llr_read_data),
    .write_enable  (llr_write_enable),
    .write_address (llr_write_address),
    .write_data    (llr_write_data)
  );

  // Clock the read validity when it changes
  sdm_change_gate #(
    .WIDTH (32)
  ) u_read_valid_gate (
    .clk         (clk),
    .enable      (backward_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .next        (llr_read_data[52:21]),
    .current     (read_valid),
    .gated_clk   (read_valid_clk)
  );

  // Clear the validity in the reset, so that the gate compares known values
  always_ff @(posedge read_valid_clk) begin
    if (rst) begin
      read_valid <= '0;
    end else begin
      read_valid <= llr_read_data[52:21];
    end
  end

  // Register the read word
  // The upper bits of the stored amplitude LLRs only repeat the sign.
  always_ff @(posedge backward_clk) begin
    read_sign <= llr_read_data[20:14];
    read_bit1 <= llr_read_data[11:7];
    read_bit0 <= llr_read_data[4:0];
  end

  // Backward pass
  // The last branch metric copy goes to the posterior.
  sdm_branch #(
    .COPIES (GROUPS + 1)
  ) u_bwd_branch (
    .clk      (backward_clk),
    .llr_bit1 (read_bit1),
    .llr_bit0 (read_bit0),
    .gamma_1  (backward_gamma_1),
    .gamma_2  (backward_gamma_2),
    .gamma_3  (backward_gamma_3)
  );

  sdm_backward #(
    .GROUPS (GROUPS)
  ) u_backward (
    .clk         (backward_clk),
    .root_clk    (clk),
    .enable      (backward_enable),
    .scan_en     (scan_en),
    .checking    (checking),
    .rst         (rst),
    .energy_1    (backward_set[2:0]),
    .energy_2    (backward_set[5:3]),
    .energy_3    (backward_set[8:6]),
    .bound       (backward_set[13:9]),
    .step_enable (backward_step),
    .gamma_1     (backward_gamma_1[GROUPS-1:0]),
    .gamma_2     (backward_gamma_2[GROUPS-1:0]),
    .gamma_3     (backward_gamma_3[GROUPS-1:0]),
    .beta        (beta)
  );

  // Register the posterior's other operands
  always_ff @(posedge posterior_clk) begin
    alpha <= alpha_read_data;
  end

  sdm_change_gate #(
    .WIDTH (32)
  ) u_alpha_valid_gate (
    .clk         (clk),
    .enable      (posterior_enable),
    .reset       (rst),
    .test_enable (scan_en),
    .next        (read_valid),
    .current     (alpha_valid),
    .gated_clk   (alpha_valid_clk)
  );

  always_ff @(posedge alpha_valid_clk) begin
    if (rst) begin
      alpha_valid <= '0;
    end else begin
      alpha_valid <= read_valid;
    end
  end

  sdm_posterior #(
    .DEPTH (POSTERIOR_DEPTH)
  ) u_posterior (
    .clk         (posterior_clk),
    .root_clk    (clk),
    .enable      (posterior_enable),
    .scan_en     (scan_en),
    .rst         (rst),
    .checking    (checking),
    .alpha       (alpha),
    .alpha_valid (alpha_valid),
    .beta        (beta),
    .gamma_1     (backward_gamma_1[GROUPS]),
    .gamma_2     (backward_gamma_2[GROUPS]),
    .gamma_3     (backward_gamma_3[GROUPS]),
    .energy_1    (posterior_set[2:0]),
    .energy_2    (posterior_set[5:3]),
    .energy_3    (posterior_set[8:6]),
    .bound       (posterior_set[13:9]),
    .llr_bit1    (posterior_bit1),
    .llr_bit0    (posterior_bit0)
  );

  // Pad the posterior to the fixed latency
  if (OUTPUT_PAD == 0) begin : g_no_pad
    assign padded = {posterior_bit1, posterior_bit0};
  end else if (OUTPUT_PAD > 0) begin : g_pad
    sdm_delay_ring #(
      .WIDTH (14),
      .DEPTH (OUTPUT_PAD)
    ) u_pad (
      .clk      (clk),
      .bank_clk (posterior_clk),
      .enable   (posterior_enable),
      .rst      (rst),
      .scan_en  (scan_en),
      .data_in  ({posterior_bit1, posterior_bit0}),
      .data_out (padded)
    );
  end

  // Delay the sign to its output word
  sdm_delay_ring #(
    .WIDTH (7),
    .DEPTH (SIGN_DELAY)
  ) u_sign_delay (
    .clk      (clk),
    .bank_clk (posterior_clk),
    .enable   (posterior_enable),
    .rst      (rst),
    .scan_en  (scan_en),
    .data_in  (read_sign),
    .data_out (delayed_sign)
  );

  // Limit the sign to -63
  assign sign = delayed_sign == 7'h40 ? 7'h41 : delayed_sign;

  // Register the output word, zero between pairs
  always_ff @(posedge clk) begin
    if (!out_load) begin
      out_llr <= '0;
    end else begin
      out_llr <= {sign, padded};
    end
  end

  // Check that the posterior fits the latency
  always_ff @(posedge clk) begin
    assert (OUTPUT_PAD >= 0)
      else $error("engine: posterior depth %0d exceeds 14 cycles", POSTERIOR_DEPTH);
  end

endmodule
