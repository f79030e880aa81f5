// =============================================================================
// top_fifo_agent.sv
// Traffic, scoreboard and checks around one CDC FIFO
// =============================================================================

`timescale 1ps/1ps

// Entries carry {sequence[31:0], packet[23:0], position[7:0]}. Every word
// read must be the oldest word written since the reader last restarted.
module top_fifo_agent #(
  parameter string NAME = "fifo"
) (
  input  logic wr_clk,
  input  logic wr_reset_n,
  input  logic wr_peer_reset_n,
  input  logic rd_clk,
  input  logic rd_reset_n,
  input  logic rd_peer_reset_n,
  input  bit   traffic,
  input  int   ready_percent
);

  logic        wr_valid;
  logic        wr_last;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        wr_running;
  logic        rd_valid;
  logic        rd_marker;
  logic        rd_last;
  logic [63:0] rd_data;
  logic        rd_ready;

  ceq_cdc_fifo #(
    .WIDTH (64)
  ) u_fifo (
    .scan_en         (1'b0),
    .wr_clk          (wr_clk),
    .wr_reset_n      (wr_reset_n),
    .wr_peer_reset_n (wr_peer_reset_n),
    .wr_valid        (wr_valid),
    .wr_marker       (1'b0),
    .wr_last         (wr_last),
    .wr_data         (wr_data),
    .wr_ready        (wr_ready),
    .wr_running      (wr_running),
    .rd_clk          (rd_clk),
    .rd_reset_n      (rd_reset_n),
    .rd_peer_reset_n (rd_peer_reset_n),
    .rd_valid        (rd_valid),
    .rd_marker       (rd_marker),
    .rd_last         (rd_last),
    .rd_data         (rd_data),
    .rd_ready        (rd_ready),
    .rd_running      ()
  );

  int          errors        = 0;
  int          written       = 0;
  int          read_words    = 0;
  int          markers       = 0;
  int          cut_packets   = 0;
  int          odd_seen_stop = 0;
  int          odd_seen_run  = 0;
  int          burst_left    = -1;
  logic [64:0] expected [$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps %s: %s", $time, NAME, text);
    end
  endfunction

  // ===========================================================================
  // Writer
  // ===========================================================================

  int unsigned sequence_number = 0;
  int unsigned packet_number   = 0;
  int          position        = 0;
  int          packet_length   = 1;

  initial begin
    wr_valid = 1'b0;
    wr_last  = 1'b0;
    wr_data  = '0;
  end

  function automatic void new_packet();
    packet_number++;
    position      = 0;
    packet_length = $urandom_range(6, 1);
  endfunction

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      expected.push_back({wr_last, wr_data});
      written++;
      sequence_number++;
      if (burst_left > 0) begin
        burst_left--;
      end
      if (wr_last) begin
        new_packet();
      end
      else begin
        position++;
      end
    end
    if (!wr_reset_n || !wr_running) begin
      if (position != 0) begin
        new_packet();
      end
    end
    wr_data  <= {sequence_number, packet_number[23:0], 8'(position)};
    wr_last  <= position == packet_length - 1;
    wr_valid <= wr_reset_n && traffic && burst_left != 0 && $urandom_range(99, 0) < 70;
  end

  // ===========================================================================
  // Reader and scoreboard
  // ===========================================================================

  bit packet_open = 1'b0;
  bit was_running = 1'b0;

  initial begin
    rd_ready = 1'b0;
  end

  always @(posedge rd_clk) begin
    // Words left behind by a reset are never read
    if (u_fifo.rd_run && !was_running) begin
      expected.delete();
    end
    was_running = u_fifo.rd_run;

    if (!rd_reset_n) begin
      packet_open = 1'b0;
    end
    else if (rd_valid && rd_ready) begin
      if (rd_marker) begin
        markers++;
        if (!packet_open) begin
          fail("marker with no packet open");
        end
        packet_open = 1'b0;
      end
      else begin
        read_words++;
        if (expected.size() == 0) begin
          fail($sformatf("read %h with nothing written", rd_data));
        end
        else if (expected[0] !== {rd_last, rd_data}) begin
          fail($sformatf("read %b %h, expected %b %h", rd_last, rd_data,
                         expected[0][64], expected[0][63:0]));
          void'(expected.pop_front());
        end
        else begin
          void'(expected.pop_front());
        end
        if (packet_open && rd_data[7:0] == 8'd0) begin
          cut_packets++;
          fail("new packet while the last one is open and no marker came");
        end
        packet_open = !rd_last;
      end
    end
    rd_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // ===========================================================================
  // Pointer values seen through the synchronizers
  // ===========================================================================

  // A value the other side never held is a partly synchronized jump. It must
  // only ever be seen by a side that is stopped. The history keeps every
  // value held within the last HISTORY_PS, which covers the synchronizer lag.
  localparam realtime HISTORY_PS = 9000;

  typedef struct {
    logic [4:0] value;
    realtime    held_until;
  } held_t;

  held_t wr_history [$];
  held_t rd_history [$];

  function automatic void remember(ref held_t history [$], input logic [4:0] value);
    held_t item;
    if (history.size() > 0 && history[$].value == value) begin
      history[$].held_until = $realtime;
      return;
    end
    item.value = value;
    item.held_until = $realtime;
    history.push_back(item);
    while (history.size() > 1 && history[0].held_until < $realtime - HISTORY_PS) begin
      void'(history.pop_front());
    end
  endfunction

  always @(u_fifo.wr_gray or posedge wr_clk) begin
    remember(wr_history, u_fifo.wr_gray);
  end

  always @(u_fifo.rd_gray or posedge rd_clk) begin
    remember(rd_history, u_fifo.rd_gray);
  end

  function automatic bit held(logic [4:0] value, ref held_t history [$]);
    foreach (history[i]) begin
      if (history[i].value == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge rd_clk) begin
    if (!$isunknown(u_fifo.wr_gray_seen) && !held(u_fifo.wr_gray_seen, wr_history)) begin
      if (u_fifo.rd_run && !u_fifo.rd_stop) begin
        odd_seen_run++;
        fail($sformatf("running reader sees write pointer %b", u_fifo.wr_gray_seen));
      end
      else begin
        odd_seen_stop++;
      end
    end
  end

  always @(posedge wr_clk) begin
    if (!$isunknown(u_fifo.rd_gray_seen) && !held(u_fifo.rd_gray_seen, rd_history)) begin
      if (u_fifo.wr_run && !u_fifo.wr_stop) begin
        odd_seen_run++;
        fail($sformatf("running writer sees read pointer %b", u_fifo.rd_gray_seen));
      end
      else begin
        odd_seen_stop++;
      end
    end
  end

  function automatic bit running();
    return u_fifo.wr_run && u_fifo.rd_run;
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

endmodule
