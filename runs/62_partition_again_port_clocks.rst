====================================================================
Runs 62 to 67: the partition made again, fabric input clocks delayed
====================================================================

The host of runs 56 to 61 was replaced while the partition's sign-off (run 59) and the top's
global route (run 61) were running, and its build folder went with it. Run 62 makes the
partition again from synthesis in the main build folder, and run 63 signs it off. Runs 64 and
65 are the top in a separate work tree, made while the partition was routed, run 66 is the
detailed route of run 65's global route, and run 67 the committed flow of the top on the
partition's final views.

Run 62: the partition from synthesis
====================================

``make lcu_channel-final abstract`` at commit 1ecfd21, whose partition inputs are those of
commit d848cb5 (run 59), ran alone on the host for its detailed routes (twelve threads). The
flow runs at a fixed thread count, and every figure below equals run 59's.

::

    route:      33774, 5308, 4328, 115, 1, 0 violations by pass
    eco:        -0.40 ps setup, +3.37 ps hold before its own route
    eco_route:  33993, 5483, 4220, 90, 4, 3, 3, 0 violations by pass

The final stage gives +5.64 ps of setup at SS and +1.76 ps of hold with no negative slack,
and its timing views were written one corner a session.

Run 63: partition sign-off
==========================

``signoff run signoff/lcu_channel.toml --record -j 5`` on run 62's build (45 minutes) gives
the verdict that run 59's cut-off run did not.

::

    SIGNOFF PASS lcu_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup_slack_ns=0.005639 hold_slack_ns=0.001756 synth_cells=81746 die_area_um2=28420
    Percentage drop  : 0.72 % (VDD), 0.76 % (VSS)

Every figure that it records equals run 30's, except the power, 36.6069 mW against 36.6072
mW. The mutant check passed with six survivors, two of them in control logic (``u_rtrack.new_busy``
inverted and ``u_resp.turn`` stuck at 0).

Runs 64 and 65: the top's fabric input registers against the mean
=================================================================

Run 64 is the top at commit 1ecfd21 in a work tree. Its floorplan, grid, placement and scan
stages read the partition's placement views (from run 62's scan stage), and its tree and later
stages the partition's views of its global route stage, so that the top's global route could
be read before the partition's final views existed. Its figures are therefore near those of
the committed flow, not equal to them.

Run 58 had read its worst path as a capture clock 56 ps before the port's launch reference.
Run 64's global route shows how that divides. The top's 14,583 registers arrive at a mean of
578.8 ps (late arrival, SS), and the 2,456 registers behind the fabric inputs lie from 18.6 ps
before it to 14.8 ps after it, with a median 1.9 ps before it. The rest is the 5% early
derate, which a setup check applies to the capture clock and not to the mean from which the
input delay counts. A fabric input register at the mean therefore loses about 27 ps of the
port's budget to the derate alone, and one at the early end of the spread another 19 ps.

Run 65 takes run 64's global route, puts delay buffers ahead of the leaf drivers of those
registers until their median lies 20 ps after the mean (``flow/lcu_top/port_clock.tcl``,
commit 2e0a1c4), routes them incrementally and runs the repair on the global routes of
``groute_repair.tcl`` in a new session. The first buffer measured 29.1 ps, and 136 BUFx4 went
ahead of 161 leaf drivers.

::

    port_clock: 2456 fabric input registers on 161 leaf drivers, 136 delay buffers of 29.1 ps
    port_clock: against the mean 578.8 ps before, -18.6 to 14.8 ps, median -1.9 ps
    port_clock: against the mean 582.7 ps after, -5.0 to 29.1 ps, median 17.2 ps

The registers now lie inside the port register window of 5% of the period (46.9 ps) on both
sides. The table compares the two runs on the same global route (SS and FF in one session).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 64
     - Run 65
   * - Repair stage: setup, TNS, hold
     - -17.5 ps, -0.19 ns, +7.0 ps
     - (same database)
   * - Global route before its repair: setup, TNS
     - -173.1 ps, -8.39 ns
     - -114.7 ps, -1.72 ns
   * - After the repair on the global routes: setup, TNS, hold
     - -27.3 ps, -0.10 ns, +0.2 ps
     - -8.8 ps, -0.02 ns, +5.1 ps
   * - Buffers and hold buffers of that repair
     - 598 and 105
     - 501 and 207
   * - Overflow
     - 0
     - 0

