Runs r18 to r20: release 1.1 as an ECO
======================================

Release 1.1 adds a fail bit for each macro to BIST_STATUS and takes the reset off the ``bist_mode`` synchronizer
(review finding R27), as an ECO on the final database of release 1.0. Runs r18 and r19 build the ECO stage of
``eco/bist_map/`` on the release 1.0 database of run r17, in its build folder, at ten threads. Run r19 is
``make ECO=bist_map final`` at commit 160a620, then ``make ECO=bist_map views``, ``signoff run
signoff/pmh_bist_map.toml`` and the project's own checks on its database. Neither is the clean release run that the
release needs, and release 1.1 is not signed off: r19 leaves corner-spacing faults beside the rerouted nets, one hold
miss in shift and fourteen ports that meet logic without their buffer (below).

Release 1.0 stays as it was. Its RTL, testbench, constraints and stage scripts are unchanged, and the patched copy is
synthesized in ``build/pmh_bist_map``. A stage check of the release 1.0 synthesis at this commit, run by mistake into
run r17's folder, rebuilt the synthesized netlist, and it compared equal to r16's and so to r17's with ``cmp``. The
other stages of release 1.0 were not rebuilt in this session.

Routing on the whole database
-----------------------------

The first routing of the ECO ran the detailed router on the whole edited database, with global routing only for the
new nets. The router took 26.6 minutes for its first pass at eight threads, against 16.6 minutes for run r17's routing from
scratch at ten, and left 1,655 violations after the first pass and 1,049 after the second, so its ten passes would
have taken about four hours. The run was stopped.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 1655 violations.
   [INFO DRT-0267] cpu time = 03:25:18, elapsed time = 00:26:36, memory = 17966.42 (MB), peak = 20091.22 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 100% with 1049 violations.

The ECO now holds the release 1.0 wires. ``eco/bist_map/hold.py`` makes every routed net a special net whose wires
are fixed boxes (segments, vias and the router's patches, read from a DEF), sets its wire and guides aside, and drops
the router's stored pin access, on which the router otherwise stopped with a segmentation fault when it wrote access
points back. Nets with a wire on M1 to M3 within 0.3 um of a new cell lose their wire, so that the new pins can be
reached. After routing the held wires and guides go back on their nets. A held net named in the router's remaining
violations loses its wire, and a further round routes it within its own guides. A round-trip of hold and release on
the release 1.0 database, without routing, gave a DEF whose NETS section is byte for byte the original's.

Run r18
-------

Run r18 routed in three rounds. The first freed 1,127 nets beside the new cells and ended with 28 violations against
8 held nets, the second with 1, and the third left one metal-spacing marker between a freed net and a held one. The
final stage read setup +13.0 ps and hold -15.7 ps in the flow's view. The hold misses were the new chain hops on
``pclk`` (``apb.status_map[0]`` into ``apb.scratch[1]``/SI at -15.7 ps, ``apb.status_map[6]`` into
``apb_prdata[2]``/SI at -13.7 ps). A general ``repair_timing -hold`` with the release 1.0 cells fixed found 2,232
endpoints under its margin on placement-estimated wires and stopped (RSZ-3009), so the edit now puts a delay cell
ahead of each register pin that a new cell drives, or of a new register, while its hold slack at placement is under
10 ps, and the rounds went up to five.

Run r19
-------

The edit added 129 cells (21 registers, 106 gates and 2 tie cells), repair buffered one net with 2 buffers and the
hold step added 17 delay cells: 148 in all. The routing took four rounds: 1,147 nets were freed beside the new
cells, and 7, 2 and 1 held nets were freed after the first three rounds, which left no router violation. The final
stage read setup +13.6 ps and hold +1.1 ps in the flow's view, 48,172 cells.

Sign-off's verdict on r19 is SIGNOFF FAIL: routing, drc, slack and electrical fail, and record (below).
Everything that shows the function passes: the patched bench on RTL, the gate-level runs on the synthesized and the final ECO netlists (gatesim 24 of 24, so the
BIST map works on the final netlist from three random starts and from all ones), coverage, mutants, equivalence
with the patched synthesis, rtl, crossings with the map's qualified crossing, and [frozen] (ports, pins, pin order,
outline and placement, no release 1.0 cell moved or removed).

