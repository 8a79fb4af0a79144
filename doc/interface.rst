Hedgehog-PMH Interface
======================

Hedgehog-PMH is the page-walk and TLB-prefetch unit of one x86 server core. It takes misses from the core's L2 TLB,
walks four-level x86 page tables through the core's cache, sets accessed and dirty bits by locked updates, and
returns fills. Page-table entries that arrive for free in the leaf line of a walk are kept in a prefetch buffer (PB),
and a stride prefetcher trained on the load stream starts prefetch walks. Stores whose TLB entry has the dirty bit
clear wait in the unit until the bit is set and are then released in order.

This manual defines what is seen at the ports and registers of ``pmh_top``. Its internal structure is given in the
Hedgehog-PMH Specification. All function runs on ``clk`` (1.111 ns). The APB registers are split between the
``pclk`` domain (10 ns, asynchronous to ``clk``) and the ``clk`` domain.

.. list-table:: Parameter
   :header-rows: 1
   :widths: 15 10 10 65

   * - Parameter
     - Default
     - Range
     - Meaning
   * - ``WALKERS``
     - 8
     - 4 to 8
     - Number of walkers, so the number of walks in flight and of cache tags in use.

Signalling
----------

Every output is driven from a register. Every input is registered beside its pins before it is used, except
``l2t_fill_ready``, ``cache_req_ready`` and ``st_rel_ready``, each of which enables the output register of its own
port at the same edge.

A valid/ready pair transfers at a rising edge where both are high. Once the unit raises a valid, the valid and its
data stay unchanged until the transfer. The unit's ready outputs come from registers and may fall at any edge. The
inputs ``cache_rsp_valid``, ``snoop_valid`` and ``ld_valid`` have no ready, and every rising edge at which one of them
is high carries one event.

Timing is counted in edges and cycles from an event of interest. Cycle *t* is the clock period that ends at rising
edge *t* + 1, so a signal on the pins in cycle *t* is sampled at edge *t* + 1. A request that is accepted at edge 0
was on the pins in cycle -1.

Ports
-----

The block has one port group on each edge. Budgets and pin placement are given in the Hedgehog-PMH Specification,
section Timing budgets.

.. list-table:: West edge, L2 TLB (``clk``)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``l2t_req_valid``
     - in
     - 1
     - Miss request valid.
   * - ``l2t_req_ready``
     - out
     - 1
     - The unit takes a request at this edge.
   * - ``l2t_req_data``
     - in
     - 56
     - Request, fields below.
   * - ``l2t_fill_valid``
     - out
     - 1
     - Fill valid.
   * - ``l2t_fill_ready``
     - in
     - 1
     - The L2 TLB takes the fill at this edge.
   * - ``l2t_fill_data``
     - out
     - 96
     - Fill, fields below.

.. list-table:: East edge, cache and snoop (``clk``)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``cache_req_valid``
     - out
     - 1
     - Cache request valid.
   * - ``cache_req_ready``
     - in
     - 1
     - The cache takes the request at this edge.
   * - ``cache_req_addr``
     - out
     - 46
     - Line address, physical address bits [51:6].
   * - ``cache_req_op``
     - out
     - 2
     - 0 read, 1 read_locked, 2 write_unlock, 3 unlock.
   * - ``cache_req_word``
     - out
     - 3
     - 8-byte word within the line that holds the entry (the entry index bits [2:0]).
   * - ``cache_req_tag``
     - out
     - 3
     - Walker number.
   * - ``cache_req_wdata``
     - out
     - 64
     - Updated entry for write_unlock, zero for the other operations.
   * - ``cache_rsp_valid``
     - in
     - 1
     - Response valid, always taken.
   * - ``cache_rsp_tag``
     - in
     - 3
     - Walker number of the request answered.
   * - ``cache_rsp_data``
     - in
     - 512
     - Whole line. Word *w* is bits [64\ *w* + 63 : 64\ *w*].
   * - ``snoop_valid``
     - in
     - 1
     - Snoop valid, always taken.
   * - ``snoop_addr``
     - in
     - 46
     - Line address of the snoop.
   * - ``snoop_rsp_valid``
     - out
     - 1
     - Snoop answer, exactly two cycles after the snoop.
   * - ``snoop_rsp_retry``
     - out
     - 1
     - The snooped line is locked by this unit.

.. list-table:: North edge, load training and stores (``clk``)
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Description
   * - ``ld_valid``
     - in
     - 1
     - Training event valid, always taken.
   * - ``ld_pc``
     - in
     - 16
     - Low bits of the load's program counter.
   * - ``ld_vpn``
     - in
     - 36
     - Virtual page number of the load.
   * - ``st_wait_valid``
     - in
     - 1
     - Dirty-wait request valid.
   * - ``st_wait_ready``
     - out
     - 1
     - The unit takes the dirty-wait at this edge.
   * - ``st_wait_id``
     - in
     - 10
     - Store identifier, returned with the release.
   * - ``st_wait_vpn``
     - in
     - 36
     - Virtual page number of the store.
   * - ``st_rel_valid``
     - out
     - 1
     - Release valid.
   * - ``st_rel_ready``
     - in
     - 1
     - The store unit takes the release at this edge.
   * - ``st_rel_id``
     - out
     - 10
     - Store identifier of the released wait.
   * - ``st_rel_fault``
     - out
     - 1
     - The page is not present or not writable.

