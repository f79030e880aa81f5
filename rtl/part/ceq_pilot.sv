// =============================================================================
// ceq_pilot.sv
// Pilot positions, reference signs and LS estimate
// =============================================================================

module ceq_pilot
  import ceq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  // The start flags are already folded into the symbol and bin counters
  /* verilator lint_off UNUSEDSIGNAL */
  input  ingest_sc_t          sc,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                out_valid,
  output logic [2:0]          out_channel,
  output logic                out_mapped,
  output logic                out_pilot,
  output logic                out_start,
  output logic                out_update,
  output logic                out_first_symbol,
  output logic [7:0]          out_minislot,
  output logic [14:0]         out_y_i,
  output logic [14:0]         out_y_q,
  output logic [COEF_W-1:0]   out_h_i,
  output logic [COEF_W-1:0]   out_h_q,
  output logic [15:0]         out_noise_init,
  output grant_desc_t         out_desc
);

  localparam int W = COEF_W;

  // ---------------------------------------------------------------------------
  // Pilot position
  // ---------------------------------------------------------------------------

  logic       pilot_symbol;
  logic [3:0] half_offset;
  logic       pilot;

  assign pilot_symbol = sc.pattern[1] | (sc.symbol < 6'd2);
  assign half_offset  = sc.q16 ? 4'd8 : 4'd4;
  assign pilot        = sc.mapped & pilot_symbol &
                        ((sc.offset == 4'd0) | (sc.pattern[0] & (sc.offset == half_offset)));

  // ---------------------------------------------------------------------------
  // LS estimate
  // ---------------------------------------------------------------------------

  logic              negative;
  logic signed [15:0] x_y_i;
  logic signed [15:0] x_y_q;
  logic [W:0]         scaled_i;
  logic [W:0]         scaled_q;
  logic [W-1:0]       h_i;
  logic [W-1:0]       h_q;

  // Transmitted pilot is -1 where the masked parity is odd
  assign negative = ^({sc.symbol, sc.bin} & 18'h2DA5B);

  assign x_y_i = negative ? -16'(signed'(sc.y_i)) : 16'(signed'(sc.y_i));
  assign x_y_q = negative ? -16'(signed'(sc.y_q)) : 16'(signed'(sc.y_q));

  assign scaled_i = (W+1)'(x_y_i >>> (15 - W));
  assign scaled_q = (W+1)'(x_y_q >>> (15 - W));

  ceq_saturate #(.IN_W(W+1), .OUT_W(W)) u_sat_i (.value(scaled_i), .result(h_i));
  ceq_saturate #(.IN_W(W+1), .OUT_W(W)) u_sat_q (.value(scaled_q), .result(h_q));

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_mapped <= 1'b0;
    end
    else begin
      out_valid  <= sc.valid;
      out_mapped <= sc.valid & sc.mapped;
    end
  end

  always_ff @(posedge clk) begin
    out_channel                <= sc.channel;
    out_pilot                  <= sc.valid & pilot;
    out_start                  <= sc.valid & sc.mapped & (sc.j == 4'd0) & (sc.offset == 4'd0);
    out_update                 <= sc.valid & pilot & (sc.offset == 4'd0);
    out_first_symbol           <= sc.symbol == 6'd0;
    out_minislot               <= sc.minislot;
    out_y_i                    <= sc.y_i;
    out_y_q                    <= sc.y_q;
    out_h_i                    <= h_i;
    out_h_q                    <= h_q;
    out_noise_init             <= sc.noise_init;
    out_desc.grant             <= sc.grant;
    out_desc.first_ms          <= sc.first_ms;
    out_desc.last_j            <= sc.last_j;
    out_desc.modulation        <= sc.modulation;
    out_desc.pattern           <= sc.pattern;
    out_desc.q16               <= sc.q16;
    out_desc.kp                <= sc.kp;
    out_desc.ki                <= sc.ki;
    out_desc.pilot_symbol      <= pilot_symbol;
    out_desc.first_symbol      <= sc.symbol == 6'd0;
    out_desc.last_symbol       <= sc.last_symbol;
  end

endmodule
