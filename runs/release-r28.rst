Run r28: release 1.3 with rotating walker grants
===============================================

Run r28 rebuilds release 1.3 from an empty build folder after commit 042dd3e made the walker arbiters rotate. Under a
steady miss stream with the cache port taking one request in four cycles, the lowest-first grants of
``pmh_walk_arb`` left walkers 6 and 7 without a single read, and a LOAD accepted at cycle 155 had no fill 7,992
cycles later while 491 younger requests were filled. The repair adds a mask register to each grant among walkers
(unlocks, demand and replay reads, prefetch reads, the read_locked candidate, end reports, and the PDC's lookups and
offers) and touches both ``pmh_walk_arb`` and ``pmh_pdc``. As for run r27, a new run from synthesis was chosen over
an ECO on r27's database, which in any case had not closed hold. The stages ran as ``make final views THREADS=8`` in
a clean clone of 042dd3e on 2026-12-24, 15:18 to 17:27, without a restart. Sign-off ran at 8003acd, which adds only
the bench test.

Bench
-----

The ``backpressure`` run gained two phases of 8,000 cycles each, with a LOAD of a new page whenever fewer than 24
requests await fills. On the RTL before 042dd3e it fails::

    BENCH FAIL cycle 11929: cache port ready one edge in four: LOAD of vpn 6c5021760 waited 8359 cycles for its fill while 514 younger requests were filled (2 requests waited over 1000 cycles)

In the second phase (fill port ready one edge in sixteen) the old RTL's walkers made 1002, 999, 16, 16, 16, 4, 4 and
4 reads. On 042dd3e both phases pass:

.. list-table::
   :header-rows: 1

   * - Phase
     - Fills
     - Longest fill wait (cycles)
     - Reads by walker 0 to 7
   * - cache port ready one edge in four
     - 521
     - 255
     - 250 250 250 250 250 249 249 249
   * - fill port ready one edge in sixteen
     - 522
     - 393
     - 259 260 260 258 256 256 256 256

The test fails when a fill waits over 1,000 cycles or when a walker makes no read in a phase. The second check alone
does not catch the old RTL in the fill-port phase, where the starved walkers still made four reads each.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run r27
     - Run r28
   * - synthesis, cells
     - 43,431
     - 43,759
   * - floorplan utilization (stage, check)
     - 53.98%, 53.91%
     - 54.44%, 54.37%
   * - placement, setup and hold at 1.0 GHz (ps)
     - -0.5, +3.1
     - +1.6, +3.1
   * - tree, port registers from the mean before repair (ps)
     - 48.1
     - 57.2
   * - tree, setup and hold after repair (ps)
     - +0.7, +3.4
     - +1.3, +2.3
   * - global route, setup and hold (ps), overflow
     - +25.0, +5.0, 0
     - +2.9, +3.7, 0
   * - detailed route, violations, wire (um)
     - 0, 393,965
     - 0, 395,293
   * - routed, setup and hold (ps)
     - +13.6, -13.0
     - -7.4, -3.6
   * - ECO swaps (clock cells), endpoints left
     - 154 (67), 25
     - 70 (43), 0
   * - final, setup and hold (ps), cells
     - +17.3, -0.8, 48,019
     - +21.4, +1.8, 48,961

The only path near zero at global route ran from ``cache_req_ready`` to the enable of walker 7's snoop line gate
(+2.9 ps); the next was 15.5 ps. The 328 more cells come from the mask registers and their muxes, and the larger
netlist filled the held core to 54.4%.

Hold on run r27's database
--------------------------

Run r27 ended with hold at -0.8 ps on one scan path, and its record put this down to a trial timer that disagreed
with a fresh session. Three trials on r27's routed database, run beside this run's stages, show otherwise:

- With a full timing update before each trial (``sta::delays_invalid``), the ECO stage chose the same 154 swaps and a
  fresh session timed them at -0.8 ps again. The trial timer was right. The trial rule keeps a clock swap that lifts
  its endpoint as long as the worst hold, the hold TNS and setup do not get worse, so a swap that lifts one endpoint
  by more than it sinks another below zero is kept. That is how ``gate_leaf_145`` was swapped.
- A rule that also forbids any loss of hold TNS on the other endpoints kept 51 clock swaps, left 7 endpoints under
  zero, and ended at -1.6 ps of hold and +5.3 ps of setup. It was not adopted.
- Hold buffers on the swapped database: ``repair_timing -hold`` put 10 buffers on 13 endpoints and global route
  rerouted 11 nets, but ``detailed_route`` then worked over the whole block (729,212 violations at 30% of its first
  pass, 23 GB) and was stopped. It was not adopted either.

Run r28's ECO stage left no endpoint under zero with the rule unchanged, so the flow keeps it. The rule's weakness
stays listed in the README.

Sign-off
--------

``signoff run`` with ``--record`` ran at commit 8003acd on both configurations, beside ``make -k own-checks``, each
with its own ``--out`` as ``make signoff`` gives them. Setup, hold, bench, gatesim, equivalence, crossings, DRC, LVS,
IR, power, coverage and mutants pass at both grades (setup +72.5 ps at 900 MHz and +21.4 ps at 1.0 GHz, hold +1.8
ps). Both fail on port skew, and 900 MHz also on the walk-storm clock power::

    fail port_skew/func/SS/clk: 0.057361 ns (at most 0.05555), cache_req_addr[37]$_DFFE_PP_/CLK at 0.3522, mean 0.2948; 26 of 1226 port registers over
    fail clock_power_mw: 1.2536 (at most 1.2069)
    SIGNOFF FAIL pmh (not signed off): 27 passed; failed: clocks, goals
    SIGNOFF FAIL pmh_1ghz (not signed off): 28 passed; failed: clocks

At 1.0 GHz 164 of the 1,226 port registers lie over 50 ps from the mean. The tree stage had already read 57.2 ps for
the port registers before repair (48.1 ps in run r27), and the register skew and insertion came out as in run r27.

The own power check fails as well::

    ratio idle/walk_storm 16.09% at 900mhz (limit 14.5%) FAIL
    clock walk_storm 1.396 mW at 900mhz (bound ... 1.350 mW) FAIL (estimate)
    clock idle 0.505 mW at 900mhz (bound ... 0.424 mW) FAIL (estimate)

Against run r26 the idle workload's sequential power rose from 0.135 to 0.196 mW and its tree from 0.446 to 0.505
mW. The 56 flops of the seven rotation masks of 042dd3e had been written with a plain enable, so they are clocked
every cycle outside any clock gate, unlike every other register group of the RTL. Commit 4513263 puts each mask
behind a gate of its own, enabled by reset or by its update. The other own checks pass: floorplan, pins, cells
(97.8% of flops gated, 2.6% SLVT, 48,959 cells), scan shift through all 16 chains, reset X-check, IR (VDD 1.16%,
VSS 1.38% at 1.25 times walk-storm), and the clock tree (greatest insertion 370.1 ps, register skew 148.8 ps).

Mutants pass at 90% and 95%, with survivors 2, 17, 23 and 25 in the general draw and 99 and 108 in the control
draw. The draw follows the RTL, so its numbers differ from run r27's.

Run r28 is therefore not signed off, and run r29 rebuilds the block on 4513263.
