==========================================
Distinct Filter Verification
==========================================

The distinct filter is verified by a self-checking top-level testbench that was
written from the Distinct Filter Interface, without reference to the RTL
bodies. Every run drives the full top level (distinct_filter), both clocks and
both resets, and checks every output record against a sequential reference
model of the interface. A Python model of the same rules
(model/ddf_model.py) produces the expected results of a committed test case,
and the bench checks its own model against that file on every run that plays
the case. A few scripts outside sign-off measure what the sign-off command does
not: the verify round trip, the throughput at the outer replay depths, unknown
control outputs in a four-state simulator and the agreement of the two models.


1. Testbench
============

1.1 Files
---------

The bench consists of the files below. It is built by Verilator with
--binary --timing and needs no DPI and writes no file. The sign-off bench does
not reach into the design. The builds of make bench and of the scripts add the
queue overflow assertions of section 1.4, which are bound into the RTL.

==========================  ==================================================================
File                        Content
==========================  ==================================================================
tb/distinct_filter_tb.sv    Top: clocks, resets, the design, the monitor and scoreboard, helpers
tb/ddf_tb_tests.svh         The test sequences, one task per run, included by the top
tb/ddf_tb_pkg.sv            Hash, random source, AHB transfer record and the reference model
tb/ddf_tb_source.sv         AXI4-Stream source for s_axis, holding each beat until it is taken
tb/ddf_tb_ready.sv          Ready patterns for m_axis and the spill stream
tb/ddf_tb_ahb.sv            AHB-Lite master with wait-state, ERROR and abort handling
tb/ddf_tb_overflow.sv       Queue overflow assertions and their binds (section 1.4)
tests/cases/mixed_scans.*   Committed case: stimulus and its expected results (bench data)
==========================  ==================================================================

core_clk runs at the period given by +period_ns and hclk at 2.0 ns, with a
phase offset between them. Both resets are low from time 0 and are released
after the minimum length of the interface (35 core_clk periods, 32.8 ns), so
every run starts from whatever state the simulator gives the flops. The random
source is the bench's own, seeded by +seed, so a run repeats exactly on every
simulator. A watchdog ends every run after 80 us of simulated time, and every
wait in the bench has its own limit.

Register accesses, the wait for an idle filter and the counter check are each
carried out by one process that the tests call. Verilator copies a task with
timing controls into every caller, and with the checks copied at every call
site the bench took 15 minutes to compile. It now compiles in about one
minute, and the twelve runs take about 3 s.

1.2 Reference Model and Scoreboard
----------------------------------

The reference model processes each accepted row in input order (beat order,
lane 0 to lane 3) with the hash, second-chance and spill rules of the
interface, section 2. For every row it queues the expected records by bank and
set. A distinct row is expected on m_axis, and a victim and an uncertain row
are expected on the spill stream, the victim first.

The output checks are listed below.

==========================  ==================================================================
Output                      Check
==========================  ==================================================================
m_axis row                  Lane equals the key's bank, and the key and row ID equal the head
                            of the expected queue of that bank and set
m_axis beat                 Every tkeep lane is 8'hFF or 0, a beat without rows has tlast
m_axis end beat             tkeep 0, an accepted tlast is due, and no record of any kind is due
spill record                All 128 bits equal the head of the expected queue of the bank and
                            set of its key, so that every field is checked (review R10)
spill end record            Kind 3 with every other bit 0, and no record of any kind is due
both outputs                A valid beat stays unchanged until it is taken
s_axis                      No beat is taken between an accepted tlast and the close of its scan
==========================  ==================================================================

Records are matched per set, because order between sets and banks is free. A
record whose set queue is empty, or whose fields differ from the head of that
queue, fails the run at once. A record that never comes fails the run when the
bench waits for the filter to become idle.

The counters are read through the snapshot when no beat is offered and every
record is out. They must equal the model's counts, except replays, which depend
on timing and are only required to be nonzero where replays are forced. The
bench counts input stall cycles itself and checks them exactly, except after a
core reset during which a beat was offered.

