// =============================================================================
// fakeram_256x64.sv
// Simulation model of the 256 x 64 single-port SRAM
// =============================================================================

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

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
    kind = "fakeram_256x64:";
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

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      else begin
        rd_out <= memory[addr_in];
`ifndef SYNTHESIS
        if (fault_bit >= 0) begin
          rd_out[fault_bit] <= fault_value;
        end
`endif
      end
    end
  end

endmodule