.. list-table:: South edge, clocks, resets, APB, scan and BIST
   :header-rows: 1
   :widths: 25 8 8 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.111 ns.
   * - ``rst_n``
     - in
     - 1
     - none
     - Reset of the ``clk`` domain, active low, asynchronous at the pin.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``. Only the APB port, BIST_STATUS, ``bist_done``, ``bist_fail`` and
       scan chain 15 use it, so the function runs with it stopped.
   * - ``presetn``
     - in
     - 1
     - none
     - Reset of the ``pclk`` domain, active low, asynchronous at the pin.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid when ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Access ends at this edge.
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Access ends with an error, valid when ``apb_pready`` is high.
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode. Resets come straight from their pins.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable.
   * - ``scan_in``
     - in
     - 16
     - both
     - Scan chain inputs. Bits [14:0] are ``clk`` chains, bit 15 the ``pclk`` chain.
   * - ``scan_out``
     - out
     - 16
     - both
     - Scan chain outputs, in the same order. Observed in shift only.
   * - ``bist_mode``
     - in
     - 1
     - static
     - Runs memory BIST while high.
   * - ``bist_done``
     - out
     - 1
     - ``pclk``
     - The BIST run has ended.
   * - ``bist_fail``
     - out
     - 1
     - ``pclk``
     - A macro failed, valid with ``bist_done``.

The scan chains are stitched when scan is inserted. Before that, ``scan_in`` drives nothing and ``scan_out`` is 0.

L2-TLB port
-----------

Request format
~~~~~~~~~~~~~~

.. list-table:: ``l2t_req_data``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [55:53]
     - op
     - Operation, table below.
   * - [52:41]
     - pcid
     - Process-context identifier. Used by ROOT_HIGH only.
   * - [40:5]
     - vpn
     - Virtual page number, linear address bits [47:12].
   * - [4:0]
     - id
     - Request identifier, returned in the fill. Not read for ROOT_LOW, which may carry any id.

.. list-table:: Request operations
   :header-rows: 1
   :widths: 8 22 70

   * - op
     - Name
     - Action
   * - 0
     - LOAD
     - Translation miss of a load. The PB and SQ are looked up, then the fill comes from a PB hit or from a walk.
   * - 1
     - STORE
     - Translation miss of a store. As LOAD, but the translation must be writable and its entry gets D set.
   * - 2
     - INVALIDATE_PAGE
     - Drain, then clear the PB, SQ and paging-structure cache. Acknowledge fill.
   * - 3
     - INVALIDATE_ALL
     - Same as INVALIDATE_PAGE. The unit has no per-page invalidation, and clearing every entry is always correct.
   * - 4
     - ROOT_LOW
     - Stage vpn[35:0] as bits [35:0] of the next root frame. No drain and no fill.
   * - 5
     - ROOT_HIGH
     - Drain, then set the root frame to {vpn[3:0], staged bits [35:0]}, and clear the
       tables as INVALIDATE_PAGE does. Acknowledge fill.
   * - 6, 7
     - reserved
     - Treated as INVALIDATE_ALL, with an acknowledge fill.

Operations take effect in the order in which they are accepted. The pcid field is never read. The unit holds one
root, the L2 TLB sends only misses of the current PCID, and every table is cleared at a root change, so no PCID is
kept. After reset the root frame and the staged bits are 0. A root change is sent as ROOT_LOW followed by ROOT_HIGH,
which together carry the 40-bit root frame. A ROOT_HIGH takes the staged bits as they stand, so one with no ROOT_LOW
since reset sets the low 36 bits of the root frame to 0.

Fill format
~~~~~~~~~~~

.. list-table:: ``l2t_fill_data``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - [95:91]
     - id
     - The request's id.
   * - [90:89]
     - status
     - 0 OK, 1 NOT_PRESENT, 2 NOT_WRITABLE, 3 ACK.
   * - [88:87]
     - size
     - 0 4 KB, 1 2 MB, 2 1 GB.
   * - [86:51]
     - vpn
     - The request's vpn.
   * - [50:11]
     - ppn
     - The 4 KB frame that vpn maps to. For a 2 MB page it is {frame[39:9], vpn[8:0]}, for a 1 GB page
       {frame[39:18], vpn[17:0]}, where frame is bits [51:12] of the leaf entry.
   * - [10:0]
     - attributes
     - Table below.

.. list-table:: Fill attributes
   :header-rows: 1
   :widths: 10 15 75

   * - Bit
     - Name
     - Source
   * - 10
     - NX
     - OR of bit 63 over all levels.
   * - 9
     - G
     - Bit 8 of the leaf entry.
   * - 8
     - PAT
     - Bit 7 of a 4 KB leaf entry, bit 12 of a 2 MB or 1 GB leaf entry.
   * - 7
     - D
     - Bit 6 of the leaf entry, after the locked update.
   * - 6
     - A
     - Bit 5 of the leaf entry, after the locked update.
   * - 5
     - PCD
     - Bit 4 of the leaf entry.
   * - 4
     - PWT
     - Bit 3 of the leaf entry.
   * - 3
     - US
     - AND of bit 2 over all levels.
   * - 2
     - RW
     - AND of bit 1 over all levels.
   * - 1
     - prefetched
     - The fill was returned from a PB entry without a walk.
   * - 0
     -
     - Always 0.

