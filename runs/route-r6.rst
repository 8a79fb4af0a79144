Run r6: clock slew, detailed routing and the first full sign-off
================================================================

Run r6 is the flow of commit dde9dd8 with the ECO stage left out of the chain (final read the routed database), on
the RTL of commit 867e8e3. It is the first run to reach GDS.

Clock-pin slew at the typical corner
------------------------------------

The first tree of this session left setup at -1.0 ps and hold at +3.5 ps, but 221 of 9,350 clock pins had more than
60 ps of slew at the typical corner (the kit's limit for a clock pin), the worst 114 ps. The leaf buffer of one
cluster stood 41 um from its ten sinks::

    clkbuf_leaf_18_clk/Y output (BUFx8_ASAP7_75t_L) (18, 74)
    lookup.misses[6].miss_gate.gate_3/CLK input (ICGx4_ASAP7_75t_R) 1.4-2.2 (60, 66)
    88.6   25.5 1282.9 ^ lookup.misses[6].miss_gate.gate_3/CLK (ICGx4_ASAP7_75t_R)

44 of 141 tree buffers stood over 15 um from the centre of their sinks, all on two lines, x = 17.1 um and
y = 24.6 um. The builder reported ``2 blockages from hard placement blockages and placed macros``: it had merged the
macros and the blocked gaps between them into one box over most of the core, and moved every buffer that fell
inside it to the box's edge. Built with ``-no_obstruction_aware``, the buffers stand at their clusters and the
legalizer moves the few over a macro to its edge; 24 pins stayed over 60 ps.

Those 24 were of two kinds. A clock-gate clone whose group came from halving by count alone could hold a flop 50 um
from the rest; each group is now also split until it spans at most 20 um (``CTS_GATE_DIAMETER``), which took the
clones from 817 to 896. The clock pins of stride banks 0 and 1 and of the PDC tags read 89 to 91 ps at global route.
Each is its macro's topmost pin, and there it faced a blocked gap at the top of the core, so its buffer was legalized
42 to 52 um away. The three macros are now mirrored top to bottom (review finding R17). At global route the worst
clock pin then read 44 ps at the typical corner.

.. list-table::
   :header-rows: 1

   * - Clock pins over 60 ps at TT
     - Count
     - Worst (ps)
   * - Tree as built, placement estimate
     - 221
     - 114
   * - Without blockage avoidance
     - 24
     - 82
   * - Groups within 20 um, three macros mirrored, global route
     - 0
     - 44

Routing
-------

Global route on M2 to M7 had no overflow (M2 45%, M3 47%, M4 30% of resources), with setup at +14.6 ps and hold at
+1.5 ps after its repair. Detailed routing converged in its regular passes, in 48.5 minutes at eight threads and
19.1 GB::

    [INFO DRT-0199]   Number of violations = 19229.
    [INFO DRT-0199]   Number of violations = 3120.
    [INFO DRT-0199]   Number of violations = 2427.
    [INFO DRT-0199]   Number of violations = 88.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

On the extracted wires the final stage read setup +5.6 ps and hold -1.0 ps at a single endpoint, an input port path
at the fast corner::

    Startpoint: ld_pc[11] (input port clocked by clk)
    Endpoint: stride.port_pc[11]$_DFF_P_
             -1.0   slack (VIOLATED)

Sign-off
--------

``signoff run signoff/pmh.toml -j 8`` on the final database took 28.5 minutes. Every check passed but two, and
the pending rows of the earlier runs, under which nothing failed any more, were removed afterwards.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - Limit
   * - Setup, worst mode and corner (func, SS)
     - +3.3 ps
     - 0
   * - Hold, func, capture and mbist (FF)
     - +0.9 ps
     - 0
   * - Hold, shift (SS)
     - -63.6 ps on 9 scan_in paths
     - 0
   * - Clock-pin slew at TT
     - 40.3 ps
     - 60 ps
   * - Port register skew, clk at SS
     - 55.0 ps
     - 55.6 ps (5% of the period)
   * - Slew on signal pins
     - 119 pins over 320 ps at SS, worst 377 ps
     - 320 ps
   * - Router violations, DRC, LVS, antenna
     - 0, pass, pass, pass
     - none
   * - Static IR drop at walk-storm power (67.3 mW)
     - VDD 0.99%, VSS 0.87%
     - 2.4%
   * - Power, walk_storm, TT
     - 67.3 mW, of which macros 61.5 mW
     -
   * - Utilization at the end (cells, taps and macros over the core)
     - 68.4%
     -

The hold misses are the paths from ``scan_in`` into the first flop of each chain. The tester's input delay counts
from the mean clock arrival, and the first flops sit behind clock gates 50 to 60 ps later, with the port wired
straight to SI::

    scan_in[11] (in) ... lookup.fill_entry[135]$_DFF_P_/SI
                                       -0.0636   slack (VIOLATED)

The flow times the functional mode, where ``scan_in`` is a false path, so no hold repair saw them. The flow now keeps
their hold check in its own session (setup stays false), and the clock-tree and global-route stages repair them.

The electrical check also found 14 scan inputs with no buffer between the port and its first flop (run r7
records the fix). The slew misses sit on five nets: a BUFx24 driving 122 pins (74 of the misses), a BUFx6f driving 40, and three
clock-gate enables that the gate cloning spread over several groups. At global route all five were within the
limit, so global-route repair now keeps a 25% slew margin and a 15% load margin.

ECO on the routed database
--------------------------

The ECO stage repairs on the extracted wires and routes again only the nets whose pins changed. Its first form
failed twice. The detailed placer could not place one of 40 hold buffers within its default window (DPL-0036); with
the clock tree's 60 um window it placed all of them. The router then reported 1,980,364 violations and stopped::

    Error: walk.pdc.data_ram.bist.read_data\[204\] 5 pin not visited #guides = 33
    Error: checkConnectivity break, net bist_mode

An incremental global route that changes nothing, on the routed database, rewrote the guides of 8,114 of 47,415
nets, whose wires then no longer lay inside their guides. A second form kept every net's guides before the repair
and gave them back to each net whose pins did not change, so that only the repaired nets lost their wires. The
router's first pass then still counted 781,502 violations at 40% of the die, and the run was stopped. The ECO stage
was withdrawn from the flow: the last misses of r6 (shift hold and slew) are repaired before detailed routing
instead, where their cause lies, and a repair on the routed database waits for an ECO method that this router
accepts.
