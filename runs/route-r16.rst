Run r16: signed off
===================

Run r16 is ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in a clean checkout of commit 0bd9ec4 with an empty
build folder, on the RTL of commit 83a4ca0. While detailed routing ran, the checkout moved to commit 8d285dd, which
changes only the ECO script and records; the ECO stage and everything after it ran at 8d285dd. The ECO script is
an input of no stage before the ECO, so every stage of r16 is the one that ``make signoff`` builds from a clean
checkout of 8d285dd at ten threads.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Stage
     - Minutes
     - Figures
   * - Synthesis to placement
     - 11
     - as r15: the commits since r15 change no input of these stages but the constraint reading, which places
       with ideal clocks as before
   * - Scan stitching, clock tree
     - 6
     - 47,535 cells; setup -0.4 ps and hold +3.0 ps on placement wires; 7 split leaves, 149 port-register clock
       buffers
   * - Global route
     - 5
     - 293 buffers on 154 nets for slew at the 40% margin, 144 and then 44 hold buffers; one clock driver
       upsized (the split leaf's BUFx4 to BUFx8, its worst register clock pin at 91.0 ps SS before), worst register
       clock pin 73.1 ps SS after; setup -16.5 ps (bist_active to the PDC tag macro), hold -3.2 ps, no overflow
   * - Detailed route
     - 94
     - 19,512, 2,733 and 2,111 violations after the first passes, none after the last
   * - ECO
     - 2
     - routed setup -4.1 ps and hold -6.8 ps in the flow's view; 59 data cells one flavour faster for setup
       (44 regular to low, 15 low to super-low), 8 to the regular flavour for hold, 42 clock cells one flavour
       faster for hold; setup +14.4 ps, hold +2.8 ps
   * - Final stage, views
     - 7
     - 48,022 cells, 7,204 um2; setup +15.1 ps, hold +2.8 ps; no router marker
   * - Sign-off, own checks
     - 30
     - below

Sign-off
--------

``signoff run`` gives **SIGNOFF PASS**, 28 checks passed; frozen, antenna, rebuilt, levels, faults and record have
nothing to judge in this configuration. The recorded figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r15
     - r16
   * - Setup, SS, worst of func, capture and mbist
     - -1.7 ps
     - +13.1 ps, cache_req_ready to walk.request_gate ENA
   * - Hold, every mode, FF
     - +0.4 ps
     - +2.8 ps, a scan hop in the walkers
   * - Output hold, shift, FF
     - -16.3 ps at scan_out[2]
     - +20.0 ps, worst at bist_done
   * - Port-register skew, clk, SS
     - 48.6 ps
     - 40.3 ps (limit 55.6)
   * - Clock-pin slew, TT
     - 63.8 ps
     - 45.9 ps
   * - Slew, worst corner
     - 321.4 ps FF on 7 pins
     - 289.1 ps FF, no pin over 320
   * - Sign-off's static IR at walk-storm power
     - 0.50%, 0.45%
     - 0.50%, 0.45% (*estimate*: typical-only macro views)
   * - Mutants, all and control
     - 90%, 90%
     - 90%, 95% (27 of 30, 19 of 20)
   * - Coverage, lines and branches
     - 99.7%, 99.2%
     - 99.7%, 99.2%

The project's own checks
------------------------

All pass: the floorplan check 8 of 8, 98.6% of flops behind clock gates, SLVT 0.6% of cells (301), 48,022 cells,
the shift through all 16 chains on the final netlist, no control output unknown after reset on the RTL and the final
netlist, and power and IR:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r15
     - r16
   * - Walk-storm, partial load, idle (scripts/power.py)
     - 5.37, 1.84, 0.75 mW
     - 5.37, 1.83, 0.74 mW
   * - Idle and partial-load ratios
     - 14.0%, 34.3%
     - **13.8%**, 34.1% (limits 15% and 40%)
   * - IR at 1.25 times walk-storm, bump sources (scripts/ir.py)
     - 1.16%, 1.38%
     - 1.16%, 1.38%

Every power and IR figure counts each macro at its Liberty power plus 4 mW, so all of them are estimates.

Notes for later runs
--------------------

- The clock-driver upsizing at global route comes after the last hold repair: a hold repair after a replaced cell,
  even in an incremental round of its own that had ended, stopped on inconsistent parasitics (EST-0104) in a trial
  on r15's global-route database. The upsized leaf's clock arrives earlier: global route read hold at -3.2 ps,
  and a session on its database found the worst two hops launched by walkers whose control gates hang on that leaf.
  Routed hold was -6.8 ps before the ECO and +2.8 ps after it.
- Global route read -16.5 ps of setup and the routed wires -4.1 ps; the path from ``bist_active`` crosses five
  buffers of its fan-out tree and two long-wire buffers that the slew repair added.