.. code-block:: text

   FAIL  electrical   24 of 25 items passed
         fail port_buffers: 14 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], ...
   FAIL  slack        81 of 84 items passed
         fail hold/shift/SS: -0.014612 ns (at least 0), scan_in[15] to apb_prdata[13]$_SDFF_PP0_/SI
   FAIL  routing      5 of 9 items passed
         fail rules/Corner_Spacing/M2: 95 ...  fail rules/Corner_Spacing/M3: 182 ...  (M4 1, M5 1)
   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 17 ...  fail rule/M3.S.6: 65 ... (in 48 of the die's 238 windows)

The causes:

- Port buffers. The ECO took the APB address, select and enable from the port nets, ahead of the port buffers.
  The edit now takes the net behind a port's buffer (behind the buffer's input for an output), as release 1.0's
  logic does.
- Hold in shift. The twelve new ``pclk`` registers hang on the leaf net of ``bist_done``, whose clock then arrives
  later at every register on it, and the scan input of chain 15 into ``apb_prdata[13]`` lost its 1.0 margin. The
  hold step now also looks at every register of the two leaf nets that take new registers, with a 2 ps margin.
- Corner spacing. The router keeps its corner-to-corner rule between its own wires but not against the held special
  wires, so the rerouted nets sit too close at corners to release 1.0's wires, on M2 and M3 mostly, beside the
  engine and the APB block. The next step is to leave the routed nets near the rerouted ones as ordinary nets with
  their wires, so that the router checks and, where it must, moves them.

Figures of r19 against release 1.0
----------------------------------

