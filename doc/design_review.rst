Hedgehog-PMH Design Review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it and
recomputing its budgets. Findings R1 to R15 come from the first review and S1 to S6 from a second reading of the
plan. R16 came from the first floorplan at the measured cell area, R17 from the clock slew at global route, R18
from the first power run and R19 from the idle ratio of run r14. R16 and R17 change the macro arrangement and R18 and
R19 the clock structure. R16 to R18 were worked through in the same way before the scripts or RTL were changed, and
R19 after its RTL change, with a monitor in a copy of the testbench over 20 runs. Release 1.1, a fail bit for each
macro built as an ECO on the database of release 1.0, changes the architecture and was reviewed in the same way
against the requirements, the release 1.0 specification and interface and the sign-off command's rules for ECOs.
That review gave R20 to R25. R26 was found later, while the release 1.1 RTL was written, by working an engine reset
through the map crossing and by a simulation of that RTL with the engine reset 1 to 20 ``clk`` cycles after its done
and with ``bist_mode`` lowered 0.5 ns after ``bist_done`` rose. R27, a fault of the release 1.0 RTL, was found by the
``mbist`` run of the release 1.1 testbench. Each of these was fixed in the plan, R26 and R27 in the release 1.1 RTL,
and the fixes stand in the Hedgehog-PMH Specification and the Hedgehog-PMH Interface.

