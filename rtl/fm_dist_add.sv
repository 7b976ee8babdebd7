// ============================================================================
// fm_dist_add.sv : compound prefix adder, sum and sum plus one
// ============================================================================

module fm_dist_add #(
  parameter int WIDTH    = 16,
  parameter bit SPARSE   = 1'b0,
  parameter bit COMPOUND = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_inc,
  output logic             carry,
  output logic             carry_inc
);

  // Kogge-Stone by default. COMPOUND adds the outputs for a carry in of 1.
  // SPARSE selects Han-Carlson, which runs the tree
  // on the odd bits only and adds one level for the even bits, for about
  // half the cells.
  localparam int LEVELS = $clog2(WIDTH);
  localparam int STAGES = SPARSE ? LEVELS + 1 : LEVELS;

  function automatic bit merges(int level, int bit_index);
    if (!SPARSE)
      return bit_index >= (1 << level);
    if (level < LEVELS)
      return bit_index % 2 == 1 && bit_index >= (1 << level);
    return bit_index % 2 == 0 && bit_index >= 2;
  endfunction

  function automatic int distance(int level);
    return (SPARSE && level == LEVELS) ? 1 : (1 << level);
  endfunction

  // ==========================================================================
  // Prefix tree
  // ==========================================================================

  // ABC maps the whole flat netlist to one delay target, the slowest
  // path's, so it trades a prefix tree for a ripple chain wherever a stage
  // looks slack against that path. Keeping each level's signals holds the
  // tree's depth through ABC. The synthesis script releases the attribute
  // once ABC has mapped, and then removes every cell whose output nothing
  // reads, such as a kept bit that ABC's mapping computes again from
  // earlier levels.
  (* keep *) logic [WIDTH-1:0] generate_bits  [STAGES+1];
  (* keep *) logic [WIDTH-1:0] propagate_bits [STAGES+1];

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  // Each level is written as whole vectors, which Icarus compiles many
  // times faster than one assignment a bit.
  function automatic logic [WIDTH-1:0] merge_mask(int level);
    logic [WIDTH-1:0] mask;
    for (int i = 0; i < WIDTH; i++)
      mask[i] = merges(level, i);
    return mask;
  endfunction

  for (genvar l = 0; l < STAGES; l++) begin : g_level
    localparam logic [WIDTH-1:0] MERGE = merge_mask(l);

    assign generate_bits[l+1]  = generate_bits[l] | (MERGE & propagate_bits[l] & (generate_bits[l] << distance(l)));

    // The last level's group propagate is read only by the sums for a
    // carry in of 1.
    if (l < STAGES - 1 || COMPOUND) begin : g_propagate
      assign propagate_bits[l+1] = propagate_bits[l] & (~MERGE | (propagate_bits[l] << distance(l)));
    end else begin : g_no_propagate
      assign propagate_bits[l+1] = '0;
    end
  end

  // ==========================================================================
  // Sums with carry in 0 and 1
  // ==========================================================================

  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  assign group_generate  = generate_bits[STAGES];
  assign group_propagate = propagate_bits[STAGES];

  assign sum   = propagate_bits[0] ^ {group_generate[WIDTH-2:0], 1'b0};
  assign carry = group_generate[WIDTH-1];

  if (COMPOUND) begin : g_compound
    assign sum_inc   = propagate_bits[0] ^ {group_generate[WIDTH-2:0] | group_propagate[WIDTH-2:0], 1'b1};
    assign carry_inc = group_generate[WIDTH-1] | group_propagate[WIDTH-1];
  end else begin : g_single
    assign sum_inc   = '0;
    assign carry_inc = 1'b0;
  end

endmodule