1.3 Resets and Clears in the Scoreboard
---------------------------------------

A core reset is asserted between clock edges. Handshakes on the first three
core_clk edges after the assertion are not checked, and the reference model
restarts empty. From the fourth edge, which samples the values left by the
third, until s_axis_tready rises after the walk, m_axis_tvalid and
spill_valid must be 0 and s_axis_tready must stay 0 while core_rst_n is low
(review R12). The source keeps its beat offered through the reset, so the first
beat after the walk is offered from the first cycle after the reset ends.

hresetn alone leaves the model untouched. From the fourth hclk edge after its
assertion until its release, ahb_hreadyout must be 1 and ahb_hresp 0.

A clear written while a scan is open is applied by the model when both the end
beat and the end record of that scan have been accepted. A clear written with
no scan open is applied at once, and the bench then polls CTRL.CLEAR until it
reads 0 before it offers another beat, so that the order of the walk and the
next beat is fixed.


1.4 Queue Overflow Assertions
-----------------------------

Every instance of the five queues below carries a bound overflow check. The
check counts the entries written into and taken from the queue at its own
ports, from the first edge that samples the queue's reset, and calls the
bench's fail function when a write would be lost, so the run ends with BENCH
FAIL. Each check takes its depth from the queue's parameter, which holds the
figure of the Distinct Filter Specification, section 4.1.

======================  ===============================  ============  ===================================================
Queue                   Bound into, per bank             Depth         Fails when
======================  ===============================  ============  ===================================================
Row FIFO                bank_row_fifo (u_row_fifo)       8             A row is pushed while 8 are held, even with a pop
                                                                       on the same edge, because the FIFO then blocks
                                                                       its push
Skid queue              top_skid_queue                   8             The rows written on one edge, less the row sent,
                        (u_crossbar.g_bank[b].u_queue)                 would take more than 8 entries. The row sent shows
                                                                       on row_valid a cycle later, so the check reports
                                                                       one edge late
Receive FIFO            top_receive_fifo                 5             A record leaves the receive register while the 4
                        (g_receive[b].u_receive)                       queue entries and the head register are full, even
                                                                       with the head taken on the same edge
Replay queue            bank_replay_queue (u_replay)     REPLAY_DEPTH  A held row is pushed while the queue is full and no
                                                                       entry issues on that edge
Result queue            bank_result_queue (u_results)    20            The records written on one edge, less the one
                                                                       taken, would take more than 20 entries
======================  ===============================  ============  ===================================================

Verilator drops a bind whose target module does not exist without a warning.
Every run therefore counts the bound checks at 1 ns and fails unless each
kind is bound in all four banks.

The file is listed in scripts/bench_common.sh, so make bench and the scripts
that build the full bench (sustained and model-check) arm the
checks in every run. The sign-off bench in design.json does not list it. The
design check of sign-off rejects any bind in the bench (bench/inside, places
where the bench reaches inside the design), and its netlist runs use the same
files and defines as its RTL run, so no define could keep the binds to the RTL
there. Listed in design.json, the file failed that check in a scratch copy,
also with its binds under a define given in the bench's defines (section
4.5).


2. Runs
=======

The bench has the twelve runs below, each named by its plusargs. Every run
ends with all records out, a counter check and the line BENCH PASS.

====================  ===========================================================  ==================
Plusargs              Checks                                                       Covers
====================  ===========================================================  ==================
+test=workload        3,000 beats of uniform keys from 1,024 values, full input    R4, throughput,
                      rate, both outputs ready. Prints FIGURE rows_per_cycle       power activity
                      and the window workload_start_ns to workload_end_ns.
                      After the window, 512 new keys into each bank alone must
                      pass at 0.9 rows per cycle or more
+test=basic           Committed case (model check), 81 mixes of full, empty and    tlast barrier,
                      malformed lanes, scan ends alone, on full, partial and       Murphi M2
                      malformed beats and back to back, last rows of a scan on a
                      bank idle for the whole scan, s_axis_tready after the scan
                      end with the end beat, the end record or both taken last
