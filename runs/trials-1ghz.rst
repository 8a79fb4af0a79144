Trials at 1.0 GHz
=================

Release 1.2's flow was run again with ``GRADE = 1ghz`` in every stage and judged at placement and global route
before any database was routed. Synthesis aims at 855 ps instead of 950 ps, and gives the same 43,600 cells, so the
netlist, scan, floorplan and grid are release 1.2's. Every trial starts from commit 7dfe8b4 with the flow's settings
unless the table says otherwise. Trials A, B and C ran at eight, eight and six threads; the release candidate r26 ran
trial B's flow at ten threads and read the same figures at placement, the tree stage and global route.

Placement
---------

Placement closes at 1.0 GHz without any RTL change. The first placement on the 1.0 GHz constraints reads setup
+1.1 ps at SS, TNS 0 and hold +3.1 ps, with 13.9% LVT and 0.4% SLVT among 43,687 cells, against +4.9 ps, 12.2% LVT
and no SLVT for release 1.2 at 900 MHz. No path is short by more than 100 ps there, so design review R37 sends
nothing to the RTL, and the port-gate enables of R35 keep their port valids and readies.

Global route
------------

Trial A reached global route at -16.5 ps and -1.39 ns of TNS on 218 endpoints, every one in the PDC class of
scripts/path_classes.tcl: the tag row read from ``walk.pdc.tag_ram``, the insert's tag compare and the merged row
back into ``wd_in`` of both PDC macros, 13 cells deep with 120 ps of wire from the tag macro's pins. The repair at
global route had closed it::

    final |       0 |     549 |        2 |      0 |     3 |    +0.0% |   10.795 |   -13455.7 |        0.0 |     25 |

but legalization of the repair and hold buffers and the incremental route of their nets took it back to -16.5 ps.
Trial B repairs setup once more on the rerouted nets, ahead of the last hold repair, in flow/global_route.tcl. It
reads +25.2 ps with no failing endpoint, and is the trial that was routed. Trial C adds 20 ps of setup margin at
placement, which placement meets (+21.1 ps) for 6 more cells, but global route reads +11.9 ps, below B.

Leakage is read at TT (0.7 V, 25 C) by ``report_power`` on each stage database with the typical libraries, the
standard cells only, and is an *estimate*. Hold is the flow's two-corner figure at FF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - WNS at SS (ps)
     - TNS (ps)
     - Failing endpoints by class
     - Hold (ps)
     - Leakage (uW)
     - SLVT
     - Cells
   * - r25 (900 MHz)
     - release 1.2 at its own grade
     - -0.4
     - -0.4
     - \-
     - +5.1
     - \-
     - \-
     - \-
   * - A
     - release 1.2's flow at 1.0 GHz
     - -16.5
     - -1,393.7
     - PDC 218
     - +4.5
     - 25.7
     - 1.72%
     - 47,695
   * - B
     - A with setup repaired again on the rerouted nets
     - +25.2
     - 0
     - none
     - +4.5
     - 26.4
     - 1.80%
     - 47,701
   * - C
     - B with 20 ps of setup margin at placement
     - +11.9
     - 0
     - none
     - +5.1
     - 26.4
     - 1.87%
     - 47,683

Tree stage
----------

The tree of release 1.2 (flow/cts.tcl) was built on the new placement unchanged. It reads at the tree stage, on
placement parasitics at SS, 393.3 ps of greatest insertion, 145.8 ps of skew, and the port registers 49.0 ps from the
mean arrival, against the 45 ps to which design review R34 holds a tree at this stage (``make tree-trial``). The
farthest are ``l2t_fill_data`` registers below the output gate's clone ``lookup.outputs[0].out_gate.gate_1`` and its
split leaf ``gated_leaf_8_split_730``, 43 to 49 ps late. Release 1.2's tree read 46.2 ps there and 45.8 ps at
sign-off. No delay buffer is on a port register's clock; the buffers that clock one port register alone are the
leaves of gate clones (``gated_leaf_13`` to ``gated_leaf_15`` of ``stride.port_vpn``) and one leaf above
``snoop_rsp_retry``.

Five tree trials from trial B's stitched database tried to bring the port registers within 45 ps. The cts stage's own
figure (``port_skew_before_repair_ps``, the greatest distance of a register on a port path from the mean, with the
gates' and macros' registers) is given beside ``make tree-trial``'s where it ran.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage figure (ps)
     - Result
   * - B
     - none
     - 55.3
     - 49.0 ps by ``make tree-trial``
   * - T1
     - balance tolerance 20 ps instead of 30
     - 55.3
     - the balance rounds swing and the first assignment is kept, so the tree is B's
   * - T2
     - 32 flops to a gate clone's local group instead of 24
     - 52.9
     - 47.4 ps by ``make tree-trial``, with insertion 389.7 ps, skew 132.3 ps and the idle tree 0.511 mW against
       B's 393.3 ps, 145.8 ps and 0.522 mW; found after run r26 had started, so not routed
   * - T5
     - T2 with gate-clone groups of 40 um across instead of 30
     - 68.7
     - worse; the tree-trial figures were not read
   * - T3
     - a sink whose port registers lie beyond 40 ps of the mean moves one level towards it
     - 55.3
     - 9 sinks moved, the farthest port register went from +61.8 to -63.7 ps, so the move was undone
   * - T4
     - T3, moving a sink only where the level's step brings all its port registers nearer
     - 55.3
     - 5 sinks moved, +61.8 to -63.6 ps, undone

