// ============================================================================
// fm_dist_csa.sv : carry-save reduction of rows to two
// ============================================================================

module fm_dist_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Each level takes the rows three at a time into full adders and passes
  // the remainder on. Carries out of the top bit are dropped, which is exact
  // because the callers size WIDTH for the full sum.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++)
      count = 2 * (count / 3) + count % 3;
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

  // The levels are written as one procedure over a working array, which
  // Icarus compiles many times faster than an array of nets.
  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  always_comb begin
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < ROWS; r++)
        level_rows[l][r] = '0;
    end

    for (int r = 0; r < ROWS; r++)
      level_rows[0][r] = rows[WIDTH*r +: WIDTH];

    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < rows_after(l) / 3; g++) begin
        level_rows[l+1][2*g]   = level_rows[l][3*g] ^ level_rows[l][3*g+1] ^ level_rows[l][3*g+2];
        level_rows[l+1][2*g+1] = ((level_rows[l][3*g] & level_rows[l][3*g+1])
                                  | (level_rows[l][3*g] & level_rows[l][3*g+2])
                                  | (level_rows[l][3*g+1] & level_rows[l][3*g+2])) << 1;
      end
      for (int r = 0; r < rows_after(l) % 3; r++)
        level_rows[l+1][2*(rows_after(l)/3)+r] = level_rows[l][3*(rows_after(l)/3)+r];
    end
  end

  assign sum   = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
