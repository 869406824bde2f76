// ============================================================================
// reg_counters.sv : event counters and their snapshot
// ============================================================================

module reg_counters
  import ddf_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,

  // per-cycle increments
  input  logic [2:0]              inc_rows_in,
  input  logic [2:0]              inc_distinct,
  input  logic [2:0]              inc_duplicates,
  input  logic                    inc_uncertain,
  input  logic                    inc_victims,
  input  logic [2:0]              inc_false_matches,
  input  logic [2:0]              inc_replays,
  input  logic                    inc_scans_closed,
  input  logic [2:0]              inc_lanes_malformed,
  input  logic                    inc_input_stall,

  // snapshot
  input  logic                    snapshot_copy,
  output logic                    snapshot_ready,
  output logic [COUNTER_BITS-1:0] snapshot [COUNTERS]
);

  localparam int HALF = COUNTER_BITS / 2;

  logic [2:0]      increment  [COUNTERS];
  logic [HALF-1:0] count_low  [COUNTERS];
  logic [HALF-1:0] count_high [COUNTERS];
  logic            carry      [COUNTERS];
  logic [HALF-1:0] copy_low   [COUNTERS];
  logic [HALF-1:0] copy_high  [COUNTERS];
  logic            copy_high_enable;
  logic            low_clk;
  logic            high_clk;
  logic            reset_n;

  // ==========================================================================
  // Local reset
  // ==========================================================================
  // The counters are some 1,000 flops with a synchronous reset, placed by
  // the register block, far from the core reset synchronizer. The reset is
  // registered here first, so that it reaches them from a nearby flop. The
  // counters enter and leave reset one edge after the rest of the core. No
  // event can be counted in that edge: the input stays closed for the guard
  // cycles after reset, and every increment comes from a register that was
  // itself in reset. The process is marked keep: without it, synthesis
  // merged this register with the verify store's equal reset copy beside
  // the store, and the reset crossed the die to the counters.
  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n <= core_reset_n;
  end

  // ==========================================================================
  // Increment registers
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        increment[index] <= '0;
      end
    end else begin
      increment[0] <= inc_rows_in;
      increment[1] <= inc_distinct;
      increment[2] <= inc_duplicates;
      increment[3] <= {2'b00, inc_uncertain};
      increment[4] <= {2'b00, inc_victims};
      increment[5] <= inc_false_matches;
      increment[6] <= inc_replays;
      increment[7] <= {2'b00, inc_scans_closed};
      increment[8] <= inc_lanes_malformed;
      increment[9] <= {2'b00, inc_input_stall};
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Each counter is split into two halves with a registered carry, so the
  // longest add is 24 bits. The count at an edge is
  // {count_high, count_low} + carry * 2**24.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        count_low[index]  <= '0;
        count_high[index] <= '0;
        carry[index]      <= 1'b0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        {carry[index], count_low[index]} <= {1'b0, count_low[index]} + (HALF + 1)'(increment[index]);
        count_high[index]                <= count_high[index] + HALF'(carry[index]);
      end
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================
  // The high halves are copied one edge after the low halves. By then they
  // hold the carry that was in flight, so the pair is the count at the first
  // copy edge. Ready follows one edge after the high copy.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      copy_high_enable <= 1'b0;
      snapshot_ready   <= 1'b0;
    end else begin
      copy_high_enable <= snapshot_copy;
      snapshot_ready   <= copy_high_enable;
    end
  end

  clock_gate u_low_gate (
    .clk       (core_clk),
    .enable    (snapshot_copy || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  clock_gate u_high_gate (
    .clk       (core_clk),
    .enable    (copy_high_enable || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  // A core reset clears the snapshot. The hclk side answers COUNT reads with
  // ERROR once it has seen that reset, and a read in the few hclk cycles before
  // that returns an undefined value.
  always_ff @(posedge low_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!reset_n) begin
        copy_low[index] <= '0;
      end else begin
        copy_low[index] <= count_low[index];
      end
    end
  end

  always_ff @(posedge high_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!reset_n) begin
        copy_high[index] <= '0;
      end else begin
        copy_high[index] <= count_high[index];
      end
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_snapshot
    assign snapshot[index] = {copy_high[index], copy_low[index]};
  end

endmodule
