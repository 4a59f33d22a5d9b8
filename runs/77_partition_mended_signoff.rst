===========================================================================
Runs 77 and 78: the mended partition to sign-off, the top on its routes
===========================================================================

Run 77 is the partition on the mended RTL (commit b39dadd) taken from run 74's global route to
its final stage, its timing views and its sign-off, on the committed flow. Run 78 is the top
on the timing views of run 77's routed partition before its ECO stage, with two changes of
the top's flow, taken to its global route and into its detailed route in a separate build
folder.

Run 77: partition route, ECO and second route
=============================================

``make lcu_channel-final ROUTE_THREADS=12`` started at the route stage, since every earlier
stamp was unchanged. The router gave run 75's counts in its first three passes and reached no
violation after six, in 93 minutes with a peak of 34.4 GB. The ECO stage read the extracted
routes at -18.5 ps of setup (TNS -93.6 ps) and -8.8 ps of hold, split 34 clock gate copies
with far sinks, and added 21 slew buffers, 30 resized cells and 100 hold buffers. Its whole
new detailed route took eight passes and 100 minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Router violations by pass
   * - route
     - 34,732, 5,867, 4,595, 144, 7, 0
   * - eco_route
     - 35,012, 5,665, 4,392, 131, 2, 1, 1, 0

The final stage reports the figures below from its own extraction. Its slew step moved three
drivers to the fastest flavour for 61 pins over 310 ps.

::

    worst slack max -5.98
    worst slack min 3.01
    tns max -14.71
    _139934__clone6/SE                    320.00  425.62 -105.62 (VIOLATED)

Run 77: sign-off
================

``signoff run signoff/lcu_channel.toml --record -j 3`` judged run 77's final layout in 82
minutes. The bench, coverage, equivalence, LVS, DRC, routing, placement, crossings, gate
simulation, power, grid and IR checks pass, 25 in all. Two checks fail, and the mutant check
stays open on its pending row (run 76):

::

    SIGNOFF FAIL lcu_channel (not signed off): 25 passed; failed: slack, electrical; open: mutants

The failing items are these:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/FF: 44 pins over; worst _139934__clone6/SE 0.4256 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.005979 ns (at least 0), u_stage.begin_slot[0]$_DFFE_PP_/QN
                 to _139906__clone1/ENA; 3 of 38559 endpoints miss, by 0.01471 ns in all

The shift mode, which now leaves ``scan_en`` free, passes setup and hold at every corner, so
``scan_en`` is timed and met in sign-off at this level. Hold passes in both modes.

The slew misses are the test enable pins (SE) of clock gate copies. One scan enable buffer
(``wire35385``, BUFx16f) drives 83 SE pins spread over about 38 x 56 um. Its output slew is
23 ps, and the wire to the far pins takes them to 389 ps on the extracted routes before the
ECO and to 425 ps after its second route. The ECO's slew repair left them. By the stage's
script and log, the gate split joins each new copy to its gate's enable nets, and a net that
an edit changes is then estimated from placement, where its slew stays under the limit; this
was not traced inside the repair. Repairing slew before the
split, on the extracted values, was tried on a copy of the stage: it replaced the driver and
left all 83 pins on one buffer, so that change was not kept. The net has to be split by
location, as the gate copies are, and the three clock gate enables that miss setup need the
same ECO round. Neither was done, since a new ECO means another whole detailed route of the
partition (100 minutes) and a new sign-off.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 63 (RTL before the mends)
     - Run 77, flow
     - Run 77, sign-off
   * - Setup, SS
     - +5.6 ps
     - -5.98 ps
     - -5.98 ps
   * - Hold
     - +1.8 ps
     - +3.01 ps
     - +3.0 ps at FF
   * - Worst slew
     - 0.3189 ns (run 30)
     - 0.4256 ns
     - 0.4256 ns at FF
   * - IR drop
     - 0.76%
     - -
     - 0.78%
   * - Mutants, all
     - passed
     - -
     - 25 of 30 (open)

The project's own checks on the same layout: ``make scan-shift-lcu_channel`` flushes all 20
chains (983 shift cycles), ``make targets-lcu_channel`` passes (SLVT 12.5%, start utilization
51.8%), and ``make chip-rules-lcu_channel`` fails with 739 violations, the trunk shapes off M5
and M6 that it counted in runs 30 and 62 (773).

Run 78: the top on the routed partition
=======================================

The partition's timing views were written from run 77's routed database and the extraction
that its ECO stage read, one session a corner, into a separate build folder. The top was
laid out there from its floorplan to its global route on four threads, with two changes.

A placement blockage of 10 x 8 um now covers the rows over ``u_chan3``'s first request pins
(floorplan 9), where run 69's router left 494 of its last 523 violations. Legalisation
moved 22 of port 1's cells out of their region, and the stages ran as before.

The repair on the global routes repaired only the worst endpoint (``-repair_tns 0``). On these
views it ended at -66.3 ps: 435 response registers of ``u_fab0`` share the buffer tree of
``fab0_rsp_ready``, whose last buffer (BUFx10) drives 108 loads, and the worst path reads
152 ps there and 117 ps in the gate behind it. With every failing endpoint repaired
(commit 922e72e) the stage ends at -21.1 ps (TNS -58 ps) on the credit count of ``u_fab0``'s
link 2, after the legalisation that follows hold repair, with hold +4.9 ps and no overflow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 72
     - Run 78, worst only
     - Run 78, all endpoints
   * - Repair stage: setup, hold
     - +4.1 ps, +7.6 ps
     - +4.0 ps, +6.7 ps
     - +4.0 ps, +6.7 ps
   * - Global route before repair: setup, hold
     - -110.9 ps, -30.3 ps
     - -102.8 ps, -5.4 ps
     - -102.8 ps, -5.4 ps
   * - After the repair: setup, TNS, hold
     - -0.1 ps, -0.1 ps, +5.0 ps
     - -66.3 ps, -6.49 ns, +4.9 ps
     - -21.1 ps, -0.058 ns, +4.9 ps
   * - Overflow
     - 0
     - 0
     - 0

The detailed route ran on ten threads beside the partition's sign-off, under a guard that
stops it when the host's free memory falls below 2.5 GB. The guard stopped it 17 minutes
into its first pass, while a copy of the partition's ECO stage also ran, and again 12 minutes
into its second pass, during the sign-off. Started again in between, its first pass took 42
minutes with a peak of 27.6 GB and left 33,830 violations, against 41,971 after run 69's first
pass. No report of places is written after a first pass, so the corner that the blockage
covers is not yet judged.

::

    [INFO DRT-0199]   Number of violations = 33830.

What was not run
================

- No second ECO round of the partition, so its slew and setup misses stand.
- The top's detailed route was not taken to its end, so the top has no ECO, GDS or sign-off
  on the mended partition, and flat timing, the IR sum and the chip rules were not run again.
- The top read the views of the routed partition before its ECO, not the final views, which
  the ECO's hold buffers and gate copies change inside the partition.
- The top's stages ran outside make, in a separate build folder and with the router on ten
  threads instead of twelve, so the flow on ``make`` may differ in detail.
