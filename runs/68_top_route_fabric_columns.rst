===============================================================
Runs 68 and 69: where the top's router fails, port buffer columns
===============================================================

Run 68 is the first detailed route of the current top plan that ran alone on the host, on run
67's global route (commit 2e0a1c4, the partition's final views of run 62). It was stopped after
three passes, once the router's reports of places showed where its violations stay. Run 69 is
the committed flow of the top again with the fabric port buffers set in columns across the arm
(commit 8df661a), from its placement stage to its detailed route, which was stopped after ten
passes with 523 violations, nearly all in one corner. Runs 70 to 72 are the top to its global
route with two later changes.

Run 68: three router passes on the current plan
===============================================

``make lcu_top-route`` ran on twelve threads with nothing else on the host. The first pass took
39 minutes and peaked at 30.3 GB, the second 50 minutes at 32.0 GB, and the third 27 minutes.

::

    [INFO DRT-0199]   Number of violations = 54097.
    [INFO DRT-0199]   Number of violations = 19153.
    [INFO DRT-0199]   Number of violations = 17808.

The first pass left 54,097 violations, against 73,291 in run 66, whose global route came
from the work tree of run 65, and 59,038 in run 53 on the old plan. The router's reports of
places after the second and third passes were sorted by region of the outline. The arm is the
strip west of the partitions (x below 30 um), and its mouth is the part between the spine's
south and north edges (y = 180.63 to 298.08 um), where the fabric pins stand.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Region
     - Run 56, pass 2
     - Run 68, pass 2
     - Run 68, pass 3
   * - West edge, x below 2 um
     - 2,446
     - 2,361
     - 4,222
   * - Arm mouth, x from 2 to 30 um
     - 445 (whole arm)
     - 10,108
     - 9,192
   * - Spine, x from 30 to 70 um
     - 7,367 (x from 2 to 70)
     - 2,115
     - 1,238
   * - Spine, x from 70 um
     - 8,042
     - 4,234
     - 2,950
   * - Over row 0
     - 2,237
     - 24
     - 23
   * - Elsewhere (arm north and south, south strip, over row 1)
     - -
     - 311
     - 183
   * - Total
     - 20,537
     - 19,153
     - 17,808

The M7 straps that join the supply stacks (commit 9e859ef) removed the scheduler links'
violations over row 0, 2,237 in run 56 against 24 here (R14-1). The spine's violations fell by
a third a pass. The arm's mouth did not, and after the third pass the first 6 um of the fabric
band held 9,132 violations, 4,189 of them in the first 2 um. Their nets are the fabric pins'
wires and the port and hold buffers behind them, with shorts and end-of-line keep-out on M2 to
M5, as in these lines of the third report.

::

    violation type: Short
        srcs: net:fab0_req_data[417] net:net47239
        bbox = (1.7950, 290.1600) - (1.8950, 290.1780) on Layer M2
    violation type: Short
        srcs: net:net313 net:fab0_rsp_data[317]
        bbox = (1.6870, 289.7460) - (1.7150, 289.7640) on Layer M2

``net47239`` joins the port buffer ``input524`` at x = 2.2 um to the hold buffer
``hold47239`` at x = 1.5 um. Global placement put every fabric port buffer within 2 um of its
pin, and the repair stage's hold buffers for the fabric inputs joined them. After the repair
stage of run 67 the arm's fabric band held 8,592 buffers, 4,754 of them in its first 4 um
(2,981 in the first 2 um), where every pin wire also drops from M4 or M6 to M1. The fabric
inputs need hold buffers, because their minimum input delay is 0 against the mean clock
arrival, and the registers behind them are clocked later than the mean.

Two smaller groups follow. A strip from x = 24 to 32 um along the whole fabric band (about
1,900 after the third pass) lies between the arm's cells and the west edge of the port regions,
with a pair of M5 supply straps at x = 26.2 to 26.5 um, and its south end at the corner of
``u_chan3`` holds the request line buffers of ``u_fab1``'s first link. The spine's
violations lie along the pin edges of the first column's partitions (x = 30 to 170 um), mostly
end-of-line keep-out on M2.

Run 69: fabric port buffers in columns
======================================

Commit 8df661a sets the 2,278 fabric port buffers in six columns 4 um apart, at x = 1.5 to
21.5 um, after global placement, taking the pins in turn along the edge, so that each column
holds every sixth pin and the drops of neighbouring tracks lie 4 um apart (floorplan 9). The
hold buffers that the repair stage adds then follow their port buffers. The count of buffers by
2 um of x in the arm's fabric band after the repair stage is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - Run
     - 0
     - 2
     - 4
     - 6
     - 8
     - 10
     - 12
     - 14 to 28
   * - 67
     - 2,981
     - 1,773
     - 315
     - 183
     - 436
     - 312
     - 145
     - 2,447
   * - 69
     - 1,168
     - 707
     - 1,121
     - 521
     - 757
     - 582
     - 692
     - 4,585

