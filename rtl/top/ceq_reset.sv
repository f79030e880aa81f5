// =============================================================================
// ceq_reset.sv
// Reset synchronizers, crossings and spine stages
// =============================================================================

module ceq_reset (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic fabric_reset_n,
  output logic part_reset_n,
  output logic core_peer_reset_n,
  output logic fabric_peer_reset_n
);

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  logic core_synced_n;
  logic core_hold_n;

  ceq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_synced_n)
  );

  always_ff @(posedge core_clk) begin
    core_hold_n <= core_synced_n;
  end

  // The tester drives the reset straight from the pin
  assign core_reset_n = test_mode ? core_rst_n : core_hold_n;

  // ---------------------------------------------------------------------------
  // Fabric domain
  // ---------------------------------------------------------------------------

  logic fabric_synced_n;
  logic fabric_hold_n;

  ceq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_synced_n)
  );

  always_ff @(posedge fabric_clk) begin
    fabric_hold_n <= fabric_synced_n;
  end

  assign fabric_reset_n = test_mode ? fabric_rst_n : fabric_hold_n;

  // ---------------------------------------------------------------------------
  // Reset state of each domain seen in the other
  // ---------------------------------------------------------------------------

  ceq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_fabric_to_core (
    .clk (core_clk),
    .d   (fabric_reset_n),
    .q   (core_peer_reset_n)
  );

  ceq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_to_fabric (
    .clk (fabric_clk),
    .d   (core_reset_n),
    .q   (fabric_peer_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Spine stages to the partitions
  // ---------------------------------------------------------------------------

  logic [2:0] spine_n;

  always_ff @(posedge core_clk) begin
    spine_n[0] <= core_reset_n;
    spine_n[1] <= spine_n[0];
    spine_n[2] <= spine_n[1];
  end

  assign part_reset_n = spine_n[2];

endmodule
