// East output stage

module sdm_output (
  input  logic        clk,
  input  logic        rst,

  input  logic        engine_valid,
  input  logic        engine_first,
  input  logic        engine_err,
  input  logic [41:0] engine_llr,
  input  logic        packet_reject,
  input  logic        packet_accept,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_err,
  output logic        out_cfg_err,
  output logic [41:0] out_llr
);

  logic        transport_valid;
  logic        transport_first;
  logic        transport_err;
  logic        transport_cfg_err;
  logic [41:0] transport_llr;

  // Carry the stream to the east edge
  // The configuration error holds from a rejected packet until the next accepted one.
  always_ff @(posedge clk) begin
    if (rst) begin
      transport_valid <= 1'b0;
      transport_first <= 1'b0;
      transport_err <= 1'b0;
      transport_cfg_err <= 1'b0;
    end else begin
      transport_valid <= engine_valid;
      transport_first <= engine_first;
      transport_err <= engine_err;
      transport_cfg_err <= packet_reject | (transport_cfg_err & ~packet_accept);
    end
  end

  always_ff @(posedge clk) begin
    transport_llr <= engine_llr;
  end

  // Register the east pins
  // The LLR bits are cleared with the reset and whenever the word is not valid,
  // because the transport register may still hold a word from before a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_err <= 1'b0;
      out_cfg_err <= 1'b0;
      out_llr <= 42'd0;
    end else begin
      out_valid <= transport_valid;
      out_first <= transport_first;
      out_err <= transport_err;
      out_cfg_err <= transport_cfg_err;
      out_llr <= transport_valid ? transport_llr : 42'd0;
    end
  end

endmodule
