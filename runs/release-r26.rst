Run r26: release 1.3
====================

Run r26 builds release 1.3, the 1.0 GHz grade, from an empty build folder and signs the one routed database off at
both grades. The flow stages ran as ``make final views THREADS=10`` in a clean clone of commit 106b480 on 2026-12-23
from 16:48 to 18:13 UTC (1 h 24 min). The clone then moved to commit fc16e11, which changes only the project's own
checks, their bad inputs and the documents, and there ``make final views`` found every stage up to date by content
and ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` ran both sign-off configurations and the own checks (18:14 to
19:30). ``signoff run --release`` followed on each configuration, and ``make pictures model-arcs`` wrote the
pictures and the timing-model comparison. Trial B of runs/trials-1ghz.rst is the flow that was routed.

Result
------

Both configurations pass, also under ``--release``, where the record check compared 19 of 19 figures with
runs/signoff.csv for each name::

    SIGNOFF PASS pmh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pmh_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pmh: 30 passed; not applicable: frozen, antenna, rebuilt, levels                (--release)
    SIGNOFF PASS pmh_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels           (--release)

Setup at SS is +81.1 ps at 900 MHz and +20.1 ps at 1.0 GHz in ``func``, ``capture`` and ``mbist``, hold +0.7 ps at
FF in every mode, and sign-off puts the port registers 48.7 ps from the mean arrival, against 50.0 ps at 1.0 GHz.
Every own check passes but one. The power script reads at 900 MHz::

    grade 900mhz, clk period 1.111 ns, given to every workload as +period_ns=1.111
    ratio idle/walk_storm 13.71% at 900mhz (limit 14.5%) ok
    ratio partial_load/walk_storm 34.44% at 900mhz (limit 40.0%) ok
    leakage walk_storm 31.7 uW at TT, 0.7 V, 25 C (limit 97 uW) ok
    clock walk_storm 1.318 mW at 900mhz (bound 85% of 1.5888 mW from r22, ..., 1.350 mW) ok (estimate)
    clock idle 0.446 mW at 900mhz (bound 85% of 0.4987 mW from r22, ..., 0.424 mW) FAIL (estimate)

and at 1.0 GHz::

    grade 1ghz, clk period 1.0 ns, given to every workload as +period_ns=1.0
    ratio idle/walk_storm 13.90% at 1ghz (limit 15.0%) ok
    ratio partial_load/walk_storm 34.31% at 1ghz (limit 40.0%) ok
    leakage walk_storm 32.0 uW at TT, 0.7 V, 25 C (limit 97 uW) ok

The idle clock tree misses release 1.2's bound by 22 uW (5%), and ``make signoff`` ended with status 1 on that
check alone. The floorplan and pin checks, the cell check (47,699 cells, 1.8% SLVT, 98.4% of flops gated), scan
shift through all 16 chains, the reset check on RTL and netlist, IR drop at both grades and the clock-tree check
passed::

    clk SS insertion greatest 369.7 ps (bound 380 ps, ...) ok
    clk SS register skew 145.8 ps (bound 150 ps, ...) ok

At the tree stage the port registers read 49.0 ps from the mean against the 45 ps of design review R34, which the
tree trials did not meet either. signoff/pending lists both misses, so release 1.3 is not signed off in full.

Views
-----

``make views`` wrote the LEF, netlist, GDS, Liberty and SPEF for each corner and the SDC of each mode at each grade
(``pmh_top_func_900mhz.sdc`` to ``pmh_top_mbist_1ghz.sdc``). The LEF equals release 1.2's (run r25) line for line up to
its obstructions, so the outline (164.484 x 137.430 um) and every pin are unchanged. The slow timing model's
clock-to-output arcs are 9.7 to 15.2 ps slower than flat timing at 5 fF and its setup arcs equal it.

Stages
------

Placement read setup +1.1 ps at 1.0 GHz with 13.9% LVT and 0.4% SLVT, the tree stage +0.5 ps after repair, and
global route +25.2 ps with hold +4.5 ps, no overflow and no clock driver upsized, all equal to trial B at eight
threads. Detailed routing ended with no violation after 49 minutes. The routed database read setup +15.8 ps and hold
-8.1 ps, and the ECO stage closed hold with 35 threshold swaps, 34 of them on clock cells, to +0.7 ps; the final
stage read setup +19.7 ps. No RTL was changed, since no path at placement was short by 100 ps (design review R37).

The idle tree grows from 0.421 to 0.446 mW at 900 MHz, while walk-storm tree power stays within 1% (1.309 to
1.318 mW). The tree design and its settings are release 1.2's; the new placement at 1.0 GHz moves the sinks, and
the tree stage read 0.522 mW at 1.0 GHz against 0.492 mW for release 1.2's tree, so the difference is in the tree
above the gates that runs in idle and was set at the tree stage. Trial T2 (32 flops to a gate clone's group) read
0.511 mW there.

Before and after
----------------

Release 1.2 is run r25 at 27f2f89. Power, IR and macro timing rest on typical-only SRAM views, so those figures are
*estimates*. Setup and hold are sign-off's, in every mode at each corner. Run r25's 1.0 GHz figures are from
runs/measure-1ghz.rst and runs/own-checks.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (release 1.2)
     - r26 (release 1.3)
     - Bound
   * - setup, ``func``, ``capture``, ``mbist`` at SS, 900 MHz / 1.0 GHz (ps)
     - +10.8 / -98.0
     - +81.1 / +20.1
     - 0, met
   * - setup at TT / FF, 1.0 GHz (ps)
     - \-
     - +157.1 / +218.4
     - 0, met
   * - setup, ``shift`` at SS, 900 MHz / 1.0 GHz (ps)
     - +65.7 / -45.3
     - +170.3 / +59.3
     - 0, met
   * - hold, every mode, at SS / TT / FF (ps)
     - +2.5 / +5.4 / +1.1
     - +2.1 / +6.0 / +0.7
     - 0, met
   * - port-register skew, sign-off (ps)
     - 45.8
     - 48.7
     - 50.0 at 1.0 GHz, met
   * - port-register skew at the tree stage (ps)
     - 46.2
     - 49.0
     - 45, missed
   * - worst register clock-pin slew at TT (ps)
     - 53.4
     - 52.9
     - 60, met
   * - greatest ``clk`` insertion at SS; register skew (ps)
     - 357.3; 132.8
     - 369.7; 145.8
     - 380; 150, met
   * - timing-model latency arcs at SS, ``clk`` min / max (ps)
     - 211.59 / 341.71
     - 210.68 / 353.75
     -
   * - walk-storm ``clock_power_mw`` (sign-off), 900 MHz / 1.0 GHz
     - 1.165 / \-
     - 1.177 / 1.248
     - 1.207 at 900 MHz, met
   * - walk-storm and idle clock tree at 900 MHz, power split (mW)
     - 1.309; 0.421
     - 1.318; 0.446
     - 1.350, met; 0.424, missed
   * - idle ratio, 900 MHz / 1.0 GHz
     - 13.24% / 13.45%
     - 13.71% / 13.90%
     - 14.5% / 15%, met
   * - partial-load ratio, 900 MHz / 1.0 GHz
     - 34.01% / 33.89%
     - 34.44% / 34.31%
     - 40%, met
   * - walk-storm leakage at TT (uW)
     - 20.3
     - 31.7
     - 97, met
   * - IR drop at 1.25 times walk-storm, VDD / VSS, 900 MHz / 1.0 GHz
     - 1.15% / 1.38%, 1.15% / 1.38%
     - 1.15% / 1.38%, 1.15% / 1.38%
     - 3%, met
   * - sign-off IR drop at walk-storm, 900 MHz / 1.0 GHz
     - 0.50% / \-
     - 0.50% / 0.49%
     - 2.4%, met
   * - cells; R, L, SL cells; SLVT share; gated flops
     - 46,751; 40,685, 5,819, 249; 0.5%; 98.4%
     - 47,699; 40,346, 6,491, 864; 1.8%; 98.4%
     - 32%; 92%, met
   * - cell area (um2); wire length (um)
     - 7,018.4; 381,516
     - 7,125.5; 386,193
     -
   * - hold cells (HB cells among them)
     - 2,044 (1,869)
     - 2,191 (2,062)
     -
   * - tree buffers; gates (level 1, level 2); delay buffers on port-register clocks
     - 505; 386 (120, 266); 0
     - 501; 387 (123, 264); 0
     -
   * - sign-off ``power_mw``, 900 MHz / 1.0 GHz
     - 47.967 / \-
     - 48.051 / 48.867
     -
   * - outline, pins, macros, grid
     - 164.484 x 137.430 um
     - the same; floorplan check 9 of 9, pins equal flow/pins.csv
     - unchanged, met

The power split of the final database (scripts/power.py, mW, *estimates*):

.. list-table::
   :header-rows: 1

   * - Workload
     - Grade
     - Clock tree
     - Sequential
     - Combinational
     - Leakage
     - Cells
     - Macros (Liberty)
   * - walk-storm
     - 900 MHz
     - 1.318
     - 1.709
     - 1.988
     - 0.032
     - 5.046
     - 9.003
   * - partial load
     - 900 MHz
     - 0.676
     - 0.557
     - 0.469
     - 0.035
     - 1.738
     - 2.147
   * - idle
     - 900 MHz
     - 0.446
     - 0.135
     - 0.074
     - 0.037
     - 0.692
     - 1.160
   * - walk-storm
     - 1.0 GHz
     - 1.432
     - 1.846
     - 2.181
     - 0.032
     - 5.492
     - 9.878
   * - partial load
     - 1.0 GHz
     - 0.746
     - 0.600
     - 0.503
     - 0.035
     - 1.884
     - 2.213
   * - idle
     - 1.0 GHz
     - 0.495
     - 0.149
     - 0.082
     - 0.037
     - 0.763
     - 1.160

Not run
-------

The flow stages were built at commit 106b480 and sign-off ran at fc16e11 in the same clone; the two commits differ in
no stage input, but no single ``make signoff`` from an empty folder at fc16e11 was run. ``--release`` ran before the
two misses were written into signoff/pending. The own checks' release 1.3 bounds were committed (8c24654) at 17:59 UTC, as
the run's detailed routing ended and before any timing or power figure of the routed database was read, and the limits and the
1.0 GHz configuration were committed before the run began. The timing models were compared with flat timing by ``make
model-arcs``; their core-level use was not run. Power and IR rest on typical-only SRAM views and on activity from a
simulation without cell delays.
