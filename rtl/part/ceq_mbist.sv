// =============================================================================
// ceq_mbist.sv
// March C- controller for the partition macros
// =============================================================================

module ceq_mbist
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,

  output bist_req_t   bist_256,
  output bist_req_t   bist_128,
  output bist_req_t   bist_64,
  output logic        bist_active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0] fail,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done
);

  // The three depths run one sequence together. The smaller macros take only
  // the addresses below their depth, so their march order is unchanged.

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam int         DRAIN        = 3;

  logic       running;
  logic       draining;
  logic [1:0] drain_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       descending;
  logic       has_read;
  logic       has_write;
  logic       reading;
  logic       last_op;
  logic       last_address;
  bist_req_t  request;

  // ---------------------------------------------------------------------------
  // Elements
  // ---------------------------------------------------------------------------

  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign descending   = element == 3'd3 || element == 3'd4;
  assign has_read     = element != 3'd0;
  assign has_write    = element != LAST_ELEMENT;
  assign reading      = has_read && !second;
  assign last_address = descending ? address == 8'd0 : address == 8'd255;
  assign last_op      = element == LAST_ELEMENT && last_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      draining <= 1'b0;
      done     <= 1'b0;
    end
    else begin
      done <= 1'b0;
      if (start && !running && !draining) begin
        running <= 1'b1;
      end
      else if (running && last_op) begin
        running  <= 1'b0;
        draining <= 1'b1;
      end
      else if (draining && drain_count == 2'(DRAIN - 1)) begin
        draining <= 1'b0;
        done     <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!running) begin
      element     <= 3'd0;
      address     <= 8'd0;
      second      <= 1'b0;
      drain_count <= draining ? drain_count + 2'd1 : 2'd0;
    end
    else if (reading && has_write) begin
      second <= 1'b1;
    end
    else begin
      second <= 1'b0;
      if (last_address) begin
        element <= element + 3'd1;
        address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
      end
      else if (descending) begin
        address <= address - 8'd1;
      end
      else begin
        address <= address + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  always_comb begin
    request.active    = running || draining;
    request.rd        = running && reading;
    request.wr        = running && !reading;
    request.addr      = address;
    request.wdata_one = element == 3'd1 || element == 3'd3;
    request.cmp       = running && reading;
    request.exp_one   = element == 3'd2 || element == 3'd4;
    request.clear     = start && !running && !draining;
  end

  // The requests travel to all thirteen macros, so they leave from flops.
  always_ff @(posedge clk) begin
    bist_256 <= request;
    bist_128 <= request;
    bist_64  <= request;
    bist_128.rd  <= request.rd && !request.addr[7];
    bist_128.wr  <= request.wr && !request.addr[7];
    bist_128.cmp <= request.cmp && !request.addr[7];
    bist_64.rd   <= request.rd && request.addr[7:6] == 2'd0;
    bist_64.wr   <= request.wr && request.addr[7:6] == 2'd0;
    bist_64.cmp  <= request.cmp && request.addr[7:6] == 2'd0;
    if (!rst_n) begin
      bist_256.active <= 1'b0;
      bist_256.rd     <= 1'b0;
      bist_256.wr     <= 1'b0;
      bist_256.cmp    <= 1'b0;
      bist_256.clear  <= 1'b1;
      bist_128.active <= 1'b0;
      bist_128.rd     <= 1'b0;
      bist_128.wr     <= 1'b0;
      bist_128.cmp    <= 1'b0;
      bist_128.clear  <= 1'b1;
      bist_64.active  <= 1'b0;
      bist_64.rd      <= 1'b0;
      bist_64.wr      <= 1'b0;
      bist_64.cmp     <= 1'b0;
      bist_64.clear   <= 1'b1;
    end
  end

  assign bist_active = bist_256.active;

endmodule
