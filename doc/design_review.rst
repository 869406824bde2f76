==========================================
Distinct Filter Design Review
==========================================

The specification was reviewed, before design work began, for faults in
normal operation, at its limits, in errors and mode changes, and against its
area, pin, timing and power budgets. Every finding was shown with a failing
case. The specification was fixed as listed, and each fix is covered by the
named test or run.


1. First Review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two rows of one beat carry the same new key. The second is checked
       while the first is being issued, finds its set free and passes, so both
       miss and the key is emitted twice. A replayed row read on the edge that
       writes its set fails the same way.
     - high
     - A row is held if its set is busy, is being issued in the same cycle or
       has an older row waiting. A set is released on the edge that writes its
       word, and the next read comes one cycle later.
     - Bench run test=sameset, and the Murphi pipeline model
   * - R2
     - A miss in a full set leaves two records. With one result-queue entry per
       probe and the spill output held, the queue overflows and a victim is
       lost without a trace.
     - high
     - Two entries are reserved at issue and the unused ones are returned
       once the outcome is known. The queue holds 20 entries, two for each
       probe of the 9-cycle busy window and two more.
     - Bench run test=spill, and the Murphi pipeline model
   * - R3
     - A reset of one clock domain alone turns a toggle handshake into a new
       request, so a stale control word is applied mid-scan or a stale snapshot
       is taken as acknowledged.
     - high
     - Each reset is synchronized into both domains, every crossing is a
       four-phase handshake idle at its reset value, and both ends are held
       idle while either reset is active. Core-side registers answer ERROR
       during a core reset.
     - Bench runs test=reset_core and test=reset_hclk
   * - R4
     - With row_ready registered on both sides, rows arrive after the bank
       lowers ready and are lost, or ready is kept so low that each bank takes
       one row in three cycles.
     - high
     - A row FIFO of 8 entries sits behind the bank's row input register,
       and row_ready is set only while 4 entries are free. The receive
       FIFOs in the top hold 5 records each and follow the same rule.
     - Bench runs test=workload (rows_per_cycle) and test=sameset
   * - R5
     - The bank area was taken from an average cell area that leaves no room
       for its flops, so the bank would start above 60% utilization.
     - high
     - Partition areas follow flop counts at the kit's scan flop size, and the
       outline is fixed from synthesized areas.
     - First synthesis and placement run records, and the floorplan check
       script
   * - R6
     - The outline did not close with channels of at most 12 um.
     - medium
     - The height is twice the bank height plus two 12 um channels, the width
       twice the height, and spare width goes to the west and east blocks.
     - First synthesis and placement run records, and the floorplan check
       script
   * - R7
     - The result queues did not fit in the narrow east block.
     - high
     - Each result queue sits in its bank. The east block keeps only the
       receive FIFOs, the output lanes and the spill arbiter.
     - First synthesis and placement run records, and the floorplan check
       script
   * - R8
     - Sixteen chains of 1,000 flops hold fewer flops than the design.
     - medium
     - Chain counts follow the flop count at REPLAY_DEPTH 24, with the same
       number of chains in every bank.
     - The scan chain check script, and the scan shift simulation
   * - R9
     - Point feeds at the bumps exceed the top's IR share.
     - high
     - The top is fed at the M9 strap segments under 16 um pads, and the 3%
       limit is split 2.25% to the top and 0.75% to each partition.
     - signoff ir at both levels, and the IR sum script
   * - R10
     - The result bus was too narrow for a spill record, and the top cannot
       recompute set, way or fingerprint.
     - medium
     - The result bus carries 122 bits and ready, and the channel counts were
       redone.
     - Bench run test=spill, which checks every field of every spill record
   * - R11
     - A clear written mid-scan is applied in an input pause, so a key seen
       before the pause is emitted as distinct again in the same scan.
     - medium
     - A clear is applied only when no scan is open.
     - Bench run test=clear
   * - R12
     - With synchronized resets, the handshake outputs keep their values for
       two or three edges after core_rst_n is asserted.
     - medium
     - The specification states the port levels from the third core_clk edge
       and sets the minimum reset length to match.
     - Bench runs test=reset_core and test=reset_hclk


2. Second Review
================

