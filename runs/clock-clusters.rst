Leaf clusters of the clock tree
===============================

In run r13 the clock tree ran about 0.57 mW of the 0.82 mW of idle cell power, and its leaf buffers on the ungated
tree alone about 0.37 mW. Each of those 35 leaves drove six to eleven clock gate clock pins. Trials c1 to c8 asked
whether fewer, larger leaves cut that power, and c9 and c10 whether fewer gates on the ungated tree do. Each is ``make cts`` at commit cde37dc with one or two settings changed,
started from r13's stitched database, followed by ``POWER_STAGE=cts scripts/power.py``, which simulates the three
workloads on the clock-tree netlist with parasitics estimated from placement. Every power figure here is an
*estimate*. In runs r10, r12 and r13 the final figure came out about 2 points above this one.

The leaf slew is the worst register clock pin at SS on placement wires, with the clock RC of M5 on the tree, as the
split step of flow/cts.tcl reads it. The split step halves a leaf whose worst pin is over 50 ps, once.

.. list-table::
   :header-rows: 1
   :widths: 8 30 10 10 14 14

   * - Trial
     - Change
     - Split leaves
     - Idle ratio
     - Worst leaf slew (ps)
     - Leaf
   * - r13
     - none: 20 sinks, 30 um
     - 9
     - 13.6%
     - 77.3
     - a gate's local buffer
   * - c1
     - 45 um
     - 13
     - 13.5%
     - not read
     -
   * - c2
     - 60 um
     - 16
     - 13.2%
     - not read
     -
   * - c3
     - 80 um
     - 17
     - 13.2%
     - not read
     -
   * - c4
     - 60 um, port window 45 ps
     - 16
     - 13.2%
     - not read
     -
   * - c5
     - 30 sinks, 60 um
     - 12
     - 12.7%
     - 131.5
     - a split half
   * - c6
     - 40 sinks, 80 um
     - 26
     - 12.4%
     - 156.0
     - a split half
   * - c7
     - 30 sinks, 60 um, halves split again up to three times
     - 35
     - 13.6%
     - 77.3
     - a gate's local buffer
   * - c8
     - BUFx4 as the leaf buffer, 30 um and 60 um
     - \-
     - \-
     - \-
     - \-

Larger clusters cut the estimate only by leaving split halves far over the threshold: the halves of c5 and c6, on
BUFx4, reach 131 and 156 ps against 50, which would read about 100 ps at TT against sign-off's 60. Once every half is
split again until it meets the threshold (c7), the ratio is back at 13.6%. The tree's idle power follows the load it
must reach, 171 gate clock pins of 2.19 fF each and the M2 and M3 wire to them, not the number of leaves. Trial c8
set ``-sink_clustering_buffer`` for every tree, and its hold repair after the tree started from -151 ps on 2,622
endpoints, so it was stopped there.

None of these changes was kept.

Gates behind gates
------------------

Trials c9 and c10 change the RTL instead and start from synthesis, so their placement is their own. In c9 the start,
position, rights and held gates of each walker run off the walker's control clock, whose enable covers theirs, which
takes 32 gate clock pins off the ungated tree. Trial c10 adds the gate of each miss-queue and fill-skid entry behind
its queue's pointer gate, 16 more. The bench passed 16 of 16 runs on both.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 12 12 12

   * - Trial
     - Change
     - Idle ratio
     - Idle (mW)
     - Setup (ps)
     - Hold (ps)
   * - r13
     - none
     - 13.6%
     - 0.674
     - +4.6
     - +2.6
   * - c9
     - walker gates behind the control gate
     - 12.6%
     - 0.621
     - -4.4
     - -10.1
   * - c10
     - c9 and the entry gates behind the pointer gates
     - 12.2%
     - 0.603
     - -0.4
     - +3.0

Setup and hold are the clock-tree stage's own figures before global route. In c9, hold repair stopped at -10.1 ps on
a PB scan hop, a matter of its placement rather than of the walker gates. The c10 change went into the RTL as commit
83a4ca0 for the next full run.
