// =============================================================================
// ceq_part.sv
// Partition of eight channels
// =============================================================================

module ceq_part
  import ceq_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Scan chains are stitched after placement, so the test ports stand alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   scan_en,
  output logic [PART_CHAINS-1:0] scan_out,

  input  logic [31:0]            fft_data,
  input  logic                   fft_valid,

  output logic [39:0]            ldpc_data,
  output logic                   ldpc_valid,

  input  logic                   cfg_valid,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_data,

  output logic                   rpt_valid,
  output logic [63:0]            rpt_data,
  input  logic                   rpt_credit
);

  localparam int W = COEF_W;

  logic clk;
  logic rst_n;

  assign clk      = core_clk;
  assign scan_out = '0;

  // Reset, registered at the edge
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // ===========================================================================
  // Control
  // ===========================================================================

  frame_cfg_t              cfg_now;
  logic                    frame_set_pending;
  logic [15:0]             frame_set_value;
  logic                    frame_set_taken;
  logic                    status_req;
  logic                    bist_start;
  logic                    map_hdr_we;
  logic                    map_commit_we;
  logic                    map_entry_we;
  logic [8:0]              map_entry_index;
  logic [31:0]             map_wdata;

  logic                    map_rd_en;
  logic [7:0]              map_rd_addr;
  logic [31:0]             map_rd_data;
  logic [CHANNELS-1:0][7:0] map_channel_start;
  logic                    map_swap_req;
  logic [15:0]             map_swap_frame;
  logic                    map_swap_ack;
  logic                    map_mapped;
  logic [5:0]              map_symbols;
  logic [8:0]              map_length;
  logic                    map_err;

  ingest_sc_t              sc;
  logic                    frame_rpt_valid;
  logic [63:0]             frame_rpt_data;
  logic                    align_err;
  logic                    unmapped_frame;

  bist_req_t               bist_256;
  bist_req_t               bist_128;
  bist_req_t               bist_64;
  logic                    bist_active;
  logic                    bist_done;
  logic [12:0]             bist_fail;

  logic                    burst_valid;
  logic [63:0]             burst_data;
  logic                    burst_ready;
  logic                    burst_drop;
  logic [7:0]              flush_drops;

  ceq_config u_config (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_now           (cfg_now),
    .frame_set_pending (frame_set_pending),
    .frame_set_value   (frame_set_value),
    .frame_set_taken   (frame_set_taken),
    .status_req        (status_req),
    .bist_start        (bist_start),
    .map_hdr_we        (map_hdr_we),
    .map_commit_we     (map_commit_we),
    .map_entry_we      (map_entry_we),
    .map_entry_index   (map_entry_index),
    .map_wdata         (map_wdata)
  );

  ceq_map u_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .map_hdr_we      (map_hdr_we),
    .map_commit_we   (map_commit_we),
    .map_entry_we    (map_entry_we),
    .map_entry_index (map_entry_index),
    .map_wdata       (map_wdata),
    .rd_en           (map_rd_en),
    .rd_addr         (map_rd_addr),
    .rd_data         (map_rd_data),
    .channel_start   (map_channel_start),
    .swap_req        (map_swap_req),
    .swap_frame      (map_swap_frame),
    .swap_ack        (map_swap_ack),
    .mapped          (map_mapped),
    .symbols         (map_symbols),
    .length          (map_length),
    .map_err         (map_err),
    .bist            (bist_256),
    .bist_fail       (bist_fail[9:8]),
    .bist_active     (bist_active)
  );

  ceq_ingest u_ingest (
    .clk               (clk),
    .rst_n             (rst_n),
    .fft_data          (fft_data),
    .fft_valid         (fft_valid),
    .cfg_now           (cfg_now),
    .frame_set_pending (frame_set_pending),
    .frame_set_value   (frame_set_value),
    .frame_set_taken   (frame_set_taken),
    .map_rd_en         (map_rd_en),
    .map_rd_addr       (map_rd_addr),
    .map_rd_data       (map_rd_data),
    .map_channel_start (map_channel_start),
    .map_swap_req      (map_swap_req),
    .map_swap_frame    (map_swap_frame),
    .map_swap_ack      (map_swap_ack),
    .map_mapped        (map_mapped),
    .map_symbols       (map_symbols),
    .map_length        (map_length),
    .bist_active       (bist_active),
    .sc                (sc),
    .frame_rpt_valid   (frame_rpt_valid),
    .frame_rpt_data    (frame_rpt_data),
    .align_err         (align_err),
    .unmapped_frame    (unmapped_frame)
  );

  ceq_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (bist_start),
    .bist_256    (bist_256),
    .bist_128    (bist_128),
    .bist_64     (bist_64),
    .bist_active (bist_active),
    .fail        (bist_fail),
    .done        (bist_done)
  );

  ceq_report u_report (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_rpt_valid (frame_rpt_valid),
    .frame_rpt_data  (frame_rpt_data),
    .status_req      (status_req),
    .burst_valid     (burst_valid),
    .burst_data      (burst_data),
    .burst_ready     (burst_ready),
    .align_err       (align_err),
    .map_err         (map_err),
    .unmapped_frame  (unmapped_frame),
    .burst_drop      (burst_drop),
    .flush_drops     (flush_drops),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_credit      (rpt_credit)
  );

  // ===========================================================================
  // Pilots and state
  // ===========================================================================

  logic         pilot_valid;
  logic [2:0]   pilot_channel;
  logic         pilot_mapped;
  logic         pilot_is_pilot;
  logic         pilot_start;
  logic         pilot_update;
  logic         pilot_first_symbol;
  logic [7:0]   pilot_minislot;
  logic [SAMPLE_W-1:0] pilot_y_i;
  logic [SAMPLE_W-1:0] pilot_y_q;
  logic [W-1:0] pilot_h_i;
  logic [W-1:0] pilot_h_q;
  logic [NOISE_W-1:0] pilot_noise_init;
  grant_desc_t  pilot_desc;

  ceq_pilot u_pilot (
    .clk              (clk),
    .rst_n            (rst_n),
    .sc               (sc),
    .out_valid        (pilot_valid),
    .out_channel      (pilot_channel),
    .out_mapped       (pilot_mapped),
    .out_pilot        (pilot_is_pilot),
    .out_start        (pilot_start),
    .out_update       (pilot_update),
    .out_first_symbol (pilot_first_symbol),
    .out_minislot     (pilot_minislot),
    .out_y_i          (pilot_y_i),
    .out_y_q          (pilot_y_q),
    .out_h_i          (pilot_h_i),
    .out_h_q          (pilot_h_q),
    .out_noise_init   (pilot_noise_init),
    .out_desc         (pilot_desc)
  );

  logic         estimate_read;
  logic [2:0]   estimate_channel;
  logic [7:0]   estimate_addr;
  logic [W-1:0] estimate_h_i;
  logic [W-1:0] estimate_h_q;
  logic [NOISE_W-1:0] estimate_noise;
  logic         load_read;
  logic [2:0]   load_channel;
  logic [7:0]   load_addr;
  logic [THETA_W-1:0] load_theta;
  logic [OMEGA_W-1:0] load_omega;
  logic         save_valid;
  logic [2:0]   save_channel;
  logic [7:0]   save_addr;
  logic [THETA_W-1:0] save_theta;
  logic [OMEGA_W-1:0] save_omega;

  ceq_state u_state (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .update_valid      (pilot_update),
    .update_channel    (pilot_channel),
    .update_addr       (pilot_minislot),
    .update_first      (pilot_first_symbol),
    .update_h_i        (pilot_h_i),
    .update_h_q        (pilot_h_q),
    .update_noise_init (pilot_noise_init),
    .estimate_read     (estimate_read),
    .estimate_channel  (estimate_channel),
    .estimate_addr     (estimate_addr),
    .estimate_h_i      (estimate_h_i),
    .estimate_h_q      (estimate_h_q),
    .estimate_noise    (estimate_noise),
    .load_read         (load_read),
    .load_channel      (load_channel),
    .load_addr         (load_addr),
    .load_theta        (load_theta),
    .load_omega        (load_omega),
    .save_valid        (save_valid),
    .save_channel      (save_channel),
    .save_addr         (save_addr),
    .save_theta        (save_theta),
    .save_omega        (save_omega),
    .bist              (bist_256),
    .bist_fail         (bist_fail[7:0])
  );

  // ===========================================================================
  // Delay line and estimate
  // ===========================================================================

  typedef struct packed {
    logic [2:0]  channel;
    logic [SAMPLE_W-1:0] y_i;
    logic [SAMPLE_W-1:0] y_q;
    logic [6:0]  noise_log;
    logic [3:0]  grant;
    logic [7:0]  first_ms;
    logic [3:0]  j;
    logic [2:0]  modulation;
    logic [2:0]  kp;
    logic [2:0]  ki;
    logic        load;
    logic        load_zero;
    logic        save;
    logic        burst_first;
    logic        burst_last;
  } side_t;

  localparam int SIDE_W = 3 + 2 * SAMPLE_W + 7 + 4 + 8 + 4 + 3 + 3 + 3 + 5;

  logic         flush;
  logic         estimate_valid;
  logic [W-1:0] estimate_i;
  logic [W-1:0] estimate_q;
  side_t        estimate_side;

  ceq_interp u_interp (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .bist_active     (bist_active),
    .in_valid        (pilot_valid),
    .in_channel      (pilot_channel),
    .in_mapped       (pilot_mapped),
    .in_pilot        (pilot_is_pilot),
    .in_start        (pilot_start),
    .in_y_i          (pilot_y_i),
    .in_y_q          (pilot_y_q),
    .in_h_i          (pilot_h_i),
    .in_h_q          (pilot_h_q),
    .in_desc         (pilot_desc),
    .state_read      (estimate_read),
    .state_channel   (estimate_channel),
    .state_addr      (estimate_addr),
    .state_h_i       (estimate_h_i),
    .state_h_q       (estimate_h_q),
    .state_noise     (estimate_noise),
    .flush           (flush),
    .out_valid       (estimate_valid),
    .out_channel     (estimate_side.channel),
    .out_y_i         (estimate_side.y_i),
    .out_y_q         (estimate_side.y_q),
    .out_h_i         (estimate_i),
    .out_h_q         (estimate_q),
    .out_noise_log   (estimate_side.noise_log),
    .out_grant       (estimate_side.grant),
    .out_first_ms    (estimate_side.first_ms),
    .out_j           (estimate_side.j),
    .out_modulation  (estimate_side.modulation),
    .out_kp          (estimate_side.kp),
    .out_ki          (estimate_side.ki),
    .out_load        (estimate_side.load),
    .out_load_zero   (estimate_side.load_zero),
    .out_save        (estimate_side.save),
    .out_burst_first (estimate_side.burst_first),
    .out_burst_last  (estimate_side.burst_last),
    .bist            (bist_64),
    .bist_fail       (bist_fail[12])
  );

  // ===========================================================================
  // Reciprocal and equalizer
  // ===========================================================================

  logic         gain_valid;
  logic [W-1:0] gain_i;
  logic [W-1:0] gain_q;
  logic [4:0]   gain_exponent;
  logic [6:0]   power_level;
  side_t        gain_side;

  ceq_recip #(.SIDE_W(SIDE_W)) u_recip (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (estimate_valid),
    .in_h_i       (estimate_i),
    .in_h_q       (estimate_q),
    .in_side      (estimate_side),
    .out_valid    (gain_valid),
    .out_g_i      (gain_i),
    .out_g_q      (gain_q),
    .out_exponent (gain_exponent),
    .out_level    (power_level),
    .out_side     (gain_side)
  );

  logic [OUT_W-1:0] equalized_i;
  logic [OUT_W-1:0] equalized_q;

  ceq_equalizer u_equalizer (
    .clk      (clk),
    .y_i      (gain_side.y_i),
    .y_q      (gain_side.y_q),
    .g_i      (gain_i),
    .g_q      (gain_q),
    .exponent (gain_exponent),
    .z_i      (equalized_i),
    .z_q      (equalized_q)
  );

  // ===========================================================================
  // Phase loop, burst fit and output
  // ===========================================================================

  logic        rotated_valid;
  logic [2:0]  rotated_channel;
  logic        rotated_last;
  logic [OUT_W-1:0] rotated_i;
  logic [OUT_W-1:0] rotated_q;
  logic        fit_valid;
  logic [2:0]  fit_channel;
  logic [3:0]  fit_grant;
  logic [3:0]  fit_j;
  logic        fit_first;
  logic        fit_last;
  logic [7:0]  fit_error;
  logic [9:0]  fit_power;

  ceq_phase_loop u_phase_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .in_valid       (gain_valid),
    .in_channel     (gain_side.channel),
    .in_grant       (gain_side.grant),
    .in_first_ms    (gain_side.first_ms),
    .in_j           (gain_side.j),
    .in_modulation  (gain_side.modulation),
    .in_kp          (gain_side.kp),
    .in_ki          (gain_side.ki),
    .in_load        (gain_side.load),
    .in_load_zero   (gain_side.load_zero),
    .in_save        (gain_side.save),
    .in_burst_first (gain_side.burst_first),
    .in_burst_last  (gain_side.burst_last),
    .z_i            (equalized_i),
    .z_q            (equalized_q),
    .load_read      (load_read),
    .load_channel   (load_channel),
    .load_addr      (load_addr),
    .load_theta     (load_theta),
    .load_omega     (load_omega),
    .out_valid      (rotated_valid),
    .out_channel    (rotated_channel),
    .out_last       (rotated_last),
    .out_i          (rotated_i),
    .out_q          (rotated_q),
    .fit_valid      (fit_valid),
    .fit_channel    (fit_channel),
    .fit_grant      (fit_grant),
    .fit_j          (fit_j),
    .fit_first      (fit_first),
    .fit_last       (fit_last),
    .fit_error      (fit_error),
    .fit_power      (fit_power),
    .save_valid     (save_valid),
    .save_channel   (save_channel),
    .save_addr      (save_addr),
    .save_theta     (save_theta),
    .save_omega     (save_omega)
  );

  // Pending bursts survive a realignment, since their contexts are indexed by
  // channel, but not a BIST run, which overwrites the contexts. The flush
  // starts with the BIST_START write, so that a status request written right
  // after it already counts the lost bursts.
  logic fit_flush;

  assign fit_flush = bist_start || bist_active;

  ceq_burst_fit u_burst_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush       (fit_flush),
    .in_valid    (fit_valid),
    .in_channel  (fit_channel),
    .in_grant    (fit_grant),
    .in_j        (fit_j),
    .in_first    (fit_first),
    .in_last     (fit_last),
    .in_error    (fit_error),
    .in_power    (fit_power),
    .burst_valid (burst_valid),
    .burst_data  (burst_data),
    .burst_ready (burst_ready),
    .burst_drop  (burst_drop),
    .flush_drops (flush_drops),
    .bist        (bist_128),
    .bist_fail   (bist_fail[11:10])
  );

  logic output_valid;

  // Subcarriers in flight when a BIST run starts read banks that the BIST
  // owns, so they are dropped with the input
  assign output_valid = rotated_valid && !bist_active;

  ceq_output u_output (
    .clk         (clk),
    .rst_n       (rst_n),
    .power_level (power_level),
    .noise_level (gain_side.noise_log),
    .in_valid    (output_valid),
    .in_channel  (rotated_channel),
    .in_last     (rotated_last),
    .in_i        (rotated_i),
    .in_q        (rotated_q),
    .ldpc_valid  (ldpc_valid),
    .ldpc_data   (ldpc_data)
  );

endmodule
