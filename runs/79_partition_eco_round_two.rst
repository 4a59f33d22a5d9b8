===========================================================================
Runs 79 and 80: the partition's ECO again, with split enable nets
===========================================================================

Runs 79 and 80 take the mended partition (RTL of commit b39dadd) from run 77's routed
database through a changed ECO stage, a whole new detailed route, the final stage and the
timing views, on ``make lcu_channel-final abstract ROUTE_THREADS=12``. Only the ECO stage's
stamp changed, so every earlier stage stood. Run 79 is the ECO of commit 8b237ef, run 80
that of commit 761814d.

The ECO stage before
====================

Run 77's sign-off failed on setup (-5.98 ps on three clock gate enables) and on slew
(0.4256 ns at FF on up to 44 clock gate test enable pins, against 0.32). The ECO stage's log
gave both causes:

- The stage read the extraction and set no estimate, so its repairs timed every net that an
  edit changed with no wire at all (``EST-0027 no estimated parasitics. Using wire load
  models``). They ended at +8.0 ps, and the routed result at -5.98 ps.
- One scan enable buffer (BUFx16f) drove 83 clock gate SE pins over about 38 x 56 um, at
  389.6 ps on the extracted routes before any edit. The gate split joined more copies to such
  nets, and the slew repair, which timed the edited nets with no wire (above), did not see
  them.

The changes
===========

Commit 8b237ef:

- After its edits the stage estimates every net from placement and reads the extraction again
  without the edited nets (``flow/spef_drop_nets.py``), so edited nets and the repairs' own
  changes are estimated from placement and every other net keeps its extracted values. An
  estimate set before the edits made the repairs stop on the edits' pending nets
  (``EST-0104 inconsistent parasitics state``), and an estimate of single nets
  (``est::estimate_parasitic_net``) stopped on a segmentation fault in
  ``computeAverageCutResistance``, both on a copy of the stage.
- A signal net whose sinks see more than 85% of the 320 ps limit on the extracted routes is
  split by location: its sinks are halved at the median of the longer side of their box
  until a group has at most 16 sinks within 24 um, and each group gets a BUFx4f of the
  driver's threshold flavour at its centre.
- The setup repair skips buffer removal. Joining two nets made the incremental global route
  stop on a net with no route yet (``GRT-0703``), on a copy of the stage.

Commit 761814d, after run 79:

- Only nets whose driver has at least 100 ps of setup slack are split (25 ps in run 79).
- The enable nets that a gate copy joins are split in the same way, under the same slack rule.
- The setup repair's margin is 15 ps instead of 8.

Run 79
======

The stage found 17 nets over 272 ps on the extracted routes. 13 of them are test enable nets, which
drive the SE pins of clock gates and scan flops and one buffer of that tree (unconstrained
for setup in this stage). The others drive data
pins: ``_020709_`` (an OR2 to eleven clock gate enables, 49 ps of slack), ``net18385``
(31 ps), ``_053457_`` (204 ps) and ``net19842`` (266 ps). All 17 were split, with 155
buffers. The repairs then estimated -18.5 ps of setup, which they took to +8.0 ps with 24
resized cells and one buffer, and added 143 hold buffers.

The detailed route reached no violation after eight passes in 86 minutes, with a peak of
34.8 GB. The final stage's extraction gave:

::

    worst slack max -15.06
    worst slack min 1.67
    tns max -36.95
    _140122__clone24_split/SE             320.00  366.23  -46.23 (VIOLATED)
    _139906__clone1/ENA (ICGx5_ASAP7_75t_L) 1057.98 1073.05  -15.06 (VIOLATED)

The three failing endpoints are the enables of run 77, now behind the group buffers of
``_020709_``, so the split cost them its delay. The four SE pins over the limit lie on a test
enable net (``net23472``, 53 sinks behind a BUFx24) that was under 272 ps before the edits
and that the gate split joined to ``_140122__clone24_split``, the copy of a clock gate whose
sinks spanned 98 um. Run 79 was not signed off.

Run 80
======

The stage found the same 17 nets, left ``_020709_`` (49 ps) and ``net18385`` (31 ps) alone,
and split the other 15 and 43 enable nets that gate copies joined, 58 nets with 365 buffers.
Of the 43, 32 are clock gate enable nets with 127 to 463 ps of slack and 11 test enable nets;
some had only four to ten sinks, which the 24 um span still divided. The repairs estimated -18.5 ps,
which they took to +15.8 ps with 75 resized cells and two buffers, and added 143 hold
buffers; 623 cells were new or changed.

