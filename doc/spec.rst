Hedgehog-PMH Specification
==========================

Hedgehog-PMH is the page-walk and TLB-prefetch unit of an x86 server core. The product has 64 cores with one unit
each. The unit takes L2-TLB misses from its core, walks four-level x86 page tables (4 KB, 2 MB and 1 GB pages) through
the core's cache, and returns fills. Eight walkers each run one walk, including the locked read-modify-write through the
cache that sets the accessed bit, or the dirty bit for a store, at every level where it is clear. Stores that wait on
a dirty update sit in a 32-entry replay queue and are released in order. A page-directory cache (PDC) shortens walks.

Each walk's 4 KB leaf line carries seven neighbouring page-table entries at no extra cost. A free-PTE selector
decides which of them to keep, following the Dynamic Free TLB Prefetching scheme of "Pushing the envelope on free TLB
prefetching" (Vavouliotis, Alvarez and Casas), section I-A2. Each neighbour gets a free distance, its offset from the
requested entry within the line (-7 to +7, excluding 0). A table of 14 saturating counters, one per distance, is
compared against a threshold and sends each neighbour either to a 256-entry, 4-way prefetch buffer (PB) or to a
64-entry, 2-way sampling table (SQ). A hit in either raises the counter of the entry's distance, and all counters are
halved when one saturates. A prefetched entry whose accessed bit is clear gets it set by a locked update on first use.
A PC-indexed stride prefetcher trains on the load stream and issues prefetch walks, whose leaf lines also feed the
selector.

The block is implemented flat in ASAP7 with about 50,000 standard cells and nine SRAM macros. It comes in two speed
grades: 900 MHz, and from release 1.3 a 1.0 GHz grade for the core's DDR5-8000 part. The 1.0 GHz grade is a drop-in for
release 1.2, with the same function, outline, keep-out, pins, macros and power grid. One routed database is signed off
twice, at 900 MHz against the specification's limits, which do not change, and at 1.0 GHz against the new grade's own
limits. What is seen at its ports and registers is defined in the Hedgehog-PMH Interface. This document gives the design
behind it, the floorplan, clocking, power and timing budgets, and the verification plan. Figures marked *estimate* come
from the plan and are replaced by measured ones as the runs are made.

The RTL is frozen as of commit 867e8e3, the RTL of the first run to reach GDS and a full sign-off. A later change to
the RTL needs a reason from a report, a review or a failing test, and its commit names that reason. Four such
changes have been made. In commit e10933a the power script's idle and partial-load ratios on run r7e (review finding
R18) called for the macro clock gates and the selector's parent gate described under Clock gating. In commit 83a4ca0
the idle ratio of run r14 (review finding R19) called for the child gates behind parent gates. Commit 3fea4ad adds
the assertions that each child gate is enabled only while its parent is (review finding R19), which synthesis
ignores. Release 1.1 adds the fail map of memory BIST, so that a failing macro can be named, and takes the reset
off the ``bist_mode`` synchronizer (review finding R27). Release 1.2 keeps the RTL of release 1.1. Release 1.3 changes the stride table's
reset and the APB crossing's reset handling (commit 534e502) and makes the walker arbiters rotate.

Release 1.3 may restructure the RTL for timing, but only for a path that a placed or routed report on the 1.0 GHz
constraints, after sizing and the low threshold flavour, shows cannot be closed by placement, sizing or threshold.
A path goes to the RTL when the first such placement leaves it short by more than 10% of the period (100 ps), since
sizing will not recover that much (review finding R37). The change keeps every port's behaviour cycle for cycle and
every latency of the Hedgehog-PMH Interface, and its commit names the report. No such change has been made.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Sign-off level
     - ``pmh``, one flat level without partitions
   * - Top module
     - ``pmh_top``
   * - Sizing parameter
     - ``WALKERS``, 4 to 8, set to 8 after the first synthesis (41,131 cells at 6, 43,296 at 8), the count nearest 50,000
   * - Clocks
     - ``clk`` (main, 1.111 ns at 900 MHz, 1.000 ns at 1.0 GHz), ``pclk`` (APB, 10 ns, asynchronous to ``clk``)
   * - Speed grades
     - ``900mhz`` and ``1ghz``, chosen by ``GRADE`` in the constraints and signed off by ``signoff/pmh.toml`` and
       ``signoff/pmh_1ghz.toml``
   * - Resets
     - ``rst_n`` (``clk`` domain), ``presetn`` (``pclk`` domain), active low, asynchronous at the pin
   * - Modes
     - ``func``, ``shift``, ``capture``, ``mbist``
   * - Testbench
     - ``pmh_tb``, runs selected by ``+test=NAME``
   * - Reference model
     - ``pmh_model``

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 17 53 30

   * - Unit
     - Function
     - Storage
   * - ``pmh_lookup``
     - Request intake, PB and SQ lookup, fill arbitration, drain for invalidation and root change
     - L0 to L3 registers, 8-entry miss queue, 8-entry fill skid
   * - ``pmh_pb``
     - Prefetch buffer, 256 entries, 4 ways x 64 sets
     - Two 64x256 macros (tags, data), valid bits and tree-PLRU in flops
   * - ``pmh_sq``
     - Sampling table, 64 entries, 2 ways x 32 sets
     - Two 32x46 macros, one a way, valid and age bits in flops
   * - ``pmh_fdt``
     - 14 saturating counters compared against FDT_THRESHOLD, halved together when one saturates
     - Flops
   * - ``pmh_selector``
     - Splits each 4 KB leaf line into up to seven free entries and sends each to the PB or SQ
     - Two line buffers, insert queue
   * - ``pmh_walker``
     - One walk: PDC lookup, level reads, locked A and D updates, fill, end report, leaf line to the selector
     - Flops, ``WALKERS`` copies
   * - ``pmh_walk_arb``
     - Walker allocation, cache request arbitration, issue-side lock table, response register and word select
     - 516-bit response register, issue-side lock table
   * - ``pmh_pdc``
     - Page-directory cache, 4 ways x 64 sets, PML4E, PDPTE and PDE entries tagged by level
     - Two 64x256 macros (tags, data), valid bits in flops, fill queue
   * - ``pmh_snoop``
     - Snoop lock table, snoop compare, retry
     - ``WALKERS`` entries of 46 bits
   * - ``pmh_replay``
     - 32-entry store replay queue, joins, in-order release
     - One two-port 32x46 macro, done, fault and walk-needed bits in flops
   * - ``pmh_stride``
     - PC-indexed stride prefetcher, 512 entries in two banks by ld_pc[8], prefetch queue
     - Two 256x64 macros, 4-entry prefetch queue
   * - ``pmh_apb``
     - APB registers, counters, clock-domain crossings
     - Flops in both domains
   * - ``pmh_mbist``
     - March C- engine for the nine macros, with a fail bit for each
     - Flops
   * - Wrappers
     - ``pmh_sram_64x256``, ``pmh_sram_256x64``, ``pmh_sram_32x46``, ``pmh_rf_32x46``, ``pmh_clock_gate``,
       ``pmh_sync``, ``pmh_reset_sync``
     -

