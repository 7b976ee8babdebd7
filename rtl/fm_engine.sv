// ============================================================================
// fm_engine.sv : traversal engine for two trees of one query
// ============================================================================

module fm_engine #(
  parameter int ENGINE     = 0,
  parameter int LEAF_DEPTH = 2,
  parameter int CAND_DEPTH = 16,
  parameter int CREDITS    = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  // Tree rows
  input  logic         tw_valid,
  input  logic         tw_leaf,
  input  logic [7:0]   tw_row,
  input  logic [127:0] tw_data,

  // Query rows
  input  logic         qw_valid,
  input  logic [6:0]   qw_addr,
  input  logic [63:0]  qw_data,
  output logic         qw_ready,

  // Query start
  input  logic         start_valid,
  input  logic [2:0]   start_slot,
  input  logic [9:0]   start_limit,
  output logic         start_ready,

  // Requests to the crossbar
  output logic         req_valid,
  output logic [1:0]   req_slice,
  output logic [9:0]   req_index,
  output logic [2:0]   req_slot,
  output logic [7:0]   req_stamp,
  input  logic         req_ready,
  input  logic [3:0]   credit,
  input  logic [7:0]   stamp,

  // Query end
  output logic         done_valid,
  output logic [2:0]   done_slot,
  output logic [9:0]   done_count,

  // Search cut at 4,096 engine cycles, one pulse
  output logic         search_cut
);

  localparam int LEAF_WIDTH        = 3 + 3 + 60;
  localparam int CAND_WIDTH        = 3 + 8;
  localparam int CREDIT_WIDTH      = $clog2(CREDITS + 1);
  localparam int OUTSTANDING_WIDTH = $clog2(6 * LEAF_DEPTH + 4 * CAND_DEPTH + 2);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    RUN
  } phase_t;

  phase_t      phase;
  logic [2:0]  query_slot;
  logic [9:0]  limit;
  logic [9:0]  remaining;

  logic        advance;
  logic        search_end;
  logic        start_search;

  // ==========================================================================
  // Query register
  // ==========================================================================

  // The query is copied into flip-flops before its search starts, so that
  // a node row selects its element in the cycle of its SRAM read. A single
  // copy is kept. The next query is copied in the 18 cycles after the
  // current search ends, while the slices work on the candidates still
  // buffered. That costs about one cycle of search_cycles, against some
  // 2,000 cells for a second copy.
  logic [63:0] query_row [16];
  logic [3:0]  load_row;
  logic        load_read;
  logic        capture_valid;
  logic [3:0]  capture_row;
  logic [63:0] query_rdata;

  assign load_read = (phase == LOAD) & !qw_valid;
  assign qw_ready  = 1'b1;

  fm_sram_128x64 u_query (
    .clk   (clk),
    .ce    (qw_valid | load_read),
    .we    (qw_valid),
    .addr  (qw_valid ? qw_addr : {query_slot, load_row}),
    .wdata (qw_data),
    .rdata (query_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= load_read;
    end
  end

  always_ff @(posedge clk) begin
    capture_row <= load_row;
  end

  // One clock gate per row replaces 1,024 hold multiplexers
  for (genvar r = 0; r < 16; r++) begin : g_query_row
    logic        row_clk;
    logic [63:0] row_data;

    fm_clock_gate u_gate (
      .clk     (clk),
      .en      ((capture_valid && capture_row == 4'(r)) || rst),
      .test_en (scan_mode),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_data <= query_rdata;
    end

    assign query_row[r] = row_data;
  end

  // ==========================================================================
  // Query control
  // ==========================================================================

  logic warm;
  logic parity;

  assign start_ready  = (phase == IDLE) & !rst;
  assign start_search = load_read & (load_row == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start_valid && start_limit != 10'd0) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          if (start_search) begin
            phase <= RUN;
          end
        end
        RUN: begin
          if (search_end) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start_valid) begin
      query_slot <= start_slot;
      limit      <= start_limit;
      load_row   <= 4'd0;
    end else if (load_read) begin
      load_row <= load_row + 4'd1;
    end
  end

  // The first cycle of a search only reads the root of the first tree.
  // Engine cycle 0 follows it.
  always_ff @(posedge clk) begin
    if (start_search) begin
      warm   <= 1'b1;
      parity <= 1'b1;
    end else if (advance) begin
      warm   <= 1'b0;
      parity <= ~parity;
    end
  end

  // ==========================================================================
  // Descent slots
  // ==========================================================================

  logic [1:0]  active;
  logic [1:0]  slot_tree;
  logic [8:0]  slot_ref [2];
  logic [14:0] slot_key [2];

  logic        cycle_valid;
  logic        cycle_over;
  logic        act_node;
  logic        act_leaf;
  logic        act_idle;
  logic        stall;
  logic        pop;
  logic        leaf_full;

  logic [63:0] node_rdata [2];
  logic [63:0] leaf_rdata [2];
  logic [63:0] node_data;
  logic [63:0] leaf_data;

  assign cycle_valid = (phase == RUN) & !warm & !cycle_over;
  assign act_node    = cycle_valid & active[parity] & !slot_ref[parity][8];
  assign act_leaf    = cycle_valid & active[parity] & slot_ref[parity][8];
  assign act_idle    = cycle_valid & !active[parity];
  assign stall       = act_leaf & leaf_full;
  assign advance     = (phase == RUN) & !stall;

  // Pipeline registers that only move with the engine run on a gated clock
  logic pipe_clk;

  fm_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (advance || rst),
    .test_en (scan_mode),
    .gclk    (pipe_clk)
  );

  assign node_data = slot_tree[parity] ? node_rdata[1] : node_rdata[0];
  assign leaf_data = slot_tree[parity] ? leaf_rdata[1] : leaf_rdata[0];

  // Node step, element select
  logic [5:0]  dimension;
  logic [63:0] element_row;
  logic [15:0] element;

  assign dimension   = node_data[63:58];
  assign element_row = query_row[dimension[5:2]];
  assign element     = element_row[{dimension[1:0], 4'b0000} +: 16];

  logic        node_late;
  logic [15:0] element_hold;
  logic [15:0] threshold_hold;
  logic [8:0]  left_hold;
  logic [8:0]  right_hold;
  logic        tree_hold;
  logic [14:0] key_hold;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      node_late <= 1'b0;
    end else begin
      node_late <= act_node;
    end
  end

  always_ff @(posedge pipe_clk) begin
    element_hold   <= element;
    threshold_hold <= node_data[57:42];
    left_hold      <= node_data[41:33];
    right_hold     <= node_data[32:24];
    tree_hold      <= slot_tree[parity];
    key_hold       <= slot_key[parity];
  end

  // Node step, compare
  // The compare runs in the next engine cycle, when the same slot presents
  // its next row address, so that the SRAM read and the element select
  // have the whole first cycle.
  logic       go_left;
  logic [8:0] near_child;
  logic [8:0] far_child;

  fm_fp16_cmp u_compare (
    .a    (element_hold),
    .b    (threshold_hold),
    .less (go_left)
  );

  assign near_child = go_left ? left_hold : right_hold;
  assign far_child  = go_left ? right_hold : left_hold;

  // Leaf step
  logic [2:0] leaf_count;
  logic [2:0] take;
  logic       limit_reached;

  assign leaf_count    = (leaf_data[63:61] == 3'd7) ? 3'd6 : leaf_data[63:61];
  assign limit_reached = (remaining <= {7'd0, leaf_count});
  assign take          = limit_reached ? remaining[2:0] : leaf_count;

  // Idle step
  logic        head_valid;
  logic [14:0] head_key;
  logic        head_tree;
  logic [8:0]  head_ref;

  assign pop = advance & act_idle & head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 2'b00;
    end else if (start_search) begin
      active <= 2'b11;
    end else if (search_end) begin
      active <= 2'b00;
    end else if (advance) begin
      if (act_leaf) begin
        active[parity] <= 1'b0;
      end
      if (pop) begin
        active[parity] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_search) begin
      slot_tree   <= 2'b10;
      slot_ref[0] <= 9'd0;
      slot_ref[1] <= 9'd0;
      slot_key[0] <= 15'd0;
      slot_key[1] <= 15'd0;
    end else if (advance) begin
      if (node_late) begin
        slot_ref[~parity] <= near_child;
      end
      if (pop) begin
        slot_tree[parity] <= head_tree;
        slot_ref[parity]  <= head_ref;
        slot_key[parity]  <= head_key;
      end
    end
  end

  // Candidate count
  always_ff @(posedge clk) begin
    if (phase == IDLE && start_valid) begin
      remaining <= start_limit;
    end else if (advance && act_leaf) begin
      remaining <= remaining - {7'd0, take};
    end
  end

  // ==========================================================================
  // Search end
  // ==========================================================================

  logic [6:1]  push_valid;
  logic        exhausted;
  logic [12:0] cycle_count;

  // The state seen at the start of a cycle is the state after the previous
  // one. Both slots idle with nothing queued or in flight there ends the
  // search as if at the end of that cycle. The same test comes first after
  // engine cycle 4,095, so a search that has run out at that point is not
  // reported as cut.
  assign exhausted  = (phase == RUN) & !warm & (active == 2'b00) & !head_valid & (push_valid == 6'd0);
  assign cycle_over = cycle_count[12];
  assign search_end = (advance & act_leaf & limit_reached) | exhausted | ((phase == RUN) & cycle_over);

  always_ff @(posedge clk) begin
    if (start_search) begin
      cycle_count <= 13'd0;
    end else if (advance && cycle_valid) begin
      cycle_count <= cycle_count + 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_cut <= 1'b0;
    end else begin
      search_cut <= (phase == RUN) & cycle_over & !exhausted;
    end
  end

  // ==========================================================================
  // Far child key, pushed six engine cycles after its node step
  // ==========================================================================

  logic [9:0]  branch_delay [1:5];
  logic [14:0] far_key_base;
  logic        far_key_round;

  always_ff @(posedge pipe_clk) begin
    if (rst || search_end) begin
      push_valid <= '0;
    end else begin
      push_valid <= {push_valid[5:1], act_node};
    end
  end

  always_ff @(posedge pipe_clk) begin
    branch_delay[1] <= {tree_hold, far_child};
    for (int i = 2; i <= 5; i++) begin
      branch_delay[i] <= branch_delay[i-1];
    end
  end

  // Stages in engine cycles n+1 to n+5, key valid in n+6
  fm_key_path u_key (
    .clk       (pipe_clk),
    .element   (element_hold),
    .threshold (threshold_hold),
    .key_in    (key_hold),
    .key_base  (far_key_base),
    .key_round (far_key_round)
  );

  // ==========================================================================
  // Priority queue
  // ==========================================================================

  fm_pqueue u_queue (
    .clk        (clk),
    .rst        (rst),
    .clear      (search_end),
    .push_valid (advance & push_valid[6]),
    .push_key   (far_key_base),
    .push_round (far_key_round),
    .push_tree  (branch_delay[5][9]),
    .push_ref   (branch_delay[5][8:0]),
    .pop        (pop),
    .head_valid (head_valid),
    .head_key   (head_key),
    .head_tree  (head_tree),
    .head_ref   (head_ref)
  );

  // ==========================================================================
  // Tree memories
  // ==========================================================================

  // The slot of the next engine cycle presents its row address. During a
  // stall the previous address is read again, because the row it returns
  // is still needed and a read with ce low leaves the output undefined.
  logic       read_valid;
  logic [8:0] read_ref;
  logic       read_leaf;
  logic       read_tree;
  logic [7:0] read_addr;
  logic       held_valid;
  logic       held_leaf;
  logic       held_tree;
  logic [7:0] held_addr;
  logic       select_valid;
  logic       select_leaf;
  logic       select_tree;
  logic [7:0] select_addr;

  assign read_valid = (phase == RUN) & active[~parity];
  assign read_ref   = node_late ? near_child : slot_ref[~parity];
  assign read_leaf  = read_ref[8];
  assign read_tree  = slot_tree[~parity];
  assign read_addr  = read_ref[7:0];

  always_ff @(posedge pipe_clk) begin
    held_valid <= read_valid;
    held_leaf  <= read_leaf;
    held_tree  <= read_tree;
    held_addr  <= read_addr;
  end

  assign select_valid = advance ? read_valid : ((phase == RUN) & held_valid);
  assign select_leaf  = advance ? read_leaf : held_leaf;
  assign select_tree  = advance ? read_tree : held_tree;
  assign select_addr  = advance ? read_addr : held_addr;

  for (genvar t = 0; t < 2; t++) begin : g_tree
    logic node_read;
    logic leaf_read;

    assign node_read = select_valid & !select_leaf & (select_tree == 1'(t));
    assign leaf_read = select_valid & select_leaf & (select_tree == 1'(t));

    fm_sram_256x64 u_node (
      .clk   (clk),
      .ce    ((tw_valid & !tw_leaf) | node_read),
      .we    (tw_valid & !tw_leaf),
      .addr  (tw_valid ? tw_row : select_addr),
      .wdata (tw_data[64*t +: 64]),
      .rdata (node_rdata[t])
    );

    fm_sram_256x64 u_leaf (
      .clk   (clk),
      .ce    ((tw_valid & tw_leaf) | leaf_read),
      .we    (tw_valid & tw_leaf),
      .addr  (tw_valid ? tw_row : select_addr),
      .wdata (tw_data[64*t +: 64]),
      .rdata (leaf_rdata[t])
    );
  end

  // ==========================================================================
  // Leaf FIFO
  // ==========================================================================

  logic                  leaf_push;
  logic                  leaf_pop;
  logic                  leaf_empty;
  logic [LEAF_WIDTH-1:0] leaf_head;
  logic [2:0]            head_slot;
  logic [2:0]            head_take;
  logic [9:0]            head_index [6];
  logic [5:0]            drained;
  logic [5:0]            pending;
  logic [5:0]            eligible;
  logic [5:0]            chosen;
  logic [3:0]            cand_full;

  assign leaf_push = advance & act_leaf & (take != 3'd0);

  fm_fifo #(
    .WIDTH (LEAF_WIDTH),
    .DEPTH (LEAF_DEPTH)
  ) u_leaf_fifo (
    .clk       (clk),
    .rst       (rst),
    .scan_mode (scan_mode),
    .push      (leaf_push),
    .push_data ({query_slot, take, leaf_data[59:0]}),
    .pop       (leaf_pop),
    .head      (leaf_head),
    .empty     (leaf_empty),
    .full      (leaf_full)
  );

  assign head_slot = leaf_head[65:63];
  assign head_take = leaf_head[62:60];

  // Drain, one index per cycle
  // The first index whose slice buffer has room moves, unless an earlier
  // index of the same slice is still waiting. A full buffer then holds
  // back only its own slice, and each slice sees its indices in cut order.
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      head_index[j] = leaf_head[59 - 10 * j -: 10];
      pending[j]    = !leaf_empty & (3'(j) < head_take) & !drained[j];
    end
    for (int j = 0; j < 6; j++) begin
      eligible[j] = pending[j] & !cand_full[head_index[j][1:0]];
      for (int k = 0; k < j; k++) begin
        if (pending[k] && head_index[k][1:0] == head_index[j][1:0]) begin
          eligible[j] = 1'b0;
        end
      end
    end
    chosen = eligible & ~(eligible - 6'd1);
  end

  assign leaf_pop = (pending != 6'd0) & ((pending & ~chosen) == 6'd0);

  always_ff @(posedge clk) begin
    if (rst || leaf_pop) begin
      drained <= 6'd0;
    end else begin
      drained <= drained | chosen;
    end
  end

  // ==========================================================================
  // Candidate buffers, one per slice
  // ==========================================================================

  logic [9:0]            drain_index;
  logic [3:0]            cand_push;
  logic [3:0]            cand_pop;
  logic [3:0]            cand_empty;
  logic [CAND_WIDTH-1:0] cand_head [4];

  always_comb begin
    drain_index = 10'd0;
    for (int j = 0; j < 6; j++) begin
      if (chosen[j]) begin
        drain_index = head_index[j];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign cand_push[s] = (chosen != 6'd0) & (drain_index[1:0] == 2'(s));

    fm_fifo #(
      .WIDTH (CAND_WIDTH),
      .DEPTH (CAND_DEPTH)
    ) u_cand (
      .clk       (clk),
      .rst       (rst),
      .scan_mode (scan_mode),
      .push      (cand_push[s]),
      .push_data ({head_slot, drain_index[9:2]}),
      .pop       (cand_pop[s]),
      .head      (cand_head[s]),
      .empty     (cand_empty[s]),
      .full      (cand_full[s])
    );
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [CREDIT_WIDTH-1:0] credit_count [4];
  logic [3:0]              issuable;
  logic [3:0]              rotated;
  logic [1:0]              turn;
  logic [1:0]              offset_pick;
  logic [1:0]              pick;
  logic                    load;
  logic                    depart;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      issuable[s] = !cand_empty[s] & (credit_count[s] != '0);
    end
  end

  // Round-robin over the slices, starting after the last one served
  assign rotated = (issuable >> turn) | (issuable << (3'd4 - {1'b0, turn}));

  always_comb begin
    offset_pick = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        offset_pick = 2'(i);
      end
    end
  end

  assign pick     = offset_pick + turn;
  assign load     = (issuable != 4'd0) & (!req_valid | req_ready);
  assign depart   = req_valid & req_ready;
  assign cand_pop = load ? (4'd1 << pick) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      turn      <= 2'd0;
    end else begin
      if (load) begin
        req_valid <= 1'b1;
        turn      <= pick + 2'd1;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      req_slice <= pick;
      req_index <= {cand_head[pick][7:0], pick};
      req_slot  <= cand_head[pick][10:8];
    end
  end

  // The stamp register takes stamp + 1 in every cycle, so it equals stamp
  // in the cycle in which a request leaves (req_valid and req_ready), and
  // that count is the one a request carries.
  always_ff @(posedge clk) begin
    req_stamp <= stamp + 8'd1;
  end

  // Credits
  for (genvar s = 0; s < 4; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit_count[s] <= CREDIT_WIDTH'(CREDITS);
      end else if (cand_pop[s] && !credit[s]) begin
        credit_count[s] <= credit_count[s] - 1'b1;
      end else if (credit[s] && !cand_pop[s]) begin
        credit_count[s] <= credit_count[s] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Query end
  // ==========================================================================

  // A query is done when its search has ended and its last request has
  // left the output register. Searches of later queries can end first.
  // Leaf counts and the end of a search are taken one cycle late, away from
  // the leaf read, and a candidate needs more than one cycle to reach the
  // output register, so a count never goes below zero.
  logic                         leaf_event;
  logic [2:0]                   leaf_take;
  logic                         end_event;
  logic [7:0]                   waiting;
  // Packed, since each element is written from a generate block of its
  // own: as unpacked arrays, the RTL reader and synthesis grouped their
  // bits into different words, and the register comparison paired the wrong
  // bits (sign-off rtl check on the first top layout).
  logic [7:0][OUTSTANDING_WIDTH-1:0] outstanding;
  logic [7:0][9:0]                   total;
  logic [7:0]                   finished;
  logic [2:0]                   finished_slot;
  logic                         zero_start;

  assign zero_start = (phase == IDLE) & start_valid & (start_limit == 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_event <= 1'b0;
      end_event  <= 1'b0;
    end else begin
      leaf_event <= advance & act_leaf;
      end_event  <= search_end;
    end
  end

  always_ff @(posedge clk) begin
    leaf_take <= take;
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      finished[s] = waiting[s] & (outstanding[s] == '0);
    end
    finished_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (finished[s]) begin
        finished_slot = 3'(s);
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_query
    logic taken;
    logic departed;

    assign taken    = leaf_event & (query_slot == 3'(s));
    assign departed = depart & (req_slot == 3'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        waiting[s]     <= 1'b0;
        outstanding[s] <= '0;
      end else begin
        if ((end_event && query_slot == 3'(s)) || (zero_start && start_slot == 3'(s))) begin
          waiting[s] <= 1'b1;
        end else if (finished[s] && finished_slot == 3'(s)) begin
          waiting[s] <= 1'b0;
        end
        outstanding[s] <= outstanding[s] + (taken ? OUTSTANDING_WIDTH'(leaf_take) : '0) - OUTSTANDING_WIDTH'(departed);
      end
    end

    always_ff @(posedge clk) begin
      if (end_event && query_slot == 3'(s)) begin
        total[s] <= limit - remaining;
      end else if (zero_start && start_slot == 3'(s)) begin
        total[s] <= 10'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= (finished != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    done_slot  <= finished_slot;
    done_count <= total[finished_slot];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The checks start after eight edges in reset in a row. From a random start
  // the reset pipeline holds arbitrary values for up to four edges, and the
  // registers that the checks read are defined only after a settled reset.
  bit [3:0] reset_length = 4'd0;
  bit       reset_seen   = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      if (reset_length != 4'd8)
        reset_length <= reset_length + 4'd1;
    end else begin
      reset_length <= 4'd0;
    end
    if (reset_length == 4'd8)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(tw_valid && phase != IDLE))
        else $error("fm_engine %0d: tree write during a search", ENGINE);
      for (int s = 0; s < 4; s++) begin
        assert (!(credit[s] && credit_count[s] == CREDIT_WIDTH'(CREDITS)))
          else $error("fm_engine %0d: credit returned to slice %0d beyond %0d", ENGINE, s, CREDITS);
      end
    end
  end

endmodule