Run 64's worst paths after the repair were the response buffers of ``u_fab1`` loaded from
partition 2 (-27.3 ps on ``u_fab1.g_link[2].u_rsp_buffer.head_data[476]``). Run 65's are
the partition inputs ``u_chan5/cfg_comp_enable`` (-8.8 ps) and ``u_chan5/rsp_credit``
(-6.4 ps). The step was placed at the end of ``groute.tcl``, because the repair in the same
session stopped on the edited routes with ``[ERROR EST-0104] inconsistent parasitics state``,
also after the routes were estimated again.

Run 66: the first detailed route of the new supply straps and pins
==================================================================

Run 66 routed run 65's global route in detail with eight threads. It was started beside run
63's sign-off, and the host's memory stopped it in its first pass, 43 minutes in, at 80% of
the pass with 58,139 violations (run 53's first pass ended at 59,038 on the old plan):

::

    Completing 80% with 58139 violations.
    elapsed time = 00:43:10, memory = 26105.38 (MB).
    Out of memory: Killed process 19711 (openroad.bin) total-vm:30117996kB, anon-rss:29452028kB

The sign-off's own sessions took about 10 GB at the same time. The route was started again
after the sign-off, beside run 67 and a CI run, and finished its first pass in 57 minutes
(peak 28.3 GB) with 73,291 violations, against 59,038 after run 53's first pass on the old
plan. The router's table after that pass is given below.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   2023      0   1194      0    364      0    278      0
    EOL                  0   2651      0   1225      0   1176      0    277      0    119      0     27
    Metal Spacing        8   1943      0   3441      0   1717      0    501      0   1024      0    904
    Recheck             16   4052      0   2679      0    822      0    250      0    105      0     25
    Short                0   9461    643   3953     79   5707     52    402     45    743     20     76
    eolKeepOut           0  11541      0   4631      0   7114      0   1331      0    576      0     96

The router writes its report of places from the second pass on, and the route was stopped
during that pass to leave the session's end free, so it is not known where the first pass's
violations lie. M7 has 96 end-of-line keep-out violations against run 56's 807 after two
passes, but a first pass and a second are not alike, and the comparison by place that R14-1
and R14-3 ask for is still to be made.

Run 67: the committed flow of the top on the final partition views
==================================================================

Run 67 is ``make lcu_top-groute`` in the main build folder at commit 2e0a1c4, on run 62's
final partition views, beside run 66. Its floorplan and repair stage equal run 61's (569 and
570 pins of port 0 over 1,621 clear tracks, +4.85 ps and +7.32 ps after 11,655 hold buffers).
Its global route ended with no overflow (18.56% of the resources used), and the fabric input
registers moved from a median at the mean to 19.0 ps after it (131 delay buffers of 28.3 ps,
-0.4 to 41.7 ps after the mean, inside the 46.9 ps window).

::

    port_clock: against the mean 565.3 ps before, -17.8 to 34.9 ps, median 0.0 ps
    port_clock: against the mean 569.1 ps after, -0.4 to 41.7 ps, median 19.0 ps
    worst slack max -3.30
    worst slack min -2.15
    tns max -4.87

Before its repair the global routes gave -187.1 ps and a TNS of -4.19 ns, and after it -3.3 ps
of setup, a TNS of -4.87 ps and -2.15 ps of hold, with 780 buffers and 852 hold buffers. The
two setup misses are the configuration's compression enable into ``u_chan5`` and ``u_chan2``
(-3.3 ps and -1.6 ps). Hold was met before the legalisation at the end of the stage ("No hold
violations found") and missed by 2.15 ps after it, as in run 60. This is the closest that the
top has come to the period at global route, and within the 47 ps that the closure plan asks
before a detailed route.

What was not run
================

Runs 64 and 65 read the partition's placement and global route views, not its final ones, and
no sign-off command ran on them or on run 67. Hold at FF was repaired in the two-corner
session only, and the hold miss that run 67's legalisation leaves is not yet mended. No
detailed route of the top has finished on the new plan.
