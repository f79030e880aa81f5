// =============================================================================
// ceq_mult.sv
// Two-stage pipelined multiplier
// =============================================================================

module ceq_mult #(
  parameter int A_W      = 12,
  parameter int B_W      = 12,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int DROP     = 0
) (
  input  logic                    clk,
  input  logic [A_W-1:0]          a,
  input  logic [B_W-1:0]          b,
  output logic [A_W+B_W-DROP-1:0] product
);

  // Unsigned operands get a zero sign bit, so both are signed. Radix-4 Booth
  // digits of b select 0, a or 2a, inverted when negative.
  localparam int N      = A_SIGNED ? A_W : A_W + 1;
  localparam int M      = B_SIGNED ? B_W : B_W + 1;
  localparam int P_W    = N + M;
  localparam int DIGITS = (M + 1) / 2;
  localparam int ROWS   = DIGITS + 2;

  // Rows left after each level of 3:2 compression
  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [N-1:0]   a_ext;
  logic [M-1:0]   b_ext;
  logic [P_W-1:0] rows [LEVELS+1][ROWS];
  logic [A_W+B_W-1:0] sum_row;
  logic [A_W+B_W-1:0] carry_row;

  assign a_ext = N'(a);
  assign b_ext = M'(b);

  // ---------------------------------------------------------------------------
  // Stage 1: Booth partial products and carry-save tree
  // ---------------------------------------------------------------------------

  logic [M+1:0]   b_pad;
  logic [P_W-1:0] constant_row;

  // b with a zero below bit 0 and its sign repeated above
  assign b_pad = {b_ext[M-1], b_ext, 1'b0};

  // Sign extension of each row is replaced by its inverted sign bit and the
  // constant -sum(2^(N+2k))
  always_comb begin
    constant_row = '0;
    for (int k = 0; k < DIGITS; k++) begin
      constant_row = constant_row - (P_W'(1) << (N + 2 * k));
    end
  end

  always_comb begin
    logic         one;
    logic         two;
    logic         negative;
    logic [N:0]   magnitude;
    logic [N:0]   partial;

    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        rows[l][r] = '0;
      end
    end

    for (int k = 0; k < DIGITS; k++) begin
      one       = b_pad[2*k+1] ^ b_pad[2*k];
      two       = (b_pad[2*k+2] & ~b_pad[2*k+1] & ~b_pad[2*k]) | (~b_pad[2*k+2] & b_pad[2*k+1] & b_pad[2*k]);
      negative  = b_pad[2*k+2];
      magnitude = one ? {a_ext[N-1], a_ext} : (two ? {a_ext, 1'b0} : '0);
      partial   = negative ? ~magnitude : magnitude;
      for (int i = 0; i < N; i++) begin
        rows[0][k][2*k+i] = partial[i];
      end
      rows[0][k][2*k+N]     = ~partial[N];
      rows[0][DIGITS][2*k]  = negative;
    end

    rows[0][DIGITS+1] = constant_row;

    // Each group of three rows becomes a sum row and a shifted carry row
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < ROWS / 3; g++) begin
        if (3 * g + 2 < rows_after(l)) begin
          rows[l+1][2*g]   = rows[l][3*g] ^ rows[l][3*g+1] ^ rows[l][3*g+2];
          rows[l+1][2*g+1] = ((rows[l][3*g] & rows[l][3*g+1]) |
                              (rows[l][3*g] & rows[l][3*g+2]) |
                              (rows[l][3*g+1] & rows[l][3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < rows_after(l) % 3) begin
          rows[l+1][2*(rows_after(l)/3)+r] = rows[l][3*(rows_after(l)/3)+r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_row   <= (A_W+B_W)'(rows[LEVELS][0]);
    carry_row <= (A_W+B_W)'(rows[LEVELS][1]);
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry-propagate add
  // ---------------------------------------------------------------------------

  logic [A_W+B_W-DROP-1:0] total;

  assign total = (A_W+B_W-DROP)'((sum_row + carry_row) >> DROP);

  always_ff @(posedge clk) begin
    product <= total;
  end

endmodule
