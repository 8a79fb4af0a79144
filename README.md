# Hedgehog-PMH

Hedgehog-PMH is the page-walk and TLB-prefetch unit of an x86 server core. It takes L2-TLB misses, walks four-level
page tables through the core's cache with eight walkers (each doing the locked accessed and dirty update), holds
stores that wait on a dirty update in an in-order replay queue, keeps a page-directory cache, and prefetches
translations into a 256-entry prefetch buffer: the free neighbour entries of each walk's leaf line, chosen by a
free-distance table and a sampling table as in "Pushing the envelope on free TLB prefetching", section I-A2, and the
walks of a PC-indexed stride prefetcher. It is implemented flat in ASAP7 at 900 MHz with nine SRAM macros.

![final layout of run r14](runs/final.png)

The design is **not signed off**. Run r14 is `make signoff THREADS=8` in a checkout of commit 0ecaad7, and the commits
up to 98eaf4a change only records. It gives **SIGNOFF PASS** (28 checks passed) and runs the project's own checks.
Each stage is rebuilt only when the content of its inputs changes, and r14's stages were taken where they matched:
synthesis to scan stitching from run r12, a clean checkout of commit 09250e7, the clock tree to detailed routing from
run r13 (commit aa5b55a), and the ECO, fill, GDS, views and checks from r14 itself. The ECO closed hold by giving
faster flavours to the capture clocks of the hops that r13 missed (runs/route-r14.rst). Idle power is 15.5% of
walk-storm against 15% in the project's own power check, the one open target, so the design is not signed off. The
table gives sign-off's figures for r14 unless it names another source. Commit 83a4ca0 then hangs 48 clock gates
behind parent gates for idle power (runs/clock-clusters.rst, trial c10). Run r15 took that RTL from a clean checkout
through sign-off: the idle ratio fell to 14.0% in the project's power check, and sign-off failed on four small items
that the flow had not timed (runs/route-r15.rst), so the figures below stay r14's.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS, 5% OCV, 30 ps | 1.111 ns, slack >= 0 | +9.2 ps | r14 | closed |
| hold, 8 ps uncertainty, every mode and corner | slack >= 0 | +0.9 ps at FF | r14 | closed |
| port budgets, modes, exceptions | as the limits | sdc, constrained, exceptions pass in all four modes | r14 | closed |
| port register skew | 5% of the period, 55.6 ps | 31.4 ps at SS, 0 of 1,226 registers over | r14 | closed |
| clock-pin slew | 60 ps at TT | 58.1 ps | r14 | closed |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | electrical passes | r14 | closed |
| lookup throughput | <= 1.0 cycle a lookup over >= 200 PB hits | 224 lookups in 224 cycles | r14, bench | closed |
| PB-hit latency | <= 4 cycles | 4 | r14, bench | closed |
| standard cells | about 50,000 (ceiling 100,000) | 47,281 placed (WALKERS = 8) | r14, scripts/check_cells.tcl | closed |
| starting utilization, aspect | 54%, about 1.2:1 | 53.96%, 1.200 | r14, floorplan check | closed |
| keep-out, pin sides, macro orientation, layers | as the plan | floorplan check 8 of 8 | r14 | closed |
| SLVT share | <= 32% of cells | 0.7% | r14, scripts/check_cells.tcl | closed |
| flops behind clock gates | >= 92% | 98.6% | r14, scripts/check_cells.tcl | closed |
| signal routing | M1 to M7 | M2 to M7, no router violation | r14 | closed |
| static IR drop, sign-off | <= 2.4% at walk-storm power | 0.50% per rail (*estimate*: typical-only macro views) | r14 | closed |
| static IR drop at 1.25 times walk-storm, macros at 4 mW, bump sources | <= 3% per rail | VDD 1.16%, VSS 1.38%, scripts/ir.py | r14 | closed |
| idle power | <= 15% of walk-storm | 15.5% (0.82 of 5.29 mW of cells), scripts/power.py | r14 | open |
| partial-load power | <= 40% of walk-storm | 35.2% (1.86 mW), scripts/power.py | r14 | closed |
| DRC, LVS, GDS | no error beyond a stock block's | DRC and LVS pass | r14 | closed |
| testbench, gate-level, equivalence | every run passes | bench 16 of 16, gatesim, equiv and rtl pass | r14 | closed |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7%, 99.2%; 90%, 85% (27 of 30, 17 of 20) | r14 | closed |
| scan chains | 16, shift through every chain | scripts/scan_shift.py passes on the final netlist | r14 | closed |
| control outputs after reset | never unknown | scripts/reset_xcheck.py passes on RTL and final netlist | r14 | closed |

Macro power is the kit's Liberty figure plus 4 mW a macro (45.0 mW in all on r14), so every power and IR figure is an
estimate. What is open, with its reason, stands in signoff/pending, and runs/signoff.csv holds sign-off's recorded
figures of r14. The RTL was frozen at commit 867e8e3. Two changes have followed, in commit e10933a for the power
ratios of r7e (review finding R18) and in commit 83a4ca0 for the idle ratio of r14; any later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the test command: `signoff run signoff/pmh.toml --only lock,design,bench,mutants,coverage` |
| `make model` | the Murphi models of the locked update and of the lookup pipeline (rumur) |
| `make synth`, `scan`, `floorplan`, `pdn`, `place` | the flow through placement, a database per stage under build/pmh/ |
| `make stitch`, `cts`, `grt`, `route`, `eco`, `final` | scan chains, clock tree, global and detailed routing, threshold-swap ECO for setup and hold, fill and GDS |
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
