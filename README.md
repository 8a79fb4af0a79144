# Hedgehog-PMH

Hedgehog-PMH is the page-walk and TLB-prefetch unit of an x86 server core. It takes L2-TLB misses, walks four-level
page tables through the core's cache with eight walkers (each doing the locked accessed and dirty update), holds
stores that wait on a dirty update in an in-order replay queue, keeps a page-directory cache, and prefetches
translations into a 256-entry prefetch buffer: the free neighbour entries of each walk's leaf line, chosen by a
free-distance table and a sampling table as in "Pushing the envelope on free TLB prefetching", section I-A2, and the
walks of a PC-indexed stride prefetcher. It is implemented flat in ASAP7 at 900 MHz with nine SRAM macros.

![placement of the final database of run r17](runs/final.png)

The design is **signed off** at release 1.0 (run r17) and at release 1.1 (run r21). Release 1.1 adds a fail bit for
each macro to BIST_STATUS and fixes the `bist_mode` synchronizer's reset (review finding R27), as a functional ECO on
the release 1.0 database; its figures are given under Release 1.1. Run r17 is one `make signoff` at ten threads (the
default) from a clean checkout of commit 790abb3 with an empty build folder, followed on the same build by `signoff
run signoff/pmh.toml --release` and by a run with `--record`, which writes runs/signoff.csv. Sign-off gives
**SIGNOFF PASS** in the `make signoff` run and under `--release`, 30 checks passed each, and every one of the
project's own checks passes (runs/release-r17.rst). The table gives sign-off's figures for r17 unless it names
another source.

## Releases

| release | commit | run | what changed | state |
|---|---|---|---|---|
| 1.0 | 790abb3 (built), 83cdde5 (records) | r17 | the block | signed off |
| 1.1 | 996b515 (built), e2cd672 (pending rows removed) | r21 | a fail bit for each macro in BIST_STATUS, ID 0x504D4802, the `bist_mode` synchronizer without reset (R27); an ECO on the 1.0 database | signed off |

## Release 1.0 targets

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS, 5% OCV, 30 ps | 1.111 ns, slack >= 0 | +13.1 ps | r17 | closed |
| hold, 8 ps uncertainty, every mode and corner | slack >= 0 | +2.8 ps at FF | r17 | closed |
| port budgets, modes, exceptions | as the limits | sdc, constrained, exceptions pass in all four modes | r17 | closed |
| port register skew | 5% of the period, 55.6 ps | 40.3 ps at SS, 0 of 1,226 registers over | r17 | closed |
| clock-pin slew | 60 ps at TT | 45.9 ps | r17 | closed |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | electrical passes, worst slew 289.1 ps at FF | r17 | closed |
| lookup throughput | <= 1.0 cycle a lookup over >= 200 PB hits | 224 lookups in 224 cycles | r17, bench | closed |
| PB-hit latency | <= 4 cycles | 4 | r17, bench | closed |
| standard cells | about 50,000 (ceiling 100,000) | 48,022 placed (WALKERS = 8) | r17, scripts/check_cells.tcl | closed |
| die area, outline frozen at RTL freeze | <= 22,700 um2 | 22,605 um2 (164.484 x 137.430 um) | r17 | closed |
| starting utilization, aspect | 54%, about 1.2:1 | 53.96%, 1.200 | r17, floorplan check | closed |
| keep-out, pin sides, macro orientation, layers | as the plan | floorplan check 8 of 8 | r17 | closed |
| SLVT share | <= 32% of cells | 0.6% (301 cells) | r17, scripts/check_cells.tcl | closed |
| flops behind clock gates | >= 92% | 98.6% | r17, scripts/check_cells.tcl | closed |
| signal routing | M1 to M7 | M2 to M7, no router violation | r17 | closed |
| static IR drop, sign-off | <= 2.4% at walk-storm power | 0.50% VDD, 0.45% VSS (*estimate*: typical-only macro views) | r17 | closed |
| static IR drop at 1.25 times walk-storm, macros at 4 mW, bump sources | <= 3% per rail | VDD 1.16%, VSS 1.38%, scripts/ir.py (*estimate*); map in runs/ir_map.png | r17 | closed |
| idle power | <= 15% of walk-storm | 13.8% (0.739 of 5.369 mW of cells), scripts/power.py (*estimate*) | r17 | closed |
| partial-load power | <= 40% of walk-storm | 34.1% (1.831 mW), scripts/power.py (*estimate*) | r17 | closed |
| DRC, LVS, GDS | no error beyond a stock block's | DRC and LVS pass | r17 | closed |
| testbench, gate-level, equivalence | every run passes | bench 16 of 16, gatesim, equiv and rtl pass | r17 | closed |
| memory BIST on the final netlist | every macro tested, a fault in any one found | gatesim `final/test=mbist` passes from three random starts and all ones: a clean March C- run, then a stuck-at-0 and a stuck-at-1 planted in each of the nine macro models in turn, each reported on `bist_fail` | r17 | closed |
| child clock gate enabled only with its parent (review finding R19) | never violated | RTL assertions hold in every bench run; the fault tests/cases/r19_child_without_parent.patch fails all 12 | r17 | closed |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7%, 99.2%; 90%, 95% (27 of 30, 19 of 20) | r17 | closed |
| scan chains | 16, shift through every chain | scripts/scan_shift.py passes on the final netlist | r17 | closed |
| control outputs after reset | never unknown | scripts/reset_xcheck.py passes on RTL and final netlist | r17 | closed |

