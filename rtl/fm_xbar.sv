// ============================================================================
// fm_xbar.sv : request and return crossbar between engines and slices
// ============================================================================

module fm_xbar (
  input  logic                  clk,
  input  logic                  rst,

  // Engine requests
  input  logic [1:0]            engine_req_valid,
  input  logic [1:0][1:0]       engine_req_slice,
  input  logic [1:0][9:0]       engine_req_index,
  input  logic [1:0][2:0]       engine_req_slot,
  input  logic [1:0][7:0]       engine_req_stamp,
  output logic [1:0]            engine_req_ready,
  output logic [1:0][3:0]       engine_credit,

  // Slice requests
  output logic [3:0]            slice_req_valid,
  output logic [3:0][9:0]       slice_req_index,
  output logic [3:0][2:0]       slice_req_slot,
  output logic [3:0]            slice_req_engine,
  output logic [3:0][7:0]       slice_req_stamp,
  input  logic [3:0][1:0]       slice_req_credit,

  // Slice returns
  input  logic [3:0]            slice_ret_valid,
  input  logic [3:0][31:0]      slice_ret_distance,
  input  logic [3:0][9:0]       slice_ret_index,
  input  logic [3:0][2:0]       slice_ret_slot,
  input  logic [3:0][7:0]       slice_ret_stamp,

  // Merge
  output logic                  ret_valid,
  output logic [1:0]            ret_slice,
  output logic [31:0]           ret_distance,
  output logic [9:0]            ret_index,
  output logic [2:0]            ret_slot,
  output logic [7:0]            ret_stamp
);

  typedef struct packed {
    logic [1:0] slice;
    logic [9:0] index;
    logic [2:0] slot;
    logic [7:0] stamp;
  } request_t;

  // Distances are never negative, so the FP32 sign is not carried.
  typedef struct packed {
    logic [30:0] distance;
    logic [9:0]  index;
    logic [2:0]  slot;
    logic [7:0]  stamp;
  } return_t;

  // Data registers beside valid bits load without enable to save the
  // multiplexers, and are read only with their valid bit.

  // --------------------------------------------------------------------------
  // Request arbitration (cycle 1)
  // --------------------------------------------------------------------------

  // A request that loses arbitration waits in its engine's holding register
  // and drops req_ready, so req_ready is a register output.
  logic [1:0]           hold_valid;
  request_t [1:0]       hold;
  logic [1:0]           current_valid;
  request_t [1:0]       current;
  logic [1:0]           grant;
  logic [3:0]           last_engine;
  logic [3:0]           arbitrated_valid;
  request_t [3:0]       arbitrated;
  logic [3:0]           arbitrated_engine;

  for (genvar e = 0; e < 2; e++) begin : g_engine_in
    assign current_valid[e] = hold_valid[e] | engine_req_valid[e];
    assign current[e]       = hold_valid[e] ? hold[e] : {engine_req_slice[e], engine_req_index[e], engine_req_slot[e], engine_req_stamp[e]};
    assign engine_req_ready[e] = ~hold_valid[e];
  end

  // Both engines on one slice: the engine that did not win last time goes
  assign grant[0] = current_valid[0] & ~(current_valid[1] & (current[1].slice == current[0].slice) & ~last_engine[current[0].slice]);
  assign grant[1] = current_valid[1] & ~(current_valid[0] & (current[0].slice == current[1].slice) & last_engine[current[1].slice]);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 2'b0;
    end else begin
      hold_valid <= current_valid & ~grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!hold_valid[e]) begin
        hold[e] <= current[e];
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_arbitrate
    logic [1:0] target;

    assign target[0] = grant[0] & (current[0].slice == 2'(s));
    assign target[1] = grant[1] & (current[1].slice == 2'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        arbitrated_valid[s]   <= 1'b0;
        last_engine[s] <= 1'b0;
      end else begin
        arbitrated_valid[s] <= |target;
        if (&(current_valid & {current[1].slice == 2'(s), current[0].slice == 2'(s)})) begin
          last_engine[s] <= target[1];
        end
      end
    end

    always_ff @(posedge clk) begin
      arbitrated_engine[s] <= target[1];
      arbitrated[s]        <= target[1] ? current[1] : current[0];
    end
  end

  // --------------------------------------------------------------------------
  // Request channel registers beside the slices (cycle 2)
  // --------------------------------------------------------------------------

  logic [3:0][1:0] credit_channel;

  for (genvar s = 0; s < 4; s++) begin : g_request_channel
    always_ff @(posedge clk) begin
      if (rst) begin
        slice_req_valid[s]  <= 1'b0;
        credit_channel[s] <= 2'b0;
      end else begin
        slice_req_valid[s]  <= arbitrated_valid[s];
        credit_channel[s] <= slice_req_credit[s];
      end
    end

    always_ff @(posedge clk) begin
      slice_req_index[s]  <= arbitrated[s].index;
      slice_req_slot[s]   <= arbitrated[s].slot;
      slice_req_engine[s] <= arbitrated_engine[s];
      slice_req_stamp[s]  <= arbitrated[s].stamp;
    end

    assign engine_credit[0][s] = credit_channel[s][0];
    assign engine_credit[1][s] = credit_channel[s][1];
  end

  // --------------------------------------------------------------------------
  // Return channel registers beside the slices (cycle 16)
  // --------------------------------------------------------------------------

  logic [3:0]          channel_valid;
  return_t [3:0]       channel;

  for (genvar s = 0; s < 4; s++) begin : g_return_channel
    always_ff @(posedge clk) begin
      if (rst) begin
        channel_valid[s] <= 1'b0;
      end else begin
        channel_valid[s] <= slice_ret_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      channel[s] <= {slice_ret_distance[s][30:0], slice_ret_index[s], slice_ret_slot[s], slice_ret_stamp[s]};
    end
  end

  // --------------------------------------------------------------------------
  // Return arbitration (cycle 17)
  // --------------------------------------------------------------------------

  // A slice returns at most once in four cycles and round robin serves every
  // waiting slice within four cycles, so one waiting entry per slice is enough.
  logic [3:0]          wait_valid;
  return_t [3:0]       waiting;
  logic [3:0]          candidate_valid;
  return_t [3:0]       candidate;
  logic [1:0]          last_slice;
  logic [1:0]          winner;
  logic                winner_valid;

  for (genvar s = 0; s < 4; s++) begin : g_candidate
    assign candidate_valid[s] = wait_valid[s] | channel_valid[s];
    assign candidate[s]       = wait_valid[s] ? waiting[s] : channel[s];
  end

  always_comb begin
    winner       = last_slice;
    winner_valid = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (candidate_valid[2'(last_slice + 2'(k))]) begin
        winner       = 2'(last_slice + 2'(k));
        winner_valid = 1'b1;
      end
    end
  end

  // The lost-return check starts after eight edges in reset in a row,
  // because the return registers are defined only after a settled reset.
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

  for (genvar s = 0; s < 4; s++) begin : g_wait
    logic granted;

    assign granted = winner_valid & (winner == 2'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        wait_valid[s] <= 1'b0;
      end else if (granted) begin
        wait_valid[s] <= wait_valid[s] & channel_valid[s];
      end else begin
        wait_valid[s] <= candidate_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (channel_valid[s] && (wait_valid[s] || !granted)) begin
        waiting[s] <= channel[s];
      end
    end

    // A slice that returned twice within four cycles would lose a return
    always @(posedge clk) begin
      if (!rst && reset_seen) begin
        assert (!(wait_valid[s] && channel_valid[s] && !granted))
          else $error("return of slice %0d lost at the return arbitration", s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid  <= 1'b0;
      last_slice <= 2'd0;
    end else begin
      ret_valid <= winner_valid;
      if (winner_valid) begin
        last_slice <= winner;
      end
    end
  end

  always_ff @(posedge clk) begin
    ret_slice    <= winner;
    ret_distance <= {1'b0, candidate[winner].distance};
    ret_index    <= candidate[winner].index;
    ret_slot     <= candidate[winner].slot;
    ret_stamp    <= candidate[winner].stamp;
  end

endmodule
