Clock-tree trials of release 1.2
================================

Release 1.1's tree is built without balancing, so its `clk` sinks see 186 to 463 ps at SS and the tree takes 29.6%
of walk-storm cell power. Release 1.2 builds the tree in flow/cts.tcl itself (the specification, section Clock
tree). The trials below are the clock-tree stage of the release 1.2 netlist, judged with ``make tree-trial``:
scripts/clock_tree.tcl on the stage's database with placement parasitics, and scripts/power.py with the three
workloads simulated on the stage's netlist (``POWER_STAGE=cts``). Every power figure here is an *estimate*, and the
idle ratio is shown with the 2 points by which the tree stage read low in runs r10, r12 and r13.

Estimates at the tree stage
---------------------------

Two findings came first. A clock net estimated before the constraints are read keeps no wire parasitics, so
every earlier tree stage (and the leaf split of release 1.1) read latency and leaf slew from pin loads alone::

    Net clknet_0_clk
     Wire capacitance: 0.000

With the estimate after the constraints, release 1.1's final database reads its latest register at 525 ps (OCV
included) on placement wires against 486 ps extracted, and its earliest at 230 against 203, so the tree stage now
reads insertion about 8% high. The split threshold for leaves moved from 50 to 70 ps at SS accordingly. Tree power,
on the other hand, reads about a quarter low at the tree stage: release 1.0's tree gives 1.268 mW walk-storm and
0.373 mW idle there against 1.589 and 0.499 mW on the final database. The trials are therefore compared with that
tree at the same stage, whose line is the first row.

Trials
------

All trials from t3 on start from the same stitched database of the release 1.2 netlist (pins from the table), at
four threads. Insertion and skew are the greatest `clk` register insertion at SS with the board driver and its
spread, from scripts/clock_tree.tcl. Hold is at FF after the stage's repair; shift hold is at SS in `shift`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 7 9 8 9 9 11 7 7 7

   * - Trial
     - Change
     - Buffers
     - Gates
     - Insertion (ps)
     - Skew (ps)
     - Walk-storm tree (mW)
     - Idle tree (mW)
     - Idle ratio + 2 points
     - Hold FF (ps)
     - Shift hold SS (ps)
     - Leaf slew TT (ps)
   * - 1.0
     - release 1.0's tree (the builder without balancing, port delay buffers), same stage
     - 1,018
     - 168
     - 495.3
     - 282.8
     - 1.268
     - 0.373
     - 14.18%
     - +3.0
     - -69.9
     - 61.4
   * - t1d
     - levelled tree above the gates, gates behind gates cloned, taps moved by a fixed step (earlier placement)
     - 685
     - 198
     - 493.3
     - 267.2
     - 1.055
     - 0.484
     - 17.19%
     - -0.4
     - +33.4
     - 46.8
   * - t3
     - every gated flop three cells below its gate; regions at every level; own delays read on a first tree
     - 502
     - 322
     - 396.2
     - 188.9
     - 1.043
     - 0.376
     - 15.12%
     - +1.8
     - +37.9
     - 62.9
   * - t4
     - and rounds that move a sink one level at a time, keeping the best
     - 507
     - 322
     - 355.9
     - 118.0
     - 1.062
     - 0.395
     - 15.37%
     - +1.8
     - +37.1
     - 62.9
   * - t5
     - child clones of 16 flops; a buffer of three sinks or fewer is a BUFx4
     - 509
     - 386
     - 377.4
     - 117.5
     - 1.037
     - 0.355
     - 14.50%
     - +3.3
     - +41.1
     - 48.2
   * - t6
     - BUFx4 branches and BUFx6f leaves above the gates
     - 510
     - 386
     - 395.2
     - 118.1
     - 0.994
     - 0.312
     - 13.66%
     - +2.4
     - +7.3
     - 48.2
   * - t7
     - the deepest sinks may hang on the root net
     - 507
     - 386
     - 391.1
     - 152.0
     - 1.010
     - 0.327
     - 13.96%
     - -17.3
     - +34.0
     - 48.2
   * - t8
     - the kept round weighs the latest arrival as well as the spread
     - 507
     - 386
     - 365.5
     - 124.2
     - 1.006
     - 0.324
     - 14.04%
     - +3.9
     - +17.6
     - 48.2
   * - t9
     - region drivers BUFx8 with up to 12 sinks, so fewer of them run in idle (chosen)
     - 506
     - 386
     - 369.4
     - 124.1
     - 0.987
     - 0.305
     - 13.55%
     - +3.5
     - +24.0
     - 48.2

Trials t1 to t2b were the same script while its faults were found (a trunk net reaching every sink at 660 ps of
slew, lone sinks passed up to the root, taps that oscillated), and were not measured with the trial script.

What the trials show
--------------------

