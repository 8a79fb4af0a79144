The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input made bad on purpose, in a scratch copy that is not
kept, and failed as it should. The clean runs are those of r1 to r6.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Bad input
     - What it printed
   * - scripts/check_floorplan.tcl
     - SQ way 1 moved off its corner and mirrored (MY) on the r1 database
     - ``FAIL macro positions and orientation``, ``sq_way1 is MY, plan R0``, ``0 on the west edge, 100 on the east``
   * - scripts/check_floorplan.tcl
     - A cell placed in the keep-out, a pin on the wrong edge and layer, a cell in a blocked gap, a flop with its
       scan enable disconnected, a utilization target of 42%, a top routing layer of M8
     - One FAIL line for each
   * - scripts/check_floorplan.tcl
     - r4's database, whose macro pins lie between M4 tracks
     - ``pb_tags has 521 pins between M4 tracks``
   * - scripts/check_floorplan.tcl
     - r1's database, whose east port strip is under the gap limit
     - ``FAIL east port strip 13.95 um / 13.95 um wide, under the 15.0 um gap limit, so it takes no cells``
   * - scripts/check_floorplan.tcl, targets held fixed
     - ``FLOORPLAN_KEEPOUT = 10``: the floorplan stage rebuilt with it from the scan database of commit 534e502, and
       the check run with that floorplan database standing for the placed one (no grid or placement run on it)
     - ``FAIL floorplan settings``, ``FLOORPLAN_KEEPOUT is 10, target 20.0``, and ``FAIL keep-out`` with the row end
       caps that the smaller keep-out left in the 20 x 20 um corner; the check then stopped at the supply straps,
       which a floorplan database does not have
   * - scripts/check_floorplan.tcl, targets held fixed
     - ``FLOORPLAN_UTILIZATION = 60`` and, in a second run, ``FLOORPLAN_ASPECT = 1.3``, each on the floorplan
       database of commit b3f40d7 as committed; the floorplan stage itself stops on both with the core left free,
       at 60% on the pin table (``cache_req_addr[0] ... does not end on the edge of the die``) and at 1.3 on the
       macro overlap
     - ``FAIL floorplan settings`` with ``FLOORPLAN_UTILIZATION is 60, target 54.0`` and
       ``FLOORPLAN_ASPECT is 1.3, target 1.2``; with the settings as committed, ``PASS floorplan settings`` and
       ``PASS utilization 53.91% and aspect 1.200``
   * - scripts/check_floorplan.tcl, pins against the table
     - A copy of ``flow/pins.csv`` with ``l2t_req_valid`` one M4 track higher (y 30,960 nm for 30,912), as
       ``PIN_TABLE`` to ``make check-floorplan`` on the placed database of the release 1.2 netlist
     - ``FAIL 1079 ports and 1110 pin shapes against ...``,
       ``l2t_req_valid is input,signal,M4,0,30912,84,24, the table has input,signal,M4,0,30960,84,24``, and the other
       8 items passing
   * - scripts/check_floorplan.tcl, pins against the table
     - Release 1.1's final database with ``CHECK_PINS_ONLY=1`` and copies of the table without the ``apb_pwrite`` row,
       with a row for a port ``spare_in``, and with no file at all
     - ``apb_pwrite has no row in the table``, ``spare_in is in the table but no port of pmh_top``,
       ``no pin table ...``
   * - flow/pins.tcl
     - The same bad tables, a table with ``clk`` 10 nm off the die edge and one with an unreadable row, sourced on a
       floorplan database
     - The stage stops on ``port apb_pwrite has no row in flow/pins.csv``,
       ``flow/pins.csv names spare_in, which is no port of pmh_top``, ``no pin table flow/pins.csv``,
       ``clk at 79296 10 79320 94 does not end on the edge of the die ...`` and ``cannot read the row ...``
   * - scripts/check_cells.tcl
     - The r4 placement with every clock gate bypassed
     - ``flops 8384 gated 0 (0.0%, at least 92%)``, ``FAIL fewer than 92% of flops behind a clock gate``
   * - flow, unconstrained endpoints
     - The SDC without the l2t output delays
     - The placement stage stops on check_setup
   * - flow, a constraint that matches nothing
     - The SDC naming a port that does not exist
     - The stage stops on the unmatched object
   * - flow, illegal macro
     - The plan's stacked west column at 54% (before finding R16)
     - flow/floorplan.tcl stops on the macro overlap
   * - flow, unconnected supply
     - A grid variant that left a supply pin unconnected
     - ``PSM-0069``, and the stage stops
   * - make model-faults
     - Seventeen faults planted in the Murphi models
     - Each gives exactly one error (doc/models.rst)

