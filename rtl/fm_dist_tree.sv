// ============================================================================
// fm_dist_tree.sv : two-stage adder tree over the lanes
// ============================================================================

module fm_dist_tree #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic [LANES*34-1:0] aligned,
  input  logic                add_previous,
  output logic [37:0]         sum
);

  // ==========================================================================
  // Stage 1: carry-save reduction of the lanes
  // ==========================================================================

  logic [LANES*38-1:0] lane_rows;
  logic [37:0]         sum_row;
  logic [37:0]         carry_row;
  logic [37:0]         sum_row_q;
  logic [37:0]         carry_row_q;

  for (genvar i = 0; i < LANES; i++) begin : g_row
    assign lane_rows[38*i +: 38] = {4'b0000, aligned[34*i +: 34]};
  end

  fm_dist_csa #(
    .ROWS  (LANES),
    .WIDTH (38)
  ) u_lane_csa (
    .rows  (lane_rows),
    .sum   (sum_row),
    .carry (carry_row)
  );

  always_ff @(posedge clk) begin
    sum_row_q   <= sum_row;
    carry_row_q <= carry_row;
  end

  // ==========================================================================
  // Stage 2: beat sum
  // ==========================================================================

  // With 8 lanes a beat takes two passes. The second pass adds the sum held
  // from the first, so that the beat sum is complete before the
  // accumulation shifts it.
  logic [37:0] add_a;
  logic [37:0] add_b;
  logic [37:0] beat_sum;
  logic [37:0] sum_q;

  if (LANES == 16) begin : g_one_pass
    assign add_a = sum_row_q;
    assign add_b = carry_row_q;
  end else begin : g_two_passes
    fm_dist_csa #(
      .ROWS  (3),
      .WIDTH (38)
    ) u_pass_csa (
      .rows  ({add_previous ? sum_q : 38'd0, carry_row_q, sum_row_q}),
      .sum   (add_a),
      .carry (add_b)
    );
  end

  fm_dist_add #(
    .WIDTH  (38),
    .SPARSE (1'b1)
  ) u_add (
    .a         (add_a),
    .b         (add_b),
    .sum       (beat_sum),
    .sum_inc   (),
    .carry     (),
    .carry_inc ()
  );

  always_ff @(posedge clk) begin
    sum_q <= beat_sum;
  end

  assign sum = sum_q;

endmodule