The stage's slacks are unchanged (+4.85 ps and +7.32 ps), with 11,619 hold buffers against
11,655. The global route ends with no overflow (18.40% of the resources), and the repair on
the global routes at -12.3 ps of setup (TNS -23.0 ps) on the configuration's compression
enable into ``u_chan5`` and ``u_chan2``, and at -3.25 ps of hold after the stage's last
legalisation.

::

    port_clock: against the mean 570.2 ps after, -2.7 to 45.5 ps, median 17.7 ps
    worst slack max -12.34
    worst slack min -3.25
    tns max -22.97

The detailed route then ran on twelve threads with nothing else heavy on the host. Its first
pass left 41,971 violations in 31 minutes (run 68: 54,097 in 39 minutes) and its second 9,440
in 39 minutes (run 68: 19,153 in 50 minutes), peak 31.4 GB.

::

    [INFO DRT-0199]   Number of violations = 41971.
    [INFO DRT-0199]   Number of violations = 9440.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    575     28    367     10    523      3     52      1     50      1      2
    eolKeepOut           0   1587      0    609      0   1426      0    174      0     54      0      0

The table compares the places after the second pass of both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Region
     - Run 68, pass 2
     - Run 69, pass 2
   * - West edge, x below 2 um
     - 2,361
     - 37
   * - Arm mouth, x from 2 to 30 um
     - 10,108
     - 3,685
   * - Spine, x from 30 to 70 um
     - 2,115
     - 1,733
   * - Spine, x from 70 um
     - 4,234
     - 3,781
   * - Elsewhere
     - 335
     - 204
   * - Total
     - 19,153
     - 9,440

The columns removed the west edge's violations, and the arm's mouth kept 3,685, 1,537 of them
between x = 26 and 28 um. They stand on and just east of the M5 supply strap pair at x = 26.16
to 26.47 um, whose M2 to M5 stacks put an M4 pad on every rail, and most are end-of-line
keep-out and shorts on M4 (306 and 145), as in run 56 at the spine's west end. This strap is
the last one that the arm's wires cross before the port regions at x = 30 um, so every wire
from the arm's cells to the regions and the spine meets its pads. The arm's other straps (x =
17.7, 9.1 and 0.4 um) hold 220, 116 and 13 violations in their 2 um.

The spine's 5,514 lie along the pin edges of the first column's partitions (x = 30 to 170 um),
within 18 um of ``u_chan0``'s south edge and ``u_chan3``'s north edge, and in the corner at
``u_chan3``'s northwest (707 in x = 30 to 50 um, y = 180 to 200 um). The cell density of run
69's global route database by band of the spine is given below, in 40 um of x.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Band of the spine
     - 30
     - 70
     - 110
     - 150
     - 190 to 350
     - 390 to 550
   * - North, 18 um below row 1
     - 37%
     - 54%
     - 52%
     - 35%
     - 13 to 29%
     - 1 to 3%
   * - Middle
     - 35%
     - 33%
     - 30%
     - 16%
     - 0 to 3%
     - 0 to 1%
   * - South, 18 um above row 0
     - 46%
     - 62%
     - 58%
     - 43%
     - 5 to 28%
     - 2 to 7%

The first column's link logic and the buffers of the links that pass it stand at 52 to 62%
near the partition pins, while the middle of the spine east of x = 190 um holds almost nothing.
Global placement runs at a target density of 0.5, which packs the cells that a pin edge pulls
up to it.

The route went on to its tenth pass, each of the later passes taking 5 to 7 minutes, and was
stopped there to leave the host to the integration run. The router's counts by pass were as
follows.

::

    41971, 9440, 8199, 1494, 943, 826, 686, 647, 545, 523

After the tenth pass no violation is left in the spine east of x = 70 um, at the west edge or
at the M5 strap pair, and 494 of the 523 lie in one corner, x = 28 to 34 um and y = 180.1 to
187.0 um, at the northwest corner of ``u_chan3``. Their nets are the request beats of
``u_fab1``'s first two links (``u_fab1.g_link[0].u_req_buffer.beat_data[116]`` and its
neighbours) and the cells behind them, with shorts and end-of-line keep-out on M2 to M4 and
the partition's own obstruction. The partition's request band starts 4.00 um from its west
edge (floorplan 2.2), so the wires from the port region and the arm to its first pins meet at
that corner, beside the halo where the rows end. The fall of about 4% a pass at the end shows
that the router does not clear the corner by itself. The corner is the next cause to mend, in
the pins or the cells at the corner, before the next detailed route.

Run 70: the configuration copies kept apart
===========================================

