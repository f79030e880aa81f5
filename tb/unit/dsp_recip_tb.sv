// =============================================================================
// dsp_recip_tb.sv
// Reciprocal and equalizer against reference vectors
// =============================================================================

`timescale 1ps/1ps

module dsp_recip_tb;

  import ceq_pkg::*;

  localparam int W = COEF_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #471 clk = ~clk;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         in_valid = 1'b0;
  logic [W-1:0] in_h_i = '0;
  logic [W-1:0] in_h_q = '0;
  logic [45:0]  in_side = '0;
  logic         gain_valid;
  logic [W-1:0] gain_i;
  logic [W-1:0] gain_q;
  logic [4:0]   exponent;
  logic [6:0]   level;
  logic [45:0]  gain_side;
  logic [13:0]  z_i;
  logic [13:0]  z_q;

  ceq_recip #(.SIDE_W(46)) u_recip (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_h_i       (in_h_i),
    .in_h_q       (in_h_q),
    .in_side      (in_side),
    .out_valid    (gain_valid),
    .out_g_i      (gain_i),
    .out_g_q      (gain_q),
    .out_exponent (exponent),
    .out_level    (level),
    .out_side     (gain_side)
  );

  ceq_equalizer u_equalizer (
    .clk      (clk),
    .y_i      (gain_side[29:15]),
    .y_q      (gain_side[14:0]),
    .g_i      (gain_i),
    .g_q      (gain_q),
    .exponent (exponent),
    .z_i      (z_i),
    .z_q      (z_q)
  );

  // ===========================================================================
  // Vectors
  // ===========================================================================

  typedef struct {
    logic [W-1:0] h_i;
    logic [W-1:0] h_q;
    logic [14:0]  y_i;
    logic [14:0]  y_q;
    logic [W-1:0] g_i;
    logic [W-1:0] g_q;
    logic [4:0]   exponent;
    logic [13:0]  z_i;
    logic [13:0]  z_q;
    logic [6:0]   level;
  } vector_t;

  vector_t vectors [$];
  int      errors = 0;
  int      checked_gain = 0;
  int      checked_z = 0;
  int      z_index [$];

  initial begin
    string   folder;
    int      fd;
    vector_t v;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR no +vectors given");
      $finish;
    end
    fd = $fopen({folder, "/recip.hex"}, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s/recip.hex", folder);
      $finish;
    end
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h %h %h", v.h_i, v.h_q, v.y_i, v.y_q, v.g_i, v.g_q,
                   v.exponent, v.z_i, v.z_q, v.level) == 10) begin
      vectors.push_back(v);
    end
    $fclose(fd);
    if (vectors.size() == 0) begin
      $display("ERROR no vectors read");
      $finish;
    end

    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // One vector in every cycle, then a drain
    for (int n = 0; n < vectors.size(); n++) begin
      in_valid <= 1'b1;
      in_h_i   <= vectors[n].h_i;
      in_h_q   <= vectors[n].h_q;
      in_side  <= {16'(n), vectors[n].y_i, vectors[n].y_q};
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (30) @(posedge clk);

    if (checked_gain != vectors.size() || checked_z != vectors.size()) begin
      $display("ERROR checked %0d gains and %0d samples of %0d", checked_gain, checked_z, vectors.size());
      errors++;
    end
    if (errors == 0) begin
      $display("PASS dsp_recip W=%0d: %0d vectors", W, vectors.size());
    end
    else begin
      $display("FAIL dsp_recip W=%0d: %0d errors", W, errors);
    end
    $finish;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  always @(posedge clk) begin
    if (gain_valid) begin
      int n;
      n = int'(gain_side[45:30]);
      // A zero estimate leaves the exponent free, since its mantissa is zero
      if (gain_i !== vectors[n].g_i || gain_q !== vectors[n].g_q ||
          (exponent !== vectors[n].exponent && (vectors[n].h_i != '0 || vectors[n].h_q != '0)) ||
          level !== vectors[n].level) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR vector %0d H (%h, %h): G (%h, %h) e %0d level %h, expected (%h, %h) e %0d level %h",
                   n, vectors[n].h_i, vectors[n].h_q, gain_i, gain_q, exponent, level,
                   vectors[n].g_i, vectors[n].g_q, vectors[n].exponent, vectors[n].level);
        end
      end
      checked_gain++;
      z_index.push_back(n);
    end
  end

  // The equalizer output follows its input by four cycles
  logic valid_z [1:4];

  always @(posedge clk) begin
    valid_z[1] <= gain_valid;
    for (int k = 2; k <= 4; k++) begin
      valid_z[k] <= valid_z[k-1];
    end
    if (valid_z[4] === 1'b1) begin
      int n;
      n = z_index.pop_front();
      if (z_i !== vectors[n].z_i || z_q !== vectors[n].z_q) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR vector %0d Z (%h, %h), expected (%h, %h)", n, z_i, z_q, vectors[n].z_i, vectors[n].z_q);
        end
      end
      checked_z++;
    end
  end

endmodule