+test=sameset         One key in two lanes of one beat and in back-to-back beats   R1, Murphi P1,
                      for every lane pair, a set filled and overfilled in one      P2, P6, M1
                      beat, same-set rows after every gap from 0 to 23 cycles
                      (one of them released at retire), three same-set rows in
                      replay order, long runs of one set, false matches, and in
                      every way of every bank a false match by one byte (0, 2,
                      3, 4 or 7), which must be distinct
+test=spill           2,600 distinct keys and 800 more, spill_ready low for        R2, Murphi P3
                      stretches of 150 to 500 cycles, then stopped for 2,000
                      cycles while input continues; input must be held back.
                      Every set of every bank spilled and then missed
+test=replay          Hot sets on every bank at full input rate, every lane on     R4, Murphi P4, P7
                      one set, a long run of one key; replays must be counted.
                      16 isolated same-set pairs give exactly 16 replays
+test=backpressure    Random ready on each output alone and on both, long          backpressure,
                      stretches, m_axis stopped, input gaps, partial lanes         partial lanes
+test=clear           Clear written mid-scan, then a 60-cycle input gap and        R11, Murphi M3,
                      repeated keys; clear written after tlast while the scan      second-review
                      drains, with the next beat offered at once; idle clear;      case 1
                      two clears in one scan; wrong-size writes to CTRL
+test=ahb             Every register and reset value, RO writes, eight unmapped    registers
                      addresses, sizes other than 32 bits and misaligned
                      addresses at every register, IDLE, BUSY and unselected
                      transfers, back-to-back transfers, another slave's wait
                      states, a COUNT read behind a snapshot request, STATUS bits
                      and STATUS[2] right behind a SNAPSHOT write
+test=reset_core      Core reset in mid-traffic with AHB accesses during it,       R3, R12, resets
                      accesses in the first cycle after it, the snapshot cleared,
                      minimum length at random points, a reset in each core_clk
                      cycle of a clear and of a snapshot transfer, the three
                      handshake ports on the third edge of a reset with a beat
                      offered and both outputs held, core reset entry and exit
                      with test_mode high
+test=reset_hclk      hresetn in mid-traffic (scan, counters and snapshot kept),   R3, second-review
                      an address phase while hresetn is low, CLEAR, SNAPSHOT       case 2, resets
                      and ID accessed in the first cycle after it, hresetn in
                      each cycle of a snapshot and of a clear transfer
+test=reset_both      Both resets together at the minimum length from random       R3, R12, resets
                      points in traffic, overlapping and released in either
                      order, both in every third cycle of a snapshot transfer
+test=random +seed=7  A random mix of traffic, clears, counter checks and both     mutants, coverage
+hclk_offset_ns=1.13  resets alone, with hclk moved against core_clk
====================  ===========================================================  ==================

A reset in each cycle of a transfer steps the assertion by one core_clk cycle
over 36 cycles from the start of the CTRL write, which covers the write, the
four-phase request and acknowledge and their return to idle. A clear cut by
hresetn less than 8 hclk cycles after its write may be dropped or carried out,
so in that window it is sent to an empty filter. A later one must be carried
out, and the model applies it.

The plusargs below change a run without changing what it checks.

======================  ==============================================================
Plusarg                 Effect
======================  ==============================================================
+seed=N                 Seed of the bench's random source (default 1)
+hclk_offset_ns=X       Time of the first hclk edge (default 0.37 ns)
+release_skew_ns=X      Releases hresetn X ns after core_rst_n at the start of the run
+watchdog_us=X          Watchdog limit (default 80 us)
+verbose                Prints every handshake and register write
+trace_ahb              Prints the AHB bus just before each hclk edge
+hold_idle_address      Keeps haddr steady between transfers (diagnosis only)
+model_only             With +test=case, runs the bench model on the case alone
======================  ==============================================================


3. Own Checks
=============

The checks below run outside sign-off, from mk/bench.mk. Each was also run once
on a deliberately bad input and was seen to fail, as listed.

