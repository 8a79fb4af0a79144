# Hedgehog-PMH

Hedgehog-PMH is the page-walk and TLB-prefetch unit of an x86 server core. It takes L2-TLB misses, walks four-level
page tables through the core's cache with eight walkers (each doing the locked accessed and dirty update), holds
stores that wait on a dirty update in an in-order replay queue, keeps a page-directory cache, and prefetches
translations into a 256-entry prefetch buffer: the free neighbour entries of each walk's leaf line, chosen by a
free-distance table and a sampling table as in "Pushing the envelope on free TLB prefetching", section I-A2, and the
walks of a PC-indexed stride prefetcher. It is implemented flat in ASAP7 with nine SRAM macros, in two speed grades from one routed database: 900 MHz, the
DDR5-7200 controller clock, and 1.0 GHz, the DDR5-8000 one.

![placement of the final database of run r31](runs/final.png)

Release 1.3 adds the 1.0 GHz grade as a drop-in for release 1.2, with the same function, outline, pins, macros and
power grid, and changes the stride table's reset and the APB crossing's reset handling (534e502) and makes the walker
arbiters rotate, with each rotation mask behind its own clock gate (042dd3e and 4513263). Run r31
(runs/release-r31.rst) builds it from an empty folder at 7f9b2e2, whose clock tree takes 12 sinks to a branch buffer
above the gates so that fewer buffers run in idle, and whose ECO stage swaps the flavour of five clock cells so that
the port registers, the clock insertion and the register skew meet their bounds. Both `signoff/pmh.toml` (900 MHz,
the specification's limits) and `signoff/pmh_1ghz.toml` (1.0 GHz) give **SIGNOFF PASS**, and every own check of the
final database passes. The tree stage's port figure (69.1 ps against 45 ps) stays missed, on the tree that the ECO
stage then corrects, and stands in signoff/pending. The table gives run r31's figures, signed off with `--record` at 7f9b2e2 and with `--release` at 5408638.

| target | bound | run r31, 900 MHz | run r31, 1.0 GHz | state |
|---|---|---|---|---|
| main clock, setup at SS, 5% OCV, 30 ps | 1.111 ns / 1.000 ns, slack >= 0 | +76.4 ps | +9.7 ps | met |
| hold, 8 ps uncertainty, every mode and corner | slack >= 0 | +0.5 ps at FF, +7.8 ps at SS | the same | met |
| port budgets, modes, exceptions | as the limits of each grade | sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3 | the same | met |
| port-register skew, sign-off | 5% of the period, 55.6 / 50.0 ps | 49.9 ps at SS, 35.2 ps at FF, none of 1,226 over | the same | met |
| port-register skew at the tree stage | 45 ps | 69.1 ps, flow/cts.tcl | | missed, pending |
| clock-pin slew | 60 ps at TT | 53.4 ps | 53.4 ps | met |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | electrical 25 of 25 | 25 of 25 | met |
| lookup throughput | <= 1.0 cycle a lookup over >= 200 PB hits | 224 lookups in 224 cycles | the same | met |
| PB-hit latency | <= 4 cycles | 4 | 4 | met |
| fill wait under steady misses, cache or fill port throttled | every fill within 1,000 cycles | 255 and 393 cycles at most (bench `backpressure`) | | met |
| standard cells | about 50,000 (ceiling 100,000) | 48,763 (WALKERS = 8), scripts/check_cells.tcl | | met |
| die area, outline, pins, macros, grid | release 1.2's, <= 22,700 um2 | 22,605 um2 (164.484 x 137.430 um), floorplan check 10 of 10, pins equal flow/pins.csv | | met |
| starting utilization, aspect | 54%, about 1.2:1 | 54.47%, 1.200 at the core held at release 1.2's size | | met |
| SLVT share | <= 32% of cells | 2.8% (1,381 cells) | | met |
| flops behind clock gates | >= 92% | 98.4% | | met |
| signal routing | M1 to M7 | routing 6 of 6, no router violation | | met |
| static IR drop, sign-off | <= 2.4% at walk-storm power | 0.50% (*estimate*) | 0.50% (*estimate*) | met |
| static IR drop at 1.25 times walk-storm, macros at 4 mW, bump sources | <= 3% per rail | VDD 1.16%, VSS 1.38% (*estimate*) | VDD 1.16%, VSS 1.38% (*estimate*) | met |
| idle power | <= 14.5% at 900 MHz, <= 15% | 13.26%, scripts/power.py (*estimate*) | 13.25% (*estimate*) | met |
| partial-load power | <= 40% of walk-storm | 35.17% (*estimate*) | 34.54% (*estimate*) | met |
| standard-cell leakage, walk-storm, TT | <= 97 uW | 40.5 uW (*estimate*) | 40.5 uW (*estimate*) | met |
| DRC, LVS, GDS | no error beyond a stock block's | DRC and LVS pass | the same | met |
| testbench, gate-level, equivalence | every run passes | bench 16 of 16, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 | the same | met |
| memory BIST on the final netlist, a fail bit for each macro | every macro tested, a fault in any one found and named | `mbist` on the synthesized and final netlists, a stuck-at-0 and a stuck-at-1 in each macro setting exactly its bit, resets alone during and after a run | the same | met |
| clock-domain crossings | every crossing listed | crossings 15 of 15 | 15 of 15 | met |
| planted faults | the bench fails on each | 2 of 2 | 2 of 2 | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.75% and 99.25%; 27 of 30 and 18 of 20 (runs/release-r31.rst) | 99.75% and 99.25%; 27 of 30 and 17 of 20 | met |
| scan chains | 16, shift through every chain | scripts/scan_shift.py passes on the final netlist | | met |
| control outputs after reset | never unknown | scripts/reset_xcheck.py passes on RTL and final netlist | | met |
| walk-storm clock power, sign-off | <= 1.207 mW at 900 MHz | 1.153 mW | 1.271 mW (no bound) | met |
| greatest `clk` insertion at SS, register skew | <= 380 ps, <= 150 ps | 376.7 ps, 138.2 ps, scripts/clock_tree.tcl | the same tree | met |
| release 1.2: walk-storm clock-tree power | <= 1.350 mW at 900 MHz | 1.290 mW (*estimate*) | 1.417 mW (no bound) | met |
| release 1.2: idle clock-tree power | <= 0.424 mW at 900 MHz | 0.417 mW (*estimate*) | 0.463 mW (no bound) | met |

Sign-off counts each macro at its Liberty power plus the specification's 4 mW, and scripts/ir.py counts each at 4 mW
when enabled and 0.3 mW when not. The SRAM views are the kit's typical-only fake memories, so every power, IR and
macro timing figure is an estimate. The project's power and IR scripts run every workload at its grade's period. The
integration notes give both grades' port budgets, the power of all three workloads at both grades, the IR map at
1.0 GHz, the clock tree and its latency, and the timing model against flat timing. At 1.0 GHz placement met setup
without any RTL change and global route needed a second setup repair on its rerouted nets (runs/trials-1ghz.rst).
The timing of release 1.2's database at 1.0 GHz, before any work, is in runs/measure-1ghz.rst. The integration notes give run r31's
clock-tree, scan, power, IR and timing-model figures.

## Releases

| release | function | commit | rebuilt by | signed off |
|---|---|---|---|---|
| 1.0 | the block, ID 0x504D4801, one BIST result for the nine macros | 83cdde5 (flow inputs of 790abb3) | `make signoff` at 83cdde5 | run r17 |
| 1.1 | release 1.0 with a fail bit for each macro in BIST_STATUS, ID 0x504D4802, and the `bist_mode` synchronizer without reset (review finding R27) | 88de56a (built at 996b515) | `make signoff` at 88de56a, which at that commit also builds the ECO | run r21 |
| 1.2 | release 1.1's function with a new clock tree, balanced by tap point | 27f2f89 (records on the main line) | `make signoff` at 27f2f89 | run r25, SIGNOFF PASS, also under `--release`, and every own check |
| 1.3 | release 1.2's function, outline and pins, implemented at 1.0 GHz, with the stride table's reset, the APB crossing's reset handling and the walker arbiters changed (534e502, 042dd3e, 4513263) | 7f9b2e2 (run r31) | `make signoff` at 7f9b2e2 | run r31, SIGNOFF PASS at both grades, also under `--release`, and every own check of the final database; the tree stage's port figure stays pending |

Release 1.1 was made as a functional ECO on the routed database of release 1.0 (runs/eco-r19.rst and
runs/eco-r21.rst). Release 1.2 folds release 1.1's RTL and testbench into rtl/ and tb/, and the lock now holds those
files. At 88de56a every stage and every sign-off check but the lock passes (run r22, a clean rebuild whose final database
equals r21's), and the lock fails because it holds release 1.2's RTL and testbench, so release 1.1's sign-off rests on run r21. Release
1.0's rests on run r17 in the same way. Its lock check at 83cdde5 fails too, since the lock holds later RTL,
testbench and limits, and run r21 rebuilt release 1.0 with every stage and sign-off figure equal to r17's. A clean
`make signoff` at ten threads took 2 h 44 min for release 1.0 and 1 h 48 min for release 1.2 on a 15-core machine;
release 1.3's stages took about 2 h 15 min at ten threads (the tree stage at four) in run r31, beside another
build of the block, and its two sign-off runs, run side by side, 37 min.

The RTL was frozen at commit 867e8e3. Every later change names its reason in its commit, and the specification lists
them. Known limitations: the timing models' clock-to-output arcs are pessimistic at 5 fF (below), the mutant
survivors stay listed with their reasoning (runs/mutants.rst), run r31's being 2, 17, 25, 99 and 101, and 100 where its equivalence proof does not finish, and in release 1.1 the clock driver upsized at
global route comes after the last hold repair (runs/route-r16.rst); from release 1.2 the hold repair follows it
(review finding R29). In release 1.3 the ECO stage's trial rule keeps a clock-cell swap that puts another endpoint
under zero hold as long as the worst hold and the hold total do not get worse (runs/release-r28.rst); runs r28 to r31
ended with no endpoint under zero. The ECO stage's clock swaps judge port skew at SS only. Sign-off reads run r31's
port registers 49.9 ps from the mean at SS, 0.07 ps inside its 50.0 ps at 1.0 GHz, and 35.2 ps at FF
(runs/release-r31.rst). Run r31's worst hold is +0.5 ps at FF.

## What was not checked

- Antennas: the kit's technology LEF has no antenna rules, so sign-off's antenna check has nothing to judge, and the
  flow neither checks antenna ratios nor inserts diodes.
- The SRAM macros have no layout in the kit, so DRC and LVS stop at their outlines and pins. Their views are
  typical-only, so every macro timing, power and IR figure is an estimate.
- The kit has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts no device. Its
  DRC deck runs on a sample of the die's windows.
- The timing models carry neither OCV nor clock uncertainty. At the constraints' 5 fF their clock-to-output arcs are
  9.7 to 15.2 ps slower than flat timing (run r31), while every setup arc equals it, and their clock latency leaves out the
  board driver. The integration notes give both comparisons.
- No ATPG pattern set has been generated and no fault coverage computed.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command, which CI runs: lock, design, bench, mutants and coverage of signoff/pmh.toml (`signoff run signoff/pmh.toml --only lock,design,bench,mutants,coverage`) |
| `make model` | the Murphi models of the locked update and of the lookup pipeline (rumur) |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` | the flow through placement, a database per stage under build/pmh/ |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | scan chains, clock tree, global and detailed routing, threshold swaps for setup and hold and for the clock tree's balance, fill and GDS |
| `make views` | the hand-off views: LEF, netlist, Liberty and SPEF for each corner, SDC for each mode of each grade, GDS |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run` on both grades and the project's own checks at both |
| `make own-checks` | floorplan, pin, cell, scan-shift, reset, power, IR and clock-tree checks of the project's own |
| `make model-arcs`, `make pictures` | the timing model against flat timing; the layout and clock-tree pictures of runs/ |
| `make tree-trial` | the clock-tree and power figures of the tree stage's database, in one line (runs/tree-trials.rst) |
| `make ci-flow` | the flow through placement with the floorplan check and `signoff run --early` on both grades |

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator 5,
Icarus Verilog, KLayout, rumur, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`.ci/run` is what CI runs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `pmh_top` is the top |
| tb/ | the self-checking testbench `pmh_tb`, its agents and the macro simulation models |
| model/ | the reference model used by the bench, and the Murphi models |
| constraints/ | the SDC for the four modes and the two speed grades (`GRADE`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | the project's own checks |
| tests/ | testbenches, models and bad inputs of the project's own checks, and the faults that sign-off plants |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review, integration notes, models |
| runs/ | the run table and a record of each run that decided something |
