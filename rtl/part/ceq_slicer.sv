// =============================================================================
// ceq_slicer.sv
// Nearest constellation level of one component
// =============================================================================

module ceq_slicer (
  input  logic [13:0] value,
  input  logic [2:0]  modulation,
  output logic [7:0]  symbol
);

  logic signed [7:0]  level;
  logic signed [7:0]  top;
  logic signed [7:0]  bottom;
  logic signed [7:0]  clamped;

  // Level m of the decision (2m+1) step/2, with step = 2^(12-h)
  assign level   = 8'(signed'(value) >>> (4'd12 - 4'(modulation)));
  assign top     = signed'(8'((9'd1 << modulation) >> 1) - 8'd1);
  assign bottom  = -signed'(8'((9'd1 << modulation) >> 1));

  always_comb begin
    if (level > top) begin
      clamped = top;
    end
    else if (level < bottom) begin
      clamped = bottom;
    end
    else begin
      clamped = level;
    end
  end

  // Odd multiplier 2m+1 of step/2
  assign symbol = 8'({clamped, 1'b1});

endmodule