The worst paths of the repair on the global routes in runs 67 and 69 were the configuration's
compression enable into ``u_chan5`` and ``u_chan2`` (-3.3 ps and -12.3 ps). The RTL keeps one
copy of the configuration for each column of partitions, but the top's netlist held one
enable copy, at x = 73 um beside column 0, which fed all six partitions. The synthesis log
gives the cause:

::

    Removed top 2 bits (of 3) from FF cell lcu_top.$driver$cfg_comp_enable_copy ($dff).

The three copies were written in one process, so they formed one 3-bit register, and
synthesis narrowed a register whose bits all load the same value to one flop, although the
copies carry the keep attribute. The marker and window copies were not narrowed, because
their neighbouring bits differ. Commit 499c92a writes each column's copies in a process of its
own, and synthesis now keeps 225 copy flops instead of 223 (a three-cell test case gave 13
flops before and 15 after). The behaviour is unchanged. This is a change to ``rtl/`` after the
freeze, with this run as its reason.

Run 70 made the top again from synthesis at that commit, to its global route, in a separate
work tree on run 62's partition views. Its figures are given below beside run 69's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 69
     - Run 70
   * - Top cells after synthesis
     - 36,485
     - 36,480
   * - Repair stage: setup, hold, hold buffers
     - +4.85 ps, +7.32 ps, 11,619
     - +5.72 ps, +7.61 ps, 11,729
   * - Global route before its repair: setup, TNS, hold
     - -122.9 ps, -3.75 ns, -14.1 ps
     - -180.9 ps, -3.18 ns, -10.8 ps
   * - After the repair on the global routes: setup, TNS, hold
     - -12.3 ps, -23.0 ps, -3.25 ps
     - -9.9 ps, -65.7 ps, +1.18 ps
   * - Overflow
     - 0
     - 0

The compression enable no longer appears among the failing endpoints. Run 70's worst paths are
the response data registers of ``u_fab1`` (-9.9 ps on ``u_fab1.rsp_data_ungated[319]``) and
``u_chan5/cpl_credit`` (-3.4 ps). Hold is met after the stage's last legalisation. The
synthesis netlist differs from run 69's in a few hundred mapped cells, so the placement and the
worst paths moved with it, and the setup at global route stays within 13 ps of the period in
runs 67, 69 and 70.

The port clock step put the fabric input registers at -0.2 to 63.4 ps after the mean in run 70,
past the port register window of 46.9 ps, against at most 45.5 ps in run 69. A limit on each
leaf driver's buffers by the latest register of its group (run 71) gave exactly the same
figures, so the late registers are not those of a leaf given too many buffers. The cause was
not traced, and the change was not kept.

Run 72: placement at a density of 0.35
======================================

Global placement of the top runs at a target density of 0.5, which packed the first column's
link logic to 52 to 64% within 18 um of its partition pins in runs 69 and 70, while the middle
of the spine east of x = 190 um stayed almost empty. Run 72 placed run 70's netlist at a
target of 0.35 (commit 9eec3e1) and took it to its global route in a separate build folder on
three threads. The cell density by band of the spine after the repair stage is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Band, x from 70 to 150 um
     - Run 70, 70 um
     - Run 70, 110 um
     - Run 72, 70 um
     - Run 72, 110 um
   * - North, 18 um below row 1
     - 54%
     - 53%
     - 38%
     - 38%
   * - South, 18 um above row 0
     - 64%
     - 58%
     - 47%
     - 44%

The repair stage ends at +4.09 ps of setup and +7.57 ps of hold with 11,140 hold buffers
(run 70: +5.72 ps, +7.61 ps, 11,729). The global route has no overflow (18.24% of the
resources), the port clock step puts the fabric input registers at -1.4 to 33.8 ps after the
mean, inside the window, and the repair on the global routes ends as follows.

::

    [INFO RSZ-0038] Inserted 319 buffers in 241 nets.
    [INFO RSZ-0032] Inserted 118 hold buffers.
    worst slack max -0.11
    worst slack min 5.03
    tns max -0.11

The one failing endpoint is a clock gate enable (``_54222__clone3/ENA``, -0.11 ps). This is the
closest that the top has come to the period at global route. Run 72 has no detailed route yet.

What was not run
================

No detailed route of the top reached its end, so the top has no routed database, ECO, GDS,
extraction or sign-off on the current plan, and flat timing, the IR sum and the chip rules were
not run again. Run 69's detailed route carries the netlist before commit 499c92a and the
placement density of 0.5; runs 70 and 72 were taken only to their global route. Runs 70 to 72
ran in a separate build folder beside run 69's route, run 72 on three threads where the flow
pins four, so its figures are the flow's but need not equal a run of ``make`` to the digit. No
sign-off command ran this time on either level, and the partition is as signed off in run 63.
