==================================================================================
Runs 81 and 82: stronger split drivers, and the top on the partition's final views
==================================================================================

Run 81 takes the partition (RTL of commit b39dadd) from run 77's routed database through the
ECO stage of commit 2523362, a whole new detailed route, the final stage and the timing views,
on ``make lcu_channel-final abstract ROUTE_THREADS=12``. Run 82 is the top from its floorplan
on run 80's final views, made by the committed top flow in a separate build folder.

Run 81: the partition
=====================

Run 80's sign-off left two group buffer inputs over the slew limit, behind a BUFx2 that the
ECO's net split left driving three group buffers up to 55 um away. Commit 2523362 gives such a
split a stronger driver: when the driver and its group buffers span more than 24 um, a buffer
driver moves to BUFx6f of its flavour, and any other driver gets a BUFx6f beside it that
drives the group buffers.

The stage split the same 58 nets with 365 buffers, sized 16 drivers (among them ``place20305``
of run 80, and BUFx2, BUFx4f and BUFx5 drivers of other splits) and added 10 root buffers
beside flops and gates. 647 cells were new or changed, against 623. The detailed route
reached no violation after seven passes in 98 minutes, with a peak of 34.3 GB; its first
pass shared the host with the top's stages of run 82.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Router violations by pass
   * - eco_route, run 80
     - 34,832, 5,744, 4,365, 164, 11, 0
   * - eco_route, run 81
     - 35,014, 5,806, 4,282, 141, 2, 2, 0

The final stage's extraction gave:

::

    worst slack max 2.13
    worst slack min 2.26
    tns max 0.00
    eco_slew_buf_203/A                    320.00  324.65   -4.65 (VIOLATED)
    eco_slew_buf_202/A                    320.00  321.95   -1.95 (VIOLATED)

``net20305`` is no longer over the limit, but the same pattern stands on ``net20408``, a
clock gate enable of ten sinks split into three groups. Its driver is now a BUFx6f, whose
output slew is 28 ps, and the far group buffer inputs see 330 ps on the routed extraction at
SS, and 325 ps after the final stage moved the driver to SLVT. The wire is the cause, not the
driver: the net spans 55 um from (148, 61) to (134, 20) um and carries 31.8 fF of wire, and
its far pins see 106 ps of wire delay (the falling edge on the final database):

::

    Fanout    Cap   Slew  Delay   Time   Description
         3   34.8   28.3   45.1  651.8 v place20408/Y (BUFx6f_ASAP7_75t_SL)
                   318.5  105.8  757.7 v eco_slew_buf_203/A (BUFx4f_ASAP7_75t_L)

A stronger driver does not shorten that wire. The split needs a second level instead: group
buffers that lie more than 24 um from their driver are grouped again by location, with a
buffer for each group, so that no net of the split spans more than 24 um.

Run 81: sign-off
================

``signoff run signoff/lcu_channel.toml --record -j 5`` judged run 81's final layout in 47
minutes, after two starts beside the top's detailed route had been stopped when the host ran
short of memory:

::

    SIGNOFF OPEN lcu_channel (not signed off): 26 passed; open: mutants, electrical

Setup is +2.1 ps at SS and hold +2.3 ps at FF, in both modes; in the shift mode, with
``scan_en`` free, its setup slack is +4.13 ns. The electrical check found the two group buffer
inputs of the flow's report, in both modes at SS, and stays open on its rewritten row:

::

    fail slew/func/SS: 2 pins over; worst eco_slew_buf_203/A 0.3246 ns (at most 0.32),
         eco_slew_buf_202/A 0.3219 ns (at most 0.32)

