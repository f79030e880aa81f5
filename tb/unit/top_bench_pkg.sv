// =============================================================================
// top_bench_pkg.sv
// Logs shared by the top unit bench and its partition model
// =============================================================================

package top_bench_pkg;

  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
  } write_t;

  // One entry per core edge from the first, for the latency checks
  logic [31:0] fft_pin_log     [8][$];
  logic [31:0] fft_ingest_log  [8][$];
  logic [40:0] ldpc_part_log   [8][$];
  logic [40:0] ldpc_pin_log    [8][$];

  write_t      write_log       [8][$];
  int          model_errors = 0;

endpackage
