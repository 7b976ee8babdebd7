// ============================================================================
// fm_dist_round.sv : accumulator to FP32 with round to nearest even
// ============================================================================

module fm_dist_round (
  input  logic [39:0] acc,
  input  logic [7:0]  exp_bias,
  output logic [31:0] distance
);

  // ==========================================================================
  // Leading zeros
  // ==========================================================================

  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd39;
    for (int i = 0; i < 40; i++) begin
      if (acc[i])
        leading_zeros = 6'(39 - i);
    end
  end

  // ==========================================================================
  // Normalize and round
  // ==========================================================================

  // The leading one is moved to bit 39. Below 24 significant bits the low
  // sixteen bits are then zero and the rounding adds nothing.
  logic [39:0] normalized;
  logic [23:0] mantissa;
  logic [23:0] mantissa_inc;
  logic        mantissa_carry;
  logic        round_up;
  logic [22:0] fraction;
  logic [7:0]  exponent;

  assign normalized = acc << leading_zeros;
  assign mantissa   = normalized[39:16];
  assign round_up   = normalized[15] && ((|normalized[14:0]) || mantissa[0]);

  fm_dist_add #(
    .WIDTH    (24),
    .SPARSE   (1'b1),
    .COMPOUND (1'b1)
  ) u_increment (
    .a         (mantissa),
    .b         (24'd0),
    .sum       (),
    .sum_inc   (mantissa_inc),
    .carry     (),
    .carry_inc (mantissa_carry)
  );

  // A carry out of the rounding leaves a zero fraction.
  assign fraction = round_up ? mantissa_inc[22:0] : mantissa[22:0];

  // The exponent field is (39 - leading_zeros) + 2 * Ea + 39, one more after
  // a carry out of the rounding. With exp_bias = 2 * Ea + 79, both values
  // come from one compound adder before the carry is known, and the carry
  // only selects.
  logic [7:0] exponent_base;
  logic [7:0] exponent_carry;

  fm_dist_add #(
    .WIDTH    (8),
    .COMPOUND (1'b1)
  ) u_exponent (
    .a         (exp_bias),
    .b         (~{2'b00, leading_zeros}),
    .sum       (exponent_base),
    .sum_inc   (exponent_carry),
    .carry     (),
    .carry_inc ()
  );

  assign exponent = (round_up && mantissa_carry) ? exponent_carry : exponent_base;

  assign distance = (acc == 40'd0) ? 32'd0 : {1'b0, exponent, fraction};

endmodule
