Run r21: release 1.0 rebuilt, and the ECO of release 1.1 routed on the whole database
====================================================================================

Run r21 rebuilds release 1.0 from a clean build folder on a new machine and runs the ECO of release 1.1 on it, with
the two fixes that follow run r20 (runs/eco-r19.rst): hold on every ``pclk`` register with a port in its fan-in, and
detailed routing of the whole edited database instead of held special wires. Every stage ran at ten threads.

Release 1.0 rebuilt
-------------------

``make final views`` ran at commit d128ee0 into an empty build folder, and ``make signoff ECOS=
SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` (release 1.0's part of ``make signoff``) at commit e4ad1a4, which changes only
the ECO's scripts and the documents, so no input of a release 1.0 stage. Synthesis to the last view took 1 h 45 min
(detailed routing 78 min).

Every figure that the stages and sign-off print equals run r17's: 43,474 cells after synthesis, the one clock driver
upsized at global route (BUFx4 to BUFx8 at 91.0 ps SS), routed setup -4.1 ps and hold -6.8 ps before the
threshold-swap ECO, +15.1 and +2.8 ps after it. Sign-off gives **SIGNOFF PASS** (29 passed), setup +13.087 ps and
hold +2.809 ps, and its ``--record`` run left runs/signoff.csv unchanged, so its 17 recorded figures (wire length
379,900 um and power 48.282 mW among them) equal r17's. ``--release`` then gives **SIGNOFF PASS** with 30 checks, and
every own check passes. The router's progress lines differ from those recorded for r16 (13,660, 2,486 and 1,914
violations after its first three passes, against 19,512, 2,733 and 2,111), so the database could not be compared
byte for byte with r17's, which this machine does not hold; the router converged to none in its eighth pass.

ECO hold
--------

The twelve new ``pclk`` registers hang on the early branch of ``bist_done`` (74.1 ps mean arrival at SS in the edit's
placement view, against 144.0 ps for release 1.0's 91 ``pclk`` registers), so the port budgets' reference pin moves
from ``apb.scratch[10]`` to ``apb.held_wdata[1]``. On the global-route database of release 1.0 the edit read the
chain 15 scan input at -17.2 ps (sign-off read -14.3 ps on r20), and 29 other port-fed ``pclk`` endpoints under 20 ps.
A leaf buffer chain that would bring the new registers to the mean was weighed and dropped: a register at the mean
becomes the reference itself, and registers later than it put 43 to 92 ps of skew (placement view) on the paths into them, an estimated 40
delay cells against the goal of 160 cells added. The edit now puts delay cells ahead of every ``pclk`` register
with a port in its fan-in while its hold slack is under 5 ps, the margin that release 1.0 keeps on routed wires: 18
delay cells in all, 149 cells added.

ECO routing
-----------

Held special wires (runs r18 to r20) left the corner-spacing faults, because the router does not check that rule
against fixed shapes. Run r21 routes the edited database with every wire an ordinary routed net: 81 nets of release
1.0 lose their wires in the edit (the nets that gained or lost a pin) and the new nets have none.

The router's own schedule stopped twice in its third pass (incremental, workers offset by five gcells) with DRT-1231,
as the plain route on r20's database had in the last session:

.. code-block:: text

   pass 1: Completing 100% with 1714 violations.
   pass 2: Completing 100% with 1084 violations.
   [ERROR DRT-1231] Pin lookup.fill_entry\[690\]$_DFF_P_/SE does not have access point
   (that net unrouted, run again: 1717, 1084, then)
   [ERROR DRT-1231] Pin lookup.miss_vpn\[72\]$_DFF_P_/SI does not have access point

Neither net had been touched by the ECO, and the second pin lies 20 um from the nearest new cell, so unrouting the
named nets does not remove the cause. ``eco/bist_map/route.tcl`` now runs the router's passes one at a time
(``detailed_route -single_step_dr`` and ``drt::step_dr``) with its own costs and rip-up modes, less the passes at
offset -5. The build was then redone by make at commit 996b515 from the edit onwards. The router went to no
violation in its seventh pass, in about 42 minutes at ten threads:

.. code-block:: text

   pass {7  0 3  8  0  8 0.95 3 1}: 1801 violations
   pass {7 -2 3  8  8  8 0.95 3 1}: 1097 violations
   pass {7  0 8  8 32 16 0.95 0 0}: 36 violations
   pass {7 -1 8  8 32 16 0.95 0 0}: 5 violations
   pass {7 -2 8  8 32 16 0.95 0 0}: 1 violations
   pass {7 -3 8  8 32 16 0.95 0 0}: 1 violations
   pass {7 -4 8  8 32 16 0.95 0 0}: 0 violations

This is the third attempt at the corner-spacing faults, and it closes them: sign-off's routing check passes 7 of 7
and its DRC deck finds no M2.S.6 or M3.S.6 in its windows.

Sign-off
--------

``make ECO=bist_map signoff SIGNOFF_ARGS=--record`` at commit 996b515 passed every check but for the four rows of
signoff/pending (routing, drc, slack, record), under which nothing failed any more, and wrote the ECO's row of
runs/signoff.csv. With the rows removed (commit e2cd672), ``signoff run signoff/pmh_bist_map.toml`` on the same
database and ``--release`` both give **SIGNOFF PASS**, 31 checks passed. The own checks of the same ``make`` run
pass on the ECO database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.0)
     - r21 (ECO)
   * - setup, func, capture and mbist, SS / TT / FF (ps)
     - +13.1 / +127.7 / +185.1
     - +12.8 / +127.3 / +184.7
   * - setup, shift, SS / TT / FF (ps)
     - +66.3 / +362.4 / +502.3
     - +57.8 / +356.1 / +497.3
   * - hold, func, capture and mbist, SS / TT / FF (ps)
     - +5.6 / +9.5 / +2.8
     - +5.7 / +9.8 / +2.3
   * - hold, shift, SS / TT / FF (ps)
     - +5.6 / +9.5 / +2.8
     - +5.7 / +7.9 / +2.3
   * - cells added, removed, moved, resized; nets rerouted ([frozen] and goals)
     - \-
     - 149, 0, 0, 0; 965
   * - cells (check_cells), SLVT, flops behind gates
     - 48,022, 0.6%, 98.6%
     - 48,169, 0.6%, 98.4%
   * - scan chains
     - 552 to 553, chain 15 89
     - chain 1 560, chain 2 554, chain 15 101, the rest as r17
   * - idle, partial load (scripts/power.py, *estimate*)
     - 13.8%, 34.1%
     - 13.8%, 34.1%
   * - IR at 1.25 times walk-storm (scripts/ir.py, *estimate*)
     - VDD 1.16%, VSS 1.38%
     - VDD 1.16%, VSS 1.38%
   * - clk insertion at SS, least / greatest, skew (ps)
     - 185.0 / 461.8, 276.8
     - 186.3 / 463.1, 276.7
   * - pclk insertion at SS, least / greatest, skew (ps)
     - 58.1 / 154.2, 96.1
     - 58.3 / 164.5, 106.2
   * - wire length (um), sign-off power (mW)
     - 379,898, 48.28
     - 382,136, 48.29

The clock tree keeps its 1,018 buffers and 168 gates. The latest ``pclk`` arrival is 10 ps later than r17's, with
twelve registers added on one branch, and the port-budget reference pin of ``pclk`` moves as described above; hold
on every ``pclk`` port path still holds at the corners. runs/eco.png is the placement of r21's database with the 149
ECO cells in magenta.

Not done in this run: the ECO database was not compared with r20's, and r21's own build was not repeated, so that the
ECO stage's repeatability at ten threads rests on the router's fixed thread count, not on a second run.