================  ==============================================================  ==============================
make target       Check                                                           Seen to fail with
================  ==============================================================  ==============================
round-trip        tests/round_trip_tb.sv sends one row to each bank with nothing  scripts/round_trip.sh --limit 4
                  else in flight and measures the edges from the bank's request
                  register (vreq_valid) to its result register (vrsp_valid
                  captured), at u_bank0 to u_bank3. Fails above 8 cycles
sustained         The workload run built with a copy of ddf_pkg with              scripts/sustained.sh --bar 3.5
                  REPLAY_DEPTH 8 and 24. Fails below 3.0 rows per cycle
xcheck            tests/xcheck_tb.sv in Icarus (four-state): after both resets,   scripts/xcheck.sh +no_reset
                  s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep,
                  spill_valid, ahb_hreadyout and ahb_hresp are never X or Z
                  through a short scan and a register read
model-check       Regenerates the expected results of the committed case with     scripts/reference_model_check.sh
                  model/ddf_model.py and compares them with the committed file,   --corrupt
                  then plays the case in the bench, whose model must agree with
                  the file on every row and counter
================  ==============================================================  ==============================

The xcheck run leaves out the RTL's concurrent assertions, which Icarus
cannot read. The committed case was made by the two commands below, whose
lines open each file.

.. code-block:: text

   python3 model/ddf_model.py generate --seed 1 --out tests/cases/mixed_scans.stim
   python3 model/ddf_model.py expect tests/cases/mixed_scans.stim --out tests/cases/mixed_scans.expect


4. Results
==========

4.1 Runs on the Current RTL
---------------------------

The table below was taken with Verilator 5.046 at a core_clk period of
0.938 ns, with the plusargs of section 2. The twelve runs took 2.9 s of
wall time together.

====================================  ======  ===============================================
Run                                   Result  Note
====================================  ======  ===============================================
+test=workload                        pass    3.280 rows per cycle, 12,000 rows in 3,658 cycles
+test=basic                           pass    168 rows of the committed case agree
+test=sameset                         pass
+test=spill                           pass
+test=replay                          pass
+test=backpressure                    pass
+test=clear                           pass
+test=ahb                             pass
+test=reset_core                      pass
+test=reset_hclk                      pass
+test=reset_both                      pass
+test=random +seed=7                  pass    Also passes with +hclk_offset_ns=1.13
====================================  ======  ===============================================

The workload run printed FIGURE rows_per_cycle 3.280. The table is that of
sign-off run bench3, on commit 468a69e, in which all 12 runs passed. The
clear, ahb and workload runs passed with hclk moved by 0.1 to 1.5 ns, and the
clear and ahb runs with hresetn released from 3 ns before to 5 ns after
core_rst_n, on the RTL before the input register was added.

+test=reset_hclk drives a CTRL write from the fourth hclk edge after hresetn
is asserted, which AHB-Lite does not allow a master in reset, and checks that
the write is not accepted (The Distinct Filter Interface, section 7.2).

The bench's reset monitor lets handshakes pass only on the first two core_clk
edges after core_rst_n falls. From the third edge on, s_axis_tready,
m_axis_tvalid and spill_valid must be 0, and +test=reset_core checks all three
once more with a beat offered and both outputs held (The Distinct Filter
Interface, sections 6 and 7.1). +test=ahb reads STATUS right behind a CTRL
write that requests a snapshot and expects STATUS[2] set, as CTRL[1] is
(The Distinct Filter Interface, section 5.3). On the RTL before the port
signals were qualified with their block's reset and before STATUS[2] took
the same term as CTRL[1], these checks failed (reset_core, reset_both and
random on the monitor and the three ports, ahb on STATUS[2]); make bench
passes all twelve runs on the current RTL.

