// ============================================================================
// fm_pqueue.sv : 16-entry sorted priority queue of branches
// ============================================================================

module fm_pqueue #(
  parameter int DEPTH     = 16,
  parameter int KEY_WIDTH = 15,
  parameter int REF_WIDTH = 9
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,

  input  logic                 push_valid,
  input  logic [KEY_WIDTH-1:0] push_key,
  input  logic                 push_round,
  input  logic                 push_tree,
  input  logic [REF_WIDTH-1:0] push_ref,

  input  logic                 pop,
  output logic                 head_valid,
  output logic [KEY_WIDTH-1:0] head_key,
  output logic                 head_tree,
  output logic [REF_WIDTH-1:0] head_ref
);

  localparam int ENTRY_WIDTH = KEY_WIDTH + 1 + REF_WIDTH;

  logic [DEPTH-1:0]       valid;
  // Packed, since each entry is written from a generate block of its own
  // (see the query counters in fm_engine)
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [DEPTH+1:0]       rank;
  logic [ENTRY_WIDTH-1:0] push_entry;
  logic [KEY_WIDTH-1:0]   key_up;
  logic                   do_pop;

  // The new key is push_key + push_round, the rounding increment of the
  // key path, which is never set on an infinite or NaN key. Both values are
  // compared, so the increment stays off the compare path.
  assign key_up     = push_key + 1'b1;
  assign push_entry = {push_round ? key_up : push_key, push_tree, push_ref};
  assign do_pop     = pop & valid[0];

  // Log-depth a >= b
  function automatic logic not_below(logic [KEY_WIDTH-1:0] a, logic [KEY_WIDTH-1:0] b);
    logic [KEY_WIDTH:0] greater;
    logic [KEY_WIDTH:0] equal;
    greater = {1'b0, a & ~b};
    equal   = {1'b1, ~(a ^ b)};
    for (int width = 1; width <= KEY_WIDTH; width *= 2) begin
      for (int i = 0; i + width <= KEY_WIDTH; i += 2 * width) begin
        greater[i] = greater[i+width] | (equal[i+width] & greater[i]);
        equal[i]   = equal[i+width] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  // Insertion point
  // rank[i+1] is set when the new entry goes after entry i. It goes after
  // every valid entry with a key not above its own, so equal keys leave in
  // push order and a full queue drops the latest of the equal largest keys.
  assign rank[0]       = 1'b1;
  assign rank[DEPTH+1] = 1'b0;

  for (genvar i = 0; i < DEPTH; i++) begin : g_rank
    logic [KEY_WIDTH-1:0] key;

    assign key       = entry[i][ENTRY_WIDTH-1 -: KEY_WIDTH];
    assign rank[i+1] = valid[i] & (not_below(push_key, key) | (push_round & (key_up == key)));
  end

  // Entry update
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] lower;
    logic [ENTRY_WIDTH-1:0] upper;
    logic                   pop_new;

    if (i == 0) begin : g_first
      assign lower   = push_entry;
      assign pop_new = 1'b1;
    end else begin : g_lower
      assign lower   = entry[i-1];
      assign pop_new = rank[i+1];
    end

    if (i == DEPTH - 1) begin : g_last
      assign upper = entry[i];
    end else begin : g_upper
      assign upper = entry[i+1];
    end

    always_ff @(posedge clk) begin
      if (do_pop & push_valid) begin
        if (rank[i+2]) begin
          entry[i] <= upper;
        end else if (pop_new) begin
          entry[i] <= push_entry;
        end
      end else if (do_pop) begin
        entry[i] <= upper;
      end else if (push_valid & !rank[i+1]) begin
        if (rank[i]) begin
          entry[i] <= push_entry;
        end else begin
          entry[i] <= lower;
        end
      end
    end
  end

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else if (do_pop && !push_valid) begin
      valid <= valid >> 1;
    end else if (push_valid && !do_pop) begin
      valid <= {valid[DEPTH-2:0], 1'b1};
    end
  end

  assign head_valid = valid[0];
  assign head_key   = entry[0][ENTRY_WIDTH-1 -: KEY_WIDTH];
  assign head_tree  = entry[0][REF_WIDTH];
  assign head_ref   = entry[0][REF_WIDTH-1:0];

endmodule
