// ============================================================================
// fm_dist_acc.sv : beat accumulation with exponent alignment
// ============================================================================

module fm_dist_acc (
  input  logic        acc_clk,
  input  logic        tree_clk,
  input  logic        plan_valid,
  input  logic        plan_first,
  input  logic [5:0]  beat_exp,
  input  logic [37:0] beat_sum,
  output logic [39:0] acc,
  output logic [7:0]  exp_bias
);

  // ==========================================================================
  // Shift plan, beside the second tree stage
  // ==========================================================================

  // The accumulator exponent is the running maximum of the beat exponents,
  // so the shift of the next accumulation is known one cycle early. At most
  // one operand is shifted: the accumulator when the beat exponent is
  // larger, otherwise the beat sum. Exponents are halves of the spec's, and
  // a shift of 20 halves or more clears the operand.
  logic [5:0] run_exp_q;
  logic       beat_exp_larger;
  logic [5:0] next_exp;
  logic [5:0] exp_gap;
  logic [4:0] shift;
  logic       plan_first_q;
  logic       shift_acc_q;
  logic [4:0] shift_q;
  logic [5:0] plan_exp_q;

  assign beat_exp_larger = beat_exp > run_exp_q;
  assign next_exp        = (plan_first || beat_exp_larger) ? beat_exp : run_exp_q;
  assign exp_gap         = beat_exp_larger ? beat_exp - run_exp_q : run_exp_q - beat_exp;
  assign shift           = plan_first ? 5'd0 : (exp_gap >= 6'd20) ? 5'd20 : 5'(exp_gap);

  always_ff @(posedge tree_clk) begin
    if (plan_valid)
      run_exp_q <= next_exp;
    plan_first_q <= plan_first;
    shift_acc_q  <= beat_exp_larger && !plan_first;
    shift_q      <= shift;
    plan_exp_q   <= next_exp;
  end

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  // The accumulator has its own clock gate, open for each complete beat sum.
  // Beside it the FP32 exponent bias 2 * Ea + 79 is kept for the rounding.
  logic [39:0] acc_q;
  logic [7:0]  exp_bias_q;
  logic [39:0] shifted_operand;
  logic [39:0] other_operand;
  logic [39:0] acc_next;

  assign shifted_operand = (shift_acc_q ? acc_q : {2'b00, beat_sum}) >> {shift_q, 1'b0};
  assign other_operand   = plan_first_q ? 40'd0 : shift_acc_q ? {2'b00, beat_sum} : acc_q;

  fm_dist_add #(
    .WIDTH (40)
  ) u_add (
    .a         (shifted_operand),
    .b         (other_operand),
    .sum       (acc_next),
    .sum_inc   (),
    .carry     (),
    .carry_inc ()
  );

  always_ff @(posedge acc_clk) begin
    acc_q      <= acc_next;
    exp_bias_q <= {1'b0, plan_exp_q, 1'b0} + 8'd79;
  end

  assign acc      = acc_q;
  assign exp_bias = exp_bias_q;

endmodule