The detailed route reached no violation after six passes in 75 minutes, with a peak of
34.1 GB.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Router violations by pass
   * - eco_route, run 79
     - 34,937, 5,631, 4,478, 201, 3, 1, 1, 0
   * - eco_route, run 80
     - 34,832, 5,744, 4,365, 164, 11, 0

The final stage's extraction gave:

::

    worst slack max 0.99
    worst slack min 0.90
    tns max 0.00
    eco_slew_buf_285/A                    320.00  343.68  -23.68 (VIOLATED)
    eco_slew_buf_286/A                    320.00  343.30  -23.30 (VIOLATED)

Setup and hold are met on the flow's extraction, and every SE pin is under the limit. Two
pins are over it, the inputs of two of the split's own group buffers. They lie on
``net20305``, a clock gate enable of seven sinks that a gate copy joined, with 187 ps of
slack. The split left its BUFx2 driver at (147, 61) um driving three group buffers at
(158, 78), (138, 19) and (136, 8) um, and the final stage's flavour swap of that driver took
the slew from 365 ps to 344 ps. The split does not size the driver that it leaves with far
buffers; that is the next change of the stage.

Run 80: sign-off
================

``signoff run signoff/lcu_channel.toml --record -j 6`` judged run 80's final layout in 46
minutes, with the pending rows of run 77 still in place:

::

    SIGNOFF FAIL lcu_channel (not signed off): 25 passed; failed: slack; open: mutants, electrical

The slack check met every timing item. It failed on one item alone, the pending row of run
77's setup miss, under which nothing failed any more (``nothing fails under the pending row
lcu_channel:slack: remove the row``). Setup is +0.992 ps at SS and hold +0.896 ps at FF, in both
modes; in the shift mode, with ``scan_en`` free, its setup slack is +4.11 ns at SS. The electrical check found the two group buffer inputs of
the flow's report over the limit, in both modes at SS, and stayed open under the row of run
77:

::

    fail slew/func/SS: 2 pins over; worst eco_slew_buf_285/A 0.3437 ns (at most 0.32),
         eco_slew_buf_286/A 0.3433 ns (at most 0.32)

LVS, DRC, routing, equivalence, crossings, gate simulation, power, grid and IR drop (0.78% on
VSS, 0.73% on VDD) pass. The mutant check stays open on its row (25 of 30, run 76).

After the run, the row ``lcu_channel:slack`` was removed from ``signoff/pending`` and the row
``lcu_channel:electrical`` now names the two group buffer inputs. A run of the slack and
electrical checks alone on the same layout with the new rows (``--only slack,electrical``, its
own output folder, 11 minutes) gave:

::

    OPEN  electrical   11 of 13 items passed, 629 s
    PASS  slack        42 of 42 items passed, 631 s

So the whole sign-off of run 80 stands at 26 checks passed, with electrical and mutants open
on their rows, and the verdict is still not ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 63 (RTL before the mends)
     - Run 77, sign-off
     - Run 80, sign-off
   * - Setup, SS
     - +5.6 ps
     - -5.98 ps
     - +0.99 ps
   * - Hold
     - +1.8 ps
     - +3.0 ps at FF
     - +0.90 ps at FF
   * - Worst slew (limit 0.32 ns)
     - 0.3189 ns (run 30)
     - 0.4256 ns at FF, 44 SE pins
     - 0.3437 ns at SS, 2 buffer inputs
   * - IR drop
     - 0.76%
     - 0.78%
     - 0.78%
   * - Cell area
     - -
     - 15,043 um2
     - 15,085 um2
   * - Mutants, all
     - passed
     - 25 of 30 (open)
     - 25 of 30 (open)

The project's own checks on the same layout: ``make scan-shift-lcu_channel`` flushes all 20
chains (983 shift cycles), ``make targets-lcu_channel`` passes (SLVT 12.5%, start utilization
51.8%), and ``make chip-rules-lcu_channel`` fails with 752 violations, the trunk shapes off M5
and M6 that it counted before (739 in run 77). The picture ``runs/lcu_channel_routed.png`` is
run 80's GDS.

What was not run
================

- The next ECO round, with the split's driver sized, and its detailed route and sign-off.
- The top on the new final views: its stages, detailed route, ECO, GDS and sign-off, so the
  top's shift mode is not judged with ``scan_en`` free.
- Run 79 was not signed off; its figures are the flow's.
