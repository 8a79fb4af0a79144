Release 1.2 timed at 1.0 GHz
============================

The first timing of release 1.3 is release 1.2's final database from run r25 (built at commit 175b547), timed with
the 1.0 GHz grade of constraints/pmh.sdc as committed at 7dfe8b4. Setup is read at SS (0.63 V, 100 C) with 5% OCV,
the clock tree propagated and sign-off's extracted SS parasitics of run r25, in ``func`` unless stated.
scripts/path_classes.tcl sorts the worst path to every failing endpoint into a path class by the names of its start
and end points and by whether it ends at a clock gate's enable, and gives each class its worst slack, TNS, endpoint
count and the logic depth of its worst path::

    PATH_CLASS_DB=$BUILD/final/pmh_top.odb PATH_CLASS_SPEF=$BUILD/signoff/parasitics/SS.spef GRADE=1ghz \
      openroad -exit -no_init -threads 2 scripts/path_classes.tcl

with ``BUILD`` set to run r25's build folder. It took 30 s at two threads and about 1.2 GB, 3 s of it for the search
and the sort.

Result
------

The script reads::

    grade 1ghz, mode func, slow corner, clocks propagated
    setup worst -98.0 ps, total -52207.1 ps, 1187 endpoints below 0 ps

and a sign-off run of the timing checks of signoff/pmh_1ghz.toml on the same database reads::

    setup/func/SS fail -0.098047 ns (at least 0), walk.response_tag[1]$_DFF_P_/QN to
      lookup.selector.buffers[1].line_gate.gate_16/ENA; 1187 of 18546 endpoints miss, by 52.21 ns in all

The two agree on the worst slack, its path, the endpoint count and the TNS. In ``capture`` they agree as well (1,289
endpoints, 53.77 ns), and ``mbist`` reads as ``func``. At 900 MHz the same database and script read +10.8 ps, run
r25's sign-off figure, on ``cache_req_ready`` to a snoop line gate's enable.

Path classes
------------

Each failing endpoint counts once, under its worst path. A class with no failing endpoint shows the worst slack of
all its endpoints, read with ``PATH_CLASS_SLACK_PS=2000``, and the last column shows the class at 900 MHz in the same
way. Cells are those between the start and the end of the class's worst path, with the buffers and inverters among
them in parentheses. Enables counts the failing endpoints that are a clock gate's ENA pin.

