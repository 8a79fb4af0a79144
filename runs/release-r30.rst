Run r30: release 1.3 with the clock tree trimmed in the ECO stage
==================================================================

Run r30 continues run r29's build folder (runs/release-r29.rst) at commit 9b360a8, which adds clock-cell swaps to
the ECO stage. The stages through detailed routing are run r29's, built from an empty folder at 4513263, and every
input of them is unchanged in content, so ``make final views THREADS=10`` reran only the ECO stage and those after
it. The synthesis netlist of that folder was written a second time from the same inputs during a trial, and its
stamp was set again, before the run. The ECO stage and the stages after it were then run once more at commit
55ad67c, which merges two procedures of flow/eco.tcl without a change of function, for the ``--release`` run.

Cause
-----

Run r29 missed sign-off's port skew and two clock-tree bounds of the project's own. Reading the tree at SS, with
each sink taken at the middle of its early and late arrival as sign-off takes it, showed three causes:

- Sign-off holds the port registers to the mean arrival of all 8,344 ``clk`` registers (302.0 ps), not to their own
  mean. The ECO swap rule tried in run r29 measured against the port registers' own mean, which is why its figure
  (76.9 ps) disagreed with sign-off's (57.4 ps).
- The request-port valid registers (``cache_req_valid``, ``walk.request_occupied``) sit under three low-flavour
  buffers of the selector region and arrive 58.4 ps early. The west region's port registers (``l2t_fill_data``,
  ``lookup.l0_*``) arrive up to 52.3 ps late.
- The west region driver feeds a long branch (``clk_tree_west_branch_688``) whose input slew is 180 to 212 ps at SS,
  so the SQ's gated leaves, behind regular-flavour gates and leaf buffers, are the latest sinks at 403.2 ps.

Fix
---

A third ECO session reads the database with the data swaps applied and swaps the flavour of clock cells, faster above
a late sink and slower above an early one, walking from the sink towards the root. It measures port skew exactly as
sign-off does and insertion and register skew exactly as scripts/clock_tree.tcl does. On run r29's final database
both measures equal the checks' figures to 0.01 ps. A swap stays only where it brings its figure nearer its bound,
takes no other figure over its bound, keeps the worst hold at or above 0 ps with no new hold miss, and keeps setup
above its margin. A fourth session applies the swaps in a fresh timer and checks setup and hold again. Flavours share
footprint and pins, so no cell moves and no wire changes.

::

    tree_swaps 10
    tree_port_skew_ps 58.4 to 48.3
    tree_insertion_ps 403.2 to 379.7
    tree_register_skew_ps 176.5 to 142.9
    tree_setup_wns_ps 25.9
    tree_hold_wns_ps 0.5

The swaps are the SQ's two gate leaves and one fill gate to faster flavours, the root buffer to super-low, three gated
leaves above late port registers to low, and one selector leaf, one selector gate branch and one line-buffer gate to regular.
A version that also judged port skew at FF ended at 50.1 ps at FF and was not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r29
     - Run r30
   * - port skew at SS, sign-off (ps)
     - 58.4 (``cache_req_valid``)
     - 48.3 (``l2t_fill_data[57]``)
   * - port skew at FF, sign-off (ps)
     - \-
     - 49.6 (``lookup.l0_valid``)
   * - greatest ``clk`` insertion at SS, own check (ps)
     - 403.2
     - 379.7
   * - ``clk`` register skew at SS, own check (ps)
     - 176.5
     - 142.9
   * - setup at 900 MHz and 1.0 GHz, hold at FF (ps)
     - +84.7, +25.9, +1.6
     - +87.1, +25.9, +0.5
   * - walk-storm clock power, sign-off at 900 MHz (mW)
     - 1.168
     - 1.168
   * - idle and walk-storm clock tree at 900 MHz, own check (mW)
     - 0.431, 1.306
     - 0.432, 1.306
   * - mutants caught, general and control draw
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20

Both configurations give SIGNOFF PASS with ``--record`` at 9b360a8 (29 checks passed, ``clocks`` 32 of 32)::

    pass port_skew/func/SS/clk: 0.048332 ns (at most 0.05555), l2t_fill_data[57]$_DFF_P_/CLK at 0.3449, mean 0.2966; 0 of 1226 port registers over
    pass port_skew/func/FF/clk: 0.04958 ns (at most 0.05555), lookup.l0_valid$_SDFF_PP0_/CLK at 0.2263, mean 0.1767; 0 of 1226 port registers over
    SIGNOFF PASS pmh: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pmh_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

At 1.0 GHz the bar is 50.0 ps, so the port registers pass at FF by 0.4 ps. The ECO stage judges port skew at SS
only. Mutant 23 is now caught by the ``invalidation`` run (commit 96ddaad).

The project's own checks pass but one. The idle ratios are 13.62% and 13.61%, partial load 35.36% and 34.73%,
leakage 41.5 uW, IR 1.16% (VDD) and 1.38% (VSS) at both grades, the clock tree 379.7 and 142.9 ps against 380 and
150 ps, and the floorplan, pin, cell, scan-shift and reset checks pass. The idle clock tree reads 0.432 mW against
its bound of 0.424 mW. Its power is switching in the ungated part of the tree (the region drivers and the branch
buffers that reach the gate clones beside their flops), which no flavour swap changes, and the tree trials T6 and T7
(runs/trials-1ghz.rst) that shortened it moved insertion, skew and the port registers past their bounds.

Rebuild and release run
-----------------------

At 853834f, whose flow/eco.tcl merges the clock-cell walk of the hold swaps and the tree swaps into one procedure,
``make final views THREADS=10`` reran the ECO stage and the stages after it in the same folder. The ECO record and
the tree swaps are the same, and the final DEF, netlist and SPEF and every view (LEF and the three Liberty files)
have the same SHA-256 as the first build. ``signoff run --release`` then ran on both configurations at fc6f1a5, whose
testbench puts the walker-holding step of the ``invalidation`` run into one task, beside ``make -k own-checks``::

    SIGNOFF PASS pmh: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pmh_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks read the same figures as at 9b360a8, with the idle clock tree again over its bound. ``make
model-arcs`` reads the slow model 9.7 to 15.2 ps slower than flat timing over the 268 timed outputs at 5 fF, and
equal to it over the 760 inputs.

Not run
-------

The tree-stage port figure of flow/cts.tcl is run r29's (55.2 ps against 45 ps), since the tree stage did not run.