Only the wrappers instantiate macros, clock-gate cells and synchronizer flops. Each unit registers its own port inputs
and drives its outputs from registers.

.. list-table:: Macros
   :header-rows: 1
   :widths: 22 22 18 8 30

   * - Kit macro
     - Wrapper
     - Size (um)
     - Count
     - Use
   * - fakeram7_64x256
     - ``pmh_sram_64x256``
     - 33.25 x 46.80
     - 4
     - PB tags, PB data, PDC tags, PDC data
   * - fakeram_256x64
     - ``pmh_sram_256x64``
     - 16.72 x 42.00
     - 2
     - Stride banks
   * - fakeram_32x46
     - ``pmh_sram_32x46``
     - 6.08 x 11.20
     - 2
     - SQ ways
   * - fakeregfile_32x46
     - ``pmh_rf_32x46``
     - 6.08 x 16.80
     - 1
     - Replay queue, one write and one read port

The macros total 7,867 um\ :sup:`2`. None has a write mask, so a PB or PDC insert is a read-modify-write of a whole set
row. A read presented at an edge gives its data in the following cycle, held until the next access. The project writes
its own simulation models for the four macro types.

Pipelines
---------

Lookup
~~~~~~

A request accepted at edge 0 is in the L0 register after edge 0. In L1 the set index goes to the PB tag and data
macros (set vpn[5:0]) and to both SQ ways (set vpn[4:0]), which sample it at edge 1. In L2 the 4-way PB tag compare
follows the 64x256 read in the same cycle, and the hit vector and the raw data row are registered at edge 2. In L3 the
way is selected and the fill is formatted into the fill skid at edge 3. The head of the fill skid is the
``l2t_fill`` output register, so a PB hit is valid on the pins in cycle 3 and transfers at edge 4 when nothing
contends.

A miss in L3 takes the lowest free walker, so a walk can start every cycle. When no walker is free the miss waits in
the 8-entry miss queue. A PB hit invalidates the entry (it moves into the L2 TLB), updates the PLRU and raises the
counter of the entry's free distance. An SQ hit raises the counter too and frees the SQ entry. When both hit, the
counter is raised once, by the PB entry's distance. A PB hit whose A flag is clear, or a STORE hit whose D or RW is
clear, is sent on like a miss and a walker performs the locked update before returning the fill.

Intake reserve and queue sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``l2t_req_ready`` comes from a register, so a new value takes effect one edge after it is computed. When ready is
computed at an edge, the requests that can still reach the miss queue or the fill skid without another look at it
are those in L0 to L3 (up to four), the one accepted at that edge, and the one that can be accepted at the next edge.
Ready is therefore high only while the miss queue and the fill skid each have a free entry for every one of them, at
most six. A stream of PB hits keeps one fill in the skid (it enters at edge 3 and leaves at edge 4), so full rate needs
seven entries. The eighth lets one walker fill join a hit stream without stopping it. Walker fills and acknowledges
enter the skid only into entries beyond the reserve, so they never take an entry that an accepted request needs. No
ready or stall is computed combinationally across stages.

``l2t_fill_ready``, ``cache_req_ready`` and ``st_rel_ready`` enable their own output register at the same edge. The
logic behind sees the transfer one edge later and may have pushed one more entry, so a two-entry skid in front of each
output register lets it work from registered state only. For ``l2t_fill`` the fill skid plays this part.

.. list-table:: Queue sizes
   :header-rows: 1
   :widths: 28 12 60

   * - Queue
     - Entries
     - Basis
   * - Miss queue
     - 8
     - Reserve of six plus two misses waiting for walkers.
   * - Fill skid
     - 8
     - Reserve of six, one fill in transit, one for walker fills.
   * - Output skids (cache, st_rel)
     - 2
     - The ready is seen one edge late.
   * - Replay queue
     - 32
     - The specification's store capacity, one 32x46 macro of {id 10, vpn 36}.
   * - Prefetch queue
     - 4
     - Prefetch walks are opportunistic and dropped when it is full.
   * - Selector line buffers
     - 2
     - One line is split while the next arrives. A line is dropped when both are full.
   * - Insert queue, PDC fill queue
     - RTL choice
     - A full queue drops, so the depth is seen only in hit rates.
   * - Lock tables
     - ``WALKERS``
     - One line address per walker in each table.

Inserts
~~~~~~~

A PB insert takes two consecutive lookup slots. The set row is read in the first and the merged row is written in the
second. The insert reads the set's tags, so a vpn already present is overwritten in place and no set ever holds a
duplicate. Otherwise it takes the lowest invalid way, else the tree-PLRU victim. A hit or an insert makes its way the
most recently used. An SQ insert takes one slot and writes the invalid way, else the older way by the set's age bit.
The lookup pipeline yields these slots to inserts. A slot taken by an insert holds the request in L0 for that cycle,
and the reserve counts it. A request that has been held in L0 for seven insert slots takes the next slot, so that a
steady stream of leaf lines cannot starve lookups. The insert then waits one cycle, which the selector's queue
absorbs.

.. list-table:: Table layouts
   :header-rows: 1
   :widths: 22 78

   * - Row
     - Contents of each way
   * - PB tag, 64 bits
     - Tag vpn[35:6] (30), free-distance code (4), A flag, D, epoch
   * - PB data, 64 bits
     - ppn (40), RW, US, NX (effective over all levels), G, PAT, PCD, PWT
   * - SQ way, 46 bits
     - Tag vpn[35:5] (31), free-distance code (4)
   * - Stride row, 64 bits
     - Valid, tag ld_pc[15:9] (7), last vpn (36), stride (16, signed), confidence (2)
   * - Replay entry, 46 bits
     - Store id (10), vpn (36)

The free-distance code is the distance plus 7, so codes 0 to 6 and 8 to 14 stand for distances -7 to -1 and +1 to +7.
Code 7 marks a prefetch walk's target, which has no counter.

Free-PTE selector
~~~~~~~~~~~~~~~~~

A walker passes each 4 KB leaf line it reads by plain read to the selector, straight from the response register, with
the walk's vpn, whether it is a prefetch walk, whether every upper level had A set, the RW, US and NX accumulated over
the upper levels, and the epoch. With free prefetch enabled, each of the seven neighbours *j* with P set, at distance
*d* = *j* - vpn[2:0], goes to the PB when counter *d* is above FDT_THRESHOLD and to the SQ otherwise. Its vpn is
{vpn[35:3], *j*}, and its PB A flag is its own A and the upper levels' A together. A prefetch walk's target goes to the
PB with code 7. The selector never stalls a walker.

