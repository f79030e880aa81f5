// =============================================================================
// ceq_scan_tb.sv
// Scan shift through every chain of a netlist
// =============================================================================

`timescale 1ns/1ps

module ceq_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MARGIN     = 64;
  localparam int SHOW_FIRST = 4;

  logic              clk       = 1'b0;
  logic              scan_en   = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks at the 10 ns shift period
  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

`ifdef SCAN_TOP
  ceq_top dut (
    .core_clk       (clk),
    .core_rst_n     (1'b1),
    .fabric_clk     (clk),
    .fabric_rst_n   (1'b1),
    .fft0_data      (32'd0),
    .fft0_valid     (1'b0),
    .fft1_data      (32'd0),
    .fft1_valid     (1'b0),
    .fft2_data      (32'd0),
    .fft2_valid     (1'b0),
    .fft3_data      (32'd0),
    .fft3_valid     (1'b0),
    .fft4_data      (32'd0),
    .fft4_valid     (1'b0),
    .fft5_data      (32'd0),
    .fft5_valid     (1'b0),
    .fft6_data      (32'd0),
    .fft6_valid     (1'b0),
    .fft7_data      (32'd0),
    .fft7_valid     (1'b0),
    .ldpc0_data     (),
    .ldpc0_valid    (),
    .ldpc1_data     (),
    .ldpc1_valid    (),
    .ldpc2_data     (),
    .ldpc2_valid    (),
    .ldpc3_data     (),
    .ldpc3_valid    (),
    .ldpc4_data     (),
    .ldpc4_valid    (),
    .ldpc5_data     (),
    .ldpc5_valid    (),
    .ldpc6_data     (),
    .ldpc6_valid    (),
    .ldpc7_data     (),
    .ldpc7_valid    (),
    .mac_in_tdata   (64'd0),
    .mac_in_tkeep   (8'd0),
    .mac_in_tlast   (1'b0),
    .mac_in_tvalid  (1'b0),
    .mac_in_tready  (),
    .mac_out_tdata  (),
    .mac_out_tkeep  (),
    .mac_out_tlast  (),
    .mac_out_tvalid (),
    .mac_out_tready (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  ceq_part dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_en    (scan_en),
    .scan_out   (scan_out),
    .fft_data   (32'd0),
    .fft_valid  (1'b0),
    .ldpc_data  (),
    .ldpc_valid (),
    .cfg_valid  (1'b0),
    .cfg_addr   (16'd0),
    .cfg_data   (32'd0),
    .rpt_valid  (),
    .rpt_data   (),
    .rpt_credit (1'b0)
  );
`endif

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Bit of chain c in shift cycle n, a hash of both, so that every chain
  // and every offset gets its own sequence
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] hash;
    hash = (chain + 1) * 32'h9e3779b9 ^ cycle;
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7feb352d;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846ca68b;
    hash = hash ^ (hash >> 16);
    return hash[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Chain table
  // ---------------------------------------------------------------------------

  int unsigned length   [CHAINS];
  logic        parity   [CHAINS];
  logic        checked  [CHAINS];
  int unsigned compared [CHAINS];
  int unsigned errors   [CHAINS];
  int unsigned unknown  [CHAINS];
  int unsigned cycles;

  task automatic read_table();
    string path;
    int    file;
    int    fields;
    int    chain;
    int    enable;
    int    bits;
    int    invert;
    int    rows;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains= table");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 1'b0;
      length[c]  = 0;
      parity[c]  = 1'b0;
    end
    rows   = 0;
    cycles = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d\n", chain, enable, bits, invert);
      if (fields != 4) begin
        break;
      end
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN SHIFT FAIL: chain %0d outside 0 to %0d", chain, CHAINS - 1);
        $finish;
      end
      checked[chain] = enable != 0;
      length[chain]  = bits;
      parity[chain]  = invert[0];
      rows++;
      if (enable != 0 && bits == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d has no flops", chain);
        $finish;
      end
      if (enable != 0 && bits + MARGIN > cycles) begin
        cycles = bits + MARGIN;
      end
    end
    $fclose(file);
    if (rows != CHAINS) begin
      $display("SCAN SHIFT FAIL: %0d table rows for %0d chains", rows, CHAINS);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // Cycle n runs from the falling edge before rising edge n. A bit driven in
  // cycle n leaves a chain of L flops in cycle n + L, inverted by its parity.
  initial begin
    int unsigned failed;
    int unsigned idle;
    logic        expected;

    read_table();
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      errors[c]   = 0;
      unknown[c]  = 0;
    end

    scan_en   = 1'b1;
    test_mode = 1'b1;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (checked[c] && cycle >= length[c]) begin
          expected = pattern(c, cycle - length[c]) ^ parity[c];
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
            if (unknown[c] + errors[c] <= SHOW_FIRST) begin
              $display("chain %0d cycle %0d: scan_out is %b", c, cycle, scan_out[c]);
            end
          end else if (scan_out[c] !== expected) begin
            errors[c]++;
            if (unknown[c] + errors[c] <= SHOW_FIRST) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = pattern(c, cycle);
      end
      @(negedge clk);
    end

    // Report
    failed = 0;
    idle   = 0;
    $display("%5s %7s %6s %8s %6s %7s  %s", "chain", "length", "parity", "compared", "errors", "unknown", "result");
    for (int c = 0; c < CHAINS; c++) begin
      if (!checked[c]) begin
        idle++;
        $display("%5d %7s %6s %8s %6s %7s  %s", c, "-", "-", "-", "-", "-", "not checked");
      end else begin
        if (errors[c] != 0 || unknown[c] != 0 || compared[c] < MARGIN) begin
          failed++;
        end
        $display("%5d %7d %6d %8d %6d %7d  %s", c, length[c], parity[c], compared[c], errors[c], unknown[c],
                 errors[c] != 0 || unknown[c] != 0 ? "FAIL" : "pass");
      end
    end
    $display("%0d shift cycles at 10 ns", cycles);
    if (failed != 0 || idle == CHAINS) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS - idle);
    end else if (idle != 0) begin
      $display("SCAN SHIFT PASS on %0d chains, %0d not checked", CHAINS - idle, idle);
    end else begin
      $display("SCAN SHIFT PASS on %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
