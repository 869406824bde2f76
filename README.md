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

The picture shows the top level's third layout at GDS as detailed routing
left it (attempt 3l, sign-off run top3l): the west block (input, hash,
crossbar, skid queues, and the AHB block at its north end), the four banks
and the verify store in the middle, the east block (receive FIFOs, merge
and spill output), and the bus repeaters in the north and south channels.

**The design is not signed off.** fingerprint_bank (run bank6) and
verify_store (run store10) sign off with SIGNOFF PASS. The top level went to
GDS again on store10's views (attempt 3l, runs/top_layout3.rst, section 11):
with repeaters on every wire over 150 um, every inter-partition bus now meets
flat timing, and hold, port skew and clock slew pass in its whole sign-off
run (top3l). It misses setup by 23.6 ps on 5 endpoints (s_axis inputs into
u_input and two sums of u_hash lane 3) and slew on 2 pins. Attempt 3l also
kept 3k's floorplan, whose store abstract predates store10's, so its macros
check and LVS (one open net, to the store's moved scan_out[0]) fail. The
flow now counts the partitions' views at the floorplan and repairs setup,
hold and slew inside the detailed routing session (drt_repair.tcl); the
next attempt (3m) was started from the floorplan on that flow and reached
global routing. RTL freeze is declared at commit f94d64c.

## Targets and measured results

Figures name the run that gave them. Sign-off runs are named by their output
folder (build/signoff_runs/NAME); the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, top's own paths, slow corner | WNS >= -47 ps (5%) | third layout, attempt 3l: +23.3 ps after the clock tree with hold +24.3 ps slow and +16.9 ps fast; attempt 3k: +22.7 ps after the clock tree with hold +24.5 ps slow and +18.0 ps fast; attempt 3j: -166.7 ps at placement, +22.8 ps after the clock tree with hold +24.5 ps slow and +17.2 ps fast; attempt 3i: +27.9 ps after the tree; second layout: -6.5 ps after the tree | top place, cts (flow reports, runs/top_layout3.rst, runs/top_closure.rst) |
| Placed timing, fingerprint_bank | WNS >= -47 ps | -17.4 ps at placement, -2.5 ps after the clock tree | bank place, cts |
| Placed timing, verify_store | WNS >= -47 ps | -7.2 ps after the clock tree | store cts |
| fingerprint_bank sign-off, setup / hold | >= 0 | +0.3 ps / +6.1 ps after the ECO with slew repair and a 10 ps setup target (bank3 before: -1.1 ps / +2.5 ps) | bank5 (commit 1e3b30f flow) |
| fingerprint_bank whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; record written (bank5 the same on the same layout, 26) | bank6 |
| verify_store sign-off, setup / hold | >= 0 | +25.0 ps / +5.5 ps fast (store10, commit c316ac9); store7: -12.8 ps / +12.2 ps | store10, store7 |
| verify_store IR drop | <= 0.75% | 0.611% (SRAMs at Liberty power plus 1.5 mW; M5 straps at half pitch); store7: 0.863% | store10, store7 |
| verify_store slew | <= 0.32 ns | met (20% repair margin); store7: 0.3349 ns on 19 scan-enable pins | store10, store7 |
| verify_store whole sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed; record written | store10 |
| Top level, global route | 0 overflow | third layout, attempt 3l: 0 overflow, setup +8.1 ps, hold -5.5 ps fast (1 endpoint) after its repair (stage report); attempt 3k: 0 overflow, setup +24.0 ps, hold +6.0 ps fast after its repair (stage report, grt_repair.tcl); attempt 3j without repair: 33.2% used, setup -4.5 ps, hold -5.6 ps (3i: 36.3%, setup -322.2 ps) | top grt (flow report, runs/top_layout3.rst) |
| Top level, detailed route | 0 markers | third layout, attempt 3l: 0 markers after iteration 8 (route stage 5,420 s at 12 threads); attempt 3k: 0 markers after iteration 7 (route stage 4,578 s at 12 threads); attempt 3j: 7 markers after iteration 5 (3i: 119); first layout: 0 markers after 8,723 s | top route (flow), top3k routing check |
| Top level, final layout, slow setup / fast hold | >= 0 | third layout, attempt 3l as routed: -23.6 ps (5 endpoints) / +0.9 ps, shift mode the same (top3l); attempt 3k as routed: +10.6 ps / -6.7 ps (10 endpoints, the east block's spill, merge and receive FIFO registers), shift mode the same (top3k); attempt 3j: -4.1 / -5.1 ps (top3j); attempt 3i: -377.5 / -20.8 ps (top3i); second layout: -63.0 / -7.1 ps (top2) | top3j |
| Top level, whole sign-off run | pass | third layout, attempt 3l as routed: SIGNOFF FAIL, 25 checks pass, hold, clocks (port skew and clock slew), levels, routing (0 markers), DRC and IR (VDD 1.907%, 201.8 mW) among them; open slack (setup -23.6 ps, 5 endpoints) and electrical (2 slew pins at the slow corner, 1 typical, 1 fast); failed macros and LVS (1 open net) on the stale store abstract (runs/top3l_excerpt.txt, runs/top_layout3.rst section 11); attempt 3k: third layout, attempt 3k as routed: 23 checks pass, routing (0 markers), LVS (0 shorts), DRC, clock slew and IR among them (VDD 1.910%, VSS 1.558% at the verify store, 201.6 mW in all); fails slack (hold -6.7 ps fast), clocks (port skew 46.908 ps against 46.9 at the slow corner, 1 of 924 port registers); open electrical (44 slew pins, worst 0.409 ns), levels (the store is open); routing, LVS and the clock slew failed only on pending rows with nothing left under them, since removed; top3j: 22 pass, 7 markers, 1 short, port skew 53.7 ps, setup -4.1 ps (runs/top3k_excerpt.txt, runs/top3j_excerpt.txt) | top3l (build/signoff/distinct_filter), top3k |
| Sustained rows per cycle, 1,024 random keys | >= 3.0 | 3.28 at depth 8, 3.280 at depth 24 | bench4; `make sustained` |
| Verify round trip | <= 8 cycles | 5 cycles at each of u_bank0..u_bank3 | `make round-trip` |
| Bench runs | 12 of 12 | 12 of 12 pass | bench4 |
| Coverage, lines / branches | >= 90% | 100% / 100% | tb_top_bytes |
| Mutants, top level (all / control) | 85% / 70% | 93.3% / 100% | tb_top_bytes |
| Mutants, verify_store level | 85% | 93.3% / 100% control with the store-level bench (extra bench, which does not count at a release) | store_tb_mut, store5 |
| Scan shift, every level | every chain flushed | 10 chains (bank), 3 chains (store10), and the top's 56 chains on attempt 3l's final netlist with the partitions': 40,876 of 40,876 scan flops flushed | `make check-scan` after top3l |
| IR drop summed over the levels | <= 3% | top 1.907% + bank 0.504% = 2.410%; top 1.907% + store 0.611% = 2.518% (top3l, bank6, store10); top3k with store7: 2.413% and 2.773% | `make check-ir` after top3l |
| Flat timing and clock arrival across the levels | >= 0; buses within the plan; 30 ps across each bus | attempt 3l (top3l, bank6, store10 netlists and parasitics): every inter-partition bus within the bus plan (row bus into u_bank3 +210.2 ps, share 179.7 of 235 ps); func setup -25.2 ps on the top-internal input path into u_input.in_partial[2], hold -0.9 ps fast on a scan link between receive FIFO registers, shift the same; 8 bus clock offsets over 30 ps at the slow corner (worst -52.6 ps, row at u_bank2) and 6 at the fast (worst +55.1 ps, reset at u_bank3); top3k: -36.5 ps on the row bus into u_bank3 (share 277.1 ps), 7 and 4 offsets (logs build/checks/top3l) | `make check-flat-timing`, `make check-clock-levels` |
| SLVT share | <= 32% | 0% (LVT only), top3l | `make check-slvt` |
| M7 reservation | one third free | 1,984 of 5,880 tracks (33.74%) on attempt 3l's final layout (3k the same) | `make check-m7` |
| Partition start utilization | 54% / 52% | 53.1% / 53.1% at placement | `make check-floorplan` |
| Landing checks | pass | `.ci/run` passed from clean clones of commits f551180, c5b4bba and ae238e2 (about 16 to 17 minutes each), at NUM_CORES=3 with an empty HOME (function checks, coverage and mutants, bank placement, early runs, floorplan check); later commits change the top's clock tree script and records, which CI does not run | `.ci/run` |
| REPLAY_DEPTH | 8 to 24, nearest 20,000 cells a bank | 8 | runs/first_synthesis.rst |

![fingerprint_bank at GDS](runs/bank_final.png)

## What is closed and what is open

Closed: the specification, interface, review table and bus plan (`doc/`);
Murphi models of the bank protocol and pipeline (`make model`); the full RTL
at REPLAY_DEPTH 8, with the top's placed timing inside 5% of the period; the
testbench (12 of 12 runs), reference model, coverage and top-level mutants,
now in CI; both partitions through detailed routing, ECO, GDS and views, with
whole sign-off runs, both signed off (bank6, store10); the top's third
layout through GDS and whole sign-off runs (top3j, top3k, top3l), with every
inter-partition bus within the bus plan in flat timing; the IR sum over the
levels; the project's own target checks; RTL freeze (commit f94d64c, outline
376.32 x 188.16 um).

Open, each with its figure in `signoff/pending`:

- Top level, third layout (attempt 3l, run top3l), at GDS as detailed
  routing left it: setup -23.6 ps at the slow corner on 5 endpoints (s_axis
  inputs into u_input, whose hold delay narrows their window, and two sums
  of u_hash lane 3) and 2 slew pins; macros and LVS fail because 3l kept
  3k's floorplan with store7's abstract (fixed in the flow). The repair for
  the last misses now runs inside the detailed routing session
  (drt_repair.tcl), since an ECO in a session of its own routes every net
  again (runs/top_layout3.rst, sections 10 and 11); attempt 3m, from the
  floorplan, reached global routing (setup +16.4 ps, hold -1.5 ps fast, 0
  overflow) and has not been routed in detail.
- Flat timing (3l): the top-internal input path above (-25.2 ps), -0.9 ps of
  hold on one scan link, and 8 and 6 bus clock offsets over 30 ps, most
  between the store and the banks.
- The stage reports and the ECO session read the port constraints before
  the parasitics, which picks another reference register than sign-off
  does; the top's stage report is fixed (attempt 3m on), the partitions'
  stage reports and eco.tcl are not.
- verify_store-level mutants: 73.3% by the store's own bench alone, which
  the sign-off command counts at a release, 93.3% with the top's bench;
  mutants 1 and 15 (a register file's write clock inverted) survive.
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
