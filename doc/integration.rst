Hedgehog-PMH Integration Notes
==============================

Hedgehog-PMH is the page-walk and TLB-prefetch unit of one x86 server core, delivered as a flat hard block in ASAP7 at
900 MHz and, from release 1.3, at 1.0 GHz. Both speed grades are one layout signed off twice, so a core built for either
grade places and connects the same block and differs only in its clock and constraints. These notes tell the core's
integrators how to place and connect it and what the blocks around it must do. The ports and their rules are defined in
the Hedgehog-PMH Interface, and the design and its budgets in the Hedgehog-PMH Specification.

Instantiation
-------------

The block is ``pmh_top``. Its one parameter, ``WALKERS``, is fixed when the block is hardened (8) and cannot
be changed at integration.

.. code-block:: systemverilog

   pmh_top page_walker (
     .clk (core_clk), .rst_n (core_rst_n), .pclk (apb_clk), .presetn (apb_rst_n),
     .l2t_req_valid, .l2t_req_ready, .l2t_req_data,
     .l2t_fill_valid, .l2t_fill_ready, .l2t_fill_data,
     .cache_req_valid, .cache_req_ready, .cache_req_addr, .cache_req_op, .cache_req_word, .cache_req_tag,
     .cache_req_wdata, .cache_rsp_valid, .cache_rsp_tag, .cache_rsp_data,
     .snoop_valid, .snoop_addr, .snoop_rsp_valid, .snoop_rsp_retry,
     .ld_valid, .ld_pc, .ld_vpn,
     .st_wait_valid, .st_wait_ready, .st_wait_id, .st_wait_vpn,
     .st_rel_valid, .st_rel_ready, .st_rel_id, .st_rel_fault,
     .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
     .test_mode, .scan_en, .scan_in, .scan_out,
     .bist_mode, .bist_done, .bist_fail
   );

Every output leaves from a register and every input lands in a register beside its pins, except the three ready
inputs. The core drives each input with the timing of the Hedgehog-PMH Specification, section Timing budgets, which
leaves it the delays below outside the block, counted from the mean ``clk`` or ``pclk`` arrival at the block's
registers.

.. list-table:: Delay outside the block
   :header-rows: 1
   :widths: 50 25 25

   * - Ports
     - 900 MHz
     - 1.0 GHz
   * - ``l2t_*``
     - 450 ps
     - 405 ps
   * - ``cache_*``, ``snoop_*``
     - 600 ps
     - 540 ps
   * - ``ld_*``, ``st_*``
     - 500 ps
     - 450 ps
   * - ``apb_*``, ``bist_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 4 ns
     - 4 ns

Placement
---------

The block's die is 164.484 x 137.430 um (core 162.324 x 135.270 um, on the placement grid), 1.2 wide to 1 high. The
L2-TLB port sits on the west edge, the cache and snoop port on the east edge above y = 20 um, the load and store ports
on the north edge, and APB, scan, BIST, clocks and resets on the south edge, with ``clk`` near its middle. The outline,
pins, pin order and abstract are the same in both speed grades. The 20 x 20 um corner at the southeast is left free for
the core's process monitor and droop detector. The block holds no cells and no M1 to M4 routing there.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power straps under the core's bumps, which sit on a
50 um grid with VDD and VSS alternating. Core signals cannot cross the block, since it uses every routing layer.

Clocks and resets
-----------------

``clk`` is the core's memory controller clock, 900 MHz (1.111 ns) in the DDR5-7200 grade and 1.0 GHz (1.000 ns) in the
DDR5-8000 grade, and ``pclk`` is the 100 MHz APB clock in both, asynchronous to ``clk``. Both resets are active low and
may be asserted asynchronously. Each is synchronized inside the block, so the ``clk`` domain is out of reset from the
third rising ``clk`` edge after ``rst_n`` rises, and the ``pclk`` domain likewise on ``pclk``. Either reset may be
applied alone. The Hedgehog-PMH Interface, section Resets, gives the effect at each port, and the APB error window after
a ``clk`` reset.

In scan modes ``test_mode`` is high, both clocks run at 10 ns from their pins for shift, and the resets come straight
from their pins. The block has 16 scan chains, 15 on ``clk`` and one on ``pclk``.

Clock tree
----------

