// ============================================================================
// top_hold_queue.sv : input hold queue with a read pointer for each lane
// ============================================================================

// A flip-flop FIFO of beats, each beat one slice per lane. It behaves as
// flop_fifo does, but every lane selects its own slice of the head entry
// with its own copy of the read pointer. One pointer for all four lanes
// fanned out to some 400 select inputs across the west block, and its
// buffer tree took 400 ps of the path into the hash lanes (sign-off run
// top3l: u_input.u_hold.read_pointer[0] to u_hash lane 3 sum_id, -12.5 ps).
// Each copy drives only its lane's multiplexer, beside that lane's hash
// logic. The copies are kept: without it, synthesis merges equal registers.

module top_hold_queue #(
  parameter int LANES     = 4,
  parameter int LANE_BITS = 8,
  parameter int DEPTH     = 3,
  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int COUNT_BITS   = $clog2(DEPTH + 1)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                push,
  input  logic [LANES-1:0][LANE_BITS-1:0]     push_data,
  input  logic                                pop,
  output logic [LANES-1:0][LANE_BITS-1:0]     pop_data,

  output logic                                empty,
  output logic [COUNT_BITS-1:0]               count
);

  logic [POINTER_BITS-1:0] write_pointer;
  logic                    full;
  logic                    do_push;
  logic                    do_pop;
  logic [LANES-1:0][LANE_BITS-1:0] entry [DEPTH];

  assign do_push = push && !full;
  assign do_pop  = pop && !empty;
  assign empty   = (count == '0);
  assign full    = (count == COUNT_BITS'(DEPTH));

  // ==========================================================================
  // Write pointer and count
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(do_push) - COUNT_BITS'(do_pop);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                            entry_clk;
    logic [LANES-1:0][LANE_BITS-1:0] entry_data;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (do_push && (write_pointer == POINTER_BITS'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entry[index] = entry_data;
  end

  // ==========================================================================
  // Read pointer and head slice of each lane
  // ==========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [POINTER_BITS-1:0] read_pointer;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
      end else if (do_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
    end

    assign pop_data[lane] = entry[read_pointer][lane];
  end

endmodule