The second review worked three more cases through the fixed specification. They are
listed below with their fixes. Case 4 was worked through later in the same way
and needed no fix.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Case
     - Failing case
     - Fix
     - Covered by
   * - 1
     - A clear is applied while a finished scan is still draining. If the end
       beat or the end record is not yet accepted when the walk starts, the
       exact pass sees the next scan's records before this scan's end, or an
       end marker after the walk has emptied the tables.
     - A scan is closed only when both its end beat and its end record have
       been accepted, and a pending clear waits for that.
     - Bench run test=clear, with spill_ready low during the drain
   * - 2
     - An AHB write in the first cycles after hresetn rises, while the
       synchronized reset is still active, is lost although the slave reported
       it complete.
     - The address phase is captured, and ahb_hreadyout is held low in its
       data phase until the register file has left reset.
     - Bench run test=reset_hclk, with an access in the first cycle after the
       reset
   * - 3
     - The top's IR run counts a hardened partition without power, so the top
       passes with most of its current missing.
     - The top's IR run loads each partition with its own workload power,
       SRAMs at 1.5 mW each, and fails when a macro has no power figure.
     - signoff ir at both levels, and the IR sum script
   * - 4
     - The row FIFO's ready makes a round trip of 4 edges. row_ready is
       registered in the bank and captured again in the top, and the row that
       it lets go passes the top's send register and the bank's row input
       register before it is written into the FIFO, so the ready value of
       cycle c decides the row written on edge c+4. When row_ready falls on
       edge t, the top still sends on its copy of cycle t-1. That last row is
       on the row bus in cycle t+1, in the row input register in cycle t+2
       and in the FIFO on edge t+3, 3 cycles after the fall. The 4 rows
       written on edges t to t+3 were not counted when row_ready was last set,
       on edge t-1. Had ready been set with fewer than 4 entries free, one of
       them would reach a full FIFO, which blocks its push and loses the row.
     - None needed. row_ready is set only while 4 entries will be free after
       the edge (Distinct Filter Interface, section 8.2), so without a pop the
       FIFO holds at most 4 + 4 = 8 rows, which its 8 entries take. The
       receive FIFOs close the same 4-edge loop in the other direction
       (res_ready register, the bank's copy, its result output register and
       the receive register). res_ready is set only while the records held,
       the record in the receive register, the records of the last 3 res_ready
       values and the one that the new value lets go fit in 5 entries, one
       more when the head leaves in that cycle. The 4 queue entries and the
       head register hold them. At one record per cycle the sum is 6, exactly
       the limit with the head leaving, so 5 entries are the least for full
       rate (Distinct Filter Specification, section 4.1).
     - The row FIFO and receive FIFO overflow assertions (overflow_check of
       ddf_tb_queue_check, bound as u_overflow_check into every
       bank_row_fifo and top_receive_fifo) in every run of make bench. Both
       queues were seen full (8 of 8 and 5 of 5) without a firing, and both
       assertions fired with the ready logic disabled (Distinct Filter
       Verification, sections 1.4 and 4.5). Bench run test=workload for the
       full rate


3. Third Review: the Verify Request Budget Split
=================================================

After the verify request bus budget was split anew (the store 335 ps, the
bank and the 4 um gap 603 ps; bus plan, section 4), the changed bus plan was
reviewed against the requirements in a review separate from the change,
which read only those two documents. The review listed 14 findings
and 8 notes. Those that bear on the split, or that ask for a statement, are
below with the change made or the run that covers the case. The findings
that stand open are marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - F1
     - 335 + 603 ps fill the whole period, so with the 30 ps setup
       uncertainty and about 30 ps of skew charged as in the general table
       the bus needs 998 ps; two partitions could pass their port checks
       and fail together.
     - The bus plan (section 4) states that each share is a port delay and
       that the uncertainty is charged once, inside the receiving partition
       (the store's inputs have 938 - 603 - 30 = 305 ps less setup). The
       skew is read on the assembled path, not budgeted as a share.
     - Sign-off's port check of verify_store (run store10) and flat timing
       of the request buses at each bank (check-flat-timing)
   * - F2
     - The 4 um crossings have no stated hold budget at the fast corner;
       with 30 ps of skew a 0 ps minimum input delay at the store is safe
       only if the bank's clock to port covers it.
     - No budget change. Hold across both verify buses is read flat at the
       fast corner with the measured clock arrivals.
     - check-flat-timing, hold at the fast corner, both modes
   * - F3
     - The channel's peak is at the bank pin regions, where ending,
       starting and passing wires share one position: up to 390 or 414 of
       400 tracks, against the 73% counted beside the partitions' middles.
     - Open as a statement: the bus plan does not yet give the pin region
       cross sections. The routed layouts are the measurement.
     - Global route overflow and detailed route markers of the top (runs/)
   * - F4, F6
     - The plan does not say how the 603 ps divides between the bank and
       the gap, nor from which point the shares count.
     - Bus plan, section 4: counted from the ideal edge at the registers,
       the bank's output delay covers clock to port and the unbuffered gap.
     - Sign-off's port checks at both partitions
   * - F5
     - "About 30 ps" of skew is not a limit with corner and derate.
     - The clock levels check reads the offset of each bus's mean arrivals
       against 30 ps at the slow and the fast corner.
     - check-clock-levels
   * - F7, F8
     - Section 4 cites flat slack that section 5 lists as not yet run, and
       section 5 has no hold, fast corner or shift mode columns.
     - Open until section 5 is filled from the final flat timing run with
       setup and hold of every bus at each bank.
     - check-flat-timing on the final layouts
   * - F9
     - Row and result buses have the same registers, yet the plan gives 4
       rows and 3 records in flight after a ready value.
     - The row FIFO's round trip is worked as the second review's case 4,
       with overflow assertions on every queue armed in every bench run.
     - Second review, case 4, and the bench's overflow assertions
   * - F10 to F14
     - A station on a row bus would change the hardened bank; the repeaters
       of the 260 um channel wires, the bank's verify edge behind its SRAM,
       the verify pin order of the mirrored banks and the store's reset
       register are not stated.
     - Open as statements. The layouts answer them as built: no row bus
       station was needed (flat timing of attempt 3l met every bus), and
       every wire over 150 um gets repeaters at the tree stage.
     - Flat timing and the routed layouts (runs/)

The notes (N1 to N8: the cross sections leave out clock, reset, scan_en and
test_mode; the clock's use of M7; the straps' layer; clock and reset pin
positions; bus lengths; this entry; the verify round trip by register; the
name "over u_bank0") are kept with the review and are not yet answered in
the bus plan.