runs/eco.png is the placement view of r19's database with the ECO cells in magenta, drawn by
``scripts/layout_png.tcl`` with ``MARK_NEW_FROM`` set to the release 1.0 database: the map registers and their
gates beside the engine in mid-die, the ``pclk`` registers, the read-data gates and the hold cells beside the APB
block on the south edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (release 1.0)
     - r19 (ECO)
   * - setup, func, capture and mbist, SS / TT / FF (ps)
     - +13.1 / +127.7 / +185.1
     - +11.8 / +126.6 / +184.1
   * - setup, shift, SS / TT / FF (ps)
     - +66.3 / +362.4 / +502.3
     - +51.1 / +350.2 / +493.0
   * - hold, func, capture and mbist, SS / TT / FF (ps)
     - +5.6 / +9.5 / +2.8
     - +4.3 / +4.7 / +1.1
   * - hold, shift, SS / TT / FF (ps)
     - +5.6 / +9.5 / +2.8
     - -14.6 / -4.8 / -0.9 (scan_in[15] to apb_prdata[13]/SI)
   * - port register skew, clk, SS (ps)
     - 40.3
     - 39.6
   * - nets rerouted, cells resized (sign-off's [frozen] figures)
     - \-
     - 1,203, 0
   * - cells (check_cells)
     - 48,022
     - 48,168
   * - cells added, removed, moved
     - \-
     - 148, 0, 0
   * - scan chains, lengths
     - 552 to 553, chain 15 89
     - chain 1 560, chain 2 554, chain 15 101, the rest as r17
   * - flops behind clock gates
     - 98.6%
     - 98.4%
   * - idle, partial load (scripts/power.py, *estimate*)
     - 13.8%, 34.1%
     - 13.8%, 34.1%
   * - IR at 1.25 times walk-storm (scripts/ir.py, *estimate*)
     - VDD 1.16%, VSS 1.38%
     - VDD 1.16%, VSS 1.38%
   * - clk insertion at SS, least / greatest, skew (ps)
     - 185.0 / 461.8, 276.8
     - 196.2 / 471.3, 275.1
   * - pclk insertion at SS, least / greatest, skew (ps)
     - 58.1 / 154.2, 96.1
     - 58.2 / 165.3, 107.1

The clock tree itself is unchanged (1,018 buffers, 168 gates). The ``clk`` arrivals at SS are about 10 ps later
throughout, whose cause was not traced, and the latest ``pclk`` arrival is 11 ps later, with twelve new registers on
one ``pclk`` leaf. Sign-off's power is 48.29 mW against r17's 48.28, its drop
0.50%, and the faults check catches both planted faults: the R19 patch and the swapped map bits. The record check
fails too, since runs/signoff.csv has no row for pmh_bist_map yet; a ``--record`` run writes it once the ECO passes.
The own checks on the r19 database pass:
the floorplan check (utilization 53.96% from the release 1.0 floorplan database, the other seven items on the ECO
database), cells and SLVT share (0.6%), scan shift through all 16 chains, the reset X-check on the patched RTL and
the final netlist, power and the IR map (the IR map run by its script directly, since make would then have rebuilt the
ECO from the edited script), and the clock-tree table, whose models' latency equals the measurement without the board
driver.

Run r20
-------

Run r20 is the ECO at commit d063097, in a build folder of its own, with the edit that follows r19: port nets taken
behind their buffers, and hold checked at placement on the registers of the two clock leaves that take new
registers. It added 146 cells (15 delay cells) and routed in four rounds. Sign-off gives SIGNOFF FAIL: electrical
now passes (the port buffers are mended, and the pending row is removed), equivalence, [frozen] (146 added, none
moved or removed, 1,202 nets rerouted), gatesim, bench, faults and the other function checks pass, and routing
(corner spacing, M2 103, M3 206, M4 3, M5 1), DRC (M2.S.6 27, M3.S.6 70 in the sampled windows), the shift hold miss
(-14.3 ps at SS, the same path) and the record stay open. Setup is +10.9 ps at SS and hold +0.3 ps at FF in the other
modes. The leaf check did not reach the miss: at placement it read that hold slack above its 2 ps margin, and why it
differs from sign-off's by about 16 ps was not traced in this session.

Rebuild of release 1.0 and two causes found
-------------------------------------------

Release 1.0 was rebuilt by ``make final views`` at ten threads from a clean clone of commit da5b8d8 into an empty
build folder. Every stage database (synth netlist, scan, floorplan, pdn, place, stitch, cts, grt, route, eco, final)
and the final netlist are byte-identical with run r17's, as are the LEF, Liberty and SDC views. The GDS differs only
in the date fields of its BGNLIB and BGNSTR records (8,839,471 records, all others equal), and the SPEF files only in
their ``*DATE`` line. The ECO's own stages were not rebuilt in this run.

The shift hold miss on ``scan_in[15]`` to ``apb_prdata[13]/SI`` comes from the input delay's reference pin, not
from the port path, which is the same in r17 and r20 (71 ps from pin to SI). The constraints take the reference
pin of each port group as the register whose clock arrival is nearest the mean of all registers of that clock. The
ECO hangs its twelve ``pclk`` registers directly on the branch net of ``clkbuf_1_0__f_pclk`` (fanout 8 to 20), so
they arrive about 30 ps before the gated leaves, the mean falls, and the chosen pin moves from
``apb.scratch[10]/CLK`` (129 ps) to ``apb.held_wdata[2]/CLK`` (100 ps). The launch of every chain-15 input then
comes 29 ps earlier, and the slack falls from +26.4 to -14.3 ps. The edit's leaf check timed the path with the
constraints as written at placement, before the port edge was moved by its own new registers, so it missed it. The
fix to try next is to put the new ``pclk`` registers behind a leaf buffer whose arrival matches the gated leaves,
which restores the mean, rather than to add delay on the scan input.

The corner-spacing markers were checked against the nets of the two final databases: 298 of the 313 markers of r20
involve a net that the ECO rerouted, and the remaining 15 were counted from names that the DEF escapes, so every
marker sits on the ECO's own routing against a wire that was held as a special wire. A plain ``detailed_route`` on
r20's final database at ten threads, with every net an ordinary routed net, then ran in the router's incremental
mode: its first pass took 15 minutes and found 1,311 markers, the second repaired none, and the third stopped with
DRT-1231 (a pin without an access point). That attempt is the second of the three; the held-net ring of the last
session was the first and was not carried to a result.
