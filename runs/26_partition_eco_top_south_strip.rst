==================================================================================
Runs 26 to 29: the partition's ECO routed whole, and a south strip for the top
==================================================================================

The machine had been replaced again, so run 26 rebuilt the partition from committed files:
``make lcu_channel-route`` at commit b1a0738, which gives the scheduler inputs a minimum
delay of 60 ps in the partition's constraints, then ``make lcu_channel-eco`` and
``make lcu_channel-final`` at commit 2882c84, and the sign-off command on the result. The
synthesis is that of runs 24 and 25 (81,748 cells). The top was run by hand with the flow's
stage scripts in separate work trees, with the partition's abstract from its scan stage and
its timing views from its global route stage (``flow/lcu_channel/abstract.tcl``, one corner
a session): run 26 with the south pins spread over each column, run 27 with the pins on the
tracks nearest their partition pins, and runs 28 and 29 with a strip of top rows along the
south edge (30 and 32 rows).

Partition
=========

The figures of run 26 at SS, with SS and FF in the repair stages, are given below.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Stage (run 26)
     - Setup WNS
     - Hold WNS
     - Notes
   * - repair
     - +6.96 ps
     - +7.37 ps
     - 11,124 hold buffers (run 25: 11,532)
   * - global route and its repair
     - +3.98 ps
     - +1.40 ps
     - no overflow
   * - detailed route
     - -
     - -
     - 33,774, 5,308, 4,328, 115, 1, 0 violations; 1 h 13 min on 12 threads, 33.8 GB
   * - ECO stage, extracted, before its edits
     - -0.40 ps
     - +3.37 ps
     - TNS -0.40 ps; its repairs then counted 11 slew pins, 10 setup and 80 hold endpoints
   * - ECO route, extracted
     - +5.94 ps
     - +1.52 ps
     - 0 violations; 4 clock gate SE pins at 320.3 to 320.9 ps against 320 ps

The 60 ps minimum on the scheduler inputs took 408 hold buffers out of the partition. The
input ``sch_rd_data[120]`` now passes one buffer to ``u_link_in`` (76 ps at SS), and the
partition's SS view asks the top for an arrival at least 152 to 178 ps after its clock pin,
which the top's tree, 241 ps later at the partition's registers, gives by itself.

The ECO stage made 32 gate copy splits, 13 slew buffers on 11 nets, 28 resizes and 88 hold
buffers (161 cells, 351 nets touched). Its first route (commit 027f872) stopped as in run
25:

::

    Error: _048309_ 2 pin not visited #guides = 7
    Error: checkConnectivity break, net rsp_credit
    Segmentation fault

with 17,872 nets whose pins were not reached and 4,433 broken nets after the router's first
pass. Run 25's record took the cause for guides missing from the routed database. A probe
of ``route.odb`` found guides on all 100,692 signal nets, and the ECO had restored the global
route stage's guides before its incremental global route, so the guides were not the cause.
That global route changed the guides of 4,005 nets, against 351 touched, but the router
itself did not route incrementally: it assigned tracks for all nets (502,239 vertical
wires) and routed the whole partition over the kept wires of the untouched ones. The ECO stage
now removes every signal wire after its edits (100,442 nets) and the router routes the whole
partition on the guides (commit 2882c84). That route ended with 0 violations in 1 h 17 min on
12 threads (33.9 GB), and the extracted slack rose from -0.40 ps to +5.94 ps.

The final stage's own report gives -258.5 ps of setup: ``flow/final.tcl`` reports without
the false path on ``scan_en`` that the other stages set for the flow, so its worst paths are
the shift-mode enable paths. This was seen and left as it is.

Sign-off
========

``signoff run signoff/lcu_channel.toml --record -j 8`` on the final stage of commit 2882c84
ended as follows:

