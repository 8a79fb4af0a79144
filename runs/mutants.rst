Mutants
=======

``signoff run signoff/pmh.toml --only mutants,coverage -j 4`` was run on the RTL of commit dde9dd8, whose RTL last
changed in 867e8e3 (the wrappers' BIST decode and compare moved into ``pmh_sram_bist``), with the bench of the
change that adds this record. The general draw caught 28 of 30 (93.3%, against 85%), with one more proved
equivalent and one set aside. The control draw caught 19 of 20 (95%, against 70%), with three proved equivalent.
The mutants check took 302 s and the coverage check 161 s at four threads. Coverage reached 99.7% of lines and
99.2% of branches. Both checks pass their bars, so their rows left the pending list and both run in ``make test``.

::

   all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
   control pass 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)
   lines pass 99.736 % (at least 90), 1134 of 1137 covered
   branches pass 99.217 % (at least 90), 507 of 511 covered

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 30 35 35

   * - Draw
     - Earlier bench, same RTL
     - This bench
   * - General (bar 26 of 30)
     - 22 of 30
     - 28 of 30
   * - Control (bar 14 of 20)
     - 17 of 20
     - 19 of 20

Most of the survivors sat in one unrolled copy of a loop: one PB or SQ set, one free-distance counter, one
replay-queue entry, one walker, or one macro wrapper. A test that passes through one copy does not reach the
others, so each new test below covers every copy. Each one failed on its own mutant before the full run. The
twelve runs now take 1.57 s of Verilator time together, against 0.88 s before.

.. list-table:: Directed tests added
   :header-rows: 1
   :widths: 32 14 54

   * - Mutant
     - Run
     - Test
   * - ``pmh_sram_bist.sv:26``, address range of the PDC data wrapper never true
     - ``mbist``
     - The macro models now plant a stuck bit in one instance, which is picked by words of its instance path.
       Each of the nine instances gets a stuck-at-0 and then a stuck-at-1, and ``bist_fail`` must rise in all
       18 runs.
   * - ``pmh_walk_arb.sv:534``, upper-level RW of the leaf line stuck at 1
     - ``invalidation``
     - Each walker in turn walks a line under a read-only PDPTE, with the lower walkers held on their read_locked
       responses. A load hit on a neighbour must return RW clear, and a store to another neighbour must be walked
       and end with NOT_WRITABLE.
   * - ``pmh_replay.sv:281``, a join in the end-report cycle not marked done
     - ``replay_order``
     - Bursts of 1 to 9 dirty-waits on consecutive cycles around the leaf response of a store walk find the longest
       burst that needs no replay walk. Its last wait joins in the cycle of the end report. 32 such bursts place
       that join on every queue entry, and each burst must be released without another walk.
   * - ``pmh_reset_sync.sv:22``, test-mode reset of ``clk`` stuck inactive
     - ``reset_main``
     - ``rst_n`` and then ``presetn`` are pulsed with ``test_mode`` high. The ready outputs must be low while
       ``rst_n`` is low, and SCRATCH and FDT_THRESHOLD must read their reset values afterwards.
   * - ``pmh_fdt.sv:34``, a halved counter cleared
     - ``reset_main``
     - From reset, every counter is raised to 2 and then distance +1 is raised to 31. After the halving, all 14
       distances must reach the PB at threshold 0. After one more raise each, only +1 may reach it at threshold 2.
   * - ``pmh_pb.sv:90``, tree-PLRU bit of ways 2 and 3 not updated in one set
     - ``hit_stream``
     - Eight lines are inserted into every one of the 64 PB sets. The fifth to eighth must replace ways 0, 2, 1 and
       3 and then hit in every set, and the first four must miss in seven sets.
   * - ``pmh_sq.sv:121``, an SQ hit not freeing its entry in one set
     - ``apb``
     - In each of the 32 SQ sets a page hits the SQ once and is looked up again after its walk. SQ_HIT_COUNT must
       rise by exactly 32.
   * - ``pmh_apb.sv:260``, ``armed`` stuck at 1
     - ``reset_main``
     - ``rst_n`` is held low for two ``clk`` cycles at four points of an FDT_THRESHOLD write's crossing. The register
       must read its reset value afterwards, because the write is undone and never served again.

``reset_main`` also checks that a request waiting on the pins is not taken at the first two ``clk`` edges after
``rst_n`` rises, since the domain is still in reset at those edges.

