=======================================================================
Runs 73 to 75: staging and issue mended, scan_en timed, partition again
=======================================================================

Two faults of the partition's RTL were mended. Reads of a staged line every 4 to 8 cycles
kept its write from ever entering the scheduler link, because each read's forward from
staging locked the slot, and the write's unit needed its slots unlocked, unchanged and
untouched in one cycle (``lcu_stage``). The issue stage kept the tracker's clear answer for
a READY unit after the unit had been taken, so a later unit of the same pair could enter the
link while a read of the pair was in flight, and a partner line with older data could follow
a completion (``lcu_issue``). The shift mode no longer holds ``scan_en`` by case analysis. The
host was replaced, so the partition was built again from synthesis, once at commit 44d3096
(run 73) and twice on the mended RTL (runs 74 and 75).

The mends
=========

``lcu_stage`` (commit 963b11a) counts, for the READY head and for the lone lines past their
window, the cycles in which a forward runs while one of their slots is locked. After 16 such
cycles new forwards of their lines are held until the unit is taken or the line's merge read
is sent (specification 2.6, rule 9). ``lcu_issue`` (commit 0f15ed3) records the READY answer
only while the copy is stable and its unit was not taken in the cycle before, and drops it
when the unit is taken, when the copy shows another pair and at a compressor pop. The
compressor's kept answers were read and found not to have the fault.

The bench (commits 971007a and c229d75) checks rule 2 at the pins of every scheduler link
in every run, and interface 4.4 at the requester, and adds four sequences. On the RTL before
the mends three runs failed:

::

    hazards:   BENCH FAIL cycle 29156: write held off by reads, round 0 (lone A1, ...),
               partition 0: write of line 2800000000 taken at the port at 28920 has no
               completion after 236 cycles (bound 235)
    merge:     BENCH FAIL cycle 16401: sch0: write command of slot 2900000040 entered the
               link while the read with tag 0 of its pair (..., command at 16344) is in flight
    collision: BENCH FAIL cycle 8575: sch0: write command of slot 2a00002e00 entered the
               link while the read with tag 1 of its pair (..., command at 8552) is in flight

With the bound switched off, the held writes completed only after the reads stopped, 1,240 to
2,149 cycles after the port took them. On the mended RTL all twelve runs pass, the writes
under polled reads complete in 88 to 156 cycles, and the workload figures are unchanged
(0.792 mixed, 19,592 cycles). The latency run now counts as specification 3.3 counts and
prints 10 cycles, where it printed 9 with the same design.

``signoff run --only lock,design,bench,coverage,mutants`` on commit c229d75 gives the figures
below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Level
     - Lines, branches
     - Mutants, all
     - Mutants, control
   * - ``lcu_channel``
     - 99.8%, 99.3%
     - 25 of 30 (bar 26)
     - 18 of 20
   * - ``lcu_top``
     - 99.0%, 98.5%
     - 26 of 30
     - 16 of 20

The draw moved with the new expressions. On commit b39dadd the partition caught 24; a
sequence of reads of a lone line still inside its window caught the survivor on slot 1's
window bit. Three of the five survivors left were traced in the RTL and change no output
that a bench can see, but no proof settled them, so the partition's mutant check is open
(``signoff/pending``). The top's control survivors 101 and 102 are in the new logic: one is
the same read-out compare, the other lets the turn count start a cycle early, which no check
of the bench is tight enough to see.

A review of the changed rule 9 gave R15-1 to R15-4 (``doc/design_review.rst``), all against
the plan's first wording, which was then corrected.

scan_en
=======

Both shift-mode files now leave ``scan_en`` free, so sign-off times its paths to the scan
enables and to the clock gates' test enables against its 5 ns budget at 100 MHz. The early
sign-off of the mended partition's stitched placement reads both modes without a fault:

::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed

Its setup and hold are judged only by a full sign-off on a routed layout, which was not run.

Run 73: the partition at commit 44d3096 on the replaced host
============================================================

``make lcu_channel-final abstract`` ended its repair stage at +7.0 ps of setup with hold
+7.4 ps, and its repair on the global routes at +4.0 ps and hold +1.4 ps. The first router
pass on twelve threads took 25 minutes and peaked at 32.4 GB with 23,972 violations. The run
was stopped in the second pass to give the host to the mended RTL.

Run 74: the mended partition, stopped by the host's memory
==========================================================

The same make on commit b39dadd ended its repair stage at -34.7 ps (TNS -51.9 ps, on
``u_link_in.in_write_id[6]``, a fabric input register) with hold +5.3 ps and 11,766 hold
buffers, against 11,124 in run 73. Its repair on the global routes ended at -9.7 ps (TNS
-10.7 ps) with hold -9.1 ps. The router left 34,732 violations after its first pass and
5,867 after its second, and the host's memory stopped it at 80% of the third, at 34.0 GB on
twelve threads beside a mutant run of the bench.

::

    Completing 80% with 4427 violations.
    elapsed time = 00:17:52, memory = 33944.10 (MB).
    Killed

Run 75: the mended partition routed again on ten threads
========================================================

The route stage was started again from run 74's global route with ``ROUTE_THREADS=10`` and
nothing else on the host. The passes took 24, 36 and 26 minutes, peaking at 33.9 GB, and gave the
same counts as run 74 for the first two, since the router's result does not depend on its
thread count here:

::

    [INFO DRT-0199]   Number of violations = 34732.
    [INFO DRT-0199]   Number of violations = 5867.
    [INFO DRT-0199]   Number of violations = 4595.

It was stopped at the start of the fourth pass to leave the host to the integration run, so
no ``route.odb`` was written. Run 62 on the RTL before the mends routed to no violation after
six passes.

What was not run
================

- The rest of the mended partition's flow (its remaining router passes, the ECO stage, its
  second route, the final stage and the abstract), and its sign-off. Its timing figures are
  the flow's at the global route (run 74), not sign-off's.
- The top on the mended partition, its sign-off, flat timing and the IR sum. The top's
  figures in the README are of runs 16 to 72, on the partition before the mends.
- Timing of ``scan_en`` in the shift mode, which only sign-off judges on a routed layout.
- The LANES = 2 throughput figures of specification 8.7 were not measured by the project's
  bench, which runs at LANES = 4.
- No proof was run for the three partition mutant survivors that the RTL shows to change no
  output.