The scan shift simulation, the four-state simulation after reset and the power and IR scripts have sections of their
own below.

``make ci-flow THREADS=4`` from an empty build folder on the committed scripts passed: the floorplan check 8 of 8,
and ``signoff run --early`` on the placed database with lock, placement, exceptions, constrained and sdc passing in
all four modes.

The pin table ``flow/pins.csv`` was written by ``scripts/pin_table.tcl`` from release 1.1's final database, 1,110
shapes of 1,079 ports with the two supply pins. ``make floorplan place check-floorplan THREADS=2`` on the release 1.2
netlist, in a build folder of its own, passed 9 of 9, and the table written again from its placed database equals
the committed one line for line. ``make check-pins`` on release 1.1's final database passed.

.. code-block:: sh

   PIN_TABLE_DB=.../final/pmh_top.odb PIN_TABLE_SOURCE="release 1.1 final database" \
     openroad -exit -no_init -threads 1 scripts/pin_table.tcl
   make check-pins                          # the final database against the table alone

Scan shift and reset simulations
--------------------------------

``scripts/scan_shift.py`` simulates shift mode in Icarus on a gate-level netlist of ``pmh_top``. The cell models are
made at run time from the kit's typical Liberty by Yosys ``read_liberty``. That leaves out the clock gates, which use
``tests/models/asap7_clock_gate.sv``, and the macros use the bench's models. The expected chains are the stitch stage's
``chains.txt``, with the inversion of each hop taken from the netlist. With ``test_mode`` and ``scan_en`` high, both
reset pins high, both clocks at 10 ns and every functional input unknown, a random pattern is shifted into all 16
chains for twice the longest chain plus 32 cycles. Every ``scan_out`` bit is compared with the pattern delayed by the
listed length, and every scan flop is read at eight cycles once the chains are full, so a flop out of its listed place
fails even when the chain's length and output are right. The script also requires every clock gate to be open, every
flop to be clocked from its chain's clock pin, and every SE to come from ``scan_en``.

``scripts/reset_xcheck.py`` runs ``pmh_top`` in Icarus from an all-unknown start, on the RTL of ``design.json`` or on a
netlist. Valids are low, readies high and data inputs unknown. Both reset pins fall between edges, stay low for 200 ns
and rise, and the block then idles for 500 ns. Each control output is sampled at every falling edge of its clock from
the first rising edge after its reset pin fell, 632 ``clk`` and 70 ``pclk`` edges, and must be 0 or 1. The outputs are
``l2t_req_ready``, ``l2t_fill_valid``, ``cache_req_valid``, ``snoop_rsp_valid``, ``snoop_rsp_retry``,
``st_wait_ready``, ``st_rel_valid``, ``apb_pready``, ``apb_pslverr``, ``bist_done``, ``bist_fail`` and, since the
specification gives its reset value, ``apb_prdata``. ``scan_out`` is not checked, because the RTL ties it low and in
the netlist it is the last flop of a chain, which only a shift makes known.

.. code-block:: sh

   python3 scripts/scan_shift.py build/pmh/final/pmh_top.v
   python3 scripts/reset_xcheck.py
   python3 scripts/reset_xcheck.py build/pmh/final/pmh_top.v