The 14 counters are 5 bits wide and reset to 0, and FDT_THRESHOLD resets to 4. A raise that brings a counter to 31
halves all 14 after the raise. After reset every candidate goes to the SQ until SQ hits lift their counters above the
threshold.

Walks and cache requests
~~~~~~~~~~~~~~~~~~~~~~~~

A walk looks up the PDC once (set vpn[14:9], every level's entry held in that set) and reads the remaining levels with
plain reads. At each level a demand or replay walk that finds A clear, or a store leaf with D clear, issues
read_locked, compares the locked entry with its plain read with A and D masked, and issues write_unlock with the bits
set when they are equal. When they differ it issues unlock and restarts from the PDC lookup without an end report.
Every demand and replay walk ends with exactly one end report, whatever ends it.

``pmh_walk_arb`` grants one cache request a cycle in this priority: write_unlock and unlock, then read_locked, then
demand and replay reads, then prefetch reads. Within each class the grant rotates. Each class keeps a mask of the
walkers above its last grant and takes the lowest request in that mask, else the lowest request, so a steady stream
from low-numbered walkers cannot hold off a high-numbered one. The read_locked candidate, the end reports and the
PDC's lookup and offer grants rotate in the same way. It keeps an issue-side table of lines with a read_locked granted, set at
the grant and cleared when the write_unlock or unlock is accepted, and grants no read_locked to a line in it. This
table is separate from the snoop lock table. New walks are allocated one a cycle to the lowest free walker, demand and
replay sources alternating, prefetch walks only when neither waits and at least two walkers are free.

The 512-bit response is registered at the east edge with its tag. In the next cycle the 64-bit entry is selected by
the tag's walker word index and broadcast to the walkers and the PDC. Only the selector, placed beside the east edge,
receives the whole line.

PDC entries hold the level, tag, frame and accumulated RW, US and NX. Offers from walks wait in the PDC fill queue and
are written by a read-modify-write of the set row in cycles when no walk looks up the PDC. An entry already present is
overwritten in place, else the lowest invalid way is taken, else a victim chosen per set.

Snoop
~~~~~

The snoop is registered at the east edge, compared in the next cycle against the snoop lock table (``WALKERS``
entries of 46 bits, beside the snoop logic), and the retry is registered one cycle later. A walker's line enters the
table at the edge that registers its read_locked response and leaves it at the edge at which its write_unlock or
unlock is accepted. The path from the registered snoop to the registered retry is one cycle, as the cache's snoop
window requires.

Replay queue
~~~~~~~~~~~~

A store dirty-wait is written at the tail of the replay queue. It joins a dirty walk of the same vpn that has not
issued its final request, or is flagged walk-needed until a walker takes it, together with every walk-needed entry of
that vpn. A walk's end report marks every entry tagged with that walk done in the same cycle, an entry written in that
cycle included, and stores the fault status. The head entry is released when it is done. Replay walks do not start
during a drain, so that a stream of dirty-waits cannot hold the drain off.

Stride prefetcher
~~~~~~~~~~~~~~~~~

Each training event reads its bank row and writes it back in the next cycle. An event for a bank that is busy with a
write-back is dropped and counted. A confident stride puts a prefetch walk into the 4-entry queue, which takes a walker
only while at least two are free. Prefetch walks set no A or D bit and fill nothing, and their leaf lines feed the
selector like demand lines. The stride rows are not cleared at reset.

Drain
~~~~~

An invalidation or root change in L0 stops intake. Requests accepted behind it wait without any lookup. Prefetch
issue stops and the prefetch queue is emptied. The drain waits until L1 to L3 and the miss queue are empty, every
older fill has entered the fill skid, every walker is idle, the selector, insert and PDC fill queues are empty, and no
insert lies between its read and write slots. Then, in one cycle, the valid bits of the PB, SQ and PDC are cleared
(flops), the epoch bit flips, a root change is applied, and the acknowledge enters the fill skid. Each walk, PDC fill
and insert carries the epoch it started in, and one of the old epoch is dropped at its write. No translation read
before an invalidation can enter a table after it.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 12 20 10 48

   * - Clock
     - Grade
     - ``func``, ``capture``, ``mbist``
     - ``shift``
     - Notes
   * - ``clk``
     - 900 MHz
     - 1.111 ns
     - 10 ns
     - The DDR5-7200 controller clock (7,200 MT/s over eight)
   * - ``clk``
     - 1.0 GHz
     - 1.000 ns
     - 10 ns
     - The DDR5-8000 controller clock (8,000 MT/s over eight)
   * - ``pclk``
     - both
     - 10 ns
     - 10 ns
     - APB, asynchronous to ``clk``

The ``clk`` pin sits near the middle of the south edge. The constraints take the grade from ``GRADE`` (``900mhz`` or
``1ghz``), which each sign-off configuration sets for its modes, and read each grade's period and port delays from a
table rather than computing them as a share of the period.

In ``mbist`` the engine drives the macros at the grade's ``clk`` period. Each macro's clock pin is driven by a clock
gate in its wrapper, enabled by the macro's chip enable (read or write enable for the replay queue's register file)
after the BIST select, and placed beside the pin on the register tree. There is no separate macro tree. The project's
models and the kit's behavioral models act only at an edge with an enable, so the gate changes no stored or read data.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Each reset pin enters a two-flop ``pmh_reset_sync`` of its own domain, asserted asynchronously and released
synchronously. The rest of the logic uses a synchronous active-high reset from it, because ASAP7 has no scan flop with
an asynchronous reset. In ``test_mode`` both resets come straight from their pins. The functional reset of the ``clk``
domain is the synchronized ``rst_n`` or the synchronized ``bist_mode``, so a BIST run holds the function idle. The
BIST engine and the APB registers take the synchronized ``rst_n`` without ``bist_mode``.

The two-flop ``pmh_sync`` that brings ``bist_mode`` into ``clk`` (``bist_mode_sync_stage``) has no reset. It follows
the pin through a reset of the ``clk`` domain, so the function stays in reset from ``rst_n`` through a whole BIST run.
Were it reset by the synchronized ``rst_n``, it would read 0 for two ``clk`` cycles after ``rst_n`` alone is released
during a run, and ``l2t_req_ready`` and ``st_wait_ready`` would be high at the third and fourth ``clk`` edges after
the release (review finding R27). A reset of the ``clk`` domain lasts at least two ``clk`` edges, in which the
synchronizer takes the pin's value, so its output is known when the function leaves reset.

The ``clk`` side takes the synchronized ``presetn`` through a two-flop ``pmh_sync``. A ``pclk`` reset lasts at
least one ``pclk`` cycle, nine ``clk`` cycles, so it is always seen. A ``clk`` reset can be shorter than a ``pclk``
cycle, so it sets a reset notice in the ``clk`` domain, which the ``pclk`` side takes through a two-flop ``pmh_sync``
and returns through another. The notice stays set until the returned copy is seen, so every ``clk`` reset reaches the
``pclk`` side. The request and acknowledge registers of the crossing are reset when either reset is seen. The held
address and data are qualified by the request, and the read data by the acknowledge, so their own values outside
those phases are never used.

