// Modulo compare-select

module sdm_acs (
  input  logic            clk,
  input  logic            checking,
  input  logic [3:0][7:0] candidate,
  input  logic [3:0]      candidate_valid,
  output logic [7:0]      selected
);

  logic [3:0][3:0] ahead;
  logic [3:0]      select;
  logic            any_valid;

  function automatic logic not_below(input logic [7:0] a, input logic [7:0] b);
    return 8'(a - b) < 8'd128;
  endfunction

  // Compare each pair once
  // A tie goes to the lower index, which keeps exactly one winner.
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 4; j++) begin : g_column
      if (i < j) begin : g_compare
        assign ahead[i][j] = not_below(candidate[i], candidate[j]);
      end else if (i > j) begin : g_mirror
        assign ahead[i][j] = !ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b1;
      end
    end
  end

  // Pick the valid operand ahead of every other valid one
  for (genvar i = 0; i < 4; i++) begin : g_select
    assign select[i] = candidate_valid[i] & (&(~candidate_valid | ahead[i]));
  end

  // Merge with an AND-OR, which gives zero when no operand is valid
  assign selected = ({8{select[0]}} & candidate[0])
                  | ({8{select[1]}} & candidate[1])
                  | ({8{select[2]}} & candidate[2])
                  | ({8{select[3]}} & candidate[3]);

  assign any_valid = |candidate_valid;

  // Check the operand range
  // The modulo order is only total while the valid operands lie within 127 of each other.
  always_ff @(posedge clk) begin
    if (checking) begin
      for (int i = 0; i < 4; i++) begin
        if (candidate_valid[i]) begin
          assert (not_below(selected, candidate[i]))
            else $error("compare-select: result %0d is below valid operand %0d (%0d)",
                        selected, i, candidate[i]);
        end
      end
      if (any_valid) begin
        assert (select != 4'd0 && (select & (select - 4'd1)) == 4'd0)
          else $error("compare-select: operands %b selected", select);
      end
    end
  end

endmodule
