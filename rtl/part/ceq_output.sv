// =============================================================================
// ceq_output.sv
// LDPC word, reliability and output register
// =============================================================================

module ceq_output (
  input  logic        clk,
  input  logic        rst_n,

  // Levels, eight cycles ahead of the sample
  input  logic [6:0]  power_level,
  input  logic [6:0]  noise_level,

  // Rotated sample
  input  logic        in_valid,
  input  logic [2:0]  in_channel,
  input  logic        in_last,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,

  output logic        ldpc_valid,
  output logic [39:0] ldpc_data
);

  localparam int LEAD = 8;

  // Reliability, L(P8) - L(noise) + 64 clamped at zero; the top is out of reach
  logic signed [8:0] margin;
  logic [7:0]        reliability_q [1:LEAD];

  assign margin = 9'(power_level) - 9'(noise_level) + 9'sd64;

  always_ff @(posedge clk) begin
    reliability_q[1] <= margin < 0 ? 8'd0 : margin[7:0];
    for (int k = 2; k <= LEAD; k++) begin
      reliability_q[k] <= reliability_q[k-1];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ldpc_valid <= 1'b0;
    end
    else begin
      ldpc_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ldpc_data <= {in_last, in_channel, reliability_q[LEAD], in_i, in_q};
  end

endmodule