For status NOT_PRESENT, NOT_WRITABLE and ACK every field except id, status and vpn is 0. An ACK fill carries the vpn
field of its request.

Fills and ordering
~~~~~~~~~~~~~~~~~~

Every accepted request except ROOT_LOW gets exactly one fill. Fills of LOAD and STORE requests may leave in any order
relative to the requests, and a PB hit can overtake a walk. Walkers share the cache port and the fill path in
rotating order (see Requests that meet), so no accepted request waits for its fill behind an unbounded number of
younger ones, whatever the rates at which the cache takes requests and the L2 TLB takes fills. A drain orders fills,
however. Every fill of a request
accepted before an INVALIDATE_PAGE, INVALIDATE_ALL, ROOT_HIGH or reserved operation leaves before that operation's
acknowledge, and every fill of a request accepted after it leaves after the acknowledge.

The unit accepts one request a cycle. When a lookup hits a PB entry that needs no locked update, its fill is valid in
cycle 3 after acceptance at edge 0 and, with ``l2t_fill_ready`` high and no older fill waiting, transfers at edge 4.
In a stream of such hits with ``l2t_fill_ready`` high and no PB insert pending, ``l2t_req_ready`` stays high, so the
stream runs at one request a cycle.

The L2 TLB must keep these rules:

* An id is not reused until its fill has transferred. At most 32 requests await fills.
* It sends misses of the current PCID only, and a root change as ROOT_LOW followed by ROOT_HIGH.
* It expects no fill for ROOT_LOW.
* ``l2t_fill_ready`` may stay low for any time. The unit then stops taking requests once its queues hold all it can.

Page tables and walks
---------------------

Page-table format
~~~~~~~~~~~~~~~~~

Page tables are x86-64 four-level tables. The PML4 index is vpn[35:27], the PDPT index vpn[26:18], the PD index
vpn[17:9] and the PT index vpn[8:0]. The entry at index *I* of a table whose frame is *F* lies at line address
{*F*\ [39:0], *I*\ [8:3]}, word *I*\ [2:0].

.. list-table:: Entry bits used
   :header-rows: 1
   :widths: 15 15 70

   * - Bit
     - Name
     - Use
   * - 0
     - P
     - Present.
   * - 1
     - RW
     - Writable.
   * - 2
     - US
     - User access.
   * - 3
     - PWT
     - Write-through, leaf only.
   * - 4
     - PCD
     - Cache disable, leaf only.
   * - 5
     - A
     - Accessed.
   * - 6
     - D
     - Dirty, leaf only.
   * - 7
     - PS or PAT
     - Page size in a PDPTE (1 GB) or PDE (2 MB). PAT in a PTE. Ignored in a PML4E.
   * - 8
     - G
     - Global, leaf only.
   * - 12
     - PAT
     - PAT of a 2 MB or 1 GB leaf.
   * - [51:12]
     - frame
     - Next table, or the page frame in a leaf (40 bits).
   * - 63
     - NX
     - No execute.

Reserved bits are not checked. The leaf is a PDPTE with PS set (1 GB), a PDE with PS set (2 MB), or a PTE (4 KB).

Walk sources
~~~~~~~~~~~~

A walk is started for one of three reasons:

* A demand walk for a LOAD or STORE that misses the PB, or that hits a PB entry needing a locked update (see Free
  prefetching). It returns a fill.
* A replay walk for a dirty-wait that joined no walk (see Store port). It returns no fill.
* A prefetch walk from the stride prefetcher (see Training stream). It returns no fill.

At most one walk starts a cycle, on the lowest-numbered free walker. When demand and replay walks both wait, they
alternate. A prefetch walk starts only when neither waits and at least two walkers are free. While a drain is in
progress no replay or prefetch walk starts, and demand walks start only for requests accepted before the drain.

Walk steps
~~~~~~~~~~

A walk first looks up the paging-structure cache (PDC) and resumes below the deepest level it holds, or at the root
frame. Each remaining level is read with a plain read. At each level, in this order:

1. P clear ends a demand or replay walk with NOT_PRESENT. A prefetch walk ends without any report.
2. At the leaf of a STORE or replay walk, effective RW clear (the AND of RW over all levels, a PDC entry counting for
   the levels it covers) ends the walk with NOT_WRITABLE. The leaf is not updated.
3. In a demand or replay walk, an entry with A clear at any level, or a leaf with D clear in a STORE or replay walk,
   gets a locked update.
4. A non-leaf entry leads to the next level through its frame. A leaf ends the walk with a fill (demand walks) or
   completion (replay walks).

A prefetch walk makes no locked update and sets no A or D bit.

Locked update
~~~~~~~~~~~~~

The walker issues read_locked for the line that holds the entry. When the response arrives, it compares the locked
entry with the entry of its plain read, with A and D masked.

* If they are equal, it issues write_unlock with the locked entry, A set, and D set at the leaf of a STORE or replay
  walk. The walk then goes on with the updated entry.
