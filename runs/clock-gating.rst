Clock gating for idle and partial-load power
=============================================

On run r7e the power script read idle standard-cell power at 38.5% of walk-storm and partial load at 53.4%, against
15% and 40%. The per-instance table of the idle run showed where it went::

    BUFx8     114 instances  1.576 mW
    BUFx12     39 instances  0.456 mW
    ICGx4   1,001 instances  0.341 mW
    SDFHx1  8,368 instances  0.135 mW
    idle standard-cell power 2.604 mW

The 153 tree buffers drove the 1,001 clones of the 139 clock gates, since the clock-tree stage cloned every gate
beside its flops and built the ungated tree down to all of them. In idle every clone was closed, yet the tree above
them ran at full rate. Each macro clock pin, 25 fF, was also driven at every edge.

Cause and fix
-------------

A gate only saves the tree below it, so the gates have to sit high in the tree. A gate whose enable has slack to
spare can take a clock about 200 ps earlier, stay one cell and get a tree of its own. A gate whose enable is late,
or that clocks a port register, stays cloned beside its flops, because port registers must share one latency. The
clock-tree stage now sorts the gates that way. Two RTL changes follow the same idea. The selector's two line-buffer
gates, whose enables come late from the leaf line's present bits, hang behind one gate on ``leaf_valid``, and each
macro wrapper gates its macro's clock with the macro's enable. Review finding R18 records the case.

Each step was judged at the clock-tree stage, on placement parasitics, with the power script's three runs on the
clock-tree netlist (``POWER_STAGE=cts``). All start from the same stitched database.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - Clock-tree stage
     - Idle
     - Partial load
     - Walk-storm (mW)
     - Setup after repair (ps)
   * - every gate cloned (flow of r8)
     - 36.7%
     - 52.0%
     - 6.29
     - +0.3
   * - whole gates at 200 ps of enable slack, port-register gates cloned
     - 23.8%
     - 42.2%
     - 5.56
     - -3.1
   * - clones of up to 24 flops within 30 um (was 12 within 20)
     - 20.1%
     - 39.2%
     - 5.22
     - -1.9
   * - selector line gates behind one gate on ``leaf_valid`` (RTL)
     - 17.8%
     - 37.2%
     - 5.18
     - +2.9
   * - macro clock gates (RTL), whole gates from 150 ps
     - 15.0%
     - 34.8%
     - 5.07
     - +2.9
   * - tree leaves of up to 20 sinks within 30 um (was 10 within 20)
     - 14.0%
     - 34.1%
     - not kept
     - +2.1

The first form of the rule also made the gate of the 512-bit response register whole. Flops below a whole gate were
clocked about 200 ps after those on clones (416 against 205 ps in the stage's skew report), which would have split
the port registers, so the rule now keeps port-register gates cloned. A variant that put the whole gates beside the clock pin on
a feed of their own gave their trees 600 ps of latency and 375 ps of enable violations, and was dropped. A BUFx4
in place of the BUFx12 beside each macro saved 0.03 mW and raised the macro pin slew, and was dropped too. With the
macro gates in place, the gate of the replay queue's register file was legalized 43 um from its pins, which face a
blocked gap, and read 194 ps of pin slew in the estimate, so a macro gate pushed more than 10 um away becomes ICGx8DC.

What is left in idle at the macro-gate step is mostly the tree to the 120 ungated flops, the clones and the whole gates
(0.40 mW of BUFx8), the ungated flops' own clock pins (0.13 mW) and the clock pins of the clones (0.07 mW).

The ungated port registers sit on the tree's leaves, while most port registers sit behind clones, so on run r9's
global-route database the earliest led the mean by 81 ps against the 55.6 ps limit. The clock-tree stage now puts
buffers on the clock pin of each port register more than 20 ps early, which brought the spread to 26 ps on the same
stitched database.
