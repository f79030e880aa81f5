// =============================================================================
// ceq_report.sv
// Report FIFO, credits and error counters
// =============================================================================

module ceq_report
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_rpt_valid,
  input  logic [63:0] frame_rpt_data,
  input  logic        status_req,
  input  logic        burst_valid,
  input  logic [63:0] burst_data,
  output logic        burst_ready,

  input  logic        align_err,
  input  logic        map_err,
  input  logic        unmapped_frame,
  input  logic        burst_drop,
  input  logic [7:0]  flush_drops,
  input  logic        bist_done,
  input  logic [12:0] bist_fail,

  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_credit
);

  localparam int DEPTH        = 8;
  localparam int CREDIT_W     = $clog2(RPT_CREDITS + 1);

  logic [DEPTH-1:0][63:0] fifo;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             fill;
  logic                   full;
  logic                   push;
  logic                   pop;
  logic [63:0]            push_data;

  logic                   credit_in;
  logic [CREDIT_W-1:0]    credits;

  logic                   request_pending;
  logic                   run_pending;
  logic                   status_pending;
  logic                   status_bist;
  logic                   status_push;
  logic                   frame_dropped;

  logic [7:0]             align_count;
  logic [7:0]             map_count;
  logic [7:0]             drop_count;
  logic [1:0]             map_events;
  logic [8:0]             drop_events;

  // ---------------------------------------------------------------------------
  // Sources
  // ---------------------------------------------------------------------------

  // One word enters per cycle: frame report, then status, then burst.
  assign full           = fill[3];
  assign status_pending = request_pending || run_pending;
  assign frame_dropped = frame_rpt_valid && full;
  assign status_push   = status_pending && !full && !frame_rpt_valid;
  assign burst_ready   = !full && !frame_rpt_valid && !status_pending;
  assign push          = !full && (frame_rpt_valid || status_pending || burst_valid);

  always_comb begin
    if (frame_rpt_valid) begin
      push_data = frame_rpt_data;
    end
    else if (status_pending) begin
      push_data = {RPT_STATUS, align_count, map_count, drop_count, 8'd0, 11'd0, status_bist, 3'd0, bist_fail};
    end
    else begin
      push_data = burst_data;
    end
  end

  // A held request and the report that ends a BIST run are kept apart, so
  // the run's report never joins a request. Further requests join the held
  // request, and a run that ends while its predecessor's report waits joins
  // that report. The request's report leaves first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
    end
    else if (status_push && request_pending) begin
      request_pending <= status_req;
    end
    else if (status_req) begin
      request_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_pending <= 1'b0;
    end
    else if (status_push && !request_pending) begin
      run_pending <= bist_done;
    end
    else if (bist_done) begin
      run_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_bist <= 1'b0;
    end
    else if (bist_done) begin
      status_bist <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  assign pop = fill != 4'd0 && credits != '0;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fill          <= 4'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !pop) begin
        fill <= fill + 4'd1;
      end
      else if (pop && !push) begin
        fill <= fill - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
    end
    else begin
      credit_in <= rpt_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(RPT_CREDITS);
    end
    else if (credit_in && !pop) begin
      credits <= credits + 1'b1;
    end
    else if (pop && !credit_in) begin
      credits <= credits - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end
    else begin
      rpt_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rpt_data <= fifo[read_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Error counters
  // ---------------------------------------------------------------------------

  assign map_events  = {1'b0, map_err} + {1'b0, unmapped_frame};
  assign drop_events = 9'(flush_drops) + 9'(burst_drop) + 9'(frame_dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_count <= 8'd0;
      map_count   <= 8'd0;
      drop_count  <= 8'd0;
    end
    else begin
      if (align_err && align_count != 8'd255) begin
        align_count <= align_count + 8'd1;
      end
      if ({1'b0, map_count} + {7'd0, map_events} > 9'd255) begin
        map_count <= 8'd255;
      end
      else begin
        map_count <= map_count + {6'd0, map_events};
      end
      if (10'(drop_count) + 10'(drop_events) > 10'd255) begin
        drop_count <= 8'd255;
      end
      else begin
        drop_count <= drop_count + drop_events[7:0];
      end
    end
  end

endmodule
