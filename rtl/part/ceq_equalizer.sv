// =============================================================================
// ceq_equalizer.sv
// Complex one-tap equalizer
// =============================================================================

module ceq_equalizer
  import ceq_pkg::*;
(
  input  logic                clk,

  input  logic [14:0]         y_i,
  input  logic [14:0]         y_q,
  input  logic [COEF_W-1:0]   g_i,
  input  logic [COEF_W-1:0]   g_q,
  input  logic [4:0]          exponent,

  output logic [13:0]         z_i,
  output logic [13:0]         z_q
);

  localparam int W       = COEF_W;
  localparam int RAW_W   = W + 17;
  localparam int WIDE_W  = RAW_W + W;

  // ---------------------------------------------------------------------------
  // Stages 0 and 1: products
  // ---------------------------------------------------------------------------

  // Four direct products. The three-product form needs pre-adders in front of
  // the partial products, which do not fit the first multiplier stage.
  logic [W+14:0]     product_ii;
  logic [W+14:0]     product_qq;
  logic [W+14:0]     product_iq;
  logic [W+14:0]     product_qi;

  ceq_mult #(.A_W(15), .B_W(W)) u_mult_ii (.clk(clk), .a(y_i), .b(g_i), .product(product_ii));
  ceq_mult #(.A_W(15), .B_W(W)) u_mult_qq (.clk(clk), .a(y_q), .b(g_q), .product(product_qq));
  ceq_mult #(.A_W(15), .B_W(W)) u_mult_iq (.clk(clk), .a(y_i), .b(g_q), .product(product_iq));
  ceq_mult #(.A_W(15), .B_W(W)) u_mult_qi (.clk(clk), .a(y_q), .b(g_i), .product(product_qi));

  // Exponent, carried to the shift in stage 3
  logic [4:0] exponent_q [1:3];

  always_ff @(posedge clk) begin
    exponent_q[1] <= exponent;
    exponent_q[2] <= exponent_q[1];
    exponent_q[3] <= exponent_q[2];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: complex sum
  // ---------------------------------------------------------------------------

  logic signed [RAW_W-1:0] raw_i;
  logic signed [RAW_W-1:0] raw_q;

  always_ff @(posedge clk) begin
    raw_i <= RAW_W'(signed'(product_ii)) - RAW_W'(signed'(product_qq));
    raw_q <= RAW_W'(signed'(product_iq)) + RAW_W'(signed'(product_qi));
  end

  // ---------------------------------------------------------------------------
  // Stage 3: scale by 2^(e-W-3) and saturate
  // ---------------------------------------------------------------------------

  logic              shift_left;
  logic [4:0]        left_amount;
  logic [4:0]        right_amount;
  logic [WIDE_W-1:0] scaled_i;
  logic [WIDE_W-1:0] scaled_q;
  logic [13:0]       saturated_i;
  logic [13:0]       saturated_q;

  assign shift_left   = exponent_q[3] >= 5'(W + 3);
  assign left_amount  = exponent_q[3] - 5'(W + 3);
  assign right_amount = 5'(W + 3) - exponent_q[3];

  assign scaled_i = shift_left ? WIDE_W'(raw_i) <<  left_amount : WIDE_W'(raw_i) >>> right_amount;
  assign scaled_q = shift_left ? WIDE_W'(raw_q) <<  left_amount : WIDE_W'(raw_q) >>> right_amount;

  ceq_saturate #(.IN_W(WIDE_W), .OUT_W(14)) u_sat_i (.value(scaled_i), .result(saturated_i));
  ceq_saturate #(.IN_W(WIDE_W), .OUT_W(14)) u_sat_q (.value(scaled_q), .result(saturated_q));

  always_ff @(posedge clk) begin
    z_i <= saturated_i;
    z_q <= saturated_q;
  end

endmodule