``pclk`` to ``clk`` accesses use a four-phase level handshake through ``pmh_sync``, idle low on both sides, with the
address and data held. The ``clk`` side does the read or write and returns read data, counters included, with the
acknowledge. While the ``pclk`` side sees the reset notice, and for 3 ``pclk`` cycles after, an access to a
``clk``-domain register ends with ``apb_pslverr`` and is never replayed. After a reset of either side the ``clk`` side
serves no request until the notice has been returned and taken back and the request is seen low, because the ``pclk``
side fails and withdraws a request that was waiting when it saw the reset. The read data register is loaded only when a
request is served and is left alone by both resets, so an acknowledge that crosses back around a reset returns the
value that was read. ``bist_mode``
enters ``clk`` through ``pmh_sync``, and the engine's done and fail bits return to ``pclk`` the same way. The fail
map crosses as data qualified by the synchronized done (see Memory BIST).

Modes and case analysis
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Timed
   * - ``func``
     - 0
     - 0
     - 0
     - Every functional path. ``scan_in`` and ``scan_out`` are false paths.
   * - ``shift``
     - 1
     - 1
     - 0
     - Chains at 10 ns, ``scan_in`` and ``scan_out`` at 4 ns.
   * - ``capture``
     - 1
     - 0
     - 0
     - Functional paths at functional periods. ``scan_in`` and ``scan_out`` are false paths.
   * - ``mbist``
     - 0
     - 0
     - 1
     - Engine, wrapper muxes and macros at the ``clk`` period. ``scan_in`` and ``scan_out`` are false paths.

``scan_in`` and ``scan_out`` are false paths outside ``shift`` because the tester drives and strobes them only while
shifting.

Clock gating
~~~~~~~~~~~~

Clock gates are ``pmh_clock_gate``, an ICGx1_ASAP7_75t_R that the flow may upsize, with SE from ``scan_en``.
Registers are grouped by enable, and a group with a reset includes it in its enable. At least 92% of flops sit behind
a gate. A gate whose enable comes from a port valid is a leaf gate placed beside that port's registers. Every other
gate takes its enable from a register one stage ahead, so that no late enable reaches a gate near the clock root.
The selector's two line-buffer gates hang behind a third gate whose enable is ``leaf_valid``, decoded from the
response register, because their own enables come from the line's present bits too late for a gate ahead of a tree.
A flop behind two gates is clocked only when both enables are high, and every capture implies ``leaf_valid``, so the
parent gate changes no register's value.
In the same way the start, position, rights and held gates of each walker hang behind its control gate, and the
gate of each miss-queue and fill-skid entry behind its queue's pointer gate, which takes 48 gate clock pins off the
ungated tree. A walker's start, PDC responses, reads and locked reads arrive only with ``start`` or outside IDLE,
both of which the control gate's enable contains, and an entry is written only with a push or ``first_write``, which
the pointer gate's enable contains. A concurrent assertion beside each child gate fails the testbench in any cycle
when the child's enable is high and its parent's low, outside scan shift.

Clock tree
~~~~~~~~~~

The flow builds the tree itself (flow/cts.tcl), bottom up, so that every register is clocked at about the same
time with as little of the tree as possible running above the gates. Three kinds of gate are placed first. A macro's
gate sits just outside its halo beside the clock pin. A gate whose enable has at least 150 ps of slack at placement,
that clocks no port register and that hangs on no other gate is a whole gate, one cell at the middle of its flops, so
that in idle the clock stops there. Every other gate is cloned beside its flops: a gate behind another gate in clones
of at most 16 flops within 30 um, which drive their flops directly, and a gate with a port register or a late enable
in clones of at most 72 flops within 60 um, each driving a BUFx4 beside every local group of at most 24 flops within
30 um. A whole gate drives BUFx4 branch buffers, each over at most 10 leaf buffers (BUFx4, up to 24 registers within
30 um) and child-gate clones, so that every gated flop sits three cells below its gate. The port-valid gates stay
leaf gates beside their port registers, since a gate high in a balanced tree takes its clock early and its enable
would miss.

Above the gates a root buffer (BUFx12f) sits at the ``clk`` pin in the middle of the south edge. It drives BUFx8
region drivers, each over at most 16 sinks of one region of the floorplan, so that few of them run in idle. The
regions are found from the macros: the west strip (left of the PB and SQ column), the selector (right of the PDC
column's west edge and below it), the east port strip (right of that edge and above), the north band (above the
stride banks) and the walker region between them. The drivers are fed over trunk wires on M5 to M7 with double
spacing. Below each driver the region's sinks (whole gates, clones, macro gates and ungated
registers) hang on up to four further levels of branch buffers (BUFx4, up to 12 sinks within 60 um) and leaves
(BUFx4, up to 16 registers within 30 um), grouped by location within the region. A region driver keeps its size however few sinks it has, because its
input wire is long; any other buffer of three sinks or fewer is a BUFx4. A sink is balanced by the level that it taps, not by delay buffers:
each sink's own delay below its clock pin is measured on a first tree, the sink is assigned the level whose measured
arrival brings its registers nearest the latest of the sinks that can tap no nearer the root, and for three rounds a
sink more than 30 ps from that target moves one level. The deepest sinks, within 30 ps of the deepest own delay, may
hang on the root net itself. ``pclk`` has its own root and tree under the same rules.

Clock wires are estimated on M5 at the tree stage, and only after the constraints are read: a clock net estimated
before them keeps no wire parasitics. The leaves run on M2 and M3, and a leaf whose slowest register clock pin
reads over 70 ps at SS on placement wires (about 49 ps at TT) is split in two. At global route the driver of a
register clock pin over 78 ps at SS is stepped up one size, a buffer from BUFx4 to BUFx8 or BUFx12 and a gate clone
from ICGx4 to ICGx5 (the same clock-pin load), and the last hold repair comes after that, so that no clock cell
changes after it. Global-route wires read TT slew at about 0.74 of this figure. Macro clock pins sit on the balanced tree with no deliberate skew: the PB read path needs none (section Timing
budgets).

.. list-table:: Insertion delay of the deepest path at SS, release 1.2 (run r25), extracted wires, no OCV
   :header-rows: 1
   :widths: 50 15 35

   * - Stage
     - ps
     - Arrival (ps)
   * - Board driver (BUFx2) and pin wire to the root
     - 9
     - 9
   * - Root buffer BUFx12f
     - 29
     - 38
   * - Trunk to a driver of the west region on M5 to M7
     - 23
     - 61
   * - Region driver BUFx8
     - 68
     - 129
   * - Branch buffer BUFx4 over first-level gates, with its input wire
     - 75
     - 204
   * - Gate of PB group 2, ICGx4 (a whole gate), with its input wire
     - 40
     - 244
   * - Gate branch buffer BUFx4
     - 43
     - 287
   * - Gate leaf buffer BUFx4 over its flops, with the wires to them
     - 70
     - 357