Sign-off counts each macro at its Liberty power plus the specification's 4 mW, and scripts/ir.py counts each at 4 mW
when enabled and 0.3 mW when not, so every power and IR figure is an estimate. No target is open, so signoff/pending
is empty, and runs/signoff.csv holds sign-off's recorded figures of r17. The integration notes give the power of all three workloads, the IR map, the clock tree, the BIST and scan
procedures and a comparison of the timing model with flat timing. The RTL was frozen at commit 867e8e3. Three
changes have followed: commit e10933a for the power ratios of r7e (review finding R18), commit 83a4ca0 for the idle
ratio of r14, and commit 3fea4ad, which adds the assertions of review finding R19 and leaves the synthesized netlist
unchanged. Any later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## What was not checked

- Antennas: the kit's technology LEF has no antenna rules, so sign-off's antenna check has nothing to judge, and the
  flow neither checks antenna ratios nor inserts diodes.
- The SRAM macros have no layout in the kit, so DRC and LVS stop at their outlines and pins. Their views are
  typical-only, so every macro timing, power and IR figure is an estimate.
- The kit has no LVS deck: sign-off traces the GDS's metal and vias to the cells' pins and extracts no device. Its
  DRC deck runs on a sample of the die's windows.
- The timing models carry neither OCV nor clock uncertainty. At the constraints' 5 fF their clock-to-output arcs are
  9.7 to 15.4 ps slower than flat timing, while every setup arc equals it, and their clock latency leaves out the
  board driver. The integration notes give both comparisons.
- No ATPG pattern set has been generated and no fault coverage computed.

## Release 1.0

Release 1.0 is commit 83cdde5, whose flow inputs are those of commit 790abb3. It delivers the `make views` files (GDS, LEF abstract, final netlist, Liberty and SPEF
at SS, FF and TT, SDC for the four modes), described in the integration notes, section Hand-off views, together with
the RTL, testbench, constraints and flow that rebuild them. Its figures come from run r17 at commit 790abb3. A clean
`make signoff` at ten threads took 2 h 44 min on a 15-core machine (detailed routing 87 min). The commits from
790abb3 to 83cdde5 change records, documents and the project's measurement scripts, and no input of any flow stage,
so `make signoff` at 83cdde5 rebuilds the same database.

Known limitations: the SRAM views are the kit's typical-only fake memories, so macro timing, power and IR are
estimates. The timing models' clock-to-output arcs are pessimistic at 5 fF as stated above. BIST reports one result
for all nine macros, which release 1.1 changes, and a reset of the `clk` domain alone during a BIST run lets both
readies rise for two cycles (review finding R27, fixed in release 1.1). Two weaknesses stay listed: the mutant survivors 2, 17, 25 and 98 with their reasoning
(runs/mutants.rst), and the clock-driver upsizing at global route, which comes after the last hold repair and leaves
hold on the upsized leaf to the ECO (runs/route-r16.rst). Nothing of release 1.0 is open in signoff/pending.

## Release 1.1

Release 1.1 reports a fail bit for each macro: BIST_STATUS bits 10 to 2, with bit 0 and bit 1 taken from the same
qualified crossing, and ID 0x504D4802 (the Hedgehog-PMH Interface, section Memory BIST). It also takes the reset off
the `bist_mode` synchronizer, whose reset let the function leave reset for two cycles after `rst_n` alone ended in a
BIST run (review finding R27). It is made as an ECO on the final database of release 1.0, as the specification's
section Release 1.1 describes. The RTL and testbench changes are patches in `eco/bist_map/`, which make applies to a
copy, and `make ECO=bist_map final` runs the ECO stage on `build/pmh/final/pmh_top.odb`, with its own sign-off
configuration, `signoff/pmh_bist_map.toml`. `make signoff` runs it after release 1.0.

