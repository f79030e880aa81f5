// =============================================================================
// top_sync_model.sv
// Synchronizer model with random metastable resolution
// =============================================================================

`timescale 1ps/1ps

// Stands in for ceq_sync in the unit benches. A bit whose input changed
// within WINDOW_PS before the sampling edge resolves to the old or the new
// value at random, and is taken cleanly at the next edge. A multi-bit jump
// can therefore appear with some bits one cycle late, as in silicon.
module ceq_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam realtime WINDOW_PS = 300;

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] last_d;
  realtime          changed_at [WIDTH];

  initial begin
    last_d = '0;
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = -1.0e9;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_d[i]) begin
        changed_at[i] = $realtime;
        last_d[i]     = d[i];
      end
    end
  end

  always @(posedge clk) begin
    logic [WIDTH-1:0] first;
    for (int i = 0; i < WIDTH; i++) begin
      if ($realtime - changed_at[i] < WINDOW_PS && $urandom_range(1, 0) == 0) begin
        first[i] = stage[0][i];
      end
      else begin
        first[i] = d[i];
      end
    end
    stage[0] <= first;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
