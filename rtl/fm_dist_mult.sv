// ============================================================================
// fm_dist_mult.sv : unsigned multiplier for the lane products
// ============================================================================

module fm_dist_mult #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [2*WIDTH-1:0] product
);

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic [WIDTH*2*WIDTH-1:0] rows;

  always_comb begin
    rows = '0;
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++)
        rows[2*WIDTH*i + i + j] = a[j] & b[i];
    end
  end

  // ==========================================================================
  // Reduction and final add
  // ==========================================================================

  logic [2*WIDTH-1:0] sum_row;
  logic [2*WIDTH-1:0] carry_row;

  fm_dist_csa #(
    .ROWS  (WIDTH),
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
    .sum       (product),
    .sum_inc   (),
    .carry     (),
    .carry_inc ()
  );

endmodule