.. list-table::
   :header-rows: 1
   :widths: 16 8 9 7 6 7 33 8

   * - Class
     - Worst at 1.0 GHz (ps)
     - TNS (ps)
     - Failing endpoints
     - Enables
     - Cells
     - Worst path
     - Worst at 900 MHz (ps)
   * - selector
     - -98.0
     - -3,427.3
     - 83
     - 54
     - 20 (9)
     - ``walk.response_tag[1]`` to ``lookup.selector.buffers[1].line_gate.gate_16/ENA``
     - +13.0
   * - PB insert row
     - -94.9
     - -22,939.4
     - 336
     - 0
     - 19 (6)
     - ``lookup.l1_vpn[2]`` to ``lookup.pb.data_macro.macro/wd_in[79]``
     - +16.1
   * - stride
     - -76.2
     - -657.1
     - 21
     - 0
     - 19 (2)
     - ``stride.banks[1].table_bank.macro/rd_out[18]`` to ``stride.banks[0].table_bank.macro/wd_in[17]``
     - +34.8
   * - walker control
     - -72.5
     - -9,625.8
     - 303
     - 7
     - 18 (4)
     - ``walk.walkers[0].walker.state[3]`` to ``walk.request_entry[167]``
     - +38.5
   * - lookup and fill skid
     - -71.5
     - -1,201.9
     - 49
     - 35
     - 17 (1)
     - ``lookup.miss_count[3]`` to ``lookup.walk_fill_ready``
     - +39.5
   * - PDC
     - -70.3
     - -13,105.3
     - 325
     - 0
     - 21 (4)
     - ``walk.walkers[2].walker.state[3]`` to ``walk.pdc.row_valid[3]``
     - +40.7
   * - APB
     - -51.7
     - -368.8
     - 13
     - 0
     - 17 (0)
     - ``apb.counter[97]`` to ``apb.counter[126]``
     - +59.3
   * - response broadcast
     - -48.7
     - -272.1
     - 15
     - 0
     - 14 (6)
     - ``walk.response_tag[1]`` to ``walk.entry[31]``
     - +62.3
   * - port-gate enables
     - -40.2
     - -178.3
     - 7
     - 7
     - 5 (2)
     - ``cache_req_ready`` to ``walk.snoop.walkers[7].line_gate.gate/ENA``
     - +10.8
   * - load/store inputs
     - -37.3
     - -47.9
     - 2
     - 0
     - 11 (1)
     - ``st_wait_valid`` to ``st_wait_ready``
     - +23.7
   * - replay queue
     - -34.9
     - -383.3
     - 33
     - 1
     - 17 (5)
     - ``walk.walkers[2].walker.state[3]`` to ``walk.replay.done[22]``
     - +76.1
   * - BIST
     - +6.1
     -
     - 0
     -
     - 7 (4)
     - ``bist_active`` to ``walk.pdc.tag_ram.macro_gate.gate/ENA``
     - +117.1
   * - cache inputs
     - +17.8
     -
     - 0
     -
     - 6 (3)
     - ``cache_req_ready`` to ``walk.request_entry[184]``
     - +41.0
   * - resets
     - +45.4
     -
     - 0
     -
     - 9 (5)
     - ``main_reset_sync.second`` to ``walk.replay.pointer_gate.gate/ENA``
     - +156.4
   * - cache outputs
     - +49.7
     -
     - 0
     -
     - 2 (2)
     - ``cache_req_tag[0]`` register to its port
     - +100.7
   * - snoop inputs
     - +124.8
     -
     - 0
     -
     - 3 (3)
     - ``snoop_addr[12]`` to ``walk.snoop.snoop_line[12]``
     - +175.8
   * - PB read and tag compare
     - +152.9
     -
     - 0
     -
     - 15 (5)
     - ``lookup.l1_vpn[2]`` to ``lookup.pb.hit[1]``
     - +263.9
   * - snoop compare
     - +154.5
     -
     - 0
     -
     - 10 (2)
     - ``walk.snoop.snoop_line[25]`` to ``snoop_rsp_retry``
     - +265.5
   * - snoop outputs
     - +201.7
     -
     - 0
     -
     - 3 (3)
     - ``snoop_rsp_valid`` register to its port
     - +252.7
   * - L2-TLB inputs
     - +222.4
     -
     - 0
     -
     - 5 (3)
     - ``l2t_fill_ready`` to ``lookup.out_valid[1]``
     - +288.4
   * - load/store outputs
     - +273.0
     -
     - 0
     -
     - 3 (3)
     - ``st_wait_ready`` register to its port
     - +334.0
   * - L2-TLB outputs
     - +305.0
     -
     - 0
     -
     - 2 (2)
     - ``l2t_fill_data[29]`` register to its port
     - +371.0

The class named other holds no failing endpoint. Over all endpoints it holds 86, the scan hops between the port
registers and the reset pins themselves, none within 740 ps of failing.

What the table shows
--------------------

No class fails by more than 100 ps, 10% of the period. The selector (-98.0 ps) and the PB insert row (-94.9 ps) come
nearest, and PB insert row, PDC and walker control hold 964 of the 1,187 failing endpoints and 87% of the TNS. Against
900 MHz a register path loses the 111 ps of the period. A port path loses 51 ps on the cache and snoop port, 61 ps on
the load and store port and 66 ps on the L2-TLB port, because its input or output delay falls with the period. The
cache inputs row loses only 23 ps because its 900 MHz endpoint (``walk.request_entry[176]``) is counted under walker
control at 1.0 GHz, where a walker path to it is worse than the port path.

The port-gate enables of design review R35 fail on 7 endpoints, all from ``cache_req_ready`` to the snoop line
gates, by 40.2 ps at worst. The path from the pin is 5 cells. Its room is 188 ps on this tree, not the 230 ps that
R35 assumed, because the gate's clock arrives at 149.0 ps against 316.1 ps at the register that carries the port budget,
and the enable setup is 74.7 ps::

     540.0  856.1 ^ input external delay
       1.7 1084.5 ^ walk.snoop.walkers[7].line_gate.gate/ENA (ICGx4_ASAP7_75t_R)
       1.0 1149.0 ^ walk.snoop.walkers[7].line_gate.gate/CLK (ICGx4_ASAP7_75t_R)
     -74.7 1044.3   library setup time