``scripts/clock_tree.tcl`` (``make clock-tree``) measures the final tree in the functional mode of the 1.0 GHz grade
with the extracted parasitics and the constraints' board driver at each clock pin, without OCV derate. The tree's
delays do not depend on the period, so the figures hold for both grades. Insertion delay runs from the board driver's
input to the clock pins of the registers and macros. The ``clk`` tree also reaches 10 macro clock pins (the replay
queue's register file has two).

.. list-table:: Clock tree of run r31 (release 1.3)
   :header-rows: 1
   :widths: 9 9 14 20 12 12 24

   * - Clock
     - Corner
     - Register sinks
     - Insertion delay, least and greatest (ps)
     - Global skew (ps)
     - Tree buffers
     - Clock gates by level
   * - ``clk``
     - SS
     - 8,344
     - 238.5 and 376.7
     - 138.2
     - 510
     - 124 at level 1, 264 at level 2
   * - ``clk``
     - FF
     - 8,344
     - 142.3 and 242.6
     - 100.3
     - 510
     - 124 at level 1, 264 at level 2
   * - ``pclk``
     - SS
     - 103
     - 89.4 and 120.6
     - 31.3
     - 9
     - 3 at level 1
   * - ``pclk``
     - FF
     - 103
     - 51.8 and 63.5
     - 11.8
     - 9
     - 3 at level 1

The tree is built by the flow itself and balanced by the level at which each sink taps it (Hedgehog-PMH Specification,
section Clock tree). A BUFx12f root at the ``clk`` pin drives five BUFx8 region drivers, each over at most 16 sinks of
one region of the floorplan, over trunk wires on M5 to M7. Below them, BUFx4 branch and leaf buffers reach 124
first-level clock gates and the ungated flops. Each whole gate drives its flops through two BUFx4 levels, and the other
gates are cloned beside their flops. No delay buffer sits on a port register's clock. The earliest ``clk`` register is the
BIST done register of the APB block (``apb.bist_engine_done``) at both corners. The latest is a VPN bit of the
lookup's L1 register (``lookup.l1_vpn[17]``) at SS and a valid bit of SQ group 2 (``lookup.sq.groups[2].group_valid[4]``)
at FF. The macro clock pins lie between 253.0 and 331.2 ps at SS. Sign-off measures skew only among the port registers, against 5% of the period
(55.6 ps at 900 MHz, 50.0 ps at 1.0 GHz). Run r31 passes it at both grades. Its port registers lie within 49.9 ps of the
mean ``clk`` arrival (301.4 ps) at SS, the furthest being ``walk.replay.arrival_vpn[14]``, and within 35.2 ps of it
(178.6 ps) at FF, the furthest being ``lookup.l0_valid``. Setup and hold are met on the propagated tree. The tree takes 1.290 mW in
walk-storm at 900 MHz, 25.3% of the standard-cell power and 9.2% of the total with the Liberty macro power, and 0.417 mW
in idle. At 1.0 GHz it takes 1.417 mW in walk-storm and 0.463 mW in idle. These power figures are *estimates* (section
Power).

The timing models' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the latency from the clock pin with the
board driver left out: 225.61 and 361.59 ps for ``clk`` at SS, 136.07 and 235.58 ps at FF, 75.90 and 104.43 ps for
``pclk`` at SS and 45.35 and 56.16 ps at FF. The script finds the same sinks at these values to 0.01 ps once it clears
the driver, and fails if they differ. With the constraints' BUFx2 driver the latency is 12.87 to 15.07 ps longer at SS
and 6.19 to 6.99 ps at FF for ``clk``, so the core must time the clock pins with its own driver and edge rate. Against
release 1.1 (136.95 to 412.75 ps at SS) the greatest latency is 51 ps shorter and the spread 140 ps narrower.

Contracts of the surrounding blocks
-----------------------------------

The block depends on these rules, each stated in full in the Hedgehog-PMH Interface.

Cache
  Takes at most one request a cycle and keeps requests to one line in acceptance order. Answers every read and
  read_locked once, and answers read_locked only while it holds the line exclusively, keeping it until the
  write_unlock or unlock. Sends a snoop's line no read_locked response in the snoop's cycle and the next, and expects
  the answer exactly two cycles after the snoop. Orders a snoop presented in the cycle of an unlock after it. Never
  holds ``cache_req_ready`` low waiting for a line the block has locked. Drops this port's locks and owed responses
  and sends no snoops while ``rst_n`` is low.

L2 TLB
  Reuses no id before its fill, sends misses of the current PCID only, sends a root change as ROOT_LOW then
  ROOT_HIGH, and expects no fill for ROOT_LOW. Loads the root with a root change after every ``rst_n``, since the
  root frame resets to 0. Drops its outstanding ids on ``rst_n``.

Store unit
  Reuses no store id before its release, keeps each store until it is released, raises the fault on a release with
  ``st_rel_fault``, and drops its waits on ``rst_n``.

Reset and inputs without a ready
  ``cache_rsp_valid``, ``snoop_valid`` and ``ld_valid`` stay low while ``rst_n`` is low and for the first three
  rising ``clk`` edges after it rises. The APB master is idle while ``presetn`` is low.

Memory BIST
  ``bist_mode`` is static during a run and set only with ``test_mode`` and ``scan_en`` low. The core keeps the cache,
  L2 TLB, store unit and training stream idle during the run and treats its end like the end of a ``clk`` reset.

Memory BIST procedure
---------------------

Memory BIST runs with both clocks at their functional periods and both resets released:

1. Hold ``test_mode`` and ``scan_en`` low and keep the cache, L2 TLB, store unit and training stream idle.
2. Raise ``bist_mode`` and keep it high. The function is held in reset, and March C- runs over all nine macros
   in parallel.
3. Wait for ``bist_done``. In the testbench run ``test=mbist`` it rises 288 ``pclk`` cycles (2.88 us, about 2,590
   ``clk`` cycles at 900 MHz) after ``bist_mode``. At 1.0 GHz the run takes as many ``clk`` cycles, about 2.6 us. A
   run that has not ended after 4,000 ``pclk`` cycles is a failure.
4. Read BIST_STATUS over APB until bit 0 reads 1, a few ``pclk`` cycles after ``bist_done`` rises. Bit 1 is then
   high if any macro read a wrong value, and bits 2 to 10 name the failing macros (table below).
5. Lower ``bist_mode`` once BIST_STATUS bit 0 reads 1, not once ``bist_done`` is seen, since lowering it clears the
   result. ``bist_done`` and ``bist_fail`` clear within 8 ``pclk`` cycles, BIST_STATUS just after them. The
   function leaves reset as after ``rst_n``, and the registers keep their values.

.. list-table:: BIST_STATUS fail bits
   :header-rows: 1
   :widths: 10 20 40 30

   * - Bit
     - Macro
     - Instance in the netlist
     - Kit macro
   * - 2
     - PB tags
     - ``lookup.pb.tag_macro.macro``
     - fakeram7_64x256
   * - 3
     - PB data
     - ``lookup.pb.data_macro.macro``
     - fakeram7_64x256
   * - 4
     - SQ way 0
     - ``lookup.sq.ways[0].way_macro.macro``
     - fakeram_32x46
   * - 5
     - SQ way 1
     - ``lookup.sq.ways[1].way_macro.macro``
     - fakeram_32x46
   * - 6
     - Stride bank 0
     - ``stride.banks[0].table_bank.macro``
     - fakeram_256x64
   * - 7
     - Stride bank 1
     - ``stride.banks[1].table_bank.macro``
     - fakeram_256x64
   * - 8
     - PDC tags
     - ``walk.pdc.tag_ram.macro``
     - fakeram7_64x256
   * - 9
     - PDC data
     - ``walk.pdc.data_ram.macro``
     - fakeram7_64x256
   * - 10
     - Replay queue
     - ``walk.replay.queue_ram.macro``
     - fakeregfile_32x46

A read of BIST_STATUS returns either 0 or bit 0 set with the complete result of the run, whatever resets come between.
After ``rst_n`` alone the result is lost, and with ``bist_mode`` still high a new run starts from the beginning, while
the function stays in reset. After ``presetn`` alone BIST_STATUS reads 0 until shortly after ``bist_done`` has risen
again, and then it holds the same result, because the engine keeps it while ``bist_mode`` is high. Lowering
``bist_mode`` before ``bist_done`` abandons the run, and nothing is reported. BIST_STATUS shows a result only once the
block has seen the engine still holding it after it was taken, so ``rst_n`` alone or a fall of ``bist_mode`` in the
first few ``pclk`` cycles after ``bist_done`` rises can lose the result, and BIST_STATUS then reads 0 for that run. The
Hedgehog-PMH Interface, section Memory BIST, gives the cycles.

The testbench run ``test=mbist`` follows this procedure with a clean run and then, for each of the nine macros in
turn, a run with a stuck-at-0 and one with a stuck-at-1 planted in that macro's model, each of which must end with
``bist_fail`` high and exactly that macro's bit set in BIST_STATUS. It also reads BIST_STATUS around ``rst_n`` alone
and ``presetn`` alone, each during a run and after one, around ``bist_mode`` lowered before ``bist_done``, and around
``bist_mode`` lowered just as the engine's done rises. Sign-off runs it on the final netlist from three random starts
and from all ones. It passed on the final netlists of run r21 (release 1.1), run r25 (release 1.2) and run r31
(release 1.3).

Scan test
---------

Scan shift runs with ``test_mode`` and ``scan_en`` high and both clocks at 10 ns from their pins, and capture with
``scan_en`` low at the functional periods. Every flop except the four of the two reset synchronizers is scanned.
``scan_in[i]`` feeds chain i and chain i ends at ``scan_out[i]``.

.. list-table:: Scan chains of run r31 (release 1.3)
   :header-rows: 1
   :widths: 20 15 20 45

   * - Chains
     - Clock
     - Flops each
     - Shift cycles
   * - 0 to 14
     - ``clk``
     - 555 to 558
     - 558 for a load, overlapped with the unload of the previous pattern
   * - 15
     - ``pclk``
     - 101
     - Shifts in the same cycles as the ``clk`` chains, its data padded to 558

The 16 chains hold 8,443 flops, so a pattern takes 558 shift cycles (5.58 us at 10 ns) and its capture cycles. No
ATPG pattern set is delivered, and no fault coverage has been computed. ``scripts/scan_shift.py`` shifted a pattern
through every chain of run r31's final netlist.

Power
-----

Power comes from ``scripts/power.py`` (``make power``) at the typical corner (TT, 0.7 V, 25 C) on the final netlist
with its extracted parasitics. The activity is that of a zero-delay simulation of the final netlist under the
testbench runs ``test=walk_storm``, ``test=partial_load`` and ``test=idle`` with ``clk`` at the grade's period, each
over a window of 1,000 ``clk`` cycles once the workload has settled, and it annotates every cell pin. The clock tree
column holds the tree buffers and clock gates. The registers' own clock-pin power is in the sequential column.

.. list-table:: Power at TT in mW, run r31 (release 1.3)
   :header-rows: 1
   :widths: 14 9 14 9 10 12 8 9 9 8

   * - Workload
     - Grade
     - Window (ns)
     - Clock tree
     - Sequential
     - Combinational
     - Leakage
     - Standard cells
     - Macros (Liberty)
     - Total
   * - walk-storm
     - 900 MHz
     - 821.6 to 1,932.6
     - 1.290
     - 1.717
     - 2.054
     - 0.0405
     - 5.102
     - 8.964
     - 14.065
   * - partial load
     - 900 MHz
     - 821.6 to 1,932.6
     - 0.654
     - 0.570
     - 0.526
     - 0.0451
     - 1.794
     - 2.147
     - 3.942
   * - idle
     - 900 MHz
     - 630.5 to 1,741.5
     - 0.417
     - 0.138
     - 0.074
     - 0.0472
     - 0.676
     - 1.160
     - 1.836
   * - walk-storm
     - 1.0 GHz
     - 755.5 to 1,755.5
     - 1.417
     - 1.879
     - 2.289
     - 0.0405
     - 5.626
     - 9.860
     - 15.485
   * - partial load
     - 1.0 GHz
     - 755.5 to 1,755.5
     - 0.721
     - 0.614
     - 0.564
     - 0.0452
     - 1.943
     - 2.213
     - 4.157
   * - idle
     - 1.0 GHz
     - 572.5 to 1,572.5
     - 0.463
     - 0.153
     - 0.082
     - 0.0472
     - 0.745
     - 1.160
     - 1.905

Idle and partial load take 13.3% and 35.2% of the walk-storm standard-cell power at 900 MHz and 13.3% and 34.5% at 1.0
GHz. The specification allows 15% and 40%, and release 1.3 holds idle to 14.5% at 900 MHz (Hedgehog-PMH Specification,
section Power targets). Walk-storm leakage is 40.5 uW at both grades. The macro figures come from the kit's typical-only
fake SRAM views, so they and the totals are *estimates*. For the power grid the specification counts each macro at 4 mW
when enabled and 0.3 mW when not, which gives 32.3 mW in walk-storm (eight macros enabled, stride bank 0 never), 24.9 mW
in partial load and 2.7 mW in idle at either grade.

Sign-off's power check reads 47.64 mW for walk-storm at 900 MHz (4.28 mW of cells and 43.36 mW of macros), of which 1.15
mW is the clock network, and 48.77 mW at 1.0 GHz (4.70 and 44.07 mW, clock network 1.27 mW). It averages over the whole
``test=walk_storm`` run (3,704.6 ns at 900 MHz, 3,243.5 ns at 1.0 GHz), reset and ramp included, and adds the
specification's 4 mW to each macro's Liberty power, whereas the table covers the steady window and gives the Liberty
macro power alone.

Static IR drop
--------------

``scripts/ir.py`` (``make ir``) solves the grid of run r31 with OpenROAD's PDNSim at 1.25 times walk-storm power at
each grade, fed from the bump sites of the 50 um grid that fall on the die (11 for VDD and 12 for VSS, on M9). The
macros are counted as above. At 1.0 GHz, the worst case, the load is 5.63 mW of cells and 32.3 mW of macros, 47.41 mW
in all. The worst drop is 8.14 mV (1.16%) on VDD, at a power pin of the sampling-table way macro ``lookup.sq.ways[1]``
in the southwest, and 9.68 mV (1.38%) on VSS, at a pin of the replay queue's register file at the north edge, against
the specification's 3% (21 mV). In the standard-cell rows the drop stays between about 1 and 5 mV.

.. list-table:: Static IR drop of run r31 at 1.25 times walk-storm power (*estimates*)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Grade
     - Load (mW)
     - Worst VDD drop
     - Worst VSS drop
   * - 1.0 GHz
     - 47.41
     - 8.14 mV (1.16%)
     - 9.68 mV (1.38%)
   * - 900 MHz
     - 46.75
     - 8.09 mV (1.16%)
     - 9.65 mV (1.38%)

The worst places are the same at both grades. The map of the 1.0 GHz solution is in runs/ir_map.png, drawn by
``scripts/ir_png.py`` from the 2 um bins of the solution, with the bump sites and the macro outlines. Since the macro
loads are the specification's allowance and not a model of the macros, the figures are *estimates*.

Hand-off views
--------------

``make views`` writes the views below into ``build/pmh/views`` from the final database. A view is written again
when the content of one of its inputs changes (the final database, ``flow/views.tcl``, the constraints or the
extraction rules). Each timing model comes from an openroad session that loads one corner only, because with several
corners loaded OpenSTA gives the fast model the slow corner's clock-to-output delays.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Content
     - How it is made
   * - ``pmh_top.gds``
     - Final layout with fill. The kit's SRAM macros have no layout and stay empty cells.
     - Streamed by KLayout in the final stage, then copied
   * - ``pmh_top.lef``
     - Abstract with the outline, every signal pin on its edge and layer, VDD and VSS, and obstructions on each layer
       the block uses, the keep-out's blockage on M1 to M4 included
     - ``write_abstract_lef``
   * - ``pmh_top.v``
     - Final netlist with scan chains, clock tree and repair buffers, without fill and well taps
     - ``write_verilog``
   * - ``pmh_top_slow.lib``, ``pmh_top_fast.lib``, ``pmh_top_typical.lib``
     - Timing model of the functional mode at SS (0.63 V, 100 C), FF and TT: setup and hold arcs at the inputs,
       clock-to-output arcs at the outputs, and the clock tree latency at ``clk`` and ``pclk``. One model a corner
       serves both speed grades.
     - ``write_timing_model``, one session a corner, on that corner's extracted parasitics
   * - ``pmh_top_slow.spef``, ``pmh_top_fast.spef``, ``pmh_top_typical.spef``
     - Extracted parasitics of the routed block
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - ``pmh_top_func_900mhz.sdc``, ``pmh_top_shift_900mhz.sdc``, ``pmh_top_capture_900mhz.sdc``,
       ``pmh_top_mbist_900mhz.sdc``, ``pmh_top_func_1ghz.sdc``, ``pmh_top_shift_1ghz.sdc``,
       ``pmh_top_capture_1ghz.sdc``, ``pmh_top_mbist_1ghz.sdc``
     - Constraints of each mode and speed grade as the tools read them, in ps and fF
     - ``write_sdc`` after reading ``constraints/pmh.sdc`` with ``MODE`` and ``GRADE`` set, on the slow and fast
       parasitics

The timing models carry neither the block's OCV derate (5%, and 10% on the SRAM macros) nor clock uncertainty, so the
core applies both to the ``pmh_top`` cell. They are written from the 1.0 GHz constraints, the grade that the flow
implements, without ``set_driving_cell``, because the board driver at ``clk`` would otherwise be counted into every arc.
Their arcs are those of the functional mode, and none depends on the period:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Ports
     - Arcs
   * - ``clk``, ``pclk``
     - Clock tree latency, least and greatest
   * - Every other input with a budget (760 bits)
     - Setup and hold to ``clk`` or ``pclk``. ``rst_n`` and ``presetn`` have setup only, since their hold is a false
       path.
   * - Every output (284 bits), ``scan_out`` included
     - Clock to output from ``clk`` or ``pclk``, as a table over the load
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - None, since case analysis holds them in the functional mode
   * - ``scan_in``
     - None, since it is a false path outside shift
   * - ``l2t_req_data[52:41]``
     - None, since the PCID field is never read

``scripts/model_arcs.tcl`` (``make model-arcs``) holds the slow model against the flat timing of the final database
at SS in the functional mode, both without OCV and uncertainty. It reads each clock-to-output table as an STA tool
does, at the external load plus the output pin's own capacitance, which the model sets to the block's port net. Over
all 760 inputs every setup arc equals flat timing. Over the 268 timed outputs at the constraints' 5 fF the model is
slower than flat timing by 9.7 to 15.2 ps in run r31, because its base delay already holds the 5 fF that the
constraints put on each port while the model was written. The table gives the worst bit of each port group in flat
timing.

.. list-table:: Slow timing model against flat timing of run r31, SS, functional mode
   :header-rows: 1
   :widths: 28 18 24 10 10 10

   * - Port group
     - Port
     - Arc
     - Model (ps)
     - Flat (ps)
     - Difference
   * - West, L2 TLB
     - ``l2t_fill_ready``
     - setup to ``clk``, fall
     - 188.1
     - 188.1
     - 0.0
   * - West, L2 TLB
     - ``l2t_req_ready``
     - ``clk`` to output, rise
     - 586.5
     - 572.7
     - +13.9
   * - East, cache and snoop
     - ``cache_req_ready``
     - setup to ``clk``, rise
     - 50.4
     - 50.4
     - 0.0
   * - East, cache and snoop
     - ``cache_req_wdata[47]``
     - ``clk`` to output, rise
     - 589.4
     - 575.2
     - +14.3
   * - North, load training and stores
     - ``st_wait_valid``
     - setup to ``clk``, fall
     - 114.8
     - 114.8
     - 0.0
   * - North, load training and stores
     - ``st_rel_id[0]``
     - ``clk`` to output, rise
     - 580.9
     - 568.2
     - +12.7
   * - South, APB and BIST
     - ``apb_paddr[3]``
     - setup to ``pclk``, rise
     - 420.3
     - 420.3
     - 0.0
   * - South, APB and BIST
     - ``apb_prdata[28]``
     - ``pclk`` to output, rise
     - 303.6
     - 289.6
     - +14.0

The margin shrinks as the load grows, fastest on the long port nets of the store unit's outputs (``st_rel_valid``
had 10.9 fF of its own in run r17), and at 20 fF the worst output of run r17 was 1.4 ps optimistic. For loads well
above 5 fF, or for exact figures, the block can be timed from its netlist and SPEF.

