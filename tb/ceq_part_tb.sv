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
      drive_fft();
      drive_cfg();
      drive_events();
      drive_credit();
      mark_windows();
      if (cyc >= end_cycle) begin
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
      else if (!rpt_expect.check(rpt_data)) begin
        fail(rpt_expect.message);
      end
      check_bist_length();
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
      // A BIST run may lose the words of the frame in progress
      if (writes[write_next].addr == ADDR_BIST_START) begin
        ldpc_expect.cut();
        rpt_expect.cut();
        if (bist_start < 0 && !bist_timed && reset_next) begin
          bist_start = cyc + 1;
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
        8: credit_stopped = 1'b1;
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
    #(real'(end_cycle + DRAIN_CYCLES + RESET_CYCLES + 100) * real'(period_ps));
    fail("watchdog: run did not end");
    finish_run();
  end

endmodule