Release 1.2 rebuilds the block with a clock tree designed for latency and power, and keeps the function of release 1.1.
Its plan was reviewed in the same way against the requirements, the released design, its clock-tree records and the
sign-off command's rules, which gave R28 to R32. The enables of the gates fed by port valids and of the whole gates,
hold in scan shift and the PB tag path (about 630 ps of its 1,081 ps) were also worked through under the new tree, and
no fault was found in them. R28 to R30 set how the runs of release 1.2 are judged, R31 is met by the README's section
Releases, and R32 by the sign-off configuration. The last column names the testbench run or flow step that covers each
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A dirty-wait walk that finds A and D set, or faults, ends without write_unlock. Its replay entry is never
       marked done, the head blocks and the store path hangs.
     - Every walk ends with one end report carrying the fault status. Entries join a walk only before its final
       request, stay walk-needed otherwise, and are marked done in the cycle of the report.
     - ``replay_order``
   * - R2
     - serious
     - With a registered ``l2t_req_ready``, requests accepted each edge while walkers are busy or
       ``l2t_fill_ready`` is low arrive four or five lookups after the decision and overflow a 4-entry miss queue or
       fill skid.
     - 8-entry miss queue and fill skid. Ready is high only while each can take every request still able to arrive,
       and walker fills use only entries beyond that reserve.
     - ``backpressure``
   * - R3
     - serious
     - Two walkers need A on V and V + 1 in one line. The second read_locked is granted before the first is
       released, so two locked updates of one line overlap.
     - An issue-side lock table, set at the grant and cleared when write_unlock or unlock is accepted, blocks a second
       read_locked to the line.
     - Message model, ``walk_storm``
   * - R4
     - serious
     - Two cores lock one shared line at acceptance and then retry each other's ownership snoop forever.
     - A line is locked only from its read_locked response, which the cache sends once it owns the line
       exclusively. A snoop while the read_locked is outstanding gets no retry.
     - Message model, ``snoop_retry``
   * - R5
     - serious
     - A miss for V accepted just after invalidating V hits an old PB or PDC entry or walks from the old root, and a
       stream of prefetch walks keeps the drain from ever finding the walkers idle.
     - A request behind a drain waits in L0 without lookup. Prefetch issue stops and its queue is emptied during the
       drain.
     - ``invalidation``, pipeline model
   * - R6
     - serious
     - A PDC fill still queued, or a PB insert between its read and write slots, is written after the invalidation
       has cleared the tables and been acknowledged.
     - The drain waits for the PDC fill queue and any insert in progress. Walks, fills and inserts carry an epoch bit,
       and an old-epoch write is dropped.
     - ``invalidation``
   * - R7
     - serious
     - After ``rst_n`` alone, a pre-reset response with tag 0 reaches walker 0 as its new PML4E, and a lock held in
       the cache is never released.
     - ``rst_n`` resets the whole ``clk`` domain at these interfaces. The cache drops this port's locks and owed
       responses and sends no snoops, and the L2 TLB and store unit drop their outstanding ids.
     - ``reset_main``
   * - R8
     - serious
     - A toggle handshake replays a held APB write after a ``clk`` reset alone, and the first access after release
       completes at once with stale data.
     - Four-phase level handshake, idle low, reset by either reset. Accesses to ``clk``-domain registers end with
       ``apb_pslverr`` while the ``pclk`` side sees that reset, which the ``clk`` side holds until the ``pclk`` side has
       seen it, and 3 ``pclk`` cycles after, and are never replayed.
     - ``reset_main``, ``apb``
   * - R9
     - moderate
     - Registering ``cache_req_ready``, ``l2t_fill_ready`` or ``st_rel_ready`` makes the port present an accepted
       transfer twice.
     - The three ready inputs enable their output register at the same edge, with a two-entry skid behind it.
     - ``backpressure``
   * - R10
     - moderate
     - The 4 ns budget on ``scan_in`` and ``scan_out`` cannot be timed against the 1.111 ns clock in ``func``,
       ``capture`` and ``mbist``.
     - The budget holds in ``shift`` only. Elsewhere they are false paths, since the tester drives and strobes them
       only while shifting.
     - ``signoff --early`` in every mode
   * - R11
     - serious
     - The north band held the west strip, PB column, stride banks, replay queue and PDC pair, 179 um in a 160 um
       core.
     - Macro coordinates fixed by table, with the PB and SQ column at the west, the PDC column facing the walkers
       and the stride banks and replay queue at the north between them.
     - Floorplan check in CI, placement run
   * - R12
     - serious
     - A stock grid fed by alternating bumps on a 50 um grid drops an estimated 2.5% to 5% against 2.4%, and one M5
       strap over a 4 mW small macro drops about 1% alone.
     - Designed grid with wide, dense M8 and M9, M5 at no more than 1.35 um pitch over small macros, the budget split
       by layer group, and bump pads given to sign-off as sources.
     - IR estimate at floorplan, ``signoff`` ir
   * - R13
     - serious
     - The lookup goal counted lookups without cycles, so a unit taking one lookup every other cycle passed. The cell
       ceiling of 100,000 let 150,000 synthesized cells pass.
     - The goal is at most one cycle per lookup over at least 200 PB-hit lookups. The ceiling covers synthesis
       spread only, and the planned 50,000 is reached with ``WALKERS``.
     - ``hit_stream``, cell count at first synthesis
   * - R14
     - moderate
     - Sign-off adds the 4 mW per macro to the Liberty power of the macros, about 2.5 mW each, so the drop is judged
       at about 61 mW of macro power, not 36.
     - The first power run reports macro power. Above 36 mW, copies of the macro views without power tables and
       with unchanged timing are used.
     - First power run
   * - R15
     - moderate
     - 54% counted before the scan swap and without halos grows to 75% to 86% of the placeable rows after scan,
       repair and hold buffers.
     - Utilization is taken after the scan swap over the core less macros with halos and the keep-out, giving a core
       near 172 x 143 um.
     - Utilization check at placement
   * - R16
     - serious
     - The measured 6,409 um2 of cells after the scan swap (eight walkers) gives a core of 162 x 135 um at 54%, a scale
       of 0.94 on the plan's table. The plan's west column (SQ way 1, SQ way 0, PB data, PB tags stacked from y 20)
       then overlaps itself, and the scaled PDC pair leaves the east port strip 13.95 um wide, under the 15 um gap
       limit, so the strip is blocked.
     - SQ ways side by side at the foot of the west column, and the PDC pair kept at least 15 um from the east edge.
       Utilization stays at 54%.
     - Floorplan check in CI (macro positions, east strip width), placement runs r1 to r3
   * - R17
     - moderate
     - The clock pin of each macro is its topmost pin. In stride banks 0 and 1 it faces the blocked 10 um channel at
       the top of the core, and in the PDC tags the blocked gap beside the replay queue, so the pin's buffer is
       legalized 42 to 52 um away. At global route the three pins' slew was 89 to 91 ps at the typical corner,
       against the 60 ps limit for a clock pin.
     - The three macros are mirrored top to bottom (stride banks R180 and MX, PDC tags MX), which brings the clock pin
       beside open rows. Pins still face the same way and stay on the M4 tracks.
     - Floorplan check in CI (orientation and pin tracks), clock slew at global route and in sign-off's clocks check
   * - R18
     - serious
     - In idle only the ungated tree runs, yet standard-cell power on run r7e was 38.5% of walk-storm against 15%, and
       partial load 53.4% against 40%. Every gate was cloned beside its flops, 1,001 clones in all, so the ungated
       tree reached every group, and its 153 buffers took 2.04 of the 2.60 mW in idle. Each macro clock pin, a large
       load, was driven every cycle.
     - A gate whose enable has room for an early clock and that clocks no port register stays whole with a tree of
       its own below it. The other gates are cloned in groups of up to 24 flops. The selector's line gates hang
       behind one gate on ``leaf_valid``, and each macro wrapper gates its macro's clock with the macro's enable.
       Both RTL changes only remove edges at which no register or macro would change.
     - ``scripts/power.py`` on the final netlist, ``bench`` and ``equiv`` in sign-off
   * - R19
     - serious
     - On r14 idle is still 15.5% of walk-storm. The ungated tree reaches 171 gate clock pins of 2.19 fF each and
       runs about 0.57 of the 0.82 mW of cells in idle, and larger leaf clusters lower that only by leaving leaves over
       the slew limit. A gate behind a gate would be wrong if a child's enable could rise while its parent's is low,
       for example a PDC response reaching a walker in IDLE.
     - Each walker's start, position, rights and held gates run off its control clock, and each miss-queue and
       fill-skid entry gate off its queue's pointer clock, 48 gate clock pins fewer on the ungated tree. A PDC
       response reaches only a walker in PDC_WAIT, since the walker and the PDC share ``rst``, and every other child
       enable needs ``start`` or a state outside IDLE, or a push, which the parents' enables contain. No register
       under the child gates has a reset.
     - ``bench`` and ``equiv`` in sign-off, ``scripts/power.py`` on the final netlist. Concurrent assertions next to
       each child gate (``*_within_control`` in the walker, ``miss_within_pointer`` and ``fill_within_pointer`` in the
       lookup, ``line_within_leaf`` in the selector) fail every bench run in which a child's enable is high in a cycle
       when its parent's is low, outside scan shift. Sign-off's fault ``tests/cases/r19_child_without_parent.patch``
       enables a walker's start gate in every idle cycle, which no output shows, and every bench run then fails on
       ``start_within_control``. Synthesis ignores the assertions: the synthesized netlist is byte for byte that of
       run r16 (43,474 cells), and run r17 catches the fault.
   * - R20
     - serious
     - The new ID and the new BIST_STATUS bits change the next state of eleven APB read-data registers. An ECO that
       copies in their rebuilt input cones sweeps away the old read-multiplexer cells, and one that drops the units'
       OR gates builds the same OR again from new cells. The [frozen] placement check then finds removed cells that
       are not listed, and a bound on removed cells set before the run is missed.
     - No cell is removed. The units' OR gates and ``bist_failed`` keep their cells, the map flops are a second load
       on the nine wrapper flag nets, and the ID and BIST_STATUS changes are gates added ahead of the read-data
       registers' D pins. The counts include the repeaters on the flag nets.
     - [frozen] placement and the cell goals of the ECO's sign-off configuration (run r21)
   * - R21
     - serious
     - A bound on rerouted nets counted from the nets that the plan touches is missed on the first run, because the
       detailed router also rewires neighbouring nets and clock trunks, and raising it afterwards would relax a
       target. Rewired clock trunks also change the skew across the block.
     - Rerouted nets and resized cells are recorded, not bounded. Setup and hold are closed again in every mode, and
       the clock tree is measured again on the ECO database.
     - Timing in every mode in the ECO's sign-off, the clock-tree script on the ECO database, rerouted nets and
       resized cells in the run record of r21
   * - R22
     - moderate
     - With done set, ``bist_mode`` falls or ``rst_n`` alone is asserted, and the engine clears done, fail and the map
       at one ``clk`` edge. If each bit crossed on its own two-flop synchronizer, a ``pclk`` edge in that window could
       resolve done as 1 and a map bit as 0, and one read would show done with a cleared map.
     - The map crosses as qualified data. ``pclk`` registers load it when the synchronized done rises and clear when
       it falls, and BIST_STATUS bits 0 to 10 come from them. This alone still fails on an engine reset shortly
       after done (R26).
     - ``mbist``, with a BIST_STATUS read in the first ``pclk`` cycle after each clearing event
   * - R23
     - moderate
     - A testbench with only a clean run and one fault in each macro passes both R22's fault and a map that
       ``rst_n`` alone leaves set.
     - The testbench adds ``rst_n`` alone and ``presetn`` alone during and after a run, ``bist_mode`` lowered early,
       and a BIST_STATUS read in the first ``pclk`` cycle after each.
     - ``mbist`` on the RTL and in the gate-level runs on the final netlist
   * - R24
     - moderate
     - A sign-off configuration for the ECO with only the limits, the [frozen] table and the goals has no crossing
       entries, so the crossing check fails on every crossing of release 1.0 and on the map.
     - The ECO's configuration repeats release 1.0's modes, macros, inserted ports, allowances and crossings, and
       adds the map's qualified crossing, which ``signoff/pmh.toml`` holds from release 1.2 on.
     - Crossing check in the ECO's sign-off (run r21) and in ``signoff/pmh.toml``
   * - R25
     - moderate
     - The floorplan check reads utilization from the database of the floorplan stage, which the ECO does not make.
       On the ECO's final database it would count filler and clock tree cells.
     - Utilization is taken from the release 1.0 floorplan database, which the ECO leaves unchanged. The pin, macro,
       chain and cell items run on the ECO database.
     - Floorplan check on both databases in run r21, with utilization from the release 1.0 floorplan database
   * - R26
     - serious
     - With R22's fix, the engine is reset (``rst_n`` alone, or ``bist_mode`` falling) within a few ``pclk`` cycles
       after its done rises. The synchronized done is still high for two or three ``pclk`` edges after the engine
       clears done and the map, so the single load can take a map already cleared, and one read shows done with a
       cleared map. A faulty part then reads as passing. Found while the release 1.1 RTL was written, not in the
       review of the plan.
     - The map is taken into nine ``pclk`` registers at the first edge with the synchronized done high. A two-bit age
       counts the edges with it high, and status-valid is set only if it is still high three edges later, four
       ``pclk`` cycles after ``bist_done`` rises. The engine's done, and so the map, was then still high one full
       ``pclk`` period after the edge that took the map, far beyond the 1.111 ns bound on the crossing paths.
       BIST_STATUS reads 0 until status-valid is set, and status-valid and the map clear one ``pclk`` cycle after
       ``bist_done`` falls. The map takes 21 registers, not 19.
     - ``mbist``, with ``bist_mode`` lowered just as the engine's done rises and BIST_STATUS read back to back after
       it
   * - R27
     - serious
     - ``rst_n`` alone is asserted and released during a BIST run, with ``bist_mode`` still high. The ``bist_mode``
       synchronizer (``bist_mode_sync_stage``) is reset by the synchronized ``rst_n``, so it reads 0 for two ``clk``
       cycles after the release, and the functional reset (``rst_main | bist_mode_sync``) is low for those cycles.
       ``l2t_req_ready`` and ``st_wait_ready`` are high at the third and fourth ``clk`` edges after the release, and
       the run fails on ``functional port active while bist_mode is set`` at two release times. The release 1.0
       testbench has no ``rst_n`` during a run, so release 1.0 passed. Found by the release 1.1 testbench, not in
       the review.
     - The ``bist_mode`` synchronizer has no reset, so it follows the pin through a reset of the ``clk`` domain and
       the function stays in reset from ``rst_n`` through the whole run. In the ECO of release 1.1 the reset input of
       the gate ahead of each stage's D pin is tied inactive (a TIEHI on the AND2 ahead of the first stage, a TIELO on
       the NOR2 ahead of the second), and no cell is removed.
     - ``mbist`` (``rst_n`` alone during a run, with the port checks) on the RTL and in the gate-level runs on the
       final netlist
   * - R28
     - serious
     - Every clock-tree power bound of the plan was a walk-storm figure. Taking 0.237 mW out of the tree below the
       gates meets 85% of 1.587 mW, but that part of the tree is already stopped in idle, so idle stays at 0.739 of
       5.132 mW, 14.4%, and only 0.031 mW (about three BUFx8 that never stop, or 350 um of M5 trunk) is left below the
       15% limit. Balancing by tap point lengthens the ungated trunk, which runs in idle, and the clock-tree stage
       reads the idle ratio about 2 points low.
     - Idle clock-tree power is bounded at 85% of the baseline's (release 1.1 rebuilt), and the idle ratio at the
       baseline's and at most 15%. Tree trials are judged at the clock-tree stage with 2 points added to the idle
       ratio.
     - ``scripts/power.py`` on the final database of release 1.2, the tree-stage trial table in runs/
   * - R29
     - serious
     - Leaf nets sized to 50 ps at SS with M5 resistance read up to 1.27 times that routed at TT, 63.5 ps against
       the 60 ps clock-pin slew limit, since the router puts the leaves on M2 and M3. A rule that no clock cell
       changes after hold repair then fails sign-off's clocks check, and without that rule the driver upsizing at
       global route stays after the last hold repair, as in release 1.1 (+2.3 ps of hold at FF).
     - Leaf nets are estimated at the clock-tree stage with the resistance of the layers that the router gives them.
       Any clock driver that the slew round at global route upsizes is followed by hold repair.
     - Sign-off's clocks and slack checks on the final database of release 1.2, the global-route stage log
   * - R30
     - moderate
     - No record of release 1.1 gives sign-off's ``clock_power_mw`` or the clock tree's share of idle power, and the
       1.59 mW given for the tree of release 1.1 is run r17's. The bounds could not be fixed before the first run,
       and the pin check had no positions to compare with.
     - The first run of release 1.2 rebuilds release 1.1 from a clean checkout of its commit, for the baseline
       figures and the pin table. Each bound is a fixed fraction of the baseline, written into ``signoff/pmh.toml``
       and the scripts before the new tree is first routed.
     - The record of the baseline run in runs/
   * - R31
     - moderate
     - With the lock holding the RTL and testbench of release 1.2 and no longer the ECO's limits, ``make signoff`` at
       the commit of release 1.1 fails its lock check in both configurations, so that release cannot be shown
       rebuilt as signed off.
     - The README's section Releases says that release 1.1 rebuilds with every stage and every sign-off check but
       the lock, gives the reason, and rests its sign-off on run r21.
     - The baseline run, in which every check but the lock must pass
   * - R32
     - moderate
     - The fault of the swapped map bits was a patch on the copy of the RTL that the ECO's own patch made. Once the
       ECO leaves the main line the fault has no file to apply to, and a fault that cannot be planted is no catch,
       so the faults check fails.
     - Each fault of the ECO is rewritten as a patch on the RTL in rtl/, the swapped map bits as
       ``tests/cases/bist_map_swapped_bits.patch`` on ``rtl/pmh_stride.sv``.
     - Sign-off's faults check in ``signoff/pmh.toml``
   * - S1
     - serious
     - With X in the PB, a lookup of X is accepted one edge before an invalidation. The drain finds the walkers and
       queues idle and acknowledges at once, and the stale fill leaves after the acknowledge. An older miss can
       likewise walk from the new root.
     - The drain also waits until L1 to L3 and the miss queue are empty and every older fill has entered the fill
       skid.
     - ``invalidation``, pipeline model
   * - S2
     - serious
     - A snoop to Y is compared in the cycle in which the cache sends the read_locked response for Y. The snoop finds
       no lock and is answered without retry while Y is already locked, and another core's update is overwritten.
     - The cache withholds a read_locked response for a line from the cycle a snoop to it is presented until its
       answer.
     - ``snoop_retry``, message model
   * - S3
     - serious
     - A 2 MB PDE is split into a page-table pointer between the plain read and the read_locked. The recheck sees it
       still present and writable, writes A and D into the pointer and fills with a wrong mapping.
     - The locked entry is compared with the plain read with A and D masked. On any difference the walker unlocks
       and restarts the walk without an end report.
     - ``snoop_retry``
   * - S4
     - serious
     - Accessed bits above the leaf are never set, and the PDC caches upper entries with A clear, so an operating
       system sees a busy region as idle.
     - Demand walks make the locked A update at every level where A is clear. The PDC keeps only entries with A set,
       and PB entries found below a clear A are marked A-clear.
     - ``walk_storm``
   * - S5
     - serious
     - A root change needs a 40-bit root frame, the PCID and an id, 60 bits in a 56-bit request, so a root at or
       above 2\ :sup:`48` walks the wrong table.
     - A root change is two requests, ROOT_LOW and ROOT_HIGH, applied together after the drain with one acknowledge.
     - ``invalidation``
   * - S6
     - serious
     - Each domain's reset reaches the other domain's running crossing registers asynchronously, so an acknowledged
       APB write can be loaded again into a ``clk`` register that must keep its value.
     - Each domain takes the other's synchronized reset through two flops of its own clock, so assertion is
       synchronous there too.
     - ``apb``, ``reset_main``, ``signoff`` crossing check

