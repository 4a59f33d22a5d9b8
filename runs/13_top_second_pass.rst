======================================
Run 13: top floorplan and second pass
======================================

The top of commit 1974494 (RTL 02415eb, whose netlist equals that of ff4a4b3) from its
floorplan through the global route, with the routed partition's abstract and timing views
of run 11. The stages ran by the commands that make gives, outside make, in a build folder
of their own. Figures are at SS with 5% OCV derates and propagated clocks.

Causes
======

Run 10 left three faults. The scheduler link pins filled every free M7 track over 52.6 um of
each column, and about a sixth of them met a supply via pad over row 0, where M7 is the
top's only layer (R4-2). The response select of each port read the slots of three links
spread over the whole spine in one cycle and missed by 943 ps, with 542 of the 704 ns of TNS.
And 2,750 cells, mostly repeaters, were legalised into the 10 um channels, from where their
paths ran out across the partition rows.

Fixes
=====

The link pins are spread evenly over the 1,419 usable M7 tracks above each column (not kept
for the chip, no stack), and the power script stops if a stack lies on a pin's track. The
response buffers of all six links form one region at the west end of the spine (6,882 cells,
2,508 um2, 24.4%). The channel rows, with their end caps and taps, are removed after global
placement, and the 4,441 cells left over partitions or channels, and the 475 repair buffers
placed there, are moved to the nearer edge of the spine before legalisation. Legalisation
then took seconds, where it had taken about half an hour. The clock gates are cloned to 12
sinks on ICGx5 (945 copies) for the clock slew limit at TT.

A placement blockage over the channels during global placement made the placer diverge
(GPL-0307), so the blockages come after it. A legalisation window of 240 by 200 um without
the moves ran for over 40 minutes and was stopped.

Results
=======

The table compares the two passes at the same stages.

==============================  ============  ============
Figure                          Run 10        Run 13
==============================  ============  ============
WNS after repair (ps)           -768          -521
TNS after repair (ns)           -523          -39.0
Hold after repair (ps)          +6.8          +5.1
Hold buffers                    4,985         6,237
SLVT share after repair         26.9%         22.0%
WNS at global route (ps)        -943          -527
TNS at global route (ns)        -704          -71.8
Hold at global route (ps)       -26           -79.8
Global route overflow           527,136       637,566
==============================  ============  ============

Run 10's route ran one extra iteration and run 13's none, so the overflow figures differ in
kind. With more iterations the router went on for over an hour without ending, each round
taking the double-spacing rule off some clock nets (70 after five rounds), and was stopped.
Of the 145,645 congested cells of the grid, 62,521 lie in the west third of the spine and
54,820 in the rest of it, all horizontal, and 26,245 over row 0, where the overflow is on M5
and M3, which the partitions block: the router assigns vertical segments there to those
layers although M7 keeps room (19.8% used). Restoring the kit's single M7 track pattern in
a trial route raised M7's resources from 867,666 to 1,488,570 and left the overflow the same
(636,380), so the rebuilt M7 grid is not the cause.

::

    Layer   Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    M2      2397197    920216    38.39%      29 / 0 / 84107
    M5      2576427    483388    18.76%       0 / 5 / 212201
    M7       867666    171582    19.78%       2 / 3 / 155198
    Total  13558766   3856502    28.44%      57 / 16 / 637566
    worst slack max -527.28
    worst slack min -79.78
