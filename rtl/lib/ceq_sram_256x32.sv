// =============================================================================
// ceq_sram_256x32.sv
// Wrapper of the 256 x 32 SRAM with BIST access
// =============================================================================

module ceq_sram_256x32 (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 ce,
  input  logic                 we,
  input  logic [7:0]           addr,
  input  logic [31:0]          wdata,
  output logic [31:0]          rdata,
  input  ceq_pkg::bist_req_t   bist,
  output logic                 bist_fail
);

  logic        access;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        macro_clk;
  logic        compare;
  logic        expect_one;

  // ---------------------------------------------------------------------------
  // BIST multiplexer
  // ---------------------------------------------------------------------------

  always_comb begin
    if (bist.active) begin
      access     = bist.rd | bist.wr;
      write      = bist.wr;
      address    = bist.addr;
      write_data = {32{bist.wdata_one}};
    end
    else begin
      access     = ce;
      write      = we;
      address    = addr;
      write_data = wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  ceq_clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (rdata)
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