The final netlist did not exist yet, so the netlist runs used netlists written by ``write_verilog`` from the
clock-tree database (48,871 instances, 956 clock gates after cloning) and the global-route database (49,020 instances)
of the rerun after commit 867e8e3, with that run's ``chains.txt``. Both gave the same results.

.. list-table:: Clean runs
   :header-rows: 1
   :widths: 20 30 38 12

   * - Check
     - Design
     - Result
     - Time
   * - scan_shift
     - Global-route netlist
     - PASS. 15 ``clk`` chains of 551 to 554 flops and the ``pclk`` chain of 89, 8,380 flops in their places,
       1,140 cycles, no inverter between stages, 956 clock gates open
     - 90 s
   * - reset_xcheck
     - RTL at commit 867e8e3
     - PASS. All 12 outputs unknown before reset, known at every sample after
     - 1 s
   * - reset_xcheck
     - Global-route netlist
     - PASS, as on the RTL
     - 15 s

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - What it printed
   * - scripts/scan_shift.py
     - Clock-tree netlist with the SI nets of chain 4's flops 200 and 350 swapped
     - ``chain 4 ... 298 wrong scan_out bits, the output fits length 403, 353 flops out of place``
   * - scripts/scan_shift.py
     - Clock-tree netlist with the SI of chain 7's flop 300 left open
     - ``chain 7 ... 588 wrong scan_out bits, no length fits the output, 253 flops out of place``
   * - scripts/scan_shift.py
     - Clock-tree netlist with chain 2's flops 100 and 400 trading places, so length and output stay right
     - ``chain 2 ... 0 wrong scan_out bits, the output fits length 552, 2 flops out of place``
   * - scripts/scan_shift.py
     - Clock-tree netlist with one clock gate's SE tied low
     - ``1 of 956 clock gates not open in shift``, and chain 12 ``59 wrong scan_out bits``
   * - scripts/reset_xcheck.py
     - RTL with the reset of the ``st_rel`` output skid's occupancy removed
     - ``XCHECK FAIL st_rel_valid unknown at 632 of 632 clk edges, first 0, last 631``

The bad netlists are made by ``tests/cases/break_chains.py`` and the bad RTL by
``tests/cases/release_reset_removed.patch``, both into a scratch folder that is not kept.

The shift run has no delays, so it does not judge hold on the shift paths, which the sign-off timing does in
``shift`` mode. Both clocks rise together, which is safe because no chain mixes clocks and the script checks each
flop's clock pin. Icarus takes a change from 0 to unknown as a rising edge, so a gate with an unknown enable would still
clock its flops, and the script therefore reads each gate's latched enable. The RTL run is optimistic where an unknown
value reaches an ``if`` or ``case``, and the netlist run covers that.

Power and IR scripts
--------------------

``scripts/power.py`` measures the standard-cell power of the three power runs of ``pmh_tb`` (``walk_storm``,
``partial_load`` and ``idle``) on the final netlist. Verilator builds the bench around the netlist, with cell models
made at run time from the kit's typical Liberty by Yosys ``read_liberty``, a latch model for each clock gate and the
bench's macro models. ``tests/power_trace.sv`` instantiates ``pmh_tb`` and traces 1,000 cycles of ``clk``. The bench
prints no window marks for these runs, so the window opens 500 cycles after the first accepted request (after reset
in ``idle``), inside each run's traffic loop and clear of the stride table's clearing after reset. OpenROAD then reads
the final database, ``constraints/pmh.sdc`` in ``func`` mode, the typical cell and macro Liberty, the extracted SPEF
and the window's activity, and reports power. Standard-cell power is the total less the macro group. The script fails
when idle exceeds 15% or partial load 40% of walk-storm power, when a run does not end in ``BENCH PASS``, when an
activity file is missing or unreadable, or when fewer than 90% of the pins take their activity from the trace. It also
prints the macro power that sign-off counts (review finding R14), each macro's Liberty power in the walk-storm window
plus the 4 mW of ``signoff/pmh.limits.toml``.