The insertion delay of the tree is set by its deepest sink: the selector's leaf gate, whose line gates' clones take
433 flops each, at 205 ps below its own clock pin. Hanging it and the other deepest sinks on the root net (t7, t8)
took the latest register from 395 to 366 ps. Walk-storm tree power fell by a fifth from the first trial on, since the
gated subtrees use BUFx4 leaves and BUFx8 branches where the builder used BUFx12 at every level. Idle tree power is
the harder bound, as design review R28 warned: every level above the gates runs in idle, and t4's rounds, which
moved shallow sinks down a level, raised it. The branch and leaf buffers above the gates were made smaller (t6) and
the region drivers smaller and fewer (t9).

Trial t9 is the tree that is routed. Against release 1.0's tree at the same stage it takes 78% of the walk-storm tree
power and 82% of the idle tree power, and its latest register is 126 ps earlier. Its setup after the stage's repair
is +3.7 ps and hold +3.3 ps, and the greatest distance of a port register from the mean arrival is 52.7 ps at SS
with OCV before repair, against sign-off's 55.6 ps.

Tree power with the clock wires
-------------------------------

Run r23 routed t9 and read its tree at 1.366 mW walk-storm and 0.441 mW idle, against 0.987 and 0.305 mW at the tree
stage. The cause was the same as for latency: scripts/power.tcl read the constraints with the clocks ideal before it
estimated the tree stage's wires, so every clock net went into the power analysis with its pins alone. Summed over the
nets above the gates, r23's final database has 244 fF of pins and 303 fF of wire, and the tree stage's estimate of
the same nets, once read with the tree built, 244 and 357 fF. The script now reads the constraints with the tree
built and the clock wires on M5 (commit 2dee351). On r23's own tree-stage database it then reads::

    tree trial: buffers 506, gates 386, insertion 369.4 ps, skew 124.1 ps; walk-storm tree 1.381 mW, idle tree
    0.464 mW, idle ratio 13.90% + 2.0 = 15.90%; hold FF 3.5 ps, shift hold SS 24.0 ps, leaf slew SS 74.4 ps TT 48.2 ps

that is 1.1% above the final walk-storm figure, 5.2% above the final idle figure and 0.5 points above the final idle
ratio. The 2-point offset of runs r10, r12 and r13 came from the missing wires, so from here on no offset is added, and
the columns of the table above understate tree power by the clock wires' share.

The idle tree is set by what runs above the gates: 120 first-level gates, each with 2.2 fF on its clock pin, 102 ungated
flops, and the wire to reach them. The trials below start from r23's stitched database, as t3 to t9 did, and keep
t9's gate structure (386 gates, 240 clones) up to tG. Trials tA to tC ran before the global-route fix below, so their global
route stopped; from tD on, global route ran to the end.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 9 9 9 9 9 10

   * - Trial
     - Change from t9
     - Insertion (ps)
     - Skew (ps)
     - Walk-storm tree (mW)
     - Idle tree (mW)
     - Idle ratio
     - Hold FF (ps)
     - Global route setup / hold (ps)
   * - t9
     - run r23's tree, read again
     - 369.4
     - 124.1
     - 1.381
     - 0.464
     - 13.90%
     - +3.5
     - -12.5 / +5.1 (r23)
   * - tC
     - BUFx4 leaves above the gates
     - 372.8
     - 125.3
     - 1.375
     - 0.458
     - 13.87%
     - -9.2
     - stopped
   * - tA
     - and BUFx4 branches below the whole gates
     - 394.2
     - 152.5
     - 1.327
     - 0.440
     - 13.63%
     - -9.1
     - stopped
   * - tB
     - and a BUFx12f root
     - 393.8
     - 144.8
     - 1.319
     - 0.433
     - 13.37%
     - +3.2
     - stopped
   * - tD
     - as tB, but BUFx8 branches where a branch drives a gate
     - 395.6
     - 149.4
     - 1.344
     - 0.436
     - 13.45%
     - -33.4
     - -3.8 / +4.6
   * - tE
     - as tD with the BUFx16f root
     - 415.7
     - 159.4
     - 1.349
     - 0.442
     - 13.63%
     - -0.9
     - +5.8 / +4.2
   * - tF
     - as tB, with region drivers never the small cell (chosen)
     - 381.7
     - 123.9
     - 1.355
     - 0.468
     - 14.13%
     - -9.1
     - +15.3 / +5.0
   * - tG
     - as tD, with region drivers never the small cell
     - 385.7
     - 139.1
     - 1.350
     - 0.442
     - 13.56%
     - -8.8
     - -20.2 / +5.1
   * - tH
     - as tF, with gate clones of up to 144 flops within 120 um
     - 425.8
     - 173.9
     - 1.291
     - 0.412
     - 13.15%
     - +3.6
     - +3.7 / +5.0
   * - tJ
     - as tF, with gate clones of up to 108 flops within 90 um
     - 381.7
     - 137.7
     - 1.300
     - 0.418
     - 13.27%
     - +3.2
     - +2.7 / +3.7
   * - tM
     - as tF, with every buffer above the gates and below the whole gates in the regular flavour
     - 466.1
     - 197.0
     - 1.317
     - 0.436
     - 13.57%
     - -12.1
     - not read

