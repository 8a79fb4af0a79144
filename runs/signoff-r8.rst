Run r8: make signoff from a clean checkout
==========================================

Run r8 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 9ec931b with an empty build
folder, so every stage from synthesis to the GDS, the views, the sign-off command and the project's own checks ran
from committed files. It is the first full run with the scan-input buffers of the stitch stage. The clone sat outside
the folder that holds the locked limits, so sign-off's lock check found nothing to compare and reported not
applicable. The same check passes in ``make test`` from the working checkout.

The whole target took 131 minutes: 15 to the end of global routing, 67 in detailed routing, 10 for the ECO, final
stage and views, 31 in sign-off and 9 in the own checks. Other runs shared the machine during detailed routing. Detailed routing converged to no violations in its seventh pass (19,284, 3,270, 2,149, 87, 14,
6, 6 and then 0).

Sign-off
--------

``SIGNOFF FAIL``: 24 checks passed, slack and electrical failed and clocks stayed open::

    fail setup/func/SS: -0.000864 ns (at least 0), cache_rsp_valid to walk.response_gate.gate_57/ENA;
         6 of 19116 endpoints miss, by 0.003361 ns in all
    fail pending/*: nothing fails under the pending row pmh:electrical: remove the row
    fail port_skew/func/SS/clk: 0.055723 ns (at most 0.05555), stride.port_valid$_SDFF_PP0_/CLK at 0.215,
         mean 0.2707; 1 of 1226 port registers over

The electrical failure is the pending row for ``scan_in[2]``, which now has its buffer, so the row was removed. The
port register skew is unchanged from r7e. The setup miss is new. The path runs from ``cache_rsp_valid``, through
its port buffer and three buffers that fan it out to the 32 clones of the response register's gate, into a clone's
enable. The flow's own view of the routed database read +2.5 ps on the same database, 3.4 ps above sign-off's.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Figure
   * - check-floorplan
     - PASS
     - 8 of 8, utilization 54.22%, aspect 1.200
   * - check-cells
     - PASS
     - 98.6% of 8,384 flops gated, 0.8% SLVT, 45,389 cells (90.8% of the planned 50,000)
   * - scan-shift
     - PASS
     - 16 chains, 8,380 flops in their places, 1,001 clock gates open
   * - reset-xcheck
     - PASS
     - RTL and final netlist
   * - power
     - FAIL
     - idle 38.5% and partial load 53.4% of walk-storm (6.77 mW), as in r7e
   * - ir
     - not run, then PASS
     - make skipped it because it depended on the power target, whose ratio check failed. Run by hand on r8's
       power tables: 1.42% (VDD) and 1.44% (VSS) at 1.25 times walk-storm power. The target now depends on the
       final database only.

ECO on r8 (r8e)
---------------

The ECO stage of commit 9ec931b passed its margins to the timer in ns while the session works in the SDC's ps, so its
hold pass looked only at paths under 0.005 ps. It found the two that were negative and missed the rest. With the
margins in ps, the stage read setup as -1,144 ps after its own swaps, while a fresh session with the same swaps and
parasitics read +16.9 ps. The stage therefore now gathers both lists of cells before any swap and checks the result
in the session that applies them. It also gained a setup pass: a regular-flavour logic cell on a path under 8 ps of
setup takes the low flavour where hold through it has 10 ps to spare. On r8's routed database it swapped 48 cells::

    routed_setup_wns_ps 2.5
    routed_hold_wns_ps -3.7
    threshold_swaps 48
    eco_setup_wns_ps 16.9
    eco_hold_wns_ps 1.3

``signoff run signoff/pmh.toml --only slack,clocks,electrical -j 4`` on r8e took 22 minutes. Slack passed 84 of 84,
with setup at +16.9 ps and hold at +1.3 ps. The port register skew stayed at 55.7 ps, and electrical failed only on
the pending row of ``scan_in[2]``, which that checkout still listed. The other checks were not run on r8e.
