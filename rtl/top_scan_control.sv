// ============================================================================
// top_scan_control.sv : scan barrier, clear walk and input gating
// ============================================================================

module top_scan_control
  import ddf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // input side
  input  logic             accept,
  input  logic             accept_last,
  input  logic             input_ready,
  output logic             input_open,

  // drain
  input  logic             west_idle,
  input  logic             east_idle,
  input  logic [BANKS-1:0] ctl_idle,

  // end of scan
  output logic             end_request,
  input  logic             end_beat_done,
  input  logic             end_record_done,

  // clear
  input  logic             clear_request,
  output logic             clear_accept,
  output logic [BANKS-1:0] ctl_clear,

  // status
  output logic             scan_open,
  output logic             core_idle,
  output logic             inc_scans_closed
);

  // Cycles from the end of reset to the first clear pulse. The banks leave
  // reset one cycle after the top.
  localparam int GUARD_CYCLES = 4;

  // Cycles in which every station must be seen empty before the end of a
  // scan is sent. This covers the latency of ctl_idle behind a row that is
  // still on the row bus and of a record that is still on the result bus.
  // east_idle comes through two registers and ctl_idle through the bank's
  // and this one, so a record handed from a bank to the east block is seen
  // busy on one side or the other in every cycle.
  localparam int QUIET_CYCLES = 8;

  typedef enum logic [2:0] {
    STATE_GUARD,
    STATE_WALK_START,
    STATE_WALK,
    STATE_IDLE,
    STATE_OPEN,
    STATE_DRAIN,
    STATE_END_SEND,
    STATE_END_WAIT
  } state_t;

  state_t           state;
  state_t           next_state;
  logic [3:0]       wait_count;
  logic [BANKS-1:0] bank_idle;
  logic [BANKS-1:0] walk_seen;
  logic             west_quiet;
  logic             east_quiet;
  logic             beat_done_arrived;
  logic             record_done_arrived;
  logic             quiet;
  logic             walk_complete;
  logic             beat_done_seen;
  logic             record_done_seen;
  logic             end_complete;

  // ==========================================================================
  // Arrival registers
  // ==========================================================================
  // The banks and the east block are up to a cycle of wire away. Their
  // signals leave a register there and enter one here before any logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_idle           <= '0;
      west_quiet          <= 1'b0;
      east_quiet          <= 1'b0;
      beat_done_arrived   <= 1'b0;
      record_done_arrived <= 1'b0;
    end else begin
      bank_idle           <= ctl_idle;
      west_quiet          <= west_idle;
      east_quiet          <= east_idle;
      beat_done_arrived   <= end_beat_done;
      record_done_arrived <= end_record_done;
    end
  end

  assign quiet = west_quiet && east_quiet && &bank_idle;

  // A walk has ended once every bank has been seen busy and is idle again.
  assign walk_complete = &walk_seen && &bank_idle;

  assign end_complete = (beat_done_seen || beat_done_arrived) && (record_done_seen || record_done_arrived);

  // ==========================================================================
  // State
  // ==========================================================================
  always_comb begin
    next_state = state;
    case (state)
      STATE_GUARD: begin
        if (wait_count == 4'(GUARD_CYCLES - 1)) begin
          next_state = STATE_WALK_START;
        end
      end
      STATE_WALK_START: begin
        next_state = STATE_WALK;
      end
      STATE_WALK: begin
        if (walk_complete) begin
          next_state = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (accept_last) begin
          next_state = STATE_DRAIN;
        end else if (accept) begin
          next_state = STATE_OPEN;
        end else if (clear_request && !input_ready) begin
          next_state = STATE_WALK_START;
        end
      end
      STATE_OPEN: begin
        if (accept_last) begin
          next_state = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (quiet && wait_count == 4'(QUIET_CYCLES - 1)) begin
          next_state = STATE_END_SEND;
        end
      end
      STATE_END_SEND: begin
        next_state = STATE_END_WAIT;
      end
      STATE_END_WAIT: begin
        if (end_complete && clear_request) begin
          next_state = STATE_WALK_START;
        end else if (end_complete) begin
          next_state = STATE_IDLE;
        end
      end
      default: begin
        next_state = STATE_GUARD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_GUARD;
    end else begin
      state <= next_state;
    end
  end

  // guard and quiet count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (next_state != state) begin
      wait_count <= '0;
    end else if (state == STATE_GUARD || (state == STATE_DRAIN && quiet)) begin
      wait_count <= wait_count + 4'd1;
    end else begin
      wait_count <= '0;
    end
  end

  // ==========================================================================
  // Clear walk
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_seen    <= '0;
      ctl_clear    <= '0;
      clear_accept <= 1'b0;
    end else begin
      walk_seen    <= (state == STATE_WALK_START) ? '0 : walk_seen | ~bank_idle;
      ctl_clear    <= {BANKS{state == STATE_WALK_START}};
      clear_accept <= next_state == STATE_WALK_START && clear_request;
    end
  end

  // ==========================================================================
  // End of scan
  // ==========================================================================
  // end_request leaves a register because it crosses to the east block. It
  // is high in the END_SEND cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_request      <= 1'b0;
      beat_done_seen   <= 1'b0;
      record_done_seen <= 1'b0;
      inc_scans_closed <= 1'b0;
    end else begin
      end_request      <= (next_state == STATE_END_SEND);
      beat_done_seen   <= (state == STATE_END_WAIT) && (beat_done_seen || beat_done_arrived);
      record_done_seen <= (state == STATE_END_WAIT) && (record_done_seen || record_done_arrived);
      inc_scans_closed <= (state == STATE_END_WAIT) && end_complete;
    end
  end

  // ==========================================================================
  // Input gating and status
  // ==========================================================================
  // accept and accept_last come from the input register, a cycle after the
  // port. A pending clear therefore first closes the input: s_axis_tready
  // falls on the next edge, and the walk starts in the first idle cycle with
  // s_axis_tready low, in which no beat can be in the input register unseen.
  // A beat accepted in the cycle before that opens a scan, and the clear
  // then waits for the scan to close.
  assign input_open = ((next_state == STATE_IDLE) && !clear_request) || (next_state == STATE_OPEN);

  assign scan_open = (state == STATE_OPEN)
                  || (state == STATE_DRAIN)
                  || (state == STATE_END_SEND)
                  || (state == STATE_END_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= (state == STATE_IDLE) && quiet;
    end
  end

endmodule