Against the bounds, the tree stage reads insertion about 5% high, skew about 4% low and idle tree power about 5% high
(t9 against r23). Smaller cells below the whole gates cut walk-storm power by 30 to 50 uW, but make each gate's own
tree slower, and a slower gated tree moves the ungated sinks down the trunk, where they run in idle. tB's deepest
sink hung below the selector's region driver, which the rule for small groups had made a BUFx4 (65 ps on its own), so
tB read 394 ps of insertion and 145 ps of skew. With the region drivers kept at their size, tF has t9's skew and
12 ps more insertion, and gives back the idle power that tB had saved. The hold at FF after the tree stage's repair
is read before global route, which now repairs it: tD to tG reached +4.2 to +5.1 ps there. The tree-stage repair inserted 31 to 54 hold cells in these
trials against 1,615 in t9, and stopped with RSZ-0064 on scan-in paths that global route then repaired.

Global route now steps a gate clone up (ICGx4 to ICGx5, the same clock-pin load) as it steps buffers, at 78 ps at
the slow corner, since r23's five slow pins hung on an ICGx4 clone that its ladder did not hold. Each trial stepped up
that clone (walk.walkers[6].walker.position_gate.gate, 81.2 to 82.5 ps), and the hold repair after it stopped on
EST-0104 (inconsistent parasitics state) in tA to tC: a replaced cell leaves its nets marked for estimation, which only
the placement estimate clears. It now follows the round, and tD to tG ran to the end.

Trial tF is routed in the release run. It was chosen for timing and skew: tG and tD meet the idle estimate at the
tree stage by a few percent but read skew within 4% of its bound and, tG, setup at -20.2 ps at global route. tF is
expected to miss the idle tree bound (0.468 mW at the tree stage, about 0.445 mW final, against 0.424 mW), which
t9 (0.441 mW routed), tC, tE and tF miss as well, and to meet the walk-storm tree bound by about 1%.

Routed in run r24 (runs/release-r24.rst), tF read insertion 360.1 ps and skew 130.5 ps, 1.333 mW walk-storm and
0.445 mW idle, and an idle ratio of 13.72%: the tree stage had read insertion 6% high, skew 5% low, walk-storm power
1.6% high and idle power 5.2% high, as for t9.

After run r24, trials tH and tJ went after the idle tree from the gates' side. Of the 120 first-level gates, 24 are
clones of gates with a port register or a late enable, each with 2.2 fF of clock pin and a branch wire on the tree
that runs in idle. Larger clone groups (tJ: 108 flops within 90 um, 12 fewer clones) keep tF's insertion and cut
the idle tree by 50 uW and the walk-storm tree by 55 uW at the tree stage, at 14 ps more skew. tH's larger groups
still (144 flops within 120 um) took insertion to 426 ps and skew to 174 ps. At the tree-stage
ratios of t9 and tF, tJ would read about 0.40 mW idle, 1.28 mW walk-storm and 145 ps of skew routed. But its port
registers lie up to 71.1 ps from the mean arrival at the tree stage (tF 50.3 ps, which sign-off read as 52.4 ps on
r24), against sign-off's port-skew limit of 55.6 ps, because the port gates' clones grew with the others. A release
run of tJ was started and stopped in its floorplan stage once this was read. Keeping the port gates at 72 flops
within 60 um while the others took larger groups gave tF's tree again, with 240 clones: every gate that is cloned
at the first level clocks port registers, so the clone groups there are held by the port-skew limit, and these trials
leave the idle tree bound missed.

Trial tM took every tree buffer from the low to the regular threshold flavour. It saved 32 uW of idle power at the
tree stage, but the slower cells took insertion to 466 ps, skew to 197 ps and the port registers to 88 ps from the
mean arrival, so it was not pursued.

Trials for the idle tree after run r24
--------------------------------------

