// =============================================================================
// ceq_edge_pipe.sv
// Edge registers and spine pipeline stages
// =============================================================================

module ceq_edge_pipe
  import ceq_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset_n,

  input  logic [31:0]      fft_data_pin    [PARTS],
  input  logic [PARTS-1:0] fft_valid_pin,
  output logic [31:0]      fft_data_part   [PARTS],
  output logic [PARTS-1:0] fft_valid_part,

  input  logic [39:0]      ldpc_data_part  [PARTS],
  input  logic [PARTS-1:0] ldpc_valid_part,
  output logic [39:0]      ldpc_data_pin   [PARTS],
  output logic [PARTS-1:0] ldpc_valid_pin,

  input  logic [PARTS-1:0] cfg_valid_in,
  input  logic [15:0]      cfg_addr_in,
  input  logic [31:0]      cfg_data_in,
  output logic [PARTS-1:0] cfg_valid_part,
  output logic [15:0]      cfg_addr_part,
  output logic [31:0]      cfg_data_part,

  input  logic [PARTS-1:0] rpt_valid_part,
  input  logic [63:0]      rpt_data_part   [PARTS],
  output logic [PARTS-1:0] rpt_valid_out,
  output logic [63:0]      rpt_data_out    [PARTS],

  input  logic [PARTS-1:0] rpt_credit_in,
  output logic [PARTS-1:0] rpt_credit_part
);

  localparam int FFT_STAGES    = 3;
  localparam int LDPC_STAGES   = 3;
  localparam int SPINE_STAGES  = 2;

  // ===========================================================================
  // FFT input: west port register and two retiming stages
  // ===========================================================================

  logic [31:0]      fft_data_stage  [FFT_STAGES][PARTS];
  logic [PARTS-1:0] fft_valid_stage [FFT_STAGES];

  always_ff @(posedge core_clk) begin
    fft_data_stage[0]  <= fft_data_pin;
    fft_valid_stage[0] <= fft_valid_pin;
    for (int s = 1; s < FFT_STAGES; s++) begin
      fft_data_stage[s]  <= fft_data_stage[s-1];
      fft_valid_stage[s] <= fft_valid_stage[s-1];
    end
  end

  assign fft_data_part  = fft_data_stage[FFT_STAGES-1];
  assign fft_valid_part = fft_valid_stage[FFT_STAGES-1];

  // ===========================================================================
  // LDPC output: two retiming stages and the east port register
  // ===========================================================================

  logic [39:0]      ldpc_data_stage  [LDPC_STAGES][PARTS];
  logic [PARTS-1:0] ldpc_valid_stage [LDPC_STAGES];

  always_ff @(posedge core_clk) begin
    ldpc_data_stage[0] <= ldpc_data_part;
    for (int s = 1; s < LDPC_STAGES; s++) begin
      ldpc_data_stage[s] <= ldpc_data_stage[s-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int s = 0; s < LDPC_STAGES; s++) begin
        ldpc_valid_stage[s] <= '0;
      end
    end
    else begin
      ldpc_valid_stage[0] <= ldpc_valid_part;
      for (int s = 1; s < LDPC_STAGES; s++) begin
        ldpc_valid_stage[s] <= ldpc_valid_stage[s-1];
      end
    end
  end

  assign ldpc_data_pin  = ldpc_data_stage[LDPC_STAGES-1];
  assign ldpc_valid_pin = ldpc_valid_stage[LDPC_STAGES-1];

  // ===========================================================================
  // Configuration bus, broadcast along the spine
  // ===========================================================================

  logic [PARTS-1:0] cfg_valid_stage [SPINE_STAGES];
  logic [15:0]      cfg_addr_stage  [SPINE_STAGES];
  logic [31:0]      cfg_data_stage  [SPINE_STAGES];

  always_ff @(posedge core_clk) begin
    cfg_addr_stage[0] <= cfg_addr_in;
    cfg_data_stage[0] <= cfg_data_in;
    for (int s = 1; s < SPINE_STAGES; s++) begin
      cfg_addr_stage[s] <= cfg_addr_stage[s-1];
      cfg_data_stage[s] <= cfg_data_stage[s-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int s = 0; s < SPINE_STAGES; s++) begin
        cfg_valid_stage[s] <= '0;
      end
    end
    else begin
      cfg_valid_stage[0] <= cfg_valid_in;
      for (int s = 1; s < SPINE_STAGES; s++) begin
        cfg_valid_stage[s] <= cfg_valid_stage[s-1];
      end
    end
  end

  assign cfg_valid_part = cfg_valid_stage[SPINE_STAGES-1];
  assign cfg_addr_part  = cfg_addr_stage[SPINE_STAGES-1];
  assign cfg_data_part  = cfg_data_stage[SPINE_STAGES-1];

  // ===========================================================================
  // Report words and credits
  // ===========================================================================

  logic [PARTS-1:0] rpt_valid_stage  [SPINE_STAGES];
  logic [63:0]      rpt_data_stage   [SPINE_STAGES][PARTS];
  logic [PARTS-1:0] rpt_credit_stage [SPINE_STAGES];

  // Report kinds 1 to 3 leave bits 63:62 at zero, so the spine does not
  // carry them and the partition pins stay unloaded
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PARTS; p++) begin
      rpt_data_stage[0][p] <= {2'b00, rpt_data_part[p][61:0]};
    end
    for (int s = 1; s < SPINE_STAGES; s++) begin
      rpt_data_stage[s] <= rpt_data_stage[s-1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int s = 0; s < SPINE_STAGES; s++) begin
        rpt_valid_stage[s]  <= '0;
        rpt_credit_stage[s] <= '0;
      end
    end
    else begin
      rpt_valid_stage[0]  <= rpt_valid_part;
      rpt_credit_stage[0] <= rpt_credit_in;
      for (int s = 1; s < SPINE_STAGES; s++) begin
        rpt_valid_stage[s]  <= rpt_valid_stage[s-1];
        rpt_credit_stage[s] <= rpt_credit_stage[s-1];
      end
    end
  end

  assign rpt_valid_out   = rpt_valid_stage[SPINE_STAGES-1];
  assign rpt_data_out    = rpt_data_stage[SPINE_STAGES-1];
  assign rpt_credit_part = rpt_credit_stage[SPINE_STAGES-1];

endmodule
