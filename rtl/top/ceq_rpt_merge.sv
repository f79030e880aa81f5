// =============================================================================
// ceq_rpt_merge.sv
// Report buffers and round-robin packet merge
// =============================================================================

module ceq_rpt_merge
  import ceq_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,
  input  logic             scan_en,

  input  logic [PARTS-1:0] rpt_valid,
  input  logic [63:0]      rpt_data [PARTS],
  output logic [PARTS-1:0] rpt_credit,
  input  logic [7:0]       pkt_err,

  output logic             fifo_valid,
  output logic             fifo_last,
  output logic [63:0]      fifo_data,
  input  logic             fifo_ready,
  input  logic             fifo_running
);

  localparam int SLOT_W  = $clog2(RPT_CREDITS);
  localparam int COUNT_W = $clog2(RPT_CREDITS + 1);
  localparam int PART_W  = $clog2(PARTS);

  // ===========================================================================
  // Credit buffers
  // ===========================================================================

  logic [63:0]        buffer [PARTS][RPT_CREDITS];
  logic [SLOT_W-1:0]  head   [PARTS];
  logic [SLOT_W-1:0]  tail   [PARTS];
  logic [COUNT_W-1:0] count  [PARTS];
  logic [63:0]        head_word [PARTS];
  logic [PARTS-1:0]   pop;

  for (genvar p = 0; p < PARTS; p++) begin : g_buffer
    for (genvar slot = 0; slot < RPT_CREDITS; slot++) begin : g_slot
      logic        slot_clk;
      logic [63:0] slot_q;

      ceq_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (rpt_valid[p] && tail[p] == SLOT_W'(slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= rpt_data[p];
      end

      assign buffer[p][slot] = slot_q;
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        head[p]  <= '0;
        tail[p]  <= '0;
        count[p] <= '0;
      end
      else begin
        if (rpt_valid[p]) begin
          tail[p] <= tail[p] + 1'b1;
        end
        if (pop[p]) begin
          head[p] <= head[p] + 1'b1;
        end
        count[p] <= count[p] + COUNT_W'(rpt_valid[p]) - COUNT_W'(pop[p]);
      end
    end

    assign head_word[p] = buffer[p][head[p]];
  end

  // One credit for each word that leaves its buffer
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rpt_credit <= '0;
    end
    else begin
      rpt_credit <= pop;
    end
  end

  // ===========================================================================
  // Round-robin choice
  // ===========================================================================

  logic [PARTS-1:0]  waiting;
  logic [PART_W-1:0] last_served;
  logic [PART_W-1:0] choice;
  logic              found;

  for (genvar p = 0; p < PARTS; p++) begin : g_waiting
    assign waiting[p] = count[p] != '0;
  end

  always_comb begin
    choice = last_served;
    found  = 1'b0;
    for (int step = 1; step <= PARTS; step++) begin
      if (!found && waiting[PART_W'(32'(last_served) + 32'(step))]) begin
        choice = PART_W'(32'(last_served) + 32'(step));
        found  = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Packet sequencer
  // ===========================================================================

  logic               in_packet;
  logic [PART_W-1:0]  serving;
  logic [COUNT_W-1:0] words_left;
  logic               advance;
  logic               start;
  logic               send_word;

  // The beat register moves when empty or written to the FIFO
  assign advance   = fifo_running && (!fifo_valid || fifo_ready);
  assign start     = advance && !in_packet && found;
  assign send_word = advance && in_packet;

  always_comb begin
    pop = '0;
    if (send_word) begin
      pop[serving] = 1'b1;
    end
  end

  // A packet cut by an emptied FIFO is abandoned. Its unsent words stay in
  // the buffer and leave in a later packet.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !fifo_running) begin
      in_packet <= 1'b0;
    end
    else if (start) begin
      in_packet <= 1'b1;
    end
    else if (send_word && words_left == COUNT_W'(1)) begin
      in_packet <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      last_served <= PART_W'(PARTS - 1);
    end
    else if (start) begin
      last_served <= choice;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      serving    <= choice;
      words_left <= count[choice];
    end
    else if (send_word) begin
      words_left <= words_left - 1'b1;
    end
  end

  // ===========================================================================
  // Beat register
  // ===========================================================================

  logic [63:0] header;

  assign header = {8'hA1, 5'h0, choice, 8'(count[choice]), 32'h0, pkt_err};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || !fifo_running) begin
      fifo_valid <= 1'b0;
    end
    else if (advance) begin
      fifo_valid <= start || send_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      fifo_data <= header;
      fifo_last <= 1'b0;
    end
    else if (send_word) begin
      fifo_data <= head_word[serving];
      fifo_last <= words_left == COUNT_W'(1);
    end
  end

endmodule
