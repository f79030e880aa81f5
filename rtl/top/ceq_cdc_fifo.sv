// =============================================================================
// ceq_cdc_fifo.sv
// Asynchronous packet FIFO with reset handshake
// =============================================================================

// Neither pointer is cleared by its own reset. A stopped side clears its
// pointer only once it sees the other side stopped, so a pointer never jumps
// while the side that compares it is running, and an intermediate Gray value
// seen through the synchronizer can never start a read or a write.
module ceq_cdc_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_reset_n,
  input  logic             wr_peer_reset_n,
  input  logic             wr_valid,
  input  logic             wr_marker,
  input  logic             wr_last,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_running,

  input  logic             rd_clk,
  input  logic             rd_reset_n,
  input  logic             rd_peer_reset_n,
  output logic             rd_valid,
  output logic             rd_marker,
  output logic             rd_last,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_running
);

  localparam int DEPTH   = 16;
  localparam int PTR_W   = 5;
  localparam int ENTRY_W = WIDTH + 2;

  function automatic logic [PTR_W-1:0] to_gray(logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [ENTRY_W-1:0] storage [DEPTH];

  // ===========================================================================
  // Write side
  // ===========================================================================

  logic [PTR_W-1:0] wr_binary;
  logic [PTR_W-1:0] wr_gray;
  logic             wr_run;
  logic [PTR_W-1:0] rd_gray_seen;
  logic             rd_run_seen;
  logic             rd_run;
  logic [PTR_W-1:0] rd_gray;

  ceq_sync #(
    .WIDTH  (PTR_W + 1),
    .STAGES (2)
  ) u_rd_to_wr (
    .clk (wr_clk),
    .d   ({rd_run, rd_gray}),
    .q   ({rd_run_seen, rd_gray_seen})
  );

  logic wr_stop;
  logic wr_start;
  logic wr_full;
  logic wr_write;

  assign wr_stop  = !wr_reset_n || !wr_peer_reset_n || !rd_run_seen;
  // The reader restarts first, against a stopped writer, so the writer never
  // moves its pointer before the reader has seen it at zero.
  assign wr_start = !wr_run && !wr_stop && rd_gray_seen == '0 && wr_binary == '0;
  assign wr_full  = wr_gray == {~rd_gray_seen[PTR_W-1:PTR_W-2], rd_gray_seen[PTR_W-3:0]};
  assign wr_ready = wr_run && !wr_stop && !wr_full;
  assign wr_write = wr_valid && wr_ready;

  // Run state
  always_ff @(posedge wr_clk) begin
    if (wr_stop) begin
      wr_run <= 1'b0;
    end
    else if (wr_start) begin
      wr_run <= 1'b1;
    end
  end

  assign wr_running = wr_run;

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_run && !rd_run_seen) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end
    else if (wr_write) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray   <= to_gray(wr_binary + 1'b1);
    end
  end

  // Storage, one clock gate for each entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    ceq_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_write && wr_binary[PTR_W-2:0] == entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {wr_marker, wr_last, wr_data};
    end

    assign storage[entry] = entry_q;
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  logic [PTR_W-1:0] rd_binary;
  logic [PTR_W-1:0] wr_gray_seen;
  logic             wr_run_seen;

  ceq_sync #(
    .WIDTH  (PTR_W + 1),
    .STAGES (2)
  ) u_wr_to_rd (
    .clk (rd_clk),
    .d   ({wr_run, wr_gray}),
    .q   ({wr_run_seen, wr_gray_seen})
  );

  logic rd_stop;
  logic rd_start;
  logic rd_empty;
  logic rd_load;
  logic rd_accept;
  logic rd_open;
  logic open_after;

  assign rd_stop  = !rd_reset_n || !rd_peer_reset_n;
  assign rd_start = !rd_run && !rd_stop && !wr_run_seen && wr_gray_seen == '0 && rd_binary == '0;
  assign rd_empty = rd_gray == wr_gray_seen;
  assign rd_load  = rd_run && !rd_stop && !rd_empty && (!rd_valid || rd_ready);

  // Run state
  always_ff @(posedge rd_clk) begin
    if (rd_stop) begin
      rd_run <= 1'b0;
    end
    else if (rd_start) begin
      rd_run <= 1'b1;
    end
  end

  assign rd_running = rd_run;

  // Read pointer
  always_ff @(posedge rd_clk) begin
    if (!rd_run && !wr_run_seen) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end
    else if (rd_load) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray   <= to_gray(rd_binary + 1'b1);
    end
  end

  // Packet open at the reader
  assign rd_accept  = rd_valid && rd_ready;
  assign open_after = rd_accept ? !(rd_last || rd_marker) : rd_open;

  always_ff @(posedge rd_clk) begin
    if (!rd_reset_n || rd_stop) begin
      rd_open <= 1'b0;
    end
    else if (rd_accept) begin
      rd_open <= !(rd_last || rd_marker);
    end
  end

  // Output register. A reset of the writer's domain replaces the word on
  // offer with a reset marker when the reader holds part of a packet. The
  // reset marker has last low, which tells it from a writer's error marker.
  always_ff @(posedge rd_clk) begin
    if (!rd_reset_n) begin
      rd_valid <= 1'b0;
    end
    else if (rd_stop && rd_run) begin
      rd_valid <= open_after;
    end
    else if (rd_load) begin
      rd_valid <= 1'b1;
    end
    else if (rd_accept) begin
      rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_stop) begin
      rd_marker <= 1'b1;
      rd_last   <= 1'b0;
    end
    else if (rd_load) begin
      {rd_marker, rd_last, rd_data} <= storage[rd_binary[PTR_W-2:0]];
    end
  end

endmodule
