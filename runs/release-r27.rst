Run r27: release 1.3 on the repaired RTL
========================================

Run r27 rebuilds release 1.3 from an empty build folder after commit 534e502 mended three RTL faults against the
Hedgehog-PMH Interface (the stride table's sweep after every reset, and the APB crossing around a short ``clk``
reset). An ECO on run r26's database was not chosen: the repair removes the sweep's counter and muxes from the stride
unit and changes the crossing's control, so a new run from synthesis was simpler to prove equal to the RTL. The stages
ran as ``make final views THREADS=8`` in a clean clone on 2026-12-24 and were restarted four times as the causes
below were found, each time from the stage whose inputs changed.

Stages
------

The floorplan stage first stopped at commit 534e502::

    Error: floorplan.tcl, 279 cache_req_addr[0] at 164415 50304 164484 50336 does not end on the edge of the die 0 0 164160 137160

The smaller netlist reached 54% one row sooner and the stage shrank the core to 162.000 x 135.000 um, off the pin
table. Commit b3f40d7 holds the core at release 1.2's 162.324 x 135.270 um by a setting; the stage reports 53.98%
there and the floorplan check 53.91%.

Placement at 1.0 GHz read setup -0.5 ps (TNS -0.6 ps), hold +3.1 ps, 43,591 cells, 13.6% LVT and 0.4% SLVT. The first
tree (trial T2n of runs/trials-1ghz.rst) read 272.3 ps of skew from an ordering fault of flow/cts.tcl, mended in
f4de89c; the tree that was routed is trial T9 (b279388): port registers 48.1 ps from the mean before repair, setup
+0.7 ps and hold +3.4 ps after it, 47,537 cells. Global route read setup +25.0 ps, hold +5.0 ps, no overflow and one
clock driver upsized (``gate_leaf_123``, 96.3 ps of slew). Detailed routing ended with no violation and 393,965 um of
wire.

Hold after routing
------------------

The routed database read setup +13.6 ps and hold -13.0 ps. The ECO stage's threshold swaps left 30 endpoints under
0 and the final stage read -4.9 ps, most of them PB data macro inputs launched by ``lookup.insert`` flops::

    149.5  clock network delay (propagated)          lookup.insert[35]$_DFF_P_/CLK
    192.1  clock network delay (propagated)          lookup.pb.data_macro.macro/clk
    -4.9   slack (VIOLATED)                          lookup.pb.data_macro.macro/wd_in[163]

The ECO stage's capture-clock rule looked for a ``CLK`` pin, which a macro does not have, so it never tried the
macro's own gate. Commit e41c087 walked the macro's clock too and added a later launch clock by a slower flavour;
a fresh session then timed the swaps at -9.2 ps, on a scan path that the trial session had not seen fail. Commit
25a903e keeps the macro's capture clock and drops the launch rule. In a trial at four threads the final stage then
read setup +17.3 ps and hold -0.8 ps on one endpoint, the scan path from ``lookup.pb.groups[1].group_valid[13]``
(QN) to ``lookup.pb.groups[0].group_plru[11]`` (SI) at the slow corner, TNS -0.8 ps. Hold is therefore not closed
by this run, and the ECO stage's trials need a timing session that matches a fresh one after clock cell swaps.

Sign-off
--------

``make signoff THREADS=8`` ran at commit 3e05b72 in the same clone, every stage up to date by content. Both
configurations fail on hold alone (the record check compares with run r26's rows, which were not replaced)::

    fail hold/func/SS: -0.00082 ns (at least 0), lookup.pb.groups[1].group_valid[13]$_SDFF_PP0_/QN to lookup.pb.groups[0].group_plru[11]$_SDFF_PP0_/SI; 1 of 18528 endpoints miss
    SIGNOFF FAIL pmh (not signed off): 28 passed; failed: slack, record
    SIGNOFF FAIL pmh_1ghz (not signed off): 28 passed; failed: slack, record

At 900 MHz setup is +91.8 ps, port skew 40.6 ps, clock skew 109.3 ps, ``clock_power_mw`` 1.181, IR 0.50%; bench,
gatesim, equiv, rtl, crossings, coverage, mutants, DRC and LVS pass. Of the own checks, the floorplan and pin checks
pass and the idle clock tree reads 0.443 mW against 0.424 mW; the rest had not finished when this was written.

Not run
-------

The own checks after the idle clock tree were not read. The bench, mutants and coverage ran on the repaired
RTL with the new tests (runs/mutants.rst), and crossings passed on the scan netlist in both configurations.
