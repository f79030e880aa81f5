// =============================================================================
// ceq_mac_rx.sv
// AXI4-Stream receiver from the MAC
// =============================================================================

module ceq_mac_rx (
  input  logic        fabric_clk,
  input  logic        fabric_reset_n,

  input  logic [63:0] mac_in_tdata,
  input  logic [7:0]  mac_in_tkeep,
  input  logic        mac_in_tlast,
  input  logic        mac_in_tvalid,
  output logic        mac_in_tready,

  output logic        fifo_valid,
  output logic        fifo_marker,
  output logic        fifo_last,
  output logic [63:0] fifo_data,
  input  logic        fifo_ready,
  input  logic        fifo_running,
  input  logic        outbound_running
);

  logic in_packet;
  logic discard;
  logic beat;
  logic bad_keep;

  // Beats wait until the FIFOs of both directions have restarted
  assign mac_in_tready = fifo_ready && outbound_running;
  assign beat          = mac_in_tvalid && mac_in_tready;
  assign bad_keep      = mac_in_tkeep != 8'hFF;

  // A beat with a bad tkeep becomes a marker that ends the packet
  assign fifo_valid  = beat && !discard;
  assign fifo_marker = bad_keep;
  assign fifo_last   = mac_in_tlast || bad_keep;
  assign fifo_data   = mac_in_tdata;

  // Packet state. When the FIFO is emptied in the middle of a packet, the
  // rest of that packet is dropped so that its tail never reads as a header.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_reset_n) begin
      in_packet <= 1'b0;
      discard   <= 1'b0;
    end
    else if (!fifo_running) begin
      in_packet <= 1'b0;
      discard   <= discard || in_packet;
    end
    else if (beat) begin
      in_packet <= !discard && !bad_keep && !mac_in_tlast;
      discard   <= (discard || bad_keep) && !mac_in_tlast;
    end
  end

endmodule
