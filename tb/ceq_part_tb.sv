// =============================================================================
// ceq_part_tb.sv
// Self-checking partition testbench against model cases
// =============================================================================

`timescale 1ps/1ps

module ceq_part_tb;

  import ceq_pkg::*;
  import ceq_tb_pkg::*;

  localparam int RESET_CYCLES  = 32;
  localparam int CREDIT_DELAY  = 4;
  localparam int DRAIN_CYCLES  = 4000;
  localparam int ERROR_LIMIT   = 20;
  localparam int RESET_GRACE   = 4;
  // The partition registers core_rst_n at its edge and clears its output
  // registers on the next edge, so outputs count from the third cycle
  localparam int RESET_ACTS    = 3;
  localparam int BIST_CYCLES   = 2568;
  // A fit takes up its context this many cycles after the one before, when
  // the report FIFO takes each report at once
  localparam int FIT_SPACING   = 121;

  // Map entry sweep after the case, one frame for each write offset
  localparam int SWEEP_FIRST   = -12;
  localparam int SWEEP_LAST    = 12;
  localparam int SWEEP_TRIALS  = SWEEP_LAST - SWEEP_FIRST + 1;
  localparam int SWEEP_START   = 200;
  localparam int SWEEP_PERIOD  = 640;
  localparam int SWEEP_BINS    = 16;
  localparam int SWEEP_CYCLES  = RESET_CYCLES + SWEEP_START + SWEEP_TRIALS * SWEEP_PERIOD;
  // Channel 0, grant 0, one 16-subcarrier minislot at minislot 0, QPSK,
  // pattern 0, so 15 data subcarriers. The changed entry moves the grant to
  // minislot 1, whose bins the sweep never drives.
  localparam logic [31:0] SWEEP_ENTRY   = {3'd0, 4'd0, 8'd0, 4'd0, 3'd1, 2'd0, 8'd0};
  localparam logic [31:0] SWEEP_CHANGED = {3'd0, 4'd0, 8'd1, 4'd0, 3'd1, 2'd0, 8'd0};

  // ===========================================================================
  // Clock
  // ===========================================================================

  real  period_ns;
  int   period_ps;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(period_ps / 2);
      core_clk = 1'b1;
      #(period_ps - period_ps / 2);
      core_clk = 1'b0;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                   core_rst_n = 1'b0;
  logic                   test_mode  = 1'b0;
  logic                   scan_en    = 1'b0;
  logic [PART_CHAINS-1:0] scan_in    = '0;
  logic [PART_CHAINS-1:0] scan_out;
  logic [31:0]            fft_data   = '0;
  logic                   fft_valid  = 1'b0;
  logic [39:0]            ldpc_data;
  logic                   ldpc_valid;
  logic                   cfg_valid  = 1'b0;
  logic [15:0]            cfg_addr   = '0;
  logic [31:0]            cfg_data   = '0;
  logic                   rpt_valid;
  logic [63:0]            rpt_data;
  logic                   rpt_credit = 1'b0;

  ceq_part dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fft_data   (fft_data),
    .fft_valid  (fft_valid),
    .ldpc_data  (ldpc_data),
    .ldpc_valid (ldpc_valid),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_credit (rpt_credit)
  );

  // ===========================================================================
  // Case files
  // ===========================================================================

  typedef struct {
    int          cycle;
    int          code;
  } ctrl_event_t;

  typedef struct {
    int          cycle;
    logic [15:0] addr;
    logic [31:0] data;
  } cfg_write_t;

  string         test;
  string         folder;
  string         macro_fault;
  meta_file      meta;
  expect_stream  ldpc_expect;
  expect_stream  rpt_expect;
  ctrl_event_t   events [$];
  cfg_write_t    writes [$];
  int            fft_file;
  int            end_cycle;
  int            errors;
  bit            ready;
  bit            finished = 1'b0;

  // cyc is the number of the core edge being processed, 0 at the first edge
  // that samples core_rst_n high. Inputs for cycle cyc+1 are set at edge cyc.
  int            cyc            = -RESET_CYCLES - 1;
  int            event_next     = 0;
  int            write_next     = 0;
  int            reset_age      = 0;
  bit            fft_done       = 1'b0;
  bit            credit_stopped = 1'b0;
  int            credit_due [$];
  int            credits        = RPT_CREDITS;
  int            power_start    = -1;
  int            power_end      = -1;
  int            window_start   = -1;
  int            window_end     = -1;
  realtime       power_start_time  = 0;
  realtime       power_end_time    = 0;
  realtime       window_start_time = 0;
  realtime       window_end_time   = 0;
  bit            reset_next     = 1'b0;
  int            bist_start     = -1;
  bit            bist_timed     = 1'b0;
  int            fit_window_start = -1;
  int            fit_window_end   = -1;
  int            fit_last         = -1;
  int            fit_pairs        = 0;

  bit            sweep_wanted   = 1'b0;
  bit            sweep_running  = 1'b0;
  int            sweep_release  = 0;
  int            sweep_words  [SWEEP_TRIALS];
  int            sweep_lasts  [SWEEP_TRIALS];
  int            sweep_mapped [SWEEP_TRIALS];
  int            sweep_bursts [SWEEP_TRIALS];

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0t ps) %s: %s", cyc, $time, test, text);
  endfunction

  function automatic void load_ctrl(string path);
    int          fd;
    int          cycle;
    int          code;
    logic [63:0] arg;
    ctrl_event_t event_item;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fscanf(fd, "%h %h %h", cycle, code, arg) == 3) begin
      event_item.cycle = cycle;
      event_item.code  = code;
      case (code)
        1, 2, 8, 9: events.push_back(event_item);
        7:          if (end_cycle < 0) end_cycle = cycle;
        default:    fail($sformatf("part_ctrl.hex: unknown code %0d", code));
      endcase
    end
    $fclose(fd);
  endfunction

  function automatic void load_cfg(string path);
    int          fd;
    int          cycle;
    logic [15:0] addr;
    logic [31:0] data;
    cfg_write_t  write_item;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fscanf(fd, "%h %h %h", cycle, addr, data) == 3) begin
      if (writes.size() > 0 && cycle <= writes[$].cycle) begin
        fail($sformatf("part_cfg.hex: write at cycle %0d not after the one before", cycle));
      end
      write_item.cycle = cycle;
      write_item.addr  = addr;
      write_item.data  = data;
      writes.push_back(write_item);
    end
    $fclose(fd);
  endfunction

  initial begin
    errors    = 0;
    end_cycle = -1;
    ready     = 1'b0;
    test      = test_name();
    folder    = case_dir();
    if (test == "") begin
      fail("no +test given");
    end

    meta = new({folder, "meta.txt"});
    power_start  = int'(meta.get("power_start", -1));
    power_end    = int'(meta.get("power_end", -1));
    window_start = int'(meta.get("window_start", -1));
    window_end   = int'(meta.get("window_end", -1));
    fit_window_start = int'(meta.get("fit_window_start", -1));
    fit_window_end   = int'(meta.get("fit_window_end", -1));
    load_ctrl({folder, "part_ctrl.hex"});
    load_cfg({folder, "part_cfg.hex"});
    fft_file = $fopen({folder, "part_fft.hex"}, "r");
    if (fft_file == 0) begin
      fail({"cannot open ", folder, "part_fft.hex"});
    end
    ldpc_expect = new("ldpc", 40);
    rpt_expect  = new("rpt", 64);
    if (!ldpc_expect.load({folder, "part_ldpc.hex"})) begin
      fail({"cannot read ", folder, "part_ldpc.hex"});
    end
    if (!rpt_expect.load({folder, "part_rpt.hex"})) begin
      fail({"cannot read ", folder, "part_rpt.hex"});
    end
    if (end_cycle < 0) begin
      fail("part_ctrl.hex has no end of run");
    end

    // The expected status words of a case with macro faults hold their fail
    // bits, so the macro models must run with exactly those faults
    if (!$value$plusargs("macro_fault=%s", macro_fault)) begin
      macro_fault = "";
    end
    if (meta.has("macro_fault") && meta.values["macro_fault"] != macro_fault) begin
      fail({"the case needs +macro_fault=", meta.values["macro_fault"]});
    end
    if (!meta.has("macro_fault") && macro_fault != "") begin
      fail({"+macro_fault given to a case without macro faults: ", macro_fault});
    end

    // The maps run ends with a sweep of entry writes around sof
    sweep_wanted = (test == "maps");
    for (int t = 0; t < SWEEP_TRIALS; t++) begin
      sweep_words[t]  = 0;
      sweep_lasts[t]  = 0;
      sweep_mapped[t] = -1;
      sweep_bursts[t] = 0;
    end

    $display("test %s: %0d control events, %0d configuration writes, end at cycle %0d",
             test, events.size(), writes.size(), end_cycle);
    if (errors > 0) begin
      finish_run();
    end
    ready = 1'b1;
  end

  // ===========================================================================
  // Each core edge
  // ===========================================================================

  always @(posedge core_clk) begin
    cyc++;
    if (ready) begin
      reset_age = core_rst_n ? 0 : reset_age + 1;
      check_ldpc();
      check_reports();
      check_scan();
      if (sweep_running) begin
        drive_sweep();
      end
      else begin
        drive_fft();
        drive_cfg();
        drive_events();
      end
      drive_credit();
      mark_windows();
      if (cyc >= end_cycle && !sweep_running) begin
        end_of_run();
      end
      if (errors >= ERROR_LIMIT) begin
        finish_run();
      end
    end
  end

  function automatic void check_ldpc();
    if (cyc < -RESET_CYCLES + RESET_ACTS) begin
      return;
    end
    if (cyc >= 0 && $isunknown(ldpc_valid)) begin
      fail("ldpc_valid unknown");
    end
    if (ldpc_valid === 1'b1) begin
      if ($isunknown(ldpc_data)) begin
        fail($sformatf("ldpc_data unknown while valid: %h", ldpc_data));
      end
      else if (sweep_running) begin
        sweep_ldpc();
      end
      else if (!ldpc_expect.check(64'(ldpc_data))) begin
        fail(ldpc_expect.message);
      end
      if (reset_age >= RESET_GRACE) begin
        fail($sformatf("ldpc_valid high %0d cycles into a reset", reset_age));
      end
    end
  endfunction

  // A word goes out only against a credit
  function automatic void check_reports();
    if (cyc < -RESET_CYCLES + RESET_ACTS) begin
      return;
    end
    if (cyc >= 0 && $isunknown(rpt_valid)) begin
      fail("rpt_valid unknown");
    end
    if (rpt_valid === 1'b1) begin
      if ($isunknown(rpt_data)) begin
        fail($sformatf("rpt_data unknown while valid: %h", rpt_data));
      end
      else if (sweep_running) begin
        sweep_report();
      end
      else if (!rpt_expect.check(rpt_data)) begin
        fail(rpt_expect.message);
      end
      check_bist_length();
      check_fit_spacing();
      if (reset_age >= RESET_GRACE) begin
        fail($sformatf("rpt_valid high %0d cycles into a reset", reset_age));
      end
      if (reset_age == 0) begin
        credits--;
        if (credits < 0) begin
          fail("report word sent without a credit");
        end
        credit_due.push_back(cyc + CREDIT_DELAY);
      end
    end
  endfunction

  // The first BIST run after reset ends with the first status word that
  // has bist_done, which must leave a fixed number of cycles after the start
  function automatic void check_bist_length();
    if (bist_start < 0 || rpt_data[63:60] != RPT_STATUS || !rpt_data[16]) begin
      return;
    end
    $display("BIST run of %0d cycles", cyc - bist_start);
    if (cyc - bist_start != BIST_CYCLES) begin
      fail($sformatf("BIST run took %0d cycles from BIST_START to its status report, not %0d",
                     cyc - bist_start, BIST_CYCLES));
    end
    bist_start = -1;
    bist_timed = 1'b1;
  endfunction

  // Inside the case's fit window the report FIFO is empty and credits wait
  // for no word, so burst reports leave as the fits end. Consecutive fits
  // are never closer than FIT_SPACING, and back-to-back ones are exactly that.
  function automatic void check_fit_spacing();
    if (rpt_data[63:60] != RPT_BURST || cyc < fit_window_start || cyc >= fit_window_end) begin
      return;
    end
    if (fit_last >= 0 && cyc - fit_last < FIT_SPACING) begin
      fail($sformatf("burst reports %0d cycles apart, closer than a fit of %0d", cyc - fit_last, FIT_SPACING));
    end
    if (fit_last >= 0 && cyc - fit_last == FIT_SPACING) begin
      fit_pairs++;
    end
    fit_last = cyc;
  endfunction

  // The RTL ties scan_out low, while a netlist with stitched chains shows
  // the last flop of each chain, so only a known value is checked
  function automatic void check_scan();
    if (cyc >= 0 && $isunknown(scan_out)) begin
      fail($sformatf("scan_out unknown: %h", scan_out));
    end
  endfunction

  task automatic drive_fft();
    logic [35:0] word;
    if (cyc + 1 < 0 || fft_done) begin
      return;
    end
    if ($fscanf(fft_file, "%h\n", word) != 1) begin
      fft_done = 1'b1;
      fft_valid <= 1'b0;
      fft_data  <= '0;
      return;
    end
    fft_valid <= word[32];
    fft_data  <= word[31:0];
  endtask

  task automatic drive_cfg();
    if (write_next < writes.size() && writes[write_next].cycle == cyc + 1) begin
      // A BIST run may lose the words of the frame in progress. A run that
      // starts while credits are held back reports late, so it is not timed.
      if (writes[write_next].addr == ADDR_BIST_START) begin
        ldpc_expect.cut();
        rpt_expect.cut();
        if (bist_start < 0 && !bist_timed && reset_next) begin
          if (credit_stopped) begin
            bist_timed = 1'b1;
          end
          else begin
            bist_start = cyc + 1;
          end
        end
      end
      cfg_valid <= 1'b1;
      cfg_addr  <= writes[write_next].addr;
      cfg_data  <= writes[write_next].data;
      write_next++;
    end
    else begin
      cfg_valid <= 1'b0;
    end
    while (write_next < writes.size() && writes[write_next].cycle <= cyc + 1) begin
      fail($sformatf("part_cfg.hex: write at cycle %0d missed", writes[write_next].cycle));
      write_next++;
    end
  endtask

  // Control events act at their own edge, so they are set one edge early
  task automatic drive_events();
    if (cyc == -1) begin
      core_rst_n <= 1'b1;
      reset_next = 1'b1;
    end
    while (event_next < events.size() && events[event_next].cycle <= cyc + 1) begin
      case (events[event_next].code)
        1: begin
          core_rst_n <= 1'b0;
          reset_next = 1'b0;
          ldpc_expect.cut();
          rpt_expect.cut();
          credit_due.delete();
          bist_start = -1;
          bist_timed = 1'b0;
        end
        2: begin
          core_rst_n <= 1'b1;
          reset_next = 1'b1;
          credits = RPT_CREDITS;
        end
        8: begin
          credit_stopped = 1'b1;
          if (bist_start >= 0) begin
            bist_start = -1;
            bist_timed = 1'b1;
          end
        end
        9: credit_stopped = 1'b0;
        default: ;
      endcase
      event_next++;
    end
  endtask

  // One credit back per word, four cycles later, at most one per cycle. A
  // credit is never sent into a reset, where the partition would lose it.
  task automatic drive_credit();
    if (!credit_stopped && reset_next && credit_due.size() > 0 && credit_due[0] <= cyc + 1) begin
      void'(credit_due.pop_front());
      rpt_credit <= 1'b1;
      credits++;
    end
    else begin
      rpt_credit <= 1'b0;
    end
  endtask

  // ===========================================================================
  // End of run
  // ===========================================================================

  function automatic void end_of_run();
    real rate;
    if (!(ldpc_expect.complete() && rpt_expect.complete()) && cyc < end_cycle + DRAIN_CYCLES) begin
      return;
    end
    if (!ldpc_expect.complete()) begin
      fail({"missing words, ", ldpc_expect.missing()});
    end
    if (!rpt_expect.complete()) begin
      fail({"missing words, ", rpt_expect.missing()});
    end
    $display("LDPC words %0d of %0d matched, report words %0d of %0d matched",
             ldpc_expect.matched, ldpc_expect.total(), rpt_expect.matched, rpt_expect.total());
    if (fit_window_start >= 0) begin
      $display("%0d burst reports %0d cycles after the one before in the fit window", fit_pairs, FIT_SPACING);
      if (fit_pairs == 0) begin
        fail($sformatf("no burst reports of consecutive fits %0d cycles apart in the fit window", FIT_SPACING));
      end
    end
    if (sweep_wanted && errors == 0) begin
      start_sweep();
      return;
    end
    $display("FIGURE cycles %0d", cyc);
    if (meta.has("window_start") && meta.has("window_end") && meta.has("window_subcarriers")) begin
      rate = real'(meta.get("window_subcarriers", 0)) * 1000.0
             / (real'(meta.get("window_end", 0) - meta.get("window_start", 0)) * period_ns);
      if (ldpc_expect.total() > 0) begin
        rate = rate * real'(ldpc_expect.matched) / real'(ldpc_expect.total());
      end
      $display("FIGURE channel_msps %0.3f", rate);
    end
    print_windows();
    finish_run();
  endfunction

  // ===========================================================================
  // Map entry sweep
  // ===========================================================================

  // Each trial commits a one-grant map and rewrites its entry at one offset
  // from the sof at the pins, so that the offsets walk across the swap. The
  // write must never change the map in use, so each frame runs either
  // unmapped or on the committed map with its 15 words.

  function automatic void start_sweep();
    $display("map entry sweep: core reset, then %0d frames with the entry rewritten %0d to %0d cycles from sof",
             SWEEP_TRIALS, SWEEP_FIRST, SWEEP_LAST);
    sweep_running = 1'b1;
    sweep_release = cyc + 2 + RESET_CYCLES;
    reset_next    = 1'b0;
    bist_start    = -1;
    credit_due.delete();
  endfunction

  function automatic int sweep_sof(int trial);
    return sweep_release + SWEEP_START + trial * SWEEP_PERIOD;
  endfunction

  // Inputs for cycle cyc+1
  task automatic drive_sweep();
    int next;
    int trial;
    int offset;
    int bin;
    next = cyc + 1;
    if (next < sweep_release) begin
      core_rst_n <= 1'b0;
    end
    else if (next == sweep_release) begin
      core_rst_n <= 1'b1;
      reset_next = 1'b1;
      credits = RPT_CREDITS;
    end

    fft_valid <= 1'b0;
    fft_data  <= '0;
    cfg_valid <= 1'b0;
    if (next < sweep_sof(0) - 64) begin
      return;
    end
    trial  = (next - sweep_sof(0) + 64) / SWEEP_PERIOD;
    offset = next - sweep_sof(trial);
    if (trial >= SWEEP_TRIALS) begin
      finish_sweep();
      return;
    end

    // Map for this trial's frame, then the rewrite of its entry
    if (offset == -64) begin
      sweep_write(ADDR_MAP_HDR, {1'b0, 6'd1, 9'd1, 16'(trial)});
    end
    else if (offset == -62) begin
      sweep_write(ADDR_MAP_ENTRY, SWEEP_ENTRY);
    end
    else if (offset == -60) begin
      sweep_write(ADDR_MAP_COMMIT, 32'(trial));
    end
    else if (offset == SWEEP_FIRST + trial) begin
      sweep_write(ADDR_MAP_ENTRY, SWEEP_CHANGED);
    end

    // One symbol of 16 bins on every channel
    if (offset >= 0 && offset < 8 * SWEEP_BINS) begin
      bin = offset / 8;
      fft_valid <= 1'b1;
      fft_data  <= {bin == 0, bin == 0, 15'h0800, 15'h0000};
    end
  endtask

  task automatic sweep_write(logic [15:0] addr, logic [31:0] data);
    cfg_valid <= 1'b1;
    cfg_addr  <= addr;
    cfg_data  <= data;
  endtask

  function automatic int sweep_trial();
    return (cyc - sweep_release - SWEEP_START) / SWEEP_PERIOD;
  endfunction

  function automatic void sweep_ldpc();
    int trial;
    trial = sweep_trial();
    if (cyc < sweep_sof(0) || trial >= SWEEP_TRIALS) begin
      fail($sformatf("map entry sweep: LDPC word outside the trials: %h", ldpc_data));
      return;
    end
    if (ldpc_data[38:36] != 3'd0) begin
      fail($sformatf("map entry sweep, offset %0d: LDPC word of channel %0d", SWEEP_FIRST + trial, ldpc_data[38:36]));
    end
    sweep_words[trial]++;
    if (ldpc_data[39]) begin
      sweep_lasts[trial]++;
      if (sweep_words[trial] != SWEEP_BINS - 1) begin
        fail($sformatf("map entry sweep, offset %0d: last on word %0d", SWEEP_FIRST + trial, sweep_words[trial]));
      end
    end
  endfunction

  function automatic void sweep_report();
    int trial;
    case (rpt_data[63:60])
      RPT_FRAME: begin
        trial = int'(rpt_data[47:32]);
        if (trial >= SWEEP_TRIALS || sweep_mapped[trial] >= 0) begin
          fail($sformatf("map entry sweep: frame report %h out of turn", rpt_data));
        end
        else begin
          sweep_mapped[trial] = int'(rpt_data[0]);
        end
      end
      RPT_BURST: begin
        trial = sweep_trial();
        if (rpt_data[52:39] != 14'(SWEEP_BINS - 1) || rpt_data[59:53] != 7'd0) begin
          fail($sformatf("map entry sweep, offset %0d: burst report %h", SWEEP_FIRST + trial, rpt_data));
        end
        if (trial >= 0 && trial < SWEEP_TRIALS) begin
          sweep_bursts[trial]++;
        end
      end
      default: fail($sformatf("map entry sweep: report %h", rpt_data));
    endcase
  endfunction

  // Writes up to some offset take the commit back, and later ones go to the
  // buffer that has just become idle
  function automatic void finish_sweep();
    int first_mapped;
    int errors_before;
    bit unmapped;
    bit mapped;
    first_mapped  = -1;
    errors_before = errors;
    for (int t = 0; t < SWEEP_TRIALS; t++) begin
      unmapped = sweep_mapped[t] == 0 && sweep_words[t] == 0 && sweep_bursts[t] == 0;
      mapped   = sweep_mapped[t] == 1 && sweep_words[t] == SWEEP_BINS - 1 && sweep_lasts[t] == 1
                 && sweep_bursts[t] == 1;
      if (!unmapped && !mapped) begin
        fail($sformatf("map entry sweep, offset %0d: frame report mapped %0d, %0d LDPC words, %0d last, %0d bursts",
                       SWEEP_FIRST + t, sweep_mapped[t], sweep_words[t], sweep_lasts[t], sweep_bursts[t]));
      end
      else if (mapped && first_mapped < 0) begin
        first_mapped = t;
      end
      else if (unmapped && first_mapped >= 0) begin
        fail($sformatf("map entry sweep, offset %0d: unmapped after the frame at offset %0d ran mapped",
                       SWEEP_FIRST + t, SWEEP_FIRST + first_mapped));
      end
    end
    if (first_mapped <= 0) begin
      fail("map entry sweep: the offsets did not cross the swap");
    end
    else if (errors == errors_before) begin
      $display("map entry sweep: rewrites %0d to %0d cycles from sof left the frame unmapped, %0d to %0d left the map in use intact",
               SWEEP_FIRST, SWEEP_FIRST + first_mapped - 1, SWEEP_FIRST + first_mapped, SWEEP_LAST);
    end
    $display("FIGURE cycles %0d", cyc);
    print_windows();
    finish_run();
  endfunction

  // ===========================================================================
  // Power windows
  // ===========================================================================

  // The sign-off power runs take their windows from these figures: the
  // virus window, and the sustained run's throughput window
  function automatic void mark_windows();
    if (cyc == power_start) begin
      power_start_time = $realtime;
    end
    if (cyc == power_end) begin
      power_end_time = $realtime;
    end
    if (cyc == window_start) begin
      window_start_time = $realtime;
    end
    if (cyc == window_end) begin
      window_end_time = $realtime;
    end
  endfunction

  function automatic void print_windows();
    if (power_start >= 0 && power_end > power_start) begin
      $display("FIGURE virus_start_ns %0.3f", power_start_time / 1000.0);
      $display("FIGURE virus_end_ns %0.3f", power_end_time / 1000.0);
    end
    if (window_start >= 0 && window_end > window_start) begin
      $display("FIGURE window_start_ns %0.3f", window_start_time / 1000.0);
      $display("FIGURE window_end_ns %0.3f", window_end_time / 1000.0);
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test, errors);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Watchdog in simulated time, in case the run never reaches its end
  initial begin
    wait (ready);
    #(real'(end_cycle + DRAIN_CYCLES + RESET_CYCLES + 100 + (sweep_wanted ? SWEEP_CYCLES : 0)) * real'(period_ps));
    fail("watchdog: run did not end");
    finish_run();
  end

endmodule
