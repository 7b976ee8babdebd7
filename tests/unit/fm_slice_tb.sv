// ============================================================================
// fm_slice_tb.sv : unit testbench of the distance slice
// ============================================================================

`timescale 1ns / 1ps

module fm_slice_tb #(
  parameter int LANES = 16
);

  localparam int POSITIONS = 48;
  localparam int DATA_ROWS = 56;
  localparam int QUERIES   = 16;
  localparam int SLOTS     = 8;
  localparam int MAX_CYCLES = 40000;

  // ==========================================================================
  // Clock and device under test
  // ==========================================================================

  real  period_ns = 1.111;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  logic         rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         ld_valid;
  logic         ld_query;
  logic [9:0]   ld_addr;
  logic [255:0] ld_data;
  logic         ld_credit;
  logic         req_valid;
  logic [9:0]   req_index;
  logic [2:0]   req_slot;
  logic         req_engine;
  logic [7:0]   req_stamp;
  logic [1:0]   req_credit;
  logic         ret_valid;
  logic [31:0]  ret_distance;
  logic [9:0]   ret_index;
  logic [2:0]   ret_slot;
  logic         ret_engine;
  logic [7:0]   ret_stamp;

  fm_slice #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ld_valid     (ld_valid),
    .ld_query     (ld_query),
    .ld_addr      (ld_addr),
    .ld_data      (ld_data),
    .ld_credit    (ld_credit),
    .req_valid    (req_valid),
    .req_index    (req_index),
    .req_slot     (req_slot),
    .req_engine   (req_engine),
    .req_stamp    (req_stamp),
    .req_credit   (req_credit),
    .ret_valid    (ret_valid),
    .ret_distance (ret_distance),
    .ret_index    (ret_index),
    .ret_slot     (ret_slot),
    .ret_engine   (ret_engine),
    .ret_stamp    (ret_stamp)
  );

  // ==========================================================================
  // Vectors and expected timing
  // ==========================================================================

  logic [255:0] desc_rows  [DATA_ROWS*4];
  logic [255:0] query_rows [QUERIES*4];
  logic [9:0]   indices    [POSITIONS];
  logic [31:0]  expected   [QUERIES*DATA_ROWS];

  string vectors = "build/slice/vectors";
  int    lanes   = LANES;
  int    seed    = 1;
  int    latency;
  int    interval;

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    logic [9:0]  index;
    logic [2:0]  slot;
    logic        engine;
    logic [7:0]  stamp;
    logic [31:0] distance;
    int          issued;
    bit          timed;
  } request_t;

  typedef struct {
    logic         query;
    logic [9:0]   addr;
    logic [255:0] data;
  } write_t;

  request_t pending [$];
  write_t   writes  [$];

  int cycle          = 0;
  int errors         = 0;
  int returns        = 0;
  int engine_credit [2];
  int ld_credits;
  int writes_sent    = 0;
  int writes_done    = 0;
  int position_row  [POSITIONS];
  int slot_query    [SLOTS];
  bit slot_active   [SLOTS];
  int slot_pending  [SLOTS];
  int credit_cycle  [2];
  int last_return    = 0;

  // Traffic control: 0 off, 1 random pairs of active slots, 2 pair list
  int traffic_mode   = 0;
  int gap_percent    = 0;
  bit garbage        = 0;
  bit timed_next     = 0;
  int quiet_from     = MAX_CYCLES;
  int quiet_to       = MAX_CYCLES;
  int release_cycle  = 0;
  bit checking       = 0;
  bit gap_check      = 0;
  int gap_min;
  int gap_max;
  int list_slot [$];
  int list_pos  [$];

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Drivers, on the falling edge
  // ==========================================================================

  always @(negedge clk) begin
    req_valid = 1'b0;
    ld_valid  = 1'b0;

    if (garbage) begin
      req_valid  = 1'($urandom);
      req_index  = 10'($urandom);
      req_slot   = 3'($urandom);
      req_engine = 1'($urandom);
      req_stamp  = 8'($urandom);
      ld_valid   = 1'($urandom);
      ld_query   = 1'($urandom);
      ld_addr    = 10'($urandom);
      ld_data    = {8{$urandom}};
    end else begin
      drive_request();
      drive_write();
    end
  end

  task automatic drive_request();
    int engine;
    int slot;
    int position;
    request_t request;

    if (traffic_mode == 0 || int'($urandom_range(99)) < gap_percent)
      return;

    engine = int'($urandom_range(1));
    if (engine_credit[engine] == 0)
      engine = 1 - engine;
    if (engine_credit[engine] == 0)
      return;

    if (traffic_mode == 2) begin
      if (list_slot.size() == 0 || !slot_active[list_slot[0]])
        return;
      slot     = list_slot.pop_front();
      position = list_pos.pop_front();
    end else begin
      slot = int'($urandom_range(SLOTS - 1));
      if (!slot_active[slot])
        return;
      position = int'($urandom_range(POSITIONS - 1));
    end

    request.index    = indices[position];
    request.slot     = 3'(slot);
    request.engine   = 1'(engine);
    request.stamp    = 8'($urandom);
    request.distance = expected[slot_query[slot] * DATA_ROWS + position_row[position]];
    request.issued   = cycle + 1;
    request.timed    = timed_next;
    timed_next       = 0;
    pending.push_back(request);
    slot_pending[slot]++;
    engine_credit[engine]--;

    req_valid  = 1'b1;
    req_index  = request.index;
    req_slot   = request.slot;
    req_engine = request.engine;
    req_stamp  = request.stamp;
  endtask

  task automatic drive_write();
    write_t write;

    if (writes.size() == 0 || ld_credits == 0)
      return;
    write = writes.pop_front();
    ld_credits--;
    writes_sent++;
    ld_valid = 1'b1;
    ld_query = write.query;
    ld_addr  = write.addr;
    ld_data  = write.data;
  endtask

  // ==========================================================================
  // Monitor, on the rising edge
  // ==========================================================================

  logic [31:0] held_distance;
  logic [9:0]  held_index;
  logic [2:0]  held_slot;
  logic        held_engine;
  logic [7:0]  held_stamp;

  always @(posedge clk) begin
    request_t head;

    cycle++;
    if (cycle > MAX_CYCLES) begin
      $display("BENCH FAIL: watchdog at cycle %0d, %0d requests pending", cycle, pending.size());
      $finish;
    end

    // Returns, in request order. Nothing is judged before the first reset.
    if (!checking) begin
    end else if (ret_valid) begin
      returns++;
      if (gap_check) begin
        gap_min = (cycle - last_return < gap_min) ? cycle - last_return : gap_min;
        gap_max = (cycle - last_return > gap_max) ? cycle - last_return : gap_max;
      end
      last_return = cycle;
      if (pending.size() == 0) begin
        fail($sformatf("return without request, index %0d", ret_index));
      end else begin
        head = pending.pop_front();
        slot_pending[head.slot]--;
        if (ret_distance !== head.distance || ret_index !== head.index || ret_slot !== head.slot
            || ret_engine !== head.engine || ret_stamp !== head.stamp)
          fail($sformatf("return index %0d slot %0d engine %0d stamp %0d distance %08h, expected %0d %0d %0d %0d %08h",
                         ret_index, ret_slot, ret_engine, ret_stamp, ret_distance,
                         head.index, head.slot, head.engine, head.stamp, head.distance));
        if (head.timed && cycle - head.issued != latency)
          fail($sformatf("latency %0d cycles, expected %0d", cycle - head.issued, latency));
      end
    end else if (cycle > quiet_to + 1) begin
      if (ret_distance !== held_distance || ret_index !== held_index || ret_slot !== held_slot
          || ret_engine !== held_engine || ret_stamp !== held_stamp)
        fail("return fields changed while ret_valid is low");
    end
    held_distance = ret_distance;
    held_index    = ret_index;
    held_slot     = ret_slot;
    held_engine   = ret_engine;
    held_stamp    = ret_stamp;

    // Credits
    for (int e = 0; e < 2 && checking; e++) begin
      if (req_credit[e]) begin
        engine_credit[e]++;
        credit_cycle[e] = cycle;
        if (engine_credit[e] > 4)
          fail($sformatf("engine %0d has %0d credits", e, engine_credit[e]));
      end
    end
    if (ld_credit && checking) begin
      ld_credits++;
      writes_done++;
      if (ld_credits > 2)
        fail($sformatf("load path has %0d credits", ld_credits));
    end

    if (cycle >= quiet_from && cycle <= quiet_to && (ret_valid || req_credit != 2'b00 || ld_credit))
      fail("output activity during reset");
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // The slice takes rst_n low at `length` rising edges. Its outputs are
  // quiet from the second edge after the first low one until the edge after
  // release. Traffic on the ports during reset, and at the release edge
  // itself, must leave no trace.
  task automatic reset_slice(input int length, input bit with_garbage);
    traffic_mode = 0;
    writes.delete();
    @(negedge clk);
    garbage = with_garbage;
    rst_n   = 1'b0;
    @(posedge clk);
    #(period_ns / 4.0);
    quiet_from = cycle + 2;
    quiet_to   = MAX_CYCLES;
    repeat (length - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    release_cycle = cycle;
    quiet_to      = cycle + 1;
    garbage       = 1'b0;
    checking      = 1'b1;
    pending.delete();
    for (int s = 0; s < SLOTS; s++)
      slot_pending[s] = 0;
    engine_credit[0] = 4;
    engine_credit[1] = 4;
    ld_credits       = 2;
    writes_sent      = 0;
    writes_done      = 0;
  endtask

  task automatic write_descriptor(input int position, input int row);
    write_t write;
    for (int beat = 0; beat < 4; beat++) begin
      write.query = 1'b0;
      write.addr  = {indices[position][9:2], 2'(beat)};
      write.data  = desc_rows[row * 4 + beat];
      writes.push_back(write);
    end
    position_row[position] = row;
  endtask

  task automatic write_query(input int slot, input int query);
    write_t write;
    for (int beat = 0; beat < 4; beat++) begin
      write.query = 1'b1;
      write.addr  = {5'b00000, 3'(slot), 2'(beat)};
      write.data  = query_rows[query * 4 + beat];
      writes.push_back(write);
    end
  endtask

  task automatic wait_writes();
    wait (writes.size() == 0 && writes_done == writes_sent);
  endtask

  task automatic drain();
    int mode;
    mode = traffic_mode;
    traffic_mode = 0;
    wait (pending.size() == 0);
    wait_cycles(4);
    if (engine_credit[0] != 4 || engine_credit[1] != 4)
      fail($sformatf("credits after drain %0d %0d", engine_credit[0], engine_credit[1]));
    traffic_mode = mode;
  endtask

  task automatic queue_all_pairs();
    int order [$];
    for (int i = 0; i < SLOTS * POSITIONS; i++)
      order.push_back(i);
    order.shuffle();
    foreach (order[i]) begin
      list_slot.push_back(order[i] / POSITIONS);
      list_pos.push_back(order[i] % POSITIONS);
    end
  endtask

  // Rewrites one slot in mid traffic. Its own requests must have returned
  // first, as the load path guarantees.
  task automatic rewrite_slot(input int slot, input int query);
    slot_active[slot] = 1'b0;
    wait (slot_pending[slot] == 0);
    write_query(slot, query);
    wait_writes();
    slot_query[slot]  = query;
    slot_active[slot] = 1'b1;
  endtask

  // One request at an idle slice, with the latency and credit timing
  task automatic idle_request(input int slot, input int position);
    int issued;
    int engine;
    wait_cycles(24);
    credit_cycle[0] = 0;
    credit_cycle[1] = 0;
    list_slot.push_back(slot);
    list_pos.push_back(position);
    timed_next   = 1'b1;
    traffic_mode = 2;
    wait (list_slot.size() == 0);
    traffic_mode = 0;
    issued = pending[pending.size() - 1].issued;
    engine = int'(pending[pending.size() - 1].engine);
    drain();
    if (credit_cycle[engine] != issued + 2)
      fail($sformatf("credit %0d cycles after the request, expected 2", credit_cycle[engine] - issued));
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $readmemh({vectors, "/slice_desc.hex"}, desc_rows);
    $readmemh({vectors, "/slice_query.hex"}, query_rows);
    $readmemh({vectors, "/slice_index.hex"}, indices);
    $readmemh({vectors, "/slice_expect.hex"}, expected);
    if (expected.sum() with (int'(item != 0)) == 0) begin
      $display("BENCH FAIL: vectors missing in %s", vectors);
      $finish;
    end

    // A request reaches the port in cycle 3 of the request path and is
    // registered at the end of cycle 15 with 16 lanes.
    latency  = (lanes == 16) ? 13 : 18;
    interval = 4 * (16 / lanes);

    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 2'b00;
    rst_n     = 1'b0;
    req_valid = 1'b0;
    ld_valid  = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_active[s] = 1'b0;
      slot_query[s]  = s;
    end

    // Reset from the random start, with traffic on the ports
    reset_slice(40, 1'b1);

    // Map and first queries
    for (int p = 0; p < POSITIONS; p++)
      write_descriptor(p, p);
    for (int s = 0; s < SLOTS; s++)
      write_query(s, s);
    wait_writes();
    for (int s = 0; s < SLOTS; s++)
      slot_active[s] = 1'b1;
    $display("cycle %0d: map and queries loaded", cycle);

    // Latency at an idle slice
    idle_request(0, 0);
    idle_request(5, 11);
    idle_request(5, 29);
    idle_request(5, 47);
    $display("cycle %0d: idle latency checked", cycle);

    // Every pair of the first queries, at full load from both engines
    queue_all_pairs();
    gap_percent  = 10;
    traffic_mode = 2;
    wait (list_slot.size() == 0);
    drain();
    $display("cycle %0d: %0d returns, all pairs of the first queries", cycle, returns);

    // Sustained rate with the FIFO kept full
    gap_percent  = 0;
    traffic_mode = 1;
    wait_cycles(100);
    gap_min   = MAX_CYCLES;
    gap_max   = 0;
    gap_check = 1'b1;
    wait_cycles(400);
    gap_check = 1'b0;
    if (gap_min != interval || gap_max != interval)
      fail($sformatf("return interval %0d to %0d cycles under full load, expected %0d",
                     gap_min, gap_max, interval));
    $display("cycle %0d: one distance every %0d cycles", cycle, gap_max);

    // Query rewrites between requests, under full load
    for (int s = 0; s < SLOTS; s++)
      rewrite_slot(s, SLOTS + s);
    drain();
    $display("cycle %0d: slots rewritten under load", cycle);

    // Map rows replaced while no query is in flight, then every pair again
    traffic_mode = 0;
    for (int p = 0; p < 8; p++)
      write_descriptor(p, POSITIONS + p);
    wait_writes();
    queue_all_pairs();
    gap_percent  = 0;
    traffic_mode = 2;
    wait (list_slot.size() == 0);
    drain();
    $display("cycle %0d: %0d returns, all pairs of the second queries", cycle, returns);

    // Core reset in mid traffic with a query write in flight. The memories
    // keep their rows, and the slot being written is written again.
    gap_percent  = 20;
    traffic_mode = 1;
    wait_cycles(60);
    slot_active[3] = 1'b0;
    wait (slot_pending[3] == 0);
    write_query(3, 3);
    wait (writes_sent > 0 && writes_sent != writes_done);
    reset_slice(40, 1'b0);
    idle_request(2, 40);
    write_query(3, 3);
    wait_writes();
    slot_query[3]  = 3;
    slot_active[3] = 1'b1;

    // Access in the first cycle after a one-cycle reset
    traffic_mode = 1;
    wait_cycles(50);
    reset_slice(1, 1'b0);
    gap_percent  = 0;
    timed_next   = 1'b1;
    traffic_mode = 2;
    list_slot.push_back(3);
    list_pos.push_back(20);
    wait (list_slot.size() == 0);
    traffic_mode = 0;
    if (pending[0].issued != release_cycle + 1)
      fail("first request after reset not in the first cycle");
    drain();
    traffic_mode = 1;
    gap_percent  = 30;
    wait_cycles(300);
    drain();
    $display("cycle %0d: resets checked", cycle);

    if (ld_credits != 2)
      fail($sformatf("load path credits %0d at the end", ld_credits));

    $display("FIGURE slice_latency %0d", latency);
    $display("%0d returns checked", returns);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
