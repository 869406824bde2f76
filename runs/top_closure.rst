====================================
Run Record: Top Level, Second Layout
====================================

1. Findings From the First Layout
=================================

The first whole sign-off run of the top (top1) and its logs were read
before the top was laid out again. Six causes were found, each with a fix
in the flow.

* A failed clock tree stage passed. The clock tree step stopped with
  RSZ-0060 (hold repair at its cap of 20% of the instances), but the stage's
  report ran after it outside the && chain, so the stage was stamped and
  global routing ran on the clock tree database of an earlier run, made
  with an earlier LEF of the partitions. That LEF left the partitions' edge
  strips open on M1 to M6, and two wires ran there (the LVS shorts), and it
  differed from the views that sign-off read (macros, "8 differences").
  The stage report now runs in a subshell of its own.
* The mirrored bank pairs overlapped by 0.024 um. The step that puts each
  partition's pins on the top's tracks took the nearest track step, which
  moved the lower banks up into the upper ones. It now moves the lower row
  down and the upper row up, and stops the floorplan on any overlap. M1 to
  M3 are closed over every partition outline.
* IR drop of 41.4% on VSS and 11.5% on VDD was one unfed rail each, the
  first row's rail beside the partitions (y = 178.2 um and 9.99 um). The
  M5 straps ended at the partitions' grid halo, which equalled the rows'
  halo, so they stopped short of that rail. The halo is now 1 um against
  the rows' 2 um.

  .. code-block:: text

     fail drop/VSS: 41.401 % (at most 2.25), 290 mV at clkbuf_regs_0_core_clk (188.136, 178.2)
     VSS M2 rail 178.191-178.209, M5 strap from 178.717 (first run)
     VSS M5 strap from 178.177, VIA45 at 178.177 (second floorplan)

* 436 slew misses at the slow corner: the five constant spill bits'
  buffers stood in the west block, 320 um from their east pins, and the
  scan links were left unbuffered after the clock tree step reordered the
  chains. Cells on a port's net that no named cell reaches now join the
  block at the port's edge, design rules are repaired after the reorder,
  and repair aims 20% under the slew and capacitance limits.
* Global routing took 43 minutes, most of it in 30 extra congestion
  iterations for each feed net into a partition clock pin, which kept the
  tree's double-spacing rule into a cell that the partition's obstruction
  fills (GRT-0273). Those nets now lose the rule: global routing took 132 s.
* Chain 55 ended on u_reset_control.u_core_to_hclk.stage1, whose name lacks
  "sync", which the chain-end test asked for (crossings failed in run
  top_xing). Every sync_2ff first stage is now caught by its name stage1.

2. Clock Tree Skew
==================

With the new views the clock tree step needed over 9,850 hold buffers and
stopped (RSZ-0060). The top's registers arrived over 597 to 877 ps at the
slow corner. The latest were the free flops of the east block's south
half: their branch crossed the partition stack through three buffers that
legalization had moved off the partitions, with 104, 103 and 129 ps
stages. A scratch run of the tree builder showed the spread only after
detailed placement, and -balance_levels and -obstruction_aware changed
nothing.

late_leaves.tcl feeds a leaf that is more than 40 ps late from a free tree
net in its own block, as the partitions' pins are fed, and delays a leaf as
early with buffers.

==============================  ===========  ============  ===========
Clock tree stage, top report    Before       After         Unit
==============================  ===========  ============  ===========
Register arrival, slow          597 to 877   637 to 821    ps
Register arrival, fast          386 to 604   428 to 539    ps
Setup, slow                     -3.2         -6.5          ps
Hold, slow                      -51.2        +11.4         ps
Hold, fast                      -77.1        +0.9          ps
Hold buffers                    stopped      8,484
==============================  ===========  ============  ===========

3. Global Route
===============

Global routing itself took 187 s (43 minutes in the first layout), with no
overflow on any layer. The stage report, each corner in a session of its
own with global-route parasitics, read:

.. code-block:: text

   summary slow: setup -62.2 ps, tns -140.8 ps, hold 25.1 ps, hold tns 0.0 ps
   summary fast: setup 208.0 ps, tns 0.0 ps, hold -4.2 ps, hold tns -20.5 ps

The worst setup path runs from u_partition_reset.verify_rst_n to the
counters' increment register in the register block, across the die; ten
endpoints miss. Detailed routing was started on this database, and the
misses are left to the ECO stage.

A first version of the report read the stage's guides back instead of
routing again. With them the clock nets had no wires, the tree read 250 ps
early, and the report showed -71.6 ps of hold into u_bank1 that the flow
did not see. That report was discarded.

4. Detailed Route
=================

All three routes below started from the same global route database of the
second layout, at 12 threads, so that each repeats the one before it up to
its first change.

