// =============================================================================
// ICGx1_ASAP7_75t_R.sv
// Simulation model of the ASAP7 clock gate
// =============================================================================

// Stands in for the kit's model, whose UDP latch and timing-check delayed
// signals do not run in the Verilator simulation.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