``scripts/ir.py`` solves the static drop of VDD and VSS with ``analyze_power_grid``, fed at the bump points that
``flow/pdn.tcl`` writes to ``pdn/sources.toml`` (6 VDD and 12 VSS points, each the middle of an M9 strap under a pad).
The load is 1.25 times the walk-storm power of every cell, from the power run's per-instance table, and for each macro
1.25 times 4 mW if its enable was high at some point of the window, or 1.25 times 0.3 mW if it stayed low. The session
reads a cell-less Liberty that sets only the kit's units, so that no instance carries Liberty power and the grid takes
exactly these loads, and the script fails unless the solver's total equals them. M8 and M9 get 0.4 ohm a square by
``set_layer_rc``, as in ``flow/pdn.tcl``. The solver gives each cell the current of its power at the nominal 0.7 V, so
the drop is linear in the load, and the drop at walk-storm power that is printed beside the limit is the solved drop
divided by 1.25. The script fails above 3% on either rail and writes the worst cell-pin drop of each 2 um bin to
``ir_map.csv`` and ``ir_map.png``.

.. code-block:: sh

   python3 scripts/power.py                 # BUILD=build/pmh, results in build/pmh/power
   python3 scripts/ir.py                    # reads build/pmh/power, results in build/pmh/ir
   POWER_STAGE=route python3 scripts/power.py   # an earlier database, with its own extraction, as an estimate
   POWER_SIM=0 python3 scripts/power.py         # the traces of the last run again

The clean runs used the final database of run r6 (final read the routed database), in a copy that the flow could
not overwrite. The power script took 6 minutes, 4.5 of them for Verilator, and the IR script 1.5 minutes. The same
scripts on r6's routed database, with their own extraction, gave the same figures.

.. list-table:: Power on r6's final database, typical corner, 1,000-cycle windows
   :header-rows: 1
   :widths: 20 14 14 14 14 24

   * - Run
     - Cells (mW)
     - Clock group (mW)
     - Of walk-storm
     - Limit
     - Lookups accepted / offered
   * - ``walk_storm``
     - 6.77
     - 3.03
     -
     -
     - 159 / 953
   * - ``partial_load``
     - 3.61
     - 2.55
     - 53.4%
     - 40%
     - 64 / 64
   * - ``idle``
     - 2.60
     - 2.37
     - 38.5%
     - 15%
     - 0 / 0

Both ratios fail. 100% of the pins were annotated in each run. In ``idle`` the clock buffers that still toggle, 152
of them driving the 1,001 clock gates, the ungated flops and the macro clocks, take 2.04 mW and the gates' own clock
pins 0.34 mW, so the ungated part of the tree alone is 35% of the walk-storm figure.

The nine macros' Liberty power in the walk-storm window is 25.43 mW, about 2.55 mW for each single-port macro and
4.97 mW for the replay queue's register file, almost all of it on the clock pins and the same in ``idle``. Sign-off
therefore counts 61.43 mW of macro power against the 36 mW that the grid was designed for, which is the case of
finding R14.

.. list-table:: Static drop on r6's final database at 1.25 times walk-storm power (48.83 mW)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Rail
     - Worst (mV)
     - Worst (% of 0.7 V)
     - At walk-storm power
     - Limit
   * - VDD
     - 9.95
     - 1.42%
     - 1.14%
     - 3%
   * - VSS
     - 10.10
     - 1.44%
     - 1.15%
     - 3%

