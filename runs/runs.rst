Runs
====

Setup at SS (0.63 V, 100 C) in ``func`` with 5% OCV and 30 ps uncertainty, hold at FF with 8 ps. Runs r1 to r5 give
the flow's own reports, and r6 on gives sign-off's worst figure over the four modes and three corners. Utilization is the specification's starting utilization: cell area after the scan swap over
the core less the macros with halos and the keep-out. A dash means the stage was not reached. From trial A on, WNS
is at 1.0 GHz, the grade that the flow implements, and a trial's figures are the flow's at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - synth W6
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 41,131
     - 5,467
     - first-synthesis
   * - synth W8
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 43,296
     - 5,798
     - first-synthesis
   * - r1
     - placement
     - +2.1
     - 0
     - +0.1
     - \-
     - \-
     - 42,023
     - 6,387
     - floorplan-54
   * - r2
     - placement
     - +10.7
     - 0
     - -0.1
     - \-
     - \-
     - 42,119
     - 6,388
     - floorplan-54
   * - r3
     - clock tree
     - -49.6
     - -419.3
     - -6.8
     - \-
     - \-
     - 47,315
     - 7,265
     - clock-tree
   * - r4
     - detailed route (stopped)
     - -17.9
     - -225.4
     - -8.3
     - 0
     - stopped
     - 46,328
     - 6,989
     - clock-tree
   * - r5
     - detailed route (second pass)
     - -8.6
     - -160.6
     - -7.6
     - 0
     - 3,667 after the second pass
     - 46,254
     - 6,993
     - clock-tree
   * - r6
     - final, GDS, full sign-off
     - +3.3
     - 0
     - -63.6 (shift), +0.9 (func)
     - 0
     - 0
     - 45,332
     - 7,016
     - route-r6
   * - r7
     - final, GDS, full sign-off
     - +3.1
     - 0
     - -0.8 (func at FF)
     - 0
     - 0
     - 45,401
     - 7,024
     - route-r7
   * - r7e
     - ECO on r7, full sign-off
     - +3.1
     - 0
     - met
     - 0
     - 0
     - 45,401
     - 7,024
     - route-r7
   * - r8
     - make signoff, clean checkout
     - -0.9
     - -3.4
     - +1.3
     - 0
     - 0
     - 45,391
     - 7,023
     - signoff-r8
   * - r8e
     - ECO on r8 (setup pass)
     - +16.9
     - 0
     - +1.3
     - 0
     - \-
     - 45,391
     - 7,023
     - signoff-r8
   * - r10
     - final, GDS, full sign-off
     - +17.2
     - 0
     - -5.1
     - 0
     - 0
     - 47,680
     - 7,155
     - route-r10
   * - r11
     - global route, from r10's stitched database
     - +8.2
     - 0
     - +3.7
     - 0
     - \-
     - 47,718
     - 7,158
     - route-r11
   * - r12
     - make signoff, clean checkout
     - +8.8
     - 0
     - +1.5
     - 0
     - 0
     - 47,709
     - 7,157
     - route-r12
   * - r12b
     - sign-off again on r12, SIGNOFF PASS
     - +8.8
     - 0
     - +1.5
     - 0
     - 0
     - 47,709
     - 7,157
     - route-r12
   * - r13
     - final, GDS, full sign-off, from r12's stitched database
     - +12.3
     - 0
     - -4.0
     - 0
     - 0
     - 47,283
     - 7,112
     - route-r13
   * - r14a
     - ECO with delay cells on r13's routed database, stopped in routing (DRT-1231); the flow's figures
     - +12.3
     - 0
     - -14.9
     - 0
     - 826
     - 47,337
     - \-
     - route-r14
   * - r14
     - make signoff from the ECO, r13's routed database; SIGNOFF PASS
     - +9.2
     - 0
     - +0.9
     - 0
     - 0
     - 47,283
     - 7,112
     - route-r14
   * - c1
     - clock tree from r13's stitched database, 45 um leaf clusters; the flow's figures
     - +4.0
     - 0
     - +3.8
     - \-
     - \-
     - 46,956
     - 7,084
     - clock-clusters
   * - c2
     - clock tree from r13's stitched database, 60 um leaf clusters; the flow's figures
     - +5.3
     - 0
     - +2.1
     - \-
     - \-
     - 47,170
     - 7,105
     - clock-clusters
   * - c3
     - clock tree from r13's stitched database, 80 um leaf clusters; the flow's figures
     - +4.0
     - 0
     - +3.8
     - \-
     - \-
     - 47,124
     - 7,100
     - clock-clusters
   * - c4
     - clock tree from r13's stitched database, 60 um, 45 ps port window; the flow's figures
     - +3.0
     - 0
     - +3.9
     - \-
     - \-
     - 47,248
     - 7,113
     - clock-clusters
   * - c5
     - clock tree from r13's stitched database, 30 sinks, 60 um; the flow's figures
     - +1.8
     - 0
     - +3.3
     - \-
     - \-
     - 46,816
     - 7,067
     - clock-clusters
   * - c6
     - clock tree from r13's stitched database, 40 sinks, 80 um; the flow's figures
     - +2.7
     - 0
     - +2.4
     - \-
     - \-
     - 47,048
     - 7,090
     - clock-clusters
   * - c7
     - clock tree from r13's stitched database, 30 sinks, 60 um, halves split again; the flow's figures
     - +3.1
     - 0
     - +3.4
     - \-
     - \-
     - 47,066
     - 7,092
     - clock-clusters
   * - c9
     - clock tree, walker gates behind the control gate, from synthesis; the flow's figures
     - -4.4
     - -16.3
     - -10.1
     - \-
     - \-
     - 47,812
     - 7,173
     - clock-clusters
   * - c10
     - clock tree, c9 and the entry gates behind the pointer gates, from synthesis; the flow's figures
     - -0.4
     - -0.4
     - +3.0
     - \-
     - \-
     - 47,534
     - 7,147
     - clock-clusters
   * - r15
     - make signoff from a clean checkout of 83a4ca0; SIGNOFF FAIL on four small items, own checks pass
     - -1.7
     - -1.7
     - -16.3 (scan_out[2] in shift)
     - 0
     - 0
     - 48,134
     - 7,195
     - route-r15
   * - r16
     - make signoff from a clean checkout of 0bd9ec4, ECO onwards at 8d285dd; SIGNOFF PASS, own checks pass
     - +13.1
     - 0
     - +2.8
     - 0
     - 0
     - 48,022
     - 7,204
     - route-r16
   * - r17
     - release 1.0: make signoff from a clean checkout of 790abb3 at ten threads, then --release; SIGNOFF PASS on
       both, own checks pass; the database of r16
     - +13.1
     - 0
     - +2.8
     - 0
     - 0
     - 48,022
     - 7,204
     - release-r17
   * - r18
     - ECO of release 1.1 on r17's database, held wires, three routing rounds; not signed off
     - +13.0
     - 0
     - -15.7
     - 0
     - 1
     - 48,155
     - \-
     - eco-r19
   * - r19
     - ECO of release 1.1 at 160a620, held wires, four routing rounds, hold cells; SIGNOFF FAIL (routing, drc,
       slack, electrical, record), own checks pass
     - +11.8
     - 0
     - -14.6
     - 0
     - 279
     - 48,172
     - 7,223
     - eco-r19
   * - r20
     - ECO at d063097: ports behind their buffers, hold on the two leaves; SIGNOFF FAIL (routing, drc, slack,
       record), electrical passes
     - +10.9
     - 0
     - -14.3
     - 0
     - 313
     - 48,170
     - 7,222
     - eco-r19
   * - r21
     - release 1.0 rebuilt (figures equal r17's), then the ECO at 996b515: hold on port-fed pclk registers, routing
       of the whole database; SIGNOFF PASS on both, also under --release, own checks pass
     - +12.8
     - 0
     - +2.3
     - 0
     - 0
     - 48,169
     - 7,223
     - eco-r21
   * - r22
     - release 1.1 rebuilt at 88de56a as release 1.2's baseline; every check but the lock passes at both levels,
       own checks pass
     - +12.8
     - 0
     - +2.3
     - 0
     - 0
     - 48,169
     - 7,223
     - baseline-r22
   * - r23
     - release 1.2's first routed tree (trial t9); SIGNOFF FAIL on clock-pin slew (61.3 ps on 5 pins), clock power
       goal (0.14% over) and record; own power bounds on the tree missed, insertion and skew met
     - +13.1
     - 0
     - +0.5
     - 0
     - 0
     - 46,848
     - 7,026
     - route-r23
   * - r24
     - release 1.2's release run (trial tF), clean checkout of b108001, ten threads; SIGNOFF PASS; own checks pass
       but the idle clock-tree power bound (0.445 against 0.424 mW)
     - +16.9
     - 0
     - +0.4
     - 0
     - 0
     - 47,448
     - 7,089
     - release-r24
   * - r25
     - release 1.2's release run (trial tP), clean checkout of 27f2f89, ten threads; SIGNOFF PASS, also under
       ``--release``; every own check passes (idle clock tree 0.421 against 0.424 mW)
     - +10.8
     - 0
     - +1.1
     - 0
     - 0
     - 46,751
     - 7,018
     - release-r25
   * - trial A
     - release 1.2's flow at 1.0 GHz, global route; the PDC insert rows miss after the repair's nets are rerouted
     - -16.5
     - -1,394
     - +4.5
     - 0
     - \-
     - 47,695
     - \-
     - trials-1ghz
   * - trial B
     - setup repaired again on the rerouted nets at global route; chosen and routed as r26
     - +25.2
     - 0
     - +4.5
     - 0
     - \-
     - 47,701
     - \-
     - trials-1ghz
   * - trial C
     - trial B with 20 ps of setup margin at placement
     - +11.9
     - 0
     - +5.1
     - 0
     - \-
     - 47,683
     - \-
     - trials-1ghz
   * - r26
     - release 1.3 (trial B), stages at 106b480, sign-off at fc16e11, ten threads; SIGNOFF PASS on both grades, also
       under ``--release``; own checks pass but the idle clock tree (0.446 against 0.424 mW), and the tree stage
       missed 45 ps of port-register skew (49.0 ps); WNS at 900 MHz +81.1 ps
     - +20.1
     - 0
     - +0.7
     - 0
     - 0
     - 47,699
     - 7,126
     - release-r26
   * - r27
     - release 1.3 on the repaired RTL (534e502), core held at release 1.2's size, tree trial T9, eight threads;
       routed with no violation, hold left at the ECO stage on one scan path; sign-off at 3e05b72 fails on that
       path (-0.8 ps at SS) at both grades
     - +17.3
     - 0
     - -0.8
     - 0
     - 0
     - 48,019
     - \-
     - release-r27
   * - r28
     - release 1.3 with rotating walker grants (042dd3e), eight threads, sign-off at 8003acd; fails port skew at
       both grades (57.4 ps) and walk-storm clock power at 900 MHz (1.254 mW), own power check fails on idle
       (16.1%) from 56 ungated mask flops
     - +21.4
     - 0
     - +1.8
     - 0
     - 0
     - 48,961
     - 7,239
     - release-r28
   * - r29
     - release 1.3 with the rotation masks gated (4513263), ten threads; every sign-off check but port skew passes
       at both grades (58.4 ps), own checks fail on clock insertion (403.2 ps), register skew (176.5 ps) and idle
       tree power (0.431 mW); WNS at 900 MHz +84.7 ps
     - +25.9
     - 0
     - +1.6
     - 0
     - 0
     - 48,531
     - 7,222
     - release-r29
   * - r30
     - run r29's routed database with the ECO stage's clock swaps (9b360a8), ten threads; SIGNOFF PASS at both
       grades (port skew 48.3 ps at SS, 49.6 ps at FF), own checks pass but the idle tree (0.432 mW); WNS at
       900 MHz +87.1 ps
     - +25.9
     - 0
     - +0.5
     - 0
     - 0
     - 48,531
     - 7,222
     - release-r30
   * - r31
     - release 1.3 from an empty folder at 7f9b2e2, twelve sinks a top branch, ten threads (tree stage also at four,
       same database); SIGNOFF PASS at both grades (port skew 49.9 ps at SS, 35.2 ps at FF), every own check passes
       (idle tree 0.417 mW); WNS at 900 MHz +76.4 ps
     - +9.7
     - 0
     - +0.5
     - 0
     - 0
     - 48,763
     - 7,250
     - release-r31