Run r24's idle tree, split by instance on its final database, takes 49 uW of internal power in its 11 region drivers
(BUFx8, 4.4 uW each), 37 uW in its 20 branch buffers and 22 uW in its 14 leaves, and 292 uW of switching in the
nets that they and the two roots drive. The trials below start from tF and r23's stitched database, as before, and
go after the region drivers and the small buffers above the gates. Port registers is the greatest distance of a port
register from the mean `clk` arrival at the tree stage, at SS with OCV, against sign-off's 55.6 ps (tF 50.3 ps, which
sign-off read as 52.4 ps on r24).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 8 9 9 8 8 8 10

   * - Trial
     - Change from tF
     - Insertion (ps)
     - Skew (ps)
     - Walk-storm tree (mW)
     - Idle tree (mW)
     - Idle ratio
     - Hold FF (ps)
     - Port registers (ps)
     - Global route setup / hold (ps)
   * - tN
     - region drivers BUFx4
     - 420.1
     - 159.1
     - 1.326
     - 0.440
     - 13.60%
     - +2.7
     - 83.6
     - -12.4 / +4.8
   * - tP
     - region drivers of up to 16 sinks (chosen)
     - 383.3
     - 120.9
     - 1.329
     - 0.443
     - 13.62%
     - -5.8
     - 49.9
     - -0.4 / +5.1
   * - tR
     - region drivers of up to 24 sinks
     - 417.1
     - 170.3
     - 1.329
     - 0.443
     - 13.64%
     - -56.2
     - 91.3
     - -36.9 / +5.1
   * - tQ
     - as tP, with top branches of up to 16 sinks
     - 411.7
     - 167.6
     - 1.312
     - 0.425
     - 13.39%
     - +2.9
     - 82.5
     - +11.6 / +4.5
   * - tS
     - as tP, with BUFx2 leaves above the gates and BUFx2 for every buffer of three sinks or fewer
     - 392.8
     - 141.3
     - 1.307
     - 0.432
     - 13.55%
     - +3.1
     - 39.9
     - -9.2 / +5.1
   * - tV
     - as tP, with BUFx2 leaves above the gates
     - 394.2
     - 149.3
     - 1.328
     - 0.442
     - 13.68%
     - +4.3
     - 67.6
     - +3.9 / +5.0
   * - tW
     - as tP, with BUFx2 for the buffers of three sinks or fewer above the gates
     - 392.4
     - 130.6
     - 1.325
     - 0.438
     - 13.51%
     - +3.5
     - 52.9
     - -8.1 / +5.0
   * - tX
     - as tW, with top branches of up to 12 sinks
     - 411.8
     - 175.1
     - 1.307
     - 0.421
     - 13.30%
     - +2.9
     - 83.6
     - -31.1 / +4.8
   * - tU
     - as tP, with six balance rounds
     - 383.3
     - 120.9
     - 1.329
     - 0.443
     - 13.62%
     - -5.8
     - 49.9
     - -8.6 / +5.1
   * - tT
     - as tS, with six balance rounds
     - 392.8
     - 141.3
     - 1.307
     - 0.432
     - 13.55%
     - +3.1
     - 39.9
     - +6.1 / +5.0
   * - tY
     - as tU, where only the worse half of the sinks outside the tolerance move in a round
     - 384.8
     - 122.1
     - 1.335
     - 0.449
     - 13.71%
     - +3.5
     - 47.1
     - +16.3 / +5.1
   * - tZ
     - as tX, with six rounds that move the worse half
     - 402.3
     - 168.5
     - 1.319
     - 0.432
     - 13.47%
     - +3.5
     - 81.9
     - -10.9 / +5.1

Fewer, fuller region drivers are the one change that keeps tF's insertion, skew and port registers: tP's six drivers
take 94 uW of idle power against tF's eleven at 153 uW. Some sinks then move from the region drivers to the
branches below them (207 uW against 157 uW), so the idle tree falls by 25 uW, to 0.443 mW at the tree stage, which
at t9's and tF's ratio of 0.95 reads about 0.421 mW routed against the bound of 0.424 mW. BUFx4 region drivers (tN)
and drivers of 24 sinks (tR) are slower, and the balance then puts the port registers 84 to 91 ps from the mean.

Every other change that saves idle power moves the balance. The rounds of the balance swing: where every sink
outside the tolerance moves, the second round of each trial reads 452 to 473 ps, and the kept round is the first or
the third. Six rounds (tU, tT) kept the same
round as three. Moving only the worse half of the sinks in a round (tY, tZ, a variant of the script that was not
kept) still swung. Top branches of 12 or 16 sinks (tQ, tX, tZ) save 11 to 22 uW more, but the kept assignment then
reads 402 to 412 ps of insertion, 168 to 175 ps of skew and port registers 82 to 84 ps from the mean. BUFx2 small
buffers save 5 uW above the gates (tW) at 10 ps more insertion and port registers at 52.9 ps, 2.7 ps from the limit
before routing. tS and tT are one tree built twice (tT's extra rounds kept the same assignment under other buffer
names), as are tP and tU, and global route read setup 15 and 8 ps apart on them: that is the spread that legalization
alone gives.

Trial tP was routed in run r25 (runs/release-r25.rst) and read insertion 357.3 ps, skew 132.8 ps, 1.309 mW
walk-storm and 0.421 mW idle, every bound met: the tree stage had read insertion 7% high, skew 9% low, walk-storm
power 1.5% high and idle power 5.2% high.