* If they differ, it issues unlock and restarts the whole walk from the PDC lookup. The abandoned pass makes no end
  report and no fill. A walk restarts as often as its entry keeps changing, and the specification sets no bound.

The unit never has two read_locked requests to one line between the transfer of a read_locked and the transfer of
its write_unlock or unlock. Every read_locked is followed by exactly one write_unlock or unlock to its line, issued
after its response.

End of a walk
~~~~~~~~~~~~~

Every demand and replay walk ends with exactly one end report, whatever ends it. It ends at the leaf once its
write_unlock there is accepted, or at once when the leaf needs no update, or at a fault. The report carries the vpn,
the fault status and whether the walk was a dirty walk (a STORE walk, a replay walk, or a PB-hit STORE handed to a
walker). End reports complete dirty-waits (see Store port) and are
counted by WALK_COUNT. Prefetch walks make none.

A dirty walk issues its final request when its leaf write_unlock is granted, or when it decides to end without one
(A and D already set, or a fault). An unlock that precedes a restart is not a final request.

Paging-structure cache and stale entries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every non-leaf entry that a walk reads or updates with P and A set is offered to the PDC, together with its level, its
frame and the RW, US and NX accumulated down to and including it. Prefetch walks offer only entries whose A is already
set. An offer is dropped when the PDC's queue is full.

The PDC and the PB are not kept coherent with memory, and snoops do not touch them. Page-table changes reach a walk
only through lines read from the cache, and entries held in the PDC or PB stay in use until an invalidation or root
change completes. A fill is therefore correct when every entry it rests on was read from the cache after the last
completed drain.

Free prefetching
----------------

When a 4 KB leaf line arrives by plain read in any walk, and free prefetch is enabled (CTRL bit 1), the up to seven
neighbouring entries with P set become PB or SQ candidates. The neighbour at word *j* of a line whose requested entry
is at word *i* = vpn[2:0] has free distance *j* - *i* and vpn {vpn[35:3], *j*}. A free-distance counter above
FDT_THRESHOLD sends it to the PB, otherwise to the SQ. In a prefetch walk the target entry goes to the PB whatever
CTRL bit 1 holds.
A PB entry holds the neighbour's frame, its effective RW, US and NX (the walk's upper levels and the neighbour), G,
PAT, PCD, PWT and D, and an A flag that is set only when the neighbour and every upper level had A set.

A LOAD or STORE lookup that hits the PB invalidates the entry. The fill is returned from the entry, with prefetched
set, unless the entry needs a locked update: its A flag is clear, or it is a STORE hit with D or RW clear. Such a hit
is handed to a walker as a demand walk of that request, and the fill comes from the walk.

Which entries the PB and SQ hold depends on internal timing and replacement. At the ports it is seen only in the
prefetched attribute, the latency of fills and the hit counters. A fill's other fields are the same either way, within
the staleness rule above.

Drain: invalidation and root change
-----------------------------------

INVALIDATE_PAGE, INVALIDATE_ALL, ROOT_HIGH and the reserved operations drain the unit. The operation stops in the
first lookup stage, and requests accepted after it wait behind it without any lookup. Prefetch issue stops and the
prefetch queue is emptied. The drain completes when every older request has gone through the lookup, the miss queue
is empty, every older fill is queued for the port, every walker is idle, the selector, insert and PDC queues are empty,
and no PB insert is half done. In one cycle the PB, SQ and PDC are then cleared, the root of a ROOT_HIGH is
applied, and the acknowledge fill is queued behind all older fills. Every walk, PDC offer and PB or SQ insert carries
the epoch in which it started, and one from before the drain is dropped when it would be written.

No translation read before a drain enters a table after it, and no request accepted after a drain is looked up or
walked before it completes. STATUS bit 10 is high while a drain is in progress.

Cache port
----------

Operations
~~~~~~~~~~

.. list-table:: Cache operations
   :header-rows: 1
   :widths: 8 17 75

   * - op
     - Name
     - Meaning
   * - 0
     - read
     - Read the line. Answered with the whole line.
   * - 1
     - read_locked
     - Read the line once the cache holds it exclusively, and lock it. Answered with the whole line.
   * - 2
     - write_unlock
     - Write ``cache_req_wdata`` into word ``cache_req_word`` and release the lock. Not answered.
   * - 3
     - unlock
     - Release the lock without writing. Not answered.

``cache_req_tag`` is the walker number. A walker has at most one read or read_locked outstanding, so a tag is never
used twice while a response is owed. Responses may come in any order across tags and no earlier than the cycle after
the request transfers.

Locks and snoops
~~~~~~~~~~~~~~~~

A line is locked by this unit from the edge that registers its read_locked response (the edge ending the cycle in
which the response is on the pins) until the edge at which its write_unlock or unlock transfers.

Every snoop gets exactly one answer. A snoop on the pins in cycle *t* is answered with ``snoop_rsp_valid`` on the pins
in cycle *t* + 2. ``snoop_rsp_retry`` is high when the snooped line is locked as registered at edge *t* + 1. A snoop
while a read_locked for its line is still outstanding is therefore answered without retry, so two units upgrading one
line cannot retry each other forever. A snoop on the pins in the cycle in which a write_unlock or unlock to its line
transfers finds the line unlocked, and the cache orders the snoop after that request. Snoops may come every cycle,
and each is answered on its own.

