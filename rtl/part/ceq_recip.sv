// =============================================================================
// ceq_recip.sv
// Reciprocal of the channel estimate
// =============================================================================

module ceq_recip
  import ceq_pkg::*;
#(
  parameter int SIDE_W = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic [COEF_W-1:0]   in_h_i,
  input  logic [COEF_W-1:0]   in_h_q,
  input  logic [SIDE_W-1:0]   in_side,

  output logic                out_valid,
  output logic [COEF_W-1:0]   out_g_i,
  output logic [COEF_W-1:0]   out_g_q,
  output logic [4:0]          out_exponent,
  output logic [6:0]          out_level,
  output logic [SIDE_W-1:0]   out_side
);

  localparam int W         = COEF_W;
  localparam int LATENCY   = 13;
  localparam int DIV_STAGE = 6;
  localparam int DIV_STEP  = (W + 1) / DIV_STAGE;
  localparam int DIV_EXTRA = (W + 1) % DIV_STAGE;

  // Stage numbers count cycles from the input (stage 0)

  // ===========================================================================
  // Valid and side fields
  // ===========================================================================

  logic              valid_q [1:LATENCY];
  logic [SIDE_W-1:0] side_q  [1:LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= LATENCY; k++) begin
        valid_q[k] <= 1'b0;
      end
    end
    else begin
      valid_q[1] <= in_valid;
      for (int k = 2; k <= LATENCY; k++) begin
        valid_q[k] <= valid_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    side_q[1] <= in_side;
    for (int k = 2; k <= LATENCY; k++) begin
      side_q[k] <= side_q[k-1];
    end
  end

  assign out_valid = valid_q[LATENCY];
  assign out_side  = side_q[LATENCY];

  // Estimate, carried to the final products in stage 10
  logic [W-1:0] h_i_q [1:9];
  logic [W-1:0] h_q_q [1:9];

  always_ff @(posedge clk) begin
    h_i_q[1] <= in_h_i;
    h_q_q[1] <= in_h_q;
    for (int k = 2; k <= 9; k++) begin
      h_i_q[k] <= h_i_q[k-1];
      h_q_q[k] <= h_q_q[k-1];
    end
  end

  // ===========================================================================
  // Stages 0 and 1: power
  // ===========================================================================

  logic [2*W-1:0] power_2;

  ceq_square_sum #(.IN_W(W)) u_power (.clk(clk), .a(in_h_i), .b(in_h_q), .sum(power_2));

  // ===========================================================================
  // Stages 2 and 3: exponent and normalized power
  // ===========================================================================

  logic [4:0]     zeros;
  logic [2*W-1:0] power_3;
  logic [4:0]     exponent_3;
  logic           zero_3;

  // Leading zeros of the power
  always_comb begin
    zeros = 5'(2*W - 1);
    for (int k = 0; k < 2*W; k++) begin
      if (power_2[k]) begin
        zeros = 5'(2*W - 1 - k);
      end
    end
  end

  always_ff @(posedge clk) begin
    power_3    <= power_2;
    exponent_3 <= zeros;
    zero_3     <= power_2 == '0;
  end

  logic [W-1:0]   normal_3;
  logic [W-1:0]   normal_4;
  logic [4:0]     exponent_q [4:13];
  logic [6:0]     level_q [4:13];
  logic [3:0]     top_3;
  logic [2:0]     fraction_3;
  logic [2:0]     fraction_mask;

  assign normal_3 = W'((power_3 << exponent_3) >> W);

  // Level of P >> (2W-14): its top bit is 13 - e and the three bits below it
  // come from the normalized power, zero below bit 0
  assign top_3 = 4'(5'd13 - exponent_3);

  always_comb begin
    case (top_3)
      4'd0:    fraction_mask = 3'b000;
      4'd1:    fraction_mask = 3'b100;
      4'd2:    fraction_mask = 3'b110;
      default: fraction_mask = 3'b111;
    endcase
  end

  assign fraction_3 = normal_3[W-2:W-4] & fraction_mask;

  always_ff @(posedge clk) begin
    normal_4      <= normal_3;
    exponent_q[4] <= exponent_3;
    if (zero_3 || exponent_3 > 5'd13) begin
      level_q[4] <= '0;
    end
    else begin
      level_q[4] <= {top_3, fraction_3};
    end
  end

  // ===========================================================================
  // Stages 4 to 9: restoring divide of 2^(2W-1) by the normalized power
  // ===========================================================================

  // The dividend has one set bit, so each step only doubles the remainder.
  // Starting from 2^(W-2), the W+1 steps give the quotient bits W down to 0.
  logic [W:0]   remainder_q [4:10];
  logic [W:0]   quotient_q  [4:10];
  logic [W-1:0] divisor_q   [4:10];

  assign remainder_q[4] = (W+1)'(1) << (W - 2);
  assign quotient_q[4]  = '0;
  assign divisor_q[4]   = normal_4;

  for (genvar s = 0; s < DIV_STAGE; s++) begin : g_divide
    // The W+1 steps are spread evenly, the first stages taking one more
    localparam int FIRST = s * DIV_STEP + (s < DIV_EXTRA ? s : DIV_EXTRA);
    localparam int LAST  = FIRST + DIV_STEP + (s < DIV_EXTRA ? 1 : 0);

    logic [W:0] remainder;
    logic [W:0] quotient;
    logic [W:0] doubled;

    always_comb begin
      remainder = remainder_q[4+s];
      quotient  = quotient_q[4+s];
      for (int k = FIRST; k < LAST; k++) begin
        doubled = remainder << 1;
        if (doubled >= (W+1)'(divisor_q[4+s])) begin
          remainder = doubled - (W+1)'(divisor_q[4+s]);
          quotient  = {quotient[W-1:0], 1'b1};
        end
        else begin
          remainder = doubled;
          quotient  = {quotient[W-1:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      remainder_q[5+s] <= remainder;
      quotient_q[5+s]  <= quotient;
      divisor_q[5+s]   <= divisor_q[4+s];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 5; k <= 13; k++) begin
      exponent_q[k] <= exponent_q[k-1];
      level_q[k]    <= level_q[k-1];
    end
  end

  // ===========================================================================
  // Stages 10 to 12: scaled conjugate
  // ===========================================================================

  logic [W:0]     h_i_10;
  logic [W:0]     h_q_negated_10;
  logic [W+1:0]   product_i;
  logic [W+1:0]   product_q;

  always_ff @(posedge clk) begin
    h_i_10         <= (W+1)'(signed'(h_i_q[9]));
    h_q_negated_10 <= -(W+1)'(signed'(h_q_q[9]));
  end

  ceq_mult #(.A_W(W+1), .B_W(W+1), .B_SIGNED(1'b0), .DROP(W)) u_mult_i (
    .clk     (clk),
    .a       (h_i_10),
    .b       (quotient_q[10]),
    .product (product_i)
  );

  ceq_mult #(.A_W(W+1), .B_W(W+1), .B_SIGNED(1'b0), .DROP(W)) u_mult_q (
    .clk     (clk),
    .a       (h_q_negated_10),
    .b       (quotient_q[10]),
    .product (product_q)
  );

  logic [W-1:0] g_i;
  logic [W-1:0] g_q;

  ceq_saturate #(.IN_W(W+2), .OUT_W(W)) u_sat_i (.value(product_i), .result(g_i));
  ceq_saturate #(.IN_W(W+2), .OUT_W(W)) u_sat_q (.value(product_q), .result(g_q));

  always_ff @(posedge clk) begin
    out_g_i <= g_i;
    out_g_q <= g_q;
  end

  assign out_exponent = exponent_q[13];
  assign out_level    = level_q[13];

endmodule
