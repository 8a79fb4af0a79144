Run r29: release 1.3 with the rotation masks gated
==================================================

Run r29 rebuilds release 1.3 from an empty build folder at commit 4513263, which puts each of the seven rotation
masks behind a clock gate of its own (runs/release-r28.rst). The stages ran as ``make final views THREADS=10`` in a
clean clone on 2026-12-24, 17:41 to 19:35, without a restart. Sign-off ran in the same clone at 4513263, every
stage up to date by content.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r28
     - Run r29
   * - placement, setup and hold at 1.0 GHz (ps)
     - +1.6, +3.1
     - +2.6, +3.1
   * - tree, port registers from the mean before repair (ps)
     - 57.2
     - 55.2
   * - tree, setup and hold after repair (ps), clock gates
     - +1.3, +2.3, 148
     - -1.7, +2.4, 155
   * - global route, setup and hold (ps), overflow
     - +2.9, +3.7, 0
     - +12.5, +3.5, 0
   * - detailed route, violations, wire (um)
     - 0, 395,293
     - 0, 383,496
   * - routed, setup and hold (ps)
     - -7.4, -3.6
     - -3.1, -6.2
   * - ECO swaps (clock cells), endpoints left
     - 70 (43), 0
     - 105 (51), 0
   * - ECO, setup and hold (ps)
     - +20.1, +1.8
     - +25.3, +1.6

Global route upsized one clock driver (``gate_leaf_265_split_707``, 80.3 ps of slew).

Port registers at the tree stage
--------------------------------

Both runs leave the port registers over 50 ps from their mean at the tree stage, against 48.1 ps in run r27 on the
same tree settings. Two changes to flow/cts.tcl were tried on run r29's stitched database and not kept:

- After balancing, a sink whose port registers lay over 38 ps from the mean moved one level towards it, for three
  rounds, keeping the best. The port skew read 55.7, 77.6, 51.1 and 76.5 ps over the rounds, since a level is 60 to
  100 ps and each move overshoots, and the kept round gave 51.6 ps after repair.
- With a move made only where the level step, read on the present tree, brings the sink's port registers nearer the
  mean, no sink moved. The late and the early port registers lie under the same sinks, so the spread is inside the
  gated subtrees, not between the taps.

A third change, in the ECO stage, swapped the flavour of the clock cells of the port register furthest from the mean
on run r28's routed database. Its own measure of the port registers read 76.9 ps where sign-off reads 57.4 ps, and
it found one swap, so it was not kept either.

Sign-off
--------

``signoff run`` with ``--record`` ran on both configurations at 4513263, beside ``make -k own-checks``, each with
its own ``--out`` as ``make signoff`` gives them (19:35 to 20:20). Every check but one passes at both grades. Setup
is +84.7 ps at 900 MHz and +25.9 ps at 1.0 GHz, hold +1.6 ps at FF, the walk-storm clock power 1.168 mW against
1.207 mW, register skew 150.0 ps and clock-pin slew 56.6 ps. Mutants catch 26 of 30 and 17 of 20, coverage is
99.75% of lines and 99.25% of branches. The one failure is port skew::

    fail port_skew/func/SS/clk: 0.05841 ns (at most 0.05555), cache_req_valid$_SDFFE_PP0P_/CLK at 0.2436, mean 0.302; 3 of 1226 port registers over
    fail port_skew/func/SS/clk: 0.05841 ns (at most 0.05), cache_req_valid$_SDFFE_PP0P_/CLK at 0.2436, mean 0.302; 17 of 1226 port registers over
    SIGNOFF FAIL pmh (not signed off): 27 passed; failed: clocks
    SIGNOFF FAIL pmh_1ghz (not signed off): 28 passed; failed: clocks

Run r28 missed it on late registers of the request port (cache_req_addr at +57 ps). Run r29 misses it on early ones
(cache_req_valid at -58 ps), so the request port's registers are spread over the gated subtrees of one tree.

Own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Run r28
     - Run r29
   * - idle / walk-storm standard-cell power, 900 MHz and 1.0 GHz
     - 16.09%, 16.12% (fail)
     - 13.61%, 13.60%
   * - partial load / walk-storm
     - 36.82%, 36.25%
     - 35.35%, 34.73%
   * - walk-storm and idle clock tree at 900 MHz (mW)
     - 1.396, 0.505 (both fail)
     - 1.306, 0.431 (idle over 0.424)
   * - walk-storm leakage (uW)
     - 37.2
     - 41.5
   * - flops behind clock gates, SLVT, cells
     - 97.8%, 2.6%, 48,959
     - 98.4%, 3.0%, 48,531
   * - greatest clk insertion, register skew at SS (ps)
     - 370.1, 148.8
     - 403.2, 176.5 (both fail)
   * - IR at 1.25 times walk-storm, VDD and VSS
     - 1.16%, 1.38%
     - 1.16%, 1.38%

The floorplan check (utilization 54.47%), the pin check, scan shift through all 16 chains and the reset X-check pass.
The gated masks bring the idle ratio back to run r26's 13.7%. The clock tree's insertion and register skew, which
passed in run r28, fail on this run's tree, and the idle tree stays 7 uW over its bound, as in runs r26 and r27.

Mutants
-------

The draw follows the RTL. Survivors are 2, 17, 23 and 25 in the general draw and 99, 100 and 101 in the control
draw. Survivor 101 takes reset off the enable of the unlock mask's clock gate, so the mask keeps its value across a
reset. Any mask value gives a rotating grant, and the order among walkers is free at the ports (Hedgehog-PMH
Interface, Requests that meet), so no test at the ports can tell. Survivors 23 (the level bit of a PDC offer inverted
for one walker) and 100 (``table_clear`` taken out of the PDC's drop at its write) were not analysed in this run and
stay listed without a new test.

Not run
-------

``--release`` was not run, since both configurations fail. The integration notes still give run r26's clock tree,
scan, power, IR and timing-model figures, and ``make model-arcs`` was not run on this database.
