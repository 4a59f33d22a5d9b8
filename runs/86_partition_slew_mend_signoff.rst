==========================================================================
Run 86: the partition from synthesis with the slew mend, and its sign-off
==========================================================================

Run 86 builds the partition on the mended RTL (commits 963b11a, 0f15ed3 and c229d75) from
synthesis to GDS in an empty build folder, with ``make lcu_channel-route`` and then ``make
lcu_channel-final`` at the Makefile's thread counts (4, and 12 for the two detailed routes).
The stages up to the first route are those of commit 63756fa, and the ECO and final stages
are those of commit afb8a75. Sign-off ran on the final database with ``signoff run
signoff/lcu_channel.toml --record -j 8`` on the bench of commit 521e0aa.

Cause of the slew miss
======================

Run 84 ended with ``_138272_/B`` at 0.3463 ns against 0.32 ns at SS. The ECO stage listed
only nets of nine sinks or more over 85% of the limit on the extracted routes, and split them
only when their driver had 100 ps of setup slack. Every other net was left to the slew
repair, which judges from placement estimates, and the nets that the repairs change are
judged from estimates alone. Run 83's whole new route then took ``u_rtrack.new_onehot[10]``,
an INVx1 with a load 56 um away, over the limit.

Commit afb8a75 mends every net in that class:

- Every signal net over 85% of the limit on the extracted routes is listed, whatever its
  sink count. A net of nine sinks or more with 100 ps of setup slack is split as before. Any
  other gets a stronger master of the same function, pins and flavour (x4 where the library
  has it), or a BUFx4f beside a register, a cell with no stronger master or a port, and
  repeaters towards its far loads when it is still over 85% on its extracted wires.
- After the setup repair, a gate on any net that the edits or repairs changed moves to a
  stronger master when its farthest load stands more than 30 um per unit of drive away.
- The final stage's setup flavour moves keep a cell with less than 10 ps of hold slack
  through its output.

Layout
======

The first detailed route reached no violation after eight passes in 88 minutes (peak
34.9 GB). On its extracted routes the ECO stage found the following, before its edits:

::

    worst slack max -8.46
    worst slack min 3.82
    tns max -24.96
    _139934__clone6/SE                    320.00  420.28 -100.28 (VIOLATED)

It split 60 nets (399 group buffers, 17 drivers sized, 10 root buffers, 353 repeaters) and
33 gate copies, and gave three nets a stronger driver by the slew rule:

::

    eco: net18385 at 311.8 ps on the extracted routes, 79 sinks, setup slack 38.9 ps, stronger driver
    eco: net18385 driver place18385 from BUFx10_ASAP7_75t_L to BUFx12_ASAP7_75t_L
    eco: net18385 repeater eco_repeat_buf_354 for 13 far loads, 20.0 um from its driver
    eco: u_rtrack.new_onehot\[24\] driver _077207_ from INVx1_ASAP7_75t_R to INVx4_ASAP7_75t_R
    eco: net17988 driver place17988 from BUFx5_ASAP7_75t_L to BUFx6f_ASAP7_75t_L

The far-load rule moved three drivers after the setup repair, among them run 84's miss:

::

    eco: u_rtrack.new_onehot\[10\] driver _077161_ from INVx1_ASAP7_75t_SL to INVx4_ASAP7_75t_SL (load 55.8 um away)
    eco: net21421 driver place21421 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L (load 82.6 um away)
    eco: 1037 changed nets, 3 weak drivers moved to a stronger master

The stage ended its setup repair at +15.18 ps on its estimates and inserted 133 hold buffers.
The whole new detailed route reached no violation after eight passes in 102 minutes (peak
34.3 GB). The final stage found no pin over 310 ps and no path under 5 ps of setup slack, so
it moved no cell.

The table below gives the router's count by pass.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Router violations by pass
   * - route, run 86
     - 34,787, 5,811, 4,394, 112, 2, 1, 1, 0
   * - eco_route, run 83
     - 35,344, 6,142, 4,717, 157, 11, 1, 1, 0
   * - eco_route, run 86
     - 35,446, 5,881, 4,678, 188, 10, 6, 6, 0

Mutants
=======

Run 76 traced the five survivors of the draw over all modules. Survivors 20 and 22 change
the cycle in which a write leaves, so the bench now times two writes in directed sequences:

- The latency run writes a lone line with address bit 18 set beside a compressible pair that
  differs from it only in that bit, in four rounds that put the pair in each compressor queue
  entry, and requires the lone write's command 10 or 11 cycles after its merge read's last
  beat (commit 01ac69b). Survivor 20 gives 12.
- The hazards run holds a read of a lone line's partner behind that line's pool write and a
  write of the partner behind the read, and requires the read's command 4 cycles and the
  partner's merge read 47 cycles after the lone write (commit 521e0aa). Survivor 22 gives 46.

Both constants come from the RTL's pipeline as derived in the bench's comments, since the
specification gives no bound there. The mutant check on commit 521e0aa (``--only mutants
-j 2``, 834 s) gave:

::

    all:       90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control:   90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Survivors 8, 21 and 23 (all) and 98 and 106 (control) stand, as traced in run 76.

Sign-off
========

The whole sign-off (57 minutes on eight jobs) ended:

::

    PASS  electrical   13 of 13 items passed, 1403 s
    PASS  slack        42 of 42 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1783 s
    PASS  ir           2 of 2 items passed, 3081 s
    SIGNOFF PASS lcu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending rows ``lcu_channel:electrical`` and ``lcu_channel:mutants`` were taken out
before this run. The figures are compared below with run 84's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 84
     - Run 86
   * - Setup, SS, functional mode
     - +5.4 ps
     - +9.7 ps
   * - Setup, SS, shift mode
     - +4.14 ns (``scan_en``)
     - +0.64 ns
   * - Hold, FF, both modes
     - +0.36 ps
     - +1.9 ps
   * - Worst slew at SS
     - 0.3463 ns (over 0.32)
     - under the limit
   * - IR drop
     - 0.78%
     - 0.78%
   * - Cell area
     - 15,127 um2
     - 15,130 um2
   * - Mutants, all modules
     - 25 of 30
     - 27 of 30
   * - Verdict
     - SIGNOFF OPEN
     - SIGNOFF PASS

The project's own checks on the final database: ``make scan-shift-lcu_channel`` passed (20
chains, 983 shift cycles), ``make targets-lcu_channel`` passed (SLVT 12.6%, utilization 51.8%
at start), and ``make chip-rules-lcu_channel`` counts 725 trunk shapes off M5 and M6 (open, as
on every earlier layout). ``make handoff-lcu_channel`` wrote the partition's GDS, LEF,
Liberty and SPEF at SS, TT and FF, netlist, DEF, scan chains and both modes' constraints
from this layout.

What was not run or stays weak
==============================

- The alignment of the latency run's neighbour pair (released 62 cycles into each round)
  was found by trying release cycles on the current RTL. It meets the tracker's answer on
  four of the six partitions in each round, and a change of upstream timing could leave the
  test passing without reaching survivor 20.
- Both new bench checks hold the RTL's own cycle counts, so an intended timing change of
  staging or issue must update them.
- The top was not built on this layout's views, so ``make handoff-check``, which reads back
  both levels' views together, and ``make abstract`` were not run.
- The shift mode's setup figure of run 84 is the ``scan_en`` paths alone, as read then; the
  two shift figures are not of the same endpoints.