Cache obligations
~~~~~~~~~~~~~~~~~

The cache must keep these rules:

* It takes at most one request a cycle and keeps requests to one line in the order in which it accepted them.
* It answers every read and read_locked exactly once, and never answers write_unlock or unlock.
* It answers read_locked only while it holds the line exclusively, and keeps the line until the write_unlock or
  unlock. A snoop it sends for a locked line is answered with retry, and it may send it again later.
* For a snoop to line *L* on the pins in cycle *t*, it presents no read_locked response for *L* in cycles *t* and
  *t* + 1. From cycle *t* + 2 it may present one only while it again holds *L* exclusively. A snoop therefore never
  crosses the response that locks its line.
* It does not hold ``cache_req_ready`` low waiting for a line that this unit has locked, so that a write_unlock or
  unlock always gets through.
* While ``rst_n`` is low it drops this port's locks and owed responses and sends no snoops (see Resets).

Store port
----------

A dirty-wait asks the unit to set D for the page of a store whose TLB entry has D clear. It is accepted when
``st_wait_valid`` and ``st_wait_ready`` are high, and it enters the tail of a 32-entry replay queue.
``st_wait_ready`` is low while the queue is full. Because the release port has its own output register and a
two-entry skid behind ``st_rel_ready``, the unit can hold up to 35 accepted dirty-waits that have not been released:
32 in the queue and three on their way out.

A new entry joins a dirty walk of the same vpn that has not yet issued its final request. Otherwise it is marked
walk-needed, and when a walker takes it, every walk-needed entry of that vpn joins that replay walk. A walk's end report
marks every entry that joined it done in the same cycle, including an entry written in that cycle, and stores its fault
status.

The head entry is released on ``st_rel`` once it is done, in the order in which the waits were accepted.
``st_rel_fault`` is high when the walk ended with NOT_PRESENT or NOT_WRITABLE. A release without fault means that a
walk for that vpn, whose final request came after the wait was accepted, set D in the leaf entry or found it set.

The store unit must keep these rules:

* A store id is not reused until its release has transferred.
* It keeps each store until its release and raises the fault itself when ``st_rel_fault`` is set.
* ``st_rel_ready`` may stay low for any time. The head then waits and the queue fills behind it.
* While ``rst_n`` is low it drops every outstanding wait.
* It has no dirty-wait unreleased when a ROOT_HIGH is sent, and sends none until its acknowledge, since a walk uses the
  root frame current when it starts.

Training stream
---------------

Each event on ``ld_valid`` trains a 512-entry stride table, two banks selected by ld_pc[8], row ld_pc[7:0], tag
ld_pc[15:9]. A row holds a valid bit, the tag, the last vpn, a signed 16-bit stride and a 2-bit confidence. An event
reads its row and writes it back in the next cycle, so an event to a bank that writes back in that cycle is dropped
and counted in TRAIN_DROP_COUNT. Of two events to one bank in consecutive cycles, the second is dropped.

On a tag hit the new stride is vpn minus the last vpn, kept to its low 16 bits. If vpn equals the last vpn plus the
sign-extended stored stride (modulo 2\ :sup:`36`) and the stride is not zero, the confidence rises by one, saturating
at 3, so a delta outside the signed 16-bit range never raises it. Otherwise the confidence becomes 0 and the stored
stride takes the new value. The last vpn becomes vpn. When the confidence after the update is 2 or more, a prefetch
walk for vpn plus the sign-extended stride (modulo 2\ :sup:`36`) enters a 4-entry prefetch queue, or is dropped when
the queue is full or a drain is in progress. On a tag miss the row is written with the new tag, the vpn, stride 0 and
confidence 0.

Prefetch walks are not checked against the PB or against walks in flight. With CTRL bit 0 clear, events are ignored
and not counted, and the prefetch queue stays empty. The stride table is not cleared by reset, so until a row is
written its content is undefined and may start prefetch walks. These are harmless, because a prefetch walk sets no A
or D bit and returns no fill.

APB registers
-------------

The APB port follows APB3 with a 12-bit byte address and 32-bit registers. ``pclk``-domain registers answer without
wait states. An access to a ``clk``-domain register crosses to ``clk`` by a four-phase handshake and takes a few wait
states (about four ``pclk`` cycles). An address not in the table ends with ``apb_pslverr`` and has no effect. Writes to
read-only registers are ignored without error. Bits not listed read as 0 and ignore writes. Counters are 32 bits and
wrap.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 20 8 8 12 43

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - pclk
     - 0x504D4802
     - Identifies the block.
   * - 0x004
     - SCRATCH
     - RW
     - pclk
     - 0
     - [31:0] free for software.
   * - 0x008
     - BIST_STATUS
     - RO
     - pclk
     - 0
     - [0] done, [1] fail, [10:2] fail of each macro. See BIST_STATUS.
   * - 0x100
     - CTRL
     - RW
     - clk
     - 0x3
     - [0] stride prefetch enable, [1] free prefetch enable.
   * - 0x104
     - FDT_THRESHOLD
     - RW
     - clk
     - 4
     - [4:0] threshold of the free-distance counters.
   * - 0x108
     - STATUS
     - RO
     - clk
     - 0
     - [3:0] walkers busy, [9:4] replay queue occupancy, [10] drain in progress.
   * - 0x110
     - WALK_COUNT
     - RO
     - clk
     - 0
     - End reports.
   * - 0x114
     - PB_HIT_COUNT
     - RO
     - clk
     - 0
     - Lookups that hit the PB.
   * - 0x118
     - SQ_HIT_COUNT
     - RO
     - clk
     - 0
     - Lookups that hit the SQ, whether or not the PB also hit.
   * - 0x11C
     - PREFETCH_WALK_COUNT
     - RO
     - clk
     - 0
     - Prefetch walks started.
   * - 0x120
     - TRAIN_DROP_COUNT
     - RO
     - clk
     - 0
     - Training events dropped because their bank was busy.

