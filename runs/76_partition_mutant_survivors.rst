=====================================================
Run 76: the partition's mutant survivors traced again
=====================================================

The partition's mutant check was run again on commit 609ce24 with ``signoff run
signoff/lcu_channel.toml --only mutants -j 2``. The draw is that of run 73, and so are the
figures:

::

    OPEN  mutants      1 of 2 items passed, 836 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)

Each of the five survivors of the draw over all modules was then built as a patched copy of
its RTL file, and the twelve runs of the bench were repeated with every output of the six
partitions compared in every cycle against the unchanged RTL. A copy of each mutated signal
was also compared with the signal itself, to show whether a run reaches the mutant at all.

Survivors
=========

The five survivors and the reason that each stays alive are given below. The numbers are the
command's own.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Reason
   * - 8
     - read input register of ``lcu_link_in`` not reset
     - The register then follows ``rreq_valid`` in reset as well, and differs only when
       ``rreq_valid`` is 1 at the last edge of a reset. The synchronized reset is low for at
       least two edges, and the top's read request valid is a flop reset from the same
       ``rst_n`` at the first of them. Interface 1 and 4.2 require the same of any sender. In
       no run did the register differ from its copy.
   * - 20
     - address bit 18 dropped from the read-out compare of the READY answer in ``lcu_issue``
     - A pair that differs from the READY unit's pair only in bit 18, entering the compressor
       queue, blocks or drops the kept answer, so a pool write waits up to two cycles for the
       next one. A pair that matches (bit 18 set) is missed, so the answer for a merged unit
       just read out can be kept, but every pool write of that pair then waits for the pair's
       queue entry, and the first pop drops the answer. The collision run reaches the compare in six
       cycles of partitions 1, 3 and 5, and no output changes.
   * - 21
     - held tag of ``lcu_comp`` loaded in every cycle
     - Staging changes the tag only when it starts a load, which needs an empty load buffer,
       so the tag stands from the last load beat until the pair moves to the pair buffer. The
       two registers were equal at all 2,088 starts of partition 0 and at every start of the
       others.
   * - 22
     - second issue stage dropped from the read hold of ``lcu_stage``
     - After a pool write of its pair, a held read is released in the cycle that the write
       enters the link instead of the cycle after. The issue stage takes no read in that
       cycle while the write's set update is in stage 3, and after a full-set failure rule 9
       releases the read in that cycle anyway. The only change is that the next write of the
       pair leaves the write FIFO one cycle earlier. The random run with seed 1 shows this in
       partition 1, all later traffic moves by that cycle, and the run passes.
   * - 23
     - bit 250 of a merged partner's tail dropped from the even marker compare of
       ``lcu_stage``
     - The mark is read only for a pool write, and units with a merged partner always pass
       the compressor, which compares the markers itself. The AHB run gives another mark in
       one merge of each partition, and no output changes.

No input sequence that the interface allows makes survivors 8, 21 and 23 change an output.
Survivors 20 and 22 change outputs only by the cycle in which a write moves, which no rule
of the specification bounds, so a test that failed on them would test the RTL's own timing.
The draw therefore cannot reach 26 of 30 by a better bench, and the row stays in
``signoff/pending``. No bench change was made.

Figures
=======

The figures of this run are given below beside those of run 73.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Mutants, all
     - Mutants, control
     - Survivors
   * - 73 (commit c229d75)
     - 25 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - 8, 20, 21, 22, 23
   * - 76 (commit 609ce24)
     - 25 of 30 (bar 26)
     - 18 of 20 (bar 14)
     - 8, 20, 21, 22, 23

The bench passes at both levels on this commit (``--only lock,design,bench``), with 19.5 s
for the twelve runs and the workload figures unchanged.

What was not run
================

- No proof settles any of the five. The command's own proof ended without a verdict on each.
- No run reaches survivor 20 with a pair that differs only in bit 18, so its delay was
  traced in the RTL and not seen in simulation.
- The control survivors 98 (the tracker's new-entry busy term) and 106 (the response turn)
  were not traced, since the control draw passes its bar.
- Coverage was not run again, because neither the RTL nor the bench changed.
