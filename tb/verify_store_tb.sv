// ============================================================================
// verify_store_tb.sv : self-checking testbench of the verify store
// ============================================================================

`timescale 1ns / 1ps

module verify_store_tb;

  import ddf_pkg::*;

  // ==========================================================================
  // Test figures
  // ==========================================================================
  localparam int RESET_CYCLES    = 35;
  localparam int RESET_ROUNDS    = 8;
  localparam int RANDOM_CYCLES   = 12000;
  localparam int DRAIN_CYCLES    = 8;
  localparam int SET_POOL        = 6;
  localparam int ERROR_LIMIT     = 20;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam int ENTRY_UNKNOWN = 0;
  localparam int ENTRY_KNOWN   = 1;
  localparam int ENTRY_EITHER  = 2;

  // ==========================================================================
  // Requests and responses
  // ==========================================================================
  typedef struct {
    bit                  valid;
    logic [SET_BITS-1:0] set;
    logic [KEY_BITS-1:0] key;
    logic [WAYS-1:0]     mask;
    logic [WAY_BITS-1:0] victim;
    bit                  insert;
  } request_t;

  // a request with the ways that its read returned
  typedef struct {
    bit                            live;
    request_t                      request;
    logic [WAYS-1:0][KEY_BITS-1:0] word;
    logic [WAYS-1:0][KEY_BITS-1:0] other;
    int                            state [WAYS];
  } flight_t;

  typedef struct {
    bit                  valid;
    bit                  decided;
    bit                  match;
    logic [WAY_BITS-1:0] way;
    int                  victim_state;
    logic [KEY_BITS-1:0] victim_key;
    logic [KEY_BITS-1:0] victim_other;
    logic [SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] victim;
  } response_t;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  real  core_period_ns;
  logic core_clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.938;
    end
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  request_t                      driven         [LANES];
  logic                          response_valid [LANES];
  logic                          response_match [LANES];
  logic [WAY_BITS-1:0]           response_way   [LANES];
  logic [KEY_BITS-1:0]           response_key   [LANES];
  logic                          scan_en;
  logic                          test_mode;
  logic [VERIFY_SCAN_CHAINS-1:0] scan_in;
  logic [VERIFY_SCAN_CHAINS-1:0] scan_out;

  initial begin
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      driven[lane] = idle_request();
    end
  end

  verify_store dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .vreq0_valid      (driven[0].valid),
    .vreq0_set        (driven[0].set),
    .vreq0_key        (driven[0].key),
    .vreq0_mask       (driven[0].mask),
    .vreq0_victim     (driven[0].victim),
    .vreq0_insert     (driven[0].insert),
    .vrsp0_valid      (response_valid[0]),
    .vrsp0_match      (response_match[0]),
    .vrsp0_way        (response_way[0]),
    .vrsp0_victim_key (response_key[0]),
    .vreq1_valid      (driven[1].valid),
    .vreq1_set        (driven[1].set),
    .vreq1_key        (driven[1].key),
    .vreq1_mask       (driven[1].mask),
    .vreq1_victim     (driven[1].victim),
    .vreq1_insert     (driven[1].insert),
    .vrsp1_valid      (response_valid[1]),
    .vrsp1_match      (response_match[1]),
    .vrsp1_way        (response_way[1]),
    .vrsp1_victim_key (response_key[1]),
    .vreq2_valid      (driven[2].valid),
    .vreq2_set        (driven[2].set),
    .vreq2_key        (driven[2].key),
    .vreq2_mask       (driven[2].mask),
    .vreq2_victim     (driven[2].victim),
    .vreq2_insert     (driven[2].insert),
    .vrsp2_valid      (response_valid[2]),
    .vrsp2_match      (response_match[2]),
    .vrsp2_way        (response_way[2]),
    .vrsp2_victim_key (response_key[2]),
    .vreq3_valid      (driven[3].valid),
    .vreq3_set        (driven[3].set),
    .vreq3_key        (driven[3].key),
    .vreq3_mask       (driven[3].mask),
    .vreq3_victim     (driven[3].victim),
    .vreq3_insert     (driven[3].insert),
    .vrsp3_valid      (response_valid[3]),
    .vrsp3_match      (response_match[3]),
    .vrsp3_way        (response_way[3]),
    .vrsp3_victim_key (response_key[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  string  test_name;
  int     seed;
  int     errors;
  bit     finished;
  longint cycle;
  longint responses;
  longint hits;
  longint writes;
  longint open_writes;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("%0d mismatches in test %s", errors, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Reference model: stored keys
  // ==========================================================================
  // A write that may or may not have landed before a reset leaves the entry
  // in ENTRY_EITHER, holding both keys until a read shows which one it is.
  logic [KEY_BITS-1:0] stored [LANES][SETS][WAYS];
  logic [KEY_BITS-1:0] other  [LANES][SETS][WAYS];
  int                  state  [LANES][SETS][WAYS];

  function automatic logic [WAYS-1:0] known_ways(int lane, int set);
    logic [WAYS-1:0] ways;
    for (int way = 0; way < WAYS; way++) begin
      ways[way] = (state[lane][set][way] == ENTRY_KNOWN);
    end
    return ways;
  endfunction

  // ==========================================================================
  // Reference model: lane stations
  // ==========================================================================
  // flight[lane][t % 4] holds the request of cycle t, read on edge t+1 and
  // compared and written on edge t+3, so its response is seen in cycle t+4.
  flight_t   flight      [LANES][4];
  response_t due         [LANES];
  logic      lane_rst_n;
  bit        checking;

  function automatic void read_ways(int lane, int slot);
    int set;
    set = int'(flight[lane][slot].request.set);
    for (int way = 0; way < WAYS; way++) begin
      flight[lane][slot].word[way]  = stored[lane][set][way];
      flight[lane][slot].other[way] = other[lane][set][way];
      flight[lane][slot].state[way] = state[lane][set][way];
    end
  endfunction

  // returns 0 when a masked way is not known, so the outcome is open
  function automatic bit compare_ways(int lane, int slot, output bit match, output logic [WAY_BITS-1:0] way_found);
    request_t request;
    request   = flight[lane][slot].request;
    match     = 0;
    way_found = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (request.mask[way]) begin
        if (flight[lane][slot].state[way] != ENTRY_KNOWN) begin
          return 0;
        end
        if (flight[lane][slot].word[way] == request.key) begin
          match     = 1;
          way_found = WAY_BITS'(way);
        end
      end
    end
    return 1;
  endfunction

  function automatic void compare_and_write(int lane, int slot, bit in_reset);
    request_t            request;
    bit                  decided;
    bit                  match;
    logic [WAY_BITS-1:0] way_found;
    int                  set;
    int                  victim;
    request = flight[lane][slot].request;
    set     = int'(request.set);
    victim  = int'(request.victim);
    decided = compare_ways(lane, slot, match, way_found);

    // write on the edge that loads the response, unsure on the first reset edge
    if (request.insert && (!decided || !match)) begin
      if (!decided) begin
        state[lane][set][victim] = ENTRY_UNKNOWN;
      end else if (in_reset) begin
        if (state[lane][set][victim] == ENTRY_KNOWN && stored[lane][set][victim] != request.key) begin
          other[lane][set][victim] = request.key;
          state[lane][set][victim] = ENTRY_EITHER;
          open_writes++;
        end else if (state[lane][set][victim] != ENTRY_KNOWN) begin
          state[lane][set][victim] = ENTRY_UNKNOWN;
        end
      end else begin
        stored[lane][set][victim] = request.key;
        state[lane][set][victim]  = ENTRY_KNOWN;
        writes++;
      end
    end

    if (!in_reset) begin
      due[lane].valid        = 1;
      due[lane].decided      = decided;
      due[lane].match        = match;
      due[lane].way          = way_found;
      due[lane].victim_state = flight[lane][slot].state[victim];
      due[lane].victim_key   = flight[lane][slot].word[victim];
      due[lane].victim_other = flight[lane][slot].other[victim];
      due[lane].set          = request.set;
      due[lane].victim       = request.victim;
    end
  endfunction

  // one edge of one lane, with lane_rst_n as its reset register holds it
  function automatic void step_lane(int lane, request_t request);
    int slot_now;
    int slot_read;
    int slot_compare;
    slot_now     = int'(cycle % 4);
    slot_read    = int'((cycle + 3) % 4);
    slot_compare = int'((cycle + 1) % 4);
    due[lane].valid = 0;

    if (!lane_rst_n) begin
      if (flight[lane][slot_compare].live) begin
        compare_and_write(lane, slot_compare, 1);
      end
      for (int slot = 0; slot < 4; slot++) begin
        flight[lane][slot].live = 0;
      end
      return;
    end

    if (flight[lane][slot_read].live) begin
      read_ways(lane, slot_read);
    end
    if (flight[lane][slot_compare].live) begin
      compare_and_write(lane, slot_compare, 0);
      flight[lane][slot_compare].live = 0;
    end
    flight[lane][slot_now].live    = request.valid;
    flight[lane][slot_now].request = request;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================
  task automatic check_lane(int lane);
    response_t expected;
    expected = due[lane];

    if (!expected.valid) begin
      if (response_valid[lane] !== 1'b0) begin
        fail($sformatf("lane %0d: vrsp_valid high with no request due", lane));
      end
      return;
    end

    responses++;
    if (response_valid[lane] !== 1'b1) begin
      fail($sformatf("lane %0d: response missing for set %0d", lane, expected.set));
      return;
    end
    if (expected.decided) begin
      if (expected.match) begin
        hits++;
      end
      if (response_match[lane] !== expected.match || response_way[lane] !== expected.way) begin
        fail($sformatf("lane %0d set %0d: match %0d way %0d, expected match %0d way %0d", lane, expected.set,
                       response_match[lane], response_way[lane], expected.match, expected.way));
      end
    end

    case (expected.victim_state)
      ENTRY_KNOWN: begin
        if (response_key[lane] !== expected.victim_key) begin
          fail($sformatf("lane %0d set %0d way %0d: victim key %016h, expected %016h", lane, expected.set,
                         expected.victim, response_key[lane], expected.victim_key));
        end
      end

      // settle an entry that a reset left open, unless written since
      ENTRY_EITHER: begin
        if (response_key[lane] !== expected.victim_key && response_key[lane] !== expected.victim_other) begin
          fail($sformatf("lane %0d set %0d way %0d: victim key %016h, expected %016h or %016h", lane,
                         expected.set, expected.victim, response_key[lane], expected.victim_key,
                         expected.victim_other));
        end else if (state[lane][expected.set][expected.victim] == ENTRY_EITHER) begin
          stored[lane][expected.set][expected.victim] = response_key[lane];
          state[lane][expected.set][expected.victim]  = ENTRY_KNOWN;
        end
      end

      default: begin
      end
    endcase
  endtask

  // ==========================================================================
  // Request sources
  // ==========================================================================
  request_t queue    [LANES][$];
  request_t issued   [LANES][2];
  bit       traffic;
  int       valid_percent;
  int       insert_percent;
  int       set_pool [LANES][SET_POOL];

  function automatic request_t idle_request();
    request_t request;
    request.valid  = 0;
    request.set    = '0;
    request.key    = '0;
    request.mask   = '0;
    request.victim = '0;
    request.insert = 0;
    return request;
  endfunction

  function automatic request_t make_request(int set, logic [KEY_BITS-1:0] key, logic [WAYS-1:0] mask, int victim,
                                            bit insert);
    request_t request;
    request.valid  = 1;
    request.set    = SET_BITS'(set);
    request.key    = key;
    request.mask   = mask;
    request.victim = WAY_BITS'(victim);
    request.insert = insert;
    return request;
  endfunction

  function automatic logic [KEY_BITS-1:0] random_key();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [KEY_BITS-1:0] byte_changed(logic [KEY_BITS-1:0] key, int index);
    logic [7:0] change;
    change = 8'(1 + $urandom_range(254));
    return key ^ (KEY_BITS'(change) << (8 * index));
  endfunction

  // A read two cycles after an insert to the same set would meet its write
  // on one macro edge, which the interface leaves open, so that slot stays idle.
  function automatic bit meets_write(int lane, request_t request);
    return request.valid && issued[lane][1].valid && issued[lane][1].insert && issued[lane][1].set == request.set;
  endfunction

  function automatic request_t random_request(int lane);
    request_t            request;
    int                  set;
    int                  way;
    int                  choice;
    logic [KEY_BITS-1:0] key;

    if ($urandom_range(99) >= valid_percent) begin
      return idle_request();
    end

    for (int attempt = 0; attempt < 4; attempt++) begin
      set = ($urandom_range(3) != 0) ? set_pool[lane][$urandom_range(SET_POOL - 1)] : int'($urandom_range(SETS - 1));
      if (!(issued[lane][1].valid && issued[lane][1].insert && int'(issued[lane][1].set) == set)) begin
        break;
      end
    end

    way    = int'($urandom_range(WAYS - 1));
    choice = int'($urandom_range(99));
    key    = random_key();
    if (state[lane][set][way] == ENTRY_KNOWN) begin
      if (choice < 35) begin
        key = stored[lane][set][way];
      end else if (choice < 65) begin
        key = byte_changed(stored[lane][set][way], int'($urandom_range(7)));
      end else if (choice < 75) begin
        key = stored[lane][set][way] ^ (KEY_BITS'(1) << $urandom_range(KEY_BITS - 1));
      end
    end

    request = make_request(set, key, WAYS'($urandom()) & known_ways(lane, set), int'($urandom_range(WAYS - 1)),
                           $urandom_range(99) < insert_percent);
    if (meets_write(lane, request)) begin
      return idle_request();
    end
    return request;
  endfunction

  function automatic request_t next_request(int lane);
    if (queue[lane].size() != 0) begin
      if (meets_write(lane, queue[lane][0])) begin
        return idle_request();
      end
      return queue[lane].pop_front();
    end
    if (traffic) begin
      return random_request(lane);
    end
    return idle_request();
  endfunction

  // ==========================================================================
  // Edge process: check, model, drive
  // ==========================================================================
  initial begin
    cycle       = 0;
    errors      = 0;
    finished    = 0;
    responses   = 0;
    hits        = 0;
    writes      = 0;
    open_writes = 0;
    traffic     = 0;
    checking    = 0;
    lane_rst_n  = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      due[lane].valid = 0;
      issued[lane][0] = idle_request();
      issued[lane][1] = idle_request();
      for (int slot = 0; slot < 4; slot++) begin
        flight[lane][slot].live = 0;
      end
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          stored[lane][set][way] = '0;
          other[lane][set][way]  = '0;
          state[lane][set][way]  = ENTRY_UNKNOWN;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    request_t next;
    cycle++;

    for (int lane = 0; lane < LANES; lane++) begin
      if (checking) begin
        check_lane(lane);
      end
      step_lane(lane, issued[lane][0]);
    end
    if (!lane_rst_n) begin
      checking = 1;
    end
    lane_rst_n = rst_n;

    for (int lane = 0; lane < LANES; lane++) begin
      next            = next_request(lane);
      issued[lane][1] = issued[lane][0];
      issued[lane][0] = next;
      driven[lane]   <= next;
    end

    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain();
    bit busy;
    do begin
      @(posedge core_clk);
      busy = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        busy |= (queue[lane].size() != 0);
      end
    end while (busy);
    wait_cycles(DRAIN_CYCLES);
  endtask

  task automatic push_idle(int lane, int count);
    repeat (count) queue[lane].push_back(idle_request());
  endtask

  task automatic apply_reset(int length);
    rst_n <= 1'b0;
    wait_cycles(length);
    rst_n <= 1'b1;
  endtask

  // way by way, so that inserts to one set stay apart
  task automatic fill_store();
    for (int way = 0; way < WAYS; way++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          queue[lane].push_back(make_request(set, random_key(), '0, way, 1));
        end
      end
    end
    drain();
  endtask

  // every entry read back as a victim, without a compare or a write
  task automatic sweep_store();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          queue[lane].push_back(make_request(set, random_key(), '0, way, 0));
        end
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Test: single-byte and single-bit differences in every way
  // ==========================================================================
  task automatic compare_near_keys();
    int                  sets [4];
    logic [KEY_BITS-1:0] key;
    logic [KEY_BITS-1:0] near;
    sets = '{0, 63, 127, int'($urandom_range(1, 62))};

    for (int lane = 0; lane < LANES; lane++) begin
      foreach (sets[i]) begin
        for (int way = 0; way < WAYS; way++) begin
          key = stored[lane][sets[i]][way];
          queue[lane].push_back(make_request(sets[i], key, WAYS'(1) << way, way, 0));
          queue[lane].push_back(make_request(sets[i], key, 4'hF, way, 0));
          for (int index = 0; index < 8; index++) begin
            queue[lane].push_back(make_request(sets[i], byte_changed(key, index), WAYS'(1) << way, way, 0));
            queue[lane].push_back(make_request(sets[i], byte_changed(key, index), 4'hF, way, 0));
          end
          for (int bit_index = 0; bit_index < KEY_BITS; bit_index++) begin
            near = key ^ (KEY_BITS'(1) << bit_index);
            queue[lane].push_back(make_request(sets[i], near, WAYS'(1) << way, (way + bit_index) % WAYS, 0));
          end
        end
      end
    end
    drain();

    // near keys written over every way, then the old keys put back
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (sets[i]) begin
        for (int way = 0; way < WAYS; way++) begin
          key  = stored[lane][sets[i]][way];
          near = byte_changed(key, (way + 2 * i + lane) % 8);
          queue[lane].push_back(make_request(sets[i], near, 4'hF, way, 1));
          push_idle(lane, 2);
          queue[lane].push_back(make_request(sets[i], near, 4'hF, way, 0));
          queue[lane].push_back(make_request(sets[i], key, WAYS'(1) << way, way, 0));
          queue[lane].push_back(make_request(sets[i], key, WAYS'(1) << way, way, 1));
          push_idle(lane, 2);
          queue[lane].push_back(make_request(sets[i], key, 4'hF, way, 0));
        end
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Test: one key in two ways, masks and an insert that hits
  // ==========================================================================
  task automatic compare_duplicates();
    logic [KEY_BITS-1:0] key;
    int                  set;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int round = 0; round < 4; round++) begin
        key = random_key();
        set = 16 * round + 3 * lane + 5;
        queue[lane].push_back(make_request(set, key, 4'h0, 3, 1));
        queue[lane].push_back(make_request(set, key, 4'h0, 1, 1));
        push_idle(lane, 3);
        queue[lane].push_back(make_request(set, key, 4'hF, 0, 0));
        queue[lane].push_back(make_request(set, key, 4'hC, 2, 0));
        queue[lane].push_back(make_request(set, key, 4'h5, 2, 0));
        queue[lane].push_back(make_request(set, key, 4'h0, 2, 0));
        queue[lane].push_back(make_request(set, key, 4'hA, 0, 1));
        queue[lane].push_back(make_request(set, key, 4'h8, 2, 1));
        push_idle(lane, 2);
        queue[lane].push_back(make_request(set, key, 4'h1, 0, 0));
        queue[lane].push_back(make_request(set, key, 4'h4, 2, 0));
        queue[lane].push_back(make_request(set, key, 4'h0, 1, 0));
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Test: insert, then lookups one and three cycles later
  // ==========================================================================
  task automatic insert_then_lookup();
    logic [KEY_BITS-1:0] key;
    int                  set;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int round = 0; round < 8; round++) begin
        for (int way = 0; way < WAYS; way++) begin
          key = random_key();
          set = 13 * round + way + 40;
          queue[lane].push_back(make_request(set, key, 4'hF, way, 1));
          queue[lane].push_back(make_request(set, key, 4'hF, way, 0));
          push_idle(lane, 1);
          queue[lane].push_back(make_request(set, key, 4'hF, way, 0));
          queue[lane].push_back(make_request(set, byte_changed(key, round), 4'hF, (way + 1) % WAYS, round % 2));
          queue[lane].push_back(make_request(set, key, WAYS'(1) << way, (way + 2) % WAYS, 0));
        end
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Test: same-set requests at every distance after an insert
  // ==========================================================================
  // A request of the set two cycles after an insert would be read on the edge
  // that writes it, which the interface excludes, so that distance is skipped.
  // All four lanes send the same set numbers in the same cycles.
  task automatic same_set_distances();
    int                  sets [3];
    int                  set;
    int                  other_set;
    int                  next_way;
    logic [KEY_BITS-1:0] first;
    logic [KEY_BITS-1:0] second;
    sets = '{5, 70, 127};

    for (int lane = 0; lane < LANES; lane++) begin
      foreach (sets[i]) begin
        set       = sets[i];
        other_set = set ^ 64;
        for (int way = 0; way < WAYS; way++) begin
          next_way = (way + 1) % WAYS;

          // lookup 1 cycle after the insert reads the old key, 3 to 9 the new
          for (int distance = 1; distance <= 9; distance++) begin
            if (distance == 2) begin
              continue;
            end
            first = random_key();
            queue[lane].push_back(make_request(set, first, 4'hF, way, 1));
            push_idle(lane, distance - 1);
            queue[lane].push_back(make_request(set, first, 4'hF, way, 0));
          end

          // back-to-back inserts to one way, the later key is kept
          first  = random_key();
          second = random_key();
          queue[lane].push_back(make_request(set, first, 4'hF, way, 1));
          queue[lane].push_back(make_request(set, second, 4'hF, way, 1));
          push_idle(lane, 2);
          queue[lane].push_back(make_request(set, first, 4'hF, next_way, 0));
          queue[lane].push_back(make_request(set, second, WAYS'(1) << way, way, 0));
          queue[lane].push_back(make_request(set, second, 4'hF, way, 0));

          // one key inserted twice back to back, so it lands in two ways
          first = random_key();
          queue[lane].push_back(make_request(set, first, 4'hF, way, 1));
          queue[lane].push_back(make_request(set, first, 4'hF, next_way, 1));
          push_idle(lane, 2);
          queue[lane].push_back(make_request(set, first, 4'hF, way, 0));
          queue[lane].push_back(make_request(set, first, WAYS'(1) << next_way, next_way, 1));
          push_idle(lane, 2);
          queue[lane].push_back(make_request(set, first, WAYS'(1) << way, next_way, 0));

          // another set of the lane read on the edge of the write
          first = random_key();
          queue[lane].push_back(make_request(set, first, 4'hF, way, 1));
          queue[lane].push_back(make_request(other_set, stored[lane][other_set][way], 4'hF, way, 0));
          queue[lane].push_back(make_request(other_set, stored[lane][other_set][next_way], 4'hF, way, 1));
          queue[lane].push_back(make_request(set, first, 4'hF, next_way, 0));
          push_idle(lane, 1);
          queue[lane].push_back(make_request(other_set, stored[lane][other_set][next_way], 4'hF, next_way, 0));
        end
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Test: random traffic on every lane
  // ==========================================================================
  task automatic random_traffic(int cycles, int valid_share, int insert_share);
    valid_percent  = valid_share;
    insert_percent = insert_share;
    traffic        = 1;
    wait_cycles(cycles);
    traffic        = 0;
    drain();
  endtask

  // ==========================================================================
  // Test: reset in mid-traffic
  // ==========================================================================
  // Traffic runs on through each reset, so requests are in every station when
  // it is asserted, and one arrives in the first cycle after it ends.
  task automatic reset_rounds();
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      valid_percent  = (round % 2 == 0) ? 100 : 80;
      insert_percent = 80;
      traffic        = 1;
      wait_cycles(8 + int'($urandom_range(40)));
      apply_reset(RESET_CYCLES + int'($urandom_range(5)));
      wait_cycles(12 + int'($urandom_range(20)));
      traffic = 0;
      drain();
      sweep_store();
    end
  endtask

  // ==========================================================================
  // Test selection and watchdog
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < SET_POOL; i++) begin
        set_pool[lane][i] = int'($urandom_range(SETS - 1));
      end
    end
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period_ns);

    wait_cycles(RESET_CYCLES);
    rst_n <= 1'b1;
    wait_cycles(2);
    fill_store();

    case (test_name)
      "directed": begin
        compare_near_keys();
        compare_duplicates();
        insert_then_lookup();
        same_set_distances();
      end
      "random": begin
        random_traffic(RANDOM_CYCLES, 85, 50);
      end
      "reset": begin
        reset_rounds();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase

    sweep_store();
    $display("%s: %0d responses, %0d hits, %0d writes, %0d left open by a reset, in %0d cycles", test_name,
             responses, hits, writes, open_writes, cycle);
    finish_run();
  end

  initial begin
    wait_cycles(WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run longer than %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
