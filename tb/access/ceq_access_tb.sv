// =============================================================================
// ceq_access_tb.sv
// Macro access counts in the partition bench's power window
// =============================================================================

// Wraps the partition bench and counts, in each core cycle of the virus
// window (the sustained run's throughput window where no virus window is
// set), the cycles in which each macro port's enable is asserted. The gated
// macro clock rises exactly in those cycles.
module ceq_access_tb;

  ceq_part_tb bench ();

  logic in_window;
  int   window_cycles = 0;
  int   bank_access [8];
  int   map_write   [2];
  int   map_read    [2];
  int   map_in_use  [2];
  int   line_write  = 0;
  int   line_read   = 0;
  int   context_write = 0;
  int   context_read  = 0;

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------

  always_comb begin
    if (bench.power_start >= 0 && bench.power_end > bench.power_start) begin
      in_window = bench.cyc >= bench.power_start && bench.cyc < bench.power_end;
    end
    else begin
      in_window = bench.window_start >= 0 && bench.cyc >= bench.window_start && bench.cyc < bench.window_end;
    end
  end

  always @(posedge bench.core_clk) begin
    if (in_window) begin
      window_cycles <= window_cycles + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // State banks
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 8; c++) begin : g_bank
    initial bank_access[c] = 0;
    always @(posedge bench.core_clk) begin
      if (in_window && bench.dut.u_state.g_bank[c].u_bank.access) begin
        bank_access[c] <= bank_access[c] + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Map buffers
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_map
    initial begin
      map_write[b]  = 0;
      map_read[b]   = 0;
      map_in_use[b] = 0;
    end
    always @(posedge bench.core_clk) begin
      if (in_window) begin
        if (bench.dut.u_map.g_buffer[b].write) begin
          map_write[b] <= map_write[b] + 1;
        end
        if (bench.dut.u_map.g_buffer[b].access && !bench.dut.u_map.g_buffer[b].write) begin
          map_read[b] <= map_read[b] + 1;
        end
        if (bench.dut.u_map.in_use == 1'(b)) begin
          map_in_use[b] <= map_in_use[b] + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Delay line and burst contexts
  // ---------------------------------------------------------------------------

  always @(posedge bench.core_clk) begin
    if (in_window) begin
      if (bench.dut.u_interp.u_line.write) line_write <= line_write + 1;
      if (bench.dut.u_interp.u_line.read) line_read <= line_read + 1;
      if (bench.dut.u_burst_fit.u_context_a.write) context_write <= context_write + 1;
      if (bench.dut.u_burst_fit.u_context_a.read) context_read <= context_read + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  final begin
    $display("ACCESS window_cycles %0d", window_cycles);
    for (int c = 0; c < 8; c++) begin
      $display("ACCESS state_bank%0d %0d", c, bank_access[c]);
    end
    for (int b = 0; b < 2; b++) begin
      $display("ACCESS map_buffer%0d_write %0d", b, map_write[b]);
      $display("ACCESS map_buffer%0d_read %0d", b, map_read[b]);
      $display("ACCESS map_buffer%0d_in_use_cycles %0d", b, map_in_use[b]);
    end
    $display("ACCESS delay_line_write %0d", line_write);
    $display("ACCESS delay_line_read %0d", line_read);
    $display("ACCESS burst_context_write %0d", context_write);
    $display("ACCESS burst_context_read %0d", context_read);
  end

endmodule
