// =============================================================================
// ctrl_wrapper_tb.sv
// Unit test of the macro wrappers
// =============================================================================

module ctrl_wrapper_tb;
  import ceq_pkg::*;

  logic        clk = 1'b0;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;
  logic [31:0] rdata_32;
  logic        wen;
  logic        ren;
  logic [6:0]  waddr;
  logic [6:0]  raddr;
  logic [63:0] wmask;
  logic [63:0] rdata_rf;
  bist_req_t   bist;
  logic        fail_sram;
  logic        fail_sram_32;
  logic        fail_rf;
  logic [63:0] expected;
  int          errors = 0;

  always #5 clk = ~clk;

  ceq_sram_256x64 u_sram (
    .clk (clk), .scan_en (1'b0), .ce (ce), .we (we), .addr (addr), .wdata (wdata),
    .rdata (rdata), .bist (bist), .bist_fail (fail_sram)
  );

  ceq_sram_256x32 u_sram_32 (
    .clk (clk), .scan_en (1'b0), .ce (ce), .we (we), .addr (addr), .wdata (wdata[31:0]),
    .rdata (rdata_32), .bist (bist), .bist_fail (fail_sram_32)
  );

  ceq_rf_128x64 u_rf (
    .clk (clk), .scan_en (1'b0), .wen (wen), .waddr (waddr), .wdata (wdata), .wmask (wmask),
    .ren (ren), .raddr (raddr), .rdata (rdata_rf), .bist (bist), .bist_fail (fail_rf)
  );

  function automatic logic [63:0] pattern(input int index);
    return {32'(index * 32'h9E3779B9), 32'(index ^ 32'h5A5A0000)};
  endfunction

  task automatic idle();
    ce    <= 1'b0;
    we    <= 1'b0;
    wen   <= 1'b0;
    ren   <= 1'b0;
    wmask <= '1;
    bist  <= '0;
  endtask

  initial begin
    idle();
    bist.clear <= 1'b1;
    @(negedge clk);
    idle();

    // functional write and read back in consecutive cycles
    for (int i = 0; i < 128; i++) begin
      ce    <= 1'b1;
      we    <= 1'b1;
      addr  <= 8'(i);
      wdata <= pattern(i);
      wen   <= 1'b1;
      waddr <= 7'(i);
      @(negedge clk);
    end
    idle();
    for (int i = 0; i < 128; i++) begin
      ce    <= 1'b1;
      addr  <= 8'(i);
      ren   <= 1'b1;
      raddr <= 7'(i);
      @(negedge clk);
      expected = pattern(i);
      begin
        if (rdata !== expected || rdata_32 !== expected[31:0] || rdata_rf !== expected) begin
          $display("FAIL read %0d: %h %h %h", i, rdata, rdata_32, rdata_rf);
          errors++;
        end
      end
    end
    idle();

    // masked register file write
    wen   <= 1'b1;
    waddr <= 7'd3;
    wdata <= '0;
    wmask <= 64'h0000_0000_FFFF_FFFF;
    @(negedge clk);
    idle();
    ren   <= 1'b1;
    raddr <= 7'd3;
    @(negedge clk);
    idle();
    expected = pattern(3);
    if (rdata_rf !== {expected[63:32], 32'h0}) begin
      $display("FAIL masked write: %h", rdata_rf);
      errors++;
    end

    // BIST: write ones, read expecting ones, then read expecting zeros
    bist        <= '0;
    bist.active <= 1'b1;
    bist.wr     <= 1'b1;
    bist.addr   <= 8'd7;
    bist.wdata_one <= 1'b1;
    @(negedge clk);
    bist.wr      <= 1'b0;
    bist.rd      <= 1'b1;
    bist.cmp     <= 1'b1;
    bist.exp_one <= 1'b1;
    @(negedge clk);
    bist.rd  <= 1'b0;
    bist.cmp <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (fail_sram || fail_sram_32 || fail_rf) begin
      $display("FAIL bist flagged a good read");
      errors++;
    end
    bist.rd      <= 1'b1;
    bist.cmp     <= 1'b1;
    bist.exp_one <= 1'b0;
    @(negedge clk);
    bist.rd  <= 1'b0;
    bist.cmp <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (!fail_sram || !fail_sram_32 || !fail_rf) begin
      $display("FAIL bist missed a bad read");
      errors++;
    end
    bist.clear <= 1'b1;
    @(negedge clk);
    bist <= '0;
    @(negedge clk);
    if (fail_sram || fail_sram_32 || fail_rf) begin
      $display("FAIL bist clear");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS ctrl_wrapper_tb");
    end
    else begin
      $display("FAIL ctrl_wrapper_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
