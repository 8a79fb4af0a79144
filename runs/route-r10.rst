Run r10: gated clock tree and balanced port registers
=====================================================

Run r10 is ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` at commit 20b9143, in a checkout beside the working one.
Its synthesis, scan, floorplan, power grid, placement and stitch stages were copied from run r9, which ran the same
RTL and scripts for those stages from an empty build folder at commit e10933a, so the stamps matched and the flow
started at the clock tree. Run r9 itself was stopped in detailed routing to give r10 the machine. It carries the RTL
change of commit e10933a (macro clock gates and the selector's parent gate), the clock tree of runs/clock-gating.rst
and the port-register buffers of commit 20b9143.

Clock tree and global route
---------------------------

The 149 gates of the netlist became 125 whole gates with trees of their own, 9 macro gates and 15 cloned gates with
71 extra clones. One macro gate, the register file's, was pushed away from its pins and became ICGx8DC. The stage
then put 70 buffers on the clock pins of early port registers, which brought the largest distance from the mean to
26.2 ps in its estimate::

    setup_wns_ps 3.9
    hold_wns_ps 2.7
    cells 47058
    clock_buffers 798
    clock_gates 149 cloned_gates 71 whole_gates 125 macro_gates 9 far_macro_gates 1 port_registers 1326
    port_clock_buffers 70 port_skew_before_repair_ps 26.2

Global route ended without overflow, with setup at +2.5 ps and hold at -4.0 ps, which the ECO stage repairs. The
power script on the clock-tree database estimated idle at 14.8% and partial load at 34.7% of walk-storm (5.01 mW).
The same scripts without the port-register buffers read 14.0% on an earlier placement of the same RTL, so the 70
buffers, which run in idle, cost about 0.8 points of the idle ratio.

Detailed routing
----------------

Detailed routing converged more slowly than in r8, with 22,659, 3,869 and 3,089 violations after the first three
passes against 19,284, 3,270 and 2,149.
The fourth pass left 98, the guide-tile passes 13 and 13, and the stubborn-tile pass none. Detailed routing took
2 hours 15 minutes at seven threads, against 67 minutes in r8, although for its first 10 minutes it shared the
machine with run r9's routing.

ECO and final stage
-------------------

The routed database read -10.0 ps of setup and -5.1 ps of hold in the flow's view. The ECO stage swapped 14 cells to
the low flavour and took setup to +23.8 ps. It found no cell to swap for hold, because the paths under its margin are
scan paths from one flop's QN straight into the next flop's SI, with no cell between::

    lookup.fill_entry[352]$_DFF_P_/QN -> lookup.walk_fill_data[33]$_DFFE_PP_/SI   -5.1 ps at FF
    launch clock 171.9 ps, capture clock 210.1 ps

The chains were stitched by location before the tree was built, and two neighbours on one chain can now sit below
different gated trees, whose latencies differ by up to 40 ps. A hold buffer on each such SI net needs the router, so
these misses stay open. The final stage read setup +23.8 ps, hold -5.1 ps (-28.3 ps in all), 47,680 cells and
7,155 um2 of cell area.

Own checks
----------

The own checks ran beside the views and sign-off, on the final database.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Figure
   * - check-floorplan
     - PASS
     - 8 of 8, utilization 53.96%, aspect 1.200
   * - check-cells
     - PASS
     - 98.6% of 8,384 flops gated, 0.7% SLVT, 47,678 cells (95.4% of the planned 50,000)
   * - scan-shift
     - PASS
     - 16 chains, 8,380 flops in their places, 220 clock gates open
   * - reset-xcheck
     - PASS
     - RTL and final netlist
   * - power
     - FAIL
     - walk-storm 5.40 mW, idle 0.91 mW (16.8%, limit 15%), partial load 1.95 mW (36.2%, limit 40%)
   * - ir
     - PASS
     - 1.16% (VDD) and 1.38% (VSS) at 1.25 times walk-storm power

Against r8, walk-storm cell power fell from 6.77 to 5.40 mW, idle from 2.60 to 0.91 mW and partial load from 3.61 to
1.95 mW. The macros' Liberty power in the walk-storm window fell from 25.4 to 9.0 mW, because a macro's clock now
runs only on an access, so sign-off counts 45.0 mW of macro power against 61.4. In idle the ungated flops' clock
pins take 0.13 mW, the clock pins of the clones 0.07 mW, the 70 port-register buffers 0.05 mW and the tree above them
most of the rest. Idle power is still 1.8 points over its limit. The next steps would be gating the ungated flops of
each unit behind a gate of their own and delaying the early port registers with fewer, slower cells.

Sign-off
--------

``signoff run signoff/pmh.toml -j 8 --record`` took 22 minutes and wrote runs/signoff.csv. 26 checks passed, among
them lock, equiv, lvs, drc, gatesim, bench, mutants, coverage, ir, power, electrical and sdc. Slack failed on hold and
clocks stayed open::

    fail hold/func/FF: -0.005117 ns (at least 0), lookup.fill_entry[352]$_DFF_P_/QN to
         lookup.walk_fill_data[33]$_DFFE_PP_/SI; 14 of 18329 endpoints miss, by 0.0283 ns in all
    fail port_skew/func/SS/clk: 0.071084 ns (at most 0.05555), apb.replay_occupancy[5]$_SDFF_PP0_/CLK at 0.2542,
         mean 0.3252; 368 of 1226 port registers over
    fail slew/func/TT: 71.483 ps (at most 60), apb.event_pb_hit$_SDFF_PP0_/CLK; 4 of 8384 pins over

Setup passed at +17.2 ps. The port register skew is worse than r8's 55.7 ps although the clock-tree stage's estimate
read 26 ps: the routed trees below the whole gates and clones came out later than the placement estimate, and the
mean moved with them, so 368 registers now lie outside the window. The buffers were sized at the clock-tree stage
only. Sizing them again on the routed database, as an ECO that reroutes the clock pins, or keeping port registers
on clones of equal depth, are the next steps. The four slow clock pins were not analysed before landing.
