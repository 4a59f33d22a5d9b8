======================================================================
Runs 37 to 43: the top's links start at registers
======================================================================

Runs 37 to 43 are the top, run by hand with the flow's stage scripts in separate work trees
and build folders (four to eight threads a stage, twelve for the detailed route). From run 38
on, the top reads the partition's abstract from its scan stage and the timing views that
``make abstract`` writes from the signed-off partition's final database (run 30), one corner
a session; runs 31 to 36 had read views of the partition's global route stage.

Run 37: a resistance-aware global route (stopped)
=================================================

Run 33's worst nets run 100 to 146 um between repeaters with 45 to 96 ps of wire delay a
segment, about 50 ohm a micron, which is the resistance of M2 and M3 in the platform's layer
values, against 12 on M6 and M7. The router's ``-resistance_aware`` option with
``-critical_nets_percentage 20`` was tried on run 33's repair database (commit ba54230,
``flow/lcu_top/groute.tcl`` with the two options added by hand). Its congestion iterations ran
at the pace of run 33's up to the 27th, which then did not end in 25 minutes on one thread,
and the run was stopped. The option is not used.

The RTL change (commits 9ed9a48 and 097e410)
============================================

Run 33's worst paths at its global route each had their logic at the far end of a link
of up to 340 um along the spine (the link buffers stand near their port, 6.1 of the
specification):

* ``u_chan5/wreq_data`` (-69.6 ps): 245 ps of beat select, then 310 ps of wire;
* ``u_chan2/cfg_window`` and ``u_chan5/cfg_window`` (-59.4 and -52.8 ps): 562 ps of wire
  from ``u_cfg_cdc.shadow_window`` to six partitions;
* 74 clock gate enables of the read data lines behind ``u_chan5/rsp_valid`` (-46.9 ps);
* the ports' registered ready (-55.5 and -56.8 ps) and the credit counters (-46.3 ps) behind
  the partitions' credit pulses.

The top's RTL now starts every link at a register on the side that sends and lets a late
pulse only select: the write buffer sends each beat from a beat register (beats 1 to 3 stay
in the line register, so the flop count is unchanged); a read data quarter is loaded in every
cycle in which its line expects it, with or without a beat, so that its enable comes from the
buffer's own state; the credit counters, the completion count and the ports' ready states form
their outcomes ahead and take the pulse, the fabric's valid and the channel as the last
select; each column of partitions has its own copy of the committed configuration, which
``flow/synth.tcl`` keeps apart by its ``_copy`` name; and each link's write load comes from
a register that holds ``write_held && write_chan == link`` (commit 097e410, after run 38).
Assertions check the beat register against the loaded line, the read data quarters' room
and the load register. The bench gives the same figures as before (16 of 16 items, 0.792
beats a cycle, read latency 9 cycles), coverage and mutants pass (``signoff run --only
lock,design,bench,coverage,mutants`` on commit 097e410), and the top's synthesis has 223 more
flops and 538 fewer cells. The configuration reaches the partitions one cycle later, which
the specification (4) now states.

The partition's synthesis with the changed ``flow/synth.tcl`` was run again and is
byte-identical to run 30's, and a level's synthesis stamp now hashes only the sources that
its design file lists, so the top's RTL leaves the partition's stages as they are.

Runs 38 to 42: repeater spacing and the configuration crossing
==============================================================

Each run below went from the stage named to the repair on the global routes, at SS and FF
from the repair stage on. The repair stage times on placement parasitics; the global route
column gives the router's overflow and the time of its congestion iterations.

.. list-table::
   :header-rows: 1
   :widths: 8 38 18 18 18

   * - Run
     - Change (from)
     - Repair stage
     - Global route
     - After its repair
   * - 33
     - commit efc3211 (floorplan)
     - -41.8 ps, TNS -0.31 ns
     - none after 25 iterations, 11:48
     - -69.6 ps, TNS -4.12 ns, hold -0.2 ps
   * - 38
     - RTL of 9ed9a48, ``repair_design -max_wire_length 70`` at placement (synthesis)
     - -7.8 ps, TNS -0.01 ns
     - 4 gcells on M6 after 50 iterations and a second round, 32 min; none after the
       repair's reroute
     - -229.2 ps, TNS -0.60 ns, hold +0.5 ps
   * - 39
     - as 38, nets with a pin beyond the partitions held out of the length rule, RTL of
       097e410 (synthesis)
     - -368.1 ps (configuration crossing -274.5 ps), TNS -0.79 ns
     - stopped in its second round of iterations
     - -
   * - 40
     - as 39, the configuration's clock side in port 0's region (floorplan)
     - -54.3 ps, TNS -1.15 ns; crossing +180 ps
     - none after 50 iterations, 39 min
     - -376.5 ps, TNS -8.50 ns, hold -16.5 ps
   * - 41
     - as 40 without the length rule (placement)
     - -54.4 ps, TNS -1.20 ns
     - 18 gcells after 50 iterations, 48 min; none after the repair's reroute
     - -323.7 ps, TNS -3.58 ns, hold -8.4 ps
   * - 42
     - RTL of 097e410 with the committed flow of 1ff447e's parent, no region, no length rule
       (synthesis)
     - -378.1 ps (configuration crossing -286.0 ps), TNS -1.08 ns
     - 44 gcells at the 30th iteration
     - -

