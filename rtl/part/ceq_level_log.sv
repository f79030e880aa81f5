// =============================================================================
// ceq_level_log.sv
// Piecewise-linear base-2 logarithm of a power
// =============================================================================

module ceq_level_log #(
  parameter int IN_W = 16
) (
  input  logic [IN_W-1:0] value,
  output logic [6:0]      level
);

  logic [3:0]      top;
  logic [2:0]      fraction;

  // Index of the top set bit
  always_comb begin
    top = '0;
    for (int k = 0; k < IN_W; k++) begin
      if (value[k]) begin
        top = 4'(k);
      end
    end
  end

  // Three bits below the top bit, zero-filled below bit 0
  assign fraction = 3'((value << (4'(IN_W - 1) - top)) >> (IN_W - 4));

  always_comb begin
    if (value == '0) begin
      level = '0;
    end
    else begin
      level = {top, fraction};
    end
  end

endmodule
