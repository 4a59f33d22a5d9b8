============================================================
Runs 56 to 61: supply straps on M7, fabric pins on M4 and M6
============================================================

Runs 56 to 58 and 60 are the top, run by hand with the flow's stage scripts in separate work trees
and build folders, with the partition's timing views of its global route stage (run 50), as
in runs 50 to 55. Run 59 is the partition, made again in the main build folder by
``make lcu_channel-final abstract`` at commit d848cb5, whose partition inputs the commits of
this record leave unchanged.

Where run 53's violations stood
===============================

Run 53's detailed route was stopped after ten passes with 2,790 violations and no report.
Run 56 routed run 55's global route again with the committed scripts of commit 440090b
(eleven threads), which write the violations after every pass. It was stopped after its
second pass, when the report showed two causes. The router's own table after its tenth pass
in run 53 gives the layers of what was left.

::

    run 56, pass 2:   [INFO DRT-0199]   Number of violations = 20537.
    run 53, pass 10:  Viol/Layer     M2   V2   M3   V3   M4   V4   M5   V5   M6   V6   M7
                      Short         121   10  130   22  344    3   20    1   44    0  188
                      eolKeepOut     96    0  191    0  599    0   57    0   13    0   21

The table below gives run 56's second pass by place.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - Place
     - Violations
     - Main kinds
   * - Spine, x < 2 um (fabric pins)
     - 2,446
     - M4 keep-out 465, M4 short 382, M4 spacing 256, M3 spacing 230, V3 cut spacing 147
   * - Spine, x = 2 to 70 um
     - 7,367
     - M4 keep-out 1,233, M2 keep-out 1,087, M2 short 658, M4 short 541
   * - Spine, x > 70 um
     - 8,042
     - M2 and M4 keep-out 1,320 and 1,318, M3 spacing 742, M2 short 541, M4 short 503
   * - Over row 0
     - 2,237
     - M6 short 912, M7 keep-out 801, M7 short 195, M7 spacing 134
   * - Arm
     - 445
     - M3 spacing 106, M4 keep-out 57

At the west edge the shorts are between fabric pin wires and M4 shapes of VSS at x = 0.248 to
0.352 um and of VDD at x = 0.44 to 0.544 um. These are the M4 pads of the grid's M2 to M5 via
stacks, which stand on every rail under each M5 strap, 24 nm tall and centred on the rail.
With a pin on every M4 track, every wire that met a pad had no free track to move to, and the
same pads stand under every M5 strap that the wires cross on their way to the port regions.

Over row 0, four scheduler links (``net34635``, ``net2042``, ``net1921`` and ``net36345``)
had 300 to 500 violations each along their whole M7 run from y = 10.5 to 178.8 um, most of
them end-of-line keep-outs against the M7 pads of the supply stacks and shorts where they
dropped onto M6 into the partitions' obstruction. Each stack had a pad of its own, one pin
pitch (8.64 um) from the next on the same track, and the line ends of these pads keep the
neighbouring tracks out, while the global router saw only the pads' own short length.

The changes
===========

* The stacks of one net on one M7 track are joined by one M7 strap from the first stack to the
  last, broken only where two lie more than 12.96 um apart, and VDD and VSS take alternate
  stack tracks (commit 9e859ef). A stack track is then lost over its length and its
  neighbours are free. The stacks fall from 112,239 to 56,091, on 1,121 straps. The extra
  resistance of the halved stacks was estimated by hand only: about 160 stacks of two cuts at
  8.2 ohm each under a partition pin give about 0.1 ohm, or 0.4 mV at an assumed 4 mA a pin,
  against the top's limit of 2% (12.6 mV of the 0.63 V supply at SS, the lower of the supplies
  that the percentage could refer to). No grid analysis was run on it.
* The fabric pins stand on M4 tracks at least one M4 pitch from every rail, so that each wire
  passes every pad at the minimum spacing, and on M6 tracks that keep 72 nm from the top's M6
  straps and three tracks from ``clk``, spread evenly over both (commit 3e8b8cc).

::

    floorplan: fabric port 0, 569 pins on M4 and 570 on M6, over 1619 clear tracks
    floorplan: fabric port 1, 568 pins on M4 and 571 on M6, over 1620 clear tracks
    pdn: 56091 via stacks from M6 to M8 on 1121 M7 straps

Results
=======

Run 57 is run 55's repair database with the stacks and pads replaced by the new straps (a
script outside the repository that removes the old stack wires and adds the new ones with the
committed stack code), routed globally and repaired on the routes. Run 58 is both changes from
the floorplan, with the committed scripts of commit 3e8b8cc at three threads a stage. The
table gives their figures beside run 55, each from the session with SS and FF loaded.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 55
     - Run 57
     - Run 58
   * - Repair stage setup, TNS, hold
     - -21.6 ps, -0.09 ns, +8.1 ps
     - as run 55
     - +0.1 ps, 0, +8.0 ps
   * - Hold buffers at the repair stage
     - 11,654
     - as run 55
     - 11,521
   * - M7 capacity in the global router
     - 5,116,991
     - 4,355,599
     - 4,355,792
   * - Overflow at the end of the congestion iterations
     - 0
     - 0
     - 0
   * - Global route before its repair: setup, TNS, hold
     - -128.4 ps, -6.58 ns, -17.8 ps
     - -134.6 ps, -7.66 ns, -34.4 ps
     - -197.7 ps, -17.92 ns, -19.6 ps
   * - After the repair on the global routes: setup, TNS, hold
     - -32.5 ps, -0.09 ns, +3.8 ps
     - -22.8 ps, -0.06 ns, +3.7 ps
     - -36.5 ps, -2.67 ns, +1.7 ps