An earlier build of the bench generated core_clk from an always block whose
first delay could be read before the period was set, which can move the
clock by half a period. With that build, CTRL writes and snapshot requests were
lost in every run that used them, while the AHB bus seen before each edge was
the same as with the current build, which passes. The outcome therefore
depended on the simulator's order of evaluation at some edge, most likely a
reset release that fell on a clock edge. The bench now avoids that
coincidence, and the behaviour was not reproduced at any of the offsets and
skews above. It is not counted as a fault of the RTL, but a design that
depends on evaluation order at a reset edge would also be sensitive to which
synchronizer sees a release first in silicon, so the register file should be
checked for it.

4.2 Own Checks on the Current RTL
---------------------------------

The own checks gave the results below.

================  ======  ==========================================================
Check             Result  Figure
================  ======  ==========================================================
round-trip        pass    5 cycles at each of u_bank0 to u_bank3, limit 8
sustained         pass    3.280 rows per cycle at REPLAY_DEPTH 8 and at 24, bar 3.0
xcheck            pass    497 core_clk samples after reset, none unknown
model-check       pass    168 rows and 8 counters agree
================  ======  ==========================================================

Each was then seen to fail on its bad input. round-trip --limit 4 failed with 5
cycles at every bank, sustained --bar 3.5 failed at both depths, xcheck
+no_reset failed with unknown m_axis_tvalid and spill_valid, and model-check
--corrupt failed on row 0. Both sustained runs also passed every check of the
workload run.


4.3 Mutant Survivors
--------------------

The mutants check of sign-off left seven survivors on the bench of section 2
(run cov1). Five now fail a run, as listed below. The mutants run
tb_mutsurvivors caught 28 of 30 mutants over all modules (93.3%) and 20 of 20
in control logic (100%). Each new check was first seen to fail on its mutant
in a scratch build of the same mutated netlist, with the plusarg
+signoff_mutant.

======  =========================================  =====================================================  ===============
Mutant  Change                                     Test that kills it, or reason                          Run
======  =========================================  =====================================================  ===============
20      Spill flag of u_bank2 set 31 read as 0     +test=spill: every set of every bank is filled,        tb_mutsurvivors
                                                   spilled by a fifth key and missed by a sixth, which
                                                   must leave as uncertain
26      Clock of one result-queue entry gate in    Not observable. The entry is written half a cycle      tb_mutsurvivors
        u_bank3 inverted                           early with the same data, and an entry is never
                                                   read in the cycle that writes it. Only timing
                                                   analysis can see it
28      Read enable of one verify macro in         Not observable. The extra reads only change the        tb_mutsurvivors
        u_verify lane 2 stuck at 1                 macro output between requests, and the compare
                                                   register loads it only after an enabled read. It
                                                   costs power only
29      test_mode ignored by the top's core reset  +test=reset_core: with test_mode high, s_axis_tready    tb_mutsurvivors
                                                   must be 0 from the first edge that samples
                                                   core_rst_n low, and must rise 138 cycles after the
                                                   first edge that samples it high, 2 edges earlier
                                                   than in functional mode
95      Replay push of u_bank0 only when full      +test=replay: 16 isolated pairs of one set, one per    tb_mutsurvivors
                                                   bank and round, must give exactly 16 replays
102     Receive ready of bank 3 inverted on a pop  +test=workload: 512 new keys into each bank alone      tb_mutsurvivors
                                                   must pass at 0.9 rows per cycle or more. Each bank
                                                   takes 527 cycles, and bank 3 took 1,037 with the
                                                   mutant
110     End beat taken in the last cycle missed    +test=basic: s_axis_tready must rise the same          tb_mutsurvivors
        by the scan close                          number of edges after the later end, 3 in every
                                                   order. With the mutant it took 4 when the end beat
                                                   came last or together with the end record
======  =========================================  =====================================================  ===============

Mutants 26 and 28 change nothing at the ports in functional mode, and the
interface defines neither the half-cycle timing of a queue entry nor the read
enable of a macro. Sign-off sets such a read-enable mutant aside by rule when
its analysis finishes, which it did not do on this design. With the new runs
the twelve runs take 3.1 s of simulation together (tb_survivors), and line
and branch coverage are both 100%.

