Run r7: shift hold, slew, and a threshold-swap ECO
==================================================

Run r7 is the flow of commit af87a93 on the RTL of commit 867e8e3, which carries the two fixes that run r6 called
for. The flow keeps the hold check of the scan inputs in its own session, so the clock-tree and global-route stages
repair the paths from ``scan_in`` into the first flop of each chain, and global-route repair keeps a 25% slew and a
15% load margin. Run r7e is r7's routed database after the ECO stage of the commit that adds this record.

Routing
-------

Global route found 47 slew violations under the margin and repaired them with 50 buffers on 26 nets, and inserted
88 hold buffers. It ended without overflow, with setup at +15.3 ps and hold at +1.9 ps. Detailed routing again
converged in its regular passes (19,617, 3,035, 2,411 and then 0 violations after the sixth).

Sign-off of r7
--------------

``signoff run signoff/pmh.toml -j 8 --record`` took 27 minutes. The 119 slew misses and the shift-hold misses of
r6 are gone, and three small misses were left::

    fail port_skew/func/SS/clk: 0.05573 ns (at most 0.05555), stride.port_valid$_SDFF_PP0_/CLK at 0.2158, mean 0.2715
    fail hold/func/FF: -0.000814 ns (at least 0), ld_pc[11] to stride.port_pc[11]$_DFF_P_/D
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[2]

The hold miss is a port path through one buffer, ``input613`` (BUFx2 in the LVT flavour), into its register::

     1    6.7953    0.0223    0.0109    0.1520 v ld_pc[11] (in)
     1    2.3658    0.0095    0.0159    0.1679 v input613/Y (BUFx2_ASAP7_75t_L)
                                       -0.0008   slack (VIOLATED)

The port buffer miss is new in r7. The scan inputs are unconnected when ``buffer_ports`` runs at placement, so they
never had a buffer, and in r6 the check named 14 of them among the electrical misses. In r7 the hold repair put a
delay cell behind fifteen of them, and ``scan_in[2]``, whose first flop is the unbuffered first stage of the APB request
synchronizer, kept its bare wire. The stitch stage now puts a BUFx2 beside each scan input pin, which was checked by
running the stitch stage and the scan-shift check on r7's placed database; a full run with it has not been made.

The port skew miss is 0.2 ps over 5% of the period. The register is ungated and sits on an early leaf, while most
port registers hang behind clock gates.

ECO on the routed database (r7e)
--------------------------------

The ECO stage extracts the routed wires and, for each path under 5 ps of hold in the flow's two-corner view, gives
every data-path cell of the LVT or SLVT flavour the regular flavour. The flavours share footprint and pins, so no
wire changes and the router is not run; a swap that would cost setup stops the stage. On r7 it swapped ``input613``
alone and moved the path from -2.4 ps to +1.0 ps in the flow's view::

    routed_hold_wns_ps -2.4
    swap input613 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    eco_hold_wns_ps 1.0

The first form of the stage wrote its database after extraction, which drops the router's patches, and sign-off's
LVS check found the GDS short of seven M2 shapes::

    fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 132.816 15.777 um, ...

The stage now writes the swaps to a list and applies them in a second session to the routed database as it was.

A second rule, the same swap on the tree buffer of any port register leading the mean arrival by over 50 ps, took
setup from +3.1 ps to -1.6 ps and was stopped by the stage's setup guard, so it is not part of the stage.

Sign-off of r7e
---------------

``signoff run signoff/pmh.toml -j 8 --record`` on r7e took 27 minutes and wrote runs/signoff.csv. Every check passed
but two, the port register skew (55.7 ps against 55.6, unchanged from r7) and the unbuffered ``scan_in[2]``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
     - r7e
   * - Setup, worst (ps)
     - +3.3
     - +3.1
     - +3.1
   * - Hold, worst (ps)
     - -63.6 (shift)
     - -0.8
     - +2.5
   * - Pins over the slew limit
     - 119
     - 0
     - 0
   * - Ports without a buffer
     - 14
     - 1
     - 1
   * - Port register skew at SS (ps)
     - 55.0
     - 55.7
     - 55.7
   * - Clock-pin slew at TT (ps)
     - 40.3
     - 
     - 40.8
   * - Cells
     - 45,332
     - 45,401
     - 45,401
