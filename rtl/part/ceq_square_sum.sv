// =============================================================================
// ceq_square_sum.sv
// Two-stage pipelined sum of two squares
// =============================================================================

module ceq_square_sum #(
  parameter int IN_W = 12,
  parameter int DROP = 0
) (
  input  logic                   clk,
  input  logic [IN_W-1:0]        a,
  input  logic [IN_W-1:0]        b,
  output logic [2*IN_W-DROP-1:0] sum
);

  // Each square is taken of the magnitude, written as y + s with y = x ^ s,
  // so (y + s)^2 = y^2 + s (2y + 1). The square of y is folded: the cross
  // terms y_i y_j appear once at column i+j+1.
  localparam int K    = IN_W - 1;
  localparam int S_W  = 2 * IN_W;
  localparam int ROWS = 2 * K + 2;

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

  logic [K-1:0]   y_a;
  logic [K-1:0]   y_b;
  logic           s_a;
  logic           s_b;
  logic [S_W-1:0] rows [LEVELS+1][ROWS];

  assign s_a = a[IN_W-1];
  assign s_b = b[IN_W-1];
  assign y_a = a[K-1:0] ^ {K{s_a}};
  assign y_b = b[K-1:0] ^ {K{s_b}};

  // ---------------------------------------------------------------------------
  // Stage 1: folded partial products and carry-save tree
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        rows[l][r] = '0;
      end
    end

    for (int i = 0; i < K; i++) begin
      rows[0][i][2*i]     = y_a[i];
      rows[0][K+i][2*i]   = y_b[i];
      for (int j = i + 1; j < K; j++) begin
        rows[0][i][i+j+1]   = y_a[i] & y_a[j];
        rows[0][K+i][i+j+1] = y_b[i] & y_b[j];
      end
    end

    // Magnitude corrections s (2y + 1)
    rows[0][2*K]   = s_a ? S_W'({y_a, 1'b1}) : '0;
    rows[0][2*K+1] = s_b ? S_W'({y_b, 1'b1}) : '0;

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

  logic [S_W-1:0] sum_row;
  logic [S_W-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= rows[LEVELS][0];
    carry_row <= rows[LEVELS][1];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry-propagate add
  // ---------------------------------------------------------------------------

  logic [S_W-DROP-1:0] total;

  assign total = (S_W-DROP)'((sum_row + carry_row) >> DROP);

  always_ff @(posedge clk) begin
    sum <= total;
  end

endmodule