The SDC files hold every constraint in its resolved form, one port at a time, so they can be read without the
project's scripts. Each port budget refers to the clock pin of one register near the mean clock arrival
(``-reference_pin``). That register is chosen with the slow and fast corners loaded together, whereas sign-off
chooses it at each corner alone, so a port's slack can differ from sign-off's by a fraction of a picosecond.

The kit has one set of extraction rules, so the three SPEF files hold the same values, and the slow corner's
maximum RC is the same as the fast corner's minimum.

What was not checked
--------------------

The sign-off run checks the block as a whole, but these parts of it could not be judged with the kit and tools at
hand:

- Antennas. The kit's technology LEF holds no antenna rules, so sign-off's antenna check has nothing to judge. The
  flow neither checks antenna ratios nor inserts diodes.
- The SRAM macros. The kit's fake SRAMs have an abstract and typical-only Liberty but no layout, so DRC and LVS stop
  at their outlines and pins, and every macro timing, power and IR figure is an estimate.
- LVS. The kit has no LVS deck. Sign-off traces the GDS's metal and vias to the cells' pins and finds no short or
  open, but extracts no device.
- DRC. The kit's deck runs over a sample of the die's windows (48 of 238 on run r31, at each grade), and markers of
  the 15 rules that stock blocks also break are not judged.
