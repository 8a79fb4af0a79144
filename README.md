# Hedgehog-PMH

Hedgehog-PMH is the page-walk and TLB-prefetch unit of an x86 server core. It takes L2-TLB misses, walks four-level
page tables through the core's cache with eight walkers (each doing the locked accessed and dirty update), holds
stores that wait on a dirty update in an in-order replay queue, keeps a page-directory cache, and prefetches
translations into a 256-entry prefetch buffer: the free neighbour entries of each walk's leaf line, chosen by a
free-distance table and a sampling table as in "Pushing the envelope on free TLB prefetching", section I-A2, and the
walks of a PC-indexed stride prefetcher. It is implemented flat in ASAP7 at 900 MHz with nine SRAM macros.

![placement of the final database of run r25](runs/final.png)

Release 1.2 is signed off: run r25, one `make signoff` at ten threads from a clean checkout of commit 27f2f89
(runs/release-r25.rst), gives **SIGNOFF PASS**, also under `--release`, and every one of the project's own checks
passes, so it meets every target of the specification and every bound that the release set itself. It rebuilds the
block from synthesis with a clock tree designed for latency and power, and its function is that of release 1.1.
Against release 1.1 the greatest `clk` insertion at SS falls from 463 to 357 ps, the register skew from 277 to 133 ps,
the timing model's latency arcs from 137..413 to 212..342 ps, sign-off's walk-storm clock power from 1.420 to
1.165 mW (82.0%) and the idle clock-tree power from 0.499 to 0.421 mW (84.4%, an *estimate*), with no delay buffer
left on a port register's clock (the clock tree is drawn in runs/clock-tree.png). signoff/pending holds no row. The
table gives run r25's figures.

| target | specification | release 1.2, run r25 | state |
|---|---|---|---|
| main clock, setup at SS, 5% OCV, 30 ps | 1.111 ns, slack >= 0 | +10.8 ps | met |
| hold, 8 ps uncertainty, every mode and corner | slack >= 0 | +1.1 ps at FF, +2.5 ps at SS | met |
| port budgets, modes, exceptions | as the limits | sdc 39 of 39, constrained 33 of 33, exceptions 3 of 3, in all four modes | met |
| port register skew | 5% of the period, 55.6 ps | 45.8 ps at SS | met |
| clock-pin slew | 60 ps at TT | 53.4 ps | met |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | electrical 25 of 25 | met |
| lookup throughput | <= 1.0 cycle a lookup over >= 200 PB hits | 224 lookups in 224 cycles | met |
| PB-hit latency | <= 4 cycles | 4 | met |
| standard cells | about 50,000 (ceiling 100,000) | 46,751 (WALKERS = 8), scripts/check_cells.tcl | met |
| die area, outline frozen at RTL freeze | <= 22,700 um2 | 22,605 um2 (164.484 x 137.430 um) | met |
| starting utilization, aspect | 54%, about 1.2:1 | 54.08%, 1.200 | met |
| keep-out, pin sides, pins from the table, macro orientation, layers | as the plan | floorplan check 9 of 9, pin check of the final database | met |
| SLVT share | <= 32% of cells | 0.5% | met |
| flops behind clock gates | >= 92% | 98.4% | met |
| signal routing | M1 to M7 | routing 6 of 6, no router violation | met |
| static IR drop, sign-off | <= 2.4% at walk-storm power | 0.50% (*estimate*) | met |
| static IR drop at 1.25 times walk-storm, macros at 4 mW, bump sources | <= 3% per rail | VDD 1.15%, VSS 1.38%, scripts/ir.py (*estimate*); map in runs/ir_map.png | met |
| idle power | <= 15% of walk-storm | 13.2%, scripts/power.py (*estimate*) | met |
| partial-load power | <= 40% of walk-storm | 34.0%, scripts/power.py (*estimate*) | met |
| DRC, LVS, GDS | no error beyond a stock block's | DRC and LVS pass | met |
| testbench, gate-level, equivalence | every run passes | bench 16 of 16, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7 | met |
| memory BIST on the final netlist, a fail bit for each macro | every macro tested, a fault in any one found and named | `mbist` on the synthesized and final netlists: a clean run, a stuck-at-0 and a stuck-at-1 in each macro setting exactly its bit, `rst_n` and `presetn` alone during and after a run, `bist_mode` lowered early and just as done rises | met |
| clock-domain crossings | every crossing listed | crossings 14 of 14, the fail map's qualified crossing included | met |
| planted faults | the bench fails on each | the swapped map bits and review finding R19's patch are caught | met |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | coverage 3 of 3, mutants 2 of 2 (99.7%, 99.2%; 90%, 95%) | met |
| scan chains | 16, shift through every chain | scripts/scan_shift.py passes on the final netlist | met |
| control outputs after reset | never unknown | scripts/reset_xcheck.py passes on RTL and final netlist | met |
| release 1.2: walk-storm clock power, sign-off | <= 85% of release 1.1's, 1.207 mW | 1.165 mW | met |
| release 1.2: greatest `clk` insertion at SS, register skew | <= 380 ps, <= 150 ps | 357.3 ps, 132.8 ps, scripts/clock_tree.tcl | met |
| release 1.2: walk-storm clock-tree power | <= 85% of release 1.1's, 1.350 mW | 1.309 mW, scripts/power.py (*estimate*) | met |
| release 1.2: idle clock-tree power | <= 85% of release 1.1's, 0.424 mW | 0.421 mW, scripts/power.py (*estimate*) | met |
| release 1.2: idle ratio | <= release 1.1's 13.81% and 15% | 13.24% (*estimate*) | met |