The load was 1.25 x (6.77 mW of cells and 32.30 mW of macros), with eight macros enabled. Stride bank 0 never had
its enable high in the window, since both load PCs that ``walk_storm`` trains with (``0x140`` and ``0x386``) have bit
8 set and so select bank 1, and it counted 0.3 mW.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - What it printed
   * - scripts/power.py
     - The ``idle`` and ``walk_storm`` traces swapped
     - ``FAIL idle at 259.8% of walk_storm, over 15%``
   * - scripts/power.py
     - The ``partial_load`` trace missing
     - ``FAIL partial_load: no activity file .../partial_load.vcd``
   * - scripts/power.py
     - The ``walk_storm`` trace with its ``dut`` scope renamed, which read 30.9 mW and passed both ratios on
       default activity
     - ``FAIL walk_storm: 0.0% of pins annotated, under 90%``
   * - scripts/ir.py
     - ``sources.toml`` with an empty VDD list
     - ``FAIL .../pdn/sources.toml gives no source points for VDD``
   * - scripts/ir.py
     - Every cell at ten times its walk-storm power
     - ``FAIL VDD drops 6.94%, over 3%`` and ``FAIL VSS drops 5.74%, over 3%``
   * - scripts/ir.py
     - No power run
     - ``FAIL .../walk_storm.instances.tsv does not exist: run scripts/power.py first``

``tests/cases/power_bad_inputs.py BUILD POWER_OUT SCRATCH`` makes these six inputs from a finished power run in a
scratch folder that is not kept, runs the scripts on them and checks each failure.

The windows are 1.1 us long, far shorter than sign-off's whole-run workload, and their start is fixed by the wrapper,
not by the bench. Power is read at the typical corner only, with the typical-only macro views. The simulation has no
delays, so glitches are not counted. The IR script judges the drop at the cell pins of the final grid, and no current
density.

On the final database of run r7e (the ECO of run r7) the power script gave the same figures to the digits shown
(6.771, 3.614 and 2.604 mW, ratios 38.5% and 53.4%, both failing), the IR script 1.42% on VDD and 1.44% on VSS, the
scan-shift check passed with 1,001 clock gates open, and the reset check passed on the netlist.

Clock-tree bounds and trials
----------------------------

The bounds on release 1.2's clock tree stand in ``scripts/clock_bounds.toml``, which ``scripts/power.py`` and
``scripts/clock_tree.tcl`` both read. Each bound gives its baseline figure from the rebuild of release 1.1, the run and
commit that gave it, the fraction or fixed number, and its reason. A baseline that is still empty fails its bound. The
power script holds the clock group of ``walk_storm`` and of ``idle`` to 85% of the baseline, and the idle ratio to the
baseline's ratio and to the 15% limit. At the tree stage the idle ratio is judged with 2 points added, because it has
read about 2 points below the final figure in runs r10, r12 and r13. The clock-tree script holds the greatest ``clk``
insertion delay at SS, board driver included, to 380 ps and the ``clk`` skew among registers at SS to 150 ps.

``make tree-trial`` runs both scripts on the tree-stage database with placement parasitics and prints one line. The
clock-tree script then reads no power run or timing model, adds TT to its corners, estimates clock wires on M5 as the
tree stage does, and reads hold at FF in ``func`` mode and, in a second session, hold at SS in ``shift`` mode. The power
script's views keep the platform's wire RC.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - What it printed
   * - scripts/clock_tree.tcl
     - Release 1.1's final database
     - ``clk SS insertion greatest 463.1 ps (bound 380 ps, no baseline given) FAIL``,
       ``clk SS register skew 276.7 ps (bound 150 ps, no baseline given) FAIL``
   * - scripts/clock_tree.tcl
     - Bounds with the skew's ``bound_ps`` as a string, and bounds with an insertion baseline but no ``baseline_run``
     - ``FAIL clock_tree: ... gives no bound_ps in [clock_tree.skew]``, ``... [clock_tree.insertion] needs
       baseline_ps as a number and the run that gave it in baseline_run``
   * - scripts/power.py
     - The walk-storm baseline at the measured 1.589 mW
     - ``FAIL walk_storm clock power 1.589 mW, over 1.350 mW``
   * - scripts/power.py
     - The idle baseline at the measured 0.499 mW
     - ``FAIL idle clock power 0.499 mW, over 0.424 mW``
   * - scripts/power.py
     - The idle-ratio baseline at 0.95 times the measured 13.81%
     - ``FAIL idle ratio 13.81%, over 13.12%``
   * - scripts/power.py
     - The walk-storm baseline left empty
     - ``FAIL ... gives no baseline_mw in [power.walk_storm_clock], so walk_storm clock power is not judged``