Route A, with the stock limit of 64 iterations, started at 17:58 (the first
layout's took 8,723 s at 8 threads). Its markers by iteration were:

.. code-block:: text

   30833 6627 5640 610 275 267 254 225 203 167 145 116 101 77 76 53 52 403 115
   98 57 56 ... 26 26 26 26 (iterations 19 to 25)

Iteration 0 took some 21 minutes, iteration 1 32, and later ones 5 to 10.
From iteration 22 the count stayed at 26: end-of-line keep-out, spacing,
cut spacing and one short on M2 to M4, all in one spot of the east block,
about (362 to 365, 155 to 163) um, on nets of bank 1's receive FIFO, one of
them the clock of its entry 2
(clknet_0_g_receive[1].u_receive.u_fifo.g_entry[2].entry_clk). The route
was lost when that session ended.

Route B added a step ahead of detailed routing (PRE_DETAIL_ROUTE_TCL) that
gave the cells of every 5 um bin over 90% of its free area one site of
padding on each side, legalized them again in up to three rounds and routed
their nets again by incremental global routing: 41 such bins (densest
0.99) became none (densest 0.90), and 8,988 cells moved, at most 22 um.
Detailed routing got worse:

.. code-block:: text

   42561 12279 11140 2509 1782 1598 1417 (iterations 0 to 6)

Iterations 0 to 6 took 22, 35, 29, 27, 16, 13 and 11 minutes (a partition
ECO ran beside it at a lower priority), and 1,594 of the 1,598
markers after iteration 5 lay in x 363 to 374, y 155 to 169 um, now on
bank 0's receive FIFO: its read multiplexer's select nets (11 pins each),
the scan links between its entries with their hold buffers, and a 47-pin
scan-enable net. The route was stopped in iteration 7, after 2 h 37 min, since at
that pace it would not have ended within the session.

Density alone does not explain the spot. The first layout's routed
database had 0.95 to 0.98 of the free area used in the same 5 um bins and
routed clean in 14 iterations; in the second layout 128 of the 624 cells in
the box (360 to 368, 153 to 166) um were hold buffers, many on scan links
between flops of different FIFO entries, whose clocks come from different
clock gates. The spreading step was taken out of the flow.

Route C is Route A stopped after iteration 5 (DETAILED_ROUTE_END_ITERATION
= 5 runs iterations 0 to 5). It repeated Route A's counts (30833 6627 5640
610 ... 267) and wrote its database at 03:02, 6,559 s after the stage
began. All 267 markers lie in x 360 to 370, y 150 to 170 um, on bank 1's
receive FIFO: 123 end-of-line keep-out, 60 shorts and 4 cut shorts, 30
spacing, 30 end-of-line spacing and 17 cut spacing, on M2 to M5. The
stage's report, extracted, each corner in a session of its own:

.. code-block:: text

   summary slow: setup -63.0 ps, tns -11848.9 ps, hold 16.6 ps, hold tns 0.0 ps
   summary fast: setup 212.4 ps, tns 0.0 ps, hold -7.1 ps, hold tns -25.8 ps

The ECO stage (flow/distinct_filter/eco.tcl) gives the cells of every 5 um
bin holding a marker, and of its neighbours, one site of padding on each
side, legalizes them with every other unchanged cell locked, and routes all
their nets again; tried on the first layout's routed database with Route
B's marker report, it moved 7,052 cells (HPWL +4%) without a placement
failure.

The GDS of the sign-off run top2 was made from Route C's database as it
stood, without the ECO stage: the ORFS finish and GDS steps were called
directly (``do-finish do-gds``) on its 5_route.odb, since the ECO's
reroute would not have ended in time for a sign-off run in this session.
The committed flow puts the ECO stage between the two.

5. Sign-off Run top2
====================

The whole sign-off run of the second layout ran in the default folder
(build/signoff/distinct_filter, log kept as build/signoff_runs/top2.log),
from 03:08 to 03:34, on route C's GDS with the partitions of bank3 and
store5. Excerpt in runs/top2_excerpt.txt. Against top1, structure,
crossings and macros now pass; equivalence, bench, coverage, mutants, gate
simulation, power, rtl, sdc, constrained and exceptions pass as before.
Routing, which passed in top1, fails on route C's markers; DRC ran to its
end this time.

