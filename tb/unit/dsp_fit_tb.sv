// =============================================================================
// dsp_fit_tb.sv
// Burst sums, fit and read-port bounds
// =============================================================================

`timescale 1ps/1ps

module dsp_fit_tb;

  import ceq_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #471 clk = ~clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  bist_req_t   bist = '0;
  logic [1:0]  bist_fail;
  logic        in_valid = 1'b0;
  logic [2:0]  in_channel = '0;
  logic [3:0]  in_grant = '0;
  logic [3:0]  in_j = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [7:0]  in_error = '0;
  logic [9:0]  in_power = '0;
  logic        burst_valid;
  logic [63:0] burst_data;
  logic        burst_ready = 1'b1;
  logic        burst_drop;

  ceq_burst_fit u_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .flush       (1'b0),
    .in_valid    (in_valid),
    .in_channel  (in_channel),
    .in_grant    (in_grant),
    .in_j        (in_j),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_error    (in_error),
    .in_power    (in_power),
    .burst_valid (burst_valid),
    .burst_data  (burst_data),
    .burst_ready (burst_ready),
    .burst_drop  (burst_drop),
    .bist        (bist),
    .bist_fail   (bist_fail)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  typedef struct {
    logic [2:0]  channel;
    logic [3:0]  grant;
    logic [63:0] word;
    int          first;
    int          count;
  } burst_t;

  typedef struct {
    logic [3:0] j;
    logic [7:0] error;
    logic [9:0] power;
  } sample_t;

  burst_t      bursts [$];
  sample_t     samples [$];
  logic [63:0] expected [$];
  int          errors = 0;
  int          reports = 0;
  int          drops = 0;
  bit          check_words = 1'b1;

  // Subcarriers of one burst, one every eight cycles as on the wheel. Inputs
  // change on the falling edge, away from the gated macro clocks.
  task automatic send(burst_t b, bit last_included);
    for (int s = 0; s < b.count; s++) begin
      @(negedge clk);
      in_valid   = 1'b1;
      in_channel = b.channel;
      in_grant   = b.grant;
      in_j       = samples[b.first + s].j;
      in_error   = samples[b.first + s].error;
      in_power   = samples[b.first + s].power;
      in_first   = s == 0;
      in_last    = last_included && s == b.count - 1;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (6) @(negedge clk);
    end
  endtask

  initial begin
    string   folder;
    string   kind;
    int      fd;
    burst_t  b;
    sample_t s;
    int      count;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR no +vectors given");
      $finish;
    end
    fd = $fopen({folder, "/fit.hex"}, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s/fit.hex", folder);
      $finish;
    end
    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "B") begin
        count = $fscanf(fd, "%h %h %h %h", b.channel, b.grant, b.count, b.word);
        b.first = samples.size();
        bursts.push_back(b);
      end
      else begin
        count = $fscanf(fd, "%h %h %h", s.j, s.error, s.power);
        samples.push_back(s);
      end
    end
    $fclose(fd);

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Each burst alone, its report awaited
    foreach (bursts[n]) begin
      expected.push_back(bursts[n].word);
      send(bursts[n], 1'b1);
      wait (reports == expected.size());
      @(posedge clk);
    end

    // While the report FIFO is full the engine holds one report and has
    // fetched the next context. A burst restarted on the fetched context
    // keeps the old burst's report, and one restarted on a context that is
    // still pending behind them drops it.
    burst_ready = 1'b0;
    expected.push_back(bursts[0].word);
    expected.push_back(bursts[1].word);
    send(bursts[0], 1'b1);
    send(bursts[1], 1'b1);
    repeat (300) @(posedge clk);
    send(bursts[1], 1'b0);
    send(bursts[2], 1'b1);
    send(bursts[2], 1'b0);
    send(bursts[3], 1'b1);
    burst_ready = 1'b1;
    expected.push_back(bursts[3].word);
    repeat (2000) @(posedge clk);

    if (reports != expected.size()) begin
      $display("ERROR %0d reports, expected %0d", reports, expected.size());
      errors++;
    end
    if (drops != 1) begin
      $display("ERROR %0d drops, expected 1", drops);
      errors++;
    end
    $display("vectors: %0d reports, %0d drop", reports, drops);

    check_words = 1'b0;
    run_read_waits();

    if (errors == 0) begin
      $display("PASS dsp_fit: vectors and read-wait streams");
    end
    else begin
      $display("FAIL dsp_fit: %0d errors", errors);
    end
    $finish;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always @(posedge clk) begin
    if (burst_valid && burst_ready && check_words) begin
      if (reports >= expected.size()) begin
        $display("ERROR unexpected report %h", burst_data);
        errors++;
      end
      else if (burst_data !== expected[reports]) begin
        $display("ERROR report %0d: %h, expected %h", reports, burst_data, expected[reports]);
        errors++;
      end
      reports++;
    end
    if (burst_drop === 1'b1) begin
      drops++;
    end
  end

  // ===========================================================================
  // Read-port wait and fit spacing
  // ===========================================================================

  // Bounds of specification 8.1 by traffic
  localparam int WAIT_FULL    = 17;
  localparam int SPACING_FULL = 123;
  localparam int WAIT_ANY     = 48;
  localparam int SPACING_ANY  = 154;
  localparam int SKIP_RESTART = 9;

  // Stream at the fit input. Slot c of every wheel turn carries channel c,
  // B = 0, pattern 0 for every grant. Maps alternate between even and odd
  // frames.
  int minislot_size;
  int turns;
  bit empty_turn [8][128];
  int frame_symbols [2];
  int grant_of [2][8][32];
  int grant_first [2][8][16];
  int grant_count [2][8][16];
  int release_cycle;

  // Measurement
  bit          measuring = 1'b0;
  longint      cycle = 0;
  longint      stream_start;
  int          wait_bound;
  int          spacing_bound;
  bit          wanting = 1'b0;
  longint      want_start;
  longint      dropped_start;
  longint      dropped_end;
  int          restart_max;
  int          wait_max;
  int          spacing_max;
  int          fetches;
  longint      last_load;
  bit          ready_at_free;
  bit          held;
  bit          skipped;
  longint      held_total;
  bit          ended [128];
  longint      end_cycle [128];
  int          end_ahead [128];
  longint      end_held [128];
  int          service_margin;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (measuring && rst_n) begin

      // Wait of one pending context for the read port
      if (u_fit.want && !wanting) begin
        wanting    = 1'b1;
        want_start = cycle;
        if (dropped_end >= 0 && cycle - dropped_end <= 2 && cycle - dropped_start > restart_max) begin
          restart_max = int'(cycle - dropped_start);
        end
        dropped_end = -1;
      end
      if (u_fit.fetch) begin
        if (cycle - want_start > wait_max) begin
          wait_max = int'(cycle - want_start);
        end
        fetches++;
        wanting = 1'b0;
      end
      else if (!u_fit.want && wanting) begin
        // Head restarted while the engine waited for it
        wanting       = 1'b0;
        dropped_start = want_start;
        dropped_end   = cycle;
      end

      // Spacing of fits whose successor is pending when the mer division
      // starts and whose report the FIFO takes at once
      if (u_fit.state == u_fit.FIT_DIVIDE && u_fit.step == 3'd6 && u_fit.count == 5'd16) begin
        ready_at_free = u_fit.fit_ready;
      end
      if (burst_valid && !burst_ready) begin
        held = 1'b1;
        held_total++;
      end
      if (u_fit.skip) begin
        skipped = 1'b1;
      end
      if (u_fit.state == u_fit.FIT_LOAD) begin
        if (last_load >= 0 && ready_at_free && !held && !skipped && cycle - last_load > spacing_max) begin
          spacing_max = int'(cycle - last_load);
        end
        last_load     = cycle;
        ready_at_free = 1'b0;
        held          = 1'b0;
        skipped       = 1'b0;
      end

      // Service bound, 2 + wait + n spacing cycles from the last write, with
      // n the queue entries, fetched context and fit ahead at that write
      if (u_fit.valid_3 && u_fit.last_3) begin
        ended[u_fit.index_3]     = 1'b1;
        end_cycle[u_fit.index_3] = cycle;
        end_held[u_fit.index_3]  = held_total;
        end_ahead[u_fit.index_3] = int'(7'(u_fit.write_pointer - u_fit.read_pointer))
                                 + int'(u_fit.head_valid)
                                 + int'(u_fit.fetch | u_fit.fetch_1 | u_fit.fetch_2 | u_fit.next_valid)
                                 + int'(u_fit.state != u_fit.FIT_IDLE);
      end
      if (u_fit.fetch && ended[u_fit.fit_index]) begin
        automatic int index = int'(u_fit.fit_index);
        automatic longint limit = 2 + wait_bound + longint'(end_ahead[index]) * spacing_bound
                                + held_total - end_held[index];
        if (cycle - end_cycle[index] > limit) begin
          $display("ERROR context %0d read %0d cycles after its last write, bound %0d with %0d ahead",
                   index, cycle - end_cycle[index], limit, end_ahead[index]);
          errors++;
        end
        if (limit - (cycle - end_cycle[index]) < service_margin) begin
          service_margin = int'(limit - (cycle - end_cycle[index]));
        end
        ended[index] = 1'b0;
      end
    end
  end

  // Stream set-up
  task automatic clear_stream(int size, int length);
    minislot_size = size;
    turns         = length;
    release_cycle = -1;
    for (int p = 0; p < 2; p++) begin
      frame_symbols[p] = 1;
      for (int c = 0; c < 8; c++) begin
        for (int m = 0; m < 32; m++) begin
          grant_of[p][c][m] = -1;
        end
      end
    end
    for (int c = 0; c < 8; c++) begin
      for (int t = 0; t < 128; t++) begin
        empty_turn[c][t] = 1'b0;
      end
    end
  endtask

  task automatic add_grant(int parity, int channel, int grant, int first, int count);
    for (int m = first; m < first + count; m++) begin
      grant_of[parity][channel][m] = grant;
    end
    grant_first[parity][channel][grant] = first;
    grant_count[parity][channel][grant] = count;
  endtask

  // A channel with fewer bins than the symbol has turns leaves the rest
  // empty, from turn 2 on, and turn late_empty if one is given
  task automatic set_bins(int channel, int length, int late_empty);
    int missing;
    missing = turns - length;
    if (late_empty >= 0) begin
      empty_turn[channel][late_empty] = 1'b1;
      missing--;
    end
    for (int t = 2; missing > 0; t++) begin
      empty_turn[channel][t] = 1'b1;
      missing--;
    end
  endtask

  // Every grant inside every symbol of its channel
  task automatic check_map(string name, int frames);
    for (int c = 0; c < 8; c++) begin
      int length;
      length = turns;
      for (int t = 0; t < turns; t++) begin
        length -= int'(empty_turn[c][t]);
      end
      for (int p = 0; p < 2 && p < frames; p++) begin
        for (int m = 0; m < 32; m++) begin
          if (grant_of[p][c][m] >= 0 && (m + 1) * minislot_size > length) begin
            $display("ERROR %s: grant %0d of channel %0d ends past its %0d-bin symbol", name,
                     grant_of[p][c][m], c, length);
            errors++;
            break;
          end
        end
      end
    end
  endtask

  // First cycle of a wheel slot, counted from the stream's first word
  function automatic longint slot_cycle(int frame, int symbol, int turn, int slot);
    longint first_turn;
    first_turn = 0;
    for (int f = 0; f < frame; f++) begin
      first_turn += frame_symbols[f % 2] * turns;
    end
    return ((first_turn + symbol * turns + turn) * 8) + slot;
  endfunction

  // One word of the fit input, from the channel's bin (-1: empty slot)
  task automatic drive_word(int parity, int symbol, int channel, int bin);
    int minislot;
    int offset;
    int grant;
    int j;
    minislot = bin / minislot_size;
    offset   = bin % minislot_size;
    grant    = bin < 0 ? -1 : grant_of[parity][channel][minislot];
    j        = grant < 0 ? 0 : minislot - grant_first[parity][channel][grant];
    in_valid   = grant >= 0 && !(symbol < 2 && offset == 0);
    in_channel = 3'(channel);
    in_grant   = 4'(grant);
    in_j       = 4'(j);
    in_first   = symbol == 0 && j == 0 && offset == 1;
    in_last    = grant >= 0 && symbol == frame_symbols[parity] - 1
                 && j == grant_count[parity][channel][grant] - 1 && offset == minislot_size - 1;
    in_error   = 8'(bin * 3 + channel);
    in_power   = 10'(bin + channel);
  endtask

  // Report FIFO held up to release_cycle
  task automatic drive_ready();
    if (release_cycle >= 0) begin
      burst_ready = cycle >= stream_start + release_cycle;
    end
    else begin
      burst_ready = 1'b1;
    end
  endtask

  task automatic run_stream(string name, int frames, int wait_expected, int spacing_expected);
    check_map(name, frames);

    rst_n       = 1'b0;
    in_valid    = 1'b0;
    burst_ready = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    wanting        = 1'b0;
    dropped_end    = -1;
    restart_max    = 0;
    wait_max       = 0;
    spacing_max    = 0;
    fetches        = 0;
    last_load      = -1;
    ready_at_free  = 1'b0;
    held           = 1'b0;
    skipped        = 1'b0;
    held_total     = 0;
    service_margin = 1000000;
    for (int i = 0; i < 128; i++) begin
      ended[i] = 1'b0;
    end
    measuring = 1'b1;

    @(negedge clk);
    stream_start = cycle;
    for (int f = 0; f < frames; f++) begin
      for (int s = 0; s < frame_symbols[f % 2]; s++) begin
        int bin [8];
        for (int c = 0; c < 8; c++) begin
          bin[c] = 0;
        end
        for (int t = 0; t < turns; t++) begin
          for (int c = 0; c < 8; c++) begin
            drive_ready();
            if (empty_turn[c][t]) begin
              drive_word(f % 2, s, c, -1);
            end
            else begin
              drive_word(f % 2, s, c, bin[c]);
              bin[c]++;
            end
            @(negedge clk);
          end
        end
      end
    end
    in_valid = 1'b0;
    release_cycle = -1;
    burst_ready = 1'b1;
    repeat (25000) @(negedge clk);
    measuring = 1'b0;

    $display("%s: wait %0d (bound %0d), spacing %0d (bound %0d), restart %0d (bound %0d), %0d reads, service margin %0d",
             name, wait_max, wait_bound, spacing_max, spacing_bound, restart_max, SKIP_RESTART, fetches,
             service_margin);
    if (wait_max > wait_bound || spacing_max > spacing_bound || restart_max > SKIP_RESTART) begin
      $display("ERROR %s: wait %0d, spacing %0d or restart %0d above the bound", name, wait_max, spacing_max,
               restart_max);
      errors++;
    end
    if (wait_expected >= 0 && (wait_max != wait_expected || spacing_max != spacing_expected)) begin
      $display("ERROR %s: wait %0d and spacing %0d, constructed %0d and %0d",
               name, wait_max, spacing_max, wait_expected, spacing_expected);
      errors++;
    end
  endtask

  // Frame 0 ends a burst on every grant. Its first report is held so that
  // the fit after the fetched context asks for the read port in the given
  // slot of frame 1.
  task automatic hold_until(int symbol, int turn, int slot);
    release_cycle = int'(slot_cycle(1, symbol, turn, slot)) - 104;
  endtask

  task automatic run_read_waits();

    // Every slot valid, 16-bin symbols. Channels 0 and 1 leave minislot 0
    // unmapped, so the first capture comes two cycles late, and channels 2
    // and 7 refuse at bin 8.
    clear_stream(8, 16);
    frame_symbols[0] = 2;
    frame_symbols[1] = 4;
    for (int c = 0; c < 8; c++) begin
      add_grant(0, c, 0, 0, 1);
      add_grant(0, c, 1, 1, 1);
    end
    add_grant(1, 0, 0, 1, 1);
    add_grant(1, 1, 0, 1, 1);
    for (int c = 2; c < 8; c++) begin
      if (c == 2 || c == 7) begin
        add_grant(1, c, 0, 0, 1);
        add_grant(1, c, 1, 1, 1);
      end
      else begin
        add_grant(1, c, 0, 0, 2);
      end
    end
    hold_until(2, 7, 3);
    wait_bound    = WAIT_FULL;
    spacing_bound = SPACING_FULL;
    run_stream("every slot valid L=16", 2, 17, 123);

    // Empty slots give each channel its own symbol length, so that the tries
    // meet the start of the grant at minislot full on all eight channels in
    // turn. The tail[c] bins after that grant are unmapped. Channels 5 to 7
    // leave the turn before the wait empty, so the first capture comes three
    // cycles late.
    for (int size = 8; size <= 16; size += 8) begin
      int tail [8];
      int full;
      tail = '{5, 2, 4, 1, 3, 5, 2, 4};
      full = size == 8 ? 5 : 4;
      clear_stream(size, (full + 1) * size + 8);
      frame_symbols[0] = 2;
      frame_symbols[1] = 4;
      for (int c = 0; c < 8; c++) begin
        set_bins(c, (full + 1) * size + tail[c], c >= 5 ? turns - size - 7 : -1);
        add_grant(0, c, 0, 0, 1);
        add_grant(0, c, 1, 1, 1);
        add_grant(0, c, 2, 2, 1);
        add_grant(0, c, 3, 3, full - 3);
        add_grant(0, c, 4, full, 1);
        add_grant(1, c, 0, 0, full);
        add_grant(1, c, 1, full, 1);
      end
      hold_until(2, turns - size - 6, 0);
      wait_bound    = WAIT_ANY;
      spacing_bound = SPACING_ANY;
      run_stream($sformatf("empty slots Q=%0d", size), 2, 48, 154);
    end

    // The engine asks for context {7, 2} just after its pilot in symbol 0
    // of frame 1. Channels 5 and 6 leave that turn empty, so no capture is
    // tried before the burst restarts on the context seven cycles later.
    clear_stream(8, 32);
    frame_symbols[0] = 2;
    frame_symbols[1] = 2;
    for (int g = 0; g < 4; g++) begin
      add_grant(0, 7, g, g, 1);
    end
    for (int g = 0; g < 3; g++) begin
      add_grant(1, 7, g, g, 1);
    end
    for (int c = 0; c < 7; c++) begin
      add_grant(1, c, 0, 0, 3);
      if (c == 5 || c == 6) begin
        set_bins(c, 30, 16);
      end
    end
    hold_until(0, 17, 0);
    wait_bound    = WAIT_ANY;
    spacing_bound = SPACING_ANY;
    run_stream("restart of the context waited for", 2, -1, -1);
    if (restart_max != SKIP_RESTART) begin
      $display("ERROR restart: next read asked for %0d cycles after the first, constructed %0d",
               restart_max, SKIP_RESTART);
      errors++;
    end
  endtask

endmodule
