// =============================================================================
// ctrl_xcheck_tb.sv
// Four-state check of control outputs after reset
// =============================================================================

module ctrl_xcheck_tb;
  import ceq_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fft_valid = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        rpt_credit = 1'b0;

  frame_cfg_t  cfg_now;
  logic        frame_set_pending;
  logic [15:0] frame_set_value;
  logic        frame_set_taken;
  logic        status_req;
  logic        bist_start;
  logic        map_hdr_we;
  logic        map_commit_we;
  logic        map_entry_we;
  logic [8:0]  map_entry_index;
  logic [31:0] map_wdata;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic [CHANNELS-1:0][7:0] channel_start;
  logic        swap_req;
  logic [15:0] swap_frame;
  logic        swap_ack;
  logic        mapped;
  logic [5:0]  symbols;
  logic [8:0]  length;
  logic        map_err;
  logic [1:0]  map_fail;
  bist_req_t   bist_256;
  bist_req_t   bist_128;
  bist_req_t   bist_64;
  logic        bist_active;
  logic        bist_done;
  ingest_sc_t  sc;
  logic        frame_rpt_valid;
  logic [63:0] frame_rpt_data;
  logic        align_err;
  logic        unmapped_frame;
  logic        burst_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [15:0] control;
  int          errors = 0;

  always #5 clk = ~clk;

  ceq_config u_config (
    .clk (clk), .rst_n (rst_n), .cfg_valid (cfg_valid), .cfg_addr (16'd0), .cfg_data (32'd0),
    .cfg_now (cfg_now), .frame_set_pending (frame_set_pending), .frame_set_value (frame_set_value),
    .frame_set_taken (frame_set_taken), .status_req (status_req), .bist_start (bist_start),
    .map_hdr_we (map_hdr_we), .map_commit_we (map_commit_we), .map_entry_we (map_entry_we),
    .map_entry_index (map_entry_index), .map_wdata (map_wdata)
  );

  ceq_map u_map (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .map_hdr_we (map_hdr_we), .map_commit_we (map_commit_we), .map_entry_we (map_entry_we),
    .map_entry_index (map_entry_index), .map_wdata (map_wdata),
    .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (rd_data), .channel_start (channel_start),
    .swap_req (swap_req), .swap_frame (swap_frame), .swap_ack (swap_ack), .mapped (mapped),
    .symbols (symbols), .length (length), .map_err (map_err),
    .bist (bist_256), .bist_fail (map_fail), .bist_active (bist_active)
  );

  ceq_ingest u_ingest (
    .clk (clk), .rst_n (rst_n), .fft_data (32'd0), .fft_valid (fft_valid),
    .cfg_now (cfg_now), .frame_set_pending (frame_set_pending), .frame_set_value (frame_set_value),
    .frame_set_taken (frame_set_taken),
    .map_rd_en (rd_en), .map_rd_addr (rd_addr), .map_rd_data (rd_data), .map_channel_start (channel_start),
    .map_swap_req (swap_req), .map_swap_frame (swap_frame), .map_swap_ack (swap_ack),
    .map_mapped (mapped), .map_symbols (symbols), .map_length (length),
    .bist_active (bist_active), .sc (sc), .frame_rpt_valid (frame_rpt_valid),
    .frame_rpt_data (frame_rpt_data), .align_err (align_err), .unmapped_frame (unmapped_frame)
  );

  ceq_mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .start (bist_start), .bist_256 (bist_256), .bist_128 (bist_128),
    .bist_64 (bist_64), .bist_active (bist_active), .fail ({11'd0, map_fail}), .done (bist_done)
  );

  ceq_report u_report (
    .clk (clk), .rst_n (rst_n), .frame_rpt_valid (frame_rpt_valid), .frame_rpt_data (frame_rpt_data),
    .status_req (status_req), .burst_valid (1'b0), .burst_data (64'd0), .burst_ready (burst_ready),
    .align_err (align_err), .map_err (map_err), .unmapped_frame (unmapped_frame), .burst_drop (1'b0),
    .bist_done (bist_done), .bist_fail ({11'd0, map_fail}), .rpt_valid (rpt_valid), .rpt_data (rpt_data),
    .rpt_credit (rpt_credit)
  );

  assign control = {sc.valid, sc.mapped, frame_rpt_valid, align_err, unmapped_frame, rpt_valid,
                    burst_ready, map_err, swap_ack, mapped, bist_active, bist_done, rd_en, swap_req,
                    bist_256.rd | bist_256.wr | bist_128.rd | bist_128.wr | bist_64.rd | bist_64.wr,
                    status_req | bist_start | map_hdr_we | map_commit_we | map_entry_we};

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) begin
      @(negedge clk);
      if ($isunknown(control) || $isunknown(map_fail) || $isunknown(frame_set_pending) || $isunknown(frame_set_taken)) begin
        $display("FAIL unknown control output %b fail %b", control, map_fail);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS ctrl_xcheck_tb");
    end
    $finish;
  end

endmodule