Release 1.3 review
------------------

Release 1.3 adds a 1.0 GHz speed grade as a drop-in for release 1.2, with the same function, outline, pins, macros and
power grid, and signs one routed database off at both grades. Its plan and the new grade's limits were reviewed in the
same way against the requirements, release 1.2 with its constraints and records, and the sign-off command's rules,
which gave R33 to R37. The review recomputed the inside budgets at 1.0 GHz (565, 430 and 520 ps), the PB path (342 ps
left for wires and skew), the register-to-register room (970 ps against 1,081 ps), the port-skew limit of 50.0 ps and
the IR drop at 1.0 GHz (about 1.42% against 3%). It also checked that every setup check is tighter at 1.0 GHz and hold
the same in both grades, that the crossing bounds stay within two ``clk`` cycles, and that the limits file agrees with
the plan, and found no fault in these.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R33
     - serious
     - The testbench runs ``clk`` at the period of the first clock in ``design.json``, 1.111 ns, unless told
       otherwise. Sign-off's power check fails a workload whose main clock runs more than 1% slower than the mode's
       constraints, so ``signoff/pmh_1ghz.toml`` would fail power, and its IR drop would rest on 900 MHz power. The
       project's power script passed the testbench no period either.
     - The 1.0 GHz limits name the workload with its own period, ``test=walk_storm +period_ns=1.0``, and the
       testbench reads ``+period_ns`` ahead of its default. The project's power and IR scripts give every workload
       the period of its grade.
     - Sign-off's power and ir checks in ``signoff/pmh_1ghz.toml``, the grade and period line in the report of
       ``scripts/power.py`` (run r26)
   * - R34
     - serious
     - Sign-off put the port registers of the kept tree 52.4 ps from the mean arrival in run r24 and 45.8 ps in run
       r25. Tree trials read 39.9 to 52.9 ps, and small changes to the tree moved the figure to 67 to 91 ps. At
       1.0 GHz the limit is 50.0 ps, which r24's tree misses, and nothing bounded the figure before sign-off.
     - Every tree trial and the tree stage are judged against 45 ps at SS. A delay buffer that remains on a port
       register's clock is listed with its reason.
     - ``scripts/clock_tree.tcl`` at the tree stage (45 ps), sign-off's clocks check in ``signoff/pmh_1ghz.toml``
       (run r26)
   * - R35
     - serious
     - Several ready and valid inputs end at a clock gate's enable, not at a flop: ``cache_req_ready`` at the
       request, snoop line and lock-state gates, and ``cache_rsp_valid``, ``snoop_valid``, ``l2t_req_valid`` and
       ``l2t_fill_ready`` at their own gates. The gate's clock runs about 130 ps ahead of its flops at SS and its
       enable setup is 60 to 80 ps, so on the cache port such a path has about 230 ps at 1.0 GHz, not the 430 ps
       inside budget. This class was the first to fail at 900 MHz, in run r3 (-49.6 ps).
     - Each port-gate enable has its own budget row (about 230, 365 and 320 ps). Where placed timing misses, the gate
       is enabled from registered occupancy and the ready or valid only selects the data, which leaves every port's
       behaviour unchanged cycle for cycle.
     - The path-class table of the first timing at 1.0 GHz (runs/measure-1ghz.rst), sign-off's setup at SS in
       ``func``, ``capture`` and ``mbist`` (run r26)
   * - R36
     - serious
     - Leakage does not scale with the clock, so one database reads a higher idle ratio at 900 MHz than at 1.0 GHz.
       At 135 uW of leakage the ratio is 14.91% at 1.0 GHz but 15.14% at 900 MHz, over the specification's 15%, and
       the plan allowed 140 uW at 1.0 GHz.
     - The idle bound is set at the 900 MHz grade, which binds: at most 14.5% there and 15% at both grades, with
       walk-storm leakage held to 97 uW.
     - ``scripts/power.py`` at both grades (run r26)
   * - R37
     - moderate
     - The method sent a path short by more than 10% of the period on the first timing of the release 1.2 database,
       sized for 900 MHz with 0.5% SLVT, to the RTL. The scope allows an RTL change only where a report shows that
       placement, sizing and threshold cannot close the path. The two rules disagree on the endpoints expected near
       -100 ps.
     - The 10% rule is applied to the first placement on the 1.0 GHz constraints after sizing and the low threshold
       flavour, and each RTL commit names that report.
     - The record of that placement, runs/trials-1ghz.rst, which run r26 repeated, and the RTL commits (none)