A write to CTRL or FDT_THRESHOLD takes effect at one ``clk`` edge, and operations in flight around that edge may see
either value. A read returns the value at the ``clk`` edge at which the read is done.

BIST_STATUS
~~~~~~~~~~~

.. list-table:: BIST_STATUS
   :header-rows: 1
   :widths: 10 16 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - done
     - The BIST run has ended and bits 10 to 1 hold its result.
   * - 1
     - fail
     - OR of bits 10 to 2.
   * - 2
     - PB tags
     - Macro ``lookup.pb.tag_macro`` read a wrong value.
   * - 3
     - PB data
     - Macro ``lookup.pb.data_macro`` read a wrong value.
   * - 4
     - SQ way 0
     - Macro ``lookup.sq.ways[0].way_macro`` read a wrong value.
   * - 5
     - SQ way 1
     - Macro ``lookup.sq.ways[1].way_macro`` read a wrong value.
   * - 6
     - Stride bank 0
     - Macro ``stride.banks[0].table_bank`` read a wrong value.
   * - 7
     - Stride bank 1
     - Macro ``stride.banks[1].table_bank`` read a wrong value.
   * - 8
     - PDC tags
     - Macro ``walk.pdc.tag_ram`` read a wrong value.
   * - 9
     - PDC data
     - Macro ``walk.pdc.data_ram`` read a wrong value.
   * - 10
     - Replay queue
     - Macro ``walk.replay.queue_ram`` read a wrong value.

Bits 31 to 11 read 0. When each bit changes is given under Memory BIST.

Resets
------

Each reset pin is asserted asynchronously into a two-flop synchronizer of its own domain and released synchronously.
The registers of the domain are reset at every edge while the synchronized reset is high. A domain is in reset from
the first rising edge of its clock after its pin falls until the second rising edge after its pin rises (the third
when the pin rises close to an edge). The first edge after that is the first functional edge. Each domain also takes
the other domain's synchronized reset through two more flops of its own clock, so that a reset reaches running logic
in the other domain only synchronously.

Reset of one domain alone returns that domain to idle and leaves the other domain's registers as they were. No port
accepts a transfer while the logic behind it is in reset.

.. list-table:: Effect of each reset alone
   :header-rows: 1
   :widths: 20 45 35

   * - Port
     - ``rst_n`` alone
     - ``presetn`` alone
   * - ``l2t_req``
     - Ready low. Requests not yet filled are lost, and the L2 TLB drops their ids.
     - No effect.
   * - ``l2t_fill``
     - Valid low. Pending fills are lost.
     - No effect.
   * - ``cache_req``
     - Valid low. The cache drops this port's locks and owed responses.
     - No effect.
   * - ``cache_rsp``
     - Ignored. The cache sends none.
     - No effect.
   * - ``snoop``
     - Ignored, no answer. The cache sends none.
     - No effect.
   * - ``ld``
     - Ignored.
     - No effect.
   * - ``st_wait``
     - Ready low. The replay queue is emptied, and the store unit drops its waits.
     - No effect.
   * - ``st_rel``
     - Valid low.
     - No effect.
   * - APB, ``pclk`` registers
     - Keep their values and answer normally.
     - Reset. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0.
   * - APB, ``clk`` registers
     - Reset. Accesses end with ``apb_pslverr`` (below).
     - Keep their values. A write in flight takes effect once or not at all.
   * - ``bist_done``, ``bist_fail``, BIST_STATUS
     - Clear (see Memory BIST). A BIST run in progress stops and starts again after the reset if ``bist_mode`` is
       still high.
     - Reset to 0, then follow the ``clk`` side again (see Memory BIST).

Outputs reach their reset values at the first rising edge after the reset pin falls. A transfer at that edge is lost
on both sides, since the surrounding blocks are reset by the same pin. After reset the root frame is 0, the
PB, SQ and PDC are empty, every counter is 0, and CTRL and FDT_THRESHOLD hold their reset values.

Inputs without a ready (``cache_rsp_valid``, ``snoop_valid``, ``ld_valid``) must be low at every edge while
``rst_n`` is low and at the first three rising ``clk`` edges after it rises. From the first functional edge on, a
request offered while a ready is high is taken and handled normally.