The power cases reused the traces of release 1.1's power run with ``POWER_SIM=0``, in a scratch folder, and
``tests/cases/power_bad_inputs.py`` makes them as the cases ``walk_storm_clock_over``, ``idle_clock_over``,
``idle_ratio_over`` and ``no_baseline``, each with a scratch copy of the bounds. The other baselines of each copy are
set to twice the measured figure, so that only the bound under test fails.

.. code-block:: sh

   python3 tests/cases/power_bad_inputs.py BUILD POWER_OUT SCRATCH walk_storm_clock_over no_baseline
   make tree-trial BUILD=build/pmh            # results in build/pmh/trial

Release 1.0's tree-stage database gave the trial line below. The final figures beside it are those of release 1.1's
final database, whose tree is release 1.0's after the later stages' sizing, with 1,018 buffers and 168 gates in both.

.. list-table:: The tree of releases 1.0 and 1.1, at the tree stage and final
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tree stage, placement parasitics
     - Final, extracted
   * - Greatest ``clk`` insertion at SS
     - 495.3 ps
     - 463.1 ps
   * - ``clk`` register skew at SS
     - 282.8 ps
     - 276.7 ps
   * - Clock group, ``walk_storm`` (estimate)
     - 1.268 mW
     - 1.589 mW
   * - Clock group, ``idle`` (estimate)
     - 0.373 mW
     - 0.499 mW
   * - Idle ratio (estimate)
     - 12.18%
     - 13.81%

::

   tree trial: buffers 1018, gates 168, insertion 495.3 ps, skew 282.8 ps; walk-storm tree 1.268 mW, idle tree
   0.373 mW, idle ratio 12.18% + 2.0 = 14.18%; hold FF 3.0 ps, shift hold SS -69.9 ps, leaf slew SS 88.1 ps TT 61.4 ps

Setup at SS (-0.4 ps) and hold at FF (+3.0 ps) equal the tree stage's own figures. At the tree stage the insertion
delay reads 32 ps high, and the clock group's power reads 20 to 25% low, while the idle ratio reads 1.6 points low,
close to the offset. This line is the reference for a trial at the tree stage. With the platform's clock wire RC the
same database read 561.6 ps, 354.2 ps and -31.9 ps of hold at FF. The worst shift hold at SS is on the path from
``l2t_req_valid`` to ``lookup.l0_valid``. Shift hold and leaf slew were not measured on the final database.

Speed grades
------------

From release 1.3 the power, IR and clock-tree scripts read the speed grade from ``GRADE`` (``900mhz`` or ``1ghz``), as
the constraints do, and stop when it is not set. ``scripts/power.py`` runs every workload of the bench with the
grade's period (``+period_ns=1.111`` or ``+period_ns=1.0``, from its own table), takes the period that the bench ran
at from each window, and fails when that period or the ``clk`` period of the constraints differs from the table.
``scripts/ir.py`` fails on a power run of another grade, and both print the period. ``make power`` and ``make ir``
run both grades, into ``power`` and ``ir`` at 900 MHz and into ``power_1ghz`` and ``ir_1ghz`` at 1.0 GHz, and fail
if either grade fails. ``make clock-tree`` reads the 1.0 GHz power run, and ``make tree-trial`` judges at the grade
that ``flow/config.mk`` implements.