========================  ===========================================================
Check                     top2
========================  ===========================================================
routing, drc, lvs         267 routing markers, DRC on M4, M5, V4 and V5, 28 shorts: all
                          in x 360 to 370, y 150 to 170 um (route C's spot)
ir                        VDD 2.67%, VSS 3.27% against 2.25, at u_verify (203.8, 92.3)
slack                     setup -63.0 ps (906 of 25,089 endpoints, from a crossbar queue's
                          read pointer); hold -7.1 ps fast (7); shift mode hold -56.8 ps
                          (SS) from scan_in[46] to a crossbar queue entry
clocks                    port skew 57.8 ps against 46.9 (411 of 924 port registers;
                          u_spill.spill_data[72] at 660 ps, mean 603); clock pin slew
                          68.2 ps at u_scan_control.end_request at the typical corner
electrical                74 slew pins at the slow corner, worst wire3231/A 0.476 ns
record                    no row for the top in runs/signoff.csv (no --record run)
levels                    open: the partitions' default runs, on the bank3 and store5
                          layouts, are OPEN
========================  ===========================================================

The ECO's session read the same figures before its repair (setup -63.0 ps,
hold -7.1 ps fast, 74 slew misses), as the trial on the first layout had.

5.1 Flat Timing and Clock Arrival
---------------------------------

The first flat session on top2 read each level's sign-off SPEF with
read_spef -corner (and -path for the partition copies). This sta keeps one
set of parasitics for each corner and replaced it with each file read, so
only the last level kept its parasitics: 169,510 drivers had none, and the
figures printed then (and on the first layout) were read on bare pin
loads. flat_read.tcl now reads each level's file once for all corners,
after checking that the corners' files are the same, and stops when a
driver of a loaded net has no parasitics (it stopped on the first input;
the 3,370 drivers left without are the clock tree's load cells and unread
inputs, which drive no load).

With the partitions of top2 (bank3 and store5 layouts, from a folder that
links their sign-off folders) the checks read:

.. code-block:: text

   func   slow   setup        -113.2     -12167.8  u_bank3/row_fifo_push$_SDFF_PN0_/D
   func   fast   hold           -5.7        -56.2  g_receive[3].u_receive.arrival_record[115]$_DFF_P_/D
   shift  fast   hold           -5.4         -7.1  u_crossbar.g_bank[2].u_queue.ready_registered$_SDFF_PN0_/D
   row      u_bank1     758.3 (754.6-768.0)    582.2 (572.1-787.0)   -176.1      195.8  FAIL
   level            registers  stopped     mean      min      max
   distinct_filter      11947        0    639.5     92.7    808.6
   u_bank0               6671        0    710.7    638.8    737.9
   u_bank1               6671        0    756.0    684.2    783.3

The banks' registers arrive 30 to 120 ps after the top's mean at the slow
corner, where the tree was built to put them at it: the top's feeds to the
partition pins count on the insertion that the views give (224.8 ps for
the bank), and in the route stage's report the pins already put the
registers -12.7 to +71.8 ps off the top's mean (u_verify +75.8 ps); flat,
the banks' registers come about 42 ps later again than pin plus the view's
insertion (756.0 against 714.5 ps at u_bank1, and alike at the others),
while the top's mean stays (639.5 against 642.7 ps). Sign-off, which reads
the partitions by their views, did not
see the row bus's -113.2 ps.

6. For the Next Layout
======================

Causes read in this run, each for the next top layout, which starts from
synthesis because of the reset register change (commit f94d64c):

* Route spot: the receive FIFOs of the east block, their read multiplexers
  and the scan links between entries clocked by different gates, with hold
  buffers on those links. Scan links that stay within one clock gate's
  flops, or more room in the east block, are the candidates.
* IR drop at the store: the top's straps over the verify store (125 mW in
  its own run) feed its M6 pins from bumps 50 um apart; the drop there is
  the top's largest.
* Port skew: the spill output registers arrive 58 ps after the register
  mean; late_leaves.tcl feeds leaves again only beyond 40 ps at the clock
  tree stage, with placement parasitics, which read less than the extracted
  layout.
* Shift-mode hold at scan_in ports: the flow repairs hold with the flow
  constraints, whose scan_in budget is not the shift mode's.
* Partition clock pins: the feeds should aim the partitions' registers, not
  their pins, at the top's register mean, using the flat arrival of section
  5.1 rather than the views' insertion alone.

7. Not Run
==========

* The ECO stage of the top (flow/distinct_filter/eco.tcl) has not completed
  on any layout. On the first layout it was stopped in its detailed route
  after 21,569 nets had lost their wires. On route C (in a scratch folder,
  from 03:13) it read the layout as sign-off did (setup -63.0 ps, hold
  -7.1 ps fast, 74 slew misses), resized or added 453 cells, spread 2,633
  cells of the marker region (133 marker nets in 18 bins with their
  neighbours; HPWL +1%, at most 44 um), and took 3,764 nets' wires; its
  incremental global route took about an hour. Its detailed route then
  counted 1,009,874 markers 30% through iteration 0, all over the die,
  with the untouched nets' wires left in place, as the partitions' ECO
  had met (some 200,000, flow/lib/eco.tcl), and it was stopped at 04:43.
  The partitions' ECO routes every net again from its global route; at
  the top that costs a whole detailed route.
