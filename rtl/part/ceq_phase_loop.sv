// =============================================================================
// ceq_phase_loop.sv
// Decision-directed phase loop, eight-stage barrel
// =============================================================================

module ceq_phase_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  // Subcarrier control, four cycles ahead of the sample
  input  logic        in_valid,
  input  logic [2:0]  in_channel,
  input  logic [3:0]  in_grant,
  input  logic [7:0]  in_first_ms,
  input  logic [3:0]  in_j,
  input  logic [2:0]  in_modulation,
  input  logic [2:0]  in_kp,
  input  logic [2:0]  in_ki,
  input  logic        in_load,
  input  logic        in_load_zero,
  input  logic        in_save,
  input  logic        in_burst_first,
  input  logic        in_burst_last,

  // Equalized sample
  input  logic [13:0] z_i,
  input  logic [13:0] z_q,

  // Saved phase read from the state bank
  output logic        load_read,
  output logic [2:0]  load_channel,
  output logic [7:0]  load_addr,
  input  logic [11:0] load_theta,
  input  logic [7:0]  load_omega,

  // Rotated sample to the output
  output logic        out_valid,
  output logic [2:0]  out_channel,
  output logic        out_last,
  output logic [13:0] out_i,
  output logic [13:0] out_q,

  // Sums for the burst fit
  output logic        fit_valid,
  output logic [2:0]  fit_channel,
  output logic [3:0]  fit_grant,
  output logic [3:0]  fit_j,
  output logic        fit_first,
  output logic        fit_last,
  output logic [7:0]  fit_error,
  output logic [9:0]  fit_power,

  // Phase save into the state bank
  output logic        save_valid,
  output logic [2:0]  save_channel,
  output logic [7:0]  save_addr,
  output logic [11:0] save_theta,
  output logic [7:0]  save_omega
);

  typedef struct packed {
    logic [2:0] channel;
    logic [3:0] grant;
    logic [7:0] first_ms;
    logic [3:0] j;
    logic [2:0] modulation;
    logic [2:0] kp;
    logic [2:0] ki;
    logic       load;
    logic       load_zero;
    logic       save;
    logic       burst_first;
    logic       burst_last;
  } control_t;

  typedef struct packed {
    logic [11:0] theta;
    logic [7:0]  omega;
    logic        grant_valid;
    logic [3:0]  grant;
  } barrel_t;

  // Stage numbers count cycles from the control input (stage 0), so the
  // sample arrives at stage 4 and the barrel runs from stage 4 to stage 11.
  logic     valid_q [1:14];
  control_t control [1:14];
  barrel_t  barrel  [5:12];

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 14; k++) begin
        valid_q[k] <= 1'b0;
      end
    end
    else begin
      valid_q[1] <= in_valid;
      for (int k = 2; k <= 14; k++) begin
        valid_q[k] <= valid_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    control[1].channel     <= in_channel;
    control[1].grant       <= in_grant;
    control[1].first_ms    <= in_first_ms;
    control[1].j           <= in_j;
    control[1].modulation  <= in_modulation;
    control[1].kp          <= in_kp;
    control[1].ki          <= in_ki;
    control[1].load        <= in_load;
    control[1].load_zero   <= in_load_zero;
    control[1].save        <= in_save;
    control[1].burst_first <= in_burst_first;
    control[1].burst_last  <= in_burst_last;
    for (int k = 2; k <= 14; k++) begin
      control[k] <= control[k-1];
    end
  end

  // Saved phase read, two cycles ahead of its use
  assign load_read    = valid_q[2] & control[2].load & ~control[2].load_zero;
  assign load_channel = control[2].channel;
  assign load_addr    = control[2].first_ms;

  // ---------------------------------------------------------------------------
  // Stage 4: phase select and rotator table
  // ---------------------------------------------------------------------------

  logic [11:0] theta_now;
  logic [7:0]  omega_now;
  logic [11:0] cosine;
  logic [11:0] sine;
  logic [11:0] cosine_q;
  logic [11:0] sine_q;
  logic [13:0] z_i_q;
  logic [13:0] z_q_q;

  // A grant that follows itself on the channel takes the barrel value, because
  // its save may still be on its way into the bank. The choice is made a
  // cycle early from the barrel's next value, so that only a registered
  // select stands in front of the rotator table.
  logic        next_grant_valid;
  logic [3:0]  next_grant;
  logic        same_grant;
  logic        select_zero;
  logic        select_load;

  assign next_grant_valid = (!rst_n || flush) ? 1'b0 : valid_q[11] | barrel[11].grant_valid;
  assign next_grant       = valid_q[11] ? control[11].grant : barrel[11].grant;
  assign same_grant       = next_grant_valid & (next_grant == control[3].grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_zero <= 1'b0;
      select_load <= 1'b0;
    end
    else begin
      select_zero <= valid_q[3] & control[3].load & control[3].load_zero;
      select_load <= valid_q[3] & control[3].load & ~control[3].load_zero & ~same_grant;
    end
  end

  always_comb begin
    if (select_zero) begin
      theta_now = '0;
      omega_now = '0;
    end
    else if (select_load) begin
      theta_now = load_theta;
      omega_now = load_omega;
    end
    else begin
      theta_now = barrel[12].theta;
      omega_now = barrel[12].omega;
    end
  end

  ceq_rotator_rom u_rom (
    .index  (theta_now[11:2]),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    sine_q   <= sine;
    z_i_q    <= z_i;
    z_q_q    <= z_q;
  end

  always_ff @(posedge clk) begin
    barrel[5].theta       <= theta_now;
    barrel[5].omega       <= omega_now;
    barrel[5].grant_valid <= barrel[12].grant_valid;
    barrel[5].grant       <= barrel[12].grant;
  end

  // ---------------------------------------------------------------------------
  // Stages 5 and 6: rotation products
  // ---------------------------------------------------------------------------

  // Z times (C - jS) as four direct products, with no pre-adders in front of
  // the partial products
  logic [25:0] product_ic;
  logic [25:0] product_qs;
  logic [25:0] product_qc;
  logic [25:0] product_is;

  ceq_mult #(.A_W(14), .B_W(12)) u_mult_ic (.clk(clk), .a(z_i_q), .b(cosine_q), .product(product_ic));
  ceq_mult #(.A_W(14), .B_W(12)) u_mult_qs (.clk(clk), .a(z_q_q), .b(sine_q),   .product(product_qs));
  ceq_mult #(.A_W(14), .B_W(12)) u_mult_qc (.clk(clk), .a(z_q_q), .b(cosine_q), .product(product_qc));
  ceq_mult #(.A_W(14), .B_W(12)) u_mult_is (.clk(clk), .a(z_i_q), .b(sine_q),   .product(product_is));

  // ---------------------------------------------------------------------------
  // Stage 7: rotated sample and decision
  // ---------------------------------------------------------------------------

  logic [16:0]        rotated_i_raw;
  logic [16:0]        rotated_q_raw;
  logic [13:0]        rotated_i;
  logic [13:0]        rotated_q;
  logic [7:0]         symbol_i;
  logic [7:0]         symbol_q;

  assign rotated_i_raw = 17'((28'(signed'(product_ic)) + 28'(signed'(product_qs))) >>> 11);
  assign rotated_q_raw = 17'((28'(signed'(product_qc)) - 28'(signed'(product_is))) >>> 11);

  ceq_saturate #(.IN_W(17), .OUT_W(14)) u_sat_i (.value(rotated_i_raw), .result(rotated_i));
  ceq_saturate #(.IN_W(17), .OUT_W(14)) u_sat_q (.value(rotated_q_raw), .result(rotated_q));

  ceq_slicer u_slice_i (.value(rotated_i), .modulation(control[7].modulation), .symbol(symbol_i));
  ceq_slicer u_slice_q (.value(rotated_q), .modulation(control[7].modulation), .symbol(symbol_q));

  logic [13:0] zr_i;
  logic [13:0] zr_q;
  logic [7:0]  odd_i;
  logic [7:0]  odd_q;

  always_ff @(posedge clk) begin
    zr_i  <= rotated_i;
    zr_q  <= rotated_q;
    odd_i <= symbol_i;
    odd_q <= symbol_q;
  end

  always_ff @(posedge clk) begin
    barrel[6] <= barrel[5];
    barrel[7] <= barrel[6];
    barrel[8] <= barrel[7];
  end

  // ---------------------------------------------------------------------------
  // Stages 8 and 9: detector products and error power
  // ---------------------------------------------------------------------------

  // The decision is (2m+1) step/2 with step/2 = 2^(11-h), so the detector
  // multiplies by the odd number alone and folds the power of two into the
  // final shift.
  logic [21:0] product_q_di;
  logic [21:0] product_i_dq;

  ceq_mult #(.A_W(14), .B_W(8)) u_mult_qd (.clk(clk), .a(zr_q), .b(odd_i), .product(product_q_di));
  ceq_mult #(.A_W(14), .B_W(8)) u_mult_id (.clk(clk), .a(zr_i), .b(odd_q), .product(product_i_dq));

  logic signed [14:0] miss_i;
  logic signed [14:0] miss_q;
  logic [14:0]        miss_i_q;
  logic [14:0]        miss_q_q;
  logic [23:0]        miss_power;

  assign miss_i = 15'(signed'(zr_i)) - (15'(signed'(odd_i)) <<< (4'd11 - 4'(control[8].modulation)));
  assign miss_q = 15'(signed'(zr_q)) - (15'(signed'(odd_q)) <<< (4'd11 - 4'(control[8].modulation)));

  always_ff @(posedge clk) begin
    miss_i_q <= miss_i;
    miss_q_q <= miss_q;
  end

  ceq_square_sum #(.IN_W(15), .DROP(6)) u_miss_power (.clk(clk), .a(miss_i_q), .b(miss_q_q), .sum(miss_power));

  always_ff @(posedge clk) begin
    barrel[9]  <= barrel[8];
    barrel[10] <= barrel[9];
  end

  // ---------------------------------------------------------------------------
  // Stage 10: phase error
  // ---------------------------------------------------------------------------

  logic signed [22:0] detector;
  logic [3:0]         shift;
  logic signed [23:0] limit;
  logic               over;
  logic               under;
  logic signed [22:0] detector_shifted;
  logic [7:0]         error_now;
  logic [7:0]         error_q;
  logic [7:0]         error_ki;
  logic [7:0]         error_kp;

  assign detector = 23'(signed'(product_q_di)) - 23'(signed'(product_i_dq));
  assign shift    = 4'd2 + 4'(control[10].modulation);

  // The clamp is decided on the unshifted error, beside the shift
  assign limit = 24'sd128 <<< shift;
  assign over  = 24'(detector) >= limit;
  assign under = 24'(detector) < -limit;

  assign detector_shifted = detector >>> shift;

  always_comb begin
    if (over) begin
      error_now = 8'd127;
    end
    else if (under) begin
      error_now = 8'h80;
    end
    else begin
      error_now = detector_shifted[7:0];
    end
  end

  // Gain shifts round to nearest. Unclamped, rounding e = d >>> s by k bits
  // equals rounding d by s + k bits, so the rounding constant is added to the
  // unshifted error and the clamp only picks a constant.
  logic signed [23:0] rounded_ki;
  logic signed [23:0] rounded_kp;
  logic [7:0]         clamped_ki;
  logic [7:0]         clamped_kp;

  assign rounded_ki = (24'(detector) + (24'sd1 <<< (shift + 4'(control[10].ki) - 4'd1)))
                      >>> (shift + 4'(control[10].ki));
  assign rounded_kp = (24'(detector) + (24'sd1 <<< (shift + 4'(control[10].kp) - 4'd1)))
                      >>> (shift + 4'(control[10].kp));
  logic [8:0]         half_ki;
  logic [8:0]         half_kp;

  assign half_ki    = 9'd1 << (control[10].ki - 3'd1);
  assign half_kp    = 9'd1 << (control[10].kp - 3'd1);
  assign clamped_ki = over ? 8'(signed'(9'sd127 + half_ki) >>> control[10].ki)
                           : 8'(signed'(-9'sd128 + half_ki) >>> control[10].ki);
  assign clamped_kp = over ? 8'(signed'(9'sd127 + half_kp) >>> control[10].kp)
                           : 8'(signed'(-9'sd128 + half_kp) >>> control[10].kp);

  always_ff @(posedge clk) begin
    error_q <= error_now;
    if (control[10].ki == 3'd0) begin
      error_ki <= error_now;
    end
    else if (over || under) begin
      error_ki <= clamped_ki;
    end
    else begin
      error_ki <= rounded_ki[7:0];
    end
    if (control[10].kp == 3'd0) begin
      error_kp <= error_now;
    end
    else if (over || under) begin
      error_kp <= clamped_kp;
    end
    else begin
      error_kp <= rounded_kp[7:0];
    end
    barrel[11] <= barrel[10];
  end

  // ---------------------------------------------------------------------------
  // Stage 11: loop filter
  // ---------------------------------------------------------------------------

  logic signed [8:0]  omega_sum;
  logic [7:0]         omega_next;
  logic [11:0]        theta_next;

  assign omega_sum = 9'(signed'(barrel[11].omega)) + 9'(signed'(error_ki));

  always_comb begin
    if (omega_sum > 9'sd127) begin
      omega_next = 8'd127;
    end
    else if (omega_sum < -9'sd128) begin
      omega_next = 8'h80;
    end
    else begin
      omega_next = omega_sum[7:0];
    end
  end

  assign theta_next = barrel[11].theta + 12'(signed'(error_kp)) + 12'(signed'(omega_next));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      barrel[12].grant_valid <= 1'b0;
    end
    else if (valid_q[11]) begin
      barrel[12].grant_valid <= 1'b1;
    end
    else begin
      barrel[12].grant_valid <= barrel[11].grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[11]) begin
      barrel[12].theta <= theta_next;
      barrel[12].omega <= omega_next;
      barrel[12].grant <= control[11].grant;
    end
    else begin
      barrel[12].theta <= barrel[11].theta;
      barrel[12].omega <= barrel[11].omega;
      barrel[12].grant <= barrel[11].grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign out_valid   = valid_q[8];
  assign out_channel = control[8].channel;
  assign out_last    = control[8].burst_last;
  assign out_i       = zr_i;
  assign out_q       = zr_q;

  // Error power
  logic [23:0] power_sum;
  logic [9:0]  power_q;
  logic [7:0]  error_fit;

  assign power_sum = miss_power;

  always_ff @(posedge clk) begin
    if (power_sum > 24'd1023) begin
      power_q <= 10'd1023;
    end
    else begin
      power_q <= power_sum[9:0];
    end
    error_fit <= error_q;
  end

  assign fit_valid   = valid_q[12];
  assign fit_channel = control[12].channel;
  assign fit_grant   = control[12].grant;
  assign fit_j       = control[12].j;
  assign fit_first   = control[12].burst_first;
  assign fit_last    = control[12].burst_last;
  assign fit_error   = error_fit;
  assign fit_power   = power_q;

  // Phase save
  logic [11:0] save_theta_q [2];
  logic [7:0]  save_omega_q [2];

  always_ff @(posedge clk) begin
    save_theta_q[0] <= barrel[12].theta;
    save_omega_q[0] <= barrel[12].omega;
    save_theta_q[1] <= save_theta_q[0];
    save_omega_q[1] <= save_omega_q[0];
  end

  assign save_valid   = valid_q[14] & control[14].save;
  assign save_channel = control[14].channel;
  assign save_addr    = control[14].first_ms;
  assign save_theta   = save_theta_q[1];
  assign save_omega   = save_omega_q[1];

endmodule
