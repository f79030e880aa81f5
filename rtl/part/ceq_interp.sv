// =============================================================================
// ceq_interp.sv
// Delay line and estimate at data subcarriers
// =============================================================================

module ceq_interp
  import ceq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                bist_active,

  // Subcarrier from the pilot unit
  input  logic                in_valid,
  input  logic [2:0]          in_channel,
  input  logic                in_mapped,
  input  logic                in_pilot,
  input  logic                in_start,
  input  logic [14:0]         in_y_i,
  input  logic [14:0]         in_y_q,
  input  logic [COEF_W-1:0]   in_h_i,
  input  logic [COEF_W-1:0]   in_h_q,
  input  grant_desc_t         in_desc,

  // Minislot state
  output logic                state_read,
  output logic [2:0]          state_channel,
  output logic [7:0]          state_addr,
  input  logic [COEF_W-1:0]   state_h_i,
  input  logic [COEF_W-1:0]   state_h_q,
  input  logic [15:0]         state_noise,

  // Data subcarrier with its estimate
  output logic                flush,
  output logic                out_valid,
  output logic [2:0]          out_channel,
  output logic [14:0]         out_y_i,
  output logic [14:0]         out_y_q,
  output logic [COEF_W-1:0]   out_h_i,
  output logic [COEF_W-1:0]   out_h_q,
  output logic [6:0]          out_noise_log,
  output logic [3:0]          out_grant,
  output logic [7:0]          out_first_ms,
  output logic [3:0]          out_j,
  output logic [2:0]          out_modulation,
  output logic [2:0]          out_kp,
  output logic [2:0]          out_ki,
  output logic                out_load,
  output logic                out_load_zero,
  output logic                out_save,
  output logic                out_burst_first,
  output logic                out_burst_last,

  // Memory BIST
  input  bist_req_t           bist,
  output logic                bist_fail
);

  localparam int W = COEF_W;

  typedef struct packed {
    logic [W-1:0] i;
    logic [W-1:0] q;
  } estimate_t;

  typedef struct packed {
    logic [3:0] grant;
    logic [7:0] first_ms;
    logic [2:0] modulation;
    logic [2:0] kp;
    logic [2:0] ki;
    logic       pilot_symbol;
    logic       first_symbol;
    logic       last_symbol;
  } control_t;

  // Output-side state of one channel, circulating with the wheel. The 16
  // words of a channel in the line span at most two symbols, and every
  // grant lies inside its symbol, so they hold at most two grant starts and
  // four pilots.
  typedef struct packed {
    grant_desc_t  grant;
    grant_desc_t  next_0;
    grant_desc_t  next_1;
    logic [1:0]   next_count;
    logic [3:0]   offset;
    logic [3:0]   j;
    estimate_t    previous;
    estimate_t    pilot_0;
    estimate_t    pilot_1;
    estimate_t    pilot_2;
    estimate_t    pilot_3;
    logic [3:0]   pilot_start;
    logic [2:0]   pilot_count;
  } lane_t;

  // ===========================================================================
  // Wheel turn and restart
  // ===========================================================================

  logic [3:0] turn;
  logic [2:0] last_channel;
  logic       restart;
  logic [4:0] wait_turns;
  logic       suppress;

  // A jump of the wheel or a BIST run leaves the line and the lanes stale, so
  // the read side is muted until every entry has been written again.
  assign restart  = !rst_n || bist_active || (in_channel != last_channel + 3'd1);
  assign suppress = wait_turns != 5'd0;
  assign flush    = suppress;

  always_ff @(posedge clk) begin
    last_channel <= in_channel;
    if (!rst_n) begin
      turn <= '0;
    end
    else if (in_channel == 3'd7) begin
      turn <= turn + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      wait_turns <= (rst_n && !bist_active && in_channel == 3'd0) ? 5'd16 : 5'd17;
    end
    else if (suppress && in_channel == 3'd7) begin
      wait_turns <= wait_turns - 5'd1;
    end
  end

  // ===========================================================================
  // Delay line
  // ===========================================================================

  // Each word holds two subcarriers of one channel, {mapped, start, i, q}, in
  // consecutive turns. The entry is read in stage 1 and written in stage 2 of
  // the same turn, so the read returns the subcarrier of 16 turns before.

  logic [5:0]  line_addr_2;
  logic        line_half_2;
  logic        line_half_3;
  logic [31:0] line_entry_2;
  logic [63:0] line_rdata;
  logic [63:0] line_word_3;

  // The mute follows the read to stage 3
  logic suppress_2;
  logic suppress_3;
  logic restart_2;
  logic restart_3;

  always_ff @(posedge clk) begin
    suppress_2 <= suppress | restart;
    suppress_3 <= suppress_2;
    restart_2  <= restart;
    restart_3  <= restart_2;
  end

  always_ff @(posedge clk) begin
    line_addr_2      <= {in_channel, turn[3:1]};
    line_half_2      <= turn[0];
    line_half_3      <= line_half_2;
    line_entry_2     <= {in_mapped, in_mapped & in_start, in_y_i, in_y_q};
  end

  ceq_rf_64x64 u_line (
    .clk       (clk),
    .scan_en   (scan_en),
    .wen       (1'b1),
    .waddr     (line_addr_2),
    .wdata     ({line_entry_2, line_entry_2}),
    .wmask     (line_half_2 ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .ren       (1'b1),
    .raddr     ({in_channel, turn[3:1]}),
    .rdata     (line_rdata),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  always_ff @(posedge clk) begin
    line_word_3 <= line_rdata;
  end

  // ===========================================================================
  // Input side, carried to the push in stage 4
  // ===========================================================================

  logic        push_pilot_2;
  logic        push_start_2;
  estimate_t   push_h_2;
  grant_desc_t push_desc_2;
  logic        push_pilot_3;
  logic        push_start_3;
  estimate_t   push_h_3;
  grant_desc_t push_desc_3;
  logic        push_pilot_4;
  logic        push_start_4;
  estimate_t   push_h_4;
  grant_desc_t push_desc_4;

  always_ff @(posedge clk) begin
    push_pilot_2 <= in_valid & in_pilot;
    push_start_2 <= in_valid & in_mapped & in_start;
    push_h_2     <= {in_h_i, in_h_q};
    push_desc_2  <= in_desc;
    push_pilot_3 <= push_pilot_2;
    push_start_3 <= push_start_2;
    push_h_3     <= push_h_2;
    push_desc_3  <= push_desc_2;
    push_pilot_4 <= push_pilot_3;
    push_start_4 <= push_start_3;
    push_h_4     <= push_h_3;
    push_desc_4  <= push_desc_3;
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  lane_t lane [8];

  // ---------------------------------------------------------------------------
  // Stage 3: delayed subcarrier against its lane
  // ---------------------------------------------------------------------------

  logic [31:0] entry_3;
  logic        mapped_3;
  logic        start_3;
  lane_t       moved;
  lane_t       head;
  logic [3:0]  last_offset_old;
  logic [3:0]  last_offset;
  logic [3:0]  half_size;
  logic        pilot_3;
  logic        data_3;
  logic        after_half;

  assign entry_3  = line_half_3 ? line_word_3[63:32] : line_word_3[31:0];
  assign mapped_3 = entry_3[31] & ~suppress_3;
  assign start_3  = entry_3[30];

  assign last_offset_old = lane[3].grant.q16 ? 4'd15 : 4'd7;

  // Grant and position
  always_comb begin
    moved = lane[3];
    if (mapped_3 && start_3) begin
      moved.grant      = lane[3].next_0;
      moved.next_0     = lane[3].next_1;
      moved.next_count = lane[3].next_count - 2'd1;
      moved.offset     = '0;
      moved.j          = '0;
    end
    else if (mapped_3) begin
      if (lane[3].offset == last_offset_old) begin
        moved.offset = '0;
        moved.j      = lane[3].j + 4'd1;
      end
      else begin
        moved.offset = lane[3].offset + 4'd1;
      end
    end
  end

  assign last_offset = moved.grant.q16 ? 4'd15 : 4'd7;
  assign half_size   = moved.grant.q16 ? 4'd8 : 4'd4;
  assign after_half  = moved.grant.pattern[0] & (moved.offset > half_size);
  assign pilot_3     = mapped_3 & moved.grant.pilot_symbol &
                       ((moved.offset == 4'd0) | (moved.grant.pattern[0] & (moved.offset == half_size)));
  assign data_3      = mapped_3 & ~pilot_3;

  // A leaving pilot becomes the previous estimate
  always_comb begin
    head = moved;
    if (pilot_3) begin
      head.previous    = moved.pilot_0;
      head.pilot_0     = moved.pilot_1;
      head.pilot_1     = moved.pilot_2;
      head.pilot_2     = moved.pilot_3;
      head.pilot_start = moved.pilot_start >> 1;
      head.pilot_count = moved.pilot_count - 3'd1;
    end
  end

  // Stage 4 registers
  logic         data_4;
  logic [2:0]   channel_4;
  logic [14:0]  y_i_4;
  logic [14:0]  y_q_4;
  estimate_t    previous_4;
  estimate_t    next_4;
  logic         hold_4;
  logic [3:0]   distance_4;
  logic [2:0]   distance_log_4;
  logic [7:0]   minislot_4;
  control_t     grant_4;
  logic [3:0]   j_4;
  logic         load_4;
  logic         save_4;
  logic [2:0]   channel_3;
  logic [2:0]   channel_2;

  always_ff @(posedge clk) begin
    channel_2 <= in_channel;
    channel_3 <= channel_2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_4 <= 1'b0;
    end
    else begin
      data_4 <= data_3;
    end
  end

  always_ff @(posedge clk) begin
    channel_4  <= channel_3;
    y_i_4      <= entry_3[29:15];
    y_q_4      <= entry_3[14:0];
    previous_4 <= head.previous;
    next_4     <= head.pilot_0;
    minislot_4 <= head.grant.first_ms + 8'(head.j);
    grant_4.grant        <= head.grant.grant;
    grant_4.first_ms     <= head.grant.first_ms;
    grant_4.modulation   <= head.grant.modulation;
    grant_4.kp           <= head.grant.kp;
    grant_4.ki           <= head.grant.ki;
    grant_4.pilot_symbol <= head.grant.pilot_symbol;
    grant_4.first_symbol <= head.grant.first_symbol;
    grant_4.last_symbol  <= head.grant.last_symbol;
    j_4        <= head.j;

    // The previous estimate holds unless the oldest queued pilot is the next
    // one of the same grant. A pilot that opens a grant belongs to a later
    // grant or symbol, and an empty queue means that empty turns of the
    // channel delayed the next pilot past the 16 turns of the line.
    hold_4     <= (head.pilot_count == 3'd0) | head.pilot_start[0];
    distance_4 <= after_half ? head.offset - half_size : head.offset;
    if (head.grant.pattern[0]) begin
      distance_log_4 <= head.grant.q16 ? 3'd3 : 3'd2;
    end
    else begin
      distance_log_4 <= head.grant.q16 ? 3'd4 : 3'd3;
    end
    load_4 <= (head.j == 4'd0) & (head.offset == {3'd0, head.grant.pilot_symbol});
    save_4 <= (head.j == head.grant.last_j) & (head.offset == last_offset);
  end

  // ---------------------------------------------------------------------------
  // Stage 4: push of the input side, lane rotation
  // ---------------------------------------------------------------------------

  lane_t tail;

  always_comb begin
    tail = lane[4];
    if (push_start_4) begin
      if (lane[4].next_count == 2'd0) begin
        tail.next_0 = push_desc_4;
      end
      else begin
        tail.next_1 = push_desc_4;
      end
      tail.next_count = lane[4].next_count + 2'd1;
    end
    if (push_pilot_4) begin
      case (lane[4].pilot_count)
        3'd0: begin
          tail.pilot_0        = push_h_4;
          tail.pilot_start[0] = push_start_4;
        end
        3'd1: begin
          tail.pilot_1        = push_h_4;
          tail.pilot_start[1] = push_start_4;
        end
        3'd2: begin
          tail.pilot_2        = push_h_4;
          tail.pilot_start[2] = push_start_4;
        end
        default: begin
          tail.pilot_3        = push_h_4;
          tail.pilot_start[3] = push_start_4;
        end
      endcase
      tail.pilot_count = lane[4].pilot_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    lane[0] <= lane[7];
    lane[1] <= lane[0];
    lane[2] <= lane[1];
    lane[3] <= lane[2];
    lane[4] <= head;
    lane[5] <= tail;
    lane[6] <= lane[5];
    lane[7] <= lane[6];

    // Clear in step with the mute at stage 3, so that the last words read
    // before a restart still find their pilots. The first word of the new
    // alignment is pushed one cycle after the last clear.
    if (restart_3) begin
      for (int k = 0; k < 8; k++) begin
        lane[k].next_count  <= '0;
        lane[k].pilot_count <= '0;
      end
    end
  end

  // ===========================================================================
  // Estimate
  // ===========================================================================

  assign state_read    = data_4;
  assign state_channel = channel_4;
  assign state_addr    = minislot_4;

  // Stage 5: difference of the neighbouring pilots
  logic               data_5;
  logic [2:0]         channel_5;
  logic [14:0]        y_i_5;
  logic [14:0]        y_q_5;
  estimate_t          previous_5;
  logic signed [W:0]  delta_i_5;
  logic signed [W:0]  delta_q_5;
  logic [3:0]         distance_5;
  logic [2:0]         distance_log_5;
  control_t           grant_5;
  logic [3:0]         j_5;
  logic               load_5;
  logic               save_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_5 <= 1'b0;
    end
    else begin
      data_5 <= data_4;
    end
  end

  always_ff @(posedge clk) begin
    channel_5      <= channel_4;
    y_i_5          <= y_i_4;
    y_q_5          <= y_q_4;
    previous_5     <= previous_4;
    delta_i_5      <= hold_4 ? '0 : (W+1)'(signed'(next_4.i)) - (W+1)'(signed'(previous_4.i));
    delta_q_5      <= hold_4 ? '0 : (W+1)'(signed'(next_4.q)) - (W+1)'(signed'(previous_4.q));
    distance_5     <= distance_4;
    distance_log_5 <= distance_log_4;
    grant_5        <= grant_4;
    j_5            <= j_4;
    load_5         <= load_4;
    save_5         <= save_4;
  end

  // Stage 6: slope times position
  logic               data_6;
  logic [2:0]         channel_6;
  logic [14:0]        y_i_6;
  logic [14:0]        y_q_6;
  estimate_t          previous_6;
  logic signed [W+4:0] step_i_6;
  logic signed [W+4:0] step_q_6;
  logic [2:0]         distance_log_6;
  control_t           grant_6;
  logic [3:0]         j_6;
  logic               load_6;
  logic               save_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_6 <= 1'b0;
    end
    else begin
      data_6 <= data_5;
    end
  end

  always_ff @(posedge clk) begin
    channel_6      <= channel_5;
    y_i_6          <= y_i_5;
    y_q_6          <= y_q_5;
    previous_6     <= previous_5;
    step_i_6       <= (W+5)'(delta_i_5) * (W+5)'(signed'({1'b0, distance_5}));
    step_q_6       <= (W+5)'(delta_q_5) * (W+5)'(signed'({1'b0, distance_5}));
    distance_log_6 <= distance_log_5;
    grant_6        <= grant_5;
    j_6            <= j_5;
    load_6         <= load_5;
    save_6         <= save_5;
  end

  // Stage 7: interpolated or stored estimate, noise level
  logic [W-1:0] interpolated_i;
  logic [W-1:0] interpolated_q;
  logic [6:0]   noise_log;

  assign interpolated_i = previous_6.i + W'(step_i_6 >>> distance_log_6);
  assign interpolated_q = previous_6.q + W'(step_q_6 >>> distance_log_6);

  ceq_level_log #(.IN_W(16)) u_noise_log (.value(state_noise), .level(noise_log));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= data_6;
    end
  end

  always_ff @(posedge clk) begin
    out_channel     <= channel_6;
    out_y_i         <= y_i_6;
    out_y_q         <= y_q_6;
    out_h_i         <= grant_6.pilot_symbol ? interpolated_i : state_h_i;
    out_h_q         <= grant_6.pilot_symbol ? interpolated_q : state_h_q;
    out_noise_log   <= noise_log;
    out_grant       <= grant_6.grant;
    out_first_ms    <= grant_6.first_ms;
    out_j           <= j_6;
    out_modulation  <= grant_6.modulation;
    out_kp          <= grant_6.kp;
    out_ki          <= grant_6.ki;
    out_load        <= load_6;
    out_load_zero   <= grant_6.pilot_symbol;
    out_save        <= save_6;
    out_burst_first <= load_6 & grant_6.first_symbol;
    out_burst_last  <= save_6 & grant_6.last_symbol;
  end

endmodule
