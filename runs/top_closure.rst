===================================
Run Record: Top Level, Second Layout
===================================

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

Detailed routing of the second layout was started at 17:58 at 12 threads
(the first layout's took 8,723 s at 8). Its markers by iteration were:

.. code-block:: text

   30833 6627 5640 610 275 267 254 225 203 167 145 116 101 77 76 53 52 403 115
   98 57 56 ... 26 26 26 26 (iterations 19 to 25)

Iteration 0 took some 30 minutes and later ones 5 to 10. From iteration 22
the count stayed at 26: end-of-line keep-out, spacing, cut spacing and one
short on M2 to M4, all in one spot of the east block, about (362 to 365,
155 to 163) um, on nets of bank 1's receive FIFO, one of them the clock of
its entry 2 (clknet_0_g_receive[1].u_receive.u_fifo.g_entry[2].entry_clk), where the clock tree's hold buffers
(8,484 in that stage) crowd a block 24.7 um wide: shorts and spacing on M2
to M4. The first layout, with fewer hold buffers there, reached 0 markers
in its 14th iteration. This run had not ended when this record was
written, so the ECO stage, the GDS and a sign-off run of the second layout
are still to come. If it ends, the next run is the finish stage and a
sign-off run without DRC (top2). A route that keeps markers in that spot
calls for room in the east block: a wider block, or hold buffers kept out
of it, before the route is started again.

5. Not Run
==========

* The ECO stage of the top (flow/distinct_filter/eco.tcl) has run only as a
  trial on the first layout's routed database, which it read as sign-off
  did (setup -60.7 ps, hold -27.1 ps fast, 436 slew pins). The trial was
  stopped in its detailed route after 21,569 nets had lost their wires.
* DRC, flat timing, the IR sum, clock arrival across the levels and the
  scan shift of the top's chains on the second layout.