The table is release 1.2's. Its latest register is a replacement-state register of PB group 2 at 357 ps, and the
earliest a fill-data register of the lookup at 224 ps, so the spread is 133 ps. Release 1.3 builds the tree on the
placement at 1.0 GHz, with 12 sinks to a branch buffer above the gates so that fewer buffers run in idle. In run r31 the routed tree puts the latest register at 397.7 ps and the spread at 164.1 ps, and the ECO
stage then swaps the threshold flavour of clock cells, faster above late sinks and slower above early ones, with no
cell moved and no wire changed. The final tree's latest register is ``lookup.l1_vpn[17]`` at 376.7 ps and its
earliest the APB block's BIST done register at 238.5 ps, so the spread is 138.2 ps. The
bound is 380 ps for the latest register and 150 ps for the spread. Port budgets count from the mean arrival of every
register of the clock, and the port registers must lie within the skew limit of section Timing budgets. In run r31
the farthest lay 69.1 ps from the mean at the tree stage at SS with OCV, and 49.9 ps at SS and 35.2 ps at FF at
sign-off after the ECO stage's swaps. No delay buffer sits on a port register's clock.

Small changes to the tree have moved that figure by tens of picoseconds (39.9 to 91.3 ps over the tree trials of
release 1.2), so every tree trial and the tree stage are judged against 45 ps at SS for the 1.0 GHz grade. A delay
buffer that remains on a port register's clock is listed with its reason (review finding R34).

Scan
~~~~

Scan replaces every flop except the reset synchronizers with SDFH flops and stitches them by location into 16
chains. Chains 0 to 14 are on ``clk`` and chain 15 is on ``pclk``. No chain ends on a synchronizer's first stage.
With about 8,500 flops (*estimate*) the ``clk`` chains are near 550 flops each, so a pattern shifts in about 550
cycles at 100 MHz.

Memory BIST
~~~~~~~~~~~

``pmh_mbist`` runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) over all nine macros in
parallel through the wrapper muxes, with an all-zeros background and its complement. Each wrapper makes its own data
and compares its own read data, so only an address, an operation code and a fail bit cross the die. A run is ten
operations at each of 256 addresses, about 2,600 cycles.

.. list-table:: Wrapper BIST port
   :header-rows: 1
   :widths: 22 8 8 62

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``bist_active``
     - in
     - 1
     - Selects the BIST side of the wrapper muxes.
   * - ``bist_op``
     - in
     - 3
     - 0 idle, 1 write zeros, 2 write ones, 3 read expecting zeros, 4 read expecting ones.
   * - ``bist_address``
     - in
     - 8
     - Row. A wrapper ignores operations above its depth.
   * - ``bist_fail``
     - out
     - 1
     - Sticky mismatch, cleared while ``bist_active`` is low.

Each unit ORs its wrappers' fail bits into one output, and the engine's ``bist_failed`` takes the OR of the units'.
Each unit also passes its wrappers' bits up unchanged (``bist_macro_fail``), so that the engine can keep a fail bit
for each macro. The testbench shows a stuck bit planted in a macro model being found and named.

Fail map
^^^^^^^^

``pmh_mbist`` keeps a sticky 9-bit map (``failed_map``), one flop a macro behind the engine's clock gate. The map has
the reset of done and ``bist_failed`` (the engine's synchronized ``rst_n``, or ``bist_mode`` low), and it takes the
OR with the wrappers' bits in the states in which ``bist_failed`` is updated (RUN and DRAIN). Done, ``bist_failed``
and the map are therefore cleared together at one ``clk`` edge.

.. list-table:: Bit order
   :header-rows: 1
   :widths: 14 18 22 46

   * - Map bit
     - BIST_STATUS bit
     - Macro
     - Wrapper instance
   * - 0
     - 2
     - PB tags
     - ``lookup.pb.tag_macro``
   * - 1
     - 3
     - PB data
     - ``lookup.pb.data_macro``
   * - 2
     - 4
     - SQ way 0
     - ``lookup.sq.ways[0].way_macro``
   * - 3
     - 5
     - SQ way 1
     - ``lookup.sq.ways[1].way_macro``
   * - 4
     - 6
     - Stride bank 0
     - ``stride.banks[0].table_bank``
   * - 5
     - 7
     - Stride bank 1
     - ``stride.banks[1].table_bank``
   * - 6
     - 8
     - PDC tags
     - ``walk.pdc.tag_ram``
   * - 7
     - 9
     - PDC data
     - ``walk.pdc.data_ram``
   * - 8
     - 10
     - Replay queue
     - ``walk.replay.queue_ram``

Map crossing
^^^^^^^^^^^^

The map crosses to ``pclk`` as qualified data. Its qualifier is the synchronized done, the output of the two-flop
synchronizer that drives ``bist_done``. In ``pmh_apb`` nine map registers (``status_map``) load the engine's map at
the first ``pclk`` edge at which the synchronized done is high, and a two-bit age (``status_age``) counts that edge
and the next ones at which it stays high, up to 3. The status-valid register (``status_valid``) is set at the third
edge after the load if the synchronized done is still high there, so it rises four ``pclk`` cycles after ``bist_done``
rises. At any edge at which the synchronized done is low the age, map and status-valid registers clear. They therefore
clear one ``pclk`` cycle after ``bist_done`` falls, and a result whose done falls before status-valid is set is never
shown. All twelve registers are reset by ``presetn``. BIST_STATUS reads 0 while status-valid is low. Otherwise bit 0
is 1, bits 10 to 2 come from the map registers and bit 1 is their OR.

The last wrapper compare lands in the map at least one ``clk`` cycle before done rises, and the map changes again only
when the engine's reset clears it together with done, so the map is settled long before the load. The hazard lies in the
clear. The synchronized done lags the engine's done by two or three ``pclk`` edges, so an engine reset (``rst_n`` alone,
or ``bist_mode`` falling) a few ``pclk`` cycles after done can clear the map just before the load while the synchronized
done is still high (review finding R26). The value of the synchronized done that sets status-valid entered the
synchronizer's first stage one edge after the load. The engine's done, and with it the map, was therefore still high one
full ``pclk`` period (10 ns) after the edge that took the map, far beyond the bound of one ``clk`` period on the
crossing paths (1.111 ns, or 1.000 ns at 1.0 GHz), so the map was stable when it was taken. The sign-off configuration
lists the map as a qualified crossing for this reason.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle, 1.2 wide to 1 high. Starting utilization is the standard-cell area after the scan-flop
swap, at floorplan, over the core area less the macros with their halos and the keep-out, and it must be 54%. The
first synthesis fixes the figures below, and the arrangement is kept. The core is now held at release 1.2's
162.324 x 135.270 um (die 164.484 x 137.430 um), the outline of the abstract that the core's floorplan holds, and the
floorplan check holds the utilization at it within half a point of 54%.

