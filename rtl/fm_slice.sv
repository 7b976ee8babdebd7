// ============================================================================
// fm_slice.sv : distance slice, a quarter of the map
// ============================================================================

module fm_slice #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  input  logic         ld_valid,
  input  logic         ld_query,
  input  logic [9:0]   ld_addr,
  input  logic [255:0] ld_data,
  output logic         ld_credit,

  input  logic         req_valid,
  input  logic [9:0]   req_index,
  input  logic [2:0]   req_slot,
  input  logic         req_engine,
  input  logic [7:0]   req_stamp,
  output logic [1:0]   req_credit,

  output logic         ret_valid,
  output logic [31:0]  ret_distance,
  output logic [9:0]   ret_index,
  output logic [2:0]   ret_slot,
  output logic         ret_engine,
  output logic [7:0]   ret_stamp
);

  // LANES is 16 or 8. With 8 lanes each beat takes two passes.
  localparam int PASSES = 16 / LANES;

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The port reset is already registered at the top. One more register
  // keeps the fanout local, and scan mode holds the reset inactive.
  logic reset_q;
  logic rst;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign rst = reset_q && !scan_mode;

  // Chain tails are connected to scan_out when the scan chains are stitched.
  assign scan_out = 2'b00;

  // ==========================================================================
  // Request input register
  // ==========================================================================

  logic       req_in_valid_q;
  logic [9:0] req_in_index_q;
  logic [2:0] req_in_slot_q;
  logic       req_in_engine_q;
  logic [7:0] req_in_stamp_q;

  always_ff @(posedge clk) begin
    req_in_valid_q  <= req_valid && !rst;
    req_in_index_q  <= req_index;
    req_in_slot_q   <= req_slot;
    req_in_engine_q <= req_engine;
    req_in_stamp_q  <= req_stamp;
  end

  // ==========================================================================
  // Write input and holding registers
  // ==========================================================================

  // A write waits in the input register while the holding register is
  // still waiting for a free memory cycle. The two ld_credit credits make
  // sure that no third write arrives before one of them is done.
  logic         ld_in_clk;
  logic         ld_in_valid_q;
  logic         ld_in_query_q;
  logic [9:0]   ld_in_addr_q;
  logic [255:0] ld_in_data_q;
  logic         hold_load;
  logic         hold_clk;
  logic [255:0] hold_data_q;

  fm_clock_gate u_ld_in_gate (
    .clk     (clk),
    .en      (ld_valid || rst),
    .test_en (scan_mode),
    .gclk    (ld_in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      ld_in_valid_q <= 1'b0;
    else
      ld_in_valid_q <= ld_valid || (ld_in_valid_q && !hold_load);
  end

  always_ff @(posedge ld_in_clk) begin
    ld_in_query_q <= ld_query;
    ld_in_addr_q  <= ld_addr;
    ld_in_data_q  <= ld_data;
  end

  fm_clock_gate u_hold_gate (
    .clk     (clk),
    .en      (hold_load || rst),
    .test_en (scan_mode),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data_q <= ld_in_data_q;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [3:0] bank_ce;
  logic       bank_we;
  logic [7:0] bank_addr;
  logic       query_ce;
  logic       query_we;
  logic [5:0] query_addr;
  logic       read;
  logic       read_first;
  logic       read_last;
  logic       ret_load;
  logic [9:0] tag_index;
  logic [2:0] tag_slot;
  logic       tag_engine;
  logic [7:0] tag_stamp;

  fm_slice_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk           (clk),
    .rst           (rst),
    .req_in_valid  (req_in_valid_q),
    .req_in_index  (req_in_index_q),
    .req_in_slot   (req_in_slot_q),
    .req_in_engine (req_in_engine_q),
    .req_in_stamp  (req_in_stamp_q),
    .ld_in_valid   (ld_in_valid_q),
    .ld_in_query   (ld_in_query_q),
    .ld_in_addr    (ld_in_addr_q),
    .hold_load     (hold_load),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .query_ce      (query_ce),
    .query_we      (query_we),
    .query_addr    (query_addr),
    .read          (read),
    .read_first    (read_first),
    .read_last     (read_last),
    .ret_load      (ret_load),
    .ret_index     (tag_index),
    .ret_slot      (tag_slot),
    .ret_engine    (tag_engine),
    .ret_stamp     (tag_stamp),
    .req_credit    (req_credit),
    .ld_credit     (ld_credit)
  );

  // ==========================================================================
  // Beat control pipeline
  // ==========================================================================

  // Valid and beat flags run on the free clock with reset. The data beside
  // them runs on gated clocks and has no reset. The pass flag marks the
  // second half of a beat when there are 8 lanes.
  logic mem_valid_q;
  logic mem_first_q;
  logic mem_last_q;
  logic beat_valid_q;
  logic beat_first_q;
  logic beat_last_q;
  logic second_pass_q;
  logic lane_valid;
  logic diff_valid_q;
  logic diff_pass_q;
  logic diff_first_q;
  logic diff_last_q;
  logic square_valid_q;
  logic square_pass_q;
  logic square_first_q;
  logic square_last_q;
  logic ready_valid;
  logic ready_pass;
  logic ready_first;
  logic ready_last;
  logic align_valid_q;
  logic align_pass_q;
  logic align_first_q;
  logic align_last_q;
  logic tree_valid_q;
  logic tree_pass_q;
  logic tree_first_q;
  logic tree_last_q;
  logic tree_last_pass;
  logic sum_valid_q;
  logic sum_last_q;
  logic acc_valid_q;
  logic acc_last_q;
  logic hold_stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_valid_q    <= 1'b0;
      beat_valid_q   <= 1'b0;
      diff_valid_q   <= 1'b0;
      square_valid_q <= 1'b0;
      align_valid_q  <= 1'b0;
      tree_valid_q   <= 1'b0;
      sum_valid_q    <= 1'b0;
      acc_valid_q    <= 1'b0;
    end else begin
      mem_valid_q    <= read;
      beat_valid_q   <= mem_valid_q;
      diff_valid_q   <= lane_valid;
      square_valid_q <= diff_valid_q;
      align_valid_q  <= ready_valid;
      tree_valid_q   <= align_valid_q;
      sum_valid_q    <= tree_valid_q && tree_last_pass;
      acc_valid_q    <= sum_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    mem_first_q    <= read_first;
    mem_last_q     <= read_last;
    diff_pass_q    <= second_pass_q;
    diff_first_q   <= beat_first_q;
    diff_last_q    <= beat_last_q;
    square_pass_q  <= diff_pass_q;
    square_first_q <= diff_first_q;
    square_last_q  <= diff_last_q;
    align_pass_q   <= ready_pass;
    align_first_q  <= ready_first;
    align_last_q   <= ready_last;
    tree_pass_q    <= align_pass_q;
    tree_first_q   <= align_first_q;
    tree_last_q    <= align_last_q;
    sum_last_q     <= tree_last_q;
    acc_last_q     <= sum_last_q;
  end

  // The beat flags stay for the second pass of a split beat.
  always_ff @(posedge clk) begin
    if (mem_valid_q) begin
      beat_first_q <= mem_first_q;
      beat_last_q  <= mem_last_q;
    end
  end

  if (PASSES == 1) begin : g_one_pass
    assign second_pass_q    = 1'b0;
    assign ready_valid      = square_valid_q;
    assign ready_pass       = square_pass_q;
    assign ready_first      = square_first_q;
    assign ready_last       = square_last_q;
    assign hold_stage_valid = 1'b0;
    assign tree_last_pass   = 1'b1;
  end else begin : g_two_passes
    logic hold_valid_q;
    logic hold_pass_q;
    logic hold_first_q;
    logic hold_last_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pass_q <= 1'b0;
        hold_valid_q  <= 1'b0;
      end else begin
        second_pass_q <= beat_valid_q;
        hold_valid_q  <= square_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      hold_pass_q  <= square_pass_q;
      hold_first_q <= square_first_q;
      hold_last_q  <= square_last_q;
    end

    assign ready_valid      = hold_valid_q;
    assign ready_pass       = hold_pass_q;
    assign ready_first      = hold_first_q;
    assign ready_last       = hold_last_q;
    assign hold_stage_valid = square_valid_q;
    assign tree_last_pass   = tree_pass_q;
  end

  assign lane_valid = beat_valid_q || second_pass_q;
  assign ret_load   = acc_valid_q && acc_last_q;

  // ==========================================================================
  // Clock gates of the datapath
  // ==========================================================================

  logic beat_clk;
  logic tree_clk;
  logic tree_enable;

  // The beat register also loads when a split beat moves its upper half
  // down for the second pass (beat_valid_q with 8 lanes).
  logic beat_shift;

  assign beat_shift = (PASSES == 2) && beat_valid_q;

  fm_clock_gate u_beat_gate (
    .clk     (clk),
    .en      (mem_valid_q || beat_shift || rst),
    .test_en (scan_mode),
    .gclk    (beat_clk)
  );

  assign tree_enable = lane_valid
                    || diff_valid_q
                    || square_valid_q
                    || hold_stage_valid
                    || ready_valid
                    || align_valid_q
                    || tree_valid_q
                    || rst;

  fm_clock_gate u_tree_gate (
    .clk     (clk),
    .en      (tree_enable),
    .test_en (scan_mode),
    .gclk    (tree_clk)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [255:0] desc_beat;
  logic [255:0] query_beat;

  fm_bank_read #(
    .LANES (LANES)
  ) u_bank_read (
    .clk        (clk),
    .beat_clk   (beat_clk),
    .beat_shift (beat_shift),
    .bank_ce    (bank_ce),
    .bank_we    (bank_we),
    .bank_addr  (bank_addr),
    .query_ce   (query_ce),
    .query_we   (query_we),
    .query_addr (query_addr),
    .write_data (hold_data_q),
    .desc_beat  (desc_beat),
    .query_beat (query_beat)
  );

  // ==========================================================================
  // Lanes and beat exponent
  // ==========================================================================

  logic [LANES*6-1:0]  lane_top;
  logic [5:0]          beat_top;
  logic [5:0]          tree_top;
  logic [LANES*34-1:0] aligned;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    fm_lane #(
      .HOLD (PASSES == 2)
    ) u_lane (
      .clk        (tree_clk),
      .query_elem (query_beat[16*i +: 16]),
      .desc_elem  (desc_beat[16*i +: 16]),
      .top_exp    (lane_top[6*i +: 6]),
      .beat_top   (beat_top),
      .aligned    (aligned[34*i +: 34])
    );
  end

  fm_dist_exp #(
    .LANES (LANES)
  ) u_exp (
    .clk        (tree_clk),
    .lane_top   (lane_top),
    .align_pass (ready_pass),
    .beat_top   (beat_top),
    .tree_top   (tree_top)
  );

  // ==========================================================================
  // Adder tree, accumulation and rounding
  // ==========================================================================

  logic [37:0] beat_sum;
  logic [39:0] acc;
  logic [7:0]  exp_bias;
  logic [31:0] distance;

  fm_dist_tree #(
    .LANES (LANES)
  ) u_tree (
    .clk          (tree_clk),
    .aligned      (aligned),
    .add_previous (tree_pass_q),
    .sum          (beat_sum)
  );

  logic acc_clk;

  fm_clock_gate u_acc_gate (
    .clk     (clk),
    .en      (sum_valid_q || rst),
    .test_en (scan_mode),
    .gclk    (acc_clk)
  );

  fm_dist_acc u_acc (
    .acc_clk    (acc_clk),
    .tree_clk   (tree_clk),
    .plan_valid (tree_valid_q && tree_last_pass),
    .plan_first (tree_first_q),
    .beat_exp   (tree_top),
    .beat_sum   (beat_sum),
    .acc        (acc),
    .exp_bias   (exp_bias)
  );

  fm_dist_round u_round (
    .acc      (acc),
    .exp_bias (exp_bias),
    .distance (distance)
  );

  // ==========================================================================
  // Slice output register
  // ==========================================================================

  logic        ret_valid_q;
  logic [31:0] ret_distance_q;
  logic [9:0]  ret_index_q;
  logic [2:0]  ret_slot_q;
  logic        ret_engine_q;
  logic [7:0]  ret_stamp_q;

  always_ff @(posedge clk) begin
    if (rst)
      ret_valid_q <= 1'b0;
    else
      ret_valid_q <= ret_load;
  end

  always_ff @(posedge clk) begin
    if (ret_load) begin
      ret_distance_q <= distance;
      ret_index_q    <= tag_index;
      ret_slot_q     <= tag_slot;
      ret_engine_q   <= tag_engine;
      ret_stamp_q    <= tag_stamp;
    end
  end

  assign ret_valid    = ret_valid_q;
  assign ret_distance = ret_distance_q;
  assign ret_index    = ret_index_q;
  assign ret_slot     = ret_slot_q;
  assign ret_engine   = ret_engine_q;
  assign ret_stamp    = ret_stamp_q;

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
      assert (!(ld_valid && ld_in_valid_q && !hold_load));
  end

endmodule
