// ============================================================================
// flamenco_fm_tb.sv : self-checking top-level testbench
// ============================================================================

module flamenco_fm_tb;

  // ==========================================================================
  // Interface constants
  // ==========================================================================

  localparam longint      RING_DELAY        = 12;
  localparam logic [3:0]  RING_NODE         = 4'h1;
  localparam logic [7:0]  REG_ID            = 8'h00;
  localparam logic [7:0]  REG_CHECK_LIMIT   = 8'h01;
  localparam logic [7:0]  REG_RATIO         = 8'h02;
  localparam logic [7:0]  REG_STATUS        = 8'h03;
  localparam logic [7:0]  REG_ERRORS        = 8'h04;
  localparam logic [7:0]  REG_LATENCY0      = 8'h08;
  localparam logic [7:0]  REG_LAT_CLEAR     = 8'h0C;
  localparam logic [15:0] ID_VALUE          = 16'h464D;
  localparam logic [15:0] CHECK_LIMIT_RESET = 16'd128;
  localparam logic [15:0] RATIO_RESET       = 16'd164;
  localparam logic [15:0] LATENCY_RESET     = 16'h00FF;

  localparam logic [3:0]  BEAT_MAP          = 4'h1;
  localparam logic [3:0]  BEAT_NODE         = 4'h2;
  localparam logic [3:0]  BEAT_LEAF         = 4'h3;
  localparam logic [3:0]  BEAT_QUERY        = 4'h4;

  // Minimum reset lengths, in cycles of each clock
  localparam int          CORE_RESET_CLK    = 40;
  localparam int          CORE_RESET_RING   = 4;
  localparam int          RING_RESET_RING   = 8;
  localparam int          RING_RESET_CLK    = 8;

  // Vector files
  localparam int          MAX_LOAD_BEATS    = 4 * 1024 + 2 * 256;
  localparam int          MAX_QUERIES       = 256;
  localparam int          TAGS              = 256;
  localparam int          INFO_WORDS        = 192;
  localparam int          MAX_EXTRA_ROWS    = 2 + 2 * 256;
  localparam int          INFO_LOAD_BEATS   = 0;
  localparam int          INFO_QUERIES      = 1;
  localparam int          INFO_MAP_SIZE     = 2;
  localparam int          INFO_FIRST_TREE   = 3;
  localparam int          INFO_SLICE        = 4;
  localparam int          INFO_GROUPS       = 5;
  localparam int          INFO_EXTRA_ROWS   = 6;
  localparam int          INFO_SLOT_GROUP   = 7;
  localparam int          INFO_GROUP_BASE   = 8;
  localparam int          INFO_ROWS_BASE    = 136;

  // Bench limits
  localparam longint      STALL_LIMIT       = 20000;
  localparam longint      RING_LOG          = 64;
  localparam longint      NEVER             = 64'h1000_0000_0000_0000;
  localparam int          MAX_PRINTED       = 40;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic         fill_tvalid    = 1'b0;
  logic         fill_tready;
  logic [255:0] fill_tdata     = '0;
  logic         fill_tlast     = 1'b0;
  logic [15:0]  fill_tuser     = '0;
  logic         res_tvalid;
  logic         res_tready     = 1'b0;
  logic [63:0]  res_tdata;
  logic         ring_in_valid  = 1'b0;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic         scan_mode      = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  flamenco_fm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .fill_tdata     (fill_tdata),
    .fill_tlast     (fill_tlast),
    .fill_tuser     (fill_tuser),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Errors and end of run
  // ==========================================================================

  string  test_name       = "smoke";
  int     error_count     = 0;
  string  first_error     = "";

  function automatic void fail(input string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= MAX_PRINTED)
      $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    $display("cycles %0d", cycle);
    $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     clk_period_ns   = 1.111;
  // ring_clk runs 0.37% slow, so that its phase against clk sweeps a whole
  // clk period every 30 ring_clk cycles and the crossings see every
  // alignment rather than one fixed ratio of 9.
  real     ring_period_ns  = 10.037;
  realtime clk_edge_time   = 0.0;
  realtime ring_edge_time  = 0.0;
  longint  cycle           = 0;
  longint  ring_cycle      = 0;
  localparam real RING_DRIVE_NS = 1.0;

  // The edge counters and times move before the clock rises, so every
  // process woken by the edge sees them already updated.
  initial begin : clock_generator
    real period;
    real high_ns;
    real low_ns;
    period = 1.111;
    if ($value$plusargs("period_ns=%f", period))
      clk_period_ns = period;
    forever begin
      high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
      low_ns  = clk_period_ns - high_ns;
      #(low_ns);
      cycle++;
      clk_edge_time = $realtime;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : ring_clock_generator
    #(3.3);
    forever begin
      #(ring_period_ns / 2.0);
      ring_cycle++;
      ring_edge_time = $realtime;
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  function automatic real random_fraction(input real low, input real high);
    return low + (high - low) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [271:0] load_rows   [0:MAX_LOAD_BEATS-1];
  logic [271:0] query_rows  [0:4*MAX_QUERIES-1];
  logic [67:0]  expect_rows [0:TAGS-1];
  logic [31:0]  info        [0:INFO_WORDS-1];
  logic [271:0] extra_rows  [0:MAX_EXTRA_ROWS-1];
  int           load_count  = 0;
  int           query_count = 0;

  function automatic string map_of(input string name);
    case (name)
      "smoke", "ringrst", "errors",
      "resets":                      return "m64";
      "config":                      return "m256";
      "partial":                     return "m300";
      "full", "qload", "contention": return "m512";
      "queue4":                      return "q4";
      "shallow":                     return "shallow";
      default:                       return "m1024";
    endcase
  endfunction

  task automatic read_vectors(input string name);
    string folder;
    folder = "tests/cases/";
    $readmemh({folder, name, "_info.hex"}, info);
    $readmemh({folder, name, "_query.hex"}, query_rows);
    $readmemh({folder, name, "_expect.hex"}, expect_rows);
    $readmemh({folder, map_of(name), "_load.hex"}, load_rows);
    if (info[INFO_EXTRA_ROWS] != 0)
      $readmemh({folder, name, "_extra.hex"}, extra_rows);
    load_count  = int'(info[INFO_LOAD_BEATS]);
    query_count = int'(info[INFO_QUERIES]);
    if (load_count < 4 || load_count > MAX_LOAD_BEATS || query_count < 1 || query_count > MAX_QUERIES
        || info[INFO_EXTRA_ROWS] > MAX_EXTRA_ROWS)
      fatal($sformatf("vectors of %s are missing or malformed", name));
    $display("vectors: %s, map %s of %0d descriptors, %0d load beats, %0d queries",
             name, map_of(name), info[INFO_MAP_SIZE], load_count, query_count);
  endtask

  function automatic logic [63:0] expected_word(input int tag);
    return expect_rows[tag][63:0];
  endfunction

  function automatic bit expected_valid(input int tag);
    return expect_rows[tag][64];
  endfunction

  // ==========================================================================
  // Fill stream driver
  // ==========================================================================

  logic [271:0] fill_queue [$];
  int           fill_gap_percent = 0;
  logic         fill_take        = 1'b0;
  longint       fill_beats_taken = 0;

  always @(posedge clk) begin : fill_driver
    logic [271:0] row;
    if (!fill_tvalid || fill_take) begin
      if (fill_queue.size() > 0 && int'($urandom_range(99)) >= fill_gap_percent) begin
        row = fill_queue.pop_front();
        fill_tvalid <= 1'b1;
        fill_tuser  <= row[271:256];
        fill_tdata  <= row[255:0];
        fill_tlast  <= 1'($urandom_range(1));
      end else begin
        fill_tvalid <= 1'b0;
        fill_tuser  <= 16'($urandom);
        fill_tlast  <= 1'($urandom_range(1));
      end
    end
  end

  task automatic push_row(input logic [271:0] row);
    fill_queue.push_back(row);
  endtask

  task automatic push_load(input int first, input int count);
    for (int n = first; n < first + count; n++)
      push_row(load_rows[n]);
  endtask

  task automatic push_query_beat(input int number, input int beat);
    push_row(query_rows[4 * number + beat]);
  endtask

  task automatic push_queries(input int first, input int count);
    for (int n = first; n < first + count; n++)
      for (int beat = 0; beat < 4; beat++)
        push_query_beat(n, beat);
  endtask

  function automatic bit fill_idle();
    return fill_queue.size() == 0 && !fill_tvalid;
  endfunction

  task automatic wait_fill_idle();
    while (!fill_idle())
      @(posedge clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Result stream sink
  // ==========================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  int   ready_mode    = READY_ALWAYS;
  int   ready_percent = 100;
  int   burst_left    = 0;
  logic burst_ready   = 1'b1;
  logic res_take      = 1'b0;

  // The sink stays closed until the power-on reset has cleared the
  // outputs, because a random start state may show a false res_tvalid.
  bit   sink_open     = 0;

  always @(posedge clk) begin : result_sink
    if (!sink_open)
      res_tready <= 1'b0;
    else case (ready_mode)
      READY_RANDOM: res_tready <= int'($urandom_range(99)) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left  = burst_ready ? int'($urandom_range(60, 10)) : int'($urandom_range(300, 100));
        end
        burst_left--;
        res_tready <= burst_ready;
      end
      default:      res_tready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  // fill_tready and res_tvalid fall within five clk edges of rst_n, and
  // fill_tready rises from the fourth to the eighth edge after its release
  localparam longint CORE_FALL_EDGES = 5;
  localparam longint READY_EARLIEST  = 4;
  localparam longint READY_LATEST    = 8;

  longint core_fall_cycle = 0;
  longint core_rise_cycle = -100;
  bit     edge_checks_on  = 0;

  always @(negedge rst_n) begin
    core_fall_cycle = cycle;
    scoreboard_reset();
  end

  always @(posedge rst_n)
    core_rise_cycle = cycle;

  // ==========================================================================
  // Fill and result monitors
  // ==========================================================================

  // Every change of a DUT input happens just after a clk edge, so the
  // values seen at the falling edge are the values sampled at the next
  // rising edge. The monitors run there and date a transfer at cycle + 1.

  int       pending [TAGS];
  int       outstanding        = 0;
  longint   results_taken      = 0;
  longint   queries_loaded     = 0;
  longint   first_query_cycle  = -1;
  longint   last_result_cycle  = -1;
  longint   last_progress      = 0;
  logic [63:0] result_log [TAGS];
  bit          result_seen [TAGS];

  // Query assembly as the interface defines it
  bit       query_open         = 0;
  int       query_next_beat    = 0;
  int       query_tag          = 0;
  bit       skip_after_reset   = 0;
  logic [2:0] errors_expected  = 3'b000;
  logic [2:0] errors_free      = 3'b000;
  bit       errors_unsure      = 0;

  // Result stream protocol
  logic        last_res_valid  = 1'b0;
  logic        last_res_ready  = 1'b0;
  logic [63:0] last_res_data   = '0;
  bit          reset_since_last = 0;

  function automatic void scoreboard_reset();
    for (int tag = 0; tag < TAGS; tag++)
      pending[tag] = 0;
    outstanding      = 0;
    query_open       = 0;
    skip_after_reset = 1;
    errors_expected  = 3'b000;
    errors_free      = 3'b000;
    errors_unsure    = 1;
    reset_since_last = 1;
  endfunction

  // A beat that breaks an open query sets ERRORS[0] and is then taken as if
  // no query were open. Whether a QUERY beat 1 to 3 with no open query sets
  // ERRORS[0] is not specified, so that bit is not judged after one.
  function automatic void note_fill_beat(input logic [15:0] user);
    logic [3:0] kind;
    int         beat;
    int         tag;
    kind = user[15:12];
    beat = int'(user[1:0]);
    tag  = int'(user[11:4]);
    if (kind == BEAT_QUERY && beat != 0 && skip_after_reset)
      return;
    skip_after_reset = 0;

    // continue or break the open query
    if (query_open) begin
      if (kind == BEAT_QUERY && beat == query_next_beat) begin
        query_next_beat++;
        if (beat == 3) begin
          query_open = 0;
          pending[query_tag]++;
          outstanding++;
          queries_loaded++;
        end
        return;
      end
      errors_expected[0] = 1'b1;
      query_open = 0;
    end

    // no query open
    if (kind == BEAT_QUERY) begin
      if (beat == 0) begin
        query_open      = 1;
        query_next_beat = 1;
        query_tag       = tag;
        if (first_query_cycle < 0)
          first_query_cycle = cycle + 1;
      end else begin
        errors_free[0] = 1'b1;
      end
    end else if (kind != BEAT_MAP && kind != BEAT_NODE && kind != BEAT_LEAF) begin
      errors_expected[1] = 1'b1;
    end
  endfunction

  function automatic string result_text(input logic [63:0] word);
    return $sformatf("tag %0d ratio %0d second %0d best %0d best_index %0d second_index %0d distance %08h",
                     word[63:56], word[55], word[54], word[53], word[51:42], word[41:32], word[31:0]);
  endfunction

  function automatic void note_result(input logic [63:0] word);
    int tag;
    tag = int'(word[63:56]);
    results_taken++;
    last_result_cycle = cycle + 1;
    result_log[tag]  = word;
    result_seen[tag] = 1;
    if (!expected_valid(tag)) begin
      fail($sformatf("result for a tag that no query carries: %s", result_text(word)));
      return;
    end
    if (word !== expected_word(tag))
      fail($sformatf("result mismatch\n    got      %s\n    expected %s",
                     result_text(word), result_text(expected_word(tag))));
    if (pending[tag] > 0) begin
      pending[tag]--;
      outstanding--;
    end else if (rst_n) begin
      fail($sformatf("extra result: %s", result_text(word)));
    end
  endfunction

  always @(negedge clk) begin : core_monitor
    fill_take = fill_tvalid && fill_tready;
    res_take  = res_tvalid && res_tready;

    // fill stream
    if (fill_take) begin
      fill_beats_taken++;
      last_progress = cycle;
      if (rst_n)
        note_fill_beat(fill_tuser);
    end

    // result stream
    if (res_take) begin
      last_progress = cycle;
      note_result(res_tdata);
    end
    if (edge_checks_on && rst_n && !reset_since_last && last_res_valid && !last_res_ready) begin
      if (!res_tvalid)
        fail("res_tvalid fell before its transfer");
      else if (res_tdata !== last_res_data)
        fail($sformatf("res_tdata changed while stalled: %016h to %016h", last_res_data, res_tdata));
    end
    last_res_valid   = res_tvalid;
    last_res_ready   = res_tready;
    last_res_data    = res_tdata;
    reset_since_last = !rst_n;

    // handshake outputs around a core reset
    if (!rst_n && cycle >= core_fall_cycle + CORE_FALL_EDGES && (fill_tready !== 1'b0 || res_tvalid !== 1'b0))
      fail($sformatf("fill_tready %b res_tvalid %b, %0d cycles into a core reset",
                     fill_tready, res_tvalid, cycle - core_fall_cycle));
    if (rst_n && cycle < core_rise_cycle + READY_EARLIEST && (fill_tready !== 1'b0 || res_tvalid !== 1'b0))
      fail($sformatf("fill_tready %b res_tvalid %b, %0d cycles after the core reset",
                     fill_tready, res_tvalid, cycle - core_rise_cycle));
    if (rst_n && cycle == core_rise_cycle + READY_LATEST && fill_tready !== 1'b1)
      fail($sformatf("fill_tready still low %0d cycles after the core reset", READY_LATEST));

    // progress
    if (fill_idle() && outstanding == 0)
      last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT)
      fatal($sformatf("no transfer for %0d cycles with %0d beats queued and no result for tags%s",
                      STALL_LIMIT, fill_queue.size(), pending_tags()));
  end

  // Outputs move only at an edge of their own clock
  always @(fill_tready or res_tvalid or res_tdata)
    if (edge_checks_on && $realtime != clk_edge_time)
      fail($sformatf("a clk output changed between clk edges (last edge %0.3f ns)", clk_edge_time));

  always @(ring_out_valid or ring_out_data)
    if (edge_checks_on && $realtime != ring_edge_time)
      fail($sformatf("a ring output changed between ring_clk edges (last edge %0.3f ns)", ring_edge_time));

  function automatic string pending_tags();
    string text;
    text = "";
    for (int tag = 0; tag < TAGS; tag++)
      if (pending[tag] != 0)
        text = {text, $sformatf(" %0d", tag)};
    return text;
  endfunction

  task automatic wait_results(input string what);
    longint limit;
    limit = cycle + 200000;
    while (!(fill_idle() && outstanding == 0)) begin
      @(posedge clk);
      if (cycle > limit)
        fatal($sformatf("%s: no result for tags%s", what, pending_tags()));
    end
    wait_cycles(4);
  endtask

  task automatic forget_results();
    for (int tag = 0; tag < TAGS; tag++)
      result_seen[tag] = 0;
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================

  localparam int ROLE_PASS = 0;
  localparam int ROLE_HEAD = 1;
  localparam int ROLE_HIGH = 2;
  localparam int ROLE_LOW  = 3;
  localparam int ROLE_FREE = 4;

  // ring_out_valid falls at the fourth ring_clk edge that samples the
  // reset, the earlier of the two edges that the synchronizer allows: the
  // fifth needs a metastable first sample, which simulation never gives.
  // The ring may ignore flits for four cycles after its release.
  localparam longint RING_FALL_EDGES = 4;
  localparam longint RING_WAKE       = 5;

  logic        log_in_valid  [RING_LOG];
  logic [15:0] log_in_data   [RING_LOG];
  logic        log_out_valid [RING_LOG];
  logic [15:0] log_out_data  [RING_LOG];
  int          log_role      [RING_LOG];
  longint      ring_logged     = 0;
  int          frame_position  = 0;
  longint      ring_fall_edge  = 1;
  longint      ring_rise_edge  = NEVER;
  logic        ring_last_reset = 1'b0;
  logic        ring_status_seen = 1'b0;

  function automatic int slot_of(input longint edge_number);
    return int'(edge_number % RING_LOG);
  endfunction

  function automatic bit is_request(input logic [15:0] header);
    return header[15] && !header[14] && !header[12] && header[11:8] == RING_NODE;
  endfunction

  // Finds where a missing response went, once, so that a wrong ring delay
  // reads as one line rather than as a flood of flit errors.
  bit delay_reported = 0;

  function automatic void report_ring_delay(input longint header_edge);
    logic [15:0] response;
    response = log_in_data[slot_of(header_edge)] | 16'h4000;
    for (longint delay = 4; delay < RING_LOG - 4; delay++) begin
      if (header_edge + delay <= ring_cycle + 1
          && log_out_valid[slot_of(header_edge + delay)] === 1'b1
          && log_out_data[slot_of(header_edge + delay)] === response) begin
        fail($sformatf("the response to the request sampled at ring edge %0d left after %0d cycles, not %0d",
                       header_edge, delay, RING_DELAY));
        delay_reported = 1;
        return;
      end
    end
  endfunction

  // A flit sampled at ring edge k leaves to be sampled by the next node at
  // edge k + 12. Request frames for this node come back as responses.
  always @(negedge ring_clk) begin : ring_monitor
    longint k;
    longint kout;
    longint j;
    int     here;
    int     back;
    bit     quiet;
    k    = ring_cycle + 1;
    here = slot_of(k);

    // input side and frame parse
    log_in_valid[here] = ring_in_valid;
    log_in_data[here]  = ring_in_data;
    log_role[here]     = ROLE_PASS;
    if (ring_rst_n && k < ring_rise_edge + RING_WAKE)
      log_role[here]   = ROLE_FREE;
    if (!ring_rst_n) begin
      frame_position = 0;
      if (ring_last_reset) begin
        ring_fall_edge = k;
        ring_rise_edge = NEVER;
      end
    end else begin
      if (!ring_last_reset) begin
        ring_rise_edge = k;
        log_role[here] = ROLE_FREE;
      end
      if (ring_in_valid) begin
        if (ring_in_data[15]) begin
          frame_position = 1;
        end else if (frame_position == 1) begin
          frame_position = 2;
        end else if (frame_position == 2) begin
          frame_position = 0;
          if (log_role[slot_of(k - 2)] == ROLE_FREE) begin
            log_role[slot_of(k - 1)] = ROLE_FREE;
            log_role[here]           = ROLE_FREE;
          end else if (is_request(log_in_data[slot_of(k - 2)])) begin
            log_role[slot_of(k - 2)] = ROLE_HEAD;
            log_role[slot_of(k - 1)] = ROLE_HIGH;
            log_role[here]           = ROLE_LOW;
          end
        end
      end else begin
        frame_position = 0;
      end
    end
    ring_last_reset = ring_rst_n;

    // output side: what ring_out shows now was loaded at the last edge, one
    // edge before the one that takes the input seen now
    kout  = k - 1;
    log_out_valid[slot_of(kout)] = ring_out_valid;
    log_out_data[slot_of(kout)]  = ring_out_data;
    j     = kout - RING_DELAY;
    back  = slot_of(j);
    quiet = kout >= ring_fall_edge + RING_FALL_EDGES - 1 && kout < ring_rise_edge + RING_DELAY;
    if (kout >= ring_fall_edge && kout < ring_fall_edge + RING_FALL_EDGES - 1) begin
      // reset still passing the synchronizer
    end else if (quiet) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid high at ring edge %0d, inside or just after a ring reset", kout));
    end else if (j >= 1 && log_role[back] != ROLE_FREE) begin
      case (log_role[back])
        ROLE_HEAD: begin
          if (ring_out_valid !== 1'b1 || ring_out_data !== (log_in_data[back] | 16'h4000)) begin
            fail($sformatf("ring response header %b %04h, expected %04h",
                           ring_out_valid, ring_out_data, log_in_data[back] | 16'h4000));
            if (!delay_reported)
              report_ring_delay(j);
          end
        end
        ROLE_HIGH: begin
          if (ring_out_valid !== 1'b1 || ring_out_data[15:10] !== 6'b0)
            fail($sformatf("ring response status flit %b %04h", ring_out_valid, ring_out_data));
          ring_status_seen = ring_out_data[8];
        end
        ROLE_LOW: begin
          if (ring_out_valid !== 1'b1 || ring_out_data[15:8] !== 8'h00)
            fail($sformatf("ring response data flit %b %04h", ring_out_valid, ring_out_data));
          if (ring_status_seen && (ring_out_data[7:0] !== 8'h00 || log_out_data[slot_of(kout - 1)][7:0] !== 8'h00))
            fail("ring response with not_ready carries data");
        end
        default: begin
          if (ring_out_valid !== log_in_valid[back])
            fail($sformatf("ring flit valid %b at ring edge %0d, sent %b at edge %0d",
                           ring_out_valid, kout, log_in_valid[back], j));
          else if (ring_out_valid && ring_out_data !== log_in_data[back])
            fail($sformatf("ring flit %04h at ring edge %0d, sent %04h at edge %0d",
                           ring_out_data, kout, log_in_data[back], j));
        end
      endcase
    end
    ring_logged = kout;
  end

  // Ring accesses
  logic        ring_bad        = 1'b0;
  logic        ring_not_ready  = 1'b0;
  logic [15:0] ring_data       = '0;
  bit          ring_answered   = 0;

  function automatic logic [15:0] ring_header(input bit write, input logic [7:0] address);
    return {1'b1, 1'b0, write, 1'b0, RING_NODE, address};
  endfunction

  // Drives a frame whose header is sampled at the next ring edge. With now
  // set, the header is driven at once, so a caller just past an edge can
  // place it at the first edge after a reset release. Flits change a short
  // time after an edge, never at it, so the node takes each one at the next
  // edge whatever order the simulator runs the edge's processes in.
  task automatic ring_drive(input logic valid, input logic [15:0] data);
    @(posedge ring_clk);
    #(RING_DRIVE_NS);
    ring_in_valid = valid;
    ring_in_data  = data;
  endtask

  task automatic ring_frame(input logic [15:0] header, input logic [15:0] data,
                            input bit now, output longint header_edge);
    if (now) begin
      header_edge   = ring_cycle + 1;
      ring_in_valid = 1'b1;
      ring_in_data  = header;
    end else begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      header_edge   = ring_cycle + 1;
      ring_in_valid = 1'b1;
      ring_in_data  = header;
    end
    ring_drive(1'b1, {8'h00, data[15:8]});
    ring_drive(1'b1, {8'h00, data[7:0]});
    ring_drive(1'b0, 16'($urandom));
  endtask

  task automatic ring_collect(input longint header_edge, input logic [15:0] header);
    longint answer;
    answer = header_edge + RING_DELAY;
    while (ring_logged < answer + 2)
      @(negedge ring_clk);
    ring_answered  = log_out_valid[slot_of(answer)] === 1'b1
                  && log_out_data[slot_of(answer)] === (header | 16'h4000)
                  && log_out_valid[slot_of(answer + 1)] === 1'b1
                  && log_out_valid[slot_of(answer + 2)] === 1'b1;
    ring_bad       = log_out_data[slot_of(answer + 1)][9];
    ring_not_ready = log_out_data[slot_of(answer + 1)][8];
    ring_data      = {log_out_data[slot_of(answer + 1)][7:0], log_out_data[slot_of(answer + 2)][7:0]};
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                             input bit now);
    longint header_edge;
    ring_frame(ring_header(write, address), data, now, header_edge);
    ring_collect(header_edge, ring_header(write, address));
  endtask

  function automatic string ring_result_text();
    return $sformatf("answered %0d bad_addr %b not_ready %b data %04h",
                     ring_answered, ring_bad, ring_not_ready, ring_data);
  endfunction

  task automatic reg_read(input logic [7:0] address);
    ring_access(0, address, 16'h0000, 0);
    if (!ring_answered || ring_bad || ring_not_ready)
      fail($sformatf("read of register %02h: %s", address, ring_result_text()));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] value);
    reg_read(address);
    if (ring_answered && ring_data !== value)
      fail($sformatf("register %02h reads %04h, expected %04h", address, ring_data, value));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value);
    ring_access(1, address, value, 0);
    if (!ring_answered || ring_bad || ring_not_ready || ring_data !== value)
      fail($sformatf("write of %04h to register %02h: %s", value, address, ring_result_text()));
  endtask

  task automatic reg_write_refused(input logic [7:0] address, input logic [15:0] value);
    ring_access(1, address, value, 0);
    if (!ring_answered || !ring_bad || ring_not_ready)
      fail($sformatf("write to register %02h not refused: %s", address, ring_result_text()));
  endtask

  task automatic reg_read_refused(input logic [7:0] address);
    ring_access(0, address, 16'h0000, 0);
    if (!ring_answered || !ring_bad || ring_not_ready || ring_data !== 16'h0000)
      fail($sformatf("read of unmapped address %02h: %s", address, ring_result_text()));
  endtask

  task automatic check_errors_register();
    if (errors_unsure)
      return;
    reg_read(REG_ERRORS);
    if (ring_answered && (ring_data & ~{13'b0, errors_free}) !== {13'b0, errors_expected & ~errors_free})
      fail($sformatf("ERRORS reads %04h, expected %03b (bits %03b free)",
                     ring_data, errors_expected, errors_free));
  endtask

  task automatic clear_errors(input logic [2:0] bits);
    reg_write(REG_ERRORS, {13'b0, bits});
    errors_expected = errors_expected & ~bits;
    errors_free     = errors_free & ~bits;
  endtask

  // Sends raw flits, one per ring cycle; a zero valid bit leaves a gap
  task automatic ring_flits(input logic [16:0] flits [$]);
    foreach (flits[n])
      ring_drive(flits[n][16], flits[n][15:0]);
    ring_drive(1'b0, ring_in_data);
  endtask

  task automatic wait_ring_quiet();
    repeat (int'(RING_DELAY) + 4) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Each reset is applied at a random point inside a cycle, away from both
  // edges of its clock, and released at the first such point that gives it
  // its minimum length in edges and in time.

  realtime core_fall_time = 0.0;
  realtime ring_fall_time = 0.0;

  always @(negedge rst_n)
    core_fall_time = $realtime;

  always @(negedge ring_rst_n)
    ring_fall_time = $realtime;

  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns * random_fraction(0.1, 0.4));
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset_after(input int clk_cycles, input int ring_cycles);
    longint clk_start;
    longint ring_start;
    real    shortest;
    real    phase;
    clk_start  = cycle;
    ring_start = ring_cycle;
    shortest   = real'(clk_cycles) * clk_period_ns;
    if (real'(ring_cycles) * ring_period_ns > shortest)
      shortest = real'(ring_cycles) * ring_period_ns;
    phase = clk_period_ns * random_fraction(0.1, 0.4);
    while (cycle < clk_start + longint'(clk_cycles) || ring_cycle < ring_start + longint'(ring_cycles)
           || $realtime + phase < core_fall_time + shortest)
      @(posedge clk);
    #(phase);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    assert_core_reset();
    release_core_reset_after(CORE_RESET_CLK, CORE_RESET_RING);
  endtask

  // Ring requests are served again from eight clk cycles and four ring_clk
  // cycles after the core reset ends
  task automatic wait_core_served();
    wait_cycles(8);
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #(ring_period_ns * random_fraction(0.1, 0.4));
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset_after(input int ring_cycles, input int clk_cycles);
    longint clk_start;
    longint ring_start;
    real    shortest;
    real    phase;
    clk_start  = cycle;
    ring_start = ring_cycle;
    shortest   = real'(ring_cycles) * ring_period_ns;
    if (real'(clk_cycles) * clk_period_ns > shortest)
      shortest = real'(clk_cycles) * clk_period_ns;
    phase = ring_period_ns * random_fraction(0.1, 0.4);
    while (cycle < clk_start + longint'(clk_cycles) || ring_cycle < ring_start + longint'(ring_cycles)
           || $realtime + phase < ring_fall_time + shortest)
      @(posedge ring_clk);
    #(phase);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    assert_ring_reset();
    release_ring_reset_after(RING_RESET_RING, RING_RESET_CLK);
    wait_ring_quiet();
  endtask

  // Both resets from time zero, each at its minimum length
  task automatic power_on_reset();
    fork
      release_core_reset_after(CORE_RESET_CLK, CORE_RESET_RING);
      release_ring_reset_after(RING_RESET_RING, RING_RESET_CLK);
    join
    wait_cycles(4);
    edge_checks_on = 1;
    sink_open      = 1;
    wait_ring_quiet();
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic load_map();
    longint start;
    start = cycle;
    push_load(0, load_count);
    wait_fill_idle();
    $display("map loaded: %0d beats in %0d cycles", load_count, cycle - start);
  endtask

  task automatic check_defaults();
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
    reg_expect(REG_RATIO, RATIO_RESET);
    reg_expect(REG_STATUS, 16'h0000);
    reg_expect(REG_ERRORS, 16'h0000);
    for (int s = 0; s < 4; s++)
      reg_expect(REG_LATENCY0 + 8'(s), LATENCY_RESET);
  endtask

  // The credits, query writes and arbitration bound the request-to-merge
  // time to 67 cycles (specification, section Request path).
  localparam int LATENCY_BOUND = 67;

  task automatic read_latencies(output logic [7:0] smallest [4], output logic [7:0] largest [4],
                                output bit measured [4]);
    for (int s = 0; s < 4; s++) begin
      reg_read(REG_LATENCY0 + 8'(s));
      measured[s] = ring_answered && !ring_bad && !ring_not_ready;
      smallest[s] = ring_data[7:0];
      largest[s]  = ring_data[15:8];
      if (measured[s])
        $display("LATENCY%0d: smallest %0d largest %0d", s, smallest[s], largest[s]);
      else
        $display("LATENCY%0d: not read, the ring gave no valid response", s);
      if (measured[s] && int'(largest[s]) > LATENCY_BOUND)
        fail($sformatf("LATENCY%0d: largest latency %0d exceeds %0d cycles", s, largest[s], LATENCY_BOUND));
    end
  endtask

  task automatic check_latency_order();
    logic [7:0] smallest [4];
    logic [7:0] largest [4];
    bit         measured [4];
    read_latencies(smallest, largest, measured);
    for (int s = 0; s < 4; s++)
      if (measured[s] && (smallest[s] == 8'hFF || largest[s] < smallest[s]))
        fail($sformatf("LATENCY%0d holds smallest %0d largest %0d after traffic", s, smallest[s], largest[s]));
  endtask

  // Sustained search: every query back to back, result stream always ready
  task automatic sustained(input string figure);
    longint window;
    longint completed;
    longint per_query;
    ready_mode       = READY_ALWAYS;
    fill_gap_percent = 0;
    first_query_cycle = -1;
    results_taken     = 0;
    push_queries(0, query_count);
    wait_results(figure);
    window    = last_result_cycle - first_query_cycle;
    completed = results_taken;
    per_query = (2 * window + completed - 1) / completed;
    $display("window %0d cycles, %0d queries completed", window, completed);
    $display("FIGURE %s %0d", figure, per_query);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Request frames with no gap between them. A frame that finds the core in
  // reset or the previous access still in progress gets not_ready, zero
  // data and no effect, and any other is served.
  task automatic ring_back_to_back(input bit core_down);
    bit          write   [6] = '{0, 1, 0, 1, 0, 0};
    logic [7:0]  address [6] = '{REG_ID, REG_RATIO, REG_RATIO, REG_RATIO, REG_RATIO, REG_CHECK_LIMIT};
    logic [15:0] data    [6] = '{16'h0000, 16'h00AA, 16'h0000, 16'h0055, 16'h0000, 16'h0000};
    longint      header_edge [6];
    logic [15:0] ratio;
    logic [15:0] expected;
    int          refused;
    for (int n = 0; n < 6; n++) begin
      @(posedge ring_clk);
      #(RING_DRIVE_NS);
      header_edge[n] = ring_cycle + 1;
      ring_in_valid  = 1'b1;
      ring_in_data   = ring_header(write[n], address[n]);
      ring_drive(1'b1, {8'h00, data[n][15:8]});
      ring_drive(1'b1, {8'h00, data[n][7:0]});
    end
    ring_drive(1'b0, 16'($urandom));

    ratio   = RATIO_RESET;
    refused = 0;
    for (int n = 0; n < 6; n++) begin
      ring_collect(header_edge[n], ring_header(write[n], address[n]));
      case (address[n])
        REG_ID:    expected = ID_VALUE;
        REG_RATIO: expected = write[n] ? data[n] : ratio;
        default:   expected = CHECK_LIMIT_RESET;
      endcase
      if (!ring_answered || ring_bad) begin
        fail($sformatf("back-to-back frame %0d: %s", n, ring_result_text()));
      end else if (ring_not_ready) begin
        refused++;
        if (ring_data !== 16'h0000)
          fail($sformatf("back-to-back frame %0d refused with data %04h", n, ring_data));
      end else if (core_down) begin
        fail($sformatf("back-to-back frame %0d served during a core reset: %s", n, ring_result_text()));
      end else begin
        if (ring_data !== expected)
          fail($sformatf("back-to-back frame %0d returns %04h, expected %04h", n, ring_data, expected));
        if (write[n])
          ratio = data[n];
      end
    end
    $display("back-to-back frames: %0d of 6 refused", refused);
    if (core_down)
      return;
    reg_expect(REG_RATIO, ratio);
    reg_write(REG_RATIO, RATIO_RESET);
  endtask

  // Register accesses with clk slowed for a while. At the nominal clocks
  // the acknowledge always returns in the same ring cycle after a request;
  // at 4.4 ns it returns one cycle later at some phases, and at 7.7 ns one
  // or two cycles later, as the interface allows (three to five cycles).
  // The answers must not depend on which.
  task automatic ring_slow_core(input real period_ns);
    real nominal;
    nominal       = clk_period_ns;
    clk_period_ns = period_ns;
    for (int n = 0; n < 4; n++) begin
      reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_RATIO, 16'h00B5 ^ 16'(n));
      reg_expect(REG_RATIO, 16'h00B5 ^ 16'(n));
    end
    reg_write(REG_RATIO, RATIO_RESET);
    clk_period_ns = nominal;
    wait_cycles(2);
  endtask

  task automatic run_smoke();
    logic [16:0] flits [$];
    check_defaults();

    // register map edges
    reg_expect(REG_LAT_CLEAR, 16'h0000);
    reg_read_refused(8'h05);
    reg_read_refused(8'h0D);
    reg_read_refused(8'hFF);
    reg_write_refused(REG_ID, 16'h1234);
    reg_write_refused(REG_STATUS, 16'h0001);
    reg_write_refused(REG_LATENCY0 + 8'd2, 16'h0000);
    reg_write_refused(8'h20, 16'h0055);
    reg_write(REG_CHECK_LIMIT, 16'h0155);
    reg_expect(REG_CHECK_LIMIT, 16'h0155);
    reg_write(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
    reg_write(REG_RATIO, 16'h00AA);
    reg_expect(REG_RATIO, 16'h00AA);
    reg_write(REG_RATIO, RATIO_RESET);
    reg_expect(REG_ID, ID_VALUE);

    // frames that pass unchanged: another node, a response, a stray data
    // flit, a frame with a gap, and a frame cut by a new header
    flits = {17'h1_8200, 17'h1_0000, 17'h1_0012,
             17'h1_C100, 17'h1_0046, 17'h1_004D,
             17'h0_0000, 17'h1_0033,
             17'h1_8101, 17'h0_0000, 17'h1_0000, 17'h1_0040,
             17'h1_A102, 17'h1_00FF, 17'h1_8100, 17'h1_0000, 17'h1_0000,
             17'h1_8F00, 17'h1_0000, 17'h1_0000};
    ring_flits(flits);
    wait_ring_quiet();
    reg_expect(REG_RATIO, RATIO_RESET);
    ring_back_to_back(0);

    load_map();
    fill_gap_percent = 30;
    push_queries(0, query_count);
    wait_results("smoke");
    reg_expect(REG_STATUS, 16'h0000);
    check_latency_order();
    reg_write(REG_LAT_CLEAR, 16'h0001);
    for (int s = 0; s < 4; s++)
      reg_expect(REG_LATENCY0 + 8'(s), LATENCY_RESET);

    ring_slow_core(4.4);
    ring_slow_core(7.7);

    // exact distance order, on rows of its own
    run_exact_l2();
  endtask

  task automatic run_full();
    load_map();
    fill_gap_percent = 10;
    ready_mode       = READY_RANDOM;
    ready_percent    = 60;
    push_queries(0, query_count);
    wait_results("full");
    check_latency_order();
  endtask

  task automatic run_workload();
    logic [7:0] smallest [4];
    logic [7:0] largest [4];
    bit         measured [4];
    int         low;
    int         high;
    load_map();
    sustained("search_cycles");

    // a latency that could not be read gets no figure line
    read_latencies(smallest, largest, measured);
    low  = 255;
    high = 0;
    for (int s = 0; s < 4; s++) begin
      if (!measured[s])
        continue;
      $display("FIGURE latency_slice%0d %0d", s, smallest[s]);
      if (int'(smallest[s]) < low)
        low = int'(smallest[s]);
      if (int'(smallest[s]) > high)
        high = int'(smallest[s]);
    end
    if (measured[0] && measured[1] && measured[2] && measured[3])
      $display("FIGURE latency_spread %0d", high - low);
  endtask

  task automatic run_partial();
    load_map();
    sustained("search_cycles_partial");
  endtask

  // Queries arrive in groups of random size while earlier ones are searched
  task automatic run_qload();
    int next;
    int group;
    load_map();
    fill_gap_percent = 20;
    ready_mode       = READY_RANDOM;
    ready_percent    = 80;
    next = 0;
    while (next < query_count) begin
      group = int'($urandom_range(6, 1));
      if (next + group > query_count)
        group = query_count - next;
      push_queries(next, group);
      next += group;
      wait_cycles(int'($urandom_range(200, 0)));
    end
    wait_results("qload");
  endtask

  // One query at a time, then all at once with the result stream stalled
  task automatic run_contention();
    logic [63:0] quiet_result [TAGS];
    load_map();
    forget_results();
    for (int n = 0; n < query_count; n++) begin
      push_queries(n, 1);
      wait_results("contention, one at a time");
    end
    for (int n = 0; n < query_count; n++)
      quiet_result[n] = result_log[n];

    forget_results();
    ready_mode = READY_BURSTS;
    for (int round = 0; round < 2; round++)
      push_queries(0, query_count);
    wait_results("contention, stalled");
    for (int n = 0; n < query_count; n++)
      if (!result_seen[n] || result_log[n] !== quiet_result[n])
        fail($sformatf("query %0d differs under contention: %016h, alone %016h",
                       n, result_log[n], quiet_result[n]));
  endtask

  // Every leaf names descriptors of one slice, so requests queue there
  task automatic run_queue4();
    logic [7:0] smallest [4];
    logic [7:0] largest [4];
    bit         measured [4];
    int         busy;
    busy = int'(info[INFO_SLICE]);
    load_map();
    reg_write(REG_LAT_CLEAR, 16'h0000);
    push_queries(0, query_count);
    wait_results("queue4");
    read_latencies(smallest, largest, measured);
    for (int s = 0; s < 4; s++) begin
      if (!measured[s])
        continue;
      if (s != busy && {largest[s], smallest[s]} !== LATENCY_RESET)
        fail($sformatf("LATENCY%0d changed with no request to slice %0d", s, s));
    end
    if (measured[busy] && !(largest[busy] > smallest[busy]))
      fail($sformatf("slice %0d: largest latency %0d does not exceed smallest %0d",
                     busy, largest[busy], smallest[busy]));
    if (measured[busy] && largest[busy] < 8'd32)
      fail($sformatf("slice %0d: largest latency %0d, so no request waited behind a full queue",
                     busy, largest[busy]));
    reg_write(REG_LAT_CLEAR, 16'h0000);
    for (int s = 0; s < 4; s++)
      reg_expect(REG_LATENCY0 + 8'(s), LATENCY_RESET);
  endtask

  task automatic group_bounds(input int group, output int first, output int count,
                              output logic [15:0] limit, output logic [15:0] ratio);
    int groups;
    groups = int'(info[INFO_GROUPS]);
    first  = int'(info[INFO_GROUP_BASE + 3 * group]);
    limit  = info[INFO_GROUP_BASE + 3 * group + 1][15:0];
    ratio  = info[INFO_GROUP_BASE + 3 * group + 2][15:0];
    if (group + 1 < groups)
      count = int'(info[INFO_GROUP_BASE + 3 * (group + 1)]) - first;
    else
      count = query_count - first;
  endtask

  task automatic run_config();
    int          first;
    int          count;
    logic [15:0] limit;
    logic [15:0] ratio;
    int          searched;
    load_map();
    searched = int'(info[INFO_SLOT_GROUP]);
    if (searched == 0)
      searched = int'(info[INFO_GROUPS]);
    if (searched < 2)
      fatal("config vectors hold fewer than two groups");

    // group 0 on the defaults, then each later group written while the
    // one before it is still searched
    group_bounds(0, first, count, limit, ratio);
    push_queries(first, count);
    for (int group = 1; group < searched; group++) begin
      wait_fill_idle();
      group_bounds(group, first, count, limit, ratio);
      reg_write(REG_CHECK_LIMIT, limit);
      reg_write(REG_RATIO, ratio);
      reg_read(REG_STATUS);
      if (group == 1 && (ring_data == 16'h0000 || ring_data > 16'd8))
        fail($sformatf("STATUS reads %0d during search", ring_data));
      push_queries(first, count);
    end
    wait_results("config");
    reg_expect(REG_STATUS, 16'h0000);

    // a core reset alone returns the configuration to its defaults
    reg_write(REG_CHECK_LIMIT, 16'd41);
    reg_write(REG_RATIO, 16'd200);
    core_reset_pulse();
    wait_core_served();
    reg_expect(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
    reg_expect(REG_RATIO, RATIO_RESET);
    reg_expect(REG_ERRORS, 16'h0000);
    group_bounds(0, first, count, limit, ratio);
    push_queries(first, count);
    wait_results("config, after core reset");

    // rounds of one query in each slot, each with a RATIO whose bit 5
    // decides its ratio test; results are held until every slot is taken
    if (info[INFO_SLOT_GROUP] == 0)
      return;
    for (int group = searched; group < int'(info[INFO_GROUPS]); group++) begin
      ready_mode    = READY_RANDOM;
      ready_percent = 0;
      group_bounds(group, first, count, limit, ratio);
      if (limit !== CHECK_LIMIT_RESET)
        fatal("slot groups run on the default CHECK_LIMIT");
      reg_write(REG_RATIO, ratio);
      push_queries(first, count);
      wait_fill_idle();
      if ((group - searched) % 8 == 7 || group + 1 == int'(info[INFO_GROUPS])) begin
        reg_expect(REG_STATUS, 16'(((group - searched) % 8) + 1));
        ready_mode = READY_ALWAYS;
        wait_results("config, one query per slot");
      end
    end
    reg_write(REG_RATIO, RATIO_RESET);
  endtask

  task automatic ring_write_under_reset(input int offset);
    longint header_edge;
    logic [15:0] header;
    header = ring_header(1, REG_CHECK_LIMIT);
    fork
      begin
        ring_frame(header, 16'h02C5, 0, header_edge);
        ring_collect(header_edge, header);
      end
      begin
        @(posedge ring_clk);
        repeat (offset) @(posedge ring_clk);
        #(ring_period_ns * random_fraction(0.1, 0.4));
        ring_rst_n = 1'b0;
        release_ring_reset_after(RING_RESET_RING, RING_RESET_CLK);
      end
    join
    repeat (6) @(posedge ring_clk);
    reg_read(REG_CHECK_LIMIT);
    if (ring_data !== CHECK_LIMIT_RESET && ring_data !== 16'h02C5)
      fail($sformatf("ring reset %0d cycles into a write left CHECK_LIMIT at %04h", offset, ring_data));
    if (ring_data !== CHECK_LIMIT_RESET)
      reg_write(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
  endtask

  task automatic run_ringrst();
    longint header_edge;
    load_map();
    push_queries(0, 8);
    wait_fill_idle();

    // ring reset in mid-frame, then a read in the first frame after release
    reg_write(REG_RATIO, 16'd170);
    fork
      begin
        ring_frame(ring_header(0, REG_ID), 16'h0000, 0, header_edge);
      end
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(ring_period_ns * random_fraction(0.1, 0.4));
        ring_rst_n = 1'b0;
      end
    join
    release_ring_reset_after(RING_RESET_RING, RING_RESET_CLK);
    ring_access(0, REG_RATIO, 16'h0000, 1);
    if (ring_answered && (ring_bad || ring_not_ready || ring_data !== 16'd170))
      fail($sformatf("read in the first cycle after a ring reset: %s, expected RATIO 170", ring_result_text()));
    reg_expect(REG_RATIO, 16'd170);

    // the same with a write, which takes effect exactly when it is answered
    assert_ring_reset();
    release_ring_reset_after(RING_RESET_RING, RING_RESET_CLK);
    ring_access(1, REG_RATIO, RATIO_RESET, 1);
    if (ring_answered && (ring_bad || ring_not_ready || ring_data !== RATIO_RESET))
      fail($sformatf("write in the first cycle after a ring reset: %s", ring_result_text()));
    reg_expect(REG_RATIO, ring_answered ? RATIO_RESET : 16'd170);
    reg_write(REG_RATIO, RATIO_RESET);
    reg_expect(REG_ID, ID_VALUE);

    // a ring reset at each ring cycle of a write
    for (int offset = 0; offset < 15; offset++)
      ring_write_under_reset(offset);

    // the core kept searching through all of it
    push_queries(8, query_count - 8);
    wait_results("ringrst");
    reg_expect(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
  endtask

  // Core reset while a query is in the fill stream, at a given cycle offset
  // from its first beat; earlier queries are still being searched.
  task automatic core_reset_in_query(input int offset, input int base);
    push_queries(base, 3);
    wait_fill_idle();
    push_queries(base + 3, 1);
    wait_cycles(offset);
    #(clk_period_ns * random_fraction(0.1, 0.4));
    rst_n = 1'b0;
    release_core_reset_after(CORE_RESET_CLK, CORE_RESET_RING);

    // the held beats of the cut query are offered in the first cycle after
    // the release, and fresh queries follow
    push_queries(base + 4, 2);
    wait_results($sformatf("core reset at offset %0d", offset));
  endtask

  // Core reset at a given cycle offset into MAP beats that are sent again
  // with the data already loaded, then the queries that copy those
  // descriptors. Whether a beat cut by the reset is written or lost, every
  // row keeps its data, so each copy finds itself at distance 0. The copies
  // run on a small CHECK_LIMIT to keep their searches short, so it is
  // written again after each reset, which returns it to 128.
  task automatic core_reset_in_reload(input int offset, input int first, input int count,
                                      input logic [15:0] limit);
    push_load(0, 4 * count);
    wait_cycles(offset);
    #(clk_period_ns * random_fraction(0.1, 0.4));
    rst_n = 1'b0;
    release_core_reset_after(CORE_RESET_CLK, CORE_RESET_RING);
    wait_fill_idle();
    wait_core_served();
    reg_write(REG_CHECK_LIMIT, limit);
    push_queries(first, count);
    wait_results($sformatf("core reset at offset %0d of a map reload", offset));
  endtask

  // Core reset at a given clk offset from the header of a ring write
  task automatic core_reset_in_access(input int offset);
    longint header_edge;
    logic [15:0] header;
    bit          refused;
    header = ring_header(1, REG_CHECK_LIMIT);
    fork
      begin
        ring_frame(header, 16'h02C5, 0, header_edge);
        ring_collect(header_edge, header);
      end
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        #(clk_period_ns * (real'(offset) + 0.3));
        rst_n = 1'b0;
        release_core_reset_after(CORE_RESET_CLK, CORE_RESET_RING);
      end
    join
    refused = ring_not_ready;
    if (!ring_answered || ring_bad)
      fail($sformatf("write cut by a core reset at offset %0d: %s", offset, ring_result_text()));
    else if (!refused && ring_data !== 16'h02C5)
      fail($sformatf("write cut by a core reset at offset %0d returns %04h", offset, ring_data));
    wait_core_served();
    reg_read(REG_CHECK_LIMIT);
    if (ring_data !== CHECK_LIMIT_RESET && (refused || ring_data !== 16'h02C5))
      fail($sformatf("core reset at offset %0d of a write (not_ready %0d) left CHECK_LIMIT at %04h",
                     offset, refused, ring_data));
    if (ring_data !== CHECK_LIMIT_RESET)
      reg_write(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
  endtask

  task automatic run_resets();
    int          base;
    int          first;
    int          count;
    logic [15:0] limit;
    logic [15:0] ratio;
    load_map();
    ready_mode    = READY_RANDOM;
    ready_percent = 70;

    // core reset at each cycle of a query in the fill stream
    base = 0;
    for (int offset = 0; offset < 8; offset++) begin
      core_reset_in_query(offset, base);
      base = (base + 6) % (query_count - 6);
    end

    // ring accesses during a core reset get not_ready and do nothing
    assert_core_reset();
    wait_cycles(60);
    ring_access(0, REG_CHECK_LIMIT, 16'h0000, 0);
    if (!ring_answered || !ring_not_ready || ring_data !== 16'h0000)
      fail($sformatf("read during a core reset: %s", ring_result_text()));
    ring_access(1, REG_RATIO, 16'd99, 0);
    if (!ring_answered || !ring_not_ready || ring_data !== 16'h0000)
      fail($sformatf("write during a core reset: %s", ring_result_text()));
    ring_back_to_back(1);

    // an access in the first ring cycle after the core reset ends
    @(posedge ring_clk);
    #(ring_period_ns * 0.2);
    rst_n = 1'b1;
    ring_access(1, REG_RATIO, 16'd190, 1);
    if (!ring_answered || ring_bad || (!ring_not_ready && ring_data !== 16'd190))
      fail($sformatf("write in the first cycle after a core reset: %s", ring_result_text()));
    else
      reg_expect(REG_RATIO, ring_not_ready ? RATIO_RESET : 16'd190);
    reg_write(REG_RATIO, RATIO_RESET);
    push_queries(0, 4);
    wait_results("after the ring accesses in reset");

    // core reset in every third clk cycle of a ring write, from its header
    // through the register handshake, which ends five ring_clk cycles
    // after the last flit at the latest
    for (int offset = 0; offset < 82; offset += 3)
      core_reset_in_access(offset);

    // ring reset alone with queries in flight
    push_queries(8, 6);
    wait_cycles(100);
    ring_reset_pulse();
    reg_expect(REG_ID, ID_VALUE);
    wait_results("ring reset in mid-traffic");

    // both resets together at their minimum lengths, in mid-traffic, with
    // a ring access and a fill beat in the first cycle after each
    push_queries(16, 6);
    wait_cycles(150);
    @(posedge ring_clk);
    #(ring_period_ns * 0.3);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      release_core_reset_after(CORE_RESET_CLK, CORE_RESET_RING);
      release_ring_reset_after(RING_RESET_RING, RING_RESET_CLK);
    join
    ring_access(0, REG_ID, 16'h0000, 1);
    if (ring_answered && (ring_bad || ring_data !== (ring_not_ready ? 16'h0000 : ID_VALUE)))
      fail($sformatf("read in the first cycle after both resets: %s", ring_result_text()));
    reg_expect(REG_ID, ID_VALUE);
    push_queries(24, 4);
    wait_results("both resets");

    // both again, the core reset inside the ring reset
    push_queries(28, 6);
    wait_cycles(120);
    assert_ring_reset();
    wait_cycles(3);
    #(clk_period_ns * 0.25);
    rst_n = 1'b0;
    fork
      release_ring_reset_after(RING_RESET_RING, RING_RESET_CLK);
      release_core_reset_after(CORE_RESET_CLK, CORE_RESET_RING);
    join
    wait_ring_quiet();
    reg_expect(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
    push_queries(34, 6);
    wait_results("nested resets");

    // core reset in each cycle of a map reload
    group_bounds(1, first, count, limit, ratio);
    for (int offset = 0; offset < 4 * count; offset++)
      core_reset_in_reload(offset, first, count, limit);
    reg_write(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
  endtask

  // Busy and shallow queries alternate, each shallow one right behind a
  // busy one; a shallow query reads a leaf in its second engine cycle.
  task automatic run_shallow();
    load_map();
    push_queries(0, query_count);
    wait_results("shallow");
  endtask

  task automatic run_errors();
    logic [271:0] row;
    int           first;
    int           count;
    logic [15:0]  limit;
    logic [15:0]  ratio;
    int           next_row;
    load_map();
    forget_results();

    // a good query
    push_queries(0, 1);
    wait_results("errors, good query");
    check_errors_register();

    // beat 0 inside an open query ends it
    push_query_beat(1, 0);
    push_query_beat(1, 1);
    push_queries(2, 1);
    wait_results("errors, restarted query");
    check_errors_register();
    reg_write(REG_ERRORS, 16'h0000);
    check_errors_register();
    clear_errors(3'b001);
    check_errors_register();

    // unknown beat types between queries
    row = {16'h0000, {8{32'h5A5A_1234}}};
    push_row(row);
    row = {16'h7ABC, {8{32'hDEAD_BEEF}}};
    push_row(row);
    row = {16'hF000, 256'h0};
    push_row(row);
    push_queries(3, 1);
    wait_results("errors, unknown beats");
    check_errors_register();
    clear_errors(3'b010);
    check_errors_register();

    // a beat out of order ends the query and is dropped
    push_query_beat(4, 0);
    push_query_beat(4, 1);
    push_query_beat(4, 3);
    push_queries(5, 1);
    wait_results("errors, beat out of order");
    check_errors_register();
    clear_errors(3'b001);

    // a stray beat 2 with no query open
    push_query_beat(6, 2);
    push_queries(7, 1);
    wait_results("errors, stray beat");
    check_errors_register();
    clear_errors(3'b001);

    // a broken query and an unknown beat, cleared by one write
    push_query_beat(8, 0);
    push_queries(9, 1);
    push_row({16'h9000, 256'h0});
    wait_results("errors, both bits");
    check_errors_register();
    clear_errors(3'b011);
    check_errors_register();

    // a NODE beat ends an open query and is then loaded; it carries the
    // row already loaded
    push_query_beat(10, 0);
    push_query_beat(10, 1);
    push_load(int'(info[INFO_FIRST_TREE]), 1);
    push_queries(11, 1);
    wait_results("errors, tree beat in a query");
    check_errors_register();
    clear_errors(3'b001);

    // an unknown beat ends an open query too
    push_query_beat(12, 0);
    push_row({16'h5000, 256'h1});
    push_queries(13, 1);
    wait_results("errors, unknown beat in a query");
    check_errors_register();
    clear_errors(3'b011);

    // trees 0 and 1 looped at their roots: engine 0 is cut at 4,096
    // engine cycles with no candidate, and the query still returns
    push_row(extra_rows[0]);
    push_queries(14, 1);
    wait_results("errors, looped trees");
    errors_expected[2] = 1'b1;
    check_errors_register();
    clear_errors(3'b100);
    push_row(extra_rows[1]);
    push_queries(15, 1);
    wait_results("errors, trees restored");
    check_errors_register();
    reg_expect(REG_STATUS, 16'h0000);

    // further groups, each on its own configuration and some on trees of
    // their own: a search that runs out of branches before its limit,
    // roots with +Inf and NaN thresholds, and two chains that fill the
    // queue from its head; none of them sets ERRORS[2]
    next_row = 2;
    for (int group = 1; group < int'(info[INFO_GROUPS]); group++) begin
      for (int n = 0; n < int'(info[INFO_ROWS_BASE + group]); n++) begin
        push_row(extra_rows[next_row]);
        next_row++;
      end
      group_bounds(group, first, count, limit, ratio);
      reg_write(REG_CHECK_LIMIT, limit);
      if (ratio !== RATIO_RESET)
        reg_write(REG_RATIO, ratio);
      push_queries(first, count);
      wait_results($sformatf("errors, group %0d", group));
      check_errors_register();
    end
    reg_write(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
    reg_write(REG_RATIO, RATIO_RESET);

    for (int n = 0; n < query_count; n++) begin
      if (result_seen[n] && (n == 1 || n == 4 || n == 6 || n == 8 || n == 10 || n == 12))
        fail($sformatf("broken query %0d returned a result", n));
    end
  endtask

  // The squared distances of a and b to the query differ by 580 units in
  // the last place of FP32. The last fraction bit of a's element 0 (2^-14),
  // four binades below the query element, decides their order, so a lane
  // that drops it ranks b first.
  // slice 0 bank 1, and slice 1 bank 2
  localparam logic [9:0]  EXACT_INDEX_A    = 10'h104;
  localparam logic [9:0]  EXACT_INDEX_B    = 10'h2C5;
  localparam logic [7:0]  EXACT_TAG        = 8'd1;
  localparam logic [31:0] EXACT_DISTANCE_A = 32'h3F60_F880;

  // The second query's squared distance to c is 1 - 2^-27 + 2^-32 + 2^-34,
  // which the accumulator holds exactly. Its rounding carries out of an
  // all-ones mantissa, so the distance is exactly 1.0, with the carried
  // exponent 127 and its bit 7 clear. Element 16 is -1.0 in c and in the
  // query, so that a and b lie near 1.88 and c stays the best.
  // slice 0 bank 3
  localparam logic [9:0]   CARRY_INDEX_C    = 10'h3C8;
  localparam logic [7:0]   CARRY_TAG        = 8'd2;
  localparam logic [31:0]  CARRY_DISTANCE_C = 32'h3F80_0000;
  localparam logic [255:0] CARRY_DESC_C     = {16'h1010, 16'h9000, 16'h0000, 16'hA3FE, 16'h1000};
  localparam logic [255:0] CARRY_QUERY      = {16'h1400, 16'h0000, 16'h1000, 16'h2400, 16'h3C00};
  localparam logic [255:0] CARRY_SHARED     = 256'hBC00;

  function automatic logic [271:0] fill_row(input logic [3:0] kind, input logic [11:0] address,
                                            input logic [255:0] data);
    return {kind, address, data};
  endfunction

  task automatic run_exact_l2();
    logic [63:0] node;
    logic [63:0] leaf;
    logic [63:0] expected;

    result_seen[EXACT_TAG] = 0;
    result_seen[CARRY_TAG] = 0;

    // descriptors, element 0 and 1 of beat 0, and c in beats 0 and 1
    for (int beat = 0; beat < 4; beat++) begin
      push_row(fill_row(BEAT_MAP, {EXACT_INDEX_A, 2'(beat)}, beat == 0 ? 256'h2C01 : 256'h0));
      push_row(fill_row(BEAT_MAP, {EXACT_INDEX_B, 2'(beat)}, beat == 0 ? 256'h2240_2C02 : 256'h0));
      push_row(fill_row(BEAT_MAP, {CARRY_INDEX_C, 2'(beat)},
                        beat == 0 ? CARRY_DESC_C : beat == 1 ? CARRY_SHARED : 256'h0));
    end

    // root and leaf row 0 of every tree
    node = {6'd0, 16'h3C00, 9'h100, 9'h100, 24'h0};
    leaf = {3'd3, 1'b0, EXACT_INDEX_A, EXACT_INDEX_B, CARRY_INDEX_C, 30'h0};
    push_row(fill_row(BEAT_NODE, 12'h000, {4{node}}));
    push_row(fill_row(BEAT_LEAF, 12'h000, {4{leaf}}));
    wait_fill_idle();

    // A limit of 4 gives each engine the first two indices of the leaf.
    reg_write(REG_CHECK_LIMIT, 16'd4);

    // best a, second b, ratio test failed
    expected = {EXACT_TAG, 1'b0, 1'b1, 1'b1, 1'b0, EXACT_INDEX_A, EXACT_INDEX_B, EXACT_DISTANCE_A};
    for (int tag = 0; tag < TAGS; tag++)
      expect_rows[tag] = '0;
    expect_rows[EXACT_TAG] = {4'h1, expected};

    for (int beat = 0; beat < 4; beat++)
      push_row(fill_row(BEAT_QUERY, {EXACT_TAG, 2'b00, 2'(beat)}, beat == 0 ? 256'h3C00 : 256'h0));
    wait_results("exact_l2");
    if (!result_seen[EXACT_TAG])
      fail("exact_l2: no result for the query");
    else
      $display("exact_l2: %s", result_text(result_log[EXACT_TAG]));

    // rounding carry into exponent 127, all three indices taken
    reg_write(REG_CHECK_LIMIT, 16'd6);

    // best c, second b, ratio test passed
    expected = {CARRY_TAG, 1'b1, 1'b1, 1'b1, 1'b0, CARRY_INDEX_C, EXACT_INDEX_B, CARRY_DISTANCE_C};
    expect_rows[CARRY_TAG] = {4'h1, expected};

    for (int beat = 0; beat < 4; beat++)
      push_row(fill_row(BEAT_QUERY, {CARRY_TAG, 2'b00, 2'(beat)},
                        beat == 0 ? CARRY_QUERY : beat == 1 ? CARRY_SHARED : 256'h0));
    wait_results("exact_l2, rounding carry");
    if (!result_seen[CARRY_TAG])
      fail("exact_l2: no result for the rounding carry query");
    else
      $display("exact_l2: %s", result_text(result_log[CARRY_TAG]));
    reg_write(REG_CHECK_LIMIT, CHECK_LIMIT_RESET);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int     seed;
  longint watchdog_ns;

  initial begin : watchdog
    watchdog_ns = 400000;
    if ($value$plusargs("watchdog_ns=%d", watchdog_ns))
      $display("watchdog at %0d ns", watchdog_ns);
    #(real'(watchdog_ns));
    fatal("watchdog: run did not end");
  end

  initial begin : main
    seed = 1;
    if ($value$plusargs("test=%s", test_name))
      $display("test %s", test_name);
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    for (int tag = 0; tag < TAGS; tag++) begin
      pending[tag]     = 0;
      result_seen[tag] = 0;
      result_log[tag]  = '0;
    end
    // exact_l2 writes its own rows and expected result
    if (test_name != "exact_l2")
      read_vectors(test_name);
    power_on_reset();
    errors_unsure    = 0;
    skip_after_reset = 0;

    case (test_name)
      "smoke":      run_smoke();
      "full":       run_full();
      "workload":   run_workload();
      "partial":    run_partial();
      "qload":      run_qload();
      "contention": run_contention();
      "queue4":     run_queue4();
      "config":     run_config();
      "ringrst":    run_ringrst();
      "resets":     run_resets();
      "shallow":    run_shallow();
      "errors":     run_errors();
      "exact_l2":   run_exact_l2();
      default:      fatal($sformatf("unknown test %s", test_name));
    endcase

    // closing checks
    wait_results("end of run");
    for (int tag = 0; tag < TAGS; tag++)
      if (pending[tag] != 0)
        fail($sformatf("no result for tag %0d", tag));
    reg_expect(REG_STATUS, 16'h0000);
    wait_ring_quiet();

    $display("cycles %0d, %0d queries loaded, %0d results, %0d fill beats",
             cycle, queries_loaded, results_taken, fill_beats_taken);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  end

endmodule
