// =============================================================================
// ctrl_part_tb.sv
// Unit test of ingest, map, configuration, report and BIST
// =============================================================================

module ctrl_part_tb;
  import ceq_pkg::*;

  localparam int BINS = 120;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [31:0] fft_data;
  logic        fft_valid;
  logic        cfg_valid;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_data;
  logic        rpt_credit;
  logic        rpt_valid;
  logic [63:0] rpt_data;

  frame_cfg_t  cfg_now;
  logic        frame_set_pending;
  logic [15:0] frame_set_value;
  logic        frame_set_taken;
  logic        status_req;
  logic        bist_start;
  logic        map_hdr_we;
  logic        map_commit_we;
  logic        map_entry_we;
  logic [8:0]  map_entry_index;
  logic [31:0] map_wdata;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data;
  logic [CHANNELS-1:0][7:0] channel_start;
  logic        swap_req;
  logic [15:0] swap_frame;
  logic        swap_ack;
  logic        mapped;
  logic [5:0]  symbols;
  logic [8:0]  length;
  logic        map_err;
  logic [1:0]  map_fail;
  bist_req_t   bist_256;
  bist_req_t   bist_128;
  bist_req_t   bist_64;
  logic        bist_active;
  logic        bist_done;
  logic [12:0] bist_fail;
  ingest_sc_t  sc;
  logic        frame_rpt_valid;
  logic [63:0] frame_rpt_data;
  logic        align_err;
  logic        unmapped_frame;
  logic        burst_ready;
  logic        rf_fail;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  ceq_config u_config (
    .clk (clk), .rst_n (rst_n), .cfg_valid (cfg_valid), .cfg_addr (cfg_addr), .cfg_data (cfg_data),
    .cfg_now (cfg_now), .frame_set_pending (frame_set_pending), .frame_set_value (frame_set_value),
    .frame_set_taken (frame_set_taken), .status_req (status_req), .bist_start (bist_start),
    .map_hdr_we (map_hdr_we), .map_commit_we (map_commit_we), .map_entry_we (map_entry_we),
    .map_entry_index (map_entry_index), .map_wdata (map_wdata)
  );

  ceq_map u_map (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .map_hdr_we (map_hdr_we), .map_commit_we (map_commit_we), .map_entry_we (map_entry_we),
    .map_entry_index (map_entry_index), .map_wdata (map_wdata),
    .rd_en (rd_en), .rd_addr (rd_addr), .rd_data (rd_data), .channel_start (channel_start),
    .swap_req (swap_req), .swap_frame (swap_frame), .swap_ack (swap_ack), .mapped (mapped),
    .symbols (symbols), .length (length), .map_err (map_err),
    .bist (bist_256), .bist_fail (map_fail), .bist_active (bist_active)
  );

  ceq_ingest u_ingest (
    .clk (clk), .rst_n (rst_n), .fft_data (fft_data), .fft_valid (fft_valid),
    .cfg_now (cfg_now), .frame_set_pending (frame_set_pending), .frame_set_value (frame_set_value),
    .frame_set_taken (frame_set_taken),
    .map_rd_en (rd_en), .map_rd_addr (rd_addr), .map_rd_data (rd_data), .map_channel_start (channel_start),
    .map_swap_req (swap_req), .map_swap_frame (swap_frame), .map_swap_ack (swap_ack),
    .map_mapped (mapped), .map_symbols (symbols), .map_length (length),
    .bist_active (bist_active), .sc (sc), .frame_rpt_valid (frame_rpt_valid),
    .frame_rpt_data (frame_rpt_data), .align_err (align_err), .unmapped_frame (unmapped_frame)
  );

  ceq_mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .start (bist_start), .bist_256 (bist_256), .bist_128 (bist_128),
    .bist_64 (bist_64), .bist_active (bist_active), .fail (bist_fail), .done (bist_done)
  );

  // One register file stands for the two-port macros of the 128 group.
  ceq_rf_128x64 u_rf (
    .clk (clk), .scan_en (1'b0), .wen (1'b0), .waddr ('0), .wdata ('0), .wmask ('0),
    .ren (1'b0), .raddr ('0), .rdata (), .bist (bist_128), .bist_fail (rf_fail)
  );

  assign bist_fail = {2'b00, rf_fail, 8'h00, map_fail};

  ceq_report u_report (
    .clk (clk), .rst_n (rst_n), .frame_rpt_valid (frame_rpt_valid), .frame_rpt_data (frame_rpt_data),
    .status_req (status_req), .burst_valid (1'b0), .burst_data ('0), .burst_ready (burst_ready),
    .align_err (align_err), .map_err (map_err), .unmapped_frame (unmapped_frame), .burst_drop (1'b0),
    .bist_done (bist_done), .bist_fail (bist_fail), .rpt_valid (rpt_valid), .rpt_data (rpt_data),
    .rpt_credit (rpt_credit)
  );

  // ---------------------------------------------------------------------------
  // Reference map
  // ---------------------------------------------------------------------------

  map_entry_t model_map [256];
  int         model_length;
  int         model_symbols;
  logic       model_mapped;
  int         model_base;
  int         model_q;

  typedef struct packed {
    logic [2:0]  channel;
    logic [11:0] bin;
    logic [5:0]  symbol;
    logic        sos;
    logic        sof;
    logic [29:0] y;
    logic        mapped;
    map_entry_t  entry;
    logic [8:0]  minislot;
    logic [3:0]  offset;
    logic        last_symbol;
  } expect_t;

  expect_t expected [$];
  int      errors = 0;
  int      checked = 0;
  int      mapped_seen = 0;
  int      reports [$];
  logic [63:0] report_words [$];

  function automatic expect_t model_word(int channel, int bin, int symbol, logic sos, logic sof, logic [29:0] y);
    expect_t word;
    int      minislot;
    word.channel     = 3'(channel);
    word.bin         = 12'(bin);
    word.symbol      = 6'(symbol);
    word.sos         = sos;
    word.sof         = sof;
    word.y           = y;
    word.mapped      = 1'b0;
    word.entry       = '0;
    word.minislot    = 0;
    word.offset      = 0;
    word.last_symbol = symbol == model_symbols - 1;
    if (model_mapped && symbol < model_symbols && bin >= model_base) begin
      minislot = (bin - model_base) / model_q;
      for (int i = 0; i < model_length; i++) begin
        if (model_map[i].channel == 3'(channel) && minislot >= model_map[i].first
            && minislot <= model_map[i].first + model_map[i].count) begin
          word.mapped   = 1'b1;
          word.entry    = model_map[i];
          word.minislot = minislot;
          word.offset   = (bin - model_base) % model_q;
        end
      end
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && sc.valid) begin
      expect_t word;
      if (expected.size() == 0) begin
        $display("FAIL unexpected word ch %0d bin %0d", sc.channel, sc.bin);
        errors++;
      end
      else begin
        word = expected.pop_front();
        checked++;
        if (sc.channel !== word.channel || sc.bin !== word.bin || sc.symbol !== word.symbol
            || sc.sos !== word.sos || sc.sof !== word.sof || {sc.y_i, sc.y_q} !== word.y
            || sc.mapped !== word.mapped) begin
          $display("FAIL word ch %0d/%0d bin %0d/%0d sym %0d/%0d mapped %0d/%0d", sc.channel, word.channel,
                   sc.bin, word.bin, sc.symbol, word.symbol, sc.mapped, word.mapped);
          errors++;
        end
        else if (word.mapped) begin
          mapped_seen++;
          if (sc.grant !== word.entry.grant || sc.first_ms !== word.entry.first || sc.last_j !== word.entry.count
              || sc.minislot !== 8'(word.minislot) || sc.j !== 4'(word.minislot - word.entry.first)
              || sc.offset !== 4'(word.offset) || sc.modulation !== word.entry.modulation
              || sc.pattern !== word.entry.pattern || sc.q16 !== (model_q == 16)
              || sc.last_symbol !== word.last_symbol) begin
            $display("FAIL grant fields ch %0d bin %0d sym %0d", sc.channel, sc.bin, sc.symbol);
            errors++;
          end
        end
      end
    end
  end

  int   credits_owed = 0;
  logic hold_credits = 1'b0;

  always @(posedge clk) begin
    rpt_credit <= 1'b0;
    if (rst_n && rpt_valid) begin
      report_words.push_back(rpt_data);
      credits_owed++;
      if (credits_owed > RPT_CREDITS) begin
        $display("FAIL report sent without a credit");
        errors++;
      end
    end
    else if (credits_owed > 0 && !hold_credits) begin
      rpt_credit <= 1'b1;
      credits_owed--;
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------

  task automatic idle_cycles(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      fft_valid = 1'b0;
      fft_data  = '0;
    end
  endtask

  task automatic cfg_write(logic [15:0] addr, logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_addr  = addr;
    cfg_data  = data;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  function automatic logic [31:0] make_entry(int channel, int grant, int first, int minislots, int modulation, int pattern);
    map_entry_t entry;
    entry.channel    = 3'(channel);
    entry.grant      = 4'(grant);
    entry.first      = 8'(first);
    entry.count      = 4'(minislots - 1);
    entry.modulation = 3'(modulation);
    entry.pattern    = 2'(pattern);
    entry.reserved   = 8'hA5;
    return entry;
  endfunction

  task automatic send_map(int frame, int symbols_per_frame, logic [31:0] entries [$]);
    cfg_write(ADDR_MAP_HDR, {1'b0, 6'(symbols_per_frame), 9'(entries.size()), 16'(frame)});
    foreach (entries[i]) begin
      cfg_write(ADDR_MAP_ENTRY + 16'(i), entries[i]);
    end
    cfg_write(ADDR_MAP_COMMIT, 32'(frame));
  endtask

  task automatic use_model(logic [31:0] entries [$], int symbols_per_frame, int base, int q);
    model_mapped  = 1'b1;
    model_length  = entries.size();
    model_symbols = symbols_per_frame;
    model_base    = base;
    model_q       = q;
    foreach (entries[i]) begin
      model_map[i] = entries[i];
    end
  endtask

  // One frame of symbol_count symbols of BINS bins on every channel except
  // silent_channel, with an idle wheel turn after every 16 turns.
  task automatic send_frame(int symbol_count, int silent_channel, logic expect_words);
    for (int s = 0; s < symbol_count; s++) begin
      for (int k = 0; k < BINS; k++) begin
        for (int c = 0; c < 8; c++) begin
          logic [29:0] y;
          logic        sos;
          logic        sof;
          y   = 30'($urandom);
          sos = k == 0;
          sof = k == 0 && s == 0;
          @(negedge clk);
          fft_valid = c != silent_channel;
          fft_data  = {sof, sos, y};
          if (fft_valid && expect_words) begin
            expected.push_back(model_word(c, k, s, sos, sof, y));
          end
        end
        if (k % 16 == 15) begin
          idle_cycles(8);
        end
      end
    end
  endtask

  task automatic expect_report(logic [63:0] word);
    if (report_words.size() == 0) begin
      $display("FAIL missing report %h", word);
      errors++;
    end
    else if (report_words[0] !== word) begin
      $display("FAIL report %h, expected %h", report_words[0], word);
      errors++;
      void'(report_words.pop_front());
    end
    else begin
      void'(report_words.pop_front());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] map_a [$];
  logic [31:0] map_b [$];
  logic [31:0] map_bad [$];

  initial begin
    rst_n     = 1'b0;
    fft_valid = 1'b0;
    fft_data  = '0;
    cfg_valid = 1'b0;
    cfg_addr  = '0;
    cfg_data  = '0;
    model_mapped = 1'b0;
    idle_cycles(20);
    rst_n = 1'b1;

    // map of frame 0, 8 subcarriers per minislot from bin 4
    map_a = '{make_entry(0, 0, 0, 2, 1, 0), make_entry(0, 1, 3, 1, 6, 1), make_entry(0, 2, 5, 12, 4, 3),
              make_entry(2, 0, 2, 3, 2, 2),
              make_entry(3, 0, 0, 1, 3, 0), make_entry(3, 1, 1, 1, 3, 1), make_entry(3, 2, 13, 1, 5, 0),
              make_entry(7, 0, 10, 4, 6, 3)};
    cfg_write(ADDR_SC_BASE, 32'd4);
    cfg_write(ADDR_MINISLOT, 32'd0);
    send_map(0, 3, map_a);
    idle_cycles(12);
    use_model(map_a, 3, 4, 8);
    send_frame(4, 5, 1'b1);

    // frame 1 has no map; frame 100 is set and mapped with 16 subcarriers
    // per minislot from bin 0, and a bad map is refused before it
    model_mapped = 1'b0;
    map_bad = '{make_entry(1, 0, 4, 2, 1, 0), make_entry(1, 1, 5, 2, 1, 0)};
    map_b = '{make_entry(1, 0, 0, 1, 2, 1), make_entry(1, 1, 1, 3, 6, 3), make_entry(4, 0, 2, 2, 1, 2),
              make_entry(6, 0, 6, 1, 3, 0)};
    fork
      send_frame(2, 8, 1'b1);
      begin
        repeat (40) @(negedge clk);
        send_map(100, 2, map_bad);
        send_map(100, 2, map_b);
        cfg_write(ADDR_MAP_ENTRY + 16'h0105, 32'h0);
        send_map(100, 2, map_b);
        cfg_write(ADDR_FRAME_SET, 32'd100);
        cfg_write(ADDR_SC_BASE, 32'd0);
        cfg_write(ADDR_MINISLOT, 32'd1);
      end
    join
    use_model(map_b, 2, 0, 16);
    send_frame(3, 8, 1'b1);

    // sof in slot 3: counted, and the partition waits for the next frame
    idle_cycles(3);
    @(negedge clk);
    fft_valid = 1'b1;
    fft_data  = {1'b1, 1'b1, 30'd0};
    idle_cycles(4);
    model_mapped = 1'b0;
    send_frame(1, 8, 1'b0);
    idle_cycles(20);

    // frame 101 runs unmapped after a memory BIST run
    cfg_write(ADDR_BIST_START, 32'd0);
    idle_cycles(2700);
    send_frame(1, 8, 1'b1);
    idle_cycles(40);
    cfg_write(ADDR_STATUS_REQ, 32'd0);
    idle_cycles(40);

    // with credits held, four words leave, eight fill the FIFO, one status
    // report waits and the frame report of frame 102 is dropped
    hold_credits = 1'b1;
    repeat (13) begin
      cfg_write(ADDR_STATUS_REQ, 32'd0);
    end
    idle_cycles(20);
    if (report_words.size() != 10) begin
      $display("FAIL %0d report words before the credit stop", report_words.size());
      errors++;
    end
    send_frame(1, 8, 1'b1);
    hold_credits = 1'b0;
    idle_cycles(40);

    // frame reports, BIST status and the final counts
    expect_report({RPT_FRAME, 12'd0, 16'd0, 31'd0, 1'b1});
    expect_report({RPT_FRAME, 12'd0, 16'd1, 31'd0, 1'b0});
    expect_report({RPT_FRAME, 12'd0, 16'd100, 31'd0, 1'b1});
    expect_report({RPT_STATUS, 8'd1, 8'd3, 8'd0, 8'd0, 11'd0, 1'b1, 3'd0, 13'd0});
    expect_report({RPT_FRAME, 12'd0, 16'd101, 31'd0, 1'b0});
    for (int i = 0; i < 13; i++) begin
      expect_report({RPT_STATUS, 8'd1, 8'd4, 8'd0, 8'd0, 11'd0, 1'b1, 3'd0, 13'd0});
    end
    expect_report({RPT_STATUS, 8'd1, 8'd5, 8'd1, 8'd0, 11'd0, 1'b1, 3'd0, 13'd0});

    if (expected.size() != 0) begin
      $display("FAIL %0d words never came out", expected.size());
      errors++;
    end
    if (mapped_seen == 0 || report_words.size() != 0) begin
      $display("FAIL mapped words %0d, extra reports %0d", mapped_seen, report_words.size());
      foreach (report_words[i]) $display("  extra %h", report_words[i]);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ctrl_part_tb: %0d words, %0d mapped", checked, mapped_seen);
    end
    else begin
      $display("FAIL ctrl_part_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