On the RTL of commit f07e59d the mutants check (run top3x_function) draws
the same two changes as mutants 27 (the result-queue entry gate of u_bank3)
and 29 (the verify macro's read enable), and they are its only survivors:
28 of 30 caught (93.3%) and 20 of 20 in control logic. The bench passed its
16 runs and line and branch coverage stayed at 100% in that run.

4.4 Verify Store Survivors
--------------------------

The mutants check of the verify_store level left nine survivors out of 30
(run mut_store, 73.3%). One now has a new test that covers its kind of fault,
and none can change the top-level ports in functional mode, as listed below.
The run of the verify_store level after the new test is tb_store_mutbytes.

======  =========================================  =====================================================  =================
Mutant  Change                                     Test that kills it, or reason                          Run
======  =========================================  =====================================================  =================
0, 18   input_insert of lanes 3 and 2 stuck at 1   Not observable. Every bank drives vreq_insert equal    tb_store_mutbytes
                                                   to vreq_valid, so the insert bit is 1 in every
                                                   request that reaches the compare stage
22      compare_insert of lane 3 stuck at 1 in     Not observable, for the same reason. A probe that      tb_store_mutbytes
        the write enable                           matches is kept from writing by the match itself,
                                                   which mutant 23 showed is tested
6, 12   byte_equal of lane 3 stuck at 1, way 2     Not observable. A way is compared only when its        tb_store_mutbytes
        byte 5 and way 0 byte 1                    fingerprint matches, and two keys that differ in
                                                   byte 1, 5 or 6 alone never share bank, set and
                                                   fingerprint, because that byte (or the carry it
                                                   makes) always reaches hash bits 22 to 0.
                                                   +test=sameset now stores a key in every way of every
                                                   bank and probes it with a key that differs in byte
                                                   0, 2, 3, 4 or 7 alone, which must be distinct
1, 15   Write clock of one macro in lanes 3 and 2  Not observable. The write lands half a cycle early     tb_store_mutbytes
        inverted                                   with the same address and data, and no read of that
                                                   set comes within 9 cycles of it. Only timing
                                                   analysis can see it
4       Reset register of lane 3 stuck at 1        Not observable. The lane's stations drain within 4     tb_store_mutbytes
                                                   cycles of a reset that lasts at least 35, the bank
                                                   ignores responses while it is in reset, and a key
                                                   written during the reset lands in a way that the
                                                   walk has made invalid
100     vrsp_valid of lane 2 not reset             Not observable. The extra response cycle arrives       tb_store_mutbytes
                                                   while bank 2 is in reset, and the bank uses
                                                   vrsp_valid only in an assertion that is off then
======  =========================================  =====================================================  =================

The new part of +test=sameset was seen to fail in two scratch builds with
byte_equal held at 1 in every lane, once for byte 0 of way 0 and once for
byte 3 of way 2. Each left four distinct records missing, one per bank. A key
that differs in byte 0 alone keeps its bank, set and fingerprint only when
the carry or borrow of the hash sum runs from byte 1 to bit 37, so the bench
builds such keys on purpose. The insert pipeline of the store serves no
function while vreq_insert is tied to vreq_valid, and only a bench at the
store's own ports, or removing that port, would answer mutants 0, 18 and 22.
The verify_store level stays at 22 of 30 (73.3%) in tb_store_mutbytes. The top
level still passes in tb_top_bytes, with 28 of 30 mutants caught (93.3%), 100%
in control logic, line and branch coverage at 100% and 3.6 s of simulation for
the twelve runs.

A store-level testbench (verify_store_tb) was then added as an extra bench of
the verify_store level. It drives the store's ports with its own model of the
four lanes in three runs: +test=directed (every entry written, then probes
that differ from a stored key in one byte or one bit, with and without
insert, keys in two ways, and an insert followed by probes 1 and 3 cycles
later), +test=random (12,000 cycles of mixed traffic) and +test=reset (eight
resets in mid-traffic, with vrsp_valid and the writes checked from the second
edge of each). It catches mutants 0, 18, 22, 6, 12, 4 and 100, and the
verify_store level reaches 28 of 30 (93.3%) and 20 of 20 in control logic
(runs store_tb_mut and store5). Mutants 1 and 15 still survive. Their write
lands half a cycle early with the same address, data and enable, which only a
read of the same set on that edge could see. The interface names that case
without an outcome (Distinct Filter Interface, section 9), so the bench keeps that slot idle. The bench was seen to fail once, with one expected match
inverted in a scratch copy. Note that the sign-off command counts an extra
bench for mutants and coverage but not at a release.

+test=directed of the store-level bench then gained same-set requests at
every distance after an insert, in every lane and way of sets 5, 70 and 127,
with all four lanes on one set number in the same cycles. A lookup 1 cycle
after the insert must return the old key, and lookups 3 to 9 cycles after it
the new key. Two inserts to one way in back-to-back cycles must leave the
later key. One key inserted in back-to-back cycles must land in both ways,
because the second request is read before the first is written. A read of
another set of the lane on the edge of the write must return that set's key.
Distance 2 is left out, because its read and the write meet on one address
on one edge. The Distinct Filter Interface (section 9.2) excludes that case
and gives no outcome for it, and the RTL's same_address_check assertion fails
on it. The mutants check was run alone on the verify_store level before and
after the change, with -j 2, in the sign-off run folders
/var/cache/ddf/signoff_runs/store_mut_tb_before and
/var/cache/ddf/signoff_runs/store_mut_tb. The run before was made on an
export of commit 965b790. The results are given below.

====================  ============  =================  =====================  ==========================
Run                   Bench         Mutants, all draw  Mutants, control       Design's own bench alone
====================  ============  =================  =====================  ==========================
store_mut_tb_before   as committed  28 of 30 (93.3%)   20 of 20 (100%)        73.3% and 95.0%
store_mut_tb          new cases     28 of 30 (93.3%)   20 of 20 (100%)        73.3% and 95.0%
====================  ============  =================  =====================  ==========================

Mutants 1 and 15 still survive, and no request that the interface allows can
reveal them. Each inverts the write clock of one macro (lane 3 way 3 and lane
2 way 0). Write enable, address and data come from the compare-stage
registers, which change only on rising edges, so the write lands on the
falling edge before its own edge with the same values. The macro then holds
the same contents at every rising edge, and only a read on the edge of the
write could return a different key, which is the excluded distance 2. On the
mutated netlist of run store_mut_tb, a scratch copy of the bench with
distance 2 added failed at once on both mutants (victim key and match of
that lookup in lanes 3 and 2), and the committed bench passed. The same
scratch copy failed same_address_check on the RTL. Only timing analysis can
see these mutants.

The release bar binds on the design's own bench alone (distinct_filter_tb at
the verify_store level), which stays at 73.3%, because an extra bench does
not count at a release. The store-level bench therefore cannot raise that
figure. On the same mutated netlist verify_store_tb alone caught 48 of the 50
mutants (28 of 30 and 20 of 20). Its three runs pass on the RTL with
assertions (Verilator 5.046), from zeros and from two random starts.