.. list-table:: Survivors
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no test catches it
   * - ``pmh_pdc.sv:199``, ``queue_occupied[1]`` stuck at 1 in the fill queue's hold case (general)
     - A fill taken while a single fill is written is queued twice and written twice to the same way with the same
       data. The only effects are one more PDC macro slot and a queue that fills one entry earlier. The
       specification leaves the depth of the PDC fill queue to the RTL and says that drops show only in hit rates,
       so no outcome at the ports is fixed.
   * - ``pmh_pdc.sv:426``, replacement bit of ways 2 and 3 of PDC set 62 stuck at 0 (general)
     - Only the choice of victim changes, which shows as the length of a later walk. The specification says only
       that a victim is chosen per set, so every choice is correct.
   * - ``pmh_pb.sv:254``, tree-PLRU update on a consuming hit skipped in one PB set (control)
     - A hit invalidates its way, and the set needs a victim only after that way has been refilled. The refill
       sets the same tree bits as the hit would have set, so no sequence of requests shows the difference. The
       one-minute proof does not settle it.

The specification states neither a PDC replacement policy nor a PDC fill queue depth, so walk lengths after
several walks to one PDC set are not checked. The bench checks test mode only for a reset held over several
cycles. It does not check the exact edge at which a domain leaves reset in test mode, because the specification
gives only the pin behaviour.

Draw after the clock-gating change
----------------------------------

Commit e10933a added a clock gate to each macro wrapper and one in front of the selector's line gates, which
changes the set of mutants and so the draw. ``make test`` on that RTL caught 27 of 30 in the general draw (90%,
against 85%) and 18 of 20 in the control draw (90%, against 70%). Survivors 2, 25 and 98 are those listed above,
on lines that moved by two. Two are new. The reasoning below finds no outcome at the ports that either one
changes, but neither was proved equivalent.

.. list-table:: New survivors
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no test catches it
   * - ``pmh_rf_32x46.sv:52``, enable of the replay queue's macro clock gate stuck at 1 (general)
     - The register file is then clocked at every edge, and it acts only at an edge with a read or write enable, so
       no stored or read data changes. Only the clock power differs, which ``scripts/power.py`` measures and the
       bench does not.
   * - ``pmh_replay.sv:278``, reset of the replay queue's entry flags removed (control)
     - Only entries between the head and the tail are examined or released, and committing an entry writes all of
       its flags, so flags left over from before a reset are overwritten before anything reads them. An end report
       can still set ``done`` on a free entry, which the commit then overwrites.

Draw of run r14
---------------

Run r14 caught 27 of 30 in the general draw and 17 of 20 in the control draw (85%, against 70%), on the same RTL
as runs r12 and r13. The difference is mutant 99, ``pmh_pdc.sv:263`` with ``table_clear`` stuck at 0 in the PDC
fill queue's drop condition. Runs r12 and r13 proved it equivalent, and in r14 its proof reached its limit of eight
time frames and its property check did not finish, so it counts as a survivor. No test was added for it, since the
earlier proofs show that no behaviour at the ports changes.

Draws of runs r15 and r16
-------------------------

Runs r15 and r16 drew on the RTL of commit 83a4ca0. Both caught 27 of 30 in the general draw (90%), with survivors 2,
17 and 25 as above. In the control draw r15 caught 18 of 20 (90%), with survivor 98 and again mutant 99, whose proof
did not finish, and r16 caught 19 of 20 (95%), with survivor 98 alone, since its proof found mutant 99 equivalent.

Draw of release run r17
-----------------------

Run r17 drew on the RTL of commit 3fea4ad, whose only change from 83a4ca0 is assertions, which Yosys reads without,
so the draw is r16's. It caught 27 of 30 in the general draw (90%) and 19 of 20 in the control draw (95%), with
survivors 2, 17, 25 and 98 as above, in the ``make signoff`` run, the ``--release`` run and the ``--record`` run.

Draw of the release 1.1 ECO, run r19
------------------------------------

Run r19 drew on the patched RTL of release 1.1. The patch adds lines to several units, so the draw moved little: it
caught 27 of 30 in the general draw (90%), with survivors 2, 17 and 25 as above, and 18 of 20 in the control draw
(90%), with survivor 98 and again mutant 99, whose equivalence proof did not finish on the loaded machine, as in
r14 and r15. No test was added for 99, since the earlier proofs found it equivalent.

Draw of release 1.3's repaired RTL
----------------------------------

Commit 534e502 took the stride table's sweep out of ``pmh_stride.sv`` and changed the APB crossing, which moved the
draw. On the bench of 03b8e67 the general draw caught 26 of 30, at its bar, with survivors 2, 17 and 25 as above and
a new one, mutant 31, ``pmh_walk_arb.sv:347`` with ``candidate_granted`` inverted. That mutant drops and reloads the
lock candidate on alternate cycles. No lock is granted twice, but a read_locked whose valid cycles fall where the
cache takes no request waits for as long as other walks keep plain reads queued, so its walk never gets a fill. The
``backpressure`` run now makes that case in each phase of a port that takes one request in four cycles (commit
38eba8c) and catches it::

    BENCH FAIL cycle 3685: locked walk of 0780c0200 has no fill 919 cycles after its leaf read (57 other walks filled)

