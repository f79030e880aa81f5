// =============================================================================
// ceq_top_tb.sv
// Self-checking top-level testbench against model cases
// =============================================================================

`timescale 1ps/1ps

module ceq_top_tb;

  import ceq_pkg::*;
  import ceq_tb_pkg::*;

  localparam int RESET_CYCLES  = 32;
  localparam int FABRIC_HALF   = 1000;
  localparam int FABRIC_PHASE  = 1237;
  localparam int DRAIN_CYCLES  = 4000;
  localparam int ERROR_LIMIT   = 20;
  localparam int LDPC_GRACE    = 16;
  localparam int TEST_GRACE    = 9;
  localparam int MERGE_SKIP    = 24;
  localparam int OWN_GRACE     = 5;
  localparam int PEER_GRACE    = 8;
  localparam int READY_RISE    = 40;
  localparam int FFT_CYCLES    = 1 << 17;
  localparam int BIST_CYCLES   = 2568;
  // The top adds both MAC crossings, the spine and the merge, where up to
  // eight status reports queue. Together they stay well under this bound,
  // while a run one March element longer comes 256 cycles late.
  localparam int BIST_PATH     = 128;
  localparam int ORDER_QUIET   = 64;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real  period_ns;
  int   period_ps;
  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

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

  // The fabric clock starts at an odd offset so its edges drift across the core's
  initial begin
    #(FABRIC_PHASE);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_HALF);
      fabric_clk = 1'b0;
      #(FABRIC_HALF);
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic                   core_rst_n   = 1'b0;
  logic                   fabric_rst_n = 1'b0;
  logic [31:0]            fft_data  [PARTS];
  logic                   fft_valid [PARTS];
  logic [39:0]            ldpc_data  [PARTS];
  logic                   ldpc_valid [PARTS];
  logic [63:0]            mac_in_tdata  = '0;
  logic [7:0]             mac_in_tkeep  = '0;
  logic                   mac_in_tlast  = 1'b0;
  logic                   mac_in_tvalid = 1'b0;
  logic                   mac_in_tready;
  logic [63:0]            mac_out_tdata;
  logic [7:0]             mac_out_tkeep;
  logic                   mac_out_tlast;
  logic                   mac_out_tvalid;
  logic                   mac_out_tready = 1'b1;
  logic                   test_mode = 1'b0;
  logic                   scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      fft_data[p]  = '0;
      fft_valid[p] = 1'b0;
    end
  end

  ceq_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .fft0_data      (fft_data[0]),
    .fft0_valid     (fft_valid[0]),
    .fft1_data      (fft_data[1]),
    .fft1_valid     (fft_valid[1]),
    .fft2_data      (fft_data[2]),
    .fft2_valid     (fft_valid[2]),
    .fft3_data      (fft_data[3]),
    .fft3_valid     (fft_valid[3]),
    .fft4_data      (fft_data[4]),
    .fft4_valid     (fft_valid[4]),
    .fft5_data      (fft_data[5]),
    .fft5_valid     (fft_valid[5]),
    .fft6_data      (fft_data[6]),
    .fft6_valid     (fft_valid[6]),
    .fft7_data      (fft_data[7]),
    .fft7_valid     (fft_valid[7]),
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
    .mac_in_tdata   (mac_in_tdata),
    .mac_in_tkeep   (mac_in_tkeep),
    .mac_in_tlast   (mac_in_tlast),
    .mac_in_tvalid  (mac_in_tvalid),
    .mac_in_tready  (mac_in_tready),
    .mac_out_tdata  (mac_out_tdata),
    .mac_out_tkeep  (mac_out_tkeep),
    .mac_out_tlast  (mac_out_tlast),
    .mac_out_tvalid (mac_out_tvalid),
    .mac_out_tready (mac_out_tready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Protocol checkers at the MAC
  // ===========================================================================

  int mac_in_errors;
  int mac_out_errors;

  axis_checker #(
    .NAME          ("mac_in"),
    .DUT_IS_SOURCE (1'b0),
    .OWN_GRACE     (OWN_GRACE),
    .PEER_GRACE    (PEER_GRACE)
  ) u_mac_in_check (
    .clk        (fabric_clk),
    .own_rst_n  (fabric_rst_n),
    .peer_rst_n (core_rst_n),
    .tvalid     (mac_in_tvalid),
    .tready     (mac_in_tready),
    .tlast      (mac_in_tlast),
    .tkeep      (mac_in_tkeep),
    .tdata      (mac_in_tdata),
    .errors     (mac_in_errors)
  );

  axis_checker #(
    .NAME          ("mac_out"),
    .DUT_IS_SOURCE (1'b1),
    .OWN_GRACE     (OWN_GRACE),
    .PEER_GRACE    (PEER_GRACE)
  ) u_mac_out_check (
    .clk        (fabric_clk),
    .own_rst_n  (fabric_rst_n),
    .peer_rst_n (core_rst_n),
    .tvalid     (mac_out_tvalid),
    .tready     (mac_out_tready),
    .tlast      (mac_out_tlast),
    .tkeep      (mac_out_tkeep),
    .tdata      (mac_out_tdata),
    .errors     (mac_out_errors)
  );

  // ===========================================================================
  // Case files
  // ===========================================================================

  typedef struct {
    int          cycle;
    int          code;
    logic [63:0] arg;
  } ctrl_event_t;

  typedef struct {
    int          cycle;
    logic        last;
    logic [7:0]  keep;
    logic [63:0] data;
  } beat_t;

  string         test;
  string         folder;
  meta_file      meta;
  expect_stream  ldpc_expect [PARTS];
  expect_stream  rpt_expect  [PARTS];
  ctrl_event_t   core_events   [$];
  ctrl_event_t   fabric_events [$];
  beat_t         beats [$];
  logic [35:0]   fft_words [PARTS * FFT_CYCLES];
  int            fft_lines;
  int            end_cycle;
  int            errors;
  bit            ready;
  bit            finished = 1'b0;

  // cyc is the number of the core edge being processed, 0 at the first edge
  // that samples core_rst_n high. Inputs for cycle cyc+1 are set at edge cyc.
  int            cyc              = -RESET_CYCLES - 1;
  int            core_event_next  = 0;
  int            core_reset_age   = 0;
  bit            abort_allowed    = 1'b0;
  bit            pkt_err_cleared  = 1'b0;
  int            power_start      = -1;
  int            power_end        = -1;
  realtime       power_start_time = 0;
  realtime       power_end_time   = 0;
  int            window_start      = -1;
  int            window_end        = -1;
  realtime       window_start_time = 0;
  realtime       window_end_time   = 0;
  longint        power_words      = 0;

  int            fabric_event_next = 0;
  bit            fabric_started    = 1'b0;
  bit            mac_in_reset      = 1'b1;
  int            beat_next         = 0;
  int            fabric_core_age   = 0;
  bit            out_stalled       = 1'b0;
  bit            packet_open       = 1'b0;
  int            packet_part       = 0;
  int            packet_count      = 0;
  logic [63:0]   packet_words [$];
  int            headers           = 0;
  int            last_pkt_err      = -1;
  int            aborts            = 0;
  int            beats_dropped     = 0;
  bit            in_packet_open    = 1'b0;
  logic [7:0]    in_packet_type    = '0;
  logic [7:0]    in_packet_mask    = '0;
  int            both_up_age       = 0;
  bit            ready_seen        = 1'b0;
  int            fabric_reset_age  = 0;
  int            last_header_part  = -1;
  int            merge_packets     = 0;
  int            merge_checked     = 0;
  int            merge_beats       = 0;
  bit            merge_armed       = 1'b0;

  // BIST run length, from the BIST_START beat at mac_in to the status
  // report at mac_out, for the first run of each partition after a reset
  realtime       bist_in_time [PARTS];
  bit            bist_pending [PARTS];
  bit            bist_timed   [PARTS];
  int            bist_measured     = 0;

  // Merge order after a core reset, when every partition's first frame
  // report reaches the merge in one cycle
  int            first_sof [PARTS];
  int            release_cycle     = 0;
  bit            order_open        = 1'b1;
  bit            order_armed       = 1'b0;
  int            order_next        = 0;
  int            order_checked     = 0;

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
      event_item.arg   = arg;
      case (code)
        1, 2:       core_events.push_back(event_item);
        3, 4, 5, 6: fabric_events.push_back(event_item);
        7:          if (end_cycle < 0) end_cycle = cycle;
        default:    fail($sformatf("ctrl.hex: unknown code %0d", code));
      endcase
    end
    $fclose(fd);
  endfunction

  // One line of eight words per cycle, read whole because $fscanf on every
  // cycle costs a tenth of the run time
  function automatic void load_fft(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    $fclose(fd);
    fft_lines = int'(meta.get("cycles", longint'(end_cycle)));
    if (fft_lines > FFT_CYCLES) begin
      fail($sformatf("%s: %0d cycles, more than the %0d this testbench holds", path, fft_lines, FFT_CYCLES));
      return;
    end
    $readmemh(path, fft_words);
  endfunction

  function automatic void load_beats(string path);
    int    fd;
    beat_t beat;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fscanf(fd, "%h %h %h %h", beat.cycle, beat.last, beat.keep, beat.data) == 4) begin
      beats.push_back(beat);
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
    if (!meta.found) begin
      fail({"cannot open ", folder, "meta.txt"});
    end
    load_ctrl({folder, "ctrl.hex"});
    load_beats({folder, "mac_in.hex"});
    load_fft({folder, "fft.hex"});
    for (int p = 0; p < PARTS; p++) begin
      ldpc_expect[p] = new($sformatf("ldpc%0d", p), 40);
      rpt_expect[p]  = new($sformatf("rpt%0d", p), 64);
      if (!ldpc_expect[p].load($sformatf("%sldpc_%0d.hex", folder, p))) begin
        fail($sformatf("cannot read %sldpc_%0d.hex", folder, p));
      end
      if (!rpt_expect[p].load($sformatf("%srpt_%0d.hex", folder, p))) begin
        fail($sformatf("cannot read %srpt_%0d.hex", folder, p));
      end
      bist_pending[p] = 1'b0;
      bist_timed[p]   = 1'b0;
      first_sof[p]    = -1;
    end
    if (end_cycle < 0) begin
      fail("ctrl.hex has no end of run");
    end
    power_start = int'(meta.get("power_start", -1));
    power_end   = int'(meta.get("power_end", -1));
    window_start = int'(meta.get("window_start", -1));
    window_end   = int'(meta.get("window_end", -1));
    test_mode     = meta.get("test_mode", 0) != 0;
    merge_packets = int'(meta.get("merge_packets", 0));

    $display("test %s: %0d core events, %0d fabric events, %0d inbound beats, end at cycle %0d",
             test, core_events.size(), fabric_events.size(), beats.size(), end_cycle);
    if (errors > 0) begin
      finish_run();
    end
    ready = 1'b1;
  end

  // ===========================================================================
  // Core domain
  // ===========================================================================

  always @(posedge core_clk) begin
    cyc++;
    if (ready) begin
      core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
      check_ldpc();
      check_scan();
      drive_fft();
      drive_core_events();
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
      if (cyc >= end_cycle) begin
        end_of_run();
      end
      if (errors + mac_in_errors + mac_out_errors >= ERROR_LIMIT) begin
        finish_run();
      end
    end
  end

  // LDPC words against the model
  function automatic void check_ldpc();
    // Words from before the first reset has reached the port registers are
    // not judged
    if (cyc < -RESET_CYCLES + LDPC_GRACE) begin
      return;
    end
    for (int p = 0; p < PARTS; p++) begin
      if (cyc >= 0 && $isunknown(ldpc_valid[p])) begin
        fail($sformatf("ldpc%0d_valid unknown", p));
      end
      if (ldpc_valid[p] === 1'b1) begin
        if ($isunknown(ldpc_data[p])) begin
          fail($sformatf("ldpc%0d_data unknown while valid: %h", p, ldpc_data[p]));
        end
        else if (!ldpc_expect[p].check(64'(ldpc_data[p]))) begin
          fail(ldpc_expect[p].message);
        end
        // In test_mode the reset skips the synchronizers and reaches these pins
        // through the spine, the partition and the edge pipeline, 8 cycles
        if (core_reset_age >= (test_mode ? TEST_GRACE : LDPC_GRACE)) begin
          fail($sformatf("ldpc%0d_valid high %0d cycles into a core reset", p, core_reset_age));
        end
      end
    end
  endfunction

  // Scan outputs stand tied low in functional mode
  // The RTL ties scan_out low, while a netlist with stitched chains shows
  // the last flop of each chain, so only a known value is checked
  function automatic void check_scan();
    if (cyc >= 0 && $isunknown(scan_out)) begin
      fail($sformatf("scan_out unknown: %h", scan_out));
    end
  endfunction

  task automatic drive_fft();
    int base;
    if (cyc + 1 < 0) begin
      return;
    end
    base = (cyc + 1) * PARTS;
    for (int p = 0; p < PARTS; p++) begin
      if (cyc + 1 < fft_lines) begin
        fft_valid[p] <= fft_words[base + p][32];
        fft_data[p]  <= fft_words[base + p][31:0];
        if (fft_words[base + p][32] && cyc + 1 >= power_start && cyc + 1 < power_end) begin
          power_words++;
        end
        if (order_open && first_sof[p] < 0 && fft_words[base + p][32] && fft_words[base + p][31]) begin
          first_sof[p] = cyc + 1;
        end
      end
      else begin
        fft_valid[p] <= 1'b0;
        fft_data[p]  <= '0;
      end
    end
    arm_order();
  endtask

  // The check is armed only when all first sofs after the reset share one
  // cycle that leaves the partitions time to align, so that all eight frame
  // reports reach the merge together
  function automatic void arm_order();
    if (!order_open) begin
      return;
    end
    for (int p = 0; p < PARTS; p++) begin
      if (first_sof[p] < 0) begin
        return;
      end
    end
    order_open  = 1'b0;
    order_armed = first_sof[0] - release_cycle >= ORDER_QUIET;
    for (int p = 1; p < PARTS; p++) begin
      if (first_sof[p] != first_sof[0]) begin
        order_armed = 1'b0;
      end
    end
    order_next = 0;
  endfunction

  // A report request, or a packet ahead of the frame reports, ends the check
  function automatic void spoil_order();
    order_open  = 1'b0;
    order_armed = 1'b0;
  endfunction

  // Core reset events act at their own edge, so they are set one edge early
  task automatic drive_core_events();
    if (cyc == -1) begin
      core_rst_n <= 1'b1;
    end
    while (core_event_next < core_events.size() && core_events[core_event_next].cycle <= cyc + 1) begin
      if (core_events[core_event_next].code == 1) begin
        core_rst_n <= 1'b0;
        abort_allowed   = 1'b1;
        pkt_err_cleared = 1'b1;
        for (int p = 0; p < PARTS; p++) begin
          ldpc_expect[p].cut();
          rpt_expect[p].cut();
          bist_pending[p] = 1'b0;
          bist_timed[p]   = 1'b0;
          first_sof[p]    = -1;
        end
        order_open  = 1'b0;
        order_armed = 1'b0;
      end
      else begin
        core_rst_n <= 1'b1;
        release_cycle = cyc + 1;
        order_open    = 1'b1;
      end
      core_event_next++;
    end
  endtask

  // ===========================================================================
  // Fabric domain
  // ===========================================================================

  always @(posedge fabric_clk) begin
    if (ready) begin
      fabric_core_age  = core_rst_n ? 0 : fabric_core_age + 1;
      fabric_reset_age = fabric_rst_n ? 0 : fabric_reset_age + 1;
      check_ready_rise();
      if (test_mode) begin
        check_direct_resets();
      end
      check_out_offer();
      if (!mac_in_reset && mac_out_tvalid === 1'b1 && mac_out_tready) begin
        take_out_beat();
      end
      out_stalled = mac_out_tvalid === 1'b1 && !mac_out_tready;
      if (mac_in_tvalid && mac_in_tready === 1'b1) begin
        took_in_beat(beats[beat_next]);
        beat_next++;
      end
      drive_fabric_events();
      drive_mac_in();
    end
  end

  // Fabric events act at the first fabric edge after their core edge
  task automatic drive_fabric_events();
    if (!fabric_started && cyc >= -1) begin
      fabric_rst_n   <= 1'b1;
      mac_in_reset   = 1'b0;
      fabric_started = 1'b1;
    end
    while (fabric_event_next < fabric_events.size() && fabric_events[fabric_event_next].cycle <= cyc) begin
      case (fabric_events[fabric_event_next].code)
        3: begin
          fabric_rst_n <= 1'b0;
          mac_in_reset = 1'b1;
          fabric_reset_now(fabric_events[fabric_event_next].cycle);
        end
        4: begin
          fabric_rst_n <= 1'b1;
          mac_in_reset = 1'b0;
        end
        5: begin
          mac_out_tready <= 1'b0;
          stall_now();
        end
        6: begin
          mac_out_tready <= 1'b1;
          merge_armed = merge_checked < merge_packets;
          merge_beats = 0;
        end
        default: ;
      endcase
      fabric_event_next++;
    end
  endtask

  // A reset of the MAC's own domain ends the packet it was sending, and
  // packets due before the reset are not sent after it.
  function automatic void skip_packet();
    while (beat_next < beats.size()) begin
      beats_dropped++;
      beat_next++;
      if (beats[beat_next - 1].last) begin
        break;
      end
    end
  endfunction

  function automatic void fabric_reset_now(int cycle);
    if (in_packet_open) begin
      skip_packet();
      in_packet_open = 1'b0;
    end
    while (beat_next < beats.size() && beats[beat_next].cycle < cycle) begin
      skip_packet();
    end
    packet_open     = 1'b0;
    packet_words.delete();
    pkt_err_cleared = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      rpt_expect[p].cut();
    end
    stop_timing();
  endfunction

  // A reset of the fabric alone or a stall delays or loses reports, so
  // neither the BIST timing nor the order check can go on until the next
  // core reset
  function automatic void stop_timing();
    for (int p = 0; p < PARTS; p++) begin
      if (bist_pending[p]) begin
        bist_pending[p] = 1'b0;
        bist_timed[p]   = 1'b1;
      end
    end
    spoil_order();
  endfunction

  // A long stall fills the report FIFOs, and which reports are then dropped
  // depends on the merge's timing, which the specification leaves free.
  function automatic void stall_now();
    for (int p = 0; p < PARTS; p++) begin
      rpt_expect[p].cut();
    end
    stop_timing();
  endfunction

  // A beat may be offered from the edge after the one that samples the
  // release of fabric_rst_n
  task automatic drive_mac_in();
    if (mac_in_reset || !fabric_rst_n) begin
      mac_in_tvalid <= 1'b0;
    end
    else if (beat_next < beats.size() && beats[beat_next].cycle <= cyc) begin
      mac_in_tvalid <= 1'b1;
      mac_in_tdata  <= beats[beat_next].data;
      mac_in_tkeep  <= beats[beat_next].keep;
      mac_in_tlast  <= beats[beat_next].last;
    end
    else begin
      mac_in_tvalid <= 1'b0;
    end
  endtask

  // A memory BIST run may lose the words of the frame in progress, so a
  // BIST_START write is a cut for the partitions that it reaches. A run that
  // starts while mac_out_tready is low reports behind the stall, so it is
  // not timed.
  function automatic void took_in_beat(beat_t beat);
    if (!in_packet_open) begin
      in_packet_type = beat.data[63:56];
      in_packet_mask = beat.data[55:48];
      in_packet_open = !beat.last;
      return;
    end
    if (in_packet_type == 8'h01 && beat.data[63:48] == ADDR_BIST_START) begin
      for (int p = 0; p < PARTS; p++) begin
        if (in_packet_mask[p]) begin
          ldpc_expect[p].cut();
          rpt_expect[p].cut();
          if (!bist_pending[p] && !bist_timed[p] && !mac_out_tready) begin
            bist_timed[p] = 1'b1;
          end
          else if (!bist_pending[p] && !bist_timed[p]) begin
            bist_pending[p] = 1'b1;
            bist_in_time[p] = $realtime;
          end
        end
      end
    end
    if (in_packet_type == 8'h01 && (beat.data[63:48] == ADDR_BIST_START || beat.data[63:48] == ADDR_STATUS_REQ)) begin
      spoil_order();
    end
    if (beat.last) begin
      in_packet_open = 1'b0;
    end
  endfunction

  // mac_in_tready must rise soon after both domains leave reset
  function automatic void check_ready_rise();
    if (mac_in_reset || !core_rst_n) begin
      both_up_age = 0;
      ready_seen  = 1'b0;
      return;
    end
    both_up_age++;
    if (mac_in_tready === 1'b1) begin
      ready_seen = 1'b1;
    end
    if (!ready_seen && both_up_age == READY_RISE) begin
      fail($sformatf("mac_in_tready still low %0d fabric cycles after both resets ended", READY_RISE));
    end
  endfunction

  // In test_mode the reset pins bypass the synchronizers. The fabric pin
  // stops mac_in_tready at once and clears mac_out_tvalid at its first edge,
  // and the core pin reaches the fabric side through its two-stage
  // synchronizer alone.
  function automatic void check_direct_resets();
    if (fabric_reset_age >= 1 && mac_in_tready !== 1'b0) begin
      fail("test_mode: mac_in_tready high while fabric_rst_n is low");
    end
    if (fabric_reset_age >= 2 && mac_out_tvalid !== 1'b0) begin
      fail($sformatf("test_mode: mac_out_tvalid high %0d fabric edges into a fabric reset", fabric_reset_age));
    end
    if (fabric_core_age >= 3 && mac_in_tready !== 1'b0) begin
      fail($sformatf("test_mode: mac_in_tready high %0d fabric edges into a core reset", fabric_core_age));
    end
  endfunction

  // A new packet must not be offered while the core is in reset
  function automatic void check_out_offer();
    if (!mac_in_reset && mac_out_tvalid === 1'b1 && !out_stalled && !packet_open
        && fabric_core_age >= PEER_GRACE) begin
      fail($sformatf("mac_out: packet offered %0d fabric cycles into a core reset: %h",
                     fabric_core_age, mac_out_tdata));
    end
  endfunction

  // Report packets from the merge
  function automatic void take_out_beat();
    logic [63:0] beat;
    beat = mac_out_tdata;
    if (merge_armed) begin
      merge_beats++;
    end
    if (!packet_open) begin
      if (beat[63:56] != 8'hA1) begin
        fail($sformatf("mac_out: beat %h where a header was due", beat));
        return;
      end
      if (beat[55:51] != 0 || beat[39:8] != 0) begin
        fail($sformatf("mac_out: reserved header bits set in %h", beat));
      end
      if (beat[47:40] < 8'd1 || beat[47:40] > 8'(RPT_CREDITS)) begin
        fail($sformatf("mac_out: header count %0d", beat[47:40]));
        return;
      end
      if (mac_out_tlast) begin
        fail("mac_out: tlast on a header");
        return;
      end
      check_pkt_err(int'(beat[7:0]));
      check_merge_order(int'(beat[50:48]), int'(beat[47:40]));
      check_reset_order(int'(beat[50:48]), int'(beat[47:40]));
      packet_open  = 1'b1;
      packet_part  = int'(beat[50:48]);
      packet_count = int'(beat[47:40]);
      packet_words.delete();
      headers++;
      // A packet that starts after the core reset has ended is never aborted
      if (core_rst_n === 1'b1) begin
        abort_allowed = 1'b0;
      end
      return;
    end

    if (beat == {8'hAB, 56'h0}) begin
      if (!mac_out_tlast) begin
        fail("mac_out: abort beat without tlast");
      end
      if (!abort_allowed) begin
        fail("mac_out: abort beat with no core reset");
      end
      aborts++;
      abort_allowed = 1'b0;
      packet_open   = 1'b0;
      packet_words.delete();
      return;
    end

    packet_words.push_back(beat);
    check_bist_length(packet_part, beat);
    if (mac_out_tlast != (packet_words.size() == packet_count)) begin
      fail($sformatf("mac_out: tlast %b on word %0d of %0d", mac_out_tlast, packet_words.size(), packet_count));
      packet_open = 1'b0;
      return;
    end
    if (mac_out_tlast) begin
      foreach (packet_words[i]) begin
        if (!rpt_expect[packet_part].check(packet_words[i])) begin
          fail(rpt_expect[packet_part].message);
        end
      end
      packet_open = 1'b0;
    end
  endfunction

  // Round robin with every partition waiting. After a long stall every
  // buffer is full, so each packet must come from the partition after the
  // last one served, with four words. The beats that were queued in the
  // outbound FIFO and its registers before the buffers filled are skipped.
  function automatic void check_merge_order(int part, int count);
    if (merge_armed && merge_beats > MERGE_SKIP) begin
      if (part != (last_header_part + 1) % PARTS || count != RPT_CREDITS) begin
        fail($sformatf("mac_out: packet of partition %0d with %0d words after partition %0d, where round robin gives %0d with %0d",
                       part, count, last_header_part, (last_header_part + 1) % PARTS, RPT_CREDITS));
      end
      merge_checked++;
      if (merge_checked == merge_packets) begin
        merge_armed = 1'b0;
      end
    end
    last_header_part = part;
  endfunction

  // After a core reset the merge starts its round at partition 0. With all
  // eight frame reports waiting, one packet of one word comes from each
  // partition in turn.
  function automatic void check_reset_order(int part, int count);
    if (order_open) begin
      spoil_order();
      return;
    end
    if (!order_armed) begin
      return;
    end
    if (part != order_next || count != 1) begin
      fail($sformatf("mac_out: packet %0d after the core reset from partition %0d with %0d words, where the merge order gives partition %0d with 1",
                     order_next, part, count, order_next));
    end
    order_next++;
    if (order_next == PARTS) begin
      order_armed = 1'b0;
      order_checked++;
    end
  endfunction

  // The first status word with bist_done after the start ends the run,
  // because a status request during the run shows no result yet
  function automatic void check_bist_length(int part, logic [63:0] word);
    real cycles;
    if (!bist_pending[part] || word[63:60] != RPT_STATUS || !word[16]) begin
      return;
    end
    cycles = ($realtime - bist_in_time[part]) / real'(period_ps);
    $display("BIST run of partition %0d: status report at mac_out %0.1f core cycles after BIST_START at mac_in",
             part, cycles);
    if (cycles < real'(BIST_CYCLES) || cycles > real'(BIST_CYCLES + BIST_PATH)) begin
      fail($sformatf("BIST run of partition %0d: status report %0.1f core cycles after BIST_START, outside %0d to %0d",
                     part, cycles, BIST_CYCLES, BIST_CYCLES + BIST_PATH));
    end
    bist_pending[part] = 1'b0;
    bist_timed[part]   = 1'b1;
    bist_measured++;
  endfunction

  // pkt_err only rises, until a reset of either domain clears it
  function automatic void check_pkt_err(int value);
    if (!pkt_err_cleared && last_pkt_err >= 0 && value < last_pkt_err) begin
      fail($sformatf("pkt_err fell from %0d to %0d", last_pkt_err, value));
    end
    pkt_err_cleared = 1'b0;
    last_pkt_err    = value;
  endfunction

  // ===========================================================================
  // End of run
  // ===========================================================================

  function automatic bit all_seen();
    for (int p = 0; p < PARTS; p++) begin
      if (!ldpc_expect[p].complete() || !rpt_expect[p].complete()) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void end_of_run();
    if (!all_seen() && cyc < end_cycle + DRAIN_CYCLES) begin
      return;
    end
    if (!all_seen()) begin
      for (int p = 0; p < PARTS; p++) begin
        if (!ldpc_expect[p].complete()) begin
          fail({"missing words, ", ldpc_expect[p].missing()});
        end
        if (!rpt_expect[p].complete()) begin
          fail({"missing words, ", rpt_expect[p].missing()});
        end
      end
    end
    if (packet_open) begin
      fail("mac_out: packet still open at the end");
    end
    if (merge_checked < merge_packets) begin
      fail($sformatf("mac_out: %0d of %0d packets checked for round robin after the stall", merge_checked,
                     merge_packets));
    end
    if (meta.has("expect_aborts") && aborts != meta.get("expect_aborts", -1)) begin
      fail($sformatf("mac_out: %0d abort beats, expected %0d", aborts, meta.get("expect_aborts", -1)));
    end
    if (meta.has("expect_pkt_err")) begin
      if (last_pkt_err != meta.get("expect_pkt_err", -1)) begin
        fail($sformatf("pkt_err %0d in the last header, expected %0d", last_pkt_err,
                       meta.get("expect_pkt_err", -1)));
      end
    end
    print_figures();
    finish_run();
  endfunction

  function automatic void print_figures();
    longint expected;
    longint matched;
    longint window;
    real    rate;
    expected = 0;
    matched  = 0;
    for (int p = 0; p < PARTS; p++) begin
      expected += ldpc_expect[p].total();
      matched  += ldpc_expect[p].matched;
    end
    $display("LDPC words %0d of %0d matched, %0d report headers, %0d aborts, %0d inbound beats dropped by resets",
             matched, expected, headers, aborts, beats_dropped);
    $display("%0d BIST runs timed at the MAC ports, %0d merge rounds checked from partition 0 after a core reset",
             bist_measured, order_checked);
    $display("FIGURE cycles %0d", cyc);
    if (meta.has("window_start") && meta.has("window_end") && meta.has("window_subcarriers")) begin
      window = meta.get("window_end", 0) - meta.get("window_start", 0);
      rate   = real'(meta.get("window_subcarriers", 0)) * 1000.0 / (real'(window) * period_ns);
      if (expected > 0) begin
        rate = rate * real'(matched) / real'(expected);
      end
      $display("FIGURE channel_msps %0.3f", rate);
    end
    if (power_start >= 0 && power_end > power_start) begin
      $display("FIGURE virus_start_ns %0.3f", power_start_time / 1000.0);
      $display("FIGURE virus_end_ns %0.3f", power_end_time / 1000.0);
      rate = real'(power_words) * 1000.0 / (real'(PARTS * CHANNELS) * real'(power_end - power_start) * period_ns);
      $display("FIGURE virus_input_msps %0.3f", rate);
    end
    // The sustained run's throughput window, for its power figure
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
    errors += mac_in_errors + mac_out_errors;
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