.. list-table:: Bounds of release 1.3
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - 900 MHz
     - 1.0 GHz
     - Script
   * - Idle ratio (*estimate*)
     - 14.5%
     - 15%
     - scripts/power.py
   * - Partial-load ratio (*estimate*)
     - 40%
     - 40%
     - scripts/power.py
   * - Walk-storm leakage at TT, 0.7 V, 25 C (*estimate*)
     - 97 uW
     - 97 uW
     - scripts/power.py
   * - Walk-storm and idle clock tree (*estimate*)
     - 1.350 and 0.424 mW
     - reported only
     - scripts/power.py
   * - IR drop per rail at 1.25 times walk-storm (*estimate*)
     - 3%
     - 3%
     - scripts/ir.py
   * - Port registers from the mean ``clk`` arrival at SS with OCV, tree stage
     - 45 ps
     - 45 ps
     - scripts/clock_tree.tcl

The tree's power bounds keep their release 1.1 baselines, which were measured at 900 MHz. The idle ratio is no
longer held to release 1.1's 13.81%, because leakage up to 97 uW, which the plan allows, reads 14.5% at 900 MHz.
A port register's arrival is the middle of its early and late arrival, and the mean is that of every ``clk``
register, as sign-off takes them. The port registers are those that the constraints time from a data input or to an
output. On release 1.2's final database the script's figure equals sign-off's (45.8 ps at
``walk.replay.arrival_id[0]``, 1,226 port registers). At the tree stage the script also lists every buffer that
clocks one port register alone. ``POWER_IDLE_LIMIT``, ``POWER_PARTIAL_LIMIT`` and ``POWER_LEAKAGE_LIMIT_UW`` can
tighten a power bound, never loosen it, and served for the bad inputs below.

.. code-block:: sh

   GRADE=1ghz POWER_OUT=build/pmh/power_1ghz python3 scripts/power.py
   GRADE=1ghz POWER_OUT=build/pmh/power_1ghz IR_OUT=build/pmh/ir_1ghz python3 scripts/ir.py
   make power ir clock-tree                 # both grades

The clean runs used release 1.2's final database (run r25) in a scratch build folder, with ``make power ir
clock-tree check-cells``. A power run took about a minute at each grade with the bench already built.

.. list-table:: Release 1.2's final database at both grades
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 900 MHz
     - 1.0 GHz
   * - Walk-storm, partial-load and idle cells (mW)
     - 4.951, 1.684, 0.655
     - 5.389, 1.826, 0.725
   * - Idle ratio
     - 13.24%
     - 13.45%
   * - Partial-load ratio
     - 34.01%
     - 33.89%
   * - Walk-storm leakage at TT
     - 20.3 uW
     - 20.3 uW
   * - Walk-storm and idle clock tree (mW)
     - 1.309 and 0.421
     - 1.422 and 0.467
   * - IR drop VDD, VSS
     - 8.03 mV (1.15%), 9.65 mV (1.38%)
     - 8.06 mV (1.15%), 9.68 mV (1.38%)
   * - Lookups accepted in the walk-storm window
     - 159 of 953
     - 151 of 971

The final tree reads 357.3 ps of greatest ``clk`` insertion and 132.8 ps of register skew at SS, as before, 8,274 of
8,405 flops are gated (98.4%) and 0.5% of cells are SLVT. Note that the idle ratio reads higher at 1.0 GHz than at
900 MHz on this database, against the plan's expectation. Walk-storm power rises by 8.8% with the clock and idle by
10.7%, because the walk-storm window accepts fewer lookups a cycle at 1.0 GHz. With leakage raised to 97 uW in
every workload, the same figures give 14.5% at 900 MHz and 14.6% at 1.0 GHz, so both grades are measured on every
release run. The macros count at the specification's 4 mW at
either grade, so the IR drop hardly moves with the clock.

``make tree-trial`` on release 1.2's tree-stage database, at 1.0 GHz, fails two bounds. Its setup slack at SS is
-111.5 ps against the 1.0 GHz constraints.

