// =============================================================================
// ceq_map.sv
// Two minislot maps, written idle and read in use
// =============================================================================

module ceq_map
  import ceq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      map_hdr_we,
  input  logic                      map_commit_we,
  input  logic                      map_entry_we,
  input  logic [8:0]                map_entry_index,
  input  logic [31:0]               map_wdata,

  input  logic                      rd_en,
  input  logic [7:0]                rd_addr,
  output logic [31:0]               rd_data,
  output logic [CHANNELS-1:0][7:0]  channel_start,

  input  logic                      swap_req,
  input  logic [15:0]               swap_frame,
  output logic                      swap_ack,
  output logic                      mapped,
  output logic [5:0]                symbols,
  output logic [8:0]                length,

  output logic                      map_err,

  input  bist_req_t                 bist,
  output logic [1:0]                bist_fail,
  input  logic                      bist_active
);

  logic                      in_use;
  logic                      idle_after;
  logic                      swap_now;
  logic                      read_buffer;
  logic [1:0][31:0]          macro_rdata;

  logic                      idle_committed;
  logic                      header_seen;
  logic                      check_ok;
  logic [15:0]               idle_frame;
  logic [8:0]                idle_length;
  logic [5:0]                idle_symbols;
  logic [8:0]                entry_count;
  logic [2:0]                prev_channel;
  logic [3:0]                prev_grant;
  logic [7:0]                prev_end;
  logic [7:0]                start_table [2][CHANNELS];

  /* verilator lint_off UNUSEDSIGNAL */
  map_entry_t                entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      entry_write;
  logic                      entry_dropped;
  logic [8:0]                entry_end;
  logic [4:0]                grant_next;
  logic                      entry_ok;
  logic [8:0]                header_length;
  logic [5:0]                header_symbols;
  logic                      header_ok;
  logic                      commit_ok;

  // ---------------------------------------------------------------------------
  // Buffer selection
  // ---------------------------------------------------------------------------

  // An entry write to a committed idle map withdraws its commit, so the swap
  // never meets an entry write and map writes always go to the idle buffer
  // as it stands in this cycle.
  assign swap_now   = swap_req && idle_committed && idle_frame == swap_frame && !map_entry_we;
  assign idle_after = swap_now ? in_use : ~in_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= 1'b0;
    end
    else if (swap_now) begin
      in_use <= ~in_use;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_ack <= 1'b0;
      mapped   <= 1'b0;
    end
    else begin
      swap_ack <= swap_req;
      if (bist_active) begin
        mapped <= 1'b0;
      end
      else if (swap_req) begin
        mapped <= swap_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (swap_now) begin
      symbols <= idle_symbols;
      length  <= idle_length;
    end
  end

  // ---------------------------------------------------------------------------
  // Map check
  // ---------------------------------------------------------------------------

  assign entry         = map_wdata;
  assign entry_write   = map_entry_we && !map_entry_index[8];
  assign entry_dropped = map_entry_we && map_entry_index[8];
  assign entry_end     = {1'b0, entry.first} + {5'd0, entry.count};
  assign grant_next    = {1'b0, prev_grant} + 5'd1;

  always_comb begin
    entry_ok = map_entry_index == entry_count;
    if (entry_end[8]) begin
      entry_ok = 1'b0;
    end
    if (entry.modulation == 3'd0 || entry.modulation == 3'd7) begin
      entry_ok = 1'b0;
    end
    if (entry_count == 9'd0) begin
      if (entry.grant != 4'd0) begin
        entry_ok = 1'b0;
      end
    end
    else if (entry.channel == prev_channel) begin
      if ({1'b0, entry.grant} != grant_next || entry.first <= prev_end) begin
        entry_ok = 1'b0;
      end
    end
    else begin
      if (entry.channel < prev_channel || entry.grant != 4'd0) begin
        entry_ok = 1'b0;
      end
    end
  end

  assign header_length  = map_wdata[24:16];
  assign header_symbols = map_wdata[30:25];
  assign header_ok      = header_length != 9'd0 && (!header_length[8] || header_length[7:0] == 8'd0) && header_symbols != 6'd0;

  assign commit_ok = header_seen && !swap_now && check_ok && entry_count == idle_length && map_wdata[15:0] == idle_frame;

  // ---------------------------------------------------------------------------
  // Idle map state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_committed <= 1'b0;
      header_seen    <= 1'b0;
    end
    else if (bist_active) begin
      idle_committed <= 1'b0;
      header_seen    <= 1'b0;
    end
    else if (map_hdr_we) begin
      idle_committed <= 1'b0;
      header_seen    <= 1'b1;
    end
    else if (map_entry_we) begin
      idle_committed <= 1'b0;
    end
    else if (map_commit_we && commit_ok) begin
      idle_committed <= 1'b1;
    end
    else if (swap_now) begin
      idle_committed <= 1'b0;
      header_seen    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (map_hdr_we) begin
      idle_frame   <= map_wdata[15:0];
      idle_length  <= header_length;
      idle_symbols <= header_symbols;
      entry_count  <= 9'd0;
      check_ok     <= header_ok;
    end
    else if (entry_dropped) begin
      check_ok <= 1'b0;
    end
    else if (entry_write) begin
      entry_count  <= entry_count + 9'd1;
      check_ok     <= check_ok & entry_ok;
      prev_channel <= entry.channel;
      prev_grant   <= entry.grant;
      prev_end     <= entry_end[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_err <= 1'b0;
    end
    else begin
      map_err <= !bist_active && (entry_dropped || (map_commit_we && !commit_ok));
    end
  end

  // ---------------------------------------------------------------------------
  // First entry of each channel
  // ---------------------------------------------------------------------------

  // A channel without grants keeps index 0, whose entry then belongs to
  // another channel and reads as no grant.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (idle_after == 1'(b)) begin
          if (map_hdr_we) begin
            start_table[b][c] <= 8'd0;
          end
          else if (entry_write && entry.grant == 4'd0 && entry.channel == 3'(c)) begin
            start_table[b][c] <= map_entry_index[7:0];
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_start[c] = start_table[in_use][c];
    end
  end

  // ---------------------------------------------------------------------------
  // Map macros
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       access;
    logic       write;
    logic [7:0] address;

    // An entry write never meets a swap, so the idle buffer is the one not in
    // use, and the macro enable does not wait for the frame-start decode
    assign write   = entry_write && in_use != 1'(b);
    assign access  = write || (rd_en && in_use == 1'(b));
    assign address = write ? map_entry_index[7:0] : rd_addr;

    ceq_sram_256x32 u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .ce        (access),
      .we        (write),
      .addr      (address),
      .wdata     (map_wdata),
      .rdata     (macro_rdata[b]),
      .bist      (bist),
      .bist_fail (bist_fail[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_buffer <= in_use;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= macro_rdata[read_buffer];
  end

endmodule
