// =============================================================================
// ceq_state.sv
// Channel, noise and phase state banks
// =============================================================================

module ceq_state
  import ceq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Pilot update, stage 1
  input  logic                update_valid,
  input  logic [2:0]          update_channel,
  input  logic [7:0]          update_addr,
  input  logic                update_first,
  input  logic [COEF_W-1:0]   update_h_i,
  input  logic [COEF_W-1:0]   update_h_q,
  input  logic [15:0]         update_noise_init,

  // Estimate read, stage 4, data in stage 6
  input  logic                estimate_read,
  input  logic [2:0]          estimate_channel,
  input  logic [7:0]          estimate_addr,
  output logic [COEF_W-1:0]   estimate_h_i,
  output logic [COEF_W-1:0]   estimate_h_q,
  output logic [15:0]         estimate_noise,

  // Saved phase read, stage 22, data in stage 24
  input  logic                load_read,
  input  logic [2:0]          load_channel,
  input  logic [7:0]          load_addr,
  output logic [11:0]         load_theta,
  output logic [7:0]          load_omega,

  // Phase save, stage 34
  input  logic                save_valid,
  input  logic [2:0]          save_channel,
  input  logic [7:0]          save_addr,
  input  logic [11:0]         save_theta,
  input  logic [7:0]          save_omega,

  // Memory BIST
  input  bist_req_t           bist,
  output logic [7:0]          bist_fail
);

  localparam int W = COEF_W;

  // Bank word fields
  typedef struct packed {
    logic [13:0] h_i;
    logic [13:0] h_q;
    logic [15:0] noise;
    logic [11:0] theta;
    logic [7:0]  omega;
  } word_t;

  // Cycle plan of bank c, by the stage that channel c occupies:
  //   stage 1  update read        (turn cycle 1)
  //   stage 4  estimate read      (turn cycle 4)
  //   stage 8  update write       (turn cycle 0)
  //   stage 22 saved phase read   (turn cycle 6)
  //   stage 34 save read          (turn cycle 2)
  //   stage 37 save write         (turn cycle 5)
  // The save write lands inside the update's read-modify-write of the same
  // turn, so it is forwarded into the update at stage 5.

  // ===========================================================================
  // Banks
  // ===========================================================================

  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_wdata [8];
  logic [63:0] bank_rdata [8];
  word_t       capture [8];
  logic [7:0]  captured;

  // Update pipeline registers
  logic        update_valid_q [2:8];
  logic [2:0]  update_channel_q [2:8];
  logic [7:0]  update_addr_q [2:8];
  logic        update_first_q [2:7];
  logic [W-1:0] update_h_i_q [2:3];
  logic [W-1:0] update_h_q_q [2:3];
  logic [15:0] update_noise_init_q [2:7];
  word_t       update_word_q [4:8];

  // Save pipeline registers
  logic        save_valid_q [1:3];
  logic [2:0]  save_channel_q [1:3];
  logic [7:0]  save_addr_q [1:3];
  logic [11:0] save_theta_q [1:3];
  logic [7:0]  save_omega_q [1:3];
  word_t       save_word_q;

  word_t       update_write_word;
  word_t       save_write_word;

  assign update_write_word = update_word_q[8];
  assign save_write_word   = save_word_q;

  for (genvar c = 0; c < 8; c++) begin : g_bank
    logic update_read_hit;
    logic update_write_hit;
    logic estimate_hit;
    logic load_hit;
    logic save_read_hit;
    logic save_write_hit;

    assign update_read_hit  = update_valid & (update_channel == 3'(c));
    assign update_write_hit = update_valid_q[8] & (update_channel_q[8] == 3'(c));
    assign estimate_hit     = estimate_read & (estimate_channel == 3'(c));
    assign load_hit         = load_read & (load_channel == 3'(c));
    assign save_read_hit    = save_valid & (save_channel == 3'(c));
    assign save_write_hit   = save_valid_q[3] & (save_channel_q[3] == 3'(c));

    assign bank_ce[c] = update_read_hit | update_write_hit | estimate_hit | load_hit |
                        save_read_hit | save_write_hit;
    assign bank_we[c] = update_write_hit | save_write_hit;

    always_comb begin
      if (update_read_hit) begin
        bank_addr[c] = update_addr;
      end
      else if (update_write_hit) begin
        bank_addr[c] = update_addr_q[8];
      end
      else if (estimate_hit) begin
        bank_addr[c] = estimate_addr;
      end
      else if (load_hit) begin
        bank_addr[c] = load_addr;
      end
      else if (save_read_hit) begin
        bank_addr[c] = save_addr;
      end
      else begin
        bank_addr[c] = save_addr_q[3];
      end
    end

    assign bank_wdata[c] = save_write_hit ? save_write_word : update_write_word;

    ceq_sram_256x64 u_bank (
      .clk       (clk),
      .scan_en   (scan_en),
      .ce        (bank_ce[c]),
      .we        (bank_we[c]),
      .addr      (bank_addr[c]),
      .wdata     (bank_wdata[c]),
      .rdata     (bank_rdata[c]),
      .bist      (bist),
      .bist_fail (bist_fail[c])
    );

    // Read data is captured beside each bank in the cycle after the read
    logic  capture_clk;
    word_t capture_q;

    always_ff @(posedge clk) begin
      captured[c] <= bank_ce[c] & ~bank_we[c];
    end

    ceq_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (captured[c]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= bank_rdata[c];
    end

    assign capture[c] = capture_q;
  end

  // ===========================================================================
  // Pilot update
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 2; k <= 8; k++) begin
        update_valid_q[k] <= 1'b0;
      end
    end
    else begin
      update_valid_q[2] <= update_valid;
      for (int k = 3; k <= 8; k++) begin
        update_valid_q[k] <= update_valid_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    update_channel_q[2]    <= update_channel;
    update_addr_q[2]       <= update_addr;
    update_first_q[2]      <= update_first;
    update_h_i_q[2]        <= update_h_i;
    update_h_q_q[2]        <= update_h_q;
    update_noise_init_q[2] <= update_noise_init;
    update_h_i_q[3]        <= update_h_i_q[2];
    update_h_q_q[3]        <= update_h_q_q[2];
    for (int k = 3; k <= 8; k++) begin
      update_channel_q[k] <= update_channel_q[k-1];
      update_addr_q[k]    <= update_addr_q[k-1];
    end
    for (int k = 3; k <= 7; k++) begin
      update_first_q[k]      <= update_first_q[k-1];
      update_noise_init_q[k] <= update_noise_init_q[k-1];
    end
  end

  // Stage 3: difference to the stored estimate
  word_t             update_old;
  logic signed [W:0] difference_i;
  logic signed [W:0] difference_q;
  logic [W-1:0]      stored_i;
  logic [W-1:0]      stored_q;
  logic [W-1:0]      moved_i;
  logic [W-1:0]      moved_q;
  logic [W:0]        difference_i_q;
  logic [W:0]        difference_q_q;

  // The bank is picked by a registered one-hot select, because the channel
  // number fans out to the whole word
  logic [7:0]        update_pick;
  logic signed [W:0] middle_i;
  logic signed [W:0] middle_q;

  always_ff @(posedge clk) begin
    update_pick <= 8'd1 << update_channel_q[2];
  end

  always_comb begin
    update_old = '0;
    for (int c = 0; c < 8; c++) begin
      if (update_pick[c]) begin
        update_old = update_old | capture[c];
      end
    end
  end

  // H + (D >>> 1) is taken as (H_ls + H) >>> 1, one adder instead of two
  assign stored_i     = update_old.h_i[W-1:0];
  assign stored_q     = update_old.h_q[W-1:0];
  assign difference_i = (W+1)'(signed'(update_h_i_q[3])) - (W+1)'(signed'(stored_i));
  assign difference_q = (W+1)'(signed'(update_h_q_q[3])) - (W+1)'(signed'(stored_q));
  assign middle_i     = (W+1)'(signed'(update_h_i_q[3])) + (W+1)'(signed'(stored_i));
  assign middle_q     = (W+1)'(signed'(update_h_q_q[3])) + (W+1)'(signed'(stored_q));
  assign moved_i      = W'(middle_i >>> 1);
  assign moved_q      = W'(middle_q >>> 1);

  always_ff @(posedge clk) begin
    difference_i_q <= difference_i;
    difference_q_q <= difference_q;
    update_word_q[4].theta <= update_old.theta;
    update_word_q[4].omega <= update_old.omega;
    update_word_q[4].noise <= update_old.noise;
    if (update_first_q[3]) begin
      update_word_q[4].h_i <= 14'(signed'(update_h_i_q[3]));
      update_word_q[4].h_q <= 14'(signed'(update_h_q_q[3]));
    end
    else begin
      update_word_q[4].h_i <= 14'(signed'(moved_i));
      update_word_q[4].h_q <= 14'(signed'(moved_q));
    end
  end

  // Stages 4 and 5: squared difference
  logic [2*W+1:0] power_sum;

  ceq_square_sum #(.IN_W(W+1)) u_power (.clk(clk), .a(difference_i_q), .b(difference_q_q), .sum(power_sum));

  // Forward a save that lands between the update's read and write
  logic save_forward;

  assign save_forward = save_valid_q[3] & update_valid_q[5] &
                        (save_channel_q[3] == update_channel_q[5]) &
                        (save_addr_q[3] == update_addr_q[5]);

  always_ff @(posedge clk) begin
    update_word_q[5] <= update_word_q[4];
    update_word_q[6] <= update_word_q[5];
    if (save_forward) begin
      update_word_q[6].theta <= save_theta_q[3];
      update_word_q[6].omega <= save_omega_q[3];
    end
  end

  // Stage 6: difference power
  logic [2*W+1:0] power_scaled;
  logic [15:0]    power_q;

  assign power_scaled = power_sum >> (2*W - 14);

  always_ff @(posedge clk) begin
    if (power_scaled > (2*W+2)'(65535)) begin
      power_q <= 16'hFFFF;
    end
    else begin
      power_q <= power_scaled[15:0];
    end
    update_word_q[7] <= update_word_q[6];
  end

  // Stage 7: noise state
  logic [15:0]        noise_step;
  logic [15:0]        noise_next;

  assign noise_step = 16'(signed'(17'(power_q) - 17'(update_word_q[7].noise)) >>> 3);
  assign noise_next = update_word_q[7].noise + noise_step;

  always_ff @(posedge clk) begin
    update_word_q[8] <= update_word_q[7];
    if (update_first_q[7]) begin
      update_word_q[8].noise <= update_noise_init_q[7];
    end
    else begin
      update_word_q[8].noise <= noise_next;
    end
  end

  // ===========================================================================
  // Estimate and saved phase reads
  // ===========================================================================

  logic [2:0] estimate_channel_q [5:6];
  logic [2:0] load_channel_q;

  always_ff @(posedge clk) begin
    estimate_channel_q[5]  <= estimate_channel;
    estimate_channel_q[6]  <= estimate_channel_q[5];
    load_channel_q         <= load_channel;
  end

  assign estimate_h_i   = capture[estimate_channel_q[6]].h_i[W-1:0];
  assign estimate_h_q   = capture[estimate_channel_q[6]].h_q[W-1:0];
  assign estimate_noise = capture[estimate_channel_q[6]].noise;

  // The saved phase feeds the rotator table in the same cycle, so its bank
  // is picked by a registered one-hot select
  logic [7:0] load_pick;

  always_ff @(posedge clk) begin
    load_pick <= 8'd1 << load_channel_q;
  end

  always_comb begin
    load_theta = '0;
    load_omega = '0;
    for (int c = 0; c < 8; c++) begin
      if (load_pick[c]) begin
        load_theta = load_theta | capture[c].theta;
        load_omega = load_omega | capture[c].omega;
      end
    end
  end

  // ===========================================================================
  // Phase save
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_valid_q[1] <= 1'b0;
      save_valid_q[2] <= 1'b0;
      save_valid_q[3] <= 1'b0;
    end
    else begin
      save_valid_q[1] <= save_valid;
      save_valid_q[2] <= save_valid_q[1];
      save_valid_q[3] <= save_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    save_channel_q[1] <= save_channel;
    save_addr_q[1]    <= save_addr;
    save_theta_q[1]   <= save_theta;
    save_omega_q[1]   <= save_omega;
    for (int k = 2; k <= 3; k++) begin
      save_channel_q[k] <= save_channel_q[k-1];
      save_addr_q[k]    <= save_addr_q[k-1];
      save_theta_q[k]   <= save_theta_q[k-1];
      save_omega_q[k]   <= save_omega_q[k-1];
    end
  end

  // Stage 2 of the save: merge the new phase into the stored word
  always_ff @(posedge clk) begin
    save_word_q.h_i   <= capture[save_channel_q[2]].h_i;
    save_word_q.h_q   <= capture[save_channel_q[2]].h_q;
    save_word_q.noise <= capture[save_channel_q[2]].noise;
    save_word_q.theta <= save_theta_q[2];
    save_word_q.omega <= save_omega_q[2];
  end

endmodule
