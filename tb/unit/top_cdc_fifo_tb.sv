// =============================================================================
// top_cdc_fifo_tb.sv
// Reset cases of both CDC FIFOs with their reset logic
// =============================================================================

`timescale 1ps/1ps

module top_cdc_fifo_tb;

  localparam int CORE_PERIOD   = 943;
  localparam int FABRIC_PERIOD = 2000;
  localparam int RESET_MIN     = 16 * FABRIC_PERIOD;
  localparam int RESTART_LIMIT = 400000;
  localparam int DIRECTED_RUNS = 40;
  localparam int RANDOM_RUNS   = 400;

  // ===========================================================================
  // Clocks, resets and the two FIFOs
  // ===========================================================================

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;
  int   fabric_phase;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  initial begin
    fabric_phase = $urandom_range(FABRIC_PERIOD - 1, 0);
    #(fabric_phase);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  end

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
    .test_mode           (1'b0),
    .core_reset_n        (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .part_reset_n        (part_reset_n),
    .core_peer_reset_n   (core_peer_reset_n),
    .fabric_peer_reset_n (fabric_peer_reset_n)
  );

  bit traffic       = 1'b0;
  int ready_percent = 100;

  // Fabric writes, core reads
  top_fifo_agent #(
    .NAME ("inbound")
  ) u_inbound (
    .wr_clk          (fabric_clk),
    .wr_reset_n      (fabric_reset_n),
    .wr_peer_reset_n (fabric_peer_reset_n),
    .rd_clk          (core_clk),
    .rd_reset_n      (core_reset_n),
    .rd_peer_reset_n (core_peer_reset_n),
    .traffic         (traffic),
    .ready_percent   (ready_percent)
  );

  // Core writes, fabric reads
  top_fifo_agent #(
    .NAME ("outbound")
  ) u_outbound (
    .wr_clk          (core_clk),
    .wr_reset_n      (core_reset_n),
    .wr_peer_reset_n (core_peer_reset_n),
    .rd_clk          (fabric_clk),
    .rd_reset_n      (fabric_reset_n),
    .rd_peer_reset_n (fabric_peer_reset_n),
    .traffic         (traffic),
    .ready_percent   (ready_percent)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0t ps: %s", $time, text);
  endfunction

  // Reset timing of the core domain, counted in core edges from the pin.
  // The block runs before the edge's own updates, so it sees the outputs of
  // the edge before.
  int core_low    = 0;
  int core_high   = 0;
  int part_enter  = -1;
  int part_leave  = -1;
  bit part_before = 1'b0;

  always @(posedge core_clk) begin
    if (part_before && !part_reset_n) begin
      part_enter = core_low;
    end
    if (!part_before && part_reset_n) begin
      part_leave = core_high;
    end
    part_before = part_reset_n;
    core_low    = core_rst_n ? 0 : core_low + 1;
    core_high   = core_rst_n ? core_high + 1 : 0;
  end

  task automatic wait_restart(string what);
    int waited = 0;
    while (!(u_inbound.running() && u_outbound.running())) begin
      #(1000);
      waited += 1000;
      if (waited > RESTART_LIMIT) begin
        fail({"FIFOs did not restart after ", what});
        return;
      end
    end
  endtask

  task automatic pulse_reset(bit core, bit fabric, int length);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
    end
    #(length);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // Fill each FIFO with exactly ten words and let the reader take them all,
  // so both pointers stand at ten with the FIFO empty.
  task automatic park_at_ten();
    u_inbound.burst_left  = 10;
    u_outbound.burst_left = 10;
    traffic = 1'b1;
    #(200000);
    traffic = 1'b0;
    if (u_inbound.u_fifo.wr_binary != 5'd10 || u_inbound.u_fifo.rd_binary != 5'd10
        || u_outbound.u_fifo.wr_binary != 5'd10 || u_outbound.u_fifo.rd_binary != 5'd10) begin
      fail($sformatf("pointers not parked at ten: in %0d/%0d out %0d/%0d",
                     u_inbound.u_fifo.wr_binary, u_inbound.u_fifo.rd_binary,
                     u_outbound.u_fifo.wr_binary, u_outbound.u_fifo.rd_binary));
    end
    u_inbound.burst_left  = -1;
    u_outbound.burst_left = -1;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int reads_before;
  int odd_before;

  initial begin
    $display("fabric clock phase %0d ps", fabric_phase);
    #(RESET_MIN + 5000);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    wait_restart("power-up");

    // Reset latency from the pin, with the pin moved clear of the sampling
    // edges so that no synchronizer stage resolves late
    @(negedge core_clk);
    pulse_reset(1'b1, 1'b0, 34 * CORE_PERIOD);
    wait_restart("core reset");
    if (part_enter != 6 || part_leave != 6) begin
      fail($sformatf("partition reset moves %0d and %0d core edges after the pin, not 6 (7 with its input register)",
                     part_enter, part_leave));
    end
    else begin
      $display("partition reset pin moves 6 core edges after the pin, in and out");
    end

    // Empty FIFOs with both pointers at ten, one domain reset alone
    for (int run = 0; run < DIRECTED_RUNS; run++) begin
      bit core_side;
      core_side = run % 2 == 0;
      park_at_ten();
      reads_before = u_inbound.read_words + u_outbound.read_words;
      odd_before   = u_inbound.odd_seen_stop + u_outbound.odd_seen_stop;
      #($urandom_range(4000, 0));
      pulse_reset(core_side, !core_side, RESET_MIN + $urandom_range(20000, 0));
      wait_restart(core_side ? "core reset at ten" : "fabric reset at ten");
      if (u_inbound.read_words + u_outbound.read_words != reads_before) begin
        fail("a word was read across a reset of an empty FIFO");
      end
      if (run < 2 || run >= DIRECTED_RUNS - 2) begin
        $display("parked at ten, %s reset alone: reads %0d, stale values seen by a stopped side %0d",
                 core_side ? "core" : "fabric",
                 u_inbound.read_words + u_outbound.read_words - reads_before,
                 u_inbound.odd_seen_stop + u_outbound.odd_seen_stop - odd_before);
      end
    end

    // Random resets in mid-traffic
    traffic = 1'b1;
    for (int run = 0; run < RANDOM_RUNS; run++) begin
      int kind;
      ready_percent = $urandom_range(100, 20);
      #($urandom_range(300000, 1000));
      kind = $urandom_range(2, 0);
      pulse_reset(kind != 1, kind != 0, RESET_MIN + $urandom_range(40000, 0));
      wait_restart("reset in traffic");
    end

    // Drain
    #(100000);
    traffic       = 1'b0;
    ready_percent = 100;
    #(200000);
    if (u_inbound.pending() != 0 || u_outbound.pending() != 0) begin
      fail($sformatf("words left unread: inbound %0d outbound %0d",
                     u_inbound.pending(), u_outbound.pending()));
    end

    errors += u_inbound.errors + u_outbound.errors;
    $display("simulated %0t ps", $time);
    $display("inbound:  %0d written, %0d read, %0d markers, stale pointer values seen stopped %0d, running %0d",
             u_inbound.written, u_inbound.read_words, u_inbound.markers,
             u_inbound.odd_seen_stop, u_inbound.odd_seen_run);
    $display("outbound: %0d written, %0d read, %0d markers, stale pointer values seen stopped %0d, running %0d",
             u_outbound.written, u_outbound.read_words, u_outbound.markers,
             u_outbound.odd_seen_stop, u_outbound.odd_seen_run);
    if (u_inbound.markers == 0 || u_outbound.markers == 0) begin
      fail("no reset marker seen in one direction");
    end
    if (u_inbound.odd_seen_stop + u_outbound.odd_seen_stop == 0) begin
      fail("no partly synchronized pointer jump was produced, so the case is untested");
    end
    if (errors == 0) begin
      $display("PASS top_cdc_fifo_tb");
    end
    else begin
      $display("FAIL top_cdc_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
