// ============================================================================
// ddf_tb_overflow.sv : queue overflow assertions bound into the RTL
// ============================================================================

`timescale 1ns / 1ps

// ============================================================================
// Bound checker count
// ============================================================================
package ddf_tb_overflow_pkg;

  localparam int QUEUE_ROW_FIFO     = 0;
  localparam int QUEUE_SKID         = 1;
  localparam int QUEUE_RECEIVE_FIFO = 2;
  localparam int QUEUE_REPLAY       = 3;
  localparam int QUEUE_RESULT       = 4;
  localparam int QUEUE_KINDS        = 5;

  int bound [QUEUE_KINDS] = '{default: 0};

endpackage

// ============================================================================
// Occupancy check of one queue
// ============================================================================
// writes and leaves are the entries written into and taken from the queue on
// the edge that samples them. With POP_MAKES_ROOM clear, a push into a full
// queue is lost even when an entry leaves on the same edge, as in a FIFO that
// blocks its push while full.
module ddf_tb_queue_check
  import ddf_tb_pkg::*;
  import ddf_tb_overflow_pkg::*;
#(
  parameter string QUEUE          = "queue",
  parameter int    KIND           = 0,
  parameter int    DEPTH          = 8,
  parameter bit    POP_MAKES_ROOM = 1'b0,
  parameter string WHEN           = "on this edge"
) (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] writes,
  input logic       leaves
);

  bit    armed = 1'b0;
  int    held  = 0;
  string where;

  initial begin
    where = $sformatf("%m");
    bound[KIND]++;
  end

  // The checks start at the first edge that samples the reset, so a random
  // start state is never judged.
  always @(posedge clk) begin
    int taken;
    int after;
    bit overflow;

    if (!rst_n) begin
      armed <= 1'b1;
      held  <= 0;
    end else if (armed) begin
      taken    = (leaves && held + int'(writes) > 0) ? 1 : 0;
      after    = held + int'(writes) - taken;
      overflow = POP_MAKES_ROOM ? (after > DEPTH) : (writes != 3'd0 && held + int'(writes) > DEPTH);

      overflow_check : assert (!overflow) else begin
        fail($sformatf("%s overflow at %s, %0.3f ns: %0d of %0d entries held, %0d written and %0d taken %s",
                       QUEUE, where, $realtime, held, DEPTH, writes, taken, WHEN));
      end

      held <= (after > DEPTH) ? DEPTH : after;
    end
  end

endmodule

// ============================================================================
// Skid queue
// ============================================================================
// A row leaves on the edge that loads the send register, which shows it on
// row_valid one cycle later, so the writes are held back by one edge to meet
// it and the check comes one edge late.
module ddf_tb_skid_check
  import ddf_pkg::*;
  import ddf_tb_overflow_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] write_enable,
  input logic             row_valid
);

  logic [2:0] written;

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= 3'd0;
    end else begin
      written <= 3'($countones(write_enable));
    end
  end

  ddf_tb_queue_check #(
    .QUEUE          ("skid queue"),
    .KIND           (QUEUE_SKID),
    .DEPTH          (DEPTH),
    .POP_MAKES_ROOM (1'b1),
    .WHEN           ("on the edge before")
  ) u_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .writes (written),
    .leaves (row_valid)
  );

endmodule

// ============================================================================
// Receive FIFO
// ============================================================================
// DEPTH counts the queue entries and the head register. A record on res_valid
// passes the receive register and is written into them on the second edge.
module ddf_tb_receive_check
  import ddf_tb_overflow_pkg::*;
#(
  parameter int DEPTH = 5
) (
  input logic clk,
  input logic rst_n,
  input logic res_valid,
  input logic head_valid,
  input logic pop
);

  logic arrival;

  always @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
    end else begin
      arrival <= res_valid;
    end
  end

  ddf_tb_queue_check #(
    .QUEUE          ("receive FIFO"),
    .KIND           (QUEUE_RECEIVE_FIFO),
    .DEPTH          (DEPTH),
    .POP_MAKES_ROOM (1'b0)
  ) u_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .writes ({2'b00, arrival}),
    .leaves (pop && head_valid)
  );

endmodule

// ============================================================================
// Bound checker roll call
// ============================================================================
// A bind whose module is renamed is dropped without a word, so every run
// counts the checkers and fails when one kind is missing in any bank.
module ddf_tb_overflow_roll_call
  import ddf_pkg::*;
  import ddf_tb_pkg::*;
  import ddf_tb_overflow_pkg::*;
();

  localparam string NAMES [QUEUE_KINDS] = '{"row FIFO", "skid queue", "receive FIFO", "replay queue", "result queue"};

  initial begin
    #1;
    for (int kind = 0; kind < QUEUE_KINDS; kind++) begin
      if (bound[kind] != BANKS) begin
        fail($sformatf("%0d %s overflow checks bound, %0d expected", bound[kind], NAMES[kind], BANKS));
      end
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================
bind distinct_filter ddf_tb_overflow_roll_call u_overflow_roll_call ();

// The row FIFO blocks a push while full, even with a pop on the same edge.
bind bank_row_fifo ddf_tb_queue_check #(
  .QUEUE          ("row FIFO"),
  .KIND           (ddf_tb_overflow_pkg::QUEUE_ROW_FIFO),
  .DEPTH          (DEPTH),
  .POP_MAKES_ROOM (1'b0)
) u_overflow_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .writes ({2'b00, push}),
  .leaves (pop && !empty)
);

bind top_skid_queue ddf_tb_skid_check #(
  .DEPTH (DEPTH)
) u_overflow_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .write_enable (write_enable),
  .row_valid    (row_valid)
);

bind top_receive_fifo ddf_tb_receive_check #(
  .DEPTH (DEPTH)
) u_overflow_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .res_valid  (res_valid),
  .head_valid (head_distinct || head_spill),
  .pop        (pop)
);

// A held row may enter a full replay queue only in the place of the entry
// that issues on the same edge.
bind bank_replay_queue ddf_tb_queue_check #(
  .QUEUE          ("replay queue"),
  .KIND           (ddf_tb_overflow_pkg::QUEUE_REPLAY),
  .DEPTH          (DEPTH),
  .POP_MAKES_ROOM (1'b1)
) u_overflow_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .writes ({2'b00, push}),
  .leaves (issue && any_eligible)
);

bind bank_result_queue ddf_tb_queue_check #(
  .QUEUE          ("result queue"),
  .KIND           (ddf_tb_overflow_pkg::QUEUE_RESULT),
  .DEPTH          (DEPTH),
  .POP_MAKES_ROOM (1'b1)
) u_overflow_check (
  .clk    (clk),
  .rst_n  (rst_n),
  .writes (3'(first_valid) + 3'(second_valid) + 3'(third_valid)),
  .leaves (pop && !empty)
);