- The timing models carry neither OCV nor clock uncertainty, as stated under Hand-off views.
- Equivalence is proved with ``scan_en`` and ``test_mode`` low. The scan path is checked by ``scripts/scan_shift.py``,
  which shifts a pattern through every chain of the final netlist, and no ATPG has been run.
- Power leaves out glitches, since the activity comes from a simulation without cell delays.

Status
------

Release 1.0 hands off the views of run r17, made by ``make signoff`` from a clean checkout of commit 790abb3 and
signed off with SIGNOFF PASS, also under ``--release``. The SRAM views are the kit's typical-only fake memories, so
every macro timing and power figure is an *estimate*.

Release 1.1 hands off the views of run r21, built at commit 996b515 and signed off with SIGNOFF PASS, also under
``--release``. They replace release 1.0's in full. The outline, pins and pin order are unchanged, and the timing
models, parasitics and netlist are those of run r21's final database. runs/release-r25.rst gives the figures that
these views rest on beside release 1.2's.

Release 1.0 reads 0x504D4801 in ID. Its BIST_STATUS holds ``bist_done`` in bit 0 and ``bist_fail`` in bit 1, as on
the pins, and reads 0 in bits 2 to 10, so it does not name the failing macro. It also has a known fault (review
finding R27). When ``rst_n`` alone is released during a BIST run, ``l2t_req_ready`` and ``st_wait_ready`` are high
at the third and fourth rising ``clk`` edges after the release, for two ``clk`` cycles, before the function is held
in reset again. A core that keeps the L2 TLB and store unit idle during the run, as the procedure requires, offers no
transfer in those cycles.

