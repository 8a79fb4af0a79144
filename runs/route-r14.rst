Run r14: hold closed in the ECO
===============================

Run r14 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a checkout of commit 0ecaad7. Its stages from
synthesis to detailed routing were copied from run r13: the commits since r13's aa5b55a changed only the ECO stage
and records, so the stamps matched and the flow started at the ECO. Run r14a is the first ECO at commit 58329cc,
which stopped in routing.

Hold after routing
------------------

Run r13 missed hold by 4.0 ps on three scan hops from one flop's QN straight into the next flop's SI. Global route
had read +8.4 ps on the worst of them. Routed, both clocks arrived earlier than global route had estimated, the
launching one by 23.0 ps and the capturing one by 12.8 ps::

    stride.port_vpn[15]$_DFF_P_/QN -> stride.read_vpn[5]$_DFF_P_/SI at FF
                   launch clock   capture clock   slack
    global route      172.9 ps       194.5 ps     +8.4 ps
    routed            149.9 ps       181.7 ps     -4.0 ps

The launching flop hangs on a clone of the stride port gate, whose net to its local buffers carried 17.5 fF at
global route and 11.9 fF routed, and the capturing one under the stride read gate's own short tree. Global-route
parasitics overstate the longer wires more. Over the 8,380 scan
inputs, routed hold fell up to 32 ps below the global-route figure, so a larger hold margin at global route would
have put delay cells on most hops.

The ECO of r14a put the smallest HB cell that covered the shortfall in front of each of the 54 endpoints under the
5 ps margin that no swap could lift (50 HB1xp67, 4 HB2xp67), legalized only those cells and routed the touched nets
again. The router read 1,008 and then 826 violations after its first two passes over the whole block, each over
20 minutes at eight threads, and stopped in the third::

    [ERROR DRT-1231] Pin walk.walker_wdata\[145\]$_DFF_P_/SE does not have access point

The ECO of r14 changes no wire. For each endpoint still short after the data-path swaps, the cells of its capture
clock, from the register up to five levels, take the next faster flavour one at a time, and each swap stays only if
it lifts the endpoint by at least 0.5 ps and costs neither the worst hold, the hold total nor setup. 30 clock cells
changed: 19 BUFx12 of gated trees and one of the two trunk buffers below the root (L to SL), six port-register clock
buffers and one local buffer (BUFx4, R to L or SL), and three gates (ICGx4, R to L or SL). The ECO took 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r13
     - r14
   * - ECO, hold in the flow's view
     - -14.9 ps, 19 data-path swaps
     - -3.7 ps, 19 data-path and 30 clock swaps
   * - Final stage, setup and hold
     - +12.3 ps, -4.0 ps
     - +12.6 ps, +0.9 ps
   * - Sign-off setup, func at SS
     - +12.3 ps
     - +9.2 ps
   * - Sign-off hold, every mode at FF
     - -4.0 ps (3 endpoints, 4 in shift)
     - +0.9 ps
   * - Port-register skew, clk at SS
     - 29.3 ps
     - 31.4 ps
   * - Clock-pin slew at TT
     - 58.1 ps
     - 58.1 ps
   * - Cells, cell area
     - 47,281, 7,112 um2
     - 47,281, 7,112 um2
   * - SLVT share
     - 0.7%
     - 0.7% (351 cells)
   * - Walk-storm, idle, partial load (scripts/power.py)
     - 5.28, 0.82, 1.86 mW
     - 5.29, 0.82, 1.86 mW
   * - Idle and partial-load ratios
     - 15.5%, 35.2%
     - 15.5%, 35.2%
   * - IR at 1.25 times walk-storm (scripts/ir.py)
     - 1.16%, 1.38%
     - 1.16%, 1.38%

The flow's view frees the scan and test pins in one session, and its one path left under zero, scan_in[4] into
apb.counter[126], is a chain head that sign-off times in ``shift`` only, with the port's budget. Sign-off's worst
hold is +0.9 ps at FF on another scan hop, walk.replay.arrival_id[1] into the SI of walk.pdc.walker_vpn[205].
Sign-off's setup fell by 3.1 ps, to +9.2 ps on cache_req_ready into the enable of a snoop line gate, while the flow's
two-corner view, which the ECO's guard reads, rose by 0.3 ps.

Sign-off and own checks
-----------------------

``SIGNOFF PASS pmh: 28 passed`` in 35 minutes. The floorplan, cell, scan-shift, reset and IR checks passed. The
power check failed on idle at 15.5% of walk-storm (0.819 of 5.287 mW), the one open target. The trials of
runs/clock-clusters.rst show that larger leaf clusters do not lower it once every leaf meets the slew threshold.
