# Feshie-DDF distinct filter

The distinct filter is the streaming SELECT DISTINCT stage of a database scan
accelerator. It takes four 64-bit keys a cycle on a 256-bit AXI4-Stream input,
hashes each key to one of four fingerprint banks, a set and a 14-bit
fingerprint, confirms fingerprint hits against the full keys held in a verify
store, and sends each row out once: distinct rows on a 256-bit AXI4-Stream
output, uncertain rows and evicted keys on a 128-bit spill stream. It is
implemented in ASAP7 at 1.067 GHz (938 ps) as a top level with four placed
copies of the fingerprint bank partition and one verify store partition,
and AHB-Lite registers on a 500 MHz fabric clock.

![Top level at GDS](runs/top3_final.png)

The picture shows the top level's third layout at GDS (attempt 3i,
sign-off run top3i): the west block (input, hash, crossbar, skid queues,
registers), the four banks and the verify store in the middle, and the east
block (receive FIFOs, merge and spill output).

**The design is not signed off.** fingerprint_bank signs off (run bank6,
SIGNOFF PASS, on the layout that the top uses). verify_store is open only
on the items listed in `signoff/pending` (store7). The top level's third layout, from the current
RTL and bank5's views, went to GDS as detailed routing left it (its ECO
stage crashed and is off) and through a whole `signoff run` (top3i): 22
checks pass, among them IR, port skew and record; it fails setup by
377.5 ps on the register block's counters, hold by 20.8 ps, slew, clock
slew at 13 pins, and routing, DRC and LVS in the register block's corner,
and levels (the store's own run judged an earlier GDS of it)
(runs/top_layout3.rst, runs/top3i_excerpt.txt). The second layout's run
(top2) is in runs/top_closure.rst. RTL freeze is not declared.

## Targets and measured results

Figures name the run that gave them. Sign-off runs are named by their output
folder (build/signoff_runs/NAME); the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, top's own paths, slow corner | WNS >= -47 ps (5%) | third layout: -266.4 ps at placement (unsized counter carry chain), +27.9 ps after the clock tree with hold +23.3 ps slow and +12.1 ps fast (attempt 3i, hold repair called again); +29.4 ps with hold -39.4 ps slow and -50.3 ps fast (attempt 3h; -105.9 / -91.2 ps on the input registers before their hold delay was built, 3e); second layout: -158.4 ps, then -6.5 ps after the clock tree | top place, cts (flow reports, runs/top_layout3.rst, runs/top_closure.rst) |
| Placed timing, fingerprint_bank | WNS >= -47 ps | -17.4 ps at placement, -2.5 ps after the clock tree | bank place, cts |
| Placed timing, verify_store | WNS >= -47 ps | -7.2 ps after the clock tree | store cts |
| fingerprint_bank sign-off, setup / hold | >= 0 | +0.3 ps / +6.1 ps after the ECO with slew repair and a 10 ps setup target (bank3 before: -1.1 ps / +2.5 ps) | bank5 (commit 1e3b30f flow) |
| fingerprint_bank whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; record written (bank5 the same on the same layout, 26) | bank6 |
| verify_store sign-off, setup / hold | >= 0 | -12.8 ps (2 endpoints) / +12.2 ps | store4, store5, store7 |
| verify_store IR drop | <= 0.75% | 0.863% (SRAMs at Liberty power plus 1.5 mW) | store5, store7 |
| verify_store slew | <= 0.32 ns | 0.3349 ns on 19 scan-enable pins (store5, store7); met in store6, whose ECO then missed setup by 43.2 ps, so store5's layout stands | store5, store6, store7 |
| Top level, global route | 0 overflow | third layout: attempt 3i 0 overflow, 36.3% used, without repair (its repair's incremental route had stopped on GRT-0232, 1,250 tracks over in the register block's corner); attempt 3d 0 overflow, 33.9% of the routing resources used (second layout 38.9%), setup -359.5 ps on bank 1's static scan outputs, whose ports then moved; attempt 3e stopped in its hold repair; second layout: 0 overflow in 187 s, setup -62.2 ps, hold -4.2 ps fast | top grt (flow report, runs/top_layout3.rst) |
| Top level, detailed route | 0 markers | third layout (3i, iterations 0 to 5, 4,899 s with reports at 12 threads): 119 markers, all in the register block's corner; first layout: 0 markers after 8,723 s; second layout, route C (stopped after iteration 5, as the flow now does): 267 markers, all in x 360 to 370, y 150 to 170 um (bank 1's receive FIFO), 6,559 s at 12 threads; routes A and B in runs/top_closure.rst | top route C (flow) |
| Top level, final layout, slow setup / fast hold | >= 0 | third layout: -377.5 ps (59 endpoints, the counters' increments) / -20.8 ps (49 endpoints, scan links into the receive FIFOs); shift-mode setup -37.4 ps, hold -20.8 ps; no ECO (top3i); second layout: -63.0 ps (906 endpoints, crossbar queue reads) / -7.1 ps (7 endpoints); shift-mode hold -56.8 ps from scan_in[46]; no ECO | top2 |
| Top level, whole sign-off run | pass | third layout: 22 checks pass (IR VDD 1.137% / VSS 1.010%, read with the store at its Liberty power only; port skew; record written); fails routing (118), DRC (11 markers), LVS (16 shorts), slack, clocks (clock slew 108.6 ps at 13 pins), electrical (288 slew pins), levels (top3i, runs/top3i_excerpt.txt); second layout: 21 checks pass (structure, crossings, macros, equivalence, bench, coverage, mutants, gatesim, power and others); fails routing, DRC and LVS (267 markers, 28 shorts, one spot), IR (VDD 2.67%, VSS 3.27% against 2.25), slack, clocks (port skew 57.8 ps against 46.9; clock slew 68.2 ps at one pin), electrical (74 slew pins, worst 0.476 ns), record; levels open. First layout: runs/top_signoff.rst | top3i (build/signoff/distinct_filter); top2 (log build/signoff_runs/top2.log) |
| Sustained rows per cycle, 1,024 random keys | >= 3.0 | 3.28 at depth 8, 3.280 at depth 24 | bench4; `make sustained` |
| Verify round trip | <= 8 cycles | 5 cycles at each of u_bank0..u_bank3 | `make round-trip` |
| Bench runs | 12 of 12 | 12 of 12 pass | bench4 |
| Coverage, lines / branches | >= 90% | 100% / 100% | tb_top_bytes |
| Mutants, top level (all / control) | 85% / 70% | 93.3% / 100% | tb_top_bytes |
| Mutants, verify_store level | 85% | 93.3% / 100% control with the store-level bench (extra bench, which does not count at a release) | store_tb_mut, store5 |
| Scan shift, every level | every chain flushed | 10 chains (bank), 3 chains (store), and the top's 56 chains on the third layout's final netlist with the partitions': 40,876 of 40,876 scan flops flushed, longest chain 990 flops (top2: 40,875 of 40,875) | `make check-scan` after top3i |
| IR drop summed over the levels | <= 3% | top2: top 3.271% + bank 0.503% = 3.774%; + store 0.863% = 4.134%; not run on top3i, whose top figure leaves out the store's power | `make check-ir` after top2 |
| Flat timing and clock arrival across the levels | >= 0; buses within the plan; 30 ps across each bus | third layout (top3i, bank5, and the store netlist of its own run of 2026-12-24): func setup -377.5 ps, hold -24.7 ps fast; shift setup -37.4 ps, hold -6.6 ps; 4 bus misses (row at u_bank1 -104.3 ps and u_bank3 -82.6, reset at u_bank1 -65.5, result hold at u_bank1 -6.4); 2 bus clock offsets over 30 ps at the slow corner (reset -46.7 ps and control -31.8 ps at u_bank0), none fast (logs build/checks/top3i); top2 with the bank3 and store5 layouts: func setup -113.2 ps (into u_bank3's row FIFO push), hold -5.7 ps fast; shift hold -5.4 ps; 7 bus misses; 17 (slow) and 14 (fast) bus clock offsets over 30 ps, worst -176.1 ps on bank 1's row bus | `make check-flat-timing`, `make check-clock-levels` (logs build/checks/top2_flat) |
| SLVT share | <= 32% | 0% (LVT only) | `make check-slvt` |
| M7 reservation | one third free | 2,054 of 6,150 tracks (33.4%) | `make check-m7` |
| Partition start utilization | 54% / 52% | 53.1% / 53.1% at placement | `make check-floorplan` |
| Landing checks | pass | `.ci/run` passed from a clean clone of commit 44c5052 in about 18 minutes at NUM_CORES=4, with an empty HOME (function checks, coverage and mutants, bank placement, early runs, floorplan check) | `.ci/run` |
| REPLAY_DEPTH | 8 to 24, nearest 20,000 cells a bank | 8 | runs/first_synthesis.rst |

![fingerprint_bank at GDS](runs/bank_final.png)

## What is closed and what is open

Closed: the specification, interface, review table and bus plan (`doc/`);
Murphi models of the bank protocol and pipeline (`make model`); the full RTL
at REPLAY_DEPTH 8, with the top's placed timing inside 5% of the period; the
testbench (12 of 12 runs), reference model, coverage and top-level mutants,
now in CI; both partitions through detailed routing, ECO, GDS and views, with
whole sign-off runs, the bank signed off (bank5); the top's second layout
through GDS and a whole sign-off run (top2); the project's own target checks.

Open, each with its figure in `signoff/pending`:

- Top level, third layout (attempt 3i, run top3i), at GDS as detailed
  routing left it: setup -377.5 ps on the register block's counters, whose
  routed clock leaves spread by over 100 ps in a crowded corner (x 0-52,
  y 160-190 um) where all its 118 routing violations, 11 DRC markers and
  16 shorts also lie; hold -20.8 ps on scan links into the receive FIFOs;
  288 slew pins; clock slew at 13 pins. Global routing no longer repairs,
  since its repair overflowed that corner; the ECO stage repaired setup to
  -25.6 ps and hold to its margin but crashed in its reroute (2.85 million
  markers after one pass) and is off. The IR check passes, but read the
  store at its Liberty power only, since the store's own run judged an
  earlier GDS of it; the grid over the store read 1.92% / 1.57% in a
  floorplan estimate with top2's power (runs/top_layout3.rst, sections
  6 to 8).
- Top level, second layout (run top2): routing, DRC and LVS fail in one
  spot of the east block beside bank 1's receive FIFO (267 markers, 28
  shorts); IR drop 2.67% / 3.27% at the verify store against 2.25%; setup
  -63.0 ps, hold -7.1 ps fast and -56.8 ps in shift mode; port skew 57.8 ps
  against 46.9; 74 slew pins; flat timing -113.2 ps on bank 3's row bus and
  bank clock offsets up to 176 ps across the buses. The ECO stage has not
  completed on it. The
  likely fixes for the next layout are in runs/top_closure.rst (room or
  shorter scan links in the east block, top straps over the store, port
  register leaves in the tree). RTL freeze is not declared.