At TT and FF the worst slew is 0.3163 ns and 0.3139 ns, under the limit. LVS, DRC, routing,
equivalence, crossings, gate simulation, power, grid and IR drop (0.78% on VSS, 0.73% on VDD)
pass. The mutant check stays open on its row (25 of 30, run 76).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 77, sign-off
     - Run 80, sign-off
     - Run 81, sign-off
   * - Setup, SS
     - -5.98 ps
     - +0.99 ps
     - +2.1 ps
   * - Hold, FF
     - +3.0 ps
     - +0.90 ps
     - +2.3 ps
   * - Worst slew (limit 0.32 ns)
     - 0.4256 ns at FF, 44 SE pins
     - 0.3437 ns at SS, 2 buffer inputs
     - 0.3246 ns at SS, 2 buffer inputs
   * - IR drop
     - 0.78%
     - 0.78%
     - 0.78%
   * - Cell area
     - 15,043 um2
     - 15,085 um2
     - 15,087 um2

The project's own checks on the same layout: ``make scan-shift-lcu_channel`` flushes all 20
chains (983 shift cycles), ``make targets-lcu_channel`` passes (SLVT 12.5%, start utilization
51.8%), and ``make chip-rules-lcu_channel`` fails with 760 violations, the trunk shapes off M5
and M6 that it counted before (752 in run 80). The picture ``runs/lcu_channel_routed.png`` is
run 81's GDS.

Run 82: the top on the partition's final views
==============================================

Run 82 made the top from its floorplan with the committed top flow (unchanged since commit
a5c2a87) on run 80's final partition views, in a separate build folder, and routed it in
detail on ten threads. Run 81's LEF is the same file as run 80's (the LEF comes
from the stitched placement), and its timing views differ only in the values of their arcs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Run 78 (views of run 77's routes)
     - Run 82 (run 80's final views)
   * - Repair: setup, hold
     - +4.0 ps, +6.7 ps
     - +5.9 ps, +6.6 ps
   * - Global route, before its repair: setup, hold
     - -102.8 ps, -5.4 ps
     - -102.6 ps, +1.7 ps
   * - After the repair on the global routes: setup, TNS, hold
     - -21.1 ps, -58 ps, +4.9 ps
     - +7.0 ps, 0, +5.0 ps
   * - Overflow
     - 0
     - 0

On the final views the repair on the global routes meets setup and hold. Its worst
endpoint is again ``u_fab0.g_link[2].u_req_buffer.credit[5]``, at +7.0 ps instead of -21.1 ps.

The detailed route left 33,118 violations after its first pass (run 78: 33,830, run 69:
41,971), and then 5,918, 4,376 and 1,059. It was stopped in its fifth pass, 117 minutes in,
to leave the host to the partition's sign-off. Of the 1,059, 967 lie in x = 20 to 40 um and
y = 176 to 196 um, the northwest corner of ``u_chan3``, as in run 69 (494 of 523 after ten
passes). Most are end-of-line keep-out and shorts on M2 to M4 of the request beats of
``u_fab1``'s first links (``u_fab1.g_link[0].u_req_buffer.beat_data``).

The rows over that corner have been kept free of cells since run 78 (x = 28 to 38 um, y =
180.6 to 188.6 um). The legaliser moved the cells out of that box to its edges, so the cell
density of the global route database by 4 um bin is highest right beside it:

::

    x (um)    16    20    24    28    32    36    40
    y 188    49%   59%   52%   69%   66%   35%   46%
    y 184    44%   59%   82%    0%    0%   56%   44%
    y 180    51%   55%   68%    0%    0%   19%   35%

The 128 beat registers of ``u_fab1``'s first link stand mostly in the arm, 90 of them at x =
8 to 28 um and y = 168 to 196 um, beside the fabric port's pins on the west edge, while the
partition's pins for those beats lie at x = 34.1 to 52.6 um on its north edge (y = 180.5 um).
So about ninety beat wires run east over the corner, on M2 to M4 among the cells that the
free box pushed to 68 to 82%, and turn down into the pins. A free box does not clear that
pinch. The next change is to give those wires room at the corner, on layers above M4 or with
fewer cells in their path, and to judge it at global route before another detailed route.

What was not run
================

The partition's split was not given its second level, since another ECO round and detailed
route would not have ended with the top's route on the host. The top's route was not run to
its end, and the top has no final stage, GDS or sign-off from this run. The hand-off views
were not made again, and flat timing and the IR sum were not run.