::

    OPEN  electrical   11 of 13 items passed, 1082 s
            fail slew/func/FF: 4 pins over; worst _140633__clone7_split/SE 0.3209 ns (at most 0.32)
    FAIL  slack        42 of 43 items passed, 1095 s
            fail pending/*: nothing fails under the pending row lcu_channel:slack: remove the row
    SIGNOFF FAIL lcu_channel (not signed off): 24 passed; failed: size, slack, clocks; open: electrical

Size, slack and clocks failed only on their pending rows, which the run showed stale, and
the rows were removed. The figures are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Run 26
     - Run 21
   * - Cells, buffers and ties aside (at most 78,000)
     - 77,934
     - 78,004
   * - Setup at SS, hold at SS, TT and FF
     - +5.6 ps, +1.8 ps
     - -15.4 ps, +2.1 ps
   * - Clock pin slew at TT (at most 60 ps)
     - 47.1 ps
     - 68.7 ps on 8 pins
   * - Slew (at most 320 ps)
     - 4 pins at FF, 320.3 to 320.9 ps
     - 28 pins at SS, 34 at FF
   * - Port register skew, clock latency and skew at SS
     - 19.8 ps, 262.7 ps, 40.4 ps
     - -
   * - Static IR drop
     - 0.76% (VSS), 0.72% (VDD)
     - -
   * - Power
     - 36.6 mW
     - -

The four pins over the slew limit are clock gate SE pins on the scan enable's tree, all driven
by one BUFx16f (``wire33685``). A swap of that driver to the SLVT flavour in the final stage
(commit 3efa8d2) left no pin over the limit in the flow's own report at SS and FF, but the
swap needed an extraction before the database and the DEF were written, which drops the
router's patches. The second sign-off run then found the GDS broken:

::

    FAIL  lvs          6 of 7 items passed, 558 s
            fail gds/wires: 19 wires, vias or pins of the database are missing from the GDS
    FAIL  drc          2 of 7 items passed, 1275 s
            fail rule/V1.M2.EN.2: 19752 of 'enclosure of V1 by M2 on one side : 5nm'

That run was stopped before its end and recorded nothing, and the swap was taken out again.
The electrical row stays in ``signoff/pending``. The swap has to run in a session of its own
on the written final database, without extraction, which was not done for lack of time.

Top
===

The top's repair stage and global route in the four runs are given below. Setup and hold are
at SS with placement parasitics and the partition's global route views. The overflow is the
number of gcells in the router's congestion report.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Run, south pins
     - Setup WNS
     - TNS
     - Hold WNS
     - Global route overflow (gcells)
   * - 26, spread
     - -35.7 ps
     - -2.89 ns
     - +7.9 ps
     - 4,315 at iteration 5, 1,610 at 15, 340 at 35, 313 at 45; stopped
   * - 27, nearest tracks
     - -78.2 ps
     - -4.60 ns
     - +7.1 ps
     - 10,041 at iterations 5, 10 and 15; stopped
   * - 28, spread, 30-row strip
     - -26.1 ps
     - -0.26 ns
     - +7.8 ps
     - 404 at 5, 23 at 15, 7 at 30, 3 at 45 and at the end
   * - 29, spread, 32-row strip
     - -32.6 ps
     - -0.18 ns
     - +7.8 ps
     - 255 at 5, 35 at 15, 9 at 30, 3 at 50 and at the end (total overflow 3)

Run 26 was stopped at its 45th congestion iteration to leave memory to the partition's ECO
route (40.8 GB). Its overflow was nearly all horizontal over row 0 within 60 um of the south
edge, on the scheduler links (``sch0_rd_data`` and ``sch3_rd_data`` most), with capacity 0:
the top has only M7 over a partition, and M7 runs north-south, so a link cannot turn there,
while the router turned the links near their south pins. The south pins of a column are
spread over 145 um and the partition pins that they serve lie within 87 um. Run 27 put each
pin on the usable track nearest its partition pin (at most 5.4 um away). That put two links
on each partition pin's column of gcells, more than its M7 tracks, and the overflow rose
sixfold, so the change was taken back (commit 855557d). Runs 28 and 29 add a strip of top rows
along the south edge, taken from the spine's height, which gives the turns M2 to M6 beside the
pins and gives the port buffers rows there. Run 28's global route ended with a total overflow
of 8 (M6 5, M7 3) in 3 gcells, all in the first gcell column over the west edge of a
partition (x = 30.21 um), none in the spine or over row 0. The review of the change (R8-1 to
R8-6) asked for 32 rows, one M8 strap pitch, so that row 1, the straps and the outline stay
where they were; that is run 29 (commit 52953e1).

The strip also improves timing at the repair stage, because the scheduler links' port buffers
now stand beside their pins. Run 26's worst paths were the row 1 scheduler write data outputs
(-35.5 ps on 104 endpoints of ``sch2_wr_data``) and the row 1 read data inputs (-33.6 ps);
run 28's are the write data outputs of both rows (-26.1 ps on 22 endpoints), and every
scheduler input meets. On those outputs the partition's own path from its register to the
pin takes 278 ps of its 308 ps share at SS, with an SDFHx1, an inverter and two BUFx2 cells,
because the partition's budget leaves it that room.

Setup is not yet near the period at the global route. Run 29's global route ends with a total
overflow of 3 (M6 1, M7 2), but timed on its routes, before the stage's repair, it gives:

::

    [INFO GRT-0303] Global routing runtime = 00:40:51
    worst slack max -1458.81
    worst slack min -11.88
    tns max -10528.78

Run 28 gave -1,141.7 ps (TNS -8.50 ns) at the same point. A first pass of the global route
alone (``-congestion_iterations 0``) on run 29's repair database gives -107.9 ps (TNS
-3.55 ns), with the counter read select into ``u_cfg_cdc.read_data`` as its worst path (a
BUFx6f driving 41 fF to 18 sinks, then 298 ps to an OA222x2). The congestion iterations
therefore lengthen some nets by far more than they remove overflow, presumably by detours
around the capacity-0 gcells over the partitions; those paths were not read. Both runs were
still in the stage's repair (``repair_design`` over 68,990 nets) when this record was
written, and their databases were not saved.

Not run
=======

The top's detailed route, ECO, GDS and sign-off; flat timing at SS and FF; the IR sum; the
chip rules on the routed partition; gatesim on the rebuilt netlists; the partition's timing
views from its final stage for the top (the top used those of its global route stage).
