// =============================================================================
// ceq_xcheck_tb.sv
// Four-state check of control outputs after reset
// =============================================================================

`timescale 1ps/1ps

module ceq_xcheck_tb;

  localparam int CORE_PERIOD  = 943;
  localparam int FABRIC_HALF  = 1000;
  localparam int RESET_CYCLES = 32;
  localparam int CHECK_FROM   = 24;
  localparam int IDLE_CYCLES  = 256;

  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic [31:0] fft_data     = '0;
  logic        fft_valid    = 1'b0;
  logic [39:0] ldpc_data  [8];
  logic [7:0]  ldpc_valid;
  logic        mac_in_tready;
  logic [63:0] mac_out_tdata;
  logic [7:0]  mac_out_tkeep;
  logic        mac_out_tlast;
  logic        mac_out_tvalid;
  logic [39:0] scan_out;
  int          cycle  = 0;
  int          errors = 0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1237;
    forever begin
      fabric_clk = ~fabric_clk;
      #(FABRIC_HALF);
    end
  end

  ceq_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .fft0_data      (fft_data),
    .fft0_valid     (fft_valid),
    .fft1_data      (fft_data),
    .fft1_valid     (fft_valid),
    .fft2_data      (fft_data),
    .fft2_valid     (fft_valid),
    .fft3_data      (fft_data),
    .fft3_valid     (fft_valid),
    .fft4_data      (fft_data),
    .fft4_valid     (fft_valid),
    .fft5_data      (fft_data),
    .fft5_valid     (fft_valid),
    .fft6_data      (fft_data),
    .fft6_valid     (fft_valid),
    .fft7_data      (fft_data),
    .fft7_valid     (fft_valid),
    .ldpc0_data     (ldpc_data[0]),
    .ldpc0_valid    (ldpc_valid[0]),
    .ldpc1_data     (ldpc_data[1]),
    .ldpc1_valid    (ldpc_valid[1]),
    .ldpc2_data     (ldpc_data[2]),
    .ldpc2_valid    (ldpc_valid[2]),
    .ldpc3_data     (ldpc_data[3]),
    .ldpc3_valid    (ldpc_valid[3]),
    .ldpc4_data     (ldpc_data[4]),
    .ldpc4_valid    (ldpc_valid[4]),
    .ldpc5_data     (ldpc_data[5]),
    .ldpc5_valid    (ldpc_valid[5]),
    .ldpc6_data     (ldpc_data[6]),
    .ldpc6_valid    (ldpc_valid[6]),
    .ldpc7_data     (ldpc_data[7]),
    .ldpc7_valid    (ldpc_valid[7]),
    .mac_in_tdata   (64'h0),
    .mac_in_tkeep   (8'h00),
    .mac_in_tlast   (1'b0),
    .mac_in_tvalid  (1'b0),
    .mac_in_tready  (mac_in_tready),
    .mac_out_tdata  (mac_out_tdata),
    .mac_out_tkeep  (mac_out_tkeep),
    .mac_out_tlast  (mac_out_tlast),
    .mac_out_tvalid (mac_out_tvalid),
    .mac_out_tready (1'b1),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (40'h0),
    .scan_out       (scan_out)
  );

  // Reset both domains, then idle. The bad-input variant never resets, so
  // every flop stays unknown and the check must fail.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
`ifndef XCHECK_NO_RESET
    if (cycle == RESET_CYCLES) begin
      core_rst_n <= 1'b1;
    end
`else
    core_rst_n <= 1'b1;
`endif
  end

  always @(posedge fabric_clk) begin
`ifndef XCHECK_NO_RESET
    if (core_rst_n) begin
      fabric_rst_n <= 1'b1;
    end
`else
    fabric_rst_n <= 1'b1;
`endif
  end

  // Control outputs from late in the reset on
  localparam int SIGNALS = 5;

  int unknown [SIGNALS];

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown[i] = 0;
    end
  end

  always @(negedge core_clk) begin
    if (cycle >= CHECK_FROM) begin
      check(0, $isunknown(ldpc_valid));
      check(1, $isunknown(scan_out));
    end
  end

  always @(negedge fabric_clk) begin
    if (cycle >= CHECK_FROM) begin
      check(2, $isunknown(mac_out_tvalid));
      check(3, $isunknown(mac_out_tlast));
      check(4, $isunknown(mac_in_tready));
    end
  end

  function automatic string signal_name(input int index);
    case (index)
      0:       return "ldpc*_valid";
      1:       return "scan_out";
      2:       return "mac_out_tvalid";
      3:       return "mac_out_tlast";
      default: return "mac_in_tready";
    endcase
  endfunction

  task automatic check(input int index, input logic bad);
    if (bad) begin
      if (unknown[index] == 0) begin
        $display("ERROR cycle %0d: %s unknown", cycle - RESET_CYCLES, signal_name(index));
      end
      unknown[index] = unknown[index] + 1;
      errors = errors + 1;
    end
  endtask

  initial begin
    wait (cycle == RESET_CYCLES + IDLE_CYCLES);
    if (errors > 0) begin
      for (int i = 0; i < SIGNALS; i++) begin
        if (unknown[i] > 0) begin
          $display("%s unknown in %0d samples", signal_name(i), unknown[i]);
        end
      end
      $display("XCHECK FAIL: %0d unknown samples of control outputs", errors);
    end
    else begin
      $display("XCHECK PASS: control outputs known for %0d cycles after reset", IDLE_CYCLES);
    end
    $finish;
  end

endmodule