A further 97 failing endpoints are gate enables driven from registers, which R35's fix does not reach: the response
tag to 53 of the selector's 66 line-gate clones and its control gate (54), the PB hit vector to the fill-skid gates
and the insert slot to the SQ macro gates (35), walker state to the walker and request gates (7) and one
replay-queue gate. The worst of them, the selector's, has 9 buffers and inverters among its 20 cells, two BUFx16f
among them on the enable net that fans out to the clones.

The worst paths are 14 to 21 cells deep inside the block and 5 to 11 cells from a port. The PB insert row is the tag
compare feeding the merged row of an insert, and its worst path carries a BUFx3 stage of 117.6 ps. In rtl/pmh_pb.sv
the L1 set index reaches the merged row only through the lookup's valid row, which ``compare_row`` replaces by the
registered insert row in every write slot, and the merged row is written only in that slot. All 336 endpoints of the
class are therefore timed on a path that no write uses, and a merge taken from ``insert_row`` alone would remove
them without a timing exception.

Shift and capture
-----------------

In ``capture`` the resets class fails as well, at -45.3 ps on 104 endpoints. With ``test_mode`` set the reset
synchronizers are bypassed, and ``rst_n`` reaches the logic directly under its bound of one ``clk`` period, which is
1,000 ps at this grade. The 1.0 GHz sign-off run fails ``shift`` at SS on the same paths::

    setup/shift/SS fail -0.045303 ns (at least 0), rst_n to walk.replay.pointer_gate.gate/ENA; 110 of 18560
      endpoints miss, by 1.588 ns in all

The script reads -29.8 ps on 50 endpoints there. In ``shift`` the two sessions tie the ``rst_n`` input delay to
different registers near the mean arrival (``walk.replay.release_fault`` at 300.6 ps here,
``apb.counter[29]`` at 316.1 ps in sign-off), which accounts for the 15.5 ps. At 900 MHz the bound is 1,111 ps and
run r25's ``shift`` setup at SS was +65.7 ps.

Stage databases
---------------

On stage databases the script estimates parasitics, from placement or from the global route kept in the database,
and leaves the clocks ideal until the ``clk`` port drives a buffer alone. On run r25's global-route database at
900 MHz it reads -0.4 ps, the stage's own figure. At 1.0 GHz:

.. list-table::
   :header-rows: 1

   * - Database
     - Parasitics
     - Clocks
     - Worst (ps)
     - TNS (ps)
     - Failing endpoints
     - Runtime (s)
   * - place
     - placement
     - ideal
     - -106.1
     - -55,728.6
     - 1,055
     - 15
   * - grt
     - global route
     - propagated
     - -111.4
     - -76,362.5
     - 1,643
     - 29
   * - final
     - extracted, SS
     - propagated
     - -98.0
     - -52,207.1
     - 1,187
     - 30

Leakage by threshold flavour
----------------------------

The instance file of the walk-storm power run (walk_storm.instances.tsv) holds the instance, its master, a macro
flag and the instance's total power, which scripts/power.tcl takes as the fourth figure of
``sta::instance_power``, so it gives no leakage. The walk-storm analysis of scripts/power.tcl was therefore repeated
on the final database with its TT libraries, SPEF and VCD, and each instance's leakage read instead. That session's
total power equals the file in every row, and its cells sum to 20.31 uW of leakage against the power split's
20.28 uW. Fillers, taps and ties read no leakage. The figures are at TT (0.7 V, 25 C) and are *estimates*, since
the power flow rests on typical-only SRAM views.

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Share of cells
     - Leakage (uW)
     - Share of leakage
     - Per cell (nW)
   * - R
     - 40,683
     - 87.0%
     - 6.471
     - 31.9%
     - 0.16
   * - L
     - 5,819
     - 12.4%
     - 9.388
     - 46.2%
     - 1.61
   * - SL
     - 249
     - 0.5%
     - 4.455
     - 21.9%
     - 17.89
   * - all
     - 46,751
     -
     - 20.314
     -
     - 0.43

A cell of each faster flavour leaks about ten times as much as one of the flavour before it. The 77 uW left below the
leakage ceiling of 97 uW is about 4,300 swaps from R to SL at the present averages, an *estimate* that holds only
for a mix of cells like the present one.

Not run
-------

Hold was not read, since the grades share the hold constraints. TT and FF setup, the 900 MHz grade in the test modes
and every check other than setup were left to sign-off. The classes rest on instance names and were checked on
release 1.2's netlist only, so a unit that a new netlist renames falls into other and has to be read there. No path
was changed, and no flow stage was run.
