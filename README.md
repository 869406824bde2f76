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

![Top level at GDS](runs/top3x_final.png)

**The design is not signed off.** fingerprint_bank and verify_store give
SIGNOFF PASS (runs bank7 and store11 with their release runs, and bank8 and
store12, the same layouts built again from the committed flow on a new
machine with the same figures). The top level on the RTL of f07e59d was laid
out as attempt 3x (hold repair margin 10 ps): 3,709 hold cells after the
tree where 3w had 11,664, and both detailed routes of its route stage ended
with no marker. Sign-off's timing of it met setup and hold in both modes at
every corner (setup +14.3 ps at the slow corner, hold +2.1 ps at the fast
one), with slew, clocks and IR passing. Its whole sign-off run failed the
routing check (24,178 minimum-area and 8,652 corner-spacing violations)
because the route stage extracted the layout after its last detailed route,
which drops the router's patches before the database is written, and LVS
found 13 wires of the database missing from the GDS. The route stage now
ends without that extraction (ea83d5b) and was started again; it had not
finished when this was written (runs/top_layout3.rst, section 16). The
picture is attempt 3x's final layout.

## Targets and measured results

Each figure names the run that gave it and the commit it ran on. Sign-off
runs are named by their output folder (build/signoff_runs/NAME or
build/signoff/LEVEL); the run records are in `runs/`, the table of runs in
`runs/runs.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Top level, whole sign-off run | SIGNOFF PASS | attempt 3x: stopped in its DRC check after routing (24,178 minimum-area and 8,652 corner-spacing violations, patches dropped by the route stage's last extraction) and LVS (13 wires missing from the GDS) had failed; 20 checks passed, among them clocks, IR, power, gatesim, equiv, crossings | build/signoff/distinct_filter, 972ebd5 flow |
| fingerprint_bank, whole and release sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (--record) and 28 (--release); setup +0.3 ps, hold +6.1 ps, IR 0.504%; rebuilt: the same figures | bank7, bank_release, 638b733; bank8, aa8d0bc |
| verify_store, whole and release sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks (--record) and 28 (--release); setup +25.0 ps, hold +5.5 ps, IR 0.611%; rebuilt: the same figures | store11, store_release, ff6bfb7; store12, f085958 |
| Top setup at the slow corner, 938 ps | >= 0 | sign-off on 3x: +14.3 ps functional, +72.0 ps shift (flat: +6.2 ps) | 3x sign-off run, 972ebd5 flow |
| Top hold at the fast corner | >= 0 | sign-off on 3x: +2.1 ps (both modes); flat timing: -0.7 ps on the verify response bus into u_bank1 | 3x sign-off run; `make check-flat-timing` |
| Top placed timing | WNS >= -47 ps (5%) | +26.8 ps after the tree (3x) | 3x, c0478a0 |
| Global route overflow | 0 | 0 (3x, 15% of the tracks kept back, 29.67% used); detailed route 0 markers | 3x, c0478a0 |
| Slew | <= 0.32 ns | partitions met; top: met at every corner and mode (sign-off on 3x) | bank7, store11, 3x sign-off run |
| Outline | <= 70,808.4 um2 | 376.32 x 188.16 um = 70,808.4 um2 | floorplan, 3n |
| Cells (synthesized) | top 41,000 planned; bank 20,000; store 18,000 | top 40,989, bank 25,618, store 6,891 (specification, section 1) | 638b733, bank6, store10 |
| Sustained rows per cycle, 1,024 random keys | >= 3.0 at depths 8 to 24 | 3.280 at depths 8 and 24 (8 is the chosen depth) | `make sustained`, c70366c |
| Verify round trip | <= 8 cycles | 5 cycles at each of u_bank0 to u_bank3 | `make round-trip`, b16b13b |
| Bench | every run passes | 16 of 16 sign-off bench items on the RTL of f07e59d (top3x_function, and the 3x sign-off run); 12 of 12 `make bench` runs with the queue overflow assertions armed; the sign-off bench of bank8 passed on the RTL of 6ac888a | top3x_function, c0478a0; bank8 |
| Coverage, lines / branches | >= 90% | 100% / 100% (top); store 100% / 94.1% with its own bench | top3x_function, store11 |
| Mutants (all / control) | >= 85% / 70% | top 93.3% / 100%; bank 93.3% / 95%; store 93.3% / 100% | top3x_function, bank7, store11 |
| IR drop summed over the levels | <= 3% | top3l with bank6 and store10: 2.410% and 2.518%; 3x's own level: VDD 13.4 mV, VSS 11.0 mV (sign-off ir passed), sum not run | `make check-ir` after top3l; 3x sign-off run |
| Flat timing across the levels | >= 0, buses within the bus plan | 3x: func setup +6.2 ps, hold -0.7 ps (verify response bus into u_bank1); shift passes; every other bus within the plan | `make check-flat-timing` on 3x |
| Clock arrival across each bus | <= 30 ps | 3x: 13 offsets over at the slow corner, 10 at the fast (the store's registers 50 to 99 ps before the banks' on the verify buses) | `make check-clock-levels` on 3x |
| Scan shift | every chain flushed | 56 chains, 40,876 scan flops flushed (top3l with the partitions) | `make check-scan` after top3l |
| SLVT share | <= 32% | 0% (LVT only) | `make check-slvt`, 3x |
| M7 kept for the ring bus | one third | 1,984 of 5,880 tracks (33.74%) | `make check-m7`, 3x |
| Partition start utilization | 54% / 52% | 53.1% / 53.1% | `make check-floorplan` |
| REPLAY_DEPTH | 8 to 24, nearest 20,000 cells a bank | 8 | runs/first_synthesis.rst |
| Landing checks | pass | `.ci/run` passed from clean clones of c0478a0 (about 20 minutes) and of 00742d7 (about 26 minutes, beside a detailed route), NUM_CORES=3, each with an empty HOME | `.ci/run`, 00742d7 |

## What is closed and what is open

Closed: the specification, interface, design reviews (three, the last an
independent review of the verify request budget split) and bus plan
(`doc/`); the RTL at REPLAY_DEPTH 8, changed after freeze (638b733) for three
sign-off misses of top3l and the AHB reset case; the bench with queue
overflow assertions, coverage and mutants at every level; both partitions
signed off, release runs included; the hand-off machinery (`make handoff`)
and `make signoff`, which runs the project's own scripts after the sign-off
runs; the sustained figure and the verify round trip.

Open, each with its figure in `signoff/pending` and its record in `runs/`:

- The top level is not signed off. Attempt 3x routed with no marker and met
  setup, hold and slew in sign-off's timing, but its database lost the
  router's patches to the route stage's last extraction, so the routing
  check failed; the corrected route stage (ea83d5b) had not finished when
  this was written, and the finish stage, the whole sign-off run and the IR
  sum have not been run on it. LVS found 13 wires of 3x's database missing
  from its GDS, not yet read. runs/top_layout3.rst, section 16.
- Clock arrival across the levels: the verify store's registers arrive 50 to
  99 ps before the banks' on 3x (limit 30 ps). The tree stage aims each
  partition feed with terms from earlier flat timing that were not measured
  again on the current views.
- Flat timing: hold -0.7 ps at the fast corner on the verify response bus
  into u_bank1 (3x).
- The top's clock tree arrives at a mean of about 580 ps at the slow corner
  (3x): the tree builder balances the free registers against the 80 clock
  gates' trees with delay buffers. A trunk on the upper layers was not tried.
- CI checks pin sides on the placed bank only; the top's pin sides
  (pins_control, pins_scan) are checked by `make check-floorplan` on a placed
  top (passes on 3x), which CI does not build.
- The queue overflow assertions are bound from the bench and armed in
  `make bench` and the bench scripts; sign-off's own bench runs cannot carry
  them, since its design check rejects a bind.
- The partitions' ECO scripts (flow/lib/eco.tcl) still read the constraints
  before the parasitics; changing them would rebuild the signed-off
  partitions.
- verify_store mutants 1 and 15 (a register file's write clock inverted)
  survive: no legal stimulus reaches them (runs/partition_signoff.rst 2.10).
- `make signoff` has not been run end to end from a clean checkout with an
  empty build folder, so no release 1.0 is named.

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
| `make bank-route`, `make verify-finish`, `make bank-views` | routing, GDS and timing views of a partition |
| `make top-grt`, `make top-route`, `make top-eco` | the top level through global routing, detailed routing (with its repair) and its ECO stage |
| `make top-finish` | the top level to GDS on the partitions' views |
| `make signoff` | every level to GDS, a whole sign-off run of each with `--record`, then the project's own scripts |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, bus plan) into build/handoff |
| `make checks` | the project's own target checks |
| `make bus-layers` | the routing layers of every inter-partition bus |
| `make bench`, `make round-trip sustained xcheck model-check` | the bench and the project's own bench scripts |
| `make model` | the Murphi models |
| `signoff run signoff/LEVEL.toml` | sign-off of one level |

Build output goes to `build/`, which may be a link to a cache folder.