A level of the tree is 60 to 100 ps here, and rebuilding the levels after a move regroups the leaves around it, so
moving whole sinks overshoots by as much as it corrects. T3 and T4 were not kept in flow/cts.tcl. T2 comes nearest
and improves every tree figure, but still misses 45 ps. The tree-stage bound stays open in signoff/pending with
trial B's 49.0 ps, the tree of run r26.

Idle tree
---------

Run r26's idle tree reads 0.446 mW at 900 MHz against release 1.2's bound of 0.424 mW. After the run, two tree
trials on trial T2's settings tried fewer idle-running cells above the gates, judged by ``make tree-trial`` at
1.0 GHz, where trial B's tree reads 0.522 mW in idle.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from T2
     - Idle tree (mW)
     - Insertion (ps)
     - Skew (ps)
     - Port registers (ps)
   * - B
     - (release 1.2's settings)
     - 0.522
     - 393.3
     - 145.8
     - 49.0
   * - T2
     - none
     - 0.511
     - 389.7
     - 132.3
     - 47.4
   * - T6
     - top branch buffers drive 12 sinks instead of 10
     - 0.495
     - 405.1
     - 163.6
     - 57.4
   * - T7
     - region drivers take 20 sinks instead of 16
     - 0.505
     - 403.7
     - 168.6
     - 56.3

Both save idle power, T6 about 27 uW at 1.0 GHz, but move the balance as the larger drivers of release 1.2's trials
did: insertion and skew pass their bounds at the tree stage no more than B, and the port registers move 7 to 8 ps
further from the mean. Neither was routed here. Run r31 (runs/release-r31.rst) builds T6's setting on the
repaired RTL, where the ECO stage's clock swaps bring the routed tree back within its bounds.

Tree on the repaired RTL
------------------------

Commit 534e502 mends three RTL faults of release 1.3 (the stride table sweep after reset and the APB crossing
around a short ``clk`` reset), which removes the sweep's counter and muxes from the stride unit and adds three flops
to the APB crossing. Placed at 1.0 GHz with the core held at release 1.2's size (b3f40d7), the netlist reads -0.5 ps
of setup, TNS -0.6 ps, hold +3.1 ps and 43,591 cells at placement, against +1.1 ps and 43,687 cells for trial B. The trials below start from that stitched database and are
judged by ``make tree-trial`` at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage figure (ps)
     - Insertion (ps)
     - Skew (ps)
     - Port registers (ps)
     - Idle tree (mW)
   * - T2n
     - T2's 32 flops a local group, flow/cts.tcl as in r26
     - 105.4
     - 436.6
     - 272.3
     - 94.3
     - not read
   * - T8
     - T2n with the child gates cloned first (f4de89c)
     - 79.1
     - not read
     - not read
     - not read
     - not read
   * - T9
     - T8 at 24 flops a group, release 1.2's setting
     - 48.1
     - 381.1
     - 128.0
     - 46.3
     - 0.514

T2n's 272 ps of skew comes from one gate. The enable of ``lookup.fill_pointer_gate`` has 90.7 ps of slack at this
placement, under the 150 ps that keeps a gate whole, so the gate was cloned like a top gate. The tree stage met it
before its eight child gates (``lookup.fills[*].fill_gate``) and gave it local buffers, after which the children,
driven by a buffer, no longer counted as children and were cloned as top gates with local buffers of their own. Its
own registers (``lookup.fill_count``) then sat two cells below it at 180 ps and the fill entries four cells below at
up to 437 ps::

    clk SS: sinks 8295 registers + 10 macro pins; insertion 164.3..436.6 ... global skew 272.3
      earliest lookup.fill_count[2]$_SDFF_PP0_/CLK, latest lookup.out_next[56]$_DFF_P_/CLK

Commit f4de89c finds the child gates before any gate is touched and clones them first, so a cloned parent groups its
children's clones, and gives the parent's own registers a second local buffer, so that they sit three cells down like
the flops of its children. A first version that hung the child gates on the parent's clone without a buffer put 64
child clones on one net and read 453 ps of own delay under the gate, and was not kept. With the fix, 32 flops a
group (T8) balanced worse than 24 (T9) on this netlist, as the balance rounds settle differently, and T9 is the tree
of run r27: every tree figure is better than run r26's tree at the tree stage (393.3, 145.8, 49.0 ps and 0.522 mW),
but the port registers stay 1.3 ps beyond 45 ps and the idle tree above release 1.2's bound.