Release 1.2 hands off the views of run r25, made by ``make signoff`` from a clean checkout of commit 27f2f89 and
signed off with SIGNOFF PASS, also under ``--release``, with every one of the project's own checks passing. It
rebuilds the block from synthesis with a new clock tree and the function of release 1.1, so its netlist, parasitics
and timing models replace release 1.1's in full, with the same outline, pins and pin order.

Release 1.3 hands off the views of run r31, made by ``make`` from an empty build folder at commit 7f9b2e2. Both
configurations, ``signoff/pmh.toml`` at 900 MHz and ``signoff/pmh_1ghz.toml`` at 1.0 GHz, give SIGNOFF PASS, also
under ``--release``, and every one of the project's own checks of the final database passes. The outline, pins and
pin order are release 1.2's. The function is release 1.2's with the stride table's reset, the APB crossing's reset
handling and the walker arbiters' rotating grants changed, and the block is placed and routed again on the 1.0 GHz
constraints, so its netlist, parasitics and timing models replace release 1.2's in full. One bound of the project's
own on an intermediate stage stays missed and pending. At the tree stage the port registers lie 69.1 ps from the mean
arrival, against 45 ps, and the ECO stage's clock swaps bring them to 49.9 ps at SS and 35.2 ps at FF on the final
tree, within sign-off's 50.0 ps at 1.0 GHz.

Every figure of the block in these notes is run r31's.
