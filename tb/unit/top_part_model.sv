// =============================================================================
// top_part_model.sv
// Partition model for the top-level unit bench
// =============================================================================

`timescale 1ps/1ps

// Stands in for ceq_part in the top unit bench. A STATUS_REQ write asks for
// cfg_data[3:0] report words, and one more word leaves after every reset.
module ceq_part (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [31:0] fft_data,
  input  logic        fft_valid,
  output logic [39:0] ldpc_data,
  output logic        ldpc_valid,
  input  logic        cfg_valid,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_data,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_credit
);

  import ceq_pkg::*;
  import top_bench_pkg::*;

  int unsigned part = 0;

  // Input registers
  logic        reset_n_q;
  logic [31:0] fft_data_q;
  logic        fft_valid_q;
  logic        cfg_valid_q;
  logic [15:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        credit_q;

  always @(posedge core_clk) begin
    reset_n_q   <= core_rst_n;
    fft_data_q  <= fft_data;
    fft_valid_q <= fft_valid;
    cfg_valid_q <= cfg_valid;
    cfg_addr_q  <= cfg_addr;
    cfg_data_q  <= cfg_data;
    credit_q    <= rpt_credit;
  end

  assign scan_out = '0;

  int     credits      = 0;
  int     to_send      = 0;
  longint serial       = 0;
  bit     was_in_reset = 1'b1;

  // Ingest and output as seen at this edge
  always @(posedge core_clk) begin
    fft_ingest_log[part].push_back(fft_valid_q ? fft_data_q : 32'hDEAD_0000);
    ldpc_part_log[part].push_back({ldpc_valid, ldpc_data});
  end

  always @(posedge core_clk) begin
    rpt_valid <= 1'b0;
    if (!reset_n_q) begin
      credits      = RPT_CREDITS;
      to_send      = 0;
      serial     = 0;
      was_in_reset = 1'b1;
      ldpc_valid  <= 1'b0;
    end
    else begin
      if (was_in_reset) begin
        to_send++;
        was_in_reset = 1'b0;
      end
      if (cfg_valid_q) begin
        write_t item;
        item.addr = cfg_addr_q;
        item.data = cfg_data_q;
        write_log[part].push_back(item);
        if (cfg_addr_q == ADDR_STATUS_REQ) begin
          to_send += int'(cfg_data_q[3:0]);
        end
      end
      if (credit_q) begin
        credits++;
        if (credits > RPT_CREDITS) begin
          model_errors++;
          $display("ERROR %0t ps part %0d: credit count %0d above %0d", $time, part, credits, RPT_CREDITS);
        end
      end
      if (to_send > 0 && credits > 0) begin
        rpt_valid <= 1'b1;
        rpt_data  <= {RPT_STATUS, 1'b0, 3'(part), 56'(serial)};
        serial++;
        to_send--;
        credits--;
      end
      ldpc_valid <= 1'b1;
      ldpc_data  <= ldpc_data + 1'b1;
    end
  end

  initial begin
    ldpc_data = '0;
  end

endmodule
