// ============================================================================
// fm_dist_square.sv : unsigned squarer
// ============================================================================

module fm_dist_square #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Row i holds value[i] at bit 2i and the cross products value[i]*value[j]
  // (j > i) at bit i+j+1. Rows i and i+ROWS do not overlap, so they share
  // one row.
  localparam int ROWS = WIDTH / 2 + 1;

  logic [ROWS*2*WIDTH-1:0] rows;

  always_comb begin
    rows = '0;
    for (int i = 0; i < WIDTH; i++) begin
      rows[2*WIDTH*(i%ROWS) + 2*i] = value[i];
      for (int j = i + 1; j < WIDTH; j++)
        rows[2*WIDTH*(i%ROWS) + i + j + 1] = value[i] & value[j];
    end
  end

  // ==========================================================================
  // Reduction and final add
  // ==========================================================================

  logic [2*WIDTH-1:0] sum_row;
  logic [2*WIDTH-1:0] carry_row;

  fm_dist_csa #(
    .ROWS  (ROWS),
    .WIDTH (2 * WIDTH)
  ) u_csa (
    .rows  (rows),
    .sum   (sum_row),
    .carry (carry_row)
  );

  fm_dist_add #(
    .WIDTH  (2 * WIDTH),
    .SPARSE (1'b1)
  ) u_add (
    .a         (sum_row),
    .b         (carry_row),
    .sum       (square),
    .sum_inc   (),
    .carry     (),
    .carry_inc ()
  );

endmodule
