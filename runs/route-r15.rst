Run r15: the nested clock gates from a clean build
==================================================

Run r15 is ``make signoff THREADS=10 SIGNOFF_ARGS=--record`` in a clean checkout of commit 83a4ca0, the first run
of the RTL that hangs 48 clock gates behind parent gates (runs/clock-clusters.rst, trial c10). Every stage ran:
synthesis to global route took 23 minutes, detailed routing 98 minutes (19,480 violations after the first pass, none
after the last), the ECO 3 minutes, and the sign-off command and the project's own checks about 70 minutes.

Result
------

Sign-off gives **SIGNOFF FAIL**, 25 checks passed. Four items miss, all by small amounts; every other figure passes.
The project's own checks all pass, and the idle ratio is 14.0%, under the 15% that r14 missed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - r14 (commit 0ecaad7)
     - r15 (commit 83a4ca0)
   * - Global route, setup and hold
     - +24.6 ps, +5.1 ps (r13's)
     - -2.8 ps, +5.0 ps
   * - Final stage, setup and hold (the flow's view)
     - +12.6 ps, +0.9 ps
     - +9.1 ps, +0.4 ps
   * - ECO
     - 19 data-path and 30 clock swaps
     - 7 data-path and 36 clock swaps
   * - Sign-off setup, SS, worst of func, capture and mbist
     - +9.2 ps
     - **-1.7 ps**, cache_req_ready to walk.snoop.walkers[3].line_gate ENA
   * - Sign-off hold, every mode, FF
     - +0.9 ps
     - +0.4 ps; output hold in shift **-16.3 ps** FF and -9.9 ps TT at scan_out[2]
   * - Port-register skew, clk, SS
     - 31.4 ps
     - 48.6 ps (limit 55.6)
   * - Clock-pin slew, TT
     - 58.1 ps
     - **63.8 ps** at walk.candidate_valid, one of 8,384 pins
   * - Slew, FF
     - passes
     - **321.4 ps** on 7 pins of one net, limit 320 (308.1 ps at SS and 307.0 ps at TT pass)
   * - Cells, cell area
     - 47,281, 7,112 um2
     - 48,134, 7,195 um2
   * - Walk-storm, idle, partial load (scripts/power.py)
     - 5.29, 0.82, 1.86 mW
     - 5.37, 0.75, 1.84 mW
   * - Idle and partial-load ratios
     - 15.5%, 35.2%
     - **14.0%**, 34.3%
   * - IR at 1.25 times walk-storm (scripts/ir.py)
     - 1.16%, 1.38%
     - 1.16%, 1.38%

The causes
----------

The four misses were read in sessions on r15's final database with sign-off's extracted parasitics. The flow's
extraction gives the same parasitics as sign-off's: timing on either file reads the same to the last digit.

- **Setup at the snoop line gate.** The sdc ties each port budget to the register whose clock arrives nearest the mean,
  and it measures the arrivals when it is read. The flow read it before any parasitics were loaded, so its input
  budgets hung on ``st_rel_valid`` (356.8 ps at SS on the routed wires) where sign-off, reading the sdc after its
  parasitics, chose ``walk.request_entry[159]`` about 18 ps later. The flow timed the path at +16.4 ps on sign-off's
  parasitics where sign-off read -1.7 ps. A second read of the sdc in the same session, after the parasitics, left
  OpenSTA to stop without a message at the next timing report.
- **Output hold at scan_out[2].** The flow times the functional mode, where the sdc makes every scan_out a false path,
  so no stage saw the shift-mode hold of the ports. Chain 2 ends on ``apb.request_seen``, whose clock comes straight
  from a tree leaf at 108.9 ps at FF, against the port budget's reference register at 184.8 ps below a clock gate.
  The port buffer is already the regular flavour, so no swap covers the 16.3 ps.
- **Clock-pin slew at walk.candidate_valid.** The register sits on the far half of a split leaf, ten sinks over
  13 by 21 um on one BUFx4. The split is judged on placement wires; global-route wires read the pin at 91.0 ps at SS
  and the routed ones at 90.8 ps, 63.8 ps at TT. The next worst register clock pin read 73.1 ps at SS at global route
  and 46.4 ps at TT routed.
- **Slew at FF.** One BUFx10 drives 94 loads over a 12 by 9 um area. Global route read 207 ps at its far pins and the
  routed wires 321 ps, 1.54 times as much, against the 25% slew margin of the global-route repair (240 ps). Over the
  nets above 150 ps at global route, the routed-to-global ratio reached 1.56.

What changed for the next run
-----------------------------

Commit 0bd9ec4 changes the flow and not the RTL:

- every stage after the clock tree reads the sdc once its parasitics are in: global route after its first estimate,
  the ECO and the final stage after reading the extracted parasitics, the clock-tree stage after its estimate;
- the flow's test-pin release also keeps the hold check of every scan_out, with setup on them left false, so the
  hold repairs of the clock-tree and global-route stages cover the last flop of each chain;
- the global-route slew repair keeps a 40% margin (192 ps) instead of 25%, which covers a ratio of 1.6;
- global route upsizes the tree buffer that drives any register clock pin above 80 ps at SS, to the next of the
  clock-tree buffers, in an incremental round of its own, since the resizer stopped on inconsistent parasitics
  (EST-0104) when the cell had been replaced before its hold repair. On r15's clock-tree database this took the split
  leaf's BUFx4 to BUFx8 and the worst register clock pin to 73.6 ps at SS.