The length rule (run 38) put 14,006 repeaters in at placement, against 2,446 in run 33, and
took the repair stage from -41.8 to -7.8 ps. But 5,670 of them stood on nets that cross a
partition on M7, where no repeater can stand, and were moved to the spine, so those wires ran
out and back: ``sch3_cmd_credit`` took 1,390 ps through one repeater and ended at -229.2 ps
after the repair on the routes. The other paths of run 38 ended at -36.8 ps
(``u_fab0.g_link[1]``'s beat register, behind the port's load select, which commit 097e410
moved beside the link) and above. Holding the nets with a pin beyond the partitions out of
the rule (run 39) cured the detour, but with the column copies of the configuration the
placer drew ``u_cfg_cdc``'s shadow registers along the spine, up to 250 um from the AHB
holding register, and the crossing from it missed its 0.938 ns bound. Run 42 shows the same
miss without the length rule, so the miss comes from the copies, and commit 1ff447e keeps
the configuration's clock side in port 0's region; run 40 then meets the crossing with 180 ps
to spare.

With the length rule the router's congestion iterations no longer end clean at the spine's
mouth: a few gcells of one unit stay at the arm's east edge, on the first gcell column over
the partitions, where the horizontal capacity is nil, and a second round follows. Run 40's
iterations took 39 minutes and left detoured, unbuffered nets (``u_fab1.write_data[366]``
drove 128 fF, -2,404 ps before the repair; ``sch3_wr_data`` -376 ps after it), so the rule
is not kept. Run 41, without the rule, still leaves 18 gcells at the spine's mouth after 48 minutes, and the
detours put the scheduler link of ``u_chan3``, which crosses row 0 on M7 from the partition's
pins to the south edge, at -323.7 ps after the repair (``sch3_wr_data[13]``; TNS -3.58 ns,
hold -8.4 ps). Run 33, on the RTL before the link registers and without the region, ended
its iterations clean at the 25th. Run 42's global route, on the same RTL without the region and
without the rule, was started again from its repair stage database: at its 30th iteration it
still had 44 gcells of overflow in the same places (x 20 to 39 um, y 160 to 179 um and 270 to
349 um), against 35 for run 41 at the same iteration, so the new RTL's wires crowd the mouth,
not the region's cells. A count of the nets whose pins lie both in the arm (x below
28 um) and in the spine east of x = 45 um, on the placed databases, shows which:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Nets across the arm's edge, by driver
     - Run 33
     - Run 41
   * - ``u_fab0.write_data`` and ``u_fab1.write_data``
     - 240
     - 487
   * - ``u_cfg_cdc.cfg_even_marker`` and ``cfg_odd_marker``
     - under 20 each
     - 63
   * - all nets
     - 1,537
     - 2,126

With the beat register at the link's output, the placer now puts the links' line registers
east of the mouth, so the ports' 512-bit write data crosses it instead of the 128-bit beats.
Run 43 tried the obvious cure on run 41's synthesis: the links' line registers (2,304 flops)
joined their port's region in the arm, beside the write data register. Write data across the
arm's edge fell from 487 to 40 nets (1,824 nets in all), but the beat selects then left the
arm's whole height for the spine, and the global route had about 4,000 gcells of overflow
along the arm's east edge (x 20 to 39 um, y 120 to 359 um) at its 10th and 15th iterations,
where run 41 had about 60. Its repair stage was also worse (-174.2 ps, TNS -19.0 ns, on the
counter read select behind the configuration's read index). The run was stopped and the
change is not kept. The line registers want the spine's west end, east of the arm, with the
beat registers near the partitions, which takes a region of its own in the spine and was not
tried.

The worst path of runs 40 and 41 at the repair stage is the fabric's ``fab1_rsp_ready``
(425 ps of input budget) through two hold repeaters, a NOR, an inverter and a fanout of 56
clock gates of the port's read data register (-54.3 ps): the gates are clocked about 100 ps
ahead of the registers and ask 53 ps of setup. That register's load needs either no clock gate
or a ready that arrives earlier; neither was changed.

Review
======

A review of the changed plan gave twelve cases (R11-1 to R11-12 in the
design review). Three changed the specification's wording (the load wins over a send, a whole
line is taken only when whole, the copies have no reset and load every cycle), four were
refuted on the RTL, and the assertions ``head_free`` and ``back_free`` now check that an open
read data line is never whole (bench of commit 097e410 with them: 16 of 16 items). R11-9 (the
region's height against column 2's copy) and R11-11 (no check that links start at
registers) stay open.

Status
======

No detailed route of the top was started: no run of this RTL reached the closure plan's
condition (no overflow and setup within 47 ps at the global route). The top's pending rows
name runs 41 and 42. The partition is unchanged (run 30, signed off); its synthesis on the
changed ``flow/synth.tcl`` is byte-identical.

Mutants on commit 097e410: top 27 of 30 and 17 of 20 in control (28 and 17 before). The
survivors are top 5, 25, 94, 104 and 108, which match run 23's 5, 24, 94, 103 and 107 in the
command's new numbering, and a new one, top 16: ``link_up`` of ``u_fab0.g_link[0]``'s
completion entries stuck at 1, which lets the top spend its initial completion credits before
the partition's first write credit. In simulation the top's and every partition's reset
synchronizers are the same two-stage module on the same clock and reset, so a partition
always leaves reset in the top's cycle and the pins cannot show the mutant. A case that held
``u_chan0``'s reset 12 cycles longer from inside the design caught it (``partition 0 out of
reset 12 cycles after the top, write 0 of 8: no response after 2000 cycles``), but the
sign-off command's design check refuses a bench that reaches inside the design, so the case
was not kept and the mutant stays a listed survivor.
