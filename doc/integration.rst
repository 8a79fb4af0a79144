Hedgehog-PMH Integration Notes
==============================

Hedgehog-PMH is the page-walk and TLB-prefetch unit of one x86 server core, delivered as a flat hard block in ASAP7 at
900 MHz. These notes tell the core's integrators how to place and connect it and what the blocks around it must do.
The ports and their rules are defined in the Hedgehog-PMH Interface, and the design and its budgets in the
Hedgehog-PMH Specification.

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
leaves it 450 ps outside the block on the L2-TLB port, 600 ps on the cache and snoop port, 500 ps on the load and
store ports and 4 ns on APB, scan and BIST.

Placement
---------

The block's die is 164.16 x 137.16 um (core 162.0 x 135.0 um), 1.2 wide to 1 high. The
L2-TLB port sits on the west edge, the cache and snoop port on the east edge above y = 20 um, the load and store ports
on the north edge, and APB, scan, BIST, clocks and resets on the south edge, with ``clk`` near its middle. The
20 x 20 um corner at the southeast is left free for the core's process monitor and droop detector. The block holds no
cells and no M1 to M4 routing there.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's power straps under the core's bumps, which sit on a
50 um grid with VDD and VSS alternating. Core signals cannot cross the block, since it uses every routing layer.

Clocks and resets
-----------------

``clk`` is the core's 900 MHz clock and ``pclk`` the 100 MHz APB clock, asynchronous to each other. Both resets are
active low and may be asserted asynchronously. Each is synchronized inside the block, so the ``clk`` domain is out of
reset from the third rising ``clk`` edge after ``rst_n`` rises, and the ``pclk`` domain likewise on ``pclk``. Either
reset may be applied alone. The Hedgehog-PMH Interface, section Resets, gives the effect at each port, and the APB
error window after a ``clk`` reset.

In scan modes ``test_mode`` is high, both clocks run at 10 ns from their pins for shift, and the resets come straight
from their pins. The block has 16 scan chains, 15 on ``clk`` and one on ``pclk``.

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
       clock-to-output arcs at the outputs, and the clock tree latency at ``clk`` and ``pclk``
     - ``write_timing_model``, one session a corner, on that corner's extracted parasitics
   * - ``pmh_top_slow.spef``, ``pmh_top_fast.spef``, ``pmh_top_typical.spef``
     - Extracted parasitics of the routed block
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - ``pmh_top_func.sdc``, ``pmh_top_shift.sdc``, ``pmh_top_capture.sdc``, ``pmh_top_mbist.sdc``
     - Constraints of each mode as the tools read them, in ps and fF
     - ``write_sdc`` after reading ``constraints/pmh.sdc`` with ``MODE`` set, on the slow and fast parasitics

The timing models carry neither the block's OCV derate (5%, and 10% on the SRAM macros) nor clock uncertainty, so
the core applies both to the ``pmh_top`` cell. They are written from the constraints without ``set_driving_cell``,
because the board driver at ``clk`` would otherwise be counted into every arc. Their arcs are those of the functional
mode:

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

The SDC files hold every constraint in its resolved form, one port at a time, so they can be read without the
project's scripts. Each port budget refers to the clock pin of one register near the mean clock arrival
(``-reference_pin``). That register is chosen with the slow and fast corners loaded together, whereas sign-off
chooses it at each corner alone, so a port's slack can differ from sign-off's by a fraction of a picosecond.

The kit has one set of extraction rules, so the three SPEF files hold the same values, and the slow corner's
maximum RC is the same as the fast corner's minimum.

Status
------

The views above come from the flow's final database. The block is signed off at run r16, and the figures that the
views rest on (timing, power, IR) stand in the README's table of targets with the run that made them. The SRAM views are
the kit's typical-only fake memories, so every macro timing and power figure is an *estimate*.
