# Hedgehog-PMH

Hedgehog-PMH is the page-walk and TLB-prefetch unit of an x86 server core. It takes L2-TLB misses, walks four-level
page tables through the core's cache with eight walkers (each doing the locked accessed and dirty update), holds
stores that wait on a dirty update in an in-order replay queue, keeps a page-directory cache, and prefetches
translations into a 256-entry prefetch buffer: the free neighbour entries of each walk's leaf line, chosen by a
free-distance table and a sampling table as in "Pushing the envelope on free TLB prefetching", section I-A2, and the
walks of a PC-indexed stride prefetcher. It is implemented flat in ASAP7 at 900 MHz with nine SRAM macros.

![final layout of run r6](runs/final.png)

The design is **not signed off**. Run r6 (the flow of commit dde9dd8 with the final stage reading the routed
database, RTL of commit 867e8e3) reached GDS, and `signoff run signoff/pmh.toml` on it passed every check but two:
hold in shift mode on nine scan-input paths and slew on 119 pins of five nets. Both have a fix in the flow that a
further run must confirm. The project's power script finds the idle and partial-load ratios over their limits,
because the clock tree above the clock gates keeps toggling when the unit is idle. The table gives sign-off's
figures for r6 unless it names another source.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS, 5% OCV, 30 ps | 1.111 ns, slack >= 0 | +3.3 ps (func, capture, mbist at SS) | r6 | closed |
| hold, 8 ps uncertainty | slack >= 0 | +0.9 ps func at FF; -63.6 ps shift at SS on 9 scan_in paths | r6 | open |
| port budgets, modes, exceptions | as the limits | sdc, constrained, exceptions pass in all four modes; port skew 55.0 ps of 55.6 | r6 | closed |
| clock-pin slew | 60 ps at TT | 40.3 ps | r6 | closed |
| slew on signal pins | Liberty's 320 ps | 119 pins over, worst 377 ps at SS | r6 | open |
| lookup throughput | <= 1.0 cycle a lookup over >= 200 PB hits | 224 lookups in 224 cycles | r6, bench | closed |
| PB-hit latency | <= 4 cycles | 4 | r6, bench | closed |
| standard cells | about 50,000 (ceiling 100,000) | 43,321 synthesized, 45,332 placed (WALKERS = 8) | r6 | closed |
| starting utilization, aspect | 54%, about 1.2:1 | 54.22%, 162 x 135 um core, 1.200 | r6, floorplan check | closed |
| keep-out, pin sides, macro orientation, layers | as the plan | floorplan check 8 of 8 | r6 | closed |
| SLVT share | <= 32% of cells | 0.7% | r6, scripts/check_cells.tcl | closed |
| flops behind clock gates | >= 92% | 98.6% | r6, scripts/check_cells.tcl | closed |
| signal routing | M1 to M7 | M2 to M7, no router violation | r6 | closed |
| static IR drop | <= 2.4% at walk-storm power (3% at 1.25 times) | VDD 0.99%, VSS 0.87% at 67.3 mW (*estimate*: typical-only macro views) | r6 | closed |
| idle power | <= 15% of walk-storm | 38.5% (2.60 of 6.77 mW of cells), scripts/power.py | r6 | open |
| partial-load power | <= 40% of walk-storm | 53.4% (3.61 mW), scripts/power.py | r6 | open |
| static IR drop at 1.25 times walk-storm, macros at 4 mW, bump sources | <= 3% per rail | VDD 1.42%, VSS 1.44%, scripts/ir.py | r6 | closed |
| DRC, LVS, GDS | no error beyond a stock block's | DRC and LVS pass | r6 | closed |
| testbench, gate-level, equivalence | every run passes | bench 12 of 12, gatesim, equiv and rtl pass | r6 | closed |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7%, 99.2%; 93.3%, 95% | r6 | closed |
| scan chains | 16, shift through every chain | scripts/scan_shift.py passes on the final netlist | r6 | closed |
| control outputs after reset | never unknown | scripts/reset_xcheck.py passes on RTL and final netlist | r6 | closed |

Macro power is the kit's Liberty figure plus 4 mW a macro (61.5 mW in all), so every power and IR figure is an
estimate. What is open, with its reason, stands in signoff/pending. The RTL is frozen as of commit 867e8e3: a later
RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/pmh.toml --only lock,design,bench,mutants,coverage` |
| `make model` | the Murphi models of the locked update and of the lookup pipeline (rumur) |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` | the flow through placement, a database per stage under build/pmh/ |
| `make stitch`, `cts`, `grt`, `route`, `final` | scan chains, clock tree, global and detailed routing, fill and GDS |
| `make views` | the hand-off views: LEF, netlist, Liberty and SPEF for each corner, SDC for each mode, GDS |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run` and the project's own checks |
| `make own-checks` | floorplan, cell, scan-shift, reset, power and IR checks of the project's own |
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