4.5 Overflow Assertions
-----------------------

The assertions were first built and run in a scratch copy of the committed
RTL (965b790), with the changes below added to that copy. Without their
plusargs all twelve runs passed. Each assertion was then seen to fire in one
run of the same build, with the flow control of its queue turned off by a plusarg
that only the scratch RTL reads. The changes and runs are listed below.

=====================  ===========================================================  ===========================
Plusarg                Change in the scratch RTL                                    Run
=====================  ===========================================================  ===========================
+break_row_ready       row_ready of each bank held high outside a walk              +test=replay
+break_skid_space      Every skid queue reports room for four rows                  +test=replay
+break_receive_credit  res_ready of each receive FIFO held high                     +test=spill
+break_replay_full     A held row is pushed into a full replay queue without issue  +test=replay
+break_result_credit   Issue ignores the result-queue credit                        +test=spill
=====================  ===========================================================  ===========================

The copy was built and run with the commands below, from its root, and
each run was given +period_ns=0.938.

.. code-block:: text

   source scripts/bench_common.sh
   verilate distinct_filter_tb $SCRATCH/build rtl/ddf_pkg.sv $BENCH_FILES
   $SCRATCH/build/distinct_filter_tb +test=replay +break_row_ready +period_ns=0.938

Each run ended with BENCH FAIL after 20 to 22 errors, all from the assertion
of the queue whose flow control was off, and no other assertion fired. The
first message of each run is shown below.