::

   tree trial: buffers 505, gates 386, insertion 383.3 ps, skew 120.9 ps, port registers 46.2 ps; walk-storm tree
   1.444 mW, idle tree 0.492 mW, idle ratio 13.84% at 1ghz; hold FF -5.8 ps, shift hold SS 28.1 ps, leaf slew SS
   75.2 ps TT 48.8 ps
   clk SS insertion greatest 383.3 ps (bound 380 ps, baseline 463.1 ps from r22, ...) FAIL
   clk SS port register spread from the mean 46.2 ps (bound 45 ps) FAIL

The same run lists eight buffers that each clock one port register, six ``gated_leaf`` buffers below gate clones
and a leaf and branch pair above ``snoop_rsp_retry``. None of them is a ``port_clock_delay`` buffer.

.. list-table:: Bad inputs
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - What it printed
   * - scripts/power.py
     - ``POWER_IDLE_LIMIT=0.13`` at 900 MHz, on the clean run's traces with ``POWER_SIM=0``
     - ``ratio idle/walk_storm 13.24% at 900mhz (limit 13.0%) FAIL``, ``FAIL idle at 13.2% of walk_storm, over 13.0%``
   * - scripts/power.py
     - ``POWER_PARTIAL_LIMIT=0.30`` and ``POWER_IDLE_LIMIT=0.50`` at 1.0 GHz
     - ``FAIL partial_load at 33.9% of walk_storm, over 30.0%``, and the idle line still at ``(limit 15.0%)``
   * - scripts/power.py
     - ``POWER_LEAKAGE_LIMIT_UW=15`` at 1.0 GHz
     - ``leakage walk_storm 20.3 uW at TT, 0.7 V, 25 C (limit 15 uW) FAIL``
   * - scripts/power.py
     - ``GRADE=1ghz`` on the traces and logs of the 900 MHz run
     - ``FAIL walk_storm: clk ran at 1.1110 ns, not the 1.0 ns of 1ghz``, and the same for the other two runs
   * - scripts/power.py, scripts/ir.py, scripts/clock_tree.tcl
     - No ``GRADE``
     - ``FAIL GRADE is '', not one of 900mhz, 1ghz``, ``FAIL GRADE is not set; ...``,
       ``FAIL clock_tree: GRADE is not set, ...``
   * - scripts/ir.py
     - ``GRADE=1ghz`` with ``POWER_OUT`` at the 900 MHz run
     - ``FAIL .../power/walk_storm.txt is of grade 900mhz, not 1ghz``
   * - scripts/clock_tree.tcl
     - The final tree at ``GRADE=900mhz`` with the 1.0 GHz power run
     - ``FAIL clock_tree: .../power_1ghz/walk_storm.txt is not of grade 900mhz``
   * - scripts/clock_tree.tcl
     - Release 1.2's tree-stage database with two BUFx2 buffers inserted on the clock pin of
       ``cache_req_addr[4]``, the farthest port register
     - ``port register spread from the mean 107.2 ps (bound 45 ps) FAIL``, and both buffers listed before
       ``cache_req_addr[4]$_DFFE_PP_/CLK``
   * - make power
     - ``POWER_IDLE_LIMIT=0.133`` with ``POWER_SIM=0``, which 900 MHz meets and 1.0 GHz misses
     - ``POWER PASS`` at 900 MHz, then ``FAIL idle at 13.4% of walk_storm, over 13.3%`` and ``Error 1``

With ``GRADE=900mhz``, ``tests/cases/power_bad_inputs.py`` passed its cases ``swapped``, ``missing``,
``renamed_scope``, ``no_points``, ``heavy_cells`` and ``no_power_run``. Its four cases that copy the bounds still edit
the removed ``[power.idle_ratio]`` table, so they stop with a Python error (``walk_storm_clock_over`` was tried) and
judge nothing until the script follows the new bounds.