.. list-table:: Core size
   :header-rows: 1
   :widths: 55 20 25

   * - Item
     - Area (um\ :sup:`2`)
     - Basis
   * - Standard cells before scan
     - 7,000
     - *estimate*
   * - Scan swap, about 8,500 flops at +0.073 each (DFFHQNx1 0.292 to SDFHx1 0.365)
     - 620
     - *estimate*
   * - Standard cells after scan
     - 7,620
     -
   * - Placeable area at 54%
     - 14,110
     -
   * - Macros
     - 7,867
     - Kit LEF
   * - Macro halos, 2 um on each side
     - 2,124
     -
   * - Keep-out, 20 x 20 um
     - 400
     -
   * - Core
     - 24,500
     - 172 x 143 um at 1.2:1

Channels between macros narrower than 15 um are blocked for placement but not subtracted by the definition. They take
about 500 um\ :sup:`2` beyond the halos, so the density in the open rows starts near 56% (*estimate*).

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 22 12 42

   * - Macro
     - Lower-left corner (um)
     - Orientation
     - Pins face
   * - PB tags
     - 18.8, 88.2
     - R0
     - West, into the lookup strip
   * - PB data
     - 18.8, 37.8
     - R0
     - West
   * - SQ ways 0 and 1
     - 18.8, 23.6 and 41.4, 23.6
     - R0
     - West
   * - Stride banks 0 and 1
     - 58.4, 93.0 and 83.8, 93.0
     - R180, MX
     - Each other, across a 10 um channel
   * - Replay queue
     - 103.6, 118.2
     - R0
     - West
   * - PDC tags
     - 112.1, 88.2
     - MX
     - West, towards the walkers
   * - PDC data
     - 112.1, 37.8
     - R0
     - West

The corners are those of the core of 162 x 135 um that 54% utilization gives at eight walkers. They follow the plan's
table scaled to that core, with two changes that the scaled table could not take. The plan's west column (SQ ways
stacked under PB data and PB tags) is 116 um of macro from y 20 and overlaps itself below a scale of about 0.975, so
the SQ ways stand side by side at the foot of the column. The PDC pair keeps a strip of at least 15 um to the east
edge for the cache and snoop port registers, which a strip under the gap limit would block.

The stride banks and the PDC tags are mirrored top to bottom (R180 and MX in place of MY and R0). Each macro's clock
pin is its topmost pin, and in those three it would face a blocked gap at the top of the core, so its clock buffer
could stand no nearer than 42 um and the pin's slew reached about 90 ps at the typical corner against 60 (review
finding R17). Mirrored, the pin lies at the foot of the macro beside open rows. A mirrored macro's corner is moved by
the difference in track phase so that its pins stay on the M4 tracks.

Macros are never rotated by 90 degrees, since their pins are on M4. Coordinates scale with the final core and are
checked by the floorplan script in CI.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - x 0 to 20, full height
     - L2-TLB port registers, L0 to L3, miss queue, fill skid
   * - Below the stride banks, x 62 to 106
     - ``ld_`` and ``st_`` port registers, stride training, prefetch queue
   * - x 53 to 122, y 0 to 100
     - Walkers, walker allocation, cache request arbiter, FDT
   * - x 155 to 172, y 20 to 143
     - Cache and snoop port registers, response register and word select, lock tables
   * - x 122 to 172, y 0 to 47
     - Selector and its line buffers
   * - x 152 to 172, y 0 to 20
     - Keep-out for the core's process monitor and droop detector
   * - South edge
     - APB, crossings, BIST engine, scan pins, clock pins

The 10 um stride channel is narrower than 15 um, so it is blocked for placement and carries the north signals down to
the port registers below the banks.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``l2t_*``
     - 156
     - M4 and M6, full height
   * - East
     - ``cache_*``, ``snoop_*``
     - 685
     - M4 and M6, y 20 to 143, above the keep-out
   * - North
     - ``ld_*``, ``st_*``
     - 114
     - M5 and M7, over the stride banks
   * - South
     - Clocks, resets, ``apb_*``, ``scan_*``, ``bist_*``, ``test_mode``
     - 122
     - M5 and M7, x 0 to 152, clock pins near the middle

The east edge carries about 690 pins over 123 um, one every 0.36 um on each of M4 (0.048 um pitch) and M6 (0.064 um
pitch), which leaves room for the 512-bit response to land beside the keep-out.

Keep-out and routing layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 20 x 20 um keep-out at the southeast corner has a placement blockage and routing blockages on M1 to M4. Signals
route on M1 to M7. M8 and M9 carry power only.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use
   * - M1, M2
     - Rails along the rows, 0.54 um pitch
   * - M5
     - Vertical straps, and at no more than 1.35 um pitch over the small macros (SQ ways and replay queue, 6.08 um
       wide), so that several straps meet their M4 supply pins
   * - M6, M7
     - Straps connecting M5 to M8
   * - M8, M9
     - Wide, dense straps, power only, passing under every bump pad

Bumps sit on a 50 um grid over the whole block, VDD and VSS alternating, about nine sites over the core (*estimate*).
Sign-off is given each bump as the M9 strap points under its pad.

Static IR drop must stay within 3% per rail at 1.25 times the walk-storm power, counting each macro at 4 mW when
enabled and 0.3 mW when not. Static drop scales with current, so the limit is 3% / 1.25 = 2.4% at the walk-storm power
itself, 16.8 mV of the 0.70 V supply at which sign-off measures it. The block sits directly under its bumps, so the
whole 2.4% belongs to this level and is split by layer group as below.

.. list-table:: IR budget at walk-storm power
   :header-rows: 1
   :widths: 40 15 15 30

   * - Layer group
     - Share
     - mV
     - Basis
   * - M8 and M9 from the bump pads
     - 0.6%
     - 4.2
     - Short spread from a 50 um bump grid
   * - M5 to M7
     - 0.8%
     - 5.6
     - Straps between the rails and M8, and over the macros
   * - M1 and M2 rails, macro straps
     - 1.0%
     - 7.0
     - Last-mile current of the rows and each macro's 4 mW
   * - Total
     - 2.4%
     - 16.8
     -