Run 58's database after the repair on the global routes, timed again in a session with SS
alone, gives -19.1 ps and a TNS of -0.37 ns, so the two-corner session reads about 17 ps
worse. The worst path runs from ``fab1_rsp_ready`` (425 ps of input delay) through two BUFx10
of fanout 77 and 78 (the second takes 165 ps) into ``u_fab1.rsp_data_ungated[223]``, whose
clock arrives 56 ps before the launch reference of the port.

::

    568.5  568.5   clock network delay (propagated)
    425.0  993.5 ^ input external delay
     43.0 1133.9 v place30657/Y (BUFx10_ASAP7_75t_SL)
    165.1 1299.0 v place30649/Y (BUFx10_ASAP7_75t_SL)
    512.4 1450.4   clock network delay (propagated)
    -19.1   slack (VIOLATED)

The port's read data registers now miss on many endpoints (TNS -2.67 ns in the two-corner
session against -0.09 ns in run 55). Their ready fan-out is a chain of two buffers rather than
a tree, and the capture registers' early clock is the spread of the top's own registers that
the pending row on the clock tree describes. Neither has been changed yet.

Run 60: the read data ready in the middle of its band (not kept)
================================================================

Run 60 is run 58 with two more changes in its floorplan: the scan, AHB, reset and scan enable
pins on clear M4 tracks too (commit 85e4fd4, R14-2), and each port's ``rsp_ready`` pin moved
from the narrow pins at the spine's middle to the middle of its port's band, since it loads
all 512 read data registers of the port region. The second was not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 58
     - Run 60
   * - Repair stage setup, TNS, hold
     - +0.1 ps, 0, +8.0 ps
     - -6.2 ps, -0.03 ns, +5.2 ps
   * - After the repair on the global routes (SS and FF)
     - -36.5 ps, -2.67 ns, +1.7 ps
     - -27.8 ps, -1.73 ns, -3.0 ps
   * - The same database with SS alone
     - -19.1 ps, -0.37 ns
     - -27.8 ps, -1.73 ns

The worst path is the same ready path into ``u_fab1.rsp_data_ungated[374]``, with the second
fan-out buffer at 111 ps instead of 165 ps, but its capture clock now arrives 70 ps before the
port's launch reference (576.6 ps against 506.6 ps), and that spread of the top's own
registers, not the pin's place, decides the path. Hold after the repair on the global routes
was met before the legalisation at the end of the stage (68 hold buffers, "No hold violations
found") and missed by 3.0 ps after it. Neither figure shows a gain that the change could be
credited with, so the ready pins stay among the narrow pins.

Run 59: the partition made again
================================

Run 59 made the partition's repair stage again, since the repair script had changed since run
49 (its top-only branches), then its global route (+3.98 ps setup, +1.40 ps hold after the
repair on the routes, as in run 49), its detailed route, ECO, ECO route and final stage, alone
on the machine for its detailed routes (twelve threads). Its detailed route ended with no
violation after its sixth pass and its ECO route after its eighth.

::

    route:      33774, 5308, 4328, 115, 1, 0 violations by pass
    eco:        32 gate copies split
    eco:        161 cells new or changed, 351 nets touched
    eco_route:  33993, 5483, 4220, 90, 4, 3, 3, 0 violations by pass
    eco_route:  0 violations after detailed routing

The table gives the flow's own figures of the stages after the detailed route (SS setup, FF
hold). The final stage's equal those of run 30's sign-off (+5.6 ps and +1.8 ps).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Setup, hold
   * - ECO stage on the routed database, before its own route
     - -0.40 ps, +3.37 ps
   * - ECO route, extracted
     - +5.94 ps, +1.52 ps
   * - Final stage
     - +5.64 ps, +1.76 ps

The timing views of the final database were written one corner a session, and run 61 reads
them. Its sign-off run (``signoff run signoff/lcu_channel.toml --record -j 6``) was cut off
when the host shut down, after its lvs, grid and gatesim checks had passed, and gave no
verdict. Its build folder went with the host.

Run 61: the top on the final partition views
=============================================

Run 61 made the top from its floorplan at commit 85e4fd4 on the partition's final views of
run 59. Its floorplan placed the fabric pins of port 0 as in run 58 (569 and 570 pins over
1,621 clear tracks), and no west M4 pin of the 1,508 stood within 48 nm of a rail. Its repair
stage ended at +4.85 ps of setup and +7.32 ps of hold with no negative slack, after 11,655
hold buffers. It was cut off with the host during its global route.

What was not run
================

Neither change has had a detailed route, so it is not yet shown that the violations at the
pads are gone. Run 56 was stopped after two passes to free the host's memory for run 59. Runs
57 and 58 read the partition's timing views of its global route stage, not of its final
database. No sign-off command ran on any of these runs.
