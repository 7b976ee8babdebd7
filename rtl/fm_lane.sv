// ============================================================================
// fm_lane.sv : one FP16 lane of the distance datapath
// ============================================================================

module fm_lane #(
  parameter bit HOLD = 1'b0
) (
  input  logic        clk,
  input  logic [15:0] query_elem,
  input  logic [15:0] desc_elem,
  output logic [5:0]  top_exp,
  input  logic [5:0]  beat_top,
  output logic [33:0] aligned
);

  // ==========================================================================
  // Element decode
  // ==========================================================================

  // The coarse difference takes a subnormal as 2m at exponent 0 rather than
  // m at exponent 1, so its exponent compare starts from the raw fields.
  // The aligned magnitudes are the same, and when both elements are
  // subnormal the difference doubles while Emax drops by one, which leaves
  // the top exponent unchanged. The products take the significand with its
  // hidden bit at the exponent max(e, 1).
  logic [4:0]  query_exp;
  logic        query_hidden;
  logic [10:0] query_significand;
  logic [4:0]  query_exp_floor;
  logic [13:0] query_mag;
  logic [4:0]  desc_exp;
  logic        desc_hidden;
  logic [10:0] desc_significand;
  logic [4:0]  desc_exp_floor;
  logic [13:0] desc_mag;

  assign query_exp         = query_elem[14:10];
  assign query_hidden      = query_exp != 5'd0;
  assign query_significand = {query_hidden, query_elem[9:0]};
  assign query_exp_floor   = {query_exp[4:1], query_exp[0] | !query_hidden};
  assign query_mag         = query_hidden ? {query_significand, 3'b000} : {query_elem[9:0], 4'b0000};
  assign desc_exp          = desc_elem[14:10];
  assign desc_hidden       = desc_exp != 5'd0;
  assign desc_significand  = {desc_hidden, desc_elem[9:0]};
  assign desc_exp_floor    = {desc_exp[4:1], desc_exp[0] | !desc_hidden};
  assign desc_mag          = desc_hidden ? {desc_significand, 3'b000} : {desc_elem[9:0], 4'b0000};

  // ==========================================================================
  // Exponent compare
  // ==========================================================================

  // One compound adder on query_exp + ~desc_exp gives both gaps and the
  // compare: sum_inc is query_exp - desc_exp, ~sum is desc_exp - query_exp.
  logic [4:0] exp_sum;
  logic [4:0] exp_sum_inc;
  logic       query_exp_larger;
  logic [4:0] query_shift;
  logic [4:0] desc_shift;
  logic [4:0] exp_max;

  fm_dist_add #(
    .WIDTH    (5),
    .COMPOUND (1'b1)
  ) u_exp_compare (
    .a         (query_exp),
    .b         (~desc_exp),
    .sum       (exp_sum),
    .sum_inc   (exp_sum_inc),
    .carry     (),
    .carry_inc (query_exp_larger)
  );

  assign query_shift = query_exp_larger ? 5'd0 : ~exp_sum;
  assign desc_shift  = query_exp_larger ? exp_sum_inc : 5'd0;
  assign exp_max     = query_exp_larger ? query_exp : desc_exp;

  // ==========================================================================
  // Coarse difference, for the top exponent
  // ==========================================================================

  // Opposite signs add the magnitudes. Equal signs take the absolute
  // difference from the same adder: a + ~b + 1 when it carries out,
  // otherwise the complement of a + ~b. The shift truncates, so this
  // difference only places the leading one of the square.
  logic [13:0] query_aligned;
  logic [13:0] desc_aligned;
  logic        same_sign;
  logic [14:0] mag_sum;
  logic [14:0] mag_sum_inc;
  logic        query_not_smaller;
  logic [14:0] difference;
  logic [14:0] difference_q;
  logic [4:0]  exp_max_q;

  assign query_aligned = query_mag >> query_shift;
  assign desc_aligned  = desc_mag >> desc_shift;
  assign same_sign     = query_elem[15] == desc_elem[15];

  fm_dist_add #(
    .WIDTH    (15),
    .COMPOUND (1'b1)
  ) u_difference (
    .a         ({1'b0, query_aligned}),
    .b         (same_sign ? ~{1'b0, desc_aligned} : {1'b0, desc_aligned}),
    .sum       (mag_sum),
    .sum_inc   (mag_sum_inc),
    .carry     (),
    .carry_inc (query_not_smaller)
  );

  always_comb begin
    if (!same_sign)
      difference = mag_sum;
    else if (query_not_smaller)
      difference = mag_sum_inc;
    else
      difference = ~mag_sum;
  end

  // ==========================================================================
  // Significand products
  // ==========================================================================

  // The square of the difference is built from the exact products of the
  // two significands, so no bit of the smaller element is lost. The gap
  // between the exponents max(e, 1) comes from a compare of its own.
  logic [4:0]  floor_sum;
  logic [4:0]  floor_sum_inc;
  logic        query_floor_larger;
  logic [21:0] query_square;
  logic [21:0] desc_square;
  logic [21:0] cross_product;
  logic [21:0] query_square_q;
  logic [21:0] desc_square_q;
  logic [21:0] cross_q;
  logic        query_larger_q;
  logic [4:0]  product_gap_q;
  logic        subtract_q;

  fm_dist_add #(
    .WIDTH    (5),
    .COMPOUND (1'b1)
  ) u_floor_compare (
    .a         (query_exp_floor),
    .b         (~desc_exp_floor),
    .sum       (floor_sum),
    .sum_inc   (floor_sum_inc),
    .carry     (),
    .carry_inc (query_floor_larger)
  );

  fm_dist_square #(
    .WIDTH (11)
  ) u_query_square (
    .value  (query_significand),
    .square (query_square)
  );

  fm_dist_square #(
    .WIDTH (11)
  ) u_desc_square (
    .value  (desc_significand),
    .square (desc_square)
  );

  fm_dist_mult #(
    .WIDTH (11)
  ) u_cross (
    .a       (query_significand),
    .b       (desc_significand),
    .product (cross_product)
  );

  always_ff @(posedge clk) begin
    difference_q   <= difference;
    exp_max_q      <= exp_max;
    query_square_q <= query_square;
    desc_square_q  <= desc_square;
    cross_q        <= cross_product;
    query_larger_q <= query_floor_larger;
    product_gap_q  <= query_floor_larger ? floor_sum_inc : ~floor_sum;
    subtract_q     <= same_sign;
  end

  // ==========================================================================
  // Square stage
  // ==========================================================================

  // P = L^2 * 2^12 -+ floor(L * S * 2^(13-g)) + floor(S^2 * 2^(12-2g)) for
  // the significands L and S at the larger and smaller exponent and the gap
  // g. A subtracted cross product enters as its complement plus one. The
  // square leaves this stage in carry-save form, and the alignment stage
  // adds the two rows.
  logic [21:0] large_square;
  logic [21:0] small_square;
  logic [35:0] large_term;
  logic [35:0] cross_term;
  logic [35:0] small_term;
  logic [34:0] cross_shifted;
  logic [33:0] small_shifted;
  logic [35:0] square_sum_row;
  logic [35:0] square_carry_row;
  logic [35:0] square_sum_q;
  logic [35:0] square_carry_q;
  logic [4:0]  square_exp_q;

  assign large_square  = query_larger_q ? query_square_q : desc_square_q;
  assign small_square  = query_larger_q ? desc_square_q : query_square_q;
  assign cross_shifted = {cross_q, 13'd0} >> product_gap_q;
  assign small_shifted = {small_square, 12'd0} >> {product_gap_q, 1'b0};
  assign large_term    = {2'b00, large_square, 12'd0};
  assign cross_term    = subtract_q ? ~{1'b0, cross_shifted} : {1'b0, cross_shifted};
  assign small_term    = {2'b00, small_shifted};

  fm_dist_csa #(
    .ROWS  (4),
    .WIDTH (36)
  ) u_square_csa (
    .rows  ({{35'd0, subtract_q}, small_term, cross_term, large_term}),
    .sum   (square_sum_row),
    .carry (square_carry_row)
  );

  // The top exponent, in halves, is Emax plus the position of the leading
  // one of the coarse difference. A zero difference counts as 1.
  logic [3:0] lead;

  always_comb begin
    lead = 4'd0;
    for (int i = 1; i < 15; i++) begin
      if (difference_q[i])
        lead = 4'(i);
    end
  end

  assign top_exp = (difference_q == 15'd0) ? 6'd1 : {1'b0, exp_max_q} + {2'b00, lead};

  always_ff @(posedge clk) begin
    square_sum_q   <= square_sum_row;
    square_carry_q <= square_carry_row;
    square_exp_q   <= (exp_max_q == 5'd0) ? 5'd1 : exp_max_q;
  end

  // ==========================================================================
  // Hold for a split beat
  // ==========================================================================

  // With two passes per beat the first pass waits here one cycle, until the
  // second pass has given its top exponents to the beat maximum.
  logic [35:0] ready_sum;
  logic [35:0] ready_carry;
  logic [4:0]  ready_exp;

  if (HOLD) begin : g_hold
    logic [35:0] hold_sum_q;
    logic [35:0] hold_carry_q;
    logic [4:0]  hold_exp_q;

    always_ff @(posedge clk) begin
      hold_sum_q   <= square_sum_q;
      hold_carry_q <= square_carry_q;
      hold_exp_q   <= square_exp_q;
    end

    assign ready_sum   = hold_sum_q;
    assign ready_carry = hold_carry_q;
    assign ready_exp   = hold_exp_q;
  end else begin : g_direct
    assign ready_sum   = square_sum_q;
    assign ready_carry = square_carry_q;
    assign ready_exp   = square_exp_q;
  end

  logic [35:0] ready_square;

  fm_dist_add #(
    .WIDTH  (36),
    .SPARSE (1'b1)
  ) u_square_add (
    .a         (ready_sum),
    .b         (ready_carry),
    .sum       (ready_square),
    .sum_inc   (),
    .carry     (),
    .carry_inc ()
  );

  // ==========================================================================
  // Alignment to the beat exponent
  // ==========================================================================

  // A = (P << 26) >> 2u with u = beat_top - Emax. The square lies below
  // 2^(2u+8), so A fits in 34 bits. A gap of 31 or more clears the lane,
  // and so does a wrapped gap, which only a zero difference can give.
  logic [5:0]  beat_gap;
  logic [4:0]  shift;
  logic        clear;
  logic [35:0] align_square_q;
  logic [4:0]  shift_q;
  logic        clear_q;

  assign beat_gap = beat_top - {1'b0, ready_exp};
  assign clear    = beat_gap >= 6'd31;
  assign shift    = beat_gap[4:0];

  always_ff @(posedge clk) begin
    align_square_q <= ready_square;
    shift_q        <= shift;
    clear_q        <= clear;
  end

  // ==========================================================================
  // Aligned square, into the first tree stage
  // ==========================================================================

  logic [61:0] shifted;

  assign shifted = {align_square_q, 26'd0} >> {shift_q, 1'b0};
  assign aligned = clear_q ? 34'd0 : shifted[33:0];

endmodule
