# Hedgehog-PMH

Hedgehog-PMH is the page-walk and TLB-prefetch unit of an x86 server core. It takes L2-TLB misses, walks four-level
page tables through the core's cache with eight walkers (each doing the locked accessed and dirty update), holds
stores that wait on a dirty update in an in-order replay queue, keeps a page-directory cache, and prefetches
translations into a 256-entry prefetch buffer: the free neighbour entries of each walk's leaf line, chosen by a
free-distance table and a sampling table as in "Pushing the envelope on free TLB prefetching", section I-A2, and the
walks of a PC-indexed stride prefetcher. It is implemented flat in ASAP7 at 900 MHz with nine SRAM macros.

![final layout of run r12](runs/final.png)

The design is **not signed off**. Run r12 is `make signoff THREADS=8` from a clean checkout of commit 09250e7: every
stage from synthesis to GDS, the views, `signoff run signoff/pmh.toml` and the project's own checks. Sign-off closed
setup, hold, port-register skew and clock-pin slew in every mode and corner. Its two failed checks, slack and clocks,
failed only on rows of signoff/pending left by the misses of run r10. With those rows removed (commit 936b224),
`signoff run signoff/pmh.toml` on the same databases gives **SIGNOFF PASS** (run r12b, 29 checks passed). Idle power
is 17.6% of walk-storm against 15% in the project's own power check, the one open target, so the design is not
signed off. Run r13 carries commit aa5b55a, which puts fewer clock gates on the ungated tree, to GDS: idle falls to
15.5%, but hold misses by 4.0 ps on three scan hops (runs/route-r13.rst). The table gives sign-off's figures for r12
unless it names another source.

| target | specification | measured | run | state |
|---|---|---|---|---|
| main clock, setup at SS, 5% OCV, 30 ps | 1.111 ns, slack >= 0 | +8.8 ps | r12 | closed |
| hold, 8 ps uncertainty, every mode and corner | slack >= 0 | +1.5 ps at FF | r12 | closed |
| port budgets, modes, exceptions | as the limits | sdc, constrained, exceptions pass in all four modes | r12 | closed |
| port register skew | 5% of the period, 55.6 ps | 21.0 ps at SS, 0 of 1,226 registers over | r12 | closed |
| clock-pin slew | 60 ps at TT | 50.6 ps | r12 | closed |
| slew, capacitance, port buffers | Liberty's limits, a buffer at each port | electrical passes | r12 | closed |
| lookup throughput | <= 1.0 cycle a lookup over >= 200 PB hits | 224 lookups in 224 cycles | r12, bench | closed |
| PB-hit latency | <= 4 cycles | 4 | r12, bench | closed |
| standard cells | about 50,000 (ceiling 100,000) | 47,707 placed (WALKERS = 8) | r12, scripts/check_cells.tcl | closed |
| starting utilization, aspect | 54%, about 1.2:1 | 53.96%, 1.200 | r12, floorplan check | closed |
| keep-out, pin sides, macro orientation, layers | as the plan | floorplan check 8 of 8 | r12 | closed |
| SLVT share | <= 32% of cells | 0.7% | r12, scripts/check_cells.tcl | closed |
| flops behind clock gates | >= 92% | 98.6% | r12, scripts/check_cells.tcl | closed |
| signal routing | M1 to M7 | M2 to M7, no router violation | r12 | closed |
| static IR drop, sign-off | <= 2.4% at walk-storm power | 0.51% per rail (*estimate*: typical-only macro views) | r12 | closed |
| static IR drop at 1.25 times walk-storm, macros at 4 mW, bump sources | <= 3% per rail | VDD 1.21%, VSS 1.38%, scripts/ir.py | r12 | closed |
| idle power | <= 15% of walk-storm | 17.6% (0.97 of 5.51 mW of cells), scripts/power.py | r12 | open |
| partial-load power | <= 40% of walk-storm | 37.0% (2.04 mW), scripts/power.py | r12 | closed |
| DRC, LVS, GDS | no error beyond a stock block's | DRC and LVS pass | r12 | closed |
| testbench, gate-level, equivalence | every run passes | bench 16 of 16, gatesim, equiv and rtl pass | r12 | closed |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7%, 99.2%; 90%, 90% (27 of 30, 18 of 20) | r12 | closed |
| scan chains | 16, shift through every chain | scripts/scan_shift.py passes on the final netlist | r12 | closed |
| control outputs after reset | never unknown | scripts/reset_xcheck.py passes on RTL and final netlist | r12 | closed |

Macro power is the kit's Liberty figure plus 4 mW a macro (45.0 mW in all on r12), so every power and IR figure is an
estimate. What is open, with its reason, stands in signoff/pending, and runs/signoff.csv holds sign-off's recorded
figures of r12. The RTL was frozen at commit 867e8e3. One change has followed, in commit e10933a, for the power
ratios of r7e (review finding R18); any later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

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
