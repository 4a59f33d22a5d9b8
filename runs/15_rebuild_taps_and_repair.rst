===============================================
Run 15: rebuild, partition route and top taps
===============================================

Both levels were built again from an empty build folder with the RTL of commit 2ffd24a, in
which ``ahb_hresetn`` is registered on ``hclk`` before the core domain's synchronizer. The
partition ran from synthesis through the detailed route, the final stage, its views and the
sign-off command. The top ran from synthesis through the global route, with the routed
partition's views. A detailed route of the top (106 minutes a pass in run 14) and its
sign-off (over 2 hours in run 14) did not fit the session, so run 14's figures remain the
top's latest sign-off figures. Figures are at SS with 5% OCV derates and propagated clocks.
Stages ran with four threads and the detailed route with ten. The flow is that of commit
b4b28b1, whose tree stage differs from the one that built the partition only in the top's
taps, and the partition's sign-off ran on commit 18c84c1.

RTL change after freeze
=======================

Run 14's sign-off reported the worst setup path of the top from ``ahb_hresetn`` into the core
domain's synchronizer, with the AHB input delay of 1,250 ps inside the 938 ps crossing bound,
and its crossings check found the port driving clock gate enables without a register. The
reset now meets one ``hclk`` register (``u_cfg_cdc.hresetn_q``), and the synchronizer and the
sign-off configuration name that register. The specification's crossing table has the new
row. On this RTL the sign-off command's function checks and the four-state simulation pass.

::

    signoff run signoff/lcu_top.toml --only lock,design,bench,coverage,mutants
    PASS  coverage     3 of 3 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 657 s
    figures: bench_write_beats_per_cycle=1 bench_read_beats_per_cycle=0.772
             bench_mixed_beats_per_cycle=0.649 ... bench_read_latency_cycles=9
    four-state: PASS, 24 control outputs known from the second reset edge and for 400 cycles
    after reset

Coverage is 98.6% of lines and 98.1% of branches at the top and 99.4% and 99.0% in the
partition; mutants caught are 27 of 30 and 14 of 20 at the top, and 27 of 30 and 17 of 20
in the partition. Synthesis of the top gives 33,760 cells.

Partition
=========

The flow changes of this run are the timing repair after the tree at SS and FF together
(``REPAIR_CORNERS``) and a slew and capacitance pass on the global routes. The repair
stage inserted 9,742 hold buffers for 7,839 endpoints, against 2,622 in run 11, which took
the area to 17,421 um2 (63% of the rows) and left setup at +11.4 ps and hold at +7.8 ps.
The global route has no overflow, and its repair added 44 slew and 22 hold buffers.

The detailed route ran with the default of 64 passes on ten threads and ended after eight,
with no violation left, in 1 hour 56 minutes at up to 32 GB. Run 11's route, from a repair
at SS alone and stopped after two passes, had left 5,353 markers.

::

    [INFO DRT-0199]   Number of violations = 32675.
    [INFO DRT-0199]   Number of violations = 5835.
    [INFO DRT-0199]   Number of violations = 4566.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 violations after detailed routing

The final stage, the GDS and the three timing views followed as make gives them. The view's
clock insertion at SS is 199 to 281 ps. The sign-off command then ran on the routed
partition. Its first run failed only on the pending rows of routing, DRC and LVS, which
now pass, so the rows were removed and the command ran again with ``--record``.

The recorded run took 52 minutes on six cores and wrote ``runs/signoff.csv``.

::

    SIGNOFF OPEN lcu_channel (not signed off): 24 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=============================  ===========================  ===========================
Check                          Run 12                       Run 15
=============================  ===========================  ===========================
routing                        4,375 router violations      pass
drc                            78 markers on 6 rules        pass
lvs                            196 shorts                   pass
setup, SS                      -9.8 ps, 5 endpoints         -19.2 ps, 5 endpoints
hold, SS, TT and FF            -7.3, -14.3 and -28.8 ps     met (+1.1 ps)
slew, SS                       143 pins over 0.32 ns        46 pins
clock pin slew, TT             105.97 ps on 3,900 pins      130.93 ps on 8 pins
power                          33.6 mW                      35.1 mW
IR drop                        0.31%                        0.31%
=============================  ===========================  ===========================

The setup misses run from ``u_tail.ctx_pair`` into ``u_stage.partner_held``. The slew misses
lie on nets that the detailed route lengthened, worst ``u_link_in.rd_data[123]`` at 0.482 ns,
and the clock pin misses on one leaf group, worst ``u_comp.load_buffer[861]``, whose gate is
an ICGx5 with 12 sinks. Ten of them stand in a row beside the gate and two 36 um away, so the
gated net carries 21 fF of wire. With the sign-off run's TT parasitics OpenSTA gives that pin
130.9 ps, as sign-off does, while OpenROAD's own extraction of the same routed database gives
20.9 ps at SS, so the flow's final stage does not see the miss. All three want an ECO on the
routed database, which has not been written. The project's own checks on the
routed partition gave the results below.

