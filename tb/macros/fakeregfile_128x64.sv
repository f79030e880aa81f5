// =============================================================================
// fakeregfile_128x64.sv
// Simulation model of the 128 x 64 two-port register file
// =============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // ---------------------------------------------------------------------------
  // Fault injection
  // ---------------------------------------------------------------------------

  // +macro_fault=NAME:BIT:VALUE[,NAME:BIT:VALUE] holds one read data bit of
  // every macro of kind NAME at VALUE, so that a BIST run reports a fail.
  // Synthesis reads skip it, because the four-state check lowers these
  // models with Yosys.
`ifndef SYNTHESIS
  int   fault_bit   = -1;
  logic fault_value = 1'b0;

  initial begin
    string faults;
    string kind;
    int    bit_index;
    int    value;
    kind = "fakeregfile_128x64:";
    if ($value$plusargs("macro_fault=%s", faults)) begin
      for (int position = 0; position + kind.len() <= faults.len(); position++) begin
        if (faults.substr(position, position + kind.len() - 1) == kind &&
            $sscanf(faults.substr(position + kind.len(), faults.len() - 1), "%d:%d", bit_index, value) == 2 &&
            bit_index >= 0 && bit_index < 64) begin
          fault_bit   = bit_index;
          fault_value = value[0];
        end
      end
    end
  end
`endif

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
`ifndef SYNTHESIS
      if (fault_bit >= 0) begin
        rdata_out[fault_bit] <= fault_value;
      end
`endif
    end
  end

endmodule
