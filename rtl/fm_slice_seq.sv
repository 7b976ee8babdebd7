// ============================================================================
// fm_slice_seq.sv : request FIFO, read sequence, writes and credits
// ============================================================================

module fm_slice_seq #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         req_in_valid,
  input  logic [9:0]   req_in_index,
  input  logic [2:0]   req_in_slot,
  input  logic         req_in_engine,
  input  logic [7:0]   req_in_stamp,

  input  logic         ld_in_valid,
  input  logic         ld_in_query,
  input  logic [9:0]   ld_in_addr,
  output logic         hold_load,

  output logic [3:0]   bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic         query_ce,
  output logic         query_we,
  output logic [5:0]   query_addr,

  output logic         read,
  output logic         read_first,
  output logic         read_last,

  input  logic         ret_load,
  output logic [9:0]   ret_index,
  output logic [2:0]   ret_slot,
  output logic         ret_engine,
  output logic [7:0]   ret_stamp,

  output logic [1:0]   req_credit,
  output logic         ld_credit
);

  localparam int PASSES      = 16 / LANES;
  localparam int PHASES      = 4 * PASSES;
  localparam int PHASE_WIDTH = $clog2(PHASES);
  localparam int PASS_WIDTH  = $clog2(PASSES);

  typedef struct packed {
    logic [9:0] index;
    logic [2:0] slot;
    logic       engine;
    logic [7:0] stamp;
  } request_t;

  // ==========================================================================
  // Request FIFO
  // ==========================================================================

  // Eight entries hold every request that the two engines' credits allow.
  // A request that arrives at an idle slice bypasses the FIFO.
  request_t   fifo_q [8];
  logic [2:0] fifo_wr_ptr_q;
  logic [2:0] fifo_rd_ptr_q;
  logic [3:0] fifo_count_q;
  logic       fifo_empty;
  request_t   req_in;
  request_t   head;
  logic       head_valid;
  logic       start;
  logic       push;
  logic       pop;

  assign req_in.index  = req_in_index;
  assign req_in.slot   = req_in_slot;
  assign req_in.engine = req_in_engine;
  assign req_in.stamp  = req_in_stamp;

  assign fifo_empty = fifo_count_q == 4'd0;
  assign head       = fifo_empty ? req_in : fifo_q[fifo_rd_ptr_q];
  assign head_valid = !fifo_empty || req_in_valid;
  assign push       = req_in_valid && !(start && fifo_empty);
  assign pop        = start && !fifo_empty;

  always_ff @(posedge clk) begin
    if (push)
      fifo_q[fifo_wr_ptr_q] <= req_in;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_ptr_q <= 3'd0;
      fifo_rd_ptr_q <= 3'd0;
      fifo_count_q  <= 4'd0;
    end else begin
      if (push)
        fifo_wr_ptr_q <= fifo_wr_ptr_q + 3'd1;
      if (pop)
        fifo_rd_ptr_q <= fifo_rd_ptr_q + 3'd1;
      fifo_count_q <= fifo_count_q + 4'(push) - 4'(pop);
    end
  end

  // ==========================================================================
  // Write holding register
  // ==========================================================================

  logic       hold_valid_q;
  logic       hold_query_q;
  logic [9:0] hold_addr_q;
  logic       write;

  assign hold_load = ld_in_valid && (!hold_valid_q || write);

  always_ff @(posedge clk) begin
    if (rst)
      hold_valid_q <= 1'b0;
    else if (hold_load)
      hold_valid_q <= 1'b1;
    else if (write)
      hold_valid_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_query_q <= ld_in_query;
      hold_addr_q  <= ld_in_addr;
    end
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================

  // A request reads one beat every PASSES cycles. Writes and new requests
  // take only the cycles between requests, and a waiting write goes first.
  logic                   run_q;
  logic [PHASE_WIDTH-1:0] phase_q;
  logic [1:0]             cur_bank_q;
  logic [5:0]             cur_row_q;
  logic [2:0]             cur_slot_q;
  logic                   free;
  logic [1:0]             beat;
  logic [1:0]             read_bank;
  logic [5:0]             read_row;
  logic [2:0]             read_slot;

  assign free  = !run_q;
  assign write = free && hold_valid_q;
  assign start = free && !hold_valid_q && head_valid;

  if (PASSES == 1) begin : g_full_beat
    assign read = start || run_q;
    assign beat = start ? 2'd0 : phase_q;
  end else begin : g_split_beat
    assign read = start || (run_q && phase_q[PASS_WIDTH-1:0] == '0);
    assign beat = start ? 2'd0 : phase_q[PHASE_WIDTH-1:PASS_WIDTH];
  end

  assign read_first = start;
  assign read_last  = read && beat == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q   <= 1'b0;
      phase_q <= '0;
    end else if (start) begin
      run_q   <= 1'b1;
      phase_q <= PHASE_WIDTH'(1);
    end else if (run_q) begin
      run_q   <= phase_q != PHASE_WIDTH'(PHASES - 1);
      phase_q <= phase_q + PHASE_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cur_bank_q <= head.index[9:8];
      cur_row_q  <= head.index[7:2];
      cur_slot_q <= head.slot;
    end
  end

  assign read_bank = start ? head.index[9:8] : cur_bank_q;
  assign read_row  = start ? head.index[7:2] : cur_row_q;
  assign read_slot = start ? head.slot : cur_slot_q;

  // ==========================================================================
  // Memory controls
  // ==========================================================================

  logic map_write;
  logic query_write;

  assign map_write   = write && !hold_query_q;
  assign query_write = write && hold_query_q;

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_ce[b] = (read && read_bank == 2'(b)) || (map_write && hold_addr_q[9:8] == 2'(b));
  end

  assign bank_we    = map_write;
  assign bank_addr  = write ? hold_addr_q[7:0] : {read_row, beat};
  assign query_ce   = read || query_write;
  assign query_we   = query_write;
  assign query_addr = write ? hold_addr_q[5:0] : {1'b0, read_slot, beat};

  // ==========================================================================
  // Tags of requests in the datapath
  // ==========================================================================

  // At most three requests are between their start and their return.
  request_t   tag_q [4];
  logic [1:0] tag_wr_ptr_q;
  logic [1:0] tag_rd_ptr_q;

  always_ff @(posedge clk) begin
    if (start)
      tag_q[tag_wr_ptr_q] <= head;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wr_ptr_q <= 2'd0;
      tag_rd_ptr_q <= 2'd0;
    end else begin
      if (start)
        tag_wr_ptr_q <= tag_wr_ptr_q + 2'd1;
      if (ret_load)
        tag_rd_ptr_q <= tag_rd_ptr_q + 2'd1;
    end
  end

  request_t ret_tag;

  assign ret_tag    = tag_q[tag_rd_ptr_q];
  assign ret_index  = ret_tag.index;
  assign ret_slot   = ret_tag.slot;
  assign ret_engine = ret_tag.engine;
  assign ret_stamp  = ret_tag.stamp;

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [1:0] req_credit_q;
  logic       ld_credit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_credit_q <= 2'b00;
      ld_credit_q  <= 1'b0;
    end else begin
      req_credit_q <= {start && head.engine, start && !head.engine};
      ld_credit_q  <= write;
    end
  end

  assign req_credit = req_credit_q;
  assign ld_credit  = ld_credit_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The check starts after eight edges in reset in a row, because the
  // registers it reads are defined only after a settled reset.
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

  always_ff @(posedge clk) begin
    if (!rst && reset_seen)
      assert (!(push && !pop && fifo_count_q == 4'd8));
  end

endmodule
