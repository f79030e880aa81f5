// =============================================================================
// ceq_saturate.sv
// Signed saturation to a narrower word
// =============================================================================

module ceq_saturate #(
  parameter int IN_W  = 16,
  parameter int OUT_W = 14
) (
  input  logic [IN_W-1:0]  value,
  output logic [OUT_W-1:0] result
);

  logic positive_over;
  logic negative_over;

  // The value fits when every bit above the output sign equals the top bit
  assign positive_over = ~value[IN_W-1] & (|value[IN_W-2:OUT_W-1]);
  assign negative_over = value[IN_W-1] & ~(&value[IN_W-2:OUT_W-1]);

  always_comb begin
    if (positive_over) begin
      result = {1'b0, {(OUT_W-1){1'b1}}};
    end
    else if (negative_over) begin
      result = {1'b1, {(OUT_W-1){1'b0}}};
    end
    else begin
      result = value[OUT_W-1:0];
    end
  end

endmodule
