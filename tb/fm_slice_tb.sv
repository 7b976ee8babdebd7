// ============================================================================
// fm_slice_tb.sv : self-checking testbench of the distance slice alone
// ============================================================================

module fm_slice_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int     LOCALS          = 256;
  localparam int     SLOTS           = 8;
  localparam int     ENGINE_CREDITS  = 4;
  localparam int     LOAD_CREDITS    = 2;
  localparam int     RESET_CYCLES    = 40;
  localparam int     FAMILIES        = 8;

  // From the slice input register (end of cycle 3) to the slice output
  // register (end of cycle 15), and one start every four cycles
  localparam longint PORT_LATENCY    = 12;
  localparam longint START_INTERVAL  = 4;

  // A query write takes one memory cycle between requests, so two
  // outstanding writes and the request FIFO bound the extra wait.
  localparam longint WRITE_SLACK     = 8;
  localparam longint STALL_LIMIT     = 2000;
  localparam longint EDGE_LIMIT      = 60000;
  localparam int     MAX_PRINTED     = 30;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [1:0]   scan_in      = 2'b00;
  logic [1:0]   scan_out;
  logic         ld_valid     = 1'b0;
  logic         ld_query     = 1'b0;
  logic [9:0]   ld_addr      = '0;
  logic [255:0] ld_data      = '0;
  logic         ld_credit;
  logic         req_valid    = 1'b0;
  logic [9:0]   req_index    = '0;
  logic [2:0]   req_slot     = '0;
  logic         req_engine   = 1'b0;
  logic [7:0]   req_stamp    = '0;
  logic [1:0]   req_credit;
  logic         ret_valid;
  logic [31:0]  ret_distance;
  logic [9:0]   ret_index;
  logic [2:0]   ret_slot;
  logic         ret_engine;
  logic [7:0]   ret_stamp;

  fm_slice dut (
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
  // Errors and end of run
  // ==========================================================================

  string  test_name   = "traffic";
  int     error_count = 0;
  string  first_error = "";
  longint edge_count  = 0;

  function automatic void fail(input string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= MAX_PRINTED)
      $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  real clk_period_ns = 1.111;
  real drive_ns;

  // The edge counter moves before the clock rises, so every process woken
  // by an edge sees its number.
  initial begin : clock_generator
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    drive_ns = clk_period_ns * 0.2;
    high_ns  = $floor(clk_period_ns * 500.0) / 1000.0;
    low_ns   = clk_period_ns - high_ns;
    forever begin
      #(low_ns);
      edge_count++;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Distance reference (specification, section Distance arithmetic)
  // ==========================================================================

  typedef logic [255:0] row_t;

  function automatic longint shift_down(input longint value, input longint amount, input longint width);
    if (amount >= width)
      return 0;
    return value >> amount;
  endfunction

  // Product by 2^power, truncated when the power is negative
  function automatic longint scale(input longint value, input int power);
    if (power >= 0)
      return value << power;
    return shift_down(value, -power, 64);
  endfunction

  function automatic int leading_one(input longint value);
    int position;
    position = -1;
    for (int i = 0; i < 64; i++)
      if (value[i])
        position = i;
    return position;
  endfunction

  // Tree sum S and beat exponent Eb of one beat of 16 lanes
  function automatic void beat_reference(input row_t query, input row_t desc, output longint sum, output int beat_exp);
    longint square [16];
    int     exp_max [16];
    for (int i = 0; i < 16; i++) begin
      logic [15:0] q;
      logic [15:0] d;
      longint      q_sig;
      longint      d_sig;
      int          q_exp;
      int          d_exp;
      longint      q_mag;
      longint      d_mag;
      longint      difference;
      longint      high_sig;
      longint      low_sig;
      longint      cross_term;
      int          gap;
      int          top;
      q = query[16*i +: 16];
      d = desc[16*i +: 16];

      // element decode
      q_exp      = (q[14:10] == 5'd0) ? 1 : int'(q[14:10]);
      d_exp      = (d[14:10] == 5'd0) ? 1 : int'(d[14:10]);
      q_sig      = longint'({q[14:10] != 5'd0, q[9:0]});
      d_sig      = longint'({d[14:10] != 5'd0, d[9:0]});
      exp_max[i] = (q_exp > d_exp) ? q_exp : d_exp;
      gap        = (q_exp > d_exp) ? q_exp - d_exp : d_exp - q_exp;

      // coarse difference
      q_mag = shift_down(8 * q_sig, exp_max[i] - q_exp, 14);
      d_mag = shift_down(8 * d_sig, exp_max[i] - d_exp, 14);
      if (q[15])
        q_mag = -q_mag;
      if (d[15])
        d_mag = -d_mag;
      difference = q_mag - d_mag;
      if (difference < 0)
        difference = -difference;

      // square from the significand products
      high_sig   = (q_exp >= d_exp) ? q_sig : d_sig;
      low_sig    = (q_exp >= d_exp) ? d_sig : q_sig;
      cross_term = scale(high_sig * low_sig, 13 - gap);
      if (q[15] == d[15])
        cross_term = -cross_term;
      square[i] = ((high_sig * high_sig) << 12) + cross_term + scale(low_sig * low_sig, 12 - 2 * gap);

      // top exponent
      top = (difference == 0) ? 2 : 2 * exp_max[i] + 2 * leading_one(difference);
      if (i == 0 || top > beat_exp)
        beat_exp = top;
    end

    // A lane with D = 0 has P = 0 and sets no exponent, so its 2*Emax can
    // exceed Eb. It is left out rather than shifted by a negative amount.
    sum = 0;
    for (int i = 0; i < 16; i++)
      if (square[i] != 0)
        sum += shift_down(square[i] << 26, beat_exp - 2 * exp_max[i], 62);
  endfunction

  function automatic logic [31:0] fp32_of(input longint acc, input int acc_exp);
    int     lead;
    int     exponent;
    longint mantissa;
    longint remainder;
    longint half;
    int     shift;
    if (acc == 0)
      return 32'h0000_0000;
    lead     = leading_one(acc);
    exponent = lead + acc_exp + 39;
    if (lead <= 23)
      return {1'b0, 8'(exponent), 23'(acc << (23 - lead))};
    shift     = lead - 23;
    mantissa  = acc >> shift;
    remainder = acc & ((64'd1 << shift) - 1);
    half      = 64'd1 << (shift - 1);
    if (remainder > half || (remainder == half && mantissa[0]))
      mantissa++;
    if (mantissa == (64'd1 << 24)) begin
      mantissa = 64'd1 << 23;
      exponent++;
    end
    return {1'b0, 8'(exponent), 23'(mantissa)};
  endfunction

  function automatic logic [31:0] distance_reference(input row_t query [4], input row_t desc [4]);
    longint acc;
    int     acc_exp;
    longint sum;
    int     beat_exp;
    acc     = 0;
    acc_exp = 0;
    for (int beat = 0; beat < 4; beat++) begin
      beat_reference(query[beat], desc[beat], sum, beat_exp);
      if (beat == 0) begin
        acc     = sum;
        acc_exp = beat_exp;
      end else if (beat_exp > acc_exp) begin
        acc     = shift_down(acc, beat_exp - acc_exp, 40) + sum;
        acc_exp = beat_exp;
      end else begin
        acc = acc + shift_down(sum, acc_exp - beat_exp, 40);
      end
    end
    return fp32_of(acc, acc_exp);
  endfunction

  // ==========================================================================
  // Descriptors and queries
  // ==========================================================================

  // Rows are built in families around a base vector, so that a query and
  // a descriptor of one family nearly cancel, as near neighbours do, and
  // whole beats can be equal. Elements cover subnormals, signed zeros,
  // exponent 31 and gaps of more than 14 exponent steps.
  row_t base_rows  [FAMILIES][4];
  row_t map_rows   [LOCALS][4];
  row_t query_rows [SLOTS][4];

  function automatic logic [15:0] random_element();
    int kind;
    kind = int'($urandom_range(99));
    if (kind < 50)
      return {1'($urandom), 5'($urandom_range(20, 10)), 10'($urandom)};
    if (kind < 60)
      return {1'($urandom), 5'd0, 10'($urandom)};
    if (kind < 65)
      return {1'($urandom), 5'd31, 10'($urandom)};
    if (kind < 80)
      return {1'($urandom), 5'($urandom_range(30, 1)), 10'($urandom)};
    if (kind < 88)
      return {1'($urandom), 15'd0};
    return {1'($urandom), 5'($urandom_range(30, 24)), 10'($urandom)};
  endfunction

  function automatic logic [15:0] nudged_element(input logic [15:0] element);
    int kind;
    kind = int'($urandom_range(99));
    if (kind < 30)
      return element ^ 16'(1 << $urandom_range(2));
    if (kind < 45)
      return {element[15], element[14:10] ^ 5'(1 << $urandom_range(1)), element[9:0]};
    if (kind < 55)
      return {~element[15], element[14:0]};
    if (kind < 65)
      return {element[15], element[14:10], 10'($urandom)};
    if (kind < 75)
      return {1'($urandom), 15'd0};
    return random_element();
  endfunction

  task automatic make_bases();
    for (int family = 0; family < FAMILIES; family++)
      for (int beat = 0; beat < 4; beat++)
        for (int i = 0; i < 16; i++)
          base_rows[family][beat][16*i +: 16] = random_element();
  endtask

  // A variant of a family base with a chosen number of changed elements,
  // or an unrelated row when the family is -1
  task automatic make_row(input int family, input int changes, output row_t rows [4]);
    for (int beat = 0; beat < 4; beat++)
      for (int i = 0; i < 16; i++)
        rows[beat][16*i +: 16] = (family < 0) ? random_element() : base_rows[family][beat][16*i +: 16];
    if (family < 0)
      return;
    for (int n = 0; n < changes; n++) begin
      int element;
      element = int'($urandom_range(63));
      rows[element / 16][16*(element % 16) +: 16] = nudged_element(rows[element / 16][16*(element % 16) +: 16]);
    end
  endtask

  function automatic int random_changes();
    int kind;
    kind = int'($urandom_range(99));
    if (kind < 10)
      return 0;
    if (kind < 40)
      return int'($urandom_range(3, 1));
    if (kind < 70)
      return int'($urandom_range(16, 4));
    return int'($urandom_range(64, 17));
  endfunction

  task automatic make_descriptor(input int local_index, output row_t rows [4]);
    int family;
    family = ($urandom_range(9) == 0) ? -1 : local_index % FAMILIES;
    make_row(family, random_changes(), rows);
  endtask

  // Some queries copy a stored descriptor with at most three changes in
  // one beat, and requests favour that descriptor, which gives zero
  // distances and zero beats in every position.
  task automatic make_query(output row_t rows [4], output int source);
    int family;
    int beat;
    int element;
    source = -1;
    if ($urandom_range(99) < 15) begin
      source = int'($urandom_range(LOCALS - 1));
      rows   = map_rows[source];
      beat = int'($urandom_range(3));
      repeat ($urandom_range(3)) begin
        element = int'($urandom_range(15));
        rows[beat][16*element +: 16] = nudged_element(rows[beat][16*element +: 16]);
      end
      return;
    end
    family = ($urandom_range(9) == 0) ? -1 : int'($urandom_range(FAMILIES - 1));
    make_row(family, random_changes(), rows);
  endtask

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef struct {
    logic [9:0]  index;
    logic [2:0]  slot;
    logic        engine;
    logic [7:0]  stamp;
    logic [31:0] distance;
    longint      taken;
    bit          credited;
  } request_t;

  typedef struct {
    logic         query;
    logic [9:0]   addr;
    logic [255:0] data;
  } write_t;

  request_t pending [$];
  write_t   writes  [$];

  logic [1:0] slice_id        = 2'd0;
  int         engine_credits [2] = '{ENGINE_CREDITS, ENGINE_CREDITS};
  int         load_credits    = LOAD_CREDITS;
  longint     writes_sent     = 0;
  longint     writes_done     = 0;
  longint     returns         = 0;
  longint     timed_returns   = 0;
  longint     last_return     = -1;
  longint     last_write_busy = -1;
  longint     last_progress   = 0;
  bit         slot_active  [SLOTS];
  int         slot_pending [SLOTS];
  int         slot_source  [SLOTS];
  bit         local_loaded [LOCALS];

  // Traffic control. With garbage set, every input that its valid does not
  // qualify carries random bits.
  typedef struct {
    int engine;
    int slot;
    int local_index;
  } forced_t;

  forced_t  forced [$];
  bit       traffic            = 0;
  int       gap_percent        = 0;
  int       write_gap_percent  = 20;
  bit       garbage            = 0;
  bit       judging            = 0;
  longint   reset_first        = 1;
  longint   reset_release      = 1 + RESET_CYCLES;
  longint   quiet_from         = 2;
  longint   quiet_to           = 2 + RESET_CYCLES;

  // ==========================================================================
  // Drivers, a fifth of a cycle after each edge
  // ==========================================================================

  // An input driven after edge n is sampled at edge n + 1. rst_n is
  // sampled low from edge reset_first to the edge before reset_release.
  // The slice registers it once more, so its logic is in reset from
  // reset_first + 1 to reset_release and takes transfers again from the
  // edge after. Random valids are driven only inside that window. The
  // bench sends nothing in the edge before a reset either, since a
  // transfer there may be lost.
  always @(posedge clk) begin : driver
    longint next;
    bit     blocked;
    bit     noise;
    #(drive_ns);
    next    = edge_count + 1;
    blocked = next >= reset_first - 1 && next <= reset_release;
    noise   = next > reset_first && next < reset_release;
    rst_n   = !(next >= reset_first && next < reset_release);
    drive_write(blocked, noise);
    drive_request(blocked, noise);
  end

  task automatic drive_write(input bit blocked, input bit noise);
    write_t write;
    if (!blocked && writes.size() > 0 && load_credits > 0 && int'($urandom_range(99)) >= write_gap_percent) begin
      write = writes.pop_front();
      load_credits--;
      writes_sent++;
      ld_valid = 1'b1;
      ld_query = write.query;
      ld_addr  = write.addr;
      ld_data  = write.data;
      return;
    end
    ld_valid = noise ? 1'($urandom) : 1'b0;
    if (garbage || noise) begin
      ld_query = 1'($urandom);
      ld_addr  = 10'($urandom);
      ld_data  = {8{$urandom}};
    end
  endtask

  function automatic int pick_local();
    int local_index;
    for (int tries = 0; tries < 8; tries++) begin
      local_index = int'($urandom_range(LOCALS - 1));
      if (local_loaded[local_index])
        return local_index;
    end
    return -1;
  endfunction

  function automatic int pick_slot();
    int slot;
    slot = int'($urandom_range(SLOTS - 1));
    for (int n = 0; n < SLOTS; n++)
      if (slot_active[(slot + n) % SLOTS])
        return (slot + n) % SLOTS;
    return -1;
  endfunction

  task automatic issue(input int engine, input int slot, input int local_index);
    request_t request;
    request.index    = {8'(local_index), slice_id};
    request.slot     = 3'(slot);
    request.engine   = 1'(engine);
    request.stamp    = 8'($urandom);
    request.distance = distance_reference(query_rows[slot], map_rows[local_index]);
    request.taken    = edge_count + 1;
    request.credited = 0;
    pending.push_back(request);
    slot_pending[slot]++;
    engine_credits[engine]--;
    req_valid  = 1'b1;
    req_index  = request.index;
    req_slot   = request.slot;
    req_engine = request.engine;
    req_stamp  = request.stamp;
  endtask

  task automatic drive_request(input bit blocked, input bit noise);
    int engine;
    int slot;
    int local_index;
    if (!blocked && forced.size() > 0) begin
      issue(forced[0].engine, forced[0].slot, forced[0].local_index);
      void'(forced.pop_front());
      return;
    end
    if (!blocked && traffic && int'($urandom_range(99)) >= gap_percent) begin
      engine = int'($urandom_range(1));
      if (engine_credits[engine] == 0)
        engine = 1 - engine;
      slot        = pick_slot();
      local_index = pick_local();
      if (slot >= 0 && slot_source[slot] >= 0 && local_loaded[slot_source[slot]] && $urandom_range(3) == 0)
        local_index = slot_source[slot];
      if (engine_credits[engine] > 0 && slot >= 0 && local_index >= 0) begin
        issue(engine, slot, local_index);
        return;
      end
    end
    req_valid = noise ? 1'($urandom) : 1'b0;
    if (garbage || noise) begin
      req_index  = 10'($urandom);
      req_slot   = 3'($urandom);
      req_engine = 1'($urandom);
      req_stamp  = 8'($urandom);
    end
  endtask

  // ==========================================================================
  // Monitor, at the falling edge
  // ==========================================================================

  // The outputs seen at a falling edge were loaded at the rising edge
  // before it. Between returns the return fields hold the last return's
  // values. A reset leaves them undefined until the next return, so the
  // reset window and one cycle after it clear what is held.
  bit          held_seen;
  logic [53:0] held_fields;

  always @(negedge clk) begin : monitor
    longint loaded;
    loaded = edge_count;

    if (loaded >= quiet_from - 1 && loaded <= quiet_to + 1)
      held_seen = 0;
    else if (ret_valid === 1'b1) begin
      held_seen   = 1;
      held_fields = {ret_distance, ret_index, ret_slot, ret_engine, ret_stamp};
    end else if (held_seen && {ret_distance, ret_index, ret_slot, ret_engine, ret_stamp} !== held_fields)
      fail($sformatf("return fields changed without ret_valid: index %0d slot %0d engine %0d stamp %0d distance %08h",
                     ret_index, ret_slot, ret_engine, ret_stamp, ret_distance));

    if (loaded >= quiet_from && loaded <= quiet_to) begin
      if (ret_valid !== 1'b0 || req_credit !== 2'b00 || ld_credit !== 1'b0)
        fail($sformatf("ret_valid %b req_credit %b ld_credit %b inside a reset",
                       ret_valid, req_credit, ld_credit));
    end else if (judging) begin
      check_credits(loaded);
      if (ret_valid === 1'b1)
        check_return(loaded);
      else if (ret_valid !== 1'b0)
        fail($sformatf("ret_valid is %b", ret_valid));
    end

    // Every request waiting behind a write loses its exact time
    if (load_credits < LOAD_CREDITS)
      last_write_busy = loaded;

    if (pending.size() == 0 && writes.size() == 0 && load_credits == LOAD_CREDITS)
      last_progress = loaded;
    if (loaded - last_progress > STALL_LIMIT)
      fatal($sformatf("no return or credit for %0d cycles, %0d requests and %0d writes waiting",
                      STALL_LIMIT, pending.size(), writes.size() + LOAD_CREDITS - load_credits));
    if (loaded > EDGE_LIMIT)
      fatal("watchdog: run did not end");
  end

  task automatic check_credits(input longint loaded);
    bit found;
    if (req_credit === 2'b11)
      fail("req_credit pulses for both engines in one cycle");
    for (int e = 0; e < 2; e++) begin
      if (req_credit[e] !== 1'b1)
        continue;
      last_progress = loaded;
      found = 0;
      // requests leave the FIFO in arrival order
      foreach (pending[n]) begin
        if (!pending[n].credited) begin
          if (int'(pending[n].engine) != e)
            fail($sformatf("req_credit[%0d] while the oldest waiting request is of engine %0d",
                           e, pending[n].engine));
          else if (loaded <= pending[n].taken)
            fail($sformatf("req_credit[%0d] at edge %0d for a request taken at edge %0d",
                           e, loaded, pending[n].taken));
          pending[n].credited = 1;
          found = 1;
          break;
        end
      end
      if (!found)
        fail($sformatf("req_credit[%0d] with no request waiting", e));
      engine_credits[e]++;
      if (engine_credits[e] > ENGINE_CREDITS)
        fail($sformatf("engine %0d holds %0d credits", e, engine_credits[e]));
    end
    if (ld_credit === 1'b1) begin
      last_progress = loaded;
      load_credits++;
      writes_done++;
      if (load_credits > LOAD_CREDITS)
        fail($sformatf("the load path holds %0d credits", load_credits));
    end
  endtask

  task automatic check_return(input longint loaded);
    request_t head;
    longint   earliest;
    returns++;
    last_progress = loaded;
    if (pending.size() == 0) begin
      fail($sformatf("return with no request: index %0d slot %0d engine %0d stamp %0d distance %08h",
                     ret_index, ret_slot, ret_engine, ret_stamp, ret_distance));
      return;
    end
    head = pending.pop_front();
    slot_pending[head.slot]--;
    if (!head.credited)
      fail($sformatf("return of index %0d before its req_credit", head.index));
    if (ret_index !== head.index || ret_slot !== head.slot || ret_engine !== head.engine
        || ret_stamp !== head.stamp || ret_distance !== head.distance)
      fail($sformatf("return index %0d slot %0d engine %0d stamp %0d distance %08h, expected %0d %0d %0d %0d %08h",
                     ret_index, ret_slot, ret_engine, ret_stamp, ret_distance,
                     head.index, head.slot, head.engine, head.stamp, head.distance));

    // Timing: the earliest edge follows from the latency and the start
    // interval. A write that waited beside the request may add to it.
    earliest = head.taken + PORT_LATENCY;
    if (last_return >= 0 && last_return + START_INTERVAL > earliest)
      earliest = last_return + START_INTERVAL;
    if (last_write_busy < head.taken) begin
      timed_returns++;
      if (loaded != earliest)
        fail($sformatf("return of index %0d at edge %0d, expected %0d (taken at %0d)",
                       head.index, loaded, earliest, head.taken));
    end else if (loaded < earliest || loaded > earliest + WRITE_SLACK) begin
      fail($sformatf("return of index %0d at edge %0d, expected %0d to %0d beside writes (taken at %0d)",
                     head.index, loaded, earliest, earliest + WRITE_SLACK, head.taken));
    end
    last_return = loaded;
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_writes();
    while (writes.size() > 0 || load_credits != LOAD_CREDITS)
      @(posedge clk);
  endtask

  task automatic drain();
    bit was_on;
    was_on  = traffic;
    traffic = 0;
    while (pending.size() > 0)
      @(posedge clk);
    wait_edges(4);
    if (engine_credits[0] != ENGINE_CREDITS || engine_credits[1] != ENGINE_CREDITS)
      fail($sformatf("credits after draining: engine 0 %0d, engine 1 %0d", engine_credits[0], engine_credits[1]));
    traffic = was_on;
  endtask

  task automatic queue_map_write(input int local_index);
    write_t write;
    make_descriptor(local_index, map_rows[local_index]);
    for (int beat = 0; beat < 4; beat++) begin
      write.query = 1'b0;
      write.addr  = {8'(local_index), 2'(beat)};
      write.data  = map_rows[local_index][beat];
      writes.push_back(write);
    end
  endtask

  task automatic queue_query_write(input int slot);
    write_t write;
    make_query(query_rows[slot], slot_source[slot]);
    for (int beat = 0; beat < 4; beat++) begin
      write.query = 1'b1;
      write.addr  = {5'b00000, 3'(slot), 2'(beat)};
      write.data  = query_rows[slot][beat];
      writes.push_back(write);
    end
  endtask

  // Map writes arrive only while no request is in flight
  task automatic load_map(input int first, input int count);
    drain();
    for (int n = first; n < first + count; n++) begin
      local_loaded[n] = 0;
      queue_map_write(n);
    end
    wait_writes();
    for (int n = first; n < first + count; n++)
      local_loaded[n] = 1;
  endtask

  // A slot is written again only after its own requests have returned,
  // while the other slots keep their traffic
  task automatic rewrite_slot(input int slot);
    slot_active[slot] = 0;
    while (slot_pending[slot] != 0)
      @(posedge clk);
    queue_query_write(slot);
    wait_writes();
    slot_active[slot] = 1;
  endtask

  // A reset of the given length starts at the edge after next. No output
  // may pulse from the edge after the first low sample to the edge after
  // release.
  task automatic start_reset(input int length);
    reset_first   = edge_count + 2;
    reset_release = reset_first + length;
    quiet_from    = reset_first + 1;
    quiet_to      = reset_release + 1;
    traffic       = 0;
    writes.delete();
  endtask

  // The scoreboard starts again at the release edge, ahead of the first
  // transfer that the slice takes
  task automatic finish_reset();
    while (edge_count < reset_release)
      @(posedge clk);
    pending.delete();
    for (int s = 0; s < SLOTS; s++)
      slot_pending[s] = 0;
    engine_credits[0] = ENGINE_CREDITS;
    engine_credits[1] = ENGINE_CREDITS;
    load_credits      = LOAD_CREDITS;
    last_return       = -1;
    judging           = 1;
  endtask

  task automatic slice_reset(input int length);
    start_reset(length);
    finish_reset();
  endtask

  // One request at an idle slice, in the first cycle that the driver may
  // use, checked for its exact latency
  task automatic first_request(input int engine, input int slot, input int local_index);
    forced_t request;
    request.engine      = engine;
    request.slot        = slot;
    request.local_index = local_index;
    forced.push_back(request);
    while (forced.size() > 0)
      @(posedge clk);
    drain();
  endtask

  task automatic idle_requests(input int count);
    for (int n = 0; n < count; n++) begin
      wait_edges(int'($urandom_range(20, 14)));
      first_request(int'($urandom_range(1)), pick_slot(), pick_local());
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_traffic();
    longint returns_before;
    longint timed_before;

    // full map and every slot, then single requests at an idle slice
    load_map(0, LOCALS);
    for (int s = 0; s < SLOTS; s++)
      queue_query_write(s);
    wait_writes();
    for (int s = 0; s < SLOTS; s++)
      slot_active[s] = 1;
    idle_requests(6);
    $display("edge %0d: map and slots loaded, idle latency checked", edge_count);

    // sustained requests from both engines, one start every four cycles
    returns_before = returns;
    timed_before   = timed_returns;
    gap_percent  = 0;
    garbage      = 1;
    traffic      = 1;
    wait_edges(1200);
    drain();
    if (timed_returns - timed_before < 250)
      fail($sformatf("only %0d returns at full rate were timed", timed_returns - timed_before));
    $display("edge %0d: %0d returns at full rate", edge_count, returns - returns_before);

    // slots written again between requests, with random data on the load
    // port between writes
    for (int round = 0; round < 3; round++) begin
      gap_percent = (round == 0) ? 0 : int'($urandom_range(40));
      for (int s = 0; s < SLOTS; s++)
        rewrite_slot(int'($urandom_range(SLOTS - 1)));
      wait_edges(100);
    end
    drain();
    $display("edge %0d: slots written again under load", edge_count);

    // part of the map replaced while no request is in flight
    load_map(int'($urandom_range(LOCALS - 64)), 64);
    gap_percent = 25;
    wait_edges(600);
    drain();
    $display("edge %0d: map rows replaced", edge_count);
  endtask

  task automatic run_resets();
    int slot;

    // memories keep their rows through a reset in mid-traffic, with a
    // query write cut by it, and a request in the first cycle after it
    gap_percent = 10;
    traffic     = 1;
    wait_edges(300);
    slot = int'($urandom_range(SLOTS - 1));
    slot_active[slot] = 0;
    while (slot_pending[slot] != 0)
      @(posedge clk);
    queue_query_write(slot);
    while (writes_sent == writes_done)
      @(posedge clk);
    start_reset(RESET_CYCLES);
    forced_first((slot + 1) % SLOTS);
    finish_reset();
    first_request(1, (slot + 2) % SLOTS, pick_local());
    rewrite_slot(slot);
    traffic = 1;
    wait_edges(400);
    drain();
    $display("edge %0d: reset in mid-traffic", edge_count);

    // a write and a request together in the first cycle after a reset
    traffic = 1;
    wait_edges(150);
    start_reset(RESET_CYCLES);
    slot = int'($urandom_range(SLOTS - 1));
    slot_active[slot] = 0;
    write_gap_percent = 0;
    queue_query_write(slot);
    forced_first((slot + 3) % SLOTS);
    finish_reset();
    while (forced.size() > 0)
      @(posedge clk);
    drain();
    wait_writes();
    write_gap_percent = 20;
    slot_active[slot] = 1;
    traffic     = 1;
    gap_percent = 0;
    wait_edges(300);
    drain();
    $display("edge %0d: transfers in the first cycle after a reset", edge_count);
  endtask

  // Queues a request for the first edge after a reset
  task automatic forced_first(input int slot);
    forced_t request;
    request.engine      = int'($urandom_range(1));
    request.slot        = slot;
    request.local_index = pick_local();
    forced.push_back(request);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    int seed;
    int slice;
    seed  = 1;
    slice = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slice=%d", slice));
    void'($urandom(seed));
    slice_id = 2'(slice);
    $display("test %s, seed %0d, slice %0d", test_name, seed, slice);

    for (int s = 0; s < SLOTS; s++) begin
      slot_active[s]  = 0;
      slot_pending[s] = 0;
      slot_source[s]  = -1;
    end
    for (int n = 0; n < LOCALS; n++)
      local_loaded[n] = 0;
    make_bases();

    // reset from the random start state, with random inputs
    finish_reset();

    case (test_name)
      "traffic": begin
        run_traffic();
        run_resets();
      end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_writes();
    $display("%0d returns, %0d of them timed exactly, %0d writes, %0d edges",
             returns, timed_returns, writes_done, edge_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  end

endmodule