Sign-off counts each macro at its Liberty power plus the specification's 4 mW, and scripts/ir.py counts each at 4 mW
when enabled and 0.3 mW when not. The SRAM views are the kit's typical-only fake memories, so every power, IR and
macro timing figure is an estimate. The integration notes give the power of all three workloads, the IR map, the
clock tree and its latency, the BIST and scan procedures and a comparison of the timing model with flat timing, from
run r25. The idle clock-tree bound was missed by the routed trees of runs r23 and r24 (0.441 and 0.445 mW); region
drivers of up to 16 sinks, so that six of them run in idle instead of eleven, brought it to 0.421 mW in r25
(runs/tree-trials.rst).

## Releases

| release | function | commit | rebuilt by | signed off |
|---|---|---|---|---|
| 1.0 | the block, ID 0x504D4801, one BIST result for the nine macros | 83cdde5 (flow inputs of 790abb3) | `make signoff` at 83cdde5 | run r17 |
| 1.1 | release 1.0 with a fail bit for each macro in BIST_STATUS, ID 0x504D4802, and the `bist_mode` synchronizer without reset (review finding R27) | 88de56a (built at 996b515) | `make signoff` at 88de56a, which at that commit also builds the ECO | run r21 |
| 1.2 | release 1.1's function with a new clock tree, balanced by tap point | 27f2f89 (records on the main line) | `make signoff` at 27f2f89 | run r25, SIGNOFF PASS, also under `--release`, and every own check |

Release 1.1 was made as a functional ECO on the routed database of release 1.0 (runs/eco-r19.rst and
runs/eco-r21.rst). Release 1.2 folds release 1.1's RTL and testbench into rtl/ and tb/, and the lock now holds those
files. At 88de56a every stage and every sign-off check but the lock passes (run r22, a clean rebuild whose final database
equals r21's), and the lock fails because it holds release 1.2's RTL and testbench, so release 1.1's sign-off rests on run r21. Release
1.0's rests on run r17 in the same way. Its lock check at 83cdde5 fails too, since the lock holds later RTL,
testbench and limits, and run r21 rebuilt release 1.0 with every stage and sign-off figure equal to r17's. A clean
`make signoff` at ten threads took 2 h 44 min for release 1.0 and 1 h 48 min for release 1.2 on a 15-core machine.

The RTL was frozen at commit 867e8e3. Every later change names its reason in its commit, and the specification lists
them. Known limitations: the timing models' clock-to-output arcs are pessimistic at 5 fF (below), the mutant
survivors 2, 17, 25 and 98 stay listed with their reasoning (runs/mutants.rst), and in release 1.1 the clock driver upsized at
global route comes after the last hold repair (runs/route-r16.rst); from release 1.2 the hold repair follows it
(review finding R29).

## What was not checked

- Antennas: the kit's technology LEF has no antenna rules, so sign-off's antenna check has nothing to judge, and the
  flow neither checks antenna ratios nor inserts diodes.
- The SRAM macros have no layout in the kit, so DRC and LVS stop at their outlines and pins. Their views are
  typical-only, so every macro timing, power and IR figure is an estimate.
- The kit has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts no device. Its
  DRC deck runs on a sample of the die's windows.
- The timing models carry neither OCV nor clock uncertainty. At the constraints' 5 fF their clock-to-output arcs are
  9.7 to 15.0 ps slower than flat timing (run r25), while every setup arc equals it, and their clock latency leaves out the
  board driver. The integration notes give both comparisons.
- No ATPG pattern set has been generated and no fault coverage computed.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command, which CI runs: lock, design, bench, mutants and coverage of signoff/pmh.toml (`signoff run signoff/pmh.toml --only lock,design,bench,mutants,coverage`) |
| `make model` | the Murphi models of the locked update and of the lookup pipeline (rumur) |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` | the flow through placement, a database per stage under build/pmh/ |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | scan chains, clock tree, global and detailed routing, threshold swaps for setup and hold, fill and GDS |
| `make views` | the hand-off views: LEF, netlist, Liberty and SPEF for each corner, SDC for each mode, GDS |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run` and the project's own checks |
| `make own-checks` | floorplan, pin, cell, scan-shift, reset, power, IR and clock-tree checks of the project's own |
| `make model-arcs`, `make pictures` | the timing model against flat timing; the layout and clock-tree pictures of runs/ |
| `make tree-trial` | the clock-tree and power figures of the tree stage's database, in one line (runs/tree-trials.rst) |
| `make ci-flow` | the flow through placement with the floorplan check and `signoff run --early` |

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD, Yosys with read_slang, Verilator 5,
Icarus Verilog, KLayout, rumur, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
`.ci/run` is what CI runs.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `pmh_top` is the top |
| tb/ | the self-checking testbench `pmh_tb`, its agents and the macro simulation models |
| model/ | the reference model used by the bench, and the Murphi models |
| constraints/ | the SDC for the four modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | the project's own checks |
| tests/ | testbenches, models and bad inputs of the project's own checks, and the faults that sign-off plants |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review, integration notes, models |
| runs/ | the run table and a record of each run that decided something |
