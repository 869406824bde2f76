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

![Top level at GDS](runs/top_final.png)

The picture shows the top level at GDS: the west block (input, hash,
crossbar, skid queues, registers), the four banks and the verify store in the
middle, and the east block (merge and spill output).

**The design is not signed off.** Both partitions have been taken to GDS
and through whole `signoff run`s (bank3, store5), which are open only on the
items listed in `signoff/pending`. The top level was taken to GDS once
(runs/top_signoff.rst) and is now being laid out a second time with the
fixes that its first sign-off run called for (runs/top_closure.rst): the
picture above is still the first layout. The open items are listed in
`signoff/pending` and below.

## Targets and measured results

Figures name the run that gave them. Sign-off runs are named by their output
folder (build/signoff_runs/NAME); the run records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, top's own paths, slow corner | WNS >= -47 ps (5%) | second layout: -158.4 ps at placement (unsized counter carry chain), -6.5 ps after the clock tree (hold +11.4 slow, +0.9 fast) | top place, cts (flow reports, runs/top_closure.rst) |
| Placed timing, fingerprint_bank | WNS >= -47 ps | -17.4 ps at placement, -2.5 ps after the clock tree | bank place, cts |
| Placed timing, verify_store | WNS >= -47 ps | -7.2 ps after the clock tree | store cts |
| fingerprint_bank sign-off, setup / hold | >= 0 | -1.1 ps (3 port endpoints) / +2.5 ps | bank2, bank3 |
| fingerprint_bank sign-off, other checks | pass | every other check passes (IR, DRC, LVS, routing, equivalence, gatesim, crossings); record written | bank3 |
| verify_store sign-off, setup / hold | >= 0 | -12.8 ps (2 endpoints) / +12.2 ps | store4, store5 |
| verify_store IR drop | <= 0.75% | 0.863% (SRAMs at Liberty power plus 1.5 mW) | store5 |
| verify_store slew | <= 0.32 ns | 0.3349 ns on 19 scan-enable pins | store5 |
| Top level, global route | 0 overflow | second layout: 0 overflow in 187 s; setup -62.2 ps (ten endpoints), hold -4.2 ps fast | top grt (flow report, runs/top_closure.rst) |
| Top level, detailed route | 0 markers | first layout: 0 markers after 8,723 s; second layout: not ended, 26 markers from iteration 22 to 25 at 12 threads, in one spot of the east block (runs/top_closure.rst) | top route (flow) |
| Top level, final layout, slow setup / fast hold | >= 0 | -60.7 ps (skid queue writes) / -27.1 ps (east block), extracted, no ECO | top final (flow report) |
| Top level, whole sign-off run | pass | fails structure, crossings, macros, electrical, slack, ir, lvs and clocks; DRC not ended (runs/top_signoff.rst) | top1 |
| Sustained rows per cycle, 1,024 random keys | >= 3.0 | 3.28 at depth 8, 3.280 at depth 24 | bench4; `make sustained` |
| Verify round trip | <= 8 cycles | 5 cycles at each of u_bank0..u_bank3 | `make round-trip` |
| Bench runs | 12 of 12 | 12 of 12 pass | bench4 |
| Coverage, lines / branches | >= 90% | 100% / 100% | tb_top_bytes |
| Mutants, top level (all / control) | 85% / 70% | 93.3% / 100% | tb_top_bytes |
| Mutants, verify_store level | 85% | 93.3% / 100% control with the store-level bench (extra bench, which does not count at a release) | store_tb_mut, store5 |
| Scan shift, partitions | every chain flushed | 10 chains (bank), 3 chains (store), all flushed | `scripts/scan_shift.sh` |
| SLVT share | <= 32% | 0% (LVT only) | `make check-slvt` |
| M7 reservation | one third free | 2,054 of 6,150 tracks (33.4%) | `make check-m7` |
| Partition start utilization | 54% / 52% | 53.1% / 53.1% at placement | `make check-floorplan` |
| Landing checks | pass | `.ci/run` passed from a clean clone of commit 73ea7f4 in 16 minutes (function checks, coverage and mutants, bank placement, early runs, floorplan check) | `.ci/run` |
| REPLAY_DEPTH | 8 to 24, nearest 20,000 cells a bank | 8 | runs/first_synthesis.rst |

![fingerprint_bank at GDS](runs/bank_final.png)

## What is closed and what is open

Closed: the specification, interface, review table and bus plan (`doc/`);
Murphi models of the bank protocol and pipeline (`make model`); the full RTL
at REPLAY_DEPTH 8, with the top's placed timing inside 5% of the period; the
testbench (12 of 12 runs), reference model, coverage and top-level mutants,
now in CI; both partitions through detailed routing, ECO, GDS and views, with
whole sign-off runs; the top through global routing on the final views; the
project's own target checks.

Open, each with its figure in `signoff/pending`:

- Top level: the second layout (fixes in runs/top_closure.rst) did not
  finish detailed routing (26 markers left in one spot of the east block); its ECO stage (`make top-eco`), GDS and whole sign-off
  run are still to run. Until then the first layout's record stands
  (top-signoff-top1). Flat timing, the IR sum and clock arrival across the
  levels have run only on the first layout or not at all. RTL freeze is not
  declared.
- fingerprint_bank setup -1.1 ps and verify_store setup -12.8 ps at the slow
  corner; verify_store slew on scan-enable pins and IR drop 0.863%.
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
