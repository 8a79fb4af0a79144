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
chain 15 scan input at -17.2 ps (sign-off read -14.3 ps on r20), and 32 other port-fed ``pclk`` endpoints under 20 ps.
A leaf buffer chain that would bring the new registers to the mean was weighed and dropped: a register at the mean
becomes the reference itself, and registers later than it put 40 to 90 ps of skew on the paths into them, about 40
delay cells against the goal of 160 cells added. The edit now puts delay cells ahead of every ``pclk`` register
with a port in its fan-in while its hold slack is under 5 ps, the margin that release 1.0 keeps on routed wires: 18
delay cells in all, 149 cells added.

ECO routing
-----------

Held special wires (runs r18 to r20) left the corner-spacing faults, because the router does not check that rule
against fixed shapes. Run r21 routes the edited database with every wire an ordinary routed net: 81 nets of release
1.0 lose their wires in the edit (the nets that gained or lost a pin) and the new nets have none.
