Run r25: release 1.2
====================

Run r25 is the release run of release 1.2: one ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` from a clean clone
of commit 27f2f89 into an empty build folder, on 2026-12-23 from 09:37 to 11:25 UTC (1 h 48 min). It routes trial tP
of runs/tree-trials.rst, whose region drivers take up to 16 sinks. On the same build
``signoff run signoff/pmh.toml --release`` followed, and ``make pictures model-arcs`` wrote the pictures in runs/
and the timing-model comparison.

Result
------

::

    PASS  clocks       32 of 32 items passed, 1032 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       2 of 2 items passed, 71 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pmh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The ``--release`` run on the same build compared the figures with the new runs/signoff.csv and passed as well::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pmh: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed, and ``make signoff`` ended with status 0. The power script reads::

    clock walk_storm 1.309 mW (bound 85% of 1.5888 mW from r22, release 1.1 rebuilt at commit 88de56a, 1.350 mW) ok (estimate)
    clock idle 0.421 mW (bound 85% of 0.4987 mW from r22, release 1.1 rebuilt at commit 88de56a, 0.424 mW) ok (estimate)
    ratio idle/walk_storm 13.24% (bound 100% of 13.809% from r22, release 1.1 rebuilt at commit 88de56a, and limit 15%) ok (estimate)
    POWER PASS

The floorplan check (9 of 9), the pin check against flow/pins.csv, the cell check (46,751 cells, 0.5% SLVT, 98.4%
of flops gated), scan shift through all 16 chains, the reset check on RTL and netlist, IR drop and the clock-tree
check passed::

    clk SS insertion greatest 357.3 ps (bound 380 ps, baseline 463.1 ps from r22, release 1.1 rebuilt at commit 88de56a) ok
    clk SS register skew 132.8 ps (bound 150 ps, baseline 276.8 ps from r22, release 1.1 rebuilt at commit 88de56a) ok

With the idle tree within its bound, signoff/pending holds no row, and release 1.2 is signed off in full.

Stages
------

The stitched database is byte for byte r23's, and the tree stage's report equals trial tP's. Global route had no
overflow, setup -0.4 ps and hold +5.1 ps, and stepped up the same gate clone as in r24::

    upsized walk.walkers\[6\].walker.position_gate.gate ICGx4_ASAP7_75t_R to ICGx5_ASAP7_75t_R at 82.6 ps

The hold repair followed it. Detailed routing ended with no violation after 46.5 minutes. The routed database read
setup +0.6 ps and hold -8.1 ps, and the ECO stage closed hold with 88 threshold swaps, 52 of them on clock cells, to
setup +6.2 ps and hold +1.1 ps; the final stage read setup +10.9 ps.

Against the tree stage the routed tree read insertion 7% lower (383.3 to 357.3 ps), skew 10% higher (120.9 to
132.8 ps), walk-storm tree power 1.5% lower and idle tree power 5.0% lower (0.443 to 0.421 mW), close to the ratios
of t9 and tF. Sign-off put the port registers 45.8 ps from the mean arrival, against 55.6 ps.

The idle tree
-------------

Split by instance on the final database, r25's idle tree takes 198 uW in its 24 branch buffers, 85 uW in its 6
region drivers of both clocks, 75 uW in its 14 leaves, 25 uW in the two roots and 39 uW in the 120 first-level
gates, each buffer's figure holding the switching of the net that it drives. Against r24 the region drivers take
59 uW less and the roots 12 uW less, since the trunk reaches fewer drivers, while the branches take 48 uW more.

Before and after
----------------

Release 1.1 is run r22, its rebuild at 88de56a. Power, IR and macro timing rest on typical-only SRAM views, so
those figures are *estimates*. Setup and hold are sign-off's, in every mode at each corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (release 1.1)
     - r24 (release 1.2, tF)
     - r25 (release 1.2, tP)
     - Bound
   * - greatest ``clk`` insertion at SS, board driver included (ps)
     - 463.1
     - 360.1
     - 357.3
     - 380, met
   * - ``clk`` register skew at SS (ps)
     - 276.8
     - 130.5
     - 132.8
     - 150, met
   * - ``clk`` insertion at FF (ps)
     - 100.4 to 277.2
     - 144.1 to 231.1
     - 126.6 to 202.8
     -
   * - ``pclk`` insertion at SS (ps)
     - 58.3 to 164.5
     - 89.2 to 125.0
     - 89.6 to 125.0
     -
   * - timing-model latency arcs at SS, ``clk`` min / max (ps)
     - 136.95 / 412.75
     - 216.73 / 344.59
     - 211.59 / 341.71
     -
   * - tree buffers; gates (level 1, level 2); gate clones
     - 1,018; 168 (118, 50)
     - 506; 386 (120, 266); 240
     - 505; 386 (120, 266); 240
     -
   * - region drivers of both clocks
     - \-
     - 11
     - 6
     -
   * - delay buffers on port-register clocks
     - 149
     - 0
     - 0
     -
   * - hold cells (HB cells among them)
     - 3,294 (3,105)
     - 2,709 (2,494)
     - 2,044 (1,869)
     -
   * - walk-storm ``clock_power_mw`` (sign-off)
     - 1.420
     - 1.189
     - 1.165
     - 1.207, met
   * - walk-storm clock tree, power split (mW)
     - 1.589
     - 1.333
     - 1.309
     - 1.350, met
   * - idle clock tree, power split (mW)
     - 0.499
     - 0.445
     - 0.421
     - 0.424, met
   * - idle ratio
     - 13.81%
     - 13.72%
     - 13.24%
     - 13.81% and 15%, met
   * - partial-load ratio
     - 34.1%
     - 34.3%
     - 34.0%
     - 40%, met
   * - setup, ``func``, ``capture`` and ``mbist`` at SS / TT / FF (ps)
     - +12.8 / +127.3 / +184.7
     - +16.9 / +173.7 / +228.6
     - +10.8 / +149.9 / +200.9
     - 0, met
   * - setup, ``shift`` at SS / TT / FF (ps)
     - +57.8 / +356.1 / +497.3
     - +99.6 / +349.2 / +471.4
     - +65.7 / +333.3 / +464.0
     - 0, met
   * - hold, every mode, at SS / TT / FF (ps)
     - +5.7 / +9.8 / +2.3 (TT +7.9 in ``shift``)
     - +9.0 / +6.3 / +0.4
     - +2.5 / +5.4 / +1.1 (SS +7.2 outside ``shift``)
     - 0, met
   * - port-register skew, sign-off (ps)
     - 143.5
     - 52.4
     - 45.8
     - 55.6, met
   * - worst register clock-pin slew at TT (ps)
     - 45.9
     - 53.6
     - 53.4
     - 60, met
   * - IR drop at 1.25 times walk-storm, VDD / VSS
     - 1.16% / 1.38%
     - 1.15% / 1.38%
     - 1.15% / 1.38%
     - 3%, met
   * - cells; SLVT share; gated flops
     - 48,169; 0.6%; 98.4%
     - 47,448; 0.8%; 98.4%
     - 46,751; 0.5%; 98.4%
     - met
   * - cell area (um2); wire length (um)
     - 7,222.6; 382,136
     - 7,089.3; 383,467
     - 7,018.4; 381,516
     -
   * - sign-off ``power_mw``
     - 48.287
     - 48.012
     - 47.967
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
     - 1.309
     - 1.707
     - 1.915
     - 0.020
     - 4.951
     - 9.003
   * - partial load
     - 0.654
     - 0.555
     - 0.453
     - 0.022
     - 1.684
     - 2.147
   * - idle
     - 0.421
     - 0.133
     - 0.078
     - 0.023
     - 0.655
     - 1.160

Not run
-------

The timing models were compared with flat timing by ``make model-arcs``; the core-level use of the views was not
run. Power and IR rest on typical-only SRAM views and activity from a simulation without cell delays. The idle tree
meets its bound by 3 uW (0.7%), an *estimate* on those views.