An IR estimate with the cell power and 36 mW of macros runs at floorplan, before placement. Sign-off adds the 4 mW to
whatever power the macros' Liberty views give, about 2.5 mW each, so the first power run reports macro power. If it is
above 36 mW, run-time copies of the macro views with their power tables removed and their timing unchanged are given
to sign-off.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty, and hold at every corner with 8 ps. The SRAM
views are typical only and carry a 10% derate, so a 218 ps typical read counts as 240 ps. Budgets count from the mean
clock arrival of every register of the port's clock, midway between early and late, and each port register must be
clocked within 5% of the period of that mean at every corner (55.6 ps at 900 MHz, 50.0 ps at 1.0 GHz). Port drivers
are BUFx2_ASAP7_75t_R and output loads 5 fF.

The flow implements, repairs and closes timing at 1.0 GHz in every stage, and the 900 MHz grade is read at sign-off
only. Every setup check that depends on the ``clk`` period is tighter at 1.0 GHz than at 900 MHz, the one-period bounds
on the reset pins and the crossings included, and the other checks are the same in both. Hold is the same in both
grades, since every minimum delay is 0 and the hold uncertainty 8 ps. At 1.0 GHz each interface keeps its share of the
period (40.5%, 54% and 45%), because the L2 TLB, the cache and the load and store unit move to the faster clock with the
block. APB and scan stay at 100 MHz.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 22 11 11 11 11 34

   * - Ports
     - Outside delay, 900 MHz
     - Inside budget, 900 MHz
     - Outside delay, 1.0 GHz
     - Inside budget, 1.0 GHz
     - Notes
   * - ``l2t_*``
     - 450 ps
     - 631 ps
     - 405 ps
     - 565 ps
     - ``l2t_fill_ready`` enables 97 output flops
   * - ``cache_*``, ``snoop_*``
     - 600 ps
     - 481 ps
     - 540 ps
     - 430 ps
     - ``cache_req_ready`` enables 119 output flops, the tightest enable
   * - ``ld_*``, ``st_*``
     - 500 ps
     - 581 ps
     - 450 ps
     - 520 ps
     -
   * - ``apb_*``, ``bist_*``, ``test_mode``, ``scan_en``
     - 4 ns
     - 5,970 ps
     - 4 ns
     - 5,970 ps
     - ``pclk`` or static
   * - ``scan_in``, ``scan_out``
     - 4 ns
     - 5,970 ps
     - 4 ns
     - 5,970 ps
     - ``shift`` only

The inside budget is the period less the outside delay and the setup uncertainty, for example 1,000 - 540 - 30 =
430 ps on the cache port at 1.0 GHz. It holds the pin wire, the port register's setup or clock-to-output, and for the
three ready inputs the buffer tree to their output register's enable.

Port-gate enables
~~~~~~~~~~~~~~~~~

The ready and valid inputs below end at a clock gate's enable, not at a flop. Such a gate is a leaf gate beside its
port registers, and its clock leads its flops by its own delay and its group buffer, about 130 ps at SS. The ICG's
enable setup is 60 to 80 ps. The room is therefore the inside budget less about 200 ps, for example 430 - 130 - 70 =
230 ps on the cache and snoop port at 1.0 GHz.

.. list-table:: Room from the pin to a port gate's enable (*estimate*)
   :header-rows: 1
   :widths: 24 46 15 15

   * - Input
     - Gate
     - 900 MHz
     - 1.0 GHz
   * - ``cache_req_ready``
     - Request, snoop line and lock-state gates
     - 281 ps
     - 230 ps
   * - ``cache_rsp_valid``
     - Response gate
     - 281 ps
     - 230 ps
   * - ``snoop_valid``
     - Snoop gate
     - 281 ps
     - 230 ps
   * - ``l2t_req_valid``
     - Port gate of the lookup
     - 431 ps
     - 365 ps
   * - ``l2t_fill_ready``
     - Output gate of the fill skid
     - 431 ps
     - 365 ps
   * - ``ld_valid``, ``st_wait_valid``, ``st_rel_ready``
     - Training port gate, replay arrival gate, release output gate
     - 381 ps
     - 320 ps

Where placed timing misses on one of these paths, the gate is enabled from registered occupancy and the ready or valid
only selects the data, so that the port's behaviour does not change, cycle for cycle (review finding R35).

Internal paths
~~~~~~~~~~~~~~

.. list-table:: PB path, L1 to L2
   :header-rows: 1
   :widths: 50 15 15 20

   * - Item
     - 900 MHz (ps)
     - 1.0 GHz (ps)
     - Basis
   * - Period
     - 1,111
     - 1,000
     -
   * - Setup uncertainty
     - -30
     - -30
     -
   * - Macro read, 218 typical with 10% derate
     - -240
     - -240
     - Liberty
   * - Tag compare, hit vector, row register input
     - -350
     - -350
     - *estimate*
   * - OCV on the compare, 5%
     - -18
     - -18
     -
   * - Capture setup at SS
     - -20
     - -20
     - Liberty
   * - Left for the row's wires and clock skew
     - 453
     - 342
     -

A register-to-register path has the period less the setup uncertainty, about 970 ps at 1.0 GHz against 1,081 ps at
900 MHz. The snoop compare (46-bit equality against ``WALKERS`` lines and an OR) and the response word select and
broadcast across the walker region (up to about 100 um) are the other one-cycle paths that cross the floorplan.
Placed timing at SS on the 1.0 GHz constraints must be within 5% of the period (WNS no worse than -50 ps) before
routing starts.

Power targets
-------------

Each limit holds at both grades. Release 1.3 also holds itself to the bounds in the third column, which the project's
power and IR scripts check at both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 18 26 26

   * - Target
     - Limit
     - Release 1.3 bound
     - Measured by
   * - Idle standard-cell power (clock running, no requests)
     - at most 15% of walk-storm
     - at most 14.5% at 900 MHz, 15% at 1.0 GHz
     - Power run on the ``idle`` activity
   * - Partial load (prefetch off, two walks in flight)
     - at most 40% of walk-storm
     - at most 40% at both grades
     - Power run on the ``partial_load`` activity
   * - Standard-cell leakage in walk-storm, at TT
     -
     - at most 97 uW
     - Power run on the ``walk_storm`` activity
   * - Flops behind clock gates
     - at least 92%
     -
     - Count on the final netlist
   * - SLVT cells
     - at most 32% of cells
     -
     - Count on the final netlist
   * - Static IR drop at 1.25 times walk-storm power
     - 3% per rail, 2.4% at walk-storm power
     - at most 3% at 1.0 GHz, the grade with the higher power
     - IR estimate at floorplan, IR script and sign-off at both grades

Walk-storm power is the power with every walker busy with accessed and dirty updates, prefetch on and a lookup every
cycle, from the ``walk_storm`` activity. Each workload runs ``clk`` at its grade's period, which the testbench takes
from ``+period_ns`` (1.111 or 1.0) ahead of its default of 1.111 ns. Sign-off's power check fails a workload whose main
clock runs more than 1% slower than the mode's constraints, so the 1.0 GHz configuration names its workload
``test=walk_storm +period_ns=1.0`` (review finding R33).