Run r21 (runs/eco-r21.rst) rebuilt release 1.0 from an empty build folder at ten threads, with every figure of
stages and sign-off equal to r17's and runs/signoff.csv unchanged by its `--record` run, then built the ECO at commit
996b515. `make signoff` ran as its two parts: release 1.0's (`ECOS=` empty) while the ECO was built, then `make
ECO=bist_map signoff SIGNOFF_ARGS=--record`, which passed every check but for the four rows of signoff/pending that
no longer failed. With those rows removed (commit e2cd672), sign-off on the same database gives **SIGNOFF PASS**, and
so does `--release`. Release 1.0's `--release` run on the rebuilt database also passes. Every own check passes on
both databases. Release 1.1 delivers the `make ECO=bist_map views` files of r21's ECO database, in place of
release 1.0's. The earlier runs r18 to r20 and their misses are recorded in runs/eco-r19.rst.

| target | specification | measured | run | state |
|---|---|---|---|---|
| sign-off of the ECO database | SIGNOFF PASS | SIGNOFF PASS, also under `--release` | r21 | closed |
| function of the map on the final netlist | every run passes | bench 16 of 16 on the patched RTL, gatesim 24 of 24 on the synthesized and final ECO netlists: a clean run, a stuck-at-0 and a stuck-at-1 in each macro setting exactly its bit, `rst_n` and `presetn` alone during and after a run, `bist_mode` lowered early and just as done rises | r21 | closed |
| planted faults caught | the bench fails | faults: the swapped map bits (tests/cases/bist_map_swapped_bits.patch) and R19's patch | r21 | closed |
| equivalence with the patched synthesis, rtl | every point proved | equiv 6 of 6, rtl 7 of 7 | r21 | closed |
| crossings, the map's qualified crossing included | every crossing listed | crossings 14 of 14 | r21 | closed |
| [frozen] against release 1.0's final database | ports, pins, pin order, outline, placement unchanged | frozen 5 of 5 | r21 | closed |
| cells added, removed, moved | at most 160, 0, 0 (set before the first run) | 149, 0, 0; 0 resized and 965 nets rerouted, recorded | r21 | closed |
| setup, every mode and corner | slack >= 0 | +12.8 ps at SS (r17: +13.1) | r21 | closed |
| hold, every mode and corner | slack >= 0 | +2.3 ps at FF, +5.7 ps at SS in shift (r17: +2.8, +5.6) | r21 | closed |
| routing rules and DRC | no violation | routing 7 of 7 and DRC pass; no router violation | r21 | closed |
| port buffers, slew, capacitance | a buffer at each port, Liberty's limits | electrical 25 of 25 | r21 | closed |
| coverage, mutants of the patched RTL | 90% lines and branches; 85% and 70% of mutants | coverage 3 of 3, mutants 2 of 2 | r21 | closed |
| placement picture with the ECO cells marked | runs/eco.png | drawn from r21's database | r21 | closed |
| own checks on the ECO database | each passes | floorplan 8 of 8 (utilization from the 1.0 floorplan), 48,169 cells, SLVT 0.6%, gated 98.4%, scan shift through 16 chains (chain 1 560, chain 2 554, chain 15 101), reset X-check, idle 13.8% and partial 34.1% (*estimate*), IR 1.16% and 1.38% (*estimate*), clock-tree table | r21 | closed |
| 1.0 database rebuilt unchanged by the 1.1 commit | stamps or cmp | no input of a 1.0 stage changed; every stage and sign-off figure equals r17's and runs/signoff.csv is unchanged; not compared byte for byte, since r17's build is not on this machine | r21 | closed |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/pmh.toml --only lock,design,bench,mutants,coverage` |
| `make model` | the Murphi models of the locked update and of the lookup pipeline (rumur) |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` | the flow through placement, a database per stage under build/pmh/ |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | scan chains, clock tree, global and detailed routing, threshold-swap ECO for setup and hold, fill and GDS |
| `make views` | the hand-off views: LEF, netlist, Liberty and SPEF for each corner, SDC for each mode, GDS |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run` and the project's own checks |
| `make own-checks` | floorplan, cell, scan-shift, reset, power, IR and clock-tree checks of the project's own |
| `make model-arcs`, `make pictures` | the timing model against flat timing; the layout pictures of runs/ |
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
| tests/ | testbenches, models and bad inputs of the project's own checks |
| signoff/ | the sign-off configuration, the specification's limits and the pending list |
| doc/ | specification, interface, design review, integration notes, models |
| runs/ | the run table and a record of each run that decided something |
