Run r24: release 1.2
====================

Run r24 is the release run of release 1.2: one ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` from a clean clone
of commit b108001 (flow inputs of 2dee351) into an empty build folder, on 2026-12-23 from 05:07 to 07:13 UTC
(2 h 5 min). It routes trial tF of runs/tree-trials.rst. On the same build ``signoff run signoff/pmh.toml --release``
followed, and ``make pictures model-arcs`` wrote the pictures in runs/ and the timing-model comparison.

Result
------

::

    PASS  clocks       32 of 32 items passed, 1542 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 103 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pmh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The ``--release`` run on the same build compared the figures with the new runs/signoff.csv and passed as well::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pmh: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed but one. The power script finds the idle clock tree over its bound, so ``make signoff``
ended with status 2::

    clock walk_storm 1.333 mW (bound 85% of 1.5888 mW from r22, release 1.1 rebuilt at commit 88de56a, 1.350 mW) ok (estimate)
    clock idle 0.445 mW (bound 85% of 0.4987 mW from r22, release 1.1 rebuilt at commit 88de56a, 0.424 mW) FAIL (estimate)
    ratio idle/walk_storm 13.72% (bound 100% of 13.809% from r22, release 1.1 rebuilt at commit 88de56a, and limit 15%) ok (estimate)

The floorplan check (9 of 9), the pin check against flow/pins.csv, the cell check (47,448 cells, 0.8% SLVT, 98.4%
of flops gated), scan shift through all 16 chains, the reset check on RTL and netlist, IR drop and the clock-tree
check (insertion 360.1 ps, skew 130.5 ps) passed. The idle tree bound stays in signoff/pending with its figure.

Stages
------

The tree stage repeated trial tF exactly: the stitched database is byte for byte r23's, built at four threads
there and ten here, and the tree stage's report equals the trial's. Global route had no overflow, setup +15.3 ps and
hold +5.0 ps, and stepped up one clock driver, the clone that r23 left slow::

    upsized walk.walkers\[6\].walker.position_gate.gate ICGx4_ASAP7_75t_R to ICGx5_ASAP7_75t_R at 82.5 ps

Its hold repair then ran after the upsizing, as review finding R29 requires. Detailed routing ended with no violation
after 49.6 minutes. The routed database read setup +5.5 ps and hold -5.3 ps, and the ECO stage closed hold with 60
threshold swaps, 33 of them on clock cells, to setup +16.9 ps and hold +0.4 ps at FF.

Before and after
----------------

Release 1.1 is run r22, its rebuild at 88de56a. Power, IR and macro timing rest on typical-only SRAM views, so
those figures are *estimates*. Setup and hold are sign-off's, in every mode at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.1)
     - r24 (release 1.2)
     - Bound
   * - greatest ``clk`` insertion at SS, board driver included (ps)
     - 463.1
     - 360.1
     - 380, met
   * - ``clk`` register skew at SS (ps)
     - 276.8
     - 130.5
     - 150, met
   * - ``clk`` insertion at FF (ps)
     - 100.4 to 277.2
     - 144.1 to 231.1
     -
   * - ``pclk`` insertion at SS (ps)
     - 58.3 to 164.5
     - 89.2 to 125.0
     -
   * - timing-model latency arcs at SS, ``clk`` min / max (ps)
     - 136.95 / 412.75
     - 216.73 / 344.59
     -
   * - tree buffers; gates (level 1, level 2); gate clones
     - 1,018; 168 (118, 50)
     - 506; 386 (120, 266); 240
     -
   * - delay buffers on port-register clocks
     - 149
     - 0
     -
   * - hold cells (HB cells among them)
     - 3,294 (3,105)
     - 2,709 (2,494)
     -
   * - walk-storm ``clock_power_mw`` (sign-off)
     - 1.420
     - 1.189
     - 1.207, met
   * - walk-storm clock tree, power split (mW)
     - 1.589
     - 1.333
     - 1.350, met
   * - idle clock tree, power split (mW)
     - 0.499
     - 0.445
     - 0.424, missed
   * - idle ratio
     - 13.81%
     - 13.72%
     - 13.81% and 15%, met
   * - partial-load ratio
     - 34.1%
     - 34.3%
     - 40%, met
   * - setup, ``func``, ``capture`` and ``mbist`` at SS / TT / FF (ps)
     - +12.8 / +127.3 / +184.7
     - +16.9 / +173.7 / +228.6
     - 0, met
   * - setup, ``shift`` at SS / TT / FF (ps)
     - +57.8 / +356.1 / +497.3
     - +99.6 / +349.2 / +471.4
     - 0, met
   * - hold, every mode, at SS / TT / FF (ps)
     - +5.7 / +9.8 / +2.3 (TT +7.9 in ``shift``)
     - +9.0 / +6.3 / +0.4
     - 0, met
   * - worst register clock-pin slew at TT (ps)
     - 45.9
     - 53.6
     - 60, met
   * - IR drop at 1.25 times walk-storm, VDD / VSS
     - 1.16% / 1.38%
     - 1.15% / 1.38%
     - 3%, met
   * - cells; SLVT share; gated flops
     - 48,169; 0.6%; 98.4%
     - 47,448; 0.8%; 98.4%
     - met
   * - cell area (um2); wire length (um)
     - 7,222.6; 382,136
     - 7,089.3; 383,467
     -
   * - sign-off ``power_mw``
     - 48.287
     - 48.012
     -

The power split of the final database (scripts/power.py, mW, *estimates*):

.. list-table::
   :header-rows: 1

   * - Workload
     - Clock tree
     - Sequential
     - Combinational
     - Leakage
     - Cells
     - Macros (Liberty)
   * - walk-storm
     - 1.333
     - 1.706
     - 1.939
     - 0.022
     - 5.001
     - 9.003
   * - partial load
     - 0.677
     - 0.555
     - 0.459
     - 0.025
     - 1.717
     - 2.147
   * - idle
     - 0.445
     - 0.134
     - 0.082
     - 0.026
     - 0.686
     - 1.160

The idle tree
-------------

Above the gates the tree runs in idle: the root, the region drivers, the branch and leaf buffers, the clock pins of
120 first-level gates (2.2 fF each) and of 102 ungated flops, and the wire that joins them (303 fF on r23's final
database). Of the 0.445 mW, the 20 branch buffers take 150 uW, the 11 region drivers of both clocks 144 uW, the 14
leaves 75 uW, the two roots (``clk`` and ``pclk``) 37 uW and the gates themselves 40 uW, each buffer's figure holding
the switching of the net that it drives. Run r23's tree had 7 region drivers (76 uW) and 26 branch buffers (211 uW).
The trials that cut that part (tA, tB, tD, tG) did so by making the gated trees below the whole gates faster or
slower, and each missed insertion, skew or setup at the tree stage or at global route. Release 1.2 keeps tF, whose
idle tree is 0.445 mW against the bound of 0.424 mW; the best routed figure is r23's 0.441 mW. The idle ratio, the
figure that the requirements bound, is 13.72% against 15% and below the baseline's 13.81%. Trials tH, tJ and tM after
the run (larger gate-clone groups, regular-flavour tree buffers) cut the idle estimate but missed insertion, skew or
the port-skew limit at the tree stage (runs/tree-trials.rst).

Not run
-------

The timing models were compared with flat timing by ``make model-arcs``; the core-level use of the views was not
run. Power and IR rest on typical-only SRAM views and activity from a simulation without cell delays.