The idle target rests on the gating, since only the ungated flops (at most 8%) and the clock tree above the gates
toggle when no request arrives. Dynamic power rises by about 11% at 1.0 GHz in every workload, so the ratios barely
move, but leakage does not scale with the clock and counts in full in idle. The same database therefore reads a higher
idle ratio at 900 MHz, and that grade binds. With the dynamic power of run r25 at 900 MHz (0.632 mW idle and 4.931 mW
walk-storm), the idle ratio reaches 15% at about 127 uW of leakage and 14.5% at about 97 uW, against 20 to 23 uW in
run r25. Every threshold swap adds leakage, so the release holds it to 97 uW (review finding R36).

Reference model and verification
--------------------------------

The specification and the reference model come before the RTL. The reference model ``pmh_model`` follows this
specification and the Hedgehog-PMH Interface at transaction level. It holds the page tables kept by the testbench's
cache model, computes each fill from them, applies the accessed and dirty updates, orders releases and acknowledges,
and holds the APB registers. Where an order is left free, it accepts each allowed outcome.

Two Murphi models are checked with ``make model`` before the RTL of the parts they cover. The message model holds two
walkers of one unit and a second unit sharing one line, with snoops, and checks the locked update, ownership and
freedom from deadlock. The pipeline model holds the lookup, insert, invalidation and replay paths with walk
completion, and checks order and data. Each counterexample becomes a testbench case. The rules that the models
needed beyond this text, listed under Decisions in the Hedgehog-PMH Protocol Models, are part of this specification,
and so are the sizes found there: a fill skid of three entries is the smallest that cannot deadlock a drain.

The self-checking testbench ``pmh_tb`` is written from the specification by someone other than the RTL's author. Its
runs are selected by ``+test=NAME``.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``walk_storm``
     - Every walker busy with accessed and dirty updates, prefetch on, a lookup every cycle. Walks with A clear at
       PML4E, PDPTE and PDE, and entries V and V + 1 of one line both with A clear. Gives the activity for power.
   * - ``hit_stream``
     - Fills every PB set with eight lines and checks the tree-PLRU victims. Then warms the PB, waits until no insert
       is pending, and offers at least 200 PB-hit lookups on consecutive cycles with ``l2t_fill_ready`` high. Prints
       the FIGURE lines below.
   * - ``partial_load``
     - Prefetch off, two walks in flight. Gives the activity for power.
   * - ``idle``
     - Clock running, no requests. Gives the activity for power.
   * - ``mbist``
     - A full BIST run with clean macro models, then one run for each of the nine macro instances with a stuck-at-0
       and one with a stuck-at-1 planted in that instance alone, each of which must be found and set exactly its own
       BIST_STATUS bit. Between these runs: ``rst_n`` alone during a run and then ``bist_mode`` lowered before done,
       ``presetn`` alone during a run and after one, ``rst_n`` alone after a run, and ``bist_mode`` lowered as the
       engine's done rises. BIST_STATUS is read in the first ``pclk`` cycle after each event and back to back while
       it clears, and every read must give 0 or the whole result. No functional port may be active while
       ``bist_mode`` is high, ``rst_n`` alone included. After the clean run, stride training from the fourth edge
       after ``bist_mode`` falls must start the three prefetch walks of a steady stride and count one dropped event.
   * - ``reset_main``
     - ``rst_n`` alone in mid-traffic with a lock held and an APB access in flight, then a walk and an APB access in
       the first cycle allowed after release. Two-cycle ``rst_n`` pulses during an APB write, both resets pulsed with
       ``test_mode`` high, and FDT counters halved at saturation. ``rst_n`` pulses of two to four ``clk`` edges
       swept across a write of CTRL (0.3 to 45 ns after its setup edge), across the read's answer crossing back (36
       to 45 ns), and ahead of a write set up at the fourth and fifth ``pclk`` edges after the fall, with CTRL read
       after each. Stride training from the fourth edge after ``rst_n`` rises, with exact prefetch walks and
       counts. ``rst_n`` while a read_locked waits for its response, then plain reads on every walker with the
       cut line snooped every cycle, none of which may be retried. A ROOT_LOW, ``rst_n``, and then a ROOT_HIGH
       alone, whose walks must use 0 as the low root bits.
   * - ``apb``
     - Register map, reset values, read-only writes, unmapped addresses. ``presetn`` alone with a ``clk``-domain write
       in flight, and an access right after release. An SQ hit in every set, counted once.
   * - ``snoop_retry``
     - A snoop in every phase of a locked update, including the cycles around the read_locked response and the
       cycle of the unlock. A page-table entry changed between the plain read and the read_locked, so that the walk
       restarts with one end report.
   * - ``replay_order``
     - Dirty-waits with every kind of walk end (write_unlock, A and D found set, not present at each level, not
       writable), a join at the edge of the final request and one in the cycle of the end report on every queue
       entry, a full queue and ``st_rel_ready`` held low.
   * - ``invalidation``
     - A lookup of X accepted one edge before an invalidation while the PB holds X, a lookup of V on the edge after
       one, an older miss behind a root change, an invalidation one cycle after a walk that leaves a PDC fill queued,
       and a root frame at or above physical address 2\ :sup:`48`. Each walker walks under a read-only upper level,
       and its free neighbours must fill without RW or be walked to a not-writable end.
   * - ``backpressure``
     - Every walker busy, ``l2t_fill_ready`` low for 8 or more cycles during a hit stream, ``cache_req_ready`` and
       ``st_rel_ready`` held low. Every transfer counted once. A read_locked needed while the cache takes one request
       in four cycles and plain reads of other walks always wait, in each phase of that pattern, must get its fill
       within 200 cycles.
   * - ``random``
     - Random traffic of every kind against the model, run with ``+seed=1``.

.. list-table:: Figures printed by ``hit_stream`` only
   :header-rows: 1
   :widths: 35 45 20

   * - Line
     - Meaning
     - Goal
   * - ``FIGURE hit_stream_lookups N``
     - Lookups accepted
     - at least 200
   * - ``FIGURE hit_stream_cycles N``
     - Cycles from the first acceptance to the last, inclusive
     - at most one per lookup
   * - ``FIGURE pb_hit_latency_max N``
     - Largest number of cycles from a hit's acceptance to its fill's transfer
     - at most 4

The flow adds these checks: ``signoff --early`` in every mode of both grades in CI, the floorplan script in CI
(utilization, keep-out, pin sides, macro orientation, chains, routing layers), the utilization check at placement, the
IR estimate at floorplan, a scan shift simulation through every chain, and a short four-state simulation in which no
control output is unknown after reset.

Sign-off plants two faults in the RTL, and the bench must fail on each: a walker's start gate enabled in every idle
cycle (review finding R19), and the fail-map bits of the two stride banks swapped, which only the ``mbist`` run's
BIST_STATUS checks can see.
