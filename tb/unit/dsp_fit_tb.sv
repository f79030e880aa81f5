// =============================================================================
// dsp_fit_tb.sv
// Burst sums and fit against reference vectors
// =============================================================================

`timescale 1ps/1ps

module dsp_fit_tb;

  import ceq_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #471 clk = ~clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  bist_req_t   bist = '0;
  logic [1:0]  bist_fail;
  logic        in_valid = 1'b0;
  logic [2:0]  in_channel = '0;
  logic [3:0]  in_grant = '0;
  logic [3:0]  in_j = '0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic [7:0]  in_error = '0;
  logic [9:0]  in_power = '0;
  logic        burst_valid;
  logic [63:0] burst_data;
  logic        burst_ready = 1'b1;
  logic        burst_drop;

  ceq_burst_fit u_fit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .flush       (1'b0),
    .in_valid    (in_valid),
    .in_channel  (in_channel),
    .in_grant    (in_grant),
    .in_j        (in_j),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_error    (in_error),
    .in_power    (in_power),
    .burst_valid (burst_valid),
    .burst_data  (burst_data),
    .burst_ready (burst_ready),
    .burst_drop  (burst_drop),
    .bist        (bist),
    .bist_fail   (bist_fail)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  typedef struct {
    logic [2:0]  channel;
    logic [3:0]  grant;
    logic [63:0] word;
    int          first;
    int          count;
  } burst_t;

  typedef struct {
    logic [3:0] j;
    logic [7:0] error;
    logic [9:0] power;
  } sample_t;

  burst_t      bursts [$];
  sample_t     samples [$];
  logic [63:0] expected [$];
  int          errors = 0;
  int          reports = 0;
  int          drops = 0;

  // Subcarriers of one burst, one every eight cycles as on the wheel. Inputs
  // change on the falling edge, away from the gated macro clocks.
  task automatic send(burst_t b, bit last_included);
    for (int s = 0; s < b.count; s++) begin
      @(negedge clk);
      in_valid   = 1'b1;
      in_channel = b.channel;
      in_grant   = b.grant;
      in_j       = samples[b.first + s].j;
      in_error   = samples[b.first + s].error;
      in_power   = samples[b.first + s].power;
      in_first   = s == 0;
      in_last    = last_included && s == b.count - 1;
      @(negedge clk);
      in_valid = 1'b0;
      repeat (6) @(negedge clk);
    end
  endtask

  initial begin
    string   folder;
    string   kind;
    int      fd;
    burst_t  b;
    sample_t s;
    int      count;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR no +vectors given");
      $finish;
    end
    fd = $fopen({folder, "/fit.hex"}, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s/fit.hex", folder);
      $finish;
    end
    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "B") begin
        count = $fscanf(fd, "%h %h %h %h", b.channel, b.grant, b.count, b.word);
        b.first = samples.size();
        bursts.push_back(b);
      end
      else begin
        count = $fscanf(fd, "%h %h %h", s.j, s.error, s.power);
        samples.push_back(s);
      end
    end
    $fclose(fd);

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Each burst alone, its report awaited
    foreach (bursts[n]) begin
      expected.push_back(bursts[n].word);
      send(bursts[n], 1'b1);
      wait (reports == expected.size());
      @(posedge clk);
    end

    // While the report FIFO is full the engine holds one report and has
    // fetched the next context. A burst restarted on the fetched context
    // keeps the old burst's report, and one restarted on a context that is
    // still pending behind them drops it.
    burst_ready = 1'b0;
    expected.push_back(bursts[0].word);
    expected.push_back(bursts[1].word);
    send(bursts[0], 1'b1);
    send(bursts[1], 1'b1);
    repeat (300) @(posedge clk);
    send(bursts[1], 1'b0);
    send(bursts[2], 1'b1);
    send(bursts[2], 1'b0);
    send(bursts[3], 1'b1);
    burst_ready = 1'b1;
    expected.push_back(bursts[3].word);
    repeat (2000) @(posedge clk);

    if (reports != expected.size()) begin
      $display("ERROR %0d reports, expected %0d", reports, expected.size());
      errors++;
    end
    if (drops != 1) begin
      $display("ERROR %0d drops, expected 1", drops);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS dsp_fit: %0d reports, %0d drop", reports, drops);
    end
    else begin
      $display("FAIL dsp_fit: %0d errors", errors);
    end
    $finish;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always @(posedge clk) begin
    if (burst_valid && burst_ready) begin
      if (reports >= expected.size()) begin
        $display("ERROR unexpected report %h", burst_data);
        errors++;
      end
      else if (burst_data !== expected[reports]) begin
        $display("ERROR report %0d: %h, expected %h", reports, burst_data, expected[reports]);
        errors++;
      end
      reports++;
    end
    if (burst_drop === 1'b1) begin
      drops++;
    end
  end

endmodule