- verify_store setup -12.8 ps at the slow corner, slew on 19 scan-enable
  pins, and IR drop 0.863% (store5).
- verify_store-level mutants pass only with the store-level extra bench,
  which the sign-off command does not count at a release; mutants 1 and 15
  survive it.
- A transfer driven while hresetn is low (outside AHB-Lite) is held and
  completed after the reset; `make ahb-in-reset` shows it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level is signed off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), the ASAP7 kit,
Verilator, Icarus Verilog, KLayout, and rumur for the Murphi models
(`make model`, outside CI).

## Use

| Command | Does |
|---|---|
| `.ci/run` | the landing checks (`make ci`) |
| `make bank-place`, `make verify-place`, `make top-place` | a level through placement |
| `make bank-route`, `make verify-finish`, `make bank-views` | routing, GDS and hand-off views of a partition |
| `make top-grt`, `make top-route`, `make top-eco` | the top level through global routing, detailed routing and its ECO stage |
| `make top-finish` | the top level to GDS on the partitions' views |
| `make signoff` | every level to GDS, a whole sign-off run of each, then `make checks` |
| `make ahb-in-reset` | the listed AHB-in-reset miss |
| `make round-trip sustained xcheck model-check` | the project's own bench scripts |
| `make checks` | the project's own target checks |
| `make model` | the Murphi models |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

Build output goes to `build/`, which may be a link to a cache folder.