=============================  ======================================================  ======
Check                          Result                                                  Status
=============================  ======================================================  ======
Scan shift                     20 chains flushed, 964 shift cycles (Icarus, 162 s)     pass
SLVT share                     11.6% of 95,244 cells (at most 35%)                     pass
Start utilization              50.9% (at 50% within 2 points)                          pass
Chip rules, trunk layers       816 shapes of 429 trunk nets off M5 and M6              fail
Chip rules, the rest           spacing and padding clean                               pass
=============================  ======================================================  ======

The trunk shapes off M5 and M6 are short M4 jogs with their VIA45s, as in run 11 (547).

Top
===

The top's flow changes are three. Placement now buffers every port but the clocks (2,114
input and 2,236 output buffers), as the partition's does. Each partition's clock tap is a
chain of BUFx12f repeaters, one every 80 um along the spine, hung on the tree net whose
arrival, with the chain's delay added, best meets the top's median register arrival less the
partition's insertion delay,
which the tree stage reads from the partition's timing view (``min_clock_tree_path`` and
``max_clock_tree_path``, 199 and 281 ps at SS). Before, a single buffer at the pin was driven
from the nearest net of the tree's first six levels, which in flat timing clocked the
partitions about 150 ps after the top's registers (run 14). And the global route stage now
repairs slew, capacitance and hold on the routed parasitics at SS and FF and routes the
touched nets again.

::

    cts: median register clock arrival 406.8 ps
    cts: u_chan0/clk on a tap of 2 repeaters from net37385, arrival 199.6 ps against 167.3 ps
    cts: u_chan1/clk on a tap of 3 repeaters from net37385, arrival 235.9 ps against 167.3 ps
    cts: u_chan2/clk on a tap of 5 repeaters from net37385, arrival 311.7 ps against 167.3 ps

The repeaters cost about 35 ps each, so the far column's pins come 145 ps after the target
even from the earliest net. With the view's insertion delay the partitions' registers are
clocked at about 400 to 590 ps, against 190 ps (FF) to 490 ps (SS) for the top's own
registers. A first pass of these stages with views from the partition's repair stage gave
the same taps within 5 ps.

The table compares the global route with run 13's, which had the routed partition's views of
run 11.

==============================  ===========  ============
Figure                          Run 13       Run 15
==============================  ===========  ============
Hold buffers after repair       6,237        10,707
WNS after repair (ps)           -521         -502
Hold after repair (ps)          +5.1         +7.0
WNS at global route (ps)        -527         -570
TNS at global route (ns)        -71.8        -283.9
Hold at global route (ps)       -79.8        -13.8
Global route overflow           637,566      612,052
==============================  ===========  ============

Hold at the boundary is the tap's gain. The misses left at FF are 11 scheduler read inputs of
``u_chan5``, the far column's row 0 partition. The setup misses of the global route database
are listed below by endpoint group.

=============================  =====  =======  ==============================================
Endpoints                      Count  WNS ps   Cause
=============================  =====  =======  ==============================================
``fab_rsp_data``, port 0       539    -570     response merge (R5-2)
``fab_rsp_data``, port 1       538    -348     response merge (R5-2)
``u_cfg_cdc.read_data``        56     -549     register read crossing, 938 ps bound
``scan_out`` in func mode      65     -399     not examined
``sch*_wr_data``, row 1        119    -140     late far taps, and the crossing of row 0
``u_chan0/sch_rd_data``        15     -184     not examined
partition ``scan_in``          31     -80      not examined
=============================  =====  =======  ==============================================

The response merge selects one of six 512-bit lines with a round-robin grant in the cycle
that the port register loads, and the lines stand at the spine's west end, up to 235 um from
the port registers. The register read crossing carries the counters' 48-way select from the
``hclk`` index register into the core's read register. The index is held while a request is
open and the read register loads two core cycles after the request, so the path could be
bound to two core periods with that reason, but the specification gives every crossing one
period and this run keeps it. The overflow lies in the spine's west third (horizontal, M2 to
M6) and over row 0 (M3 and M5, which the partitions block), as in run 13. The picture
``lcu_top_placed.png`` is made from this global route database.

Not run
=======

The top's detailed route, final stage, GDS and sign-off were not run on this RTL; run 14's
figures remain the top's latest sign-off figures. The flat timing script and the top's
target and chip-rule checks need the routed top and were not run. ``make ir-total`` stops
with the partition's 0.31% alone, because the top has no sign-off report.

::

    ir_total: lcu_top: cannot read build/signoff/lcu_top/report.json: No such file or directory
    ir_total: FAIL, a level's drop could not be read

``make signoff`` and ``make handoff`` were added in this run and have not yet been run to
their end, since both need the routed top.