.. code-block:: text

   row FIFO overflow at distinct_filter_tb.dut.u_bank3.u_row_fifo.u_overflow_check,
     230.279 ns: 8 of 8 entries held, 1 written and 1 taken on this edge
   skid queue overflow at distinct_filter_tb.dut.u_crossbar.g_bank[0].u_queue.u_overflow_check.u_check,
     230.279 ns: 7 of 8 entries held, 2 written and 0 taken on the edge before
   receive FIFO overflow at distinct_filter_tb.dut.g_receive[1].u_receive.u_overflow_check.u_check,
     262.171 ns: 5 of 5 entries held, 1 written and 1 taken on this edge
   replay queue overflow at distinct_filter_tb.dut.u_bank3.u_replay.u_overflow_check,
     220.899 ns: 8 of 8 entries held, 1 written and 0 taken on this edge
   result queue overflow at distinct_filter_tb.dut.u_bank2.u_results.u_overflow_check,
     305.319 ns: 20 of 20 entries held, 1 written and 0 taken on this edge

The same changes in a scratch copy of the RTL of 638b733 gave the same first
messages at the same times.

A build of the same copy whose checks also printed the highest occupancy of
each queue showed every kind full in some run without a firing. The row FIFO
held 8 of 8 rows in ten of the twelve runs (5 in +test=basic, 6 in
+test=workload), the skid queues 8 of 8 in every run, the receive FIFOs 5 of 5
in nine runs, the replay queues 8 of 8 in seven and the result queues 20 of 20
in five (spill, backpressure, reset_core, reset_hclk and random).

A build of the same copy with the result queue's bind aimed at a module name
that does not exist gave BENCH FAIL in +test=basic with the line "0 result
queue overflow checks bound, 4 expected". With the file added to the bench
files of design.json, signoff run --only design failed on bench/inside with
its 6 binds, and so it did with the binds under a define given in the bench's
defines. Without that define the check passed, but no bind was built.

make bench was then run in the checkout as make bench BUILD=FOLDER JOBS=4,
with a build folder of its own, on the RTL of 638b733 (s_axis port registers
and the input hold queue changed since 965b790). It built in 46 s and all twelve runs printed BENCH PASS, with no assertion
firing. The workload run printed FIGURE rows_per_cycle 3.280. The sustained
check (scripts/sustained.sh) then passed with the assertions built, at 3.280
rows per cycle at REPLAY_DEPTH 8 and 24, and all twelve runs of its build at
depth 24 passed. The sign-off bench, its gate-level runs and the mutants
were not run with the assertions, because they do not build them.


5. Not Covered
==============

The following is not checked by the bench or the scripts.

* Order between sets of one bank on one output, which the interface leaves
  free. Records are checked per set.
* The exact replay count under traffic (it is checked only for isolated
  same-set pairs), and CTRL.CLEAR clearing within 6 hclk cycles after the walk
  starts, which the bench cannot observe.
* Counter wrap at 2^48, which no run reaches.
* The outcome of a clear cut by hresetn less than 8 hclk cycles after its
  write, which the interface leaves open.
* Scan shift, which has its own simulation. test_mode is driven only in the
  core reset checks of +test=reset_core.
* Queue overflow in sign-off's bench, gate-level and mutant runs, which do
  not build the assertions of section 1.4.
* A random start state in RTL simulation. Verilator starts the bench from
  zeros, and the random starts are those of the gate-level runs of sign-off.