APB access during a ``clk`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` domain holds each of its resets as a notice until the ``pclk`` side has seen it, so that a reset shorter
than a ``pclk`` cycle is seen too. While the ``pclk`` side sees the notice, and for 3 ``pclk`` cycles after, an access
to a ``clk``-domain address ends in its first cycle that allows it (the first access phase) with ``apb_pslverr``, has
no effect, and is never replayed. The ``pclk`` side sees the notice by the third ``pclk`` edge after ``rst_n`` falls,
so the window covers every access whose setup phase is sampled at the fourth edge after the fall or later, and it
closes at most eight ``pclk`` cycles after ``rst_n`` rises. An access that was waiting on the ``clk`` side when the
window opened ends either normally or with ``apb_pslverr``. Any write it made is undone by the reset, and a read that
ends normally returns the register's value from before the reset. Accesses to ``pclk``-domain registers are not
affected.

APB access around a ``pclk`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB master must be idle while ``presetn`` is low. An access may begin in the first cycle after the ``pclk`` domain
leaves reset. A ``clk``-domain write whose request had already crossed when ``presetn`` fell takes effect once or not
at all, and a ``clk``-domain register never changes to any other value.

Memory BIST
-----------

Raising ``bist_mode`` (with ``test_mode`` and ``scan_en`` low) runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1,
down r1 w0, up r0) over all nine macros in parallel. ``bist_mode`` is synchronized into ``clk`` and holds the
function in reset for as long as it is high. ``l2t_req_ready`` and ``st_wait_ready`` are then low and no cache request
is made. The core must hold the L2 TLB, store unit, cache responses, snoops and training stream idle during the run,
and treat its end like the end of a ``clk`` reset. The APB registers of both domains keep their values and answer
normally during the run and after it.

A run takes ten operations at each of 256 addresses, about 2,600 ``clk`` cycles. ``bist_done`` then rises, with
``bist_fail`` high if any macro read a wrong value. Both stay until ``bist_mode`` falls and are then cleared. They are
``pclk``-domain registers fed through synchronizers. ``bist_fail`` is valid only with ``bist_done`` and may rise
during the run once a macro has failed. ``bist_mode`` must be static for a run to complete.

With ``rst_n`` alone during a run, ``l2t_req_ready`` and ``st_wait_ready`` stay low from ``rst_n`` falling until
``bist_mode`` falls, and the run starts again from the beginning.

BIST result
~~~~~~~~~~~

BIST_STATUS is held in ``pclk`` registers of its own, reset by ``presetn``, and bits 10 to 0 change together. Four
``pclk`` cycles after ``bist_done`` rises, if it has not fallen before then, bit 0 is set, bits 10 to 2 take the
result of the run and bit 1 takes their OR. They hold while ``bist_done`` stays high and clear one
``pclk`` cycle after it falls. If ``bist_done`` falls sooner, BIST_STATUS stays 0 for that run. The delay lets the
block see that the engine still held its result after the result was taken. Until bit 0 is set, bit 1 reads 0 even
where ``bist_fail`` is high, and for a completed run it has the value of ``bist_fail``.

A read returns BIST_STATUS as it stands in the cycle of the access's setup phase. It returns either 0, or bit 0 set
with the complete result of the run, and never bit 0 set with part of the result or with a result already cleared. A
read whose setup phase is in one of the first four cycles in which ``bist_done`` is high returns 0, and one whose
setup phase is in the first cycle after ``bist_done`` falls returns the result if bit 0 was set.

.. list-table:: BIST result around resets
   :header-rows: 1
   :widths: 22 44 34

   * - Event
     - ``bist_done``, ``bist_fail``
     - BIST_STATUS
   * - ``bist_mode`` falls after ``bist_done``
     - Cleared.
     - Clears after ``bist_done`` falls, as above, or reads 0 throughout if ``bist_done`` fell before bit 0 was
       set.
   * - ``bist_mode`` falls before ``bist_done``
     - The engine returns to idle with its result cleared. ``bist_done`` stays low, and ``bist_fail`` falls if it had
       risen. Nothing is reported.
     - Reads 0 throughout.
   * - ``rst_n`` alone during a run
     - The engine is reset and its result cleared. ``bist_done`` stays low, and ``bist_fail`` falls two or three
       ``pclk`` cycles later if it had risen. With ``bist_mode`` still high, a new run starts from the beginning
       after the reset.
     - Reads 0 until the new run ends.
   * - ``rst_n`` alone after a run
     - The engine is reset and its result cleared, and both pins fall two or three ``pclk`` cycles later. A new run
       starts as above.
     - Holds the complete result until it clears after ``bist_done`` falls, then reads 0 until the new run ends.
       If ``bist_done`` fell before bit 0 was set, the result of the first run is never shown.
   * - ``presetn`` alone during a run
     - Reset to 0. The run goes on, and the pins follow the engine again once the ``pclk`` domain leaves reset.
     - Reset to 0, then as in a run without reset.
   * - ``presetn`` alone after a run
     - Reset to 0. The engine keeps its result while ``bist_mode`` is high, so the pins rise again through the
       synchronizer once the ``pclk`` domain leaves reset.
     - Reset to 0. Set again with the same result, as above, once ``bist_done`` rises again.

In each case a read in the first ``pclk`` cycle after the event, or after the domain leaves reset, returns 0 or the
complete result as above.

Test modes
----------

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 12 12 12 49

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - 0
     - ``clk`` 1.111 ns, ``pclk`` 10 ns.
   * - scan shift
     - 1
     - 1
     - 0
     - Both 10 ns from their own pins.
   * - scan capture
     - 1
     - 0
     - 0
     - Functional periods, so capture is at speed.
   * - MBIST
     - 0
     - 0
     - 1
     - ``clk`` 1.111 ns drives the macros.

With ``test_mode`` high both domains take their reset straight from the pin, without the synchronizers, so a domain
is in reset at every edge at which its pin is low, and the first edge with the pin high is its first functional edge.
With
``scan_en`` high every clock gate is open and every scanned flop shifts. The reset synchronizer flops are not scanned.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or resource. "Free" means that either order
is correct and the bench accepts both.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several walkers wait for the cache port, for the end report that returns a fill, or for the PDC in one cycle.
     - The request classes keep their order (write_unlock and unlock, then read_locked, then demand and replay reads,
       then prefetch reads). Within a class, and among end reports, PDC lookups and PDC offers, the grant goes to the
       first waiting walker numbered above the one granted last, wrapping to walker 0. A waiting walker is therefore
       granted before any other walker of its class is granted twice. ``cache_req_tag`` shows the walker.
   * - Two walks read one line with plain reads.
     - Both proceed. Each gets its own response.
   * - Two walks need locked updates in one line (entries V and V + 1, or the same entry).
     - The second read_locked is not issued until the first write_unlock or unlock has transferred. The second walk
       then finds the line as the first left it. Which walk goes first is free.
   * - Two requests for one vpn, or a PB hit for V while a walk for V is in flight.
     - Independent. Each id gets its own fill. Inserts of one vpn overwrite each other, so the PB holds it at most once.
   * - A lookup of V accepted just before an invalidation or root change.
     - Completes first. Its fill leaves before the acknowledge, and a walk it needs uses the old root.
   * - A lookup of V accepted just after an invalidation or root change, even at the next edge.
     - Waits until the drain completes, then looks up the cleared tables and walks from the new root. Its fill
       leaves after the acknowledge.
   * - A walk offers a PDC entry, or the selector holds an insert, when a drain begins.
     - The drain waits for it. An offer or insert from before the drain is dropped at its write.
   * - A PB insert and a lookup of one set.
     - The insert reads and writes the set in two consecutive lookup slots, and no lookup reads the set in between.
       A lookup in an earlier slot does not see the new entry, and one in a later slot does. Effects on one set apply in
       slot order.
   * - A PB hit and a PB insert of the same vpn close together.
     - Free. The insert may write back an entry that the hit has just moved to the L2 TLB, which is harmless.
   * - A lookup hits both the PB and the SQ.
     - Both entries are freed. Only the counter of the PB entry's distance rises, and none when that entry is a
       prefetch target.
   * - Two walks offer one vpn to the SQ.
     - Both may be held, one in each way. A lookup that matches both frees both, counts one SQ hit and raises the
       counter of the entry in way 0.
   * - A dirty-wait for vpn V while a dirty walk for V is in flight.
     - Joins it if the walk has not issued its final request, otherwise becomes walk-needed and gets its own replay
       walk.
   * - A dirty-wait for V accepted near the edge at which a dirty walk for V issues its final request.
     - Free. An entry written at the edge of the grant joins. At the ports either no extra walk or one replay walk is
       seen. The release is in order in both cases.
   * - A walk's end report in the cycle a joining entry is written.
     - The entry is marked done in that cycle.
   * - A dirty-wait during a drain.
     - Accepted and joined as usual. A replay walk it needs starts after the drain.
   * - A snoop to a line whose read_locked is outstanding.
     - Answered without retry. The cache withholds the read_locked response for two cycles from the snoop.
   * - A snoop to a locked line.
     - Answered with retry.
   * - A snoop in the cycle in which the write_unlock or unlock of its line transfers.
     - Answered without retry. The cache orders the snoop after the write.
   * - A snoop while the write_unlock of its line waits for ``cache_req_ready``.
     - Answered with retry.
   * - A snoop to a line with a plain read outstanding.
     - Answered without retry. The read returns whichever version the cache's order gives.
   * - Snoops in consecutive cycles, to one line or several.
     - Each answered two cycles after it, on its own.
   * - A PB-hit fill and a walker fill ready in one cycle, or two walkers ending in one cycle.
     - One enters the fill queue per cycle. The order between them is free.
   * - A drain's acknowledge and fills of older requests.
     - The acknowledge leaves after them.
   * - Two training events to one bank in consecutive cycles.
     - The second is dropped and counted.
   * - A prefetch walk and a demand walk for one vpn.
     - Independent. The prefetch walk sets no bit and returns no fill.
   * - ROOT_LOW between other requests, or two ROOT_LOW in a row.
     - It changes nothing until the next ROOT_HIGH. The last ROOT_LOW before a ROOT_HIGH gives the low bits.
   * - A write to CTRL or FDT_THRESHOLD during traffic.
     - Takes effect at one ``clk`` edge. Operations in flight around it may see either value.
   * - An APB access to a ``clk``-domain register during a ``clk`` reset.
     - Ends with ``apb_pslverr`` and no effect, never replayed (see Resets).
   * - A ``clk``-domain write in flight when ``presetn`` falls.
     - Takes effect once or not at all.
