// =============================================================================
// ceq_top.sv
// Chip top level with eight partitions
// =============================================================================

module ceq_top
  import ceq_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,

  input  logic [31:0]            fft0_data,
  input  logic                   fft0_valid,
  input  logic [31:0]            fft1_data,
  input  logic                   fft1_valid,
  input  logic [31:0]            fft2_data,
  input  logic                   fft2_valid,
  input  logic [31:0]            fft3_data,
  input  logic                   fft3_valid,
  input  logic [31:0]            fft4_data,
  input  logic                   fft4_valid,
  input  logic [31:0]            fft5_data,
  input  logic                   fft5_valid,
  input  logic [31:0]            fft6_data,
  input  logic                   fft6_valid,
  input  logic [31:0]            fft7_data,
  input  logic                   fft7_valid,

  output logic [39:0]            ldpc0_data,
  output logic                   ldpc0_valid,
  output logic [39:0]            ldpc1_data,
  output logic                   ldpc1_valid,
  output logic [39:0]            ldpc2_data,
  output logic                   ldpc2_valid,
  output logic [39:0]            ldpc3_data,
  output logic                   ldpc3_valid,
  output logic [39:0]            ldpc4_data,
  output logic                   ldpc4_valid,
  output logic [39:0]            ldpc5_data,
  output logic                   ldpc5_valid,
  output logic [39:0]            ldpc6_data,
  output logic                   ldpc6_valid,
  output logic [39:0]            ldpc7_data,
  output logic                   ldpc7_valid,

  input  logic [63:0]            mac_in_tdata,
  input  logic [7:0]             mac_in_tkeep,
  input  logic                   mac_in_tlast,
  input  logic                   mac_in_tvalid,
  output logic                   mac_in_tready,

  output logic [63:0]            mac_out_tdata,
  output logic [7:0]             mac_out_tkeep,
  output logic                   mac_out_tlast,
  output logic                   mac_out_tvalid,
  input  logic                   mac_out_tready,

  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_reset_n;
  logic fabric_reset_n;
  logic part_reset_n;
  logic core_peer_reset_n;
  logic fabric_peer_reset_n;

  ceq_reset u_reset (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .test_mode           (test_mode),
    .core_reset_n        (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .part_reset_n        (part_reset_n),
    .core_peer_reset_n   (core_peer_reset_n),
    .fabric_peer_reset_n (fabric_peer_reset_n)
  );

  // ===========================================================================
  // Inbound path: MAC to configuration bus
  // ===========================================================================

  logic        in_wr_valid;
  logic        in_wr_marker;
  logic        in_wr_last;
  logic [63:0] in_wr_data;
  logic        in_wr_ready;
  logic        in_wr_running;
  logic        out_rd_running;
  logic        in_rd_valid;
  logic        in_rd_marker;
  logic        in_rd_last;
  logic [63:0] in_rd_data;
  logic        in_rd_ready;

  ceq_mac_rx u_mac_rx (
    .fabric_clk       (fabric_clk),
    .fabric_reset_n   (fabric_reset_n),
    .mac_in_tdata     (mac_in_tdata),
    .mac_in_tkeep     (mac_in_tkeep),
    .mac_in_tlast     (mac_in_tlast),
    .mac_in_tvalid    (mac_in_tvalid),
    .mac_in_tready    (mac_in_tready),
    .fifo_valid       (in_wr_valid),
    .fifo_marker      (in_wr_marker),
    .fifo_last        (in_wr_last),
    .fifo_data        (in_wr_data),
    .fifo_ready       (in_wr_ready),
    .fifo_running     (in_wr_running),
    .outbound_running (out_rd_running)
  );

  ceq_cdc_fifo #(
    .WIDTH (64)
  ) u_inbound_fifo (
    .scan_en         (scan_en),
    .wr_clk          (fabric_clk),
    .wr_reset_n      (fabric_reset_n),
    .wr_peer_reset_n (fabric_peer_reset_n),
    .wr_valid        (in_wr_valid),
    .wr_marker       (in_wr_marker),
    .wr_last         (in_wr_last),
    .wr_data         (in_wr_data),
    .wr_ready        (in_wr_ready),
    .wr_running      (in_wr_running),
    .rd_clk          (core_clk),
    .rd_reset_n      (core_reset_n),
    .rd_peer_reset_n (core_peer_reset_n),
    .rd_valid        (in_rd_valid),
    .rd_marker       (in_rd_marker),
    .rd_last         (in_rd_last),
    .rd_data         (in_rd_data),
    .rd_ready        (in_rd_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_running      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  logic [PARTS-1:0] cfg_valid;
  logic [15:0]      cfg_addr;
  logic [31:0]      cfg_data;
  logic [7:0]       pkt_err;

  ceq_cfg_decode u_cfg_decode (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .fifo_valid   (in_rd_valid),
    .fifo_marker  (in_rd_marker),
    .fifo_last    (in_rd_last),
    .fifo_data    (in_rd_data),
    .fifo_ready   (in_rd_ready),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .pkt_err      (pkt_err)
  );

  // ===========================================================================
  // Outbound path: reports to the MAC
  // ===========================================================================

  logic [PARTS-1:0] merge_valid;
  logic [63:0]      merge_data [PARTS];
  logic [PARTS-1:0] merge_credit;
  logic             out_wr_valid;
  logic             out_wr_last;
  logic [63:0]      out_wr_data;
  logic             out_wr_ready;
  logic             out_wr_running;
  logic             out_rd_valid;
  logic             out_rd_marker;
  logic             out_rd_last;
  logic [63:0]      out_rd_data;
  logic             out_rd_ready;

  ceq_rpt_merge u_rpt_merge (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .rpt_valid    (merge_valid),
    .rpt_data     (merge_data),
    .rpt_credit   (merge_credit),
    .pkt_err      (pkt_err),
    .fifo_valid   (out_wr_valid),
    .fifo_last    (out_wr_last),
    .fifo_data    (out_wr_data),
    .fifo_ready   (out_wr_ready),
    .fifo_running (out_wr_running)
  );

  ceq_cdc_fifo #(
    .WIDTH (64)
  ) u_outbound_fifo (
    .scan_en         (scan_en),
    .wr_clk          (core_clk),
    .wr_reset_n      (core_reset_n),
    .wr_peer_reset_n (core_peer_reset_n),
    .wr_valid        (out_wr_valid),
    .wr_marker       (1'b0),
    .wr_last         (out_wr_last),
    .wr_data         (out_wr_data),
    .wr_ready        (out_wr_ready),
    .wr_running      (out_wr_running),
    .rd_clk          (fabric_clk),
    .rd_reset_n      (fabric_reset_n),
    .rd_peer_reset_n (fabric_peer_reset_n),
    .rd_valid        (out_rd_valid),
    .rd_marker       (out_rd_marker),
    .rd_last         (out_rd_last),
    .rd_data         (out_rd_data),
    .rd_ready        (out_rd_ready),
    .rd_running      (out_rd_running)
  );

  ceq_mac_tx u_mac_tx (
    .fabric_clk     (fabric_clk),
    .fabric_reset_n (fabric_reset_n),
    .fifo_valid     (out_rd_valid),
    .fifo_marker    (out_rd_marker),
    .fifo_last      (out_rd_last),
    .fifo_data      (out_rd_data),
    .fifo_ready     (out_rd_ready),
    .mac_out_tdata  (mac_out_tdata),
    .mac_out_tkeep  (mac_out_tkeep),
    .mac_out_tlast  (mac_out_tlast),
    .mac_out_tvalid (mac_out_tvalid),
    .mac_out_tready (mac_out_tready)
  );

  // ===========================================================================
  // Edge and spine pipeline
  // ===========================================================================

  logic [31:0]      fft_data_pin    [PARTS];
  logic [PARTS-1:0] fft_valid_pin;
  logic [31:0]      fft_data_part   [PARTS];
  logic [PARTS-1:0] fft_valid_part;
  logic [39:0]      ldpc_data_part  [PARTS];
  logic [PARTS-1:0] ldpc_valid_part;
  logic [39:0]      ldpc_data_pin   [PARTS];
  logic [PARTS-1:0] ldpc_valid_pin;
  logic [PARTS-1:0] cfg_valid_part;
  logic [15:0]      cfg_addr_part;
  logic [31:0]      cfg_data_part;
  logic [PARTS-1:0] rpt_valid_part;
  logic [63:0]      rpt_data_part   [PARTS];
  logic [PARTS-1:0] rpt_credit_part;

  assign fft_data_pin[0]  = fft0_data;
  assign fft_valid_pin[0] = fft0_valid;
  assign fft_data_pin[1]  = fft1_data;
  assign fft_valid_pin[1] = fft1_valid;
  assign fft_data_pin[2]  = fft2_data;
  assign fft_valid_pin[2] = fft2_valid;
  assign fft_data_pin[3]  = fft3_data;
  assign fft_valid_pin[3] = fft3_valid;
  assign fft_data_pin[4]  = fft4_data;
  assign fft_valid_pin[4] = fft4_valid;
  assign fft_data_pin[5]  = fft5_data;
  assign fft_valid_pin[5] = fft5_valid;
  assign fft_data_pin[6]  = fft6_data;
  assign fft_valid_pin[6] = fft6_valid;
  assign fft_data_pin[7]  = fft7_data;
  assign fft_valid_pin[7] = fft7_valid;

  assign ldpc0_data  = ldpc_data_pin[0];
  assign ldpc0_valid = ldpc_valid_pin[0];
  assign ldpc1_data  = ldpc_data_pin[1];
  assign ldpc1_valid = ldpc_valid_pin[1];
  assign ldpc2_data  = ldpc_data_pin[2];
  assign ldpc2_valid = ldpc_valid_pin[2];
  assign ldpc3_data  = ldpc_data_pin[3];
  assign ldpc3_valid = ldpc_valid_pin[3];
  assign ldpc4_data  = ldpc_data_pin[4];
  assign ldpc4_valid = ldpc_valid_pin[4];
  assign ldpc5_data  = ldpc_data_pin[5];
  assign ldpc5_valid = ldpc_valid_pin[5];
  assign ldpc6_data  = ldpc_data_pin[6];
  assign ldpc6_valid = ldpc_valid_pin[6];
  assign ldpc7_data  = ldpc_data_pin[7];
  assign ldpc7_valid = ldpc_valid_pin[7];

  ceq_edge_pipe u_edge_pipe (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .fft_data_pin    (fft_data_pin),
    .fft_valid_pin   (fft_valid_pin),
    .fft_data_part   (fft_data_part),
    .fft_valid_part  (fft_valid_part),
    .ldpc_data_part  (ldpc_data_part),
    .ldpc_valid_part (ldpc_valid_part),
    .ldpc_data_pin   (ldpc_data_pin),
    .ldpc_valid_pin  (ldpc_valid_pin),
    .cfg_valid_in    (cfg_valid),
    .cfg_addr_in     (cfg_addr),
    .cfg_data_in     (cfg_data),
    .cfg_valid_part  (cfg_valid_part),
    .cfg_addr_part   (cfg_addr_part),
    .cfg_data_part   (cfg_data_part),
    .rpt_valid_part  (rpt_valid_part),
    .rpt_data_part   (rpt_data_part),
    .rpt_valid_out   (merge_valid),
    .rpt_data_out    (merge_data),
    .rpt_credit_in   (merge_credit),
    .rpt_credit_part (rpt_credit_part)
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================

  // Chain c of partition P is top chain 4P+c. The top's own chains are
  // stitched after placement and stand tied low here.
  logic [PART_CHAINS-1:0] part_scan_out [PARTS];

  for (genvar p = 0; p < PARTS; p++) begin : g_scan
    assign scan_out[p*PART_CHAINS +: PART_CHAINS] = part_scan_out[p];
  end

  assign scan_out[SCAN_CHAINS-1:PARTS*PART_CHAINS] = '0;

  ceq_part u_part0 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (part_scan_out[0]),
    .fft_data   (fft_data_part[0]),
    .fft_valid  (fft_valid_part[0]),
    .ldpc_data  (ldpc_data_part[0]),
    .ldpc_valid (ldpc_valid_part[0]),
    .cfg_valid  (cfg_valid_part[0]),
    .cfg_addr   (cfg_addr_part),
    .cfg_data   (cfg_data_part),
    .rpt_valid  (rpt_valid_part[0]),
    .rpt_data   (rpt_data_part[0]),
    .rpt_credit (rpt_credit_part[0])
  );

  ceq_part u_part1 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (part_scan_out[1]),
    .fft_data   (fft_data_part[1]),
    .fft_valid  (fft_valid_part[1]),
    .ldpc_data  (ldpc_data_part[1]),
    .ldpc_valid (ldpc_valid_part[1]),
    .cfg_valid  (cfg_valid_part[1]),
    .cfg_addr   (cfg_addr_part),
    .cfg_data   (cfg_data_part),
    .rpt_valid  (rpt_valid_part[1]),
    .rpt_data   (rpt_data_part[1]),
    .rpt_credit (rpt_credit_part[1])
  );

  ceq_part u_part2 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (part_scan_out[2]),
    .fft_data   (fft_data_part[2]),
    .fft_valid  (fft_valid_part[2]),
    .ldpc_data  (ldpc_data_part[2]),
    .ldpc_valid (ldpc_valid_part[2]),
    .cfg_valid  (cfg_valid_part[2]),
    .cfg_addr   (cfg_addr_part),
    .cfg_data   (cfg_data_part),
    .rpt_valid  (rpt_valid_part[2]),
    .rpt_data   (rpt_data_part[2]),
    .rpt_credit (rpt_credit_part[2])
  );

  ceq_part u_part3 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (part_scan_out[3]),
    .fft_data   (fft_data_part[3]),
    .fft_valid  (fft_valid_part[3]),
    .ldpc_data  (ldpc_data_part[3]),
    .ldpc_valid (ldpc_valid_part[3]),
    .cfg_valid  (cfg_valid_part[3]),
    .cfg_addr   (cfg_addr_part),
    .cfg_data   (cfg_data_part),
    .rpt_valid  (rpt_valid_part[3]),
    .rpt_data   (rpt_data_part[3]),
    .rpt_credit (rpt_credit_part[3])
  );

  ceq_part u_part4 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (part_scan_out[4]),
    .fft_data   (fft_data_part[4]),
    .fft_valid  (fft_valid_part[4]),
    .ldpc_data  (ldpc_data_part[4]),
    .ldpc_valid (ldpc_valid_part[4]),
    .cfg_valid  (cfg_valid_part[4]),
    .cfg_addr   (cfg_addr_part),
    .cfg_data   (cfg_data_part),
    .rpt_valid  (rpt_valid_part[4]),
    .rpt_data   (rpt_data_part[4]),
    .rpt_credit (rpt_credit_part[4])
  );

  ceq_part u_part5 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (part_scan_out[5]),
    .fft_data   (fft_data_part[5]),
    .fft_valid  (fft_valid_part[5]),
    .ldpc_data  (ldpc_data_part[5]),
    .ldpc_valid (ldpc_valid_part[5]),
    .cfg_valid  (cfg_valid_part[5]),
    .cfg_addr   (cfg_addr_part),
    .cfg_data   (cfg_data_part),
    .rpt_valid  (rpt_valid_part[5]),
    .rpt_data   (rpt_data_part[5]),
    .rpt_credit (rpt_credit_part[5])
  );

  ceq_part u_part6 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[6*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (part_scan_out[6]),
    .fft_data   (fft_data_part[6]),
    .fft_valid  (fft_valid_part[6]),
    .ldpc_data  (ldpc_data_part[6]),
    .ldpc_valid (ldpc_valid_part[6]),
    .cfg_valid  (cfg_valid_part[6]),
    .cfg_addr   (cfg_addr_part),
    .cfg_data   (cfg_data_part),
    .rpt_valid  (rpt_valid_part[6]),
    .rpt_data   (rpt_data_part[6]),
    .rpt_credit (rpt_credit_part[6])
  );

  ceq_part u_part7 (
    .core_clk   (core_clk),
    .core_rst_n (part_reset_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (part_scan_out[7]),
    .fft_data   (fft_data_part[7]),
    .fft_valid  (fft_valid_part[7]),
    .ldpc_data  (ldpc_data_part[7]),
    .ldpc_valid (ldpc_valid_part[7]),
    .cfg_valid  (cfg_valid_part[7]),
    .cfg_addr   (cfg_addr_part),
    .cfg_data   (cfg_data_part),
    .rpt_valid  (rpt_valid_part[7]),
    .rpt_data   (rpt_data_part[7]),
    .rpt_credit (rpt_credit_part[7])
  );

endmodule
