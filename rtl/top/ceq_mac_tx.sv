// =============================================================================
// ceq_mac_tx.sv
// AXI4-Stream transmitter to the MAC
// =============================================================================

module ceq_mac_tx (
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,

  input  logic        fifo_valid,
  input  logic        fifo_marker,
  input  logic        fifo_last,
  input  logic [63:0] fifo_data,
  output logic        fifo_ready,

  output logic [63:0] mac_out_tdata,
  output logic [7:0]  mac_out_tkeep,
  output logic        mac_out_tlast,
  output logic        mac_out_tvalid,
  input  logic        mac_out_tready
);

  localparam logic [63:0] ABORT_BEAT = {8'hAB, 56'h0};

  // Holding register, loaded only when empty or taken
  assign fifo_ready = !mac_out_tvalid || mac_out_tready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      mac_out_tvalid <= 1'b0;
    end
    else if (fifo_ready) begin
      mac_out_tvalid <= fifo_valid;
    end
  end

  // A reset marker closes the open packet with an abort beat
  always_ff @(posedge fabric_clk) begin
    if (fifo_ready && fifo_valid) begin
      mac_out_tdata <= fifo_marker ? ABORT_BEAT : fifo_data;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      mac_out_tlast <= 1'b0;
    end
    else if (fifo_ready && fifo_valid) begin
      mac_out_tlast <= fifo_last || fifo_marker;
    end
  end

  assign mac_out_tkeep = 8'hFF;

endmodule