With that test the general draw catches 27 of 30 (90%) and the control draw 19 of 20 (95%, survivor 98); coverage
is 99.74% of lines and 99.22% of branches. Reading the arbiter for that test also showed that plain reads are
granted lowest walker first, so under the same port pattern a high-numbered walker's plain reads might wait behind
the others for a long time. This was not tested and stays listed as a weakness.

Rotating grants
---------------

Commit 042dd3e makes the walker arbiters rotate, and commit 8003acd adds to the ``backpressure`` run two phases of
steady misses, against a cache port that takes one request in four cycles and against a fill port ready one edge in
sixteen. They fail on the lowest-first arbiter (a LOAD waited 8,359 cycles for its fill) and pass on the rotating
one, so the weakness above is mended and tested. The draw of run r29 on 4513263 catches 26 of 30 (86.7%) and 17 of
20 (85%), with survivors 2, 17, 23, 25, 99, 100 and 101 (runs/release-r29.rst). The test's second check, that every
walker reads in each phase, alone does not catch the old arbiter in the fill-port phase.

PDC offers
----------

Survivor 23 of run r29's draw forces bit 0 of the level that one walker offers to the PDC. Commit 96ddaad adds to
the ``invalidation`` run a walk on each walker in turn, with the lower walkers held on read_locked responses, whose
PML4E, PDPTE and PDE offers go to a PDC set of their own. A later walk in the same page directory must resume at the
leaf with one read and return the right translation. Applied by hand to each walker, the mutant ends that walk with
a wrong NOT_PRESENT fault, and run r30's draw catches mutant 23 with it (27 of 30, 90%).

Survivor 100 takes ``table_clear`` out of the PDC's drop of a queued fill at its write. The table is cleared only
when a drain completes, and the drain waits for the walkers to be idle over three quiet cycles, which includes an
empty PDC queue, no write in progress and no fill request (Hedgehog-PMH Interface, Drain: invalidation and root change). So no fill is written in
the cycle of a clear. The epoch also flips on the same edge, so a queued fill would be dropped by the epoch compare
as well. A bench probe counted 56 table clears over the twelve runs, none of them with a PDC write, a queued fill or
a fill request. No test can tell the mutant at the ports, and none was added. Survivors 2, 17, 25, 99 and 101 stay
as listed above.

Run r31 changes only the layout, so its draw is run r30's. The general draw catches 27 of 30 in all four sign-off
runs. In the control draw the equivalence proof of mutant 100 finished in three of them (18 of 20, survivors 99 and
101) and not in the 1.0 GHz ``--release`` run (17 of 20).

Lost resets of the lock table and the staged root bits
------------------------------------------------------

Two lost-reset mutants outside the draw, ``pmh_snoop.sv:72`` without the reset of ``waiting`` and
``pmh_lookup.sv:454`` without the reset of ``staged_root_low``, pass the bench of commit 01e4ec0 (each applied by
hand and run with ``+test=reset_main``). Both registers start at 0 in the bench's simulator, so a mutant shows only
when a reset arrives while the register holds a 1. Two cases in the ``reset_main`` run now make that happen.

.. list-table:: Directed tests added
   :header-rows: 1
   :widths: 32 14 54

   * - Mutant
     - Run
     - Test
   * - ``pmh_snoop.sv:72``, ``waiting`` not reset
     - ``reset_main``
     - ``rst_n`` falls while a read_locked waits for its held response. After the release, 24 loads walk with the
       PDC empty, so every walker sends plain reads, and the cut line is snooped in every cycle until the traffic
       drains. The cache drops the response at the reset, so no snoop may be retried. The run fails if the cut
       walker sends no plain read after the release.
   * - ``pmh_lookup.sv:454``, ``staged_root_low`` not reset
     - ``reset_main``
     - A ROOT_LOW stages 5_5AA5_0F0F, ``rst_n`` is pulsed, and a ROOT_HIGH alone with high bits 0 follows. The root
       frame must be 0, so six loads under root 0 must return their translations.

The bench with these cases was built with each mutant applied by hand to a copy of the RTL and run with
``+test=reset_main``. Each fails, and the unchanged RTL passes::

   pmh_snoop.sv:72    BENCH FAIL cycle 59042: snoop of line 0000040002c0 in cycle 59040 answered retry 1, expected 0
   pmh_lookup.sv:454  BENCH FAIL cycle 59244: fill id 18  load vpn 020380000: got status 1 size 0 ppn 0000000000
                      attributes 00000000000, expected status 0 size 0 ppn 95859d0123 attributes 10011111100

The reset of ``locked`` beside it (``pmh_snoop.sv:73``) was tried the same way and fails the run at cycle 764.
``signoff run signoff/pmh.toml --only lock,design,bench,mutants,coverage -j 8`` on this bench passes: the general
draw catches 27 of 30 (survivors 2, 17 and 25) and the control draw 17 of 20 (survivors 99, 100 and 101, with the
proof of 100 unfinished), and coverage is 99.75% of lines and 99.25% of branches.
