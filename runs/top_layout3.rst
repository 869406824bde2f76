===================================
Run Record: Top Level, Third Layout
===================================

The third top layout starts from synthesis, since the RTL changed (the
counters' reset register, commit f94d64c) and the bank's views are now
bank5's. It is built on the bank5 and store5 partitions. Every figure below comes from the flow's own stage reports
(flow/scripts/top_stage_report.tcl, one corner a session) unless a
section names another run.

1. Changes Made Before the Run
==============================

Each change answers a cause read in the second layout (top_closure.rst,
sections 5 and 6).

* Scan order at the clock tree stage (flow/distinct_filter/clock.tcl). The
  top's chains were ordered leaf by leaf, latest leaf first, which jumped
  across each chain's region: on the second layout's clock tree database
  the top's scan links measured 26.7 mm between flops after placement and
  127.6 mm after that order, and the spot that detailed routing could not
  clear lay on them. The next leaf is now the one nearest the end of the
  last, and a leaf clocked more than 10 ps later than the one before costs
  0.5 um a ps. Tried on the second layout's clock tree database: 36.0 mm,
  with 262 steps to a later leaf against 24 (the order's procedures read
  in a session of their own, flops left as they were).
* Grid over the verify store (pdn.tcl, setup.tcl). The store draws 125 mW
  of the top's 202 mW in top2's power run. OpenROAD's analyze_power_grid
  on top2's floorplan database, with top2's instance powers and the bump
  points as sources, read the drop of top2's sign-off run again at the
  store; then variants of the grid on the same database:

  .. code-block:: text

     grid                                             VDD      VSS
     as in top2                                       2.666%   3.268%
     M8 and M9 straps 2.0 um (from 1.6)               2.190%   2.988%
     M8 and M9 straps 1.9 um                          2.315%   3.043%
     two M7 pairs a window over the store             2.492%   2.077%
     two M7 pairs, M8 and M9 1.9 um                   2.175%   1.934%
     three M7 pairs over the store                    2.224%   1.669%
     three M7 pairs, M8 and M9 1.9 um (committed)     1.916%   1.569%

  The store's M7 straps are a macro grid of their own, and the top grid's
  straps end at its halo. M8 and M9 stay under their 2.0 um width limit.
  This is an estimate on a floorplan, not a sign-off figure. The session
  that made it ran the drop script that top2's sign-off run had generated
  (its instance powers, bump points and layer resistances) with the
  floorplan database and each variant's grid in place of the final
  database; that script is not part of the project, and nothing in the
  project checks the drop but the sign-off command.
* Port-register leaves (late_leaves.tcl). A clock leaf that clocks one of
  the core_clk port registers (924, found from the ports' fan-in and
  fan-out: the count that sign-off gave on top2) is fed again or delayed
  beyond 15 ps from the register mean; the other leaves beyond 40 ps, as
  before.
* Partition insertion (clock.tcl). The partition feeds aim at the view's
  middle insertion plus what flat timing of top2 read beyond it: 41.6 ps
  for each bank and 30.6 ps for the store.
* Scan-input hold (flow.sdc). The flow times the scan inputs for hold as
  shift mode does (minimum input delay 0 at the mean register arrival);
  the functional constraints have no hold check there, so no repair saw
  top2's -56.8 ps.
* Repair margins (layout.mk): setup 30 ps (from 0) and hold 20 ps (from
  10), for the loss from global to detailed routing that top2 showed
  (setup total -141 to -11,849 ps, fast hold -4.2 to -7.1 ps).
* ECO stage (eco.tcl): every wire is destroyed only when cells round
  markers were spread; otherwise only the nets whose pins changed are
  routed again (section 4).

2. Early Stages and Restarts
============================

The layout was restarted four times before its global route was kept.
Each restart came from a cause read in the stage reports.

============  ==============================  =====================================================
Attempt       Reached                         Read, and what was changed
============  ==============================  =====================================================
3a            clock tree: -255.0 ps slow,     a core reset path from u_reset_control ran from the
              fast hold -69.5 ps              west block into the east block and back, through a
                                              synthesis buffer that the block membership search had
                                              marked east
3b            placement: -1,024.8 ps          REMOVE_ABC_BUFFERS = 1 (every synthesis buffer out at
              (TNS -241 ns)                   the floorplan): repair then built serial chains of
                                              load_slew buffers on the wide nets; dropped
3c            placement: -280.7 ps            fences.tcl gives a buffer whose loads lie in another
                                              block a copy for that block; with one pass the
                                              register block's copy hung on the east copy ahead of it
3d            global route: -359.5 ps slow,   copies in passes until none is left (19, 9, 1, 0
              hold 16.6 / -0.1 ps             buffers); placement -179.2 ps. At global route the
                                              static scan outputs of u_bank1 (ports on the south
                                              edge, the bank's scan pins on its north edge) read
                                              -359.5 ps on their functional bound, and a reset gate
                                              placed east for a west flop -270.8 ps
3e (kept)     see section 3                   the 46 scan ports of chains through u_bank0, u_bank1
                                              and the store on the north edge; a gate that drives
                                              only one block's named cells joins that block (21)
============  ==============================  =====================================================

The floorplan stage now also hashes config.mk: synthesis passes on only
the hash of its netlist, so attempt 3b first ran on the old floorplan.

3. Third Layout, Attempt 3e
===========================

.. code-block:: text

   stage          time     slow setup / hold        fast setup / hold
   placement      286 s    -266.4 / +10.5 ps        +276.4 / -0.8 ps
   clock tree     1,550 s  +29.4 / -105.9 ps        +226.7 / -91.2 ps

Placement's worst path is the counters' carry chain of unsized OR gates,
which the clock tree stage repairs (setup +29.4 ps there). The clock tree
stage left hold at -105.9 ps (slow) and -91.2 ps (fast) on the input
registers of u_input, with 11,835 hold buffers inserted and RSZ-0064
(not all hold checks repaired within the margin).

The input registers' misses were read on the clock tree database. The
input delays count from the register that at_mean_arrival picks
(u_merge.g_lane[3].skid_id[26], 643.2 ps late at the slow corner, against
a mean of 602.4 ps in that procedure's own measure of the 11,879
registers). A hold check launches the input from that register's early
arrival (550.6 ps, with the 5% early derate) and captures at the input
register's late arrival: u_input.in_user[76] sits 688.7 ps late, on one
leaf of the tree behind u_input.u_input_gate, so the input needs some
100 ps of delay. A first reading of this took the reference for stale
(picked before the leaf delays); attempt 3f read the constraints again
ahead of repair and gave the same clock tree figures to the tenth of a ps,
so that reading was wrong, and the second reading stands.

The scan order left 34.5 mm of top scan links (33.4 mm as placed).
runs/top3_cts.png is the clock tree stage's picture of attempt 3e (the
flow's stage report, cells in blue, the partitions and the channels).

Global routing ran with 0 overflow, and its repair then took the setup
misses to 51 endpoints; its hold repair worked 940 iterations on 2,357
endpoints and from iteration 800 held at -44.5 ps (TNS -4,336 ps) on
u_input.in_user[76], with legalization between rounds. The stage was
stopped after 48 minutes as not converging, with no database written.

4. Attempts 3f and 3g
=====================

Attempt 3f read the constraints again ahead of repair (clock.tcl), from
the placement of attempt 3e. Its clock tree stage took 1,984 s and read as
3e did: setup +29.4 ps, hold -105.9 ps slow and -91.2 ps fast, 12,940 hold
endpoints and 11,834 hold buffers, RSZ-0064. Its global route was stopped
within minutes, since it would have met 3e's hold repair again.

Attempt 3g adds clock gates of port registers to late_leaves.tcl: a gate
whose tree clocks port registers is fed from an earlier free-tree tap, or
delayed, until those registers' mean lies within 15 ps of the register
mean. Tried on 3e's clock tree database in a session of its own, it fed
u_merge lane 0's gate again (661.1 to 635.7 ps against 642.5) and delayed
lanes 1 and 2 by a buffer each. It leaves u_input's gate alone: that
gate's port registers average within the limit, and the late ones lie on
one leaf of its tree, which only a tap of the same gated tree may feed.
Attempt 3g's clock tree stage (2,082 s) fed u_merge lane 0's gate again
(661.1 to 635.7 ps against 637.4) and read setup +29.4 ps, hold -107.7 ps
slow and -91.5 ps fast (12,936 hold endpoints, 11,833 hold buffers,
RSZ-0064): the input registers of u_input are as before. Its global route
was stopped at once, since its hold repair would have met 3e's again.

The input registers need some 100 ps of hold delay on each of about 400
inputs, against the early arrival of the port reference; neither clock
stage's nor global routing's repair got there.

Attempt 3h builds that delay ahead of the clock stage's repair
(clock.tcl): each input port buffer whose output misses hold by more than
10 ps takes one more buffer on its output net per pass, up to 12 passes
(tried first on 3g's database before repair: eight passes took
u_input.in_user[76] from -145.6 to -37.2 ps with 2,957 buffers, setup
there staying at +272.1 ps). In the flow it took ten passes and 2,468
buffers, and the stage (1,982 s) read:

.. code-block:: text

   slow   setup +29.4 ps, hold -39.4 ps, hold TNS   -582.9 ps
   fast   setup +228.9 ps, hold -50.3 ps, hold TNS -7,230.5 ps
   10,778 hold buffers from the repair, RSZ-0064; 62,098 top cells,
   utilization 81.0% of the core with the partitions

The worst hold misses left are scan links into a later leaf
(u_register_block.u_counters.snapshot[343], g_receive[2]'s arrival
records), of the kind that attempt 3d's global route repaired to -0.1 ps.
Its global route was started at 12:55. At 13:21 its repair had taken the
setup misses to 45 endpoints and was at iteration 520 of its hold repair
on 2,101 endpoints, with hold at -47.2 ps on
u_register_block.u_counters.snapshot[343]/SI and the hold TNS down to
-609.8 ps (from -7,230.5 ps at the clock tree stage's fast corner); it had
not ended when this record was written.

5. ECO Route Trial on the Second Layout
=======================================

To learn whether the ECO's detailed route can keep the untouched wires,
the ECO script was run without repair and without spreading on the second
layout's routed database (route C) in a scratch folder, at 6 threads: the
133 nets with markers lost their wires and every other net kept its own.
Markers at the end of each pass:

.. code-block:: text

   pass      0      1      2      3     4     5
   markers   2,198  1,218  1,129  366   278   278

The first pass took about 45 minutes, the later ones less. The million
markers of the earlier ECO trial came after cells had been spread under
kept wires; with no cell moved the route converges, but the spot's own
markers stay (278 against route C's 267) when its cells keep their places.
The trial was stopped after pass 5. The ECO script keeps the untouched
wires when no cell is spread.

6. Attempt 3h's Global Route, and Attempt 3i
============================================

Attempt 3h's global route ended with the session that started it, with no
database. Read in this session on its clock tree database (4_cts.odb, the
fast corner alone, the flow's constraints, placement estimates), the worst
hold miss was a scan link from u_register_block.u_snapshot_sink's request
synchronizer to u_register_block.u_counters.snapshot[343]/SI, -50.3 ps,
and of the 467 endpoints below zero 357 were the counters' snapshot
registers. Their capture clock (the counters' gated clock below
u_low_gate) arrives at 438.8 ps, the free counter registers that feed
them at 352.3 ps:

.. code-block:: text

   count_low[91]/CLK   352.3   QN 388.0  hold5365 401.2  NOR2 406.9  hold5366 417.2
   snapshot[163]/CLK   438.8   uncertainty 8.0, CRPR -4.8, hold 6.4   required 448.4
   slack -31.2 ps (fast); setup slack on the same pin +520.0 ps (slow)

So the pins had room for delay, and the clock tree stage's repair had put
only one or two buffers on each. Its log shows a single call whose hold
TNS fell from -33.1 ns to -8.6 ns in the first 2,200 iterations and then
stayed near -8.1 ns for 10,000 more. Three hold-only calls of
repair_timing on that database, in sessions of their own with both corners
loaded (the flow's margins, 20 ps hold and 30 ps setup):

.. code-block:: text

   cells allowed              buffers added   worst hold after   snapshot[163]/D
   the flow's (BUFx2)         3,881           +20.0 ps           +23.8 ps
   HB delay cells freed       1,172           +20.0 ps           +31.4 ps
   HB freed, setup margin 10  1,167           +20.0 ps           +31.4 ps

(the figures are the repair's own; 'buffers added' is its RSZ-0032 count)

The flow keeps the platform's cells barred, so its clock tree stage now
calls hold repair again while the worst hold slack is short of the margin
and improves (clock.tcl), and the ECO does the same (eco.tcl).

Attempt 3i (clock tree stage run again, 2,033 s) read:

.. code-block:: text

   slow   setup +27.9 ps, hold +23.3 ps, hold TNS 0
   fast   setup +228.9 ps, hold +12.1 ps, hold TNS 0
   second hold call: 1,980 endpoints, 3,854 buffers, worst -50.0 to +20.0 ps
   65,952 top cells, cell area 9,404.8 um2, utilization 81.4%

Its global route (first pass) had no overflow, with 36.3% of the
resources used. The stock repair after it read setup -69.8 ps on
u_register_block.u_counters.count_high[143]/D (249 endpoints within the
30 ps margin), a path of eleven OR, XOR and AND stages through the upper
half's increment whose launch leaf arrives 76 ps after its capture leaf;
the repair left it at -69.8 ps (15 endpoints), and its hold repair found
500 endpoints within the margin (worst -30.2 ps). The incremental route
after the repair then stopped:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high.
   665 congested cells, 1,250 tracks over, all but 21 in x 0-30 um,
   y 160-190 um (the register block beside the AHB block)

Global routing no longer repairs (route.mk, SKIP_INCREMENTAL_REPAIR); the
ECO stage repairs setup and hold on the extracted routed layout. The
register block's skew (free counter leaves some 80 ps before the gated
snapshot and upper-half leaves) is the cause of both the counters' hold
buffers and the setup miss, and is not mended in this layout.

7. Attempt 3i: Global Route Without Repair, Detailed Route, ECO
===============================================================

Global routing only routed (route.mk), 964 s with its reports: no
overflow, 36.3% of the resources used. The stage report (which routes
again at its own layer settings) read slow setup -322.2 ps (TNS -3.1 ns),
fast hold -7.0 ps, all of the setup misses in the counters' increments,
whose nets had not been buffered (slews to 0.40 ns).

Detailed routing, iterations 0 to 5 at 12 threads, 4,899 s with the
reports:

.. code-block:: text

   iteration    0       1      2      3    4    5
   markers      33,128  8,591  7,795  874  272  119

   extracted, slow   setup -377.5 ps (TNS -7,115.4 ps), hold -13.5 ps
   extracted, fast   setup +169.7 ps, hold -27.4 ps (TNS -628.9 ps)

The worst path, count_low[174] to count_low[190], has seven OR stages of
the lower half's increment and then a NAND2x1 and an AND3x1 that each
drive about 25 fF (slew 0.33 ns); its capture clock arrives at 525.6 ps
and its launch clock at 643.3 ps. On the clock tree database, at the
placement estimates, the counter registers' 28 leaves arrived within
621.8 to 634.4 ps, so the routed clock wires in that corner (the
register block, x 2-52 um, y 160-187 um, beside the AHB block) spread
the leaves by over 100 ps that the estimate did not show.

The ECO stage (repair, then detailed routing of the touched nets with
every other wire kept) read the extraction as the route stage had, and
repaired:

.. code-block:: text

   eco: before, slow setup -377.5 ps, hold -24.0 ps; fast setup 169.7 ps,
        hold -32.1 ps; 288 slew misses
   repair_design: 160 slew violations, 80 resized, 47 buffers in 112 nets
   repair_timing -setup: 82 endpoints, -377.5 to -25.6 ps (9 endpoints)
   repair_timing -hold: 303 endpoints, 306 hold buffers, to the margin
   eco: 507 cells new or resized, 0 cells of the marker region spread
   eco: 1212 nets with new pins or markers

Its detailed route then counted 2,853,304 markers at the end of its
first pass and stopped:

.. code-block:: text

   Error: checkConnectivity break, net scan_in[51]
   Segmentation fault

The scratch trial of section 5 (133 marker nets, no repair) had
converged; this one, with 1,212 touched nets, did not, and the cause was
not found in this session. The ECO stage now passes the routed database
on unchanged (eco.tcl, eco_repair 0), so that the third layout reaches
GDS and a whole sign-off run as detailed routing left it.

8. Whole Sign-off Run top3i
===========================

The finish stage (fill, GDS merged with the partitions' GDS) took 260 s
on the route's database. ``signoff run signoff/distinct_filter.toml
--record`` then ran every check (about 24 minutes, DRC the longest at
1,420 s); its verdict lines and failing items are in runs/top3i_excerpt.txt.

.. code-block:: text

   SIGNOFF FAIL distinct_filter (not signed off): 22 passed; failed:
   routing, drc, lvs, slack, clocks, electrical, levels

   slack        setup -377.5 ps slow (59 endpoints, 7.115 ns in all), the
                counters' increments; -6.2 ps typical; shift-mode setup
                -37.4 ps from core_rst_n; hold -20.8 ps fast (49), -16.4 ps
                typical, -7.4 ps slow, on scan links into the receive FIFOs
   electrical   288 slew pins at the slow corner (worst 0.880 ns), 1 cap pin
   routing      118 violations, drc 11 markers, lvs 16 shorts: all in
                x 19-30 um, y 166-182 um (the register block)
   clocks       clock slew 108.6 ps at u_input.in_user[106]/CLK (13 pins,
                typical corner); port skew passes
   levels       verify_store: no run of its own has judged its current GDS
   ir           passes, VDD 1.137%, VSS 1.010%, at the banks; power 76.5 mW

Against the second layout's run (top2): IR, port skew and record now pass
(the record written with --record), and routing, DRC and LVS have moved
from bank 1's receive FIFO to the register block's corner. The IR pass is
not a measure of the drop over the store: the verify store counted with
only its Liberty power, since its own sign-off run judged an earlier GDS
(the levels item), where top2 counted it at 125.2 mW of 202.3 mW.

The project's flat timing on the final netlists with extracted parasitics
(``make check-flat-timing``) read func setup -377.5 ps slow and hold
-24.7 ps fast, and the row bus into u_bank1 at -104.3 ps (u_bank3
-82.6 ps), the reset bus into u_bank1 at -65.5 ps and bank 1's result
bus hold at -6.4 ps.

What limits the third layout, read from these runs:

* the register block's corner (x 0-52 um, y 160-190 um) is crowded: its
  global route repair overflowed there, its clock leaves spread by over
  100 ps once routed, its counters' increments miss setup by up to
  377.5 ps, and all of the routing, DRC and LVS misses lie in it. More
  room for the register block (a lower density or a larger share of the
  west block), or a counter increment of fewer stages, is the next
  change; neither was tried.
* the ECO stage cannot yet reroute a repair on the top (section 7).

9. Attempt 3j: a Taller AHB Block
=================================

The cells of the AHB block, at the north end of the west block, filled 85
to 95% of its rows on attempt 3i's clock tree database, against 65 to 85%
in the rest of the west block (cell area in 8 um bins). Of the 24,429
BUFx2 on that database, 4,230 stood in the block, most of them hold
buffers between the free counter registers and their gated snapshot
copies (464 on snapshot D pins, 347 on their scan inputs and some 2,500 on
the gates in front of them). The AHB block's share of the rows went from
45% to 38% (setup.tcl, ahb_utilization), which makes it 30.7 um tall
instead of 25.9, and attempt 3j ran from the floorplan on the same RTL and
partition views.

.. code-block:: text

                                 3i                    3j
   AHB block bins (tree stage)   85 to 95% full        66 to 78% full
   BUFx2 in the AHB block        4,230 of 24,429       1,440 of 21,674
   top cells after the tree      65,952                63,160
   tree stage, slow              setup +27.9, hold +23.3   setup +22.8, hold +24.5
   tree stage, fast              hold +12.1            hold +17.2
   global route, stage report    setup -322.2, hold -7.0   setup -4.5, hold -5.6
   global route usage            36.3%, no overflow    33.2%, no overflow

(ps; the stage reports route again at their own settings, placement
estimates before global route)

A second change was tried on attempt 3i's database before repair and left
out. At the fast corner every gated branch came later than the free
flops' mean (up to 30 ps), though the tree builder had balanced them
within -15 to +30 ps at the slow corner. A scratch script moved each gate
that was more than 10 ps late at the fast corner to a net one or more
buffers higher in the free tree. With 9 gates moved, hold repair added
20,529 cells against 20,654 without the move; with 17 gates moved (the
counters' two among them), 20,977: three hash-lane gates that had not moved
came 10 to 11 ps later once the moved gates hung on the upper tree nets. The hold repair's buffers are spread
over the whole top: before repair, 12,925 endpoints were short of the
20 ps margin at the fast corner, by 165.8 ns in all, the largest shares
on the receive FIFOs' D pins (41.9 ns, the result buses from the banks),
the input registers (35.7 ns) and the scan links of the crossbar queues
(24.3 ns).

Detailed routing, iterations 0 to 5 at 12 threads (4,346 s for
detailed_route itself), and the whole sign-off run top3j on the layout as routed (the
ECO stage still passing it on):

.. code-block:: text

   iteration    0       1      2      3    4   5
   markers      20,276  4,989  4,498  236  13  7     (3i: 33,128 ... 119)

   extracted, slow   setup -4.1 ps (1 endpoint), hold -1.2 ps
   extracted, fast   setup +215.3 ps, hold -5.3 ps (TNS -99.1 ps)

   SIGNOFF FAIL distinct_filter (not signed off): 22 passed; failed: drc,
   slack, clocks, electrical; open: routing, lvs, levels

   slack        setup -4.1 ps slow (1 endpoint), counters' increment[22]
                to count_low[179]; hold -5.1 ps fast (25), -4.2 ps typical,
                -1.2 ps slow, snapshot copies and scan links
   electrical   61 slew pins at the slow corner, worst _55436_/B 0.655 ns
   routing      7 markers, lvs 1 short, at x 367-369, y 162-164 um
                (east block, bank 1's receive FIFOs); drc passes on its rules
   clocks       port skew 53.7 ps against 46.9 at the slow corner
                (u_merge.g_lane[2]'s port registers, 192 of 924 over);
                clock slew 101.2 ps at 19 pins (typical corner)
   ir           passes, VDD 1.910%, VSS 1.558%, at the verify store, with
                the store's own power (201.3 mW in all)
   levels       the store's own run is OPEN on its pending items
   drc          fails only on its pending row, which no longer has a miss

The drc check's only fail was the row left from top3i; signoff/pending now
holds top3j's figures. Against top3i, setup went from -377.5 to -4.1 ps
and the routing, DRC and LVS misses from the register block's corner
(118 violations, 11 DRC markers, 16 shorts) to one spot with 7 markers and
1 short. Port skew, which passed on top3i, fails at the slow corner only:
the tree stage balances the port registers' leaves at placement
estimates (late_leaves.tcl), and the routed clock wires left the merge
lanes' port leaves 54 ps early.

The ECO stage was then run on this routed database with a change that was
not kept: every signal net rerouted from its global route after the
repair, instead of the touched nets alone with the other wires kept (the
way that had crashed on attempt 3i), and the cells round the markers
spread by a site on each side. Its repair worked, its reroute did not
(7,367 s for the stage):

.. code-block:: text

   before   slow setup -4.1 ps, hold -4.6 ps; fast hold -22.3 ps; 61 slew misses
   repair   105 slew and 1 capacitance misses: 58 resized, 20 buffers;
            6 setup endpoints: 4 resized, 3 pin swaps; 458 hold endpoints,
            463 buffers; 545 cells new or resized, 1,538 cells spread
   reroute  markers 24,123  6,694  6,567  2,472  2,168  2,161 (iterations 0 to 5)
            all but one in x 350-400, y 150-200 um, where the 1,538 cells
            were spread (920 Lef58EolKeepOut, 575 Short, 221 cut spacing)
   after    slow setup -2,508.5 ps, fast setup -1,689.1 ps, 382 slew misses

The spread padded every cell of the marker bins and their neighbours in
the east block's densest part, and the reroute could not clear that area;
elsewhere it routed clean. The ECO stage was set back to pass the routed
database on (eco.tcl as committed), the finish stage ran again, and top3j
stands. A reroute of every net without the spread was not tried.

10. ECO Reroute Trial, Clock Estimates, and Attempt 3k
======================================================

**ECO with the untouched wires kept.** Attempt 3i's ECO had kept the
wires of every net that it did not touch and crashed after 2,853,304
markers: its log shows the router reading 697,858 guides and assigning
tracks to 302,951 vertical wires, that is every net, on top of their
existing wires. The trial on attempt 3j's routed database (scratch
folder, 6 threads) repeated that ECO's repair (105 slew misses, 6 setup
and 458 hold endpoints: 545 cells new or resized, no cell spread) and,
before detailed routing, cleared the guides of the 63,303 nets that kept
their wires, so that only the 1,107 touched nets had guides (11,302
guides; track assignment 4,518 vertical and 3,742 horizontal wires). The
first pass counted 0 markers at 20% and 1,403,898 at 50%, and was
stopped. The router does not keep, in a session of its own, the wires of
a database that it did not route, so the top's ECO stage stays off
(eco.tcl, eco_repair 0), and the repairs move to the global route.

**Clock arrival: estimates against extraction.** Attempt 3j's final
database was timed at the slow corner with the extracted parasitics and
then with placement estimates at five clock wire RC settings (scratch
script; all top registers, each figure the group's mean offset of the
estimate from the extraction, after the means of both are taken out, ps):

.. code-block:: text

   clock wire RC        mean est./ext.   rms   east block groups       west block groups
   stock (M5)           582.7 / 539.9    29.5  u_merge lanes +39..+49,  u_input -18,
                                               u_spill +46,            u_crossbar -25,
                                               g_receive +35..+41      u_hash -17
   C x 0.8              541.8 / 539.9    26.2  +33..+42                -16..-23
   C x 0.7              520.7 / 539.9    24.4  +30..+39                -16..-21
   C x 0.6              499.8 / 539.9    22.9  +27..+36                -15..-20
   R x 0.7, C x 0.7     487.7 / 539.9    22.4  +26..+36                -16..-19

Scaling the clock wire RC moves the mean but leaves most of the split
between the blocks: the estimates put the east block's registers some 40
ps later against the west's than extraction does. The global route's
estimates (the stage's own session) did the same (register mean 612.0 ps,
the merge lanes' port registers within 12.4 ps of it, and the spill and
lane 3 leaves up to 102 ps late), so the port registers cannot be set on
the global route either. The tree stage's gate targets on attempt 3j,
against sign-off:

.. code-block:: text

   port register group    tree stage   sign-off   difference   (ps, from the mean)
   u_merge lane 0 gate    -9.7         -50        40
   u_merge lane 2 gate    -8.3         -52        44
   u_merge lane 1 gate    +69.1        +25        44
   u_merge lane 3 gate    +99.0        +44        55
   u_spill record gate    +79.6        +25        55
   u_input gate           -2.5         -14        11

**Attempt 3k** runs from the clock tree stage on attempt 3j's placement,
with these changes:

* late_leaves.tcl aims the port registers of the east block 45 ps after
  the estimated register mean and those of the west 10 ps after it
  (port_bias), from the table above.
* long_leaves.tcl splits a leaf whose flops span more than 60 um: attempt
  3j's clock edge miss (101.2 ps at 19 pins, typical corner) was one leaf
  of the input register's gate with 20 flops from y 3 to 164 um; on the
  tree stage it became four leaves.
* grt_repair.tcl repairs slew, setup and hold on the global route, as the
  stock stage would, with its incremental routes allowing congestion. Run
  on attempt 3j's clock tree database in a scratch folder (1,169 s for the
  whole stage at 6 threads): slew misses 6 to 3, slow setup -40.9 to +22.9
  ps, fast hold -6.6 to +8.9 ps (the flow's constraints, which also time the
  scan paths at the functional period). Design rules: 104 nets at the
  20% margin, 31 resized, 21 buffers; setup: 49 endpoints, 95 resized, 9
  buffers, 8 pin swaps, 1 clone; hold: 722 endpoints short of the 20 ps
  margin, 19 buffers, 20 endpoints left short of it. Neither incremental
  route reported overflow (no congestion report written, no GRT-0232).
* Detailed routing runs iterations 0 to 9 instead of 0 to 5, for the spot
  that kept attempt 3j's 7 markers.

Attempt 3k, from the clock tree stage (commit 3a43777's flow, store7 and
bank6 views):

.. code-block:: text

                                   3j                        3k
   tree stage, slow / fast hold    setup +22.8, hold +24.5 / +17.2   setup +22.7, hold +24.5 / +18.0
   port register gates (tree       lanes 0, 2 fed again to -9;       every merge gate and the spill
   stage, against the mean)        lanes 1, 3, spill +69 to +99      gate fed again, to +38 to +65
                                                                     (aimed at +45)
   global route, stage report      setup -4.5, hold -5.6 fast        setup +24.0, hold +6.0 fast
                                   (no repair)                       (grt_repair.tcl, 1,752 s)
   detailed route markers          20,276 ... 7 after iteration 5    28,096  5,557  4,821  327  11  2  2  0
                                                                     (done after iteration 7, 4,578 s)
   route stage, extracted          setup -4.1, hold -5.3 fast        setup +14.3, hold -6.7 fast

Whole sign-off run top3k on the layout as routed (the ECO stage passing it
on), 4,174 s for drc and 3,473 s for mutants at -j 4:

.. code-block:: text

   SIGNOFF FAIL distinct_filter (not signed off): 23 passed; failed: routing,
   lvs, slack, clocks; open: electrical, levels

   slack        setup +10.6 ps; hold -6.7 ps at the fast corner, 10 of 25,027
                endpoints, u_spill.spill_data[97] to u_spill.inc_victims and
                the east block's spill, merge and receive FIFO registers
   electrical   44 slew pins at the slow corner, worst _55436_/B 0.409 ns
                (top3j: 61, 0.655 ns)
   clocks       port skew 46.908 ps against 46.9 at the slow corner, 1 of 924
                port registers (u_spill.inc_victims, 556.3 ps against the mean
                of 509.4; top3j: 53.7 ps, 192 over); clock slew passes
   routing      0 markers; lvs 0 shorts; drc passes
   ir           VDD 1.910%, VSS 1.558% at the verify store, 201.6 mW
   levels       the store's own run (store7) is open
   routing, lvs, the clock slew and setup failed only on their pending rows,
   which had nothing left under them; the rows were removed.

The east block's port registers came within the limit but for one
register by 0.008 ps, so the bias of 45 ps served. The remaining misses are
the fast corner's hold in the east block and the slew of 44 nets, which
the global route's estimates read as met (hold +6.0 ps, 1 slew miss), and
one register 0.008 ps beyond the port skew limit.

The ECO stage was switched on for these (eco.tcl, eco_repair 1), with a
reroute of every signal net, and run on attempt 3k's routed database in a
scratch folder at 12 threads with the committed eco.tcl (about 110
minutes in all):

.. code-block:: text

   before    slow setup +14.3 ps, hold -7.8 ps; fast hold -11.3 ps; 44 slew misses
   repair    409 cells new or resized, 818 nets with new pins
   reroute   markers 28,306  5,812  4,950  303  36  21  21  0 (iterations 0 to 7)
   after     slow setup -88.4 ps, hold +18.4 ps; fast setup +197.1 ps,
             hold +8.7 ps; 21 slew misses (the ECO's own session)

The reroute from the global route gave the nets other wires than those
that the repair had been timed on, and setup fell by some 100 ps. The
result was not kept: the ECO stage passes the routed database on again
(eco_repair 0), and top3k stands as routed. A repair that keeps the routed
wires needs the router to keep them, which it did not in a session of its
own; a repair in the detailed routing session itself, before the router
writes its database, was not tried.

11. Store10 Views, Bus Repeaters and Port Leaves (Attempt 3l)
=============================================================

Attempt 3l ran from synthesis on the views of store10 (runs/partition_signoff.rst,
section 2.9) and bank6, with two changes at the clock tree stage, each
from a top3k report:

* Repeaters on every signal wire over 150 um (clock.tcl, before the tree
  stage's repair). Of top3k's 44 slow-corner slew misses, the 12 that
  were probed were inverters of the row buses to u_bank1 and u_bank3 and
  of a reset feed, each driving 280 to 330 um of wire alone, and one AND
  gate's input (_55436_/B); the other names are of the same groups. The
  extraction gave those wires about 0.29 fF/um with their bus neighbours,
  where the estimates take 0.17, so no stage saw them over the limit.
  The stage inserted 645 repeaters on 315 nets; the resizer warned that
  a limit under 151 um costs delay (RSZ-0065).
* Free port leaves aimed at the register mean. On top3k the east block's
  free port leaf (u_spill's flags and counters) was aimed 45 ps late with
  the gates, and came out at +45 to +47 ps, since its estimate had no
  error; the gates keep their bias (late_leaves.tcl).

.. code-block:: text

                                   3k                          3l
   tree stage, slow                setup +22.7, hold +24.5      setup +23.3, hold +24.3
   tree stage, fast hold           +18.0                        +16.9
   global route, stage report      setup +24.0, hold +6.0 fast  setup +8.1, hold -5.5 fast
                                                                (1 endpoint)
   detailed route markers          28,096 ... 2  2  0 (it. 7)   27,628  5,790  4,767  245  22
                                                                8  6  6  0 (it. 8, 5,420 s)
   route stage, stage report       setup +14.3, hold -6.7 fast  setup -12.5, hold +0.9 fast
   ECO session                     44 slew misses               2 slew misses

Sign-off with ``--only slack,electrical,clocks,levels`` on 3l's final
layout (build/signoff_runs/top3l_quick):

.. code-block:: text

   slack        setup -23.6 ps, s_axis_tkeep[18] to u_input.in_partial[2],
                5 of 25,091 endpoints; hold met at every corner
   electrical   2 slew pins at the slow corner (_55436_/B 0.393 ns,
                u_crossbar.g_bank[0].u_queue.row_key[8] 0.324 ns), 1 typical,
                1 fast (top3k: 44, 1, 1)

The stage report had read that path at -1.6 ps. Read again in two sessions
on the same database and SPEF, the path gave -1.6 ps with the constraints
read before the parasitics, as the stage reports read them, and -23.6 ps
with the constraints read after them, as sign-off reads them: the port
budgets count from the register nearest the mean clock arrival, which the
constraints pick when they are read. The stage reports keep that order
(flow/scripts/top_stage_report.tcl), so their input-path figures are
optimistic; the repair scripts below read the constraints after the
extraction.

The worst remaining slew pin is fed by a long-wire repeater (wire20789,
BUFx24) over a net of two loads spanning 92 by 166 um; the other is one
row bus bit.

Flat timing of 3l (``make check-flat-timing``, ``make check-clock-levels``,
with the bank6 and store10 netlists and parasitics; logs build/checks/top3l)
put every bus within the bus plan: the row bus into u_bank3 went from
-36.5 ps of setup and a bank share of 277.1 ps (top3k) to +210.2 ps and
179.7 ps, the row bus into u_bank1 from a share of 259.8 to 155.9 ps, and
every reset bus under its share. The flat misses are the same input path
(-25.2 ps at the slow corner) and -0.9 ps of hold at the fast corner on a
scan link between receive FIFO registers, which sign-off's own timing of the
top read at +0.9 ps. The clock offsets across the buses stayed over 30 ps
on 8 buses at the slow corner and 6 at the fast, most of them between the
store and the banks (the store's registers some 40 ps after the banks').

Attempt 3l ran from the clock tree stage: synthesis ran again on store10's
views, but it hands on only the hash of its netlist, which had not
changed, and the floorplan did not count the views, so the floorplan and
placement of 3k, made with store7's abstract, were kept. Sign-off's
macros check found 9 differences between that abstract and store10's
views, and its LVS one open net, u_verify/scan_out[0], whose pin store10's
floorplan had moved by 0.384 um to keep off its new M5 straps. The
floorplan stage now counts the partitions' views (mk/top.mk).

A repair inside the detailed routing session was then written
(drt_repair.tcl, POST_DETAIL_ROUTE_TCL) and tried on the verify store's
global route in a scratch folder at 3 threads. In that session the
router still holds its routes: after one hold buffer, its second
detailed_route counted 23 markers after the first pass (the first route:
4,715) and 0 after the second, with the wire length unchanged (106,801 um
against 106,794 um), and hold read +0.5 to +5.5 ps in that session. A
first run of it on 3l's global route was stopped when the stale abstract
was found. Attempt 3m, from the floorplan with the views counted and the
in-session repair, placed (setup -141.2 ps at placement, ideal clocks) and
then stopped in its tree stage with EST-0104 (inconsistent parasitics
state) at the first timing query after long_leaves.tcl had split three
leaves in the database (3l split one); the script now estimates the wires
again after its splits. Started again from the tree stage (make top-grt),
with the stage reports now reading the constraints after the parasitics:

.. code-block:: text

                                   3l                           3m
   top register mean, tree stage   585.3 ps                     669.5 ps (2 root delay buffers)
   tree stage, slow                setup +23.3, hold +24.3      setup -2.5 (u_input.in_partial[2]),
                                                                hold +22.1
   tree stage, fast hold           +16.9                        +16.9
   global route, stage report      setup +8.1, hold -5.5 fast   setup +16.4, hold -1.5 fast
                                   (constraints read first)     (TNS -7.8 ps), 0 overflow

The tree stage's figure for 3m is the first that reads the input path as
sign-off does. Detailed routing, with the repair in its session, had not
been started when this record was written: it takes about 90 minutes at
12 threads, and the global route database is kept for it.


12. RTL After Freeze and Feeds Chosen Again (Attempt 3n)
========================================================

Attempt 3n runs from synthesis on RTL 638b733 and the views of the signed
off partitions: bank6 (build/fingerprint_bank/views, written from the
bank's final database of commit 1e3b30f's flow, signed off again as bank7
on this RTL) and store10 (build/verify_store/views, commit c316ac9's flow,
signed off again as store11 with its own bench). Attempt 3m was not routed
to the end for sign-off; its detailed route on the older RTL ran beside
3n as a trial of drt_repair.tcl.

RTL changes, each from a sign-off miss of top3l:

* Every s_axis input bit lands in a port register with no logic ahead of
  it (u_input.in_keep, in_tvalid and a copy of s_axis_tready); the lane
  flags are taken behind it. top3l's worst input path, s_axis_tkeep[18] to
  u_input.in_partial[2], carried 420 ps of input delay, eight buffers
  (about 200 ps, six of them hold delay for the 0 ps minimum input delay)
  and an AND4, AND5, inverter and OA21 of lane qualification (about 130 ps)
  against a window of 424 ps between the reference register's late launch
  (549.7 ps) and the flag register's early capture (501.4 ps behind the
  input clock gate).
* The hold queue keeps a read pointer for each lane (top_hold_queue.sv).
  top3l's u_input.u_hold.read_pointer[0] drove about 400 select inputs
  through nine levels of fanout-10 buffers (0.665 to 1.059 ns) before hash
  lane 3's sums.
* The register file samples the hresetn pin with the address phase
  (scripts/ahb_in_reset.sh now passes).

Synthesis keeps the four pointer copies (u_input.u_hold.g_read[0..3]);
40,989 cells. Placement read setup -310.7 ps (ideal clocks) on the AHB
counters' 24-bit low halves (u_register_block.u_counters.count_low[168] to
[190], an OR5 carry chain at 200 ps slews before repair); 3m read -141.2 ps
on the same counters.

Tree stage. The top's own tree arrived at a register mean of 662.9 ps
before the feeds (3m: 603.1). Its depth is the tree builder's: it hangs the
80 clock gates on a tree of their own (80 sinks) and the 1,251 free
register leaves on another, and delays the register tree's root with
buffers to balance the two, so the register mean follows the gates' trees.
A trunk of wide buffers on the upper layers was not tried.

The first feed of each partition arrived 23.6 to 40.5 ps later than its
estimate, which leaves out the feed's repeaters and the load it adds to its
tap. In 3m that made every partition late, and the root delay then added
(2 buffers) moved the tree and every feed from it together: the register
mean rose from 603.1 to 661.6 ps and no offset moved. clock.tcl now feeds a
late partition again from an earlier tap with the measured error, and root
delay serves only a partition fed from the port buffer:

.. code-block:: text

   clock: u_bank0 late by 22.7 ps on its first feed (37.5 ps over the estimate), fed again
   clock: u_bank1 late by 26.4 ps on its first feed (40.5 ps over the estimate), fed again
   clock: u_bank2 late by 19.9 ps on its first feed (23.6 ps over the estimate), fed again
   clock: u_verify late by 29.2 ps on its first feed (33.1 ps over the estimate), fed again
   clock: 0 root delay buffers, top register mean 662.9 ps
   clock: top register mean arrival 681.9 ps
   clock: partition  insertion  pin arrival  register arrival  offset
   clock: u_bank0       266.5        393.5             660.1   -21.8
   clock: u_bank1       266.5        414.3             680.9    -1.0
   clock: u_bank2       266.5        394.5             661.1   -20.8
   clock: u_bank3       266.5        415.5             682.1     0.2
   clock: u_verify      280.1        379.6             659.8   -22.1

The store's insertion is its view's middle plus 63.9 ps (30.6 ps from top2
plus the 33.3 ps by which 3l's clock levels check put u_verify's registers
after the top's mean at the slow corner, 580.0 against 546.7 ps). The
offsets of -21 ps come from the early port leaves delayed after the feeds
(late_leaves.tcl), which raised the top's mean by 19.0 ps. The long-wire
repair now sizes on 0.29 fF/um (RSZ: 299 long wires, 1,476 buffers with the
slew and capacitance repair). Tree stage report: setup -6.9 ps at the slow
corner on one endpoint (u_register_block.u_counters.carry[3], whose start
register's output carries six hold buffers for the snapshot copy), hold
+21.2 ps slow and +14.9 ps fast; 2,606 input hold buffers; stage 2,632 s.

Global route. The first try stopped on GRT-0116 after the power recovery's
incremental route: the route had ended with 112 tracks of overflow (M2 31,
M4 42, M6 24) in a few cells at the west edge's corners (x 6 to 9 um,
y 4 to 12 and 181 to 186 um), beside the s_axis ports' hold chains (2,606
input hold buffers; 3m: 2,231), at most 3 tracks over in a cell:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: ... net:s_axis_tdata[73] net:s_axis_tkeep[26] net:input_hold_net_2602882 ...
     comment: capacity:24 usage:25 overflow:1
     bbox = (7.4100, 7.9800) - (7.9800, 8.5500)

With 15% of the tracks kept back in place of the platform's 25%
(fastroute.tcl, before global routing) the route ended with no overflow
(32.5% of the tracks used, M2 47.2%). grt_repair.tcl's own summaries:

.. code-block:: text

   grt: before repair, slow setup -23.5 ps, hold 10.8 ps; fast setup 196.8 ps, hold -8.9 ps; 1 slew misses
   grt: hold round 1, worst hold slack 19.6 to 19.6 ps
   grt: after timing repair, slow setup -81.2 ps, hold 22.4 ps; fast setup 180.6 ps, hold 12.8 ps; 1 slew misses

The last line is read on the incremental route of the repaired nets. The
stage report, which routes the database again at the platform's 25%,
overflowed and read -578.2 ps on a row bus bit into u_bank0 behind a
1,208 ps slew (a detour); the same report with 15% (run by hand on the
stage's database, both corners) read:

.. code-block:: text

   summary slow: setup 16.2 ps, tns 0.0 ps, hold 6.8 ps, hold tns 0.0 ps
   summary fast: setup 220.1 ps, tns 0.0 ps, hold -10.2 ps, hold tns -43.9 ps
   top core_clk flops 11910, arrival min 624.8 mean 704.2 max 770.0 ps (slow)
   top core_clk flops 11910, arrival min 415.8 mean 467.3 max 505.1 ps (fast)

flow/scripts/top_stage_report.tcl still routes at 25%; it is a placement
stage input, and was left unchanged so that the routed stages were not
started again. Detailed routing was started on this database at 10
threads, with the repair inside its session.

The in-session repair on the top, attempt 3m. Attempt 3m's detailed route
(RTL before 638b733, the global route of section 11) ran beside 3n at 10
threads, later at the lowest priority, as a trial of drt_repair.tcl on the
top. Its first route ended with no marker after iteration 7 (29,444, 6,722,
6,295, 564, 123, 4, 4, 0). The repair read the extraction as sign-off does
and acted:

.. code-block:: text

   drt repair: before, slow setup -15.8 ps, hold 22.8 ps; fast setup 222.3 ps, hold -5.6 ps; 8 slew misses
   [INFO RSZ-0038] Inserted 16 buffers in 14 nets.
   [INFO RSZ-0051] Resized 21 instances: 21 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 39 hold buffers.
   drt repair: 55 new cells, 68752 cells locked

The second detailed route started from the routed wires with 3,385
markers after its first pass. The trial then ended: the kernel's memory
limit stopped that process (28.8 GB at its peak, with 3n's route beside
it; its memory priority had been set so that it, not 3n, would go first).
It showed that the repair runs on the top, within minutes, and that its
second route starts far below the first's 29,444 markers; the setup it
reached was not read.
