// =============================================================================
// ceq_rf_64x64.sv
// Wrapper of the 64 x 64 register file with BIST access
// =============================================================================

module ceq_rf_64x64 (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 wen,
  input  logic [5:0]           waddr,
  input  logic [63:0]          wdata,
  input  logic [63:0]          wmask,
  input  logic                 ren,
  input  logic [5:0]           raddr,
  output logic [63:0]          rdata,
  input  ceq_pkg::bist_req_t   bist,
  output logic                 bist_fail
);

  logic        write;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        read;
  logic [5:0]  read_address;
  logic        write_clk;
  logic        read_clk;
  logic        compare;
  logic        expect_one;

  // ---------------------------------------------------------------------------
  // BIST multiplexer
  // ---------------------------------------------------------------------------

  // The BIST address is cut to the depth of this file.
  always_comb begin
    if (bist.active) begin
      write         = bist.wr;
      write_address = bist.addr[5:0];
      write_data    = {64{bist.wdata_one}};
      write_mask    = {64{1'b1}};
      read          = bist.rd;
      read_address  = bist.addr[5:0];
    end
    else begin
      write         = wen;
      write_address = waddr;
      write_data    = wdata;
      write_mask    = wmask;
      read          = ren;
      read_address  = raddr;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  ceq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ceq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (rdata)
  );

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    compare    <= bist.active & bist.rd & bist.cmp;
    expect_one <= bist.exp_one;
  end

  // The compare reads the macro output unregistered. It is a single reduction
  // into the sticky flag and has most of the cycle after the clock-to-output.
  always_ff @(posedge clk) begin
    if (bist.clear) begin
      bist_fail <= 1'b0;
    end
    else if (compare) begin
      if (expect_one) begin
        bist_fail <= bist_fail | ~(&rdata);
      end
      else begin
        bist_fail <= bist_fail | (|rdata);
      end
    end
  end

endmodule
