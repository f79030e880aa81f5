// =============================================================================
// ceq_burst_fit.sv
// Burst sums, phase and slope fit, burst reports
// =============================================================================

module ceq_burst_fit (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                flush,

  // Data subcarrier from the phase loop
  input  logic                in_valid,
  input  logic [2:0]          in_channel,
  input  logic [3:0]          in_grant,
  input  logic [3:0]          in_j,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [7:0]          in_error,
  input  logic [9:0]          in_power,

  // Burst reports
  output logic                burst_valid,
  output logic [63:0]         burst_data,
  input  logic                burst_ready,
  output logic                burst_drop,
  output logic [7:0]          flush_drops,

  // Memory BIST
  input  ceq_pkg::bist_req_t  bist,
  output logic [1:0]          bist_fail
);

  // ===========================================================================
  // Context macros
  // ===========================================================================

  logic        read_enable;
  logic [6:0]  read_addr;
  logic        write_enable;
  logic [6:0]  write_addr;
  logic [63:0] write_low;
  logic [63:0] write_high;
  // The two pad bits of macro A are written as zero and never read back
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_low;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] read_high;

  ceq_rf_128x64 u_context_a (
    .clk       (clk),
    .scan_en   (scan_en),
    .wen       (write_enable),
    .waddr     (write_addr),
    .wdata     (write_low),
    .wmask     ({64{1'b1}}),
    .ren       (read_enable),
    .raddr     (read_addr),
    .rdata     (read_low),
    .bist      (bist),
    .bist_fail (bist_fail[0])
  );

  ceq_rf_128x64 u_context_b (
    .clk       (clk),
    .scan_en   (scan_en),
    .wen       (write_enable),
    .waddr     (write_addr),
    .wdata     (write_high),
    .wmask     ({64{1'b1}}),
    .ren       (read_enable),
    .raddr     (read_addr),
    .rdata     (read_high),
    .bist      (bist),
    .bist_fail (bist_fail[1])
  );

  // ===========================================================================
  // Read-modify-write of the sums
  // ===========================================================================

  // Read in the input cycle, register the macro output in the next, add in the
  // third and write in the fourth. The channel's next subcarrier reads the same
  // context four cycles after that write. When the fit engine takes the read
  // port from a subcarrier, that subcarrier's sums come from the write that
  // the engine captured five cycles before (bypass).

  logic [6:0]   index_in;
  logic         fetch;
  logic [6:0]   fit_index;

  // Context of the engine. Between fits the same registers hold the captured
  // write for the bypass and then the next context.
  logic [13:0]  fit_n;
  logic [17:0]  fit_s1;
  logic [21:0]  fit_s2;
  logic [21:0]  fit_se;
  logic [25:0]  fit_sje;
  logic [23:0]  fit_serr;

  assign index_in     = {in_channel, in_grant};
  assign read_enable  = in_valid | fetch;
  assign read_addr    = fetch ? fit_index : index_in;

  // Stage 1
  logic         valid_1;
  logic [6:0]   index_1;
  logic         first_1;
  logic         last_1;
  logic [3:0]   j_1;
  logic [7:0]   error_1;
  logic [9:0]   power_1;
  logic [11:0]  j_error_1;
  logic [7:0]   j_square_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end
    else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    index_1    <= index_in;
    first_1    <= in_first;
    last_1     <= in_last;
    j_1        <= in_j;
    error_1    <= in_error;
    power_1    <= in_power;
    j_error_1  <= 12'(signed'(in_error)) * 12'(signed'({1'b0, in_j}));
    j_square_1 <= 8'(in_j) * 8'(in_j);
  end

  // Stage 2
  logic [63:2]  context_low;
  logic [63:0]  context_high;
  logic         valid_2;
  logic [6:0]   index_2;
  logic         first_2;
  logic         last_2;
  logic [3:0]   j_2;
  logic [7:0]   error_2;
  logic [9:0]   power_2;
  logic [11:0]  j_error_2;
  logic [7:0]   j_square_2;
  logic         steal;
  logic         bypass_1;
  logic         bypass_2;

  always_ff @(posedge clk) begin
    context_low  <= read_low[63:2];
    context_high <= read_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end
    else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      bypass_1 <= 1'b0;
      bypass_2 <= 1'b0;
    end
    else begin
      bypass_1 <= steal;
      bypass_2 <= bypass_1;
    end
  end

  always_ff @(posedge clk) begin
    index_2    <= index_1;
    first_2    <= first_1;
    last_2     <= last_1;
    j_2        <= j_1;
    error_2    <= error_1;
    power_2    <= power_1;
    j_error_2  <= j_error_1;
    j_square_2 <= j_square_1;
  end


  // Sums, from zero at the burst's first subcarrier
  logic [13:0]  count_old;
  logic [17:0]  sum_j_old;
  logic [21:0]  sum_jj_old;
  logic [21:0]  sum_e_old;
  logic [25:0]  sum_je_old;
  logic [23:0]  sum_err_old;

  always_comb begin
    if (first_2) begin
      count_old   = '0;
      sum_j_old   = '0;
      sum_jj_old  = '0;
      sum_e_old   = '0;
      sum_je_old  = '0;
      sum_err_old = '0;
    end
    else if (bypass_2) begin
      count_old   = fit_n;
      sum_e_old   = fit_se;
      sum_je_old  = fit_sje;
      sum_j_old   = fit_s1;
      sum_jj_old  = fit_s2;
      sum_err_old = fit_serr;
    end
    else begin
      count_old   = context_low[15:2];
      sum_e_old   = context_low[37:16];
      sum_je_old  = context_low[63:38];
      sum_j_old   = context_high[17:0];
      sum_jj_old  = context_high[39:18];
      sum_err_old = context_high[63:40];
    end
  end

  // Stage 3
  logic         valid_3;
  logic [6:0]   index_3;
  logic         last_3;
  logic [13:0]  count_3;
  logic [17:0]  sum_j_3;
  logic [21:0]  sum_jj_3;
  logic [21:0]  sum_e_3;
  logic [25:0]  sum_je_3;
  logic [23:0]  sum_err_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end
    else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    index_3   <= index_2;
    last_3    <= last_2;
    count_3   <= count_old + 14'd1;
    sum_j_3   <= sum_j_old + 18'(j_2);
    sum_jj_3  <= sum_jj_old + 22'(j_square_2);
    sum_e_3   <= sum_e_old + 22'(signed'(error_2));
    sum_je_3  <= sum_je_old + 26'(signed'(j_error_2));
    sum_err_3 <= sum_err_old + 24'(power_2);
  end

  assign write_enable = valid_3;
  assign write_addr   = index_3;
  assign write_low    = {sum_je_3, sum_e_3, count_3, 2'b00};
  assign write_high   = {sum_err_3, sum_jj_3, sum_j_3};

  // ===========================================================================
  // Pending flags and order of service
  // ===========================================================================

  logic [127:0] pending;
  logic [7:0]   pending_count;
  logic         restart_pending;
  logic         set_pending;
  logic         fit_ready;

  assign restart_pending = in_valid & in_first & pending[index_in];
  assign set_pending     = valid_3 & last_3 & !pending[index_3];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending <= '0;
    end
    else begin
      if (valid_3 && last_3) begin
        pending[index_3] <= 1'b1;
      end
      if (restart_pending) begin
        pending[index_in] <= 1'b0;
      end
      if (fetch) begin
        pending[fit_index] <= 1'b0;
      end
    end
  end

  // Number of set flags, for the drop count at a flush
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pending_count <= 8'd0;
    end
    else begin
      pending_count <= pending_count + 8'(set_pending) - 8'(restart_pending) - 8'(fetch);
    end
  end

  // Contexts in the order in which they became pending, one entry for each
  // context at most, so the queue never overflows. A context whose report was
  // dropped keeps its entry, and it is fetched there if its next burst has
  // ended by then, or skipped in one cycle if not.
  logic [127:0][6:0] order;
  logic [127:0]      queued;
  logic [6:0]        write_pointer;
  logic [6:0]        read_pointer;
  logic              order_empty;
  logic              push;
  logic              skip;
  logic              pop;
  logic              head_valid;
  logic [6:0]        head_index;

  assign order_empty = write_pointer == read_pointer;
  assign push        = valid_3 & last_3 & !queued[index_3];

  // A head whose burst ends in this cycle is kept, since it is pending in
  // the next
  assign skip = head_valid & !pending[head_index] & !(valid_3 & last_3 & index_3 == head_index);
  assign pop  = fetch | skip;

  always_ff @(posedge clk) begin
    if (push) begin
      order[write_pointer] <= index_3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queued        <= '0;
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      head_valid    <= 1'b0;
    end
    else begin
      if (push) begin
        queued[index_3] <= 1'b1;
        write_pointer   <= write_pointer + 7'd1;
      end
      if (pop) begin
        queued[head_index] <= 1'b0;
      end
      if (pop || !head_valid) begin
        head_valid <= !order_empty;
        if (!order_empty) begin
          read_pointer <= read_pointer + 7'd1;
        end
      end
    end
  end

  // The head is a register, so the 128-entry read stays off the fetch path
  always_ff @(posedge clk) begin
    if ((pop || !head_valid) && !order_empty) begin
      head_index <= order[read_pointer];
    end
  end

  assign fit_index = head_index;
  assign fit_ready = head_valid & pending[head_index];

  // ===========================================================================
  // Fit engine
  // ===========================================================================

  typedef enum logic [3:0] {
    FIT_IDLE,
    FIT_LOAD,
    FIT_MULTIPLY,
    FIT_DIVIDE_START,
    FIT_DIVIDE,
    FIT_RESULT,
    FIT_REPORT
  } fit_state_t;

  fit_state_t  state;
  logic [2:0]  step;
  logic [4:0]  count;
  logic [6:0]  fit_index_q;

  logic [36:0] fit_dv;
  logic [13:0] report_n;
  logic [10:0] fit_slope;
  logic [11:0] fit_phase;
  logic [15:0] fit_mer;

  // Shift-and-add multiplier and restoring divider share these registers
  logic [43:0] accumulator;
  logic [43:0] operand;
  logic [17:0] multiplier;
  logic        subtract;
  logic        restart;
  logic [15:0] quotient;
  logic        negative;
  logic        overflow;
  logic        zero_divisor;

  // ---------------------------------------------------------------------------
  // Fetch of the next context
  // ---------------------------------------------------------------------------

  // The engine's context registers are free once the mer division has taken
  // its operands, so the next context is fetched while the current fit ends.
  // The read port is free when no subcarrier arrives, or when it is a
  // burst's first, whose sums start from zero. Otherwise the engine captures
  // the write in stage 3 and takes the port five cycles later from that
  // channel's next subcarrier, if it reads the same context, which then takes
  // the captured sums. A grant boundary at that subcarrier refuses it, and the
  // engine captures again.
  logic        registers_free;
  logic        want;
  logic        direct;
  logic        arm;
  logic        armed;
  logic [2:0]  armed_age;
  logic [6:0]  armed_index;
  logic        fetch_1;
  logic        fetch_2;
  logic        next_valid;
  logic [6:0]  next_index;

  assign registers_free = (state == FIT_IDLE && !next_valid) ||
                          (state == FIT_DIVIDE && step == 3'd6) ||
                          (state == FIT_RESULT && step == 3'd6) ||
                          state == FIT_REPORT;
  assign want   = fit_ready && registers_free && !next_valid && !fetch_1 && !fetch_2 && !flush;
  assign direct = want && (!in_valid || (in_first && index_in != fit_index));
  assign steal  = want && armed && armed_age == 3'd5 && in_valid && !in_first && index_in == armed_index;
  assign fetch  = direct || steal;
  assign arm    = want && !fetch && valid_3 && (!armed || armed_age == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      armed   <= 1'b0;
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
    end
    else begin
      fetch_1 <= fetch;
      fetch_2 <= fetch_1;
      if (arm) begin
        armed <= 1'b1;
      end
      else if (!want || armed_age == 3'd5) begin
        armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      armed_age   <= 3'd1;
      armed_index <= index_3;
    end
    else if (armed) begin
      armed_age <= armed_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      next_index <= fit_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_valid <= 1'b0;
    end
    else if (fetch_2) begin
      next_valid <= 1'b1;
    end
    else if (state == FIT_IDLE) begin
      next_valid <= 1'b0;
    end
  end

  // Captured write, then the fetched context
  always_ff @(posedge clk) begin
    if (arm) begin
      fit_n    <= count_3;
      fit_se   <= sum_e_3;
      fit_sje  <= sum_je_3;
      fit_s1   <= sum_j_3;
      fit_s2   <= sum_jj_3;
      fit_serr <= sum_err_3;
    end
    else if (fetch_2) begin
      fit_n    <= context_low[15:2];
      fit_se   <= context_low[37:16];
      fit_sje  <= context_low[63:38];
      fit_s1   <= context_high[17:0];
      fit_s2   <= context_high[39:18];
      fit_serr <= context_high[63:40];
    end
  end

  // Multiply steps: N S2, then minus S1 S1 gives Dv; N Sje, then minus S1 Se
  // gives Nb. Divide steps: slope, phase, mer. One multiplier bit or one
  // quotient bit is taken in each cycle, 118 cycles in all.
  logic [43:0] next_operand;
  logic [17:0] next_multiplier;
  logic [4:0]  next_length;

  always_comb begin
    case (step)
      3'd0: begin
        next_operand    = 44'(fit_s1);
        next_multiplier = fit_s1;
        next_length     = 5'd18;
      end
      3'd1: begin
        next_operand    = 44'(signed'(fit_sje));
        next_multiplier = 18'(fit_n);
        next_length     = 5'd14;
      end
      default: begin
        next_operand    = 44'(signed'(fit_se));
        next_multiplier = fit_s1;
        next_length     = 5'd18;
      end
    endcase
  end

  // Divider operands: magnitude of the numerator, divisor, sign
  logic [47:0] numerator;
  logic [36:0] divisor;
  logic        numerator_negative;
  logic [40:0] nb_magnitude;
  logic [21:0] se_magnitude;

  assign nb_magnitude = accumulator[40] ? 41'(-accumulator[40:0]) : accumulator[40:0];
  assign se_magnitude = fit_se[21] ? -fit_se : fit_se;

  always_comb begin
    case (step)
      3'd4: begin
        numerator          = 48'({nb_magnitude, 8'd0});
        divisor            = fit_dv;
        numerator_negative = accumulator[40];
      end
      3'd5: begin
        numerator          = 48'({se_magnitude, 4'd0});
        divisor            = 37'(fit_n);
        numerator_negative = fit_se[21];
      end
      default: begin
        numerator          = 48'({fit_serr, 4'd0});
        divisor            = 37'(fit_n);
        numerator_negative = 1'b0;
      end
    endcase
  end

  // One multiplier bit, or one quotient bit, in each cycle
  logic [43:0] partial;
  logic [43:0] base;
  logic [37:0] trial;
  logic [37:0] difference;

  assign partial = multiplier[0] ? operand : 44'd0;
  assign base    = restart ? 44'd0 : accumulator;

  assign trial      = {accumulator[36:0], multiplier[15]};
  assign difference = trial - {1'b0, operand[36:0]};

  // Clamped results
  logic [11:0] signed_quotient;

  assign signed_quotient = negative ? -quotient[11:0] : quotient[11:0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      state <= FIT_IDLE;
    end
    else begin
      case (state)
        FIT_IDLE: begin
          if (next_valid) begin
            state <= FIT_LOAD;
          end
        end
        FIT_LOAD: begin
          state <= FIT_MULTIPLY;
        end
        FIT_MULTIPLY: begin
          if (count == 5'd1 && step == 3'd3) begin
            state <= FIT_DIVIDE_START;
          end
        end
        FIT_DIVIDE_START: begin
          state <= FIT_DIVIDE;
        end
        FIT_DIVIDE: begin
          if (count == 5'd1) begin
            state <= FIT_RESULT;
          end
        end
        FIT_RESULT: begin
          if (step == 3'd6) begin
            state <= FIT_REPORT;
          end
          else begin
            state <= FIT_DIVIDE_START;
          end
        end
        default: begin
          if (burst_ready) begin
            state <= FIT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      FIT_IDLE: begin
        fit_index_q <= next_index;
      end
      FIT_LOAD: begin
        report_n    <= fit_n;
        step        <= 3'd0;
        accumulator <= '0;
        operand     <= 44'(fit_s2);
        multiplier  <= 18'(fit_n);
        count       <= 5'd14;
        subtract    <= 1'b0;
        restart     <= 1'b0;
      end
      FIT_MULTIPLY: begin
        if (subtract) begin
          accumulator <= base - partial;
        end
        else begin
          accumulator <= base + partial;
        end
        // Dv is complete when the third product starts
        if (restart) begin
          fit_dv <= accumulator[36:0];
        end
        operand    <= operand << 1;
        multiplier <= multiplier >> 1;
        count      <= count - 5'd1;
        restart    <= 1'b0;
        if (count == 5'd1) begin
          step <= step + 3'd1;
          if (step != 3'd3) begin
            operand    <= next_operand;
            multiplier <= next_multiplier;
            count      <= next_length;
            subtract   <= ~step[0];
            restart    <= step == 3'd1;
          end
        end
      end
      FIT_DIVIDE_START: begin
        // Quotient bits 15 to 0; a high part not below the divisor overflows
        overflow     <= 37'(numerator[47:16]) >= divisor;
        zero_divisor <= divisor == '0;
        negative     <= numerator_negative;
        accumulator  <= 44'(numerator[47:16]);
        multiplier   <= {2'b00, numerator[15:0]};
        operand      <= 44'(divisor);
        quotient     <= '0;
        count        <= 5'd16;
      end
      FIT_DIVIDE: begin
        if (!difference[37]) begin
          accumulator <= 44'(difference[36:0]);
        end
        else begin
          accumulator <= 44'(trial[36:0]);
        end
        quotient   <= {quotient[14:0], ~difference[37]};
        multiplier <= multiplier << 1;
        count      <= count - 5'd1;
      end
      FIT_RESULT: begin
        step <= step + 3'd1;
        case (step)
          3'd4: begin
            if (zero_divisor) begin
              fit_slope <= '0;
            end
            else if (!negative && (overflow || quotient > 16'd1023)) begin
              fit_slope <= 11'h3FF;
            end
            else if (negative && (overflow || quotient > 16'd1024)) begin
              fit_slope <= 11'h400;
            end
            else begin
              fit_slope <= signed_quotient[10:0];
            end
          end
          3'd5: begin
            if (zero_divisor) begin
              fit_phase <= '0;
            end
            else if (!negative && (overflow || quotient > 16'd2047)) begin
              fit_phase <= 12'h7FF;
            end
            else if (negative && (overflow || quotient > 16'd2048)) begin
              fit_phase <= 12'h800;
            end
            else begin
              fit_phase <= signed_quotient[11:0];
            end
          end
          default: begin
            if (zero_divisor) begin
              fit_mer <= '0;
            end
            else if (overflow) begin
              fit_mer <= 16'hFFFF;
            end
            else begin
              fit_mer <= quotient;
            end
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  assign burst_valid = state == FIT_REPORT;
  assign burst_data  = {ceq_pkg::RPT_BURST, fit_index_q, report_n, fit_mer, fit_phase, fit_slope};

  // ===========================================================================
  // Drops
  // ===========================================================================

  // A flush loses the pending contexts, the fetched context, the fit in
  // progress unless its report enters the FIFO in this cycle, and any burst
  // that ends during the flush. Only the first cycle finds the engine busy.
  logic       fetched;
  logic       fit_lost;
  logic [7:0] flush_lost;

  assign fetched    = fetch_1 | fetch_2 | next_valid;
  assign fit_lost   = state != FIT_IDLE && !(state == FIT_REPORT && burst_ready);
  assign flush_lost = pending_count + 8'(fetched) + 8'(fit_lost) + 8'(valid_3 & last_3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_drop  <= 1'b0;
      flush_drops <= 8'd0;
    end
    else begin
      burst_drop  <= restart_pending & !flush;
      flush_drops <= flush ? flush_lost : 8'd0;
    end
  end

endmodule