Covering runs
-------------

The flow and sign-off runs named in the table gave these results for the findings that rest on a run rather than on a
testbench case. Run r6 is the first full sign-off. The results for R20 to R27 are given in the run records of
release 1.1 (runs r19 to r21). The results for R28 to R32 come from runs r22 to r24 and from run r25, the release run of
release 1.2. The first result for R35 comes from the final database of run r25 timed with the 1.0 GHz constraints,
and the results for R33 to R37 come from run r26, the first release run of release 1.3. Run r31, the release run
on the RTL as it now stands, holds them too: sign-off's power and ir checks pass at 1.0 GHz (48.77 mW, IR drop 0.50%),
the port registers lie 49.9 ps from the mean at SS and 35.2 ps at FF after the ECO stage's clock swaps while the
tree stage reads 69.1 ps, every port-gate enable meets setup (+9.7 ps at 1.0 GHz, the worst path of the block), and
the idle ratio is 13.26% at 900 MHz and 13.25% at 1.0 GHz (runs/release-r31.rst).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Finding
     - Result
   * - R10
     - ``signoff run --early`` passes lock, placement, exceptions, constrained and sdc in all four modes on the placed
       database in CI. In r6 the full run's sdc, constrained and exceptions checks pass in every mode, with
       ``scan_in`` and ``scan_out`` timed in ``shift`` only.
   * - R12
     - The block's VDD and VSS pins are the bump pads, the M9 strap area under each 16 um pad on the 50 um grid (16
       VDD and 17 VSS shapes), and sign-off feeds the grid over them. In r6 sign-off's ir check read 0.99% on VDD
       and 0.87% on VSS at 67.3 mW, against 2.4%. The project's IR script, fed at the bump points with each enabled
       macro at 4 mW, read 1.42% and 1.44% at 1.25 times the walk-storm power, against 3%.
   * - R14
     - The first power run (r6) gives 25.4 mW of Liberty power for the nine macros in the walk-storm window, so
       sign-off counts 61.4 mW of macro power, not 36. The drop at that power is already within the limit, so the
       copies of the macro views without power tables were not made, and the figures stay on the pessimistic side.
   * - R15
     - Utilization after the scan swap is 54.25% at floorplan (r6). At the end it is 59.3% by the same definition
       (7,016 um\ :sup:`2` of cells over 11,824 um\ :sup:`2`), and sign-off's figure, which counts taps and macros
       over the whole core, is 68.4%.
   * - R17
     - In r6 the worst clock pin reads 40.3 ps at the typical corner in sign-off's clocks check, against 60 ps. On r15
       one register on the far half of a split leaf read 63.8 ps (runs/route-r15.rst); from commit 0bd9ec4 global
       route gives the driver of any register clock pin above 80 ps at SS the next larger tree buffer.
   * - R18
     - On r8 idle standard-cell power was 38.5% and partial load 53.4% of walk-storm. On r10, with the gated tree,
       the macro clock gates and the selector's parent gate, they are 16.8% and 36.2% (0.91 and 1.95 of 5.40 mW) in
       ``scripts/power.py``, so partial load meets its limit and idle is 1.8 points over. On r12, whose ungated tree
       also carries split leaves and port-register buffers, they are 17.6% and 37.0%. The steps and their clock-tree
       estimates are in runs/clock-gating.rst and runs/route-r11.rst.
   * - R19
     - The monitor found no cycle with a child enable high and its parent's low, over more than 5,000 PDC responses, and
       every run passed. At the clock tree, trial c10 estimates idle at 12.2% of walk-storm against 13.6% for r13's
       tree (runs/clock-clusters.rst). On the final netlist ``scripts/power.py`` read idle at 14.0% of walk-storm on
       run r15 and 13.8% on run r16, against 15%, so the target is met and its pending row is gone. The RTL's
       assertions hold in all 12 bench runs, and with the fault's patch all 12 fail.
   * - R28
     - The tree trials were judged with the idle tree power and the idle ratio beside the walk-storm figures
       (runs/tree-trials.rst). The 2-point offset came from clock nets estimated without wires at the tree stage;
       with the wires in, run r23's tree stage read the idle ratio 0.5 points above its final figure, so the later
       trials were judged without it. Runs r23 and r24 missed the idle tree bound (0.441 and 0.445 mW against
       0.424 mW). Region drivers of up to 16 sinks (trial tP) took 25 uW off the idle tree at the tree stage with the
       same insertion and skew, and on run r25 the idle tree power is 0.421 mW and the idle ratio 13.24%, against the
       baseline's 13.81% and the 15% limit, so both bounds are met.
   * - R29
     - The tree stage estimates clock wires after the constraints (a clock net estimated before them read no wire at
       all), and global route steps up the driver of any register clock pin over 78 ps at SS, gate clones included,
       before its last hold repair. Run r23 upsized none, since its slow pins hung on a gate clone outside the
       ladder, and 5 pins read 61.3 ps at TT. Runs r24 and r25 stepped that clone from ICGx4 to ICGx5 at global
       route, the hold repair followed, and sign-off's clocks check passed (53.4 ps at worst on r25, hold +1.1 ps).
       The leaf nets are still estimated on M5 like the trunk, not on M2 and M3 as the fix asks: the leaf split
       threshold (70 ps at SS) and the global-route step (78 ps at SS on global-route wires) carry the difference.
   * - R30
     - Run r22 rebuilt release 1.1 from a clean checkout of 88de56a and gave every baseline figure
       (runs/baseline-r22.rst); the bounds were written into signoff/pmh.toml and scripts/clock_bounds.toml before
       run r23 routed the new tree, and the pin table from r22's database equals flow/pins.csv.
   * - R31
     - In run r22 every sign-off check but the lock passed at both levels, and the README's release table says that
       release 1.1's sign-off rests on run r21.
   * - R32
     - The swapped-bits fault is a patch on rtl/pmh_stride.sv in signoff/pmh.toml; in runs r23 to r25 sign-off's
       faults check caught both planted faults (2 of 2).
   * - R33
     - In run r26 sign-off's power and ir checks pass in ``signoff/pmh_1ghz.toml`` on the workload ``test=walk_storm
       +period_ns=1.0``, whose ``clk`` runs at the 1.0 ns of the mode (48.87 mW, IR drop 0.49% against 2.4%). The
       power script prints the period given to every workload at each grade, 1.111 ns at 900 MHz and 1.0 ns at
       1.0 GHz.
   * - R34
     - In run r26 sign-off puts the port registers 48.7 ps from the mean arrival, within its 50.0 ps at 1.0 GHz. At
       the tree stage they read 49.0 ps against 45 ps, so that bound stays pending. Tree trials T1 to T5
       (runs/trials-1ghz.rst) did not meet it, the nearest being T2 at 47.4 ps. No delay buffer is on a port
       register's clock.
   * - R35
     - On run r25's final database at 1.0 GHz, setup at SS in ``func`` fails on 7 port-gate enables, all from
       ``cache_req_ready`` to the snoop line gates, by 40.2 ps at worst (runs/measure-1ghz.rst). On that tree the
       gate's clock arrives 167 ps before the register that carries the port budget, and the enable setup is 74.7 ps,
       so the room is 188 ps rather than the planned 230 ps. A further 97 failing gate enables are driven from
       registers, which the fix does not reach. In run r26, placed and routed on the 1.0 GHz constraints, every
       port-gate enable meets setup, and setup at SS is +20.1 ps in ``func``, ``capture`` and ``mbist``, so the gates
       keep their port valids and readies and the registered-occupancy change was not made.
   * - R36
     - In run r26 the idle ratio is 13.71% at 900 MHz, against 14.5%, and 13.90% at 1.0 GHz, against 15%.
       Walk-storm leakage is 31.7 uW at 900 MHz, against 97 uW.
   * - R37
     - The first placement of run r26 on the 1.0 GHz constraints reads setup +1.1 ps at SS after sizing, with 13.9%
       LVT and 0.4% SLVT. No path is short by 100 ps, so no RTL was changed.
