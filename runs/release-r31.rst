Run r31: release 1.3 with a shorter idle clock tree
===================================================

Run r31 builds release 1.3 from an empty build folder at commit 7f9b2e2, whose only change from run r30's inputs
is ``CTS_TOP_BRANCH_FANOUT`` 12 instead of 10 in flow/config.mk. Synthesis to scan stitching ran at ten threads
(``make signoff THREADS=10`` at ecd5a51, whose stage inputs up to stitching equal 7f9b2e2's by content), the tree
stage at four threads and every later stage at ten. The tree stage was then run again at ten threads from the same
stitched database, and its database has the same SHA-256.

Cause
-----

Run r30 met every sign-off check and every own check but one, the idle clock tree at 0.432 mW against release 1.2's
bound of 0.424 mW at 900 MHz. Split by instance at the tree stage (1.0 GHz, placement wires), the idle tree is the
switching and internal power of the cells above the gates: 24 top branch buffers over the gate clones (230 uW), the
five region drivers (104 uW), the 11 leaves of the ungated registers (80 uW), the clock pins of the 391 gates (46 uW)
and the root (33 uW). A BUFx4 branch buffer over 5 to 9 gate clones costs about 10 uW in idle, most of it on its own
output net.

Fix
---

Each top branch buffer takes up to 12 sinks within 60 um, so the tree stage builds five fewer of them. The larger
branches delay the gates below them, which moves the balance, and the ECO stage's clock-cell swaps take that up on the
routed tree. A trial with region drivers over 20 sinks instead of 16 read 0.500 mW in idle against 0.495 mW and was
not kept.

::

    make tree-trial, 1.0 GHz, placement wires
    r30 tree:  insertion 387.8 ps, skew 135.4 ps, port registers 49.5 ps; idle tree 0.495 mW, idle ratio 13.74%
    r31 tree:  insertion 398.8 ps, skew 146.2 ps, port registers 63.2 ps; idle tree 0.481 mW, idle ratio 13.53%

    eco.txt
    tree_swaps 5
    tree_port_skew_ps 52.6 to 49.9
    tree_insertion_ps 397.7 to 376.7
    tree_register_skew_ps 164.1 to 138.2
    tree_setup_wns_ps 9.7
    tree_hold_wns_ps 0.5

The five swaps are the root buffer and one west branch buffer to super-low, one gate leaf to low, and one gated leaf
and one gate branch to regular. The ECO stage stopped at 49.9 ps of port skew at SS, above its own aim of 44 ps,
because no further swap met every condition.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r30
     - Run r31
   * - idle clock tree at 900 MHz, own check (mW)
     - 0.432
     - 0.417
   * - walk-storm clock tree at 900 MHz, own check (mW)
     - 1.306
     - 1.290
   * - idle and partial-load ratio at 900 MHz
     - 13.62%, 35.36%
     - 13.26%, 35.17%
   * - port registers from the mean at the tree stage, flow/cts.tcl (ps)
     - 55.2
     - 69.1
   * - port skew at SS and FF, sign-off (ps)
     - 48.3, 49.6
     - 49.9, 35.2
   * - greatest ``clk`` insertion and register skew at SS, own check (ps)
     - 379.7, 142.9
     - 376.7, 138.2
   * - setup at 900 MHz and 1.0 GHz, hold at FF (ps)
     - +87.1, +25.9, +0.5
     - +76.4, +9.7, +0.5
   * - standard cells, SLVT
     - 48,531, 3.0%
     - 48,763, 2.8%
   * - walk-storm leakage at TT (uW)
     - 41.5
     - 40.5

Both configurations give SIGNOFF PASS with ``--record`` at 7f9b2e2::

    SIGNOFF PASS pmh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pmh_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    pass port_skew/func/SS/clk: 0.049927 ns (at most 0.05), walk.replay.arrival_vpn[14]$_DFF_P_/CLK at 0.3513, mean 0.3014; 0 of 1226 port registers over
    pass port_skew/func/FF/clk: 0.035244 ns (at most 0.05), lookup.l0_valid$_SDFF_PP0_/CLK at 0.2139, mean 0.1786; 0 of 1226 port registers over

At 1.0 GHz the bar for port skew is 50.0 ps, so the port registers pass at SS by 0.07 ps, while at FF they lie
14.8 ps inside it. The worst setup path at 1.0 GHz ends at the enable of the SQ way 1 macro's clock gate
(``lookup.insert[56]`` to ``lookup.sq.ways[1].way_macro.macro_gate.gate/ENA``, +9.7 ps), a port-gate class of design
review R35, and the routed database read +11.4 ps there before the ECO stage. Sign-off's power check reads 47.64 mW at
900 MHz (clock network 1.153 mW) and 48.77 mW at 1.0 GHz (1.271 mW), its IR drop 0.50%. Every own check passes: floorplan, pins, cells, scan shift, reset, power and IR at both grades,
and the clock tree. The IR drop is 1.16% (VDD) and 1.38% (VSS) at both grades, at the same places as in run r30.
``make model-arcs`` reads the slow model 9.7 to 15.2 ps slower than flat timing over the 268 timed outputs at 5 fF,
and equal to it over the 760 inputs.

Release run
-----------

At 5408638, which adds the record, ``signoff run --release`` ran on both configurations, side by side::

    SIGNOFF PASS pmh: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pmh_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The mutant draw is run r30's. The general draw catches 27 of 30 in every run (survivors 2, 17 and 25). In the control
draw the equivalence proof of mutant 100 finished in the record runs and in the 900 MHz release run (18 of 20,
survivors 99 and 101) and not in the 1.0 GHz release run (17 of 20, survivor 100 too), which runs/mutants.rst
reasons about.

Not run
-------

No ``make signoff`` from an empty folder at 7f9b2e2 in a single run: the stages up to stitching come from the build
of ecd5a51, which rebuilt run r30's inputs with the same ECO record, the same 900 MHz sign-off figures and the same own
checks as run r30 (its 1.0 GHz sign-off run was stopped when the machine ran short of memory, and was not repeated).
The tree stage's thread count was checked by the second tree run only.
