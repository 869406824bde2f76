// ============================================================================
// fingerprint_bank.sv : fingerprint bank partition
// ============================================================================

module fingerprint_bank
  import ddf_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // row bus from the top
  input  logic                        row_valid,
  output logic                        row_ready,
  input  logic [KEY_BITS-1:0]         row_key,
  input  logic [ID_BITS-1:0]          row_id,
  input  logic [SET_BITS-1:0]         row_set,
  input  logic [FP_BITS-1:0]          row_fingerprint,

  // result bus to the top
  output logic                        res_valid,
  input  logic                        res_ready,
  output logic [KEY_BITS-1:0]         res_key,
  output logic [ID_BITS-1:0]          res_id,
  output logic [KIND_BITS-1:0]        res_kind,
  output logic [SET_BITS-1:0]         res_set,
  output logic [WAY_BITS-1:0]         res_way,
  output logic [FP_BITS-1:0]          res_fingerprint,

  // verify request
  output logic                        vreq_valid,
  output logic [SET_BITS-1:0]         vreq_set,
  output logic [KEY_BITS-1:0]         vreq_key,
  output logic [WAYS-1:0]             vreq_mask,
  output logic [WAY_BITS-1:0]         vreq_victim,
  output logic                        vreq_insert,

  // verify response
  input  logic                        vrsp_valid,
  input  logic                        vrsp_match,
  input  logic [WAY_BITS-1:0]         vrsp_way,
  input  logic [KEY_BITS-1:0]         vrsp_victim_key,

  // control and events
  input  logic                        ctl_clear,
  output logic                        ctl_idle,
  output logic                        evt_duplicate,
  output logic                        evt_false_match,
  output logic                        evt_replay,

  // scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);


  // ==========================================================================
  // Sizes and record layouts
  // ==========================================================================
  localparam int ROW_DATA_BITS   = KEY_BITS + ID_BITS + FP_BITS;
  localparam int ROW_BITS        = ROW_DATA_BITS + SET_BITS;
  localparam int WORD_BITS       = WAYS * ENTRY_BITS;
  localparam int RECORD_BITS     = KEY_BITS + ID_BITS + KIND_BITS + SET_BITS + WAY_BITS + FP_BITS;

  // After the edge that sets row_ready, four more rows can arrive: the one in
  // the row input register, the one on the bus, the one the top sends on its
  // older ready copy, and the one this ready allows. The other four entries
  // ride over issue cycles taken by replayed rows.
  localparam int ROW_FIFO_DEPTH  = 8;
  localparam int ROW_FIFO_COUNT  = $clog2(ROW_FIFO_DEPTH + 1);
  localparam int ROW_READY_SLACK = 4;

  // A probe owns its set from issue to retire, PROBE_CYCLES cycles. The
  // result queue holds the two entries of every probe in that window and two
  // records on their way out, so issue is not throttled while the bus runs.
  localparam int PROBE_CYCLES    = VERIFY_LATENCY + 4;
  localparam int RESULT_DEPTH    = 2 * PROBE_CYCLES + 2;
  localparam int CREDIT_BITS     = $clog2(RESULT_DEPTH + 1);

  typedef struct packed {
    logic [FP_BITS-1:0]  fingerprint;
    logic [ID_BITS-1:0]  id;
    logic [KEY_BITS-1:0] key;
  } row_data_t;

  typedef struct packed {
    row_data_t                  row;
    logic [SET_BITS-1:0]        set;
    logic [WORD_BITS-1:0]       word;
    logic [WAY_BITS-1:0]        victim_way;
    logic                       victim_valid;
    logic [WAYS-1:0]            clear_reference;
    logic                       spilled;
    logic                       matched;
  } probe_context_t;

  typedef struct packed {
    logic [FP_BITS-1:0]   fingerprint;
    logic [WAY_BITS-1:0]  way;
    logic [SET_BITS-1:0]  set;
    logic [KIND_BITS-1:0] kind;
    logic [ID_BITS-1:0]   id;
    logic [KEY_BITS-1:0]  key;
  } record_t;

  localparam int CONTEXT_BITS = $bits(probe_context_t);

  // ==========================================================================
  // Signals
  // ==========================================================================
  logic                      reset_register_n;
  logic                      reset_n;

  logic                      row_input_valid;
  logic [ROW_BITS-1:0]       row_input;
  logic                      row_input_clk;

  logic                      row_fifo_push;
  logic                      row_fifo_pop;
  logic [ROW_BITS-1:0]       row_fifo_data;
  logic                      row_fifo_empty;
  logic [ROW_FIFO_COUNT-1:0] row_fifo_count;
  logic                      ready_after_push;
  logic                      ready_no_push;
  logic                      row_ready_next;

  logic                      new_row_valid;
  logic [SET_BITS-1:0]       new_row_set;
  row_data_t                 new_row_data;
  logic                      new_row_clk;
  logic                      new_row_flag;
  logic                      held_busy_next;
  logic                      loaded_busy_next;
  logic                      new_row_busy;
  logic                      new_row_blocked;
  logic                      new_row_released;
  logic                      new_row_free;

  logic                      replay_holds_row_set;
  logic                      replay_full;
  logic                      replay_empty;
  logic                      replay_push;
  logic                      replay_push_eligible;
  logic                      replay_any_eligible;
  logic [SET_BITS-1:0]       replay_issue_set;
  logic [ROW_DATA_BITS-1:0]  replay_issue_data;
  logic                      replay_issue_matches_row;

  logic [CREDIT_BITS-1:0]    credit;
  logic                      compare_returned;
  logic [CREDIT_BITS-1:0]    retire_returned;
  logic [CREDIT_BITS-1:0]    credit_kept;
  logic [CREDIT_BITS-1:0]    credit_issued;
  logic                      issue_allowed;
  logic                      replay_issue;
  logic                      new_issue;
  logic                      issue;
  logic [SET_BITS-1:0]       issue_set;
  row_data_t                 issue_data;

  logic                      read_valid;
  logic [SET_BITS-1:0]       read_set;
  row_data_t                 read_row;
  logic                      read_clk;
  logic                      read_spilled;
  logic [WORD_BITS-1:0]      sram_read_data;

  logic                      compare_valid;
  logic [SET_BITS-1:0]       compare_set;
  row_data_t                 compare_row;
  logic [WORD_BITS-1:0]      compare_word;
  logic                      compare_spilled;
  logic                      compare_clk;
  logic [WAYS-1:0]           compare_mask;
  logic [WAY_BITS-1:0]       compare_victim_way;
  logic                      compare_victim_valid;
  logic [WAYS-1:0]           compare_clear_reference;
  logic                      compare_early;
  probe_context_t            compare_context;
  record_t                   early_record;

  logic                      request_clk;
  logic                      track_read_valid;
  logic [CONTEXT_BITS-1:0]   track_read_data;
  logic                      track_in_flight;

  logic                      retire_valid;
  probe_context_t            retire_context;
  logic                      retire_clk;
  logic                      response_match;
  logic [WAY_BITS-1:0]       response_way;
  logic [KEY_BITS-1:0]       response_victim_key;
  logic                      retire_absent;
  logic                      victim_push;
  logic                      own_push;
  logic                      spill_mark;
  logic [WORD_BITS-1:0]      retire_word;
  logic [FP_BITS-1:0]        retire_fingerprints [WAYS];
  record_t                   victim_record;
  record_t                   own_record;

  logic                      clear_request;
  logic                      walk_active;
  logic [SET_BITS-1:0]       walk_set;
  logic                      walk_write;
  logic                      walk_last;
  logic                      walk_active_next;

  logic                      sram_write_enable;
  logic [SET_BITS-1:0]       sram_write_address;
  logic [WORD_BITS-1:0]      sram_write_data;

  logic                      result_empty;
  logic                      result_pop;
  logic [RECORD_BITS-1:0]    result_head;
  record_t                   result_head_record;
  logic                      result_ready;
  logic                      output_clk;

  logic                      idle_next;

  // ==========================================================================
  // Local reset
  // ==========================================================================
  // The reset is registered once here, so the port drives one flop and the
  // bank's reset net gets a full cycle. Test mode bypasses the register so
  // that the tester controls the reset directly.
  always_ff @(posedge core_clk) begin
    reset_register_n <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_register_n;

  // ==========================================================================
  // Row input register
  // ==========================================================================
  // The row bus is captured before any logic, because the far bank's row
  // arrives late in the cycle.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      row_input_valid <= 1'b0;
    end else begin
      row_input_valid <= row_valid;
    end
  end

  clock_gate u_row_input_gate (
    .clk       (core_clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (row_input_clk)
  );

  always_ff @(posedge row_input_clk) begin
    row_input <= {row_set, row_fingerprint, row_id, row_key};
  end

  // ==========================================================================
  // Row FIFO
  // ==========================================================================
  // Every beat sent on the row bus is taken. row_ready is set only while
  // ROW_READY_SLACK entries are free after the edge, so the top may send on
  // each cycle it sees ready high.
  assign row_fifo_push = row_input_valid;

  bank_row_fifo #(
    .DEPTH (ROW_FIFO_DEPTH),
    .WIDTH (ROW_BITS)
  ) u_row_fifo (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .push      (row_fifo_push),
    .push_data (row_input),
    .pop       (row_fifo_pop),
    .pop_data  (row_fifo_data),
    .empty     (row_fifo_empty),
    .count     (row_fifo_count)
  );

  // The pop selects the free count last, as it arrives late.
  assign ready_after_push = row_fifo_pop ? (row_fifo_count <= ROW_FIFO_COUNT'(ROW_FIFO_DEPTH - ROW_READY_SLACK))
                                         : (row_fifo_count <= ROW_FIFO_COUNT'(ROW_FIFO_DEPTH - ROW_READY_SLACK - 1));
  assign ready_no_push    = row_fifo_pop ? (row_fifo_count <= ROW_FIFO_COUNT'(ROW_FIFO_DEPTH - ROW_READY_SLACK + 1))
                                         : (row_fifo_count <= ROW_FIFO_COUNT'(ROW_FIFO_DEPTH - ROW_READY_SLACK));
  assign row_ready_next   = !walk_active_next && (row_fifo_push ? ready_after_push : ready_no_push);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= row_ready_next;
    end
  end

  // ==========================================================================
  // Row register
  // ==========================================================================
  assign new_row_free = !new_row_valid || new_issue || replay_push;
  assign row_fifo_pop = new_row_free && !row_fifo_empty;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      new_row_valid <= 1'b0;
    end else if (new_row_free) begin
      new_row_valid <= !row_fifo_empty;
    end
  end

  clock_gate u_new_row_gate (
    .clk       (core_clk),
    .enable    (row_fifo_pop),
    .scan_en   (scan_en),
    .gated_clk (new_row_clk)
  );

  always_ff @(posedge new_row_clk) begin
    new_row_set  <= row_fifo_data[ROW_DATA_BITS +: SET_BITS];
    new_row_data <= row_fifo_data[ROW_DATA_BITS-1:0];
  end

  // ==========================================================================
  // Busy sets
  // ==========================================================================
  // A set is marked from the read stage, one edge after issue, to keep the
  // issue select off the flag decode. The read stage set is compared here so
  // the row register sees the set busy from the issue edge on. The flag of the
  // row register is looked up a cycle ahead, as the row is loaded or held.
  bank_busy_sets u_busy (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .mark_valid       (read_valid),
    .mark_set         (read_set),
    .release_valid    (retire_valid),
    .release_set      (retire_context.set),
    .held_set         (new_row_set),
    .held_busy_next   (held_busy_next),
    .loaded_set       (row_fifo_data[ROW_DATA_BITS +: SET_BITS]),
    .loaded_busy_next (loaded_busy_next)
  );

  always_ff @(posedge core_clk) begin
    new_row_flag <= row_fifo_pop ? loaded_busy_next : held_busy_next;
  end

  assign new_row_busy = new_row_flag || (read_valid && (read_set == new_row_set));

  // ==========================================================================
  // Replay queue
  // ==========================================================================
  // A row is held when its set is busy or when any queued row has its set. The
  // queued row issuing in this cycle still counts, so a row of the set being
  // issued is held as well.
  assign new_row_blocked  = new_row_busy || replay_holds_row_set;
  assign replay_push      = new_row_valid && new_row_blocked && (!replay_full || replay_issue);
  assign new_row_released = retire_valid && (retire_context.set == new_row_set);

  assign replay_push_eligible = !(new_row_busy && !new_row_released)
                             && !(replay_issue && replay_issue_matches_row);

  bank_replay_queue #(
    .DEPTH (REPLAY_DEPTH),
    .WIDTH (ROW_DATA_BITS)
  ) u_replay (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .row_set            (new_row_set),
    .row_load           (row_fifo_pop),
    .next_row_set       (row_fifo_data[ROW_DATA_BITS +: SET_BITS]),
    .holds_row_set      (replay_holds_row_set),
    .full               (replay_full),
    .empty              (replay_empty),
    .push               (replay_push),
    .push_data          (new_row_data),
    .push_eligible      (replay_push_eligible),
    .any_eligible       (replay_any_eligible),
    .issue              (replay_issue),
    .issue_set          (replay_issue_set),
    .issue_data         (replay_issue_data),
    .issue_matches_row  (replay_issue_matches_row),
    .release_valid      (retire_valid),
    .release_set        (retire_context.set)
  );

  // ==========================================================================
  // Issue select
  // ==========================================================================
  assign issue_allowed = (credit >= CREDIT_BITS'(2)) && !walk_active;
  assign replay_issue  = issue_allowed && replay_any_eligible;
  assign new_issue     = issue_allowed && !replay_any_eligible && new_row_valid && !new_row_blocked;
  assign issue         = replay_issue || new_issue;
  assign issue_set     = replay_issue ? replay_issue_set : new_row_set;
  assign issue_data    = replay_issue ? replay_issue_data : new_row_data;

  // ==========================================================================
  // Result queue credit
  // ==========================================================================
  // Two entries are taken at issue for the records a probe may leave. A miss
  // without fingerprint match knows its records at compare and gives back the
  // unused entry there. A probe that needs the verify result gives back at
  // retire.
  assign compare_returned = compare_valid && !(|compare_mask) && !compare_victim_valid;
  assign retire_returned  = (retire_valid && retire_context.matched)
                          ? CREDIT_BITS'(2) - CREDIT_BITS'(victim_push) - CREDIT_BITS'(own_push)
                          : '0;

  // The issue decision arrives late, so it selects between two sums.
  assign credit_kept   = credit + CREDIT_BITS'(result_pop) + CREDIT_BITS'(compare_returned) + retire_returned;
  assign credit_issued = credit_kept - CREDIT_BITS'(2);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit <= CREDIT_BITS'(RESULT_DEPTH);
    end else begin
      credit <= issue ? credit_issued : credit_kept;
    end
  end

  // ==========================================================================
  // Fingerprint SRAM
  // ==========================================================================
  assign walk_write         = walk_active && !retire_valid;
  assign sram_write_enable  = retire_valid || walk_write;
  assign sram_write_address = retire_valid ? retire_context.set : walk_set;
  assign sram_write_data    = retire_valid ? retire_word : '0;

  regfile_128x64 u_fingerprints (
    .clk           (core_clk),
    .read_enable   (issue),
    .read_address  (issue_set),
    .read_data     (sram_read_data),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data)
  );

  // ==========================================================================
  // Read stage
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_set <= issue_set;
    read_row <= issue_data;
  end

  bank_spill_flags u_spill (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .clear          (clear_request),
    .mark_valid     (spill_mark),
    .mark_set       (retire_context.set),
    .lookup_set     (read_set),
    .lookup_spilled (read_spilled)
  );

  // ==========================================================================
  // Compare stage
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  clock_gate u_compare_gate (
    .clk       (core_clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_set     <= read_set;
    compare_row     <= read_row;
    compare_word    <= sram_read_data;
    compare_spilled <= read_spilled;
  end

  bank_compare u_compare (
    .word            (compare_word),
    .fingerprint     (compare_row.fingerprint),
    .match_mask      (compare_mask),
    .victim_way      (compare_victim_way),
    .victim_valid    (compare_victim_valid),
    .clear_reference (compare_clear_reference)
  );

  // A miss in an unspilled set is known to be distinct here and leaves at once.
  assign compare_early = compare_valid && !(|compare_mask) && !compare_spilled;

  assign early_record.fingerprint = compare_row.fingerprint;
  assign early_record.way         = compare_victim_way;
  assign early_record.set         = compare_set;
  assign early_record.kind        = KIND_DISTINCT;
  assign early_record.id          = compare_row.id;
  assign early_record.key         = compare_row.key;

  assign compare_context.row             = compare_row;
  assign compare_context.set             = compare_set;
  assign compare_context.word            = compare_word;
  assign compare_context.victim_way      = compare_victim_way;
  assign compare_context.victim_valid    = compare_victim_valid;
  assign compare_context.clear_reference = compare_clear_reference;
  assign compare_context.spilled         = compare_spilled;
  assign compare_context.matched         = |compare_mask;

  // ==========================================================================
  // Verify request register
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      vreq_valid <= 1'b0;
    end else begin
      vreq_valid <= compare_valid;
    end
  end

  clock_gate u_request_gate (
    .clk       (core_clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    vreq_set    <= compare_set;
    vreq_key    <= compare_row.key;
    vreq_mask   <= compare_mask;
    vreq_victim <= compare_victim_way;
  end

  // Every probe inserts its key when the verify store finds no match.
  assign vreq_insert = vreq_valid;

  // ==========================================================================
  // Probes in flight to the verify store
  // ==========================================================================
  bank_verify_track #(
    .LATENCY (VERIFY_LATENCY),
    .WIDTH   (CONTEXT_BITS)
  ) u_track (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .write_valid (compare_valid),
    .write_data  (compare_context),
    .read_valid  (track_read_valid),
    .read_data   (track_read_data),
    .in_flight   (track_in_flight)
  );

  // ==========================================================================
  // Verify response capture
  // ==========================================================================
  // Simulation only. The check is live once a reset of at least 8 cycles
  // has been seen: before that, flops hold whatever the simulator gave them
  // at time zero, and a short pulse of such a value is no reset.
`ifndef SYNTHESIS
  logic       response_slot_check_live = 1'b0;
  logic [3:0] response_slot_check_reset_cycles = 4'd0;

  always @(posedge core_clk) begin
    if (reset_n) begin
      response_slot_check_reset_cycles <= 4'd0;
    end else if (response_slot_check_reset_cycles != 4'd15) begin
      response_slot_check_reset_cycles <= response_slot_check_reset_cycles + 4'd1;
    end
    if (response_slot_check_reset_cycles >= 4'd8) begin
      response_slot_check_live <= 1'b1;
    end
  end

  response_slot_check : assert property (
    @(posedge core_clk) disable iff (!reset_n || !response_slot_check_live)
      vrsp_valid == track_read_valid
  );
`endif

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= track_read_valid;
    end
  end

  clock_gate u_retire_gate (
    .clk       (core_clk),
    .enable    (track_read_valid),
    .scan_en   (scan_en),
    .gated_clk (retire_clk)
  );

  always_ff @(posedge retire_clk) begin
    retire_context      <= track_read_data;
    response_match      <= vrsp_match;
    response_way        <= vrsp_way;
    response_victim_key <= vrsp_victim_key;
  end

  // ==========================================================================
  // Retire
  // ==========================================================================
  assign retire_absent = !response_match;
  assign victim_push   = retire_valid && retire_absent && retire_context.victim_valid;
  assign own_push      = retire_valid && retire_absent && (retire_context.spilled || retire_context.matched);
  assign spill_mark    = victim_push;

  for (genvar way = 0; way < WAYS; way++) begin : g_retire_way
    logic [ENTRY_BITS-1:0] entry;
    logic [ENTRY_BITS-1:0] entry_hit;
    logic [ENTRY_BITS-1:0] entry_insert;

    assign entry                    = retire_context.word[way*ENTRY_BITS +: ENTRY_BITS];
    assign retire_fingerprints[way] = entry[FP_BITS-1:0];

    always_comb begin
      entry_hit    = entry;
      entry_insert = entry;
      if (response_way == WAY_BITS'(way)) begin
        entry_hit[ENTRY_REF] = 1'b1;
      end
      if (retire_context.victim_way == WAY_BITS'(way)) begin
        entry_insert = {1'b1, 1'b0, retire_context.row.fingerprint};
      end else if (retire_context.clear_reference[way]) begin
        entry_insert[ENTRY_REF] = 1'b0;
      end
    end

    assign retire_word[way*ENTRY_BITS +: ENTRY_BITS] = response_match ? entry_hit : entry_insert;
  end

  assign victim_record.fingerprint = retire_fingerprints[retire_context.victim_way];
  assign victim_record.way         = retire_context.victim_way;
  assign victim_record.set         = retire_context.set;
  assign victim_record.kind        = KIND_VICTIM;
  assign victim_record.id          = retire_context.row.id;
  assign victim_record.key         = response_victim_key;

  assign own_record.fingerprint = retire_context.row.fingerprint;
  assign own_record.way         = retire_context.victim_way;
  assign own_record.set         = retire_context.set;
  assign own_record.kind        = retire_context.spilled ? KIND_UNCERTAIN : KIND_DISTINCT;
  assign own_record.id          = retire_context.row.id;
  assign own_record.key         = retire_context.row.key;

  // ==========================================================================
  // Clear walk
  // ==========================================================================
  // The walk gives the write port to a retiring probe, so a clear that meets
  // probes in flight still writes every set once after them.
  // clear_request is set during reset, so the reset clears the spill flags
  // through the clear path and keeps the reset net off those 128 flops.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      clear_request <= 1'b1;
    end else begin
      clear_request <= ctl_clear;
    end
  end

  assign walk_last        = walk_write && (walk_set == SET_BITS'(SETS - 1));
  assign walk_active_next = clear_request || (walk_active && !walk_last);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      walk_active <= 1'b1;
      walk_set    <= '0;
    end else if (clear_request) begin
      walk_active <= 1'b1;
      walk_set    <= '0;
    end else if (walk_write) begin
      walk_active <= !walk_last;
      walk_set    <= walk_set + 1'b1;
    end
  end

  // ==========================================================================
  // Result queue
  // ==========================================================================
  // A probe's victim is written ahead of its own record. The early record of
  // a younger probe in another set goes last.
  bank_result_queue #(
    .DEPTH (RESULT_DEPTH),
    .WIDTH (RECORD_BITS)
  ) u_results (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .first_valid  (victim_push),
    .first_data   (victim_record),
    .second_valid (own_push),
    .second_data  (own_record),
    .third_valid  (compare_early),
    .third_data   (early_record),
    .pop          (result_pop),
    .pop_data     (result_head),
    .empty        (result_empty)
  );

  // ==========================================================================
  // Result bus output register
  // ==========================================================================
  // res_ready is captured first, and a record is sent only after it was seen
  // high, one beat per cycle with res_valid high.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      result_ready <= 1'b0;
      res_valid    <= 1'b0;
    end else begin
      result_ready <= res_ready;
      res_valid    <= result_pop;
    end
  end

  assign result_pop         = result_ready && !result_empty;
  assign result_head_record = result_head;

  clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (result_pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_key         <= result_head_record.key;
    res_id          <= result_head_record.id;
    res_kind        <= result_head_record.kind;
    res_set         <= result_head_record.set;
    res_way         <= result_head_record.way;
    res_fingerprint <= result_head_record.fingerprint;
  end

  // ==========================================================================
  // Idle and events
  // ==========================================================================
  // Idle is taken from the registered state only. A row or a clear on the
  // ports therefore pulls ctl_idle low on the second edge after it, not on
  // the first.
  assign idle_next = !row_input_valid
                  && row_fifo_empty
                  && !new_row_valid
                  && replay_empty
                  && !read_valid
                  && !compare_valid
                  && !track_in_flight
                  && !retire_valid
                  && result_empty
                  && !res_valid
                  && !walk_active
                  && !clear_request;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      ctl_idle        <= 1'b0;
      evt_duplicate   <= 1'b0;
      evt_false_match <= 1'b0;
      evt_replay      <= 1'b0;
    end else begin
      ctl_idle        <= idle_next;
      evt_duplicate   <= retire_valid && response_match;
      evt_false_match <= retire_valid && retire_context.matched && !response_match;
      evt_replay      <= replay_push;
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

endmodule
