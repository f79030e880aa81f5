// =============================================================================
// top_mac_axis_tb.sv
// MAC ports, packet decoding and report merge of the top
// =============================================================================

`timescale 1ps/1ps

module top_mac_axis_tb;

  import ceq_pkg::*;
  import top_bench_pkg::*;

  localparam int CORE_PERIOD   = 943;
  localparam int FABRIC_PERIOD = 2000;
  localparam int RESET_LENGTH  = 20 * FABRIC_PERIOD;
  localparam int RESET_RUNS    = 120;

  // ===========================================================================
  // Clocks and design
  // ===========================================================================

  logic core_clk     = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2);
      core_clk = 1'b0;
    end
  end

  initial begin
    #($urandom_range(FABRIC_PERIOD - 1, 0));
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2);
      fabric_clk = 1'b0;
      #(FABRIC_PERIOD / 2);
    end
  end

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
  logic                   mac_out_tready = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('1),
    .scan_out       (scan_out)
  );

  initial begin
    dut.u_part0.part = 0;
    dut.u_part1.part = 1;
    dut.u_part2.part = 2;
    dut.u_part3.part = 3;
    dut.u_part4.part = 4;
    dut.u_part5.part = 5;
    dut.u_part6.part = 6;
    dut.u_part7.part = 7;
  end

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ps: %s", $time, text);
    end
  endfunction

  // ===========================================================================
  // AXI4-Stream assertions at both MAC ports
  // ===========================================================================

  int mac_in_errors;
  int mac_out_errors;

  axis_checker #(
    .NAME          ("mac_in"),
    .DUT_IS_SOURCE (1'b0)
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
    .DUT_IS_SOURCE (1'b1)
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
  // FFT and LDPC edges
  // ===========================================================================

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      fft_data[p]  = '0;
      fft_valid[p] = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      fft_pin_log[p].push_back(fft_valid[p] ? fft_data[p] : 32'hDEAD_0000);
      ldpc_pin_log[p].push_back({ldpc_valid[p], ldpc_data[p]});
      fft_valid[p] <= $urandom_range(3, 0) != 0;
      fft_data[p]  <= $urandom();
    end
    if (scan_out !== '0) begin
      fail($sformatf("scan_out %h", scan_out));
    end
  end

  function automatic void check_edges();
    int fft_checked  = 0;
    int ldpc_checked = 0;
    for (int p = 0; p < PARTS; p++) begin
      for (int j = 8; j < fft_ingest_log[p].size() && j < fft_pin_log[p].size(); j++) begin
        if (fft_ingest_log[p][j] !== fft_pin_log[p][j-4]) begin
          fail($sformatf("fft%0d: ingest %h at edge %0d, pin 4 edges before %h",
                         p, fft_ingest_log[p][j], j, fft_pin_log[p][j-4]));
          break;
        end
        fft_checked++;
      end
      for (int j = 8; j + 3 < ldpc_pin_log[p].size() && j < ldpc_part_log[p].size(); j++) begin
        if (ldpc_part_log[p][j][40] && ldpc_pin_log[p][j+3][40] && ldpc_part_log[p][j] !== ldpc_pin_log[p][j+3]) begin
          fail($sformatf("ldpc%0d: partition %h at edge %0d, pin 3 edges later %h",
                         p, ldpc_part_log[p][j], j, ldpc_pin_log[p][j+3]));
          break;
        end
        if (ldpc_part_log[p][j][40] && ldpc_pin_log[p][j+3][40]) begin
          ldpc_checked++;
        end
      end
    end
    $display("edge latency: %0d FFT words at 4 cycles, %0d LDPC words at 3 cycles", fft_checked, ldpc_checked);
    if (fft_checked == 0 || ldpc_checked == 0) begin
      fail("no edge words checked");
    end
  endfunction

  // ===========================================================================
  // MAC source
  // ===========================================================================

  typedef struct {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    bit          first;
  } beat_t;

  beat_t       beats [$];
  write_t      expected [PARTS][$];
  int          bad_packets  = 0;
  int          packet_id    = 1;
  int          gap_percent  = 20;
  bit          exact        = 1'b1;
  int          beats_taken  = 0;
  int          first_access = 0;

  function automatic void push_beat(logic [63:0] data, logic last, logic [7:0] keep = 8'hFF, bit first = 1'b0);
    beat_t item;
    item.data  = data;
    item.keep  = keep;
    item.last  = last;
    item.first = first;
    beats.push_back(item);
  endfunction

  function automatic void expect_write(logic [7:0] mask, logic [15:0] addr, logic [31:0] data);
    write_t item;
    item.addr = addr;
    item.data = data;
    for (int p = 0; p < PARTS; p++) begin
      if (mask[p] && exact) begin
        expected[p].push_back(item);
      end
    end
  endfunction

  // Configuration packet of n writes, each {packet, index} to address 16'h0040.
  // cut_at > 0 ends it with tlast on that beat, late adds beats, keep_at puts
  // a bad tkeep on that beat.
  function automatic void config_packet(logic [7:0] mask, int n, int cut_at = 0, int late = 0, int keep_at = 0);
    int beats_sent;
    int last_beat;
    bit stopped = 1'b0;
    last_beat = cut_at > 0 ? cut_at : n + late;
    push_beat({8'h01, mask, 16'(n), 32'h0}, last_beat == 0, keep_at == -1 ? 8'h0F : 8'hFF, 1'b1);
    for (int i = 1; i <= last_beat; i++) begin
      logic [31:0] data;
      data = {16'(packet_id), 16'(i - 1)};
      push_beat({16'h0040, 16'h0, data}, i == last_beat, keep_at == i ? 8'h7F : 8'hFF);
      if (keep_at == i || (i == last_beat && i < n) || (i == n && late > 0)) begin
        stopped = 1'b1;
      end
      if (!stopped && keep_at != -1 && n >= 1 && n <= 64) begin
        expect_write(mask, 16'h0040, data);
      end
    end
    if (cut_at > 0 || late > 0 || keep_at != 0 || n < 1 || n > 64) begin
      bad_packets++;
    end
    packet_id++;
  endfunction

  function automatic void status_packet(logic [7:0] mask, int words);
    push_beat({8'h01, mask, 16'd1, 32'h0}, 1'b0, 8'hFF, 1'b1);
    push_beat({ADDR_STATUS_REQ, 16'h0, 32'(words)}, 1'b1);
    expect_write(mask, ADDR_STATUS_REQ, 32'(words));
  endfunction

  // Map packet; bad_commit spoils the commit beat
  function automatic void map_packet(logic [7:0] mask, int length, bit bad_commit = 1'b0);
    logic [15:0] frame;
    logic [5:0]  symbols;
    logic [31:0] entry [$];
    frame   = 16'($urandom());
    symbols = 6'($urandom_range(63, 1));
    for (int i = 0; i < length; i++) begin
      entry.push_back($urandom());
    end
    push_beat({8'h02, mask, frame, 7'h0, 9'(length), 10'h0, symbols}, 1'b0, 8'hFF, 1'b1);
    expect_write(mask, ADDR_MAP_HDR, {1'b0, symbols, 9'(length), frame});
    for (int i = 0; i < length; i += 2) begin
      push_beat({entry[i], i + 1 < length ? entry[i+1] : 32'hFFFF_FFFF}, 1'b0);
      expect_write(mask, ADDR_MAP_ENTRY | 16'(i), entry[i]);
      if (i + 1 < length) begin
        expect_write(mask, ADDR_MAP_ENTRY | 16'(i + 1), entry[i+1]);
      end
    end
    push_beat({8'hC0, 8'h00, bad_commit ? frame ^ 16'h0100 : frame, 32'h0}, 1'b1);
    if (bad_commit) begin
      bad_packets++;
    end
    else begin
      expect_write(mask, ADDR_MAP_COMMIT, {16'h0, frame});
    end
    packet_id++;
  endfunction

  function automatic void unknown_packet(logic [7:0] mask);
    push_beat({8'h07, mask, 16'd2, 32'h0}, 1'b0, 8'hFF, 1'b1);
    push_beat(64'h1234, 1'b0);
    push_beat(64'h5678, 1'b1);
    bad_packets++;
  endfunction

  // The MAC forgets the rest of its packet when its own domain is reset
  function automatic void drop_open_packet();
    while (beats.size() > 0 && !beats[0].first) begin
      void'(beats.pop_front());
    end
  endfunction

  bit fabric_released = 1'b0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      mac_in_tvalid <= 1'b0;
      fabric_released = 1'b1;
    end
    else begin
      if (mac_in_tvalid && mac_in_tready) begin
        void'(beats.pop_front());
        beats_taken++;
      end
      // Offer in the first cycle after a fabric reset ends
      if (fabric_released && beats.size() > 0) begin
        first_access++;
      end
      if (!(mac_in_tvalid && !mac_in_tready)) begin
        if (beats.size() > 0 && (fabric_released || $urandom_range(99, 0) >= gap_percent)) begin
          mac_in_tvalid <= 1'b1;
          mac_in_tdata  <= beats[0].data;
          mac_in_tkeep  <= beats[0].keep;
          mac_in_tlast  <= beats[0].last;
        end
        else begin
          mac_in_tvalid <= 1'b0;
        end
      end
      fabric_released = 1'b0;
    end
  end

  // ===========================================================================
  // Writes at the partitions
  // ===========================================================================

  int writes_seen = 0;
  int last_packet [PARTS];
  int last_index  [PARTS];

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      last_packet[p] = 0;
      last_index[p]  = -1;
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      while (write_log[p].size() > 0) begin
        write_t seen;
        seen = write_log[p].pop_front();
        writes_seen++;
        if (exact) begin
          if (expected[p].size() == 0) begin
            fail($sformatf("part %0d: unexpected write %h %h", p, seen.addr, seen.data));
          end
          else begin
            if (seen !== expected[p][0]) begin
              fail($sformatf("part %0d: write %h %h, expected %h %h", p, seen.addr, seen.data,
                             expected[p][0].addr, expected[p][0].data));
            end
            void'(expected[p].pop_front());
          end
        end
        else if (seen.addr == 16'h0040) begin
          // Across resets a packet may lose its tail, never its head
          int packet;
          int index;
          packet = int'(seen.data[31:16]);
          index  = int'(seen.data[15:0]);
          if (packet == last_packet[p] ? index != last_index[p] + 1 : (index != 0 || packet < last_packet[p])) begin
            fail($sformatf("part %0d: write %0d of packet %0d after write %0d of packet %0d",
                           p, index, packet, last_index[p], last_packet[p]));
          end
          last_packet[p] = packet;
          last_index[p]  = index;
        end
      end
    end
  end

  // ===========================================================================
  // MAC sink
  // ===========================================================================

  int     ready_percent = 70;
  int     stall_cycles  = 0;
  bit     out_open      = 1'b0;
  bit     out_stalled   = 1'b0;
  int     out_part      = 0;
  int     out_count     = 0;
  int     out_words     = 0;
  int     last_pkt_err  = 0;
  int     packets_out   = 0;
  int     aborts        = 0;
  int     report_words  = 0;
  longint next_sequence [PARTS];
  int     core_reset_age = 0;
  int     fabric_resets  = 0;
  realtime check_after   = 0;
  bit     core_was_reset = 1'b0;

  initial begin
    for (int p = 0; p < PARTS; p++) begin
      next_sequence[p] = 0;
    end
  end

  always @(posedge fabric_clk) begin
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
    if (!core_rst_n) begin
      core_was_reset = 1'b1;
    end
    if (!fabric_rst_n) begin
      out_open = 1'b0;
    end
    else if (mac_out_tvalid && mac_out_tready) begin
      take_beat(mac_out_tdata, mac_out_tlast);
    end
    else if (mac_out_tvalid && !out_open && !out_stalled && core_reset_age >= 8) begin
      fail($sformatf("packet offered %0d fabric cycles into a core reset", core_reset_age));
    end
    out_stalled = mac_out_tvalid && !mac_out_tready;
    if (stall_cycles > 0) begin
      stall_cycles--;
      mac_out_tready <= 1'b0;
    end
    else begin
      if ($urandom_range(999, 0) == 0) begin
        stall_cycles = $urandom_range(200, 20);
      end
      mac_out_tready <= $urandom_range(99, 0) < ready_percent;
    end
  end

  function automatic void take_beat(logic [63:0] beat, logic last);
    if (!out_open) begin
      if (beat[63:56] != 8'hA1 || beat[55:51] != 0 || beat[39:8] != 0) begin
        fail($sformatf("mac_out: %h where a header was due", beat));
        return;
      end
      if (beat[47:40] < 1 || beat[47:40] > RPT_CREDITS || last) begin
        fail($sformatf("mac_out: header %h with tlast %b", beat, last));
        return;
      end
      if (int'(beat[7:0]) < last_pkt_err && !core_was_reset) begin
        fail($sformatf("pkt_err fell from %0d to %0d", last_pkt_err, beat[7:0]));
      end
      // A fabric reset may cut the packet being decoded, which counts once.
      // Nothing else in the reset runs is a bad packet.
      if (!exact && $realtime > check_after && int'(beat[7:0]) > fabric_resets) begin
        fail($sformatf("pkt_err %0d after %0d fabric resets since the last core reset",
                       beat[7:0], fabric_resets));
      end
      last_pkt_err = int'(beat[7:0]);
      if ($test$plusargs("verbose")) begin
        $display("%0t ps: header %h", $time, beat);
      end
      out_open     = 1'b1;
      out_part     = int'(beat[50:48]);
      out_count    = int'(beat[47:40]);
      out_words    = 0;
      packets_out++;
      return;
    end
    if (beat == {8'hAB, 56'h0}) begin
      if (!last) begin
        fail("abort beat without tlast");
      end
      if (!core_was_reset) begin
        fail("abort beat with no core reset");
      end
      aborts++;
      out_open = 1'b0;
      return;
    end
    out_words++;
    report_words++;
    if (beat[63:60] != RPT_STATUS || int'(beat[58:56]) != out_part) begin
      fail($sformatf("mac_out: word %h in a packet of partition %0d", beat, out_part));
    end
    if (longint'(beat[55:0]) != next_sequence[out_part]) begin
      if (!core_was_reset || longint'(beat[55:0]) < next_sequence[out_part] && beat[55:0] != 0) begin
        fail($sformatf("partition %0d: report %0d, expected %0d", out_part, beat[55:0], next_sequence[out_part]));
      end
    end
    next_sequence[out_part] = longint'(beat[55:0]) + 1;
    if (last != (out_words == out_count)) begin
      fail($sformatf("tlast %b on word %0d of %0d", last, out_words, out_count));
    end
    if (last) begin
      out_open = 1'b0;
    end
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  task automatic wait_idle(int limit);
    int waited = 0;
    while ((beats.size() > 0 || mac_in_tvalid) && waited < limit) begin
      #(FABRIC_PERIOD);
      waited++;
    end
    #(400 * FABRIC_PERIOD);
  endtask

  task automatic reset_pulse(bit core, bit fabric);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (fabric) begin
      fabric_rst_n  = 1'b0;
      mac_in_tvalid = 1'b0;
      drop_open_packet();
    end
    fabric_resets = core ? 0 : fabric_resets + 1;
    check_after   = 1.0e18;
    if ($test$plusargs("verbose")) begin
      $display("%0t ps: reset core %b fabric %b", $time, core, fabric);
    end
    #(RESET_LENGTH + $urandom_range(20000, 0));
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    check_after  = $realtime + 400 * FABRIC_PERIOD;
  endtask

  int expected_left;

  initial begin
    #(RESET_LENGTH);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    #(100 * FABRIC_PERIOD);

    // Every packet kind with no resets, every write checked
    for (int round = 0; round < 20; round++) begin
      logic [7:0] mask;
      mask = 8'($urandom_range(255, 1));
      config_packet(mask, $urandom_range(64, 1));
      map_packet(mask, $urandom_range(40, 1));
      map_packet(8'hFF, 1);
      status_packet(8'($urandom()), $urandom_range(9, 1));
      config_packet(mask, 5, 3);
      config_packet(mask, 2, 0, 2);
      config_packet(mask, 4, 0, 0, 2);
      config_packet(mask, 4, 0, 0, -1);
      config_packet(mask, 0);
      config_packet(mask, 65);
      unknown_packet(mask);
      map_packet(mask, $urandom_range(9, 2), 1'b1);
      config_packet(8'h01, 64);
    end
    gap_percent = 0;
    status_packet(8'hFF, 9);
    config_packet(8'hFF, 64);
    wait_idle(200000);
    status_packet(8'hFF, 1);
    wait_idle(200000);
    if (last_pkt_err != bad_packets) begin
      fail($sformatf("pkt_err %0d after %0d bad packets", last_pkt_err, bad_packets));
    end
    expected_left = 0;
    for (int p = 0; p < PARTS; p++) begin
      expected_left += expected[p].size();
    end
    if (expected_left != 0) begin
      fail($sformatf("%0d writes never arrived", expected_left));
    end
    $display("no resets: %0d beats taken, %0d writes, %0d bad packets, pkt_err %0d, %0d report packets",
             beats_taken, writes_seen, bad_packets, last_pkt_err, packets_out);

    // Resets of one domain alone, and of both, in mid-traffic
    exact         = 1'b0;
    gap_percent   = 10;
    fabric_resets = bad_packets;
    for (int run = 0; run < RESET_RUNS; run++) begin
      int kind;
      for (int i = 0; i < 6; i++) begin
        config_packet(8'($urandom()), $urandom_range(20, 1));
        status_packet(8'($urandom()), $urandom_range(9, 1));
      end
      #($urandom_range(60, 2) * FABRIC_PERIOD);
      if ($urandom_range(1, 0) == 1) begin
        stall_cycles = 50;
      end
      kind = $urandom_range(4, 0);
      reset_pulse(kind != 1 && kind != 3, kind == 1 || kind >= 3);
      #($urandom_range(400, 50) * FABRIC_PERIOD);
      beats.delete();
    end

    // Everything works again
    #(400 * FABRIC_PERIOD);
    beats.delete();
    exact         = 1'b1;
    core_was_reset = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      expected[p].delete();
      write_log[p].delete();
    end
    for (int round = 0; round < 4; round++) begin
      config_packet(8'hFF, 64);
      map_packet(8'hA5, 17);
      status_packet(8'hFF, 4);
    end
    wait_idle(200000);
    expected_left = 0;
    for (int p = 0; p < PARTS; p++) begin
      expected_left += expected[p].size();
    end
    if (expected_left != 0) begin
      fail($sformatf("%0d writes never arrived after the resets", expected_left));
    end

    check_edges();
    errors += mac_in_errors + mac_out_errors + model_errors;
    $display("total: %0d beats taken, %0d writes, %0d report packets, %0d report words, %0d aborts, %0d offers in the first cycle after a fabric reset",
             beats_taken, writes_seen, packets_out, report_words, aborts, first_access);
    if (aborts == 0) begin
      fail("no abort beat was produced");
    end
    if (errors == 0) begin
      $display("PASS top_mac_axis_tb");
    end
    else begin
      $display("FAIL top_mac_axis_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
