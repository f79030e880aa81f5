// =============================================================================
// ceq_ingest.sv
// FFT input, slot wheel, counters and map walk
// =============================================================================

module ceq_ingest
  import ceq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [31:0]               fft_data,
  input  logic                      fft_valid,

  input  frame_cfg_t                cfg_now,
  input  logic                      frame_set_pending,
  input  logic [15:0]               frame_set_value,
  output logic                      frame_set_taken,

  output logic                      map_rd_en,
  output logic [7:0]                map_rd_addr,
  input  logic [31:0]               map_rd_data,
  input  logic [CHANNELS-1:0][7:0]  map_channel_start,
  output logic                      map_swap_req,
  output logic [15:0]               map_swap_frame,
  input  logic                      map_swap_ack,
  input  logic                      map_mapped,
  input  logic [5:0]                map_symbols,
  input  logic [8:0]                map_length,

  input  logic                      bist_active,

  output ingest_sc_t                sc,
  output logic                      frame_rpt_valid,
  output logic [63:0]               frame_rpt_data,
  output logic                      align_err,
  output logic                      unmapped_frame
);

  // Word after the wheel
  typedef struct packed {
    logic        valid;
    logic [2:0]  channel;
    logic [11:0] bin;
    logic [5:0]  symbol;
    logic        sos;
    logic        sof;
    logic [14:0] y_i;
    logic [14:0] y_q;
  } word_t;

  // Word with its minislot position, waiting for its map entry
  typedef struct packed {
    word_t       word;
    logic        last_symbol;
    logic        lookup;
    logic        in_range;
    logic        below_base;
    logic [8:0]  entry_index;
    logic [8:0]  minislot;
    logic [3:0]  offset;
    logic        last_offset;
    logic        q16;
    logic [2:0]  kp;
    logic [2:0]  ki;
    logic [15:0] noise_init;
  } located_t;

  logic        in_valid;
  logic [31:0] in_data;
  logic        in_sof;
  logic        in_sos;

  logic        aligned;
  logic [2:0]  slot;
  logic [2:0]  slot_now;
  logic [3:0]  quiet;
  logic        turn_seen;
  logic        turn_sos;
  logic        turn_sof;
  logic        align_now;
  logic        misplaced;
  logic        disagree;
  logic        error;
  logic        accept;
  logic        frame_start;

  logic [CHANNELS-1:0][11:0] bin_count;
  logic [CHANNELS-1:0][5:0]  symbol_count;
  logic [CHANNELS-1:0][8:0]  pointer;
  logic [11:0] bin_word;
  logic [5:0]  symbol_word;

  logic [15:0] frame_next;
  logic [15:0] frame_number;
  frame_cfg_t  frame_cfg;

  word_t       word_s1;
  located_t    located;
  located_t    located_s2;
  located_t    located_s3;
  logic [12:0] base_offset;

  /* verilator lint_off UNUSEDSIGNAL */
  map_entry_t  entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  distance;
  logic        in_grant;
  logic        advance;
  ingest_sc_t  sc_next;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // No reset here. The last word sampled in reset is a real observation of
  // the port and counts towards the eight cycles watched before a sof.
  always_ff @(posedge clk) begin
    in_valid <= fft_valid;
    in_data  <= fft_data;
  end

  assign in_sof = in_data[31];
  assign in_sos = in_data[30];

  // ---------------------------------------------------------------------------
  // Wheel alignment
  // ---------------------------------------------------------------------------

  assign slot_now  = aligned ? slot : 3'd0;
  assign align_now = !aligned && !bist_active && in_valid && in_sof && quiet[3];
  assign misplaced = in_valid && in_sof && slot != 3'd0 && !turn_seen;
  assign disagree  = in_valid && slot != 3'd0 && turn_seen && (in_sos != turn_sos || in_sof != turn_sof);
  assign error     = aligned && !bist_active && (misplaced || disagree);
  assign accept    = in_valid && !bist_active && ((aligned && !error) || align_now);

  // Every slot of a frame-start turn carries sof. The turn must open with it
  // in slot 0, and the later slots must agree.
  assign frame_start = accept && in_sof && slot_now == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_active || error) begin
      aligned <= 1'b0;
      quiet   <= 4'd0;
    end
    else if (align_now) begin
      aligned <= 1'b1;
    end
    else if (!aligned) begin
      if (in_valid && in_sof) begin
        quiet <= 4'd0;
      end
      else if (!quiet[3]) begin
        quiet <= quiet + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (align_now) begin
      slot <= 3'd1;
    end
    else if (aligned) begin
      slot <= slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_seen <= 1'b0;
    end
    else if (slot_now == 3'd0) begin
      turn_seen <= in_valid;
      turn_sos  <= in_sos;
      turn_sof  <= in_sof;
    end
    else if (in_valid && !turn_seen) begin
      turn_seen <= 1'b1;
      turn_sos  <= in_sos;
      turn_sof  <= in_sof;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_err <= 1'b0;
    end
    else begin
      align_err <= error;
    end
  end

  // ---------------------------------------------------------------------------
  // Bin and symbol counters
  // ---------------------------------------------------------------------------

  always_comb begin
    bin_word    = bin_count[slot_now];
    symbol_word = symbol_count[slot_now];
    if (in_sos) begin
      bin_word = 12'd0;
      if (symbol_word != 6'd63) begin
        symbol_word = symbol_word + 6'd1;
      end
    end
    if (in_sof) begin
      symbol_word = 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_count    <= '0;
      symbol_count <= '0;
    end
    else if (accept) begin
      bin_count[slot_now]    <= bin_word + 12'd1;
      symbol_count[slot_now] <= symbol_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame start
  // ---------------------------------------------------------------------------

  assign map_swap_req    = frame_start;
  assign map_swap_frame  = frame_set_pending ? frame_set_value : frame_next;
  assign frame_set_taken = frame_start && frame_set_pending;

  // The number before the first frame is 16'hFFFF, so the first is 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_next <= 16'd0;
    end
    else if (frame_start) begin
      frame_next <= map_swap_frame + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_number <= map_swap_frame;
      frame_cfg    <= cfg_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_rpt_valid <= 1'b0;
      unmapped_frame  <= 1'b0;
    end
    else begin
      frame_rpt_valid <= map_swap_ack;
      unmapped_frame  <= map_swap_ack && !map_mapped;
    end
  end

  always_ff @(posedge clk) begin
    if (map_swap_ack) begin
      frame_rpt_data <= {RPT_FRAME, 12'd0, frame_number, 31'd0, map_mapped};
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: minislot position and map read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    word_s1.channel <= slot_now;
    word_s1.bin     <= bin_word;
    word_s1.symbol  <= symbol_word;
    word_s1.sos     <= in_sos;
    word_s1.sof     <= in_sof;
    word_s1.y_i     <= in_data[29:15];
    word_s1.y_q     <= in_data[14:0];
    if (!rst_n || bist_active) begin
      word_s1.valid <= 1'b0;
    end
    else begin
      word_s1.valid <= accept;
    end
  end

  // The map outputs switch at the end of the sof cycle, so the sof word
  // reads the new map here while the word ahead of it read the old one.
  assign base_offset = {1'b0, word_s1.bin} - {1'b0, frame_cfg.sc_base};

  always_comb begin
    located.word        = word_s1;
    located.last_symbol = {1'b0, word_s1.symbol} + 7'd1 == {1'b0, map_symbols};
    located.lookup      = word_s1.valid && map_mapped && word_s1.symbol < map_symbols;
    located.below_base  = base_offset[12];
    if (word_s1.sos) begin
      located.entry_index = {1'b0, map_channel_start[word_s1.channel]};
    end
    else begin
      located.entry_index = pointer[word_s1.channel];
    end
    located.in_range = located.entry_index < map_length;
    if (frame_cfg.q16) begin
      located.minislot    = {1'b0, base_offset[11:4]};
      located.offset      = base_offset[3:0];
      located.last_offset = &base_offset[3:0];
    end
    else begin
      located.minislot    = base_offset[11:3];
      located.offset      = {1'b0, base_offset[2:0]};
      located.last_offset = &base_offset[2:0];
    end
    located.q16        = frame_cfg.q16;
    located.kp         = frame_cfg.kp;
    located.ki         = frame_cfg.ki;
    located.noise_init = frame_cfg.noise_init;
  end

  assign map_rd_en   = located.lookup;
  assign map_rd_addr = located.entry_index[7:0];

  // ---------------------------------------------------------------------------
  // Stages 2 and 3: map read latency
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    located_s2 <= located;
    located_s3 <= located_s2;
    if (!rst_n || bist_active) begin
      located_s2.word.valid <= 1'b0;
      located_s2.lookup     <= 1'b0;
      located_s3.word.valid <= 1'b0;
      located_s3.lookup     <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: grant match and walk
  // ---------------------------------------------------------------------------

  assign entry    = map_rd_data;
  assign distance = {1'b0, located_s3.minislot} - {2'b0, entry.first};

  always_comb begin
    in_grant = located_s3.lookup && located_s3.in_range && !located_s3.below_base;
    if (entry.channel != located_s3.word.channel) begin
      in_grant = 1'b0;
    end
    if (distance[9:4] != 6'd0 || distance[3:0] > entry.count) begin
      in_grant = 1'b0;
    end
  end

  // The walk moves to the channel's next entry after the last subcarrier of
  // the grant, so every word reads exactly the entry it may fall in.
  assign advance = in_grant && distance[3:0] == entry.count && located_s3.last_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end
    else if (located_s3.lookup && advance) begin
      pointer[located_s3.word.channel] <= located_s3.entry_index + 9'd1;
    end
    else if (located_s3.lookup) begin
      pointer[located_s3.word.channel] <= located_s3.entry_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_comb begin
    sc_next.valid       = located_s3.word.valid;
    sc_next.channel     = located_s3.word.channel;
    sc_next.bin         = located_s3.word.bin;
    sc_next.symbol      = located_s3.word.symbol;
    sc_next.last_symbol = located_s3.last_symbol;
    sc_next.sos         = located_s3.word.sos;
    sc_next.sof         = located_s3.word.sof;
    sc_next.y_i         = located_s3.word.y_i;
    sc_next.y_q         = located_s3.word.y_q;
    sc_next.mapped      = in_grant;
    sc_next.grant       = entry.grant;
    sc_next.first_ms    = entry.first;
    sc_next.last_j      = entry.count;
    sc_next.minislot    = located_s3.minislot[7:0];
    sc_next.j           = distance[3:0];
    sc_next.offset      = located_s3.offset;
    sc_next.modulation  = entry.modulation;
    sc_next.pattern     = entry.pattern;
    sc_next.q16         = located_s3.q16;
    sc_next.kp          = located_s3.kp;
    sc_next.ki          = located_s3.ki;
    sc_next.noise_init  = located_s3.noise_init;
  end

  always_ff @(posedge clk) begin
    sc <= sc_next;
    if (!rst_n) begin
      sc.valid  <= 1'b0;
      sc.mapped <= 1'b0;
    end
  end

endmodule
