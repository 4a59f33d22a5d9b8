===============================
Horgena-LCU integration notes
===============================

1 Design
========

Horgena-LCU is the line-pair compression unit of one memory-controller quadrant. It connects
the quadrant's two fabric mesh stops to its six DDR5 subchannel schedulers and is configured
over AHB-Lite. The top (``lcu_top``) is one hard block that contains six copies of the hardened
channel partition (``lcu_channel``), one per subchannel. The core runs on ``clk`` at 1.066 GHz
(0.938 ns) and the AHB-Lite slave on ``hclk`` at 400 MHz (2.5 ns). Ports, registers and the
outcomes where requests meet are specified in the Horgena-LCU interface specification.

The block is not signed off. The status of each level, with its latest figures and their
runs, is given in the README's table of targets and results. Each figure below names the run
that measured it, and the open misses are listed in section 12. The top's layout of run 16
carries the RTL before the stall fix in ``lcu_stage`` and the fabric ports before their split
into four channels, so every top figure of that run is to be measured again on the release
run.


2 Outline
=========

The top is an L-shaped block, notched at its northeast corner. The partitions stand in two
rows of three with a spine of top logic between them. Row 1 (``u_chan0`` to ``u_chan2``) is
upright and row 0 (``u_chan3`` to ``u_chan5``) stands on the south edge, mirrored about the x
axis. A 30 um arm along the west edge holds the fabric port logic and, above row 1, the AHB
block.

::

    +------+
    | AHB  |                      notch
    |      +-----------------------------------------------+
    | fab0 | u_chan0  (R0) | u_chan1  (R0) | u_chan2  (R0) |   row 1
    | port +==================== spine ====================+
    | fab1 | u_chan3  (MX) | u_chan4  (MX) | u_chan5  (MX) |   row 0
    +------+---------------+---------------+---------------+
      west edge: fabric, AHB, scan, clocks, resets
      south edge: scheduler links

The outline has been frozen since the RTL freeze (Horgena-LCU specification, section 8.8).
The spine has since given 8.64 um of its height to a strip of top rows along the south edge
(section 8.3). The sizes are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Size
     - Run
   * - Bounding box of ``lcu_top``
     - 545.778 x 480.870 um
     - 10
   * - Notch at the northeast
     - 515.778 x 10.800 um (5,570 um\ :sup:`2`)
     - 10
   * - Area of ``lcu_top``
     - 256,878 um\ :sup:`2`
     - 10
   * - ``lcu_channel``
     - 165.24 x 171.99 um (28,420 um\ :sup:`2`)
     - 10
   * - Strip of top rows along the south edge, below row 0
     - 8.64 um (32 rows)
     - 29
   * - Spine
     - 117.45 um (435 rows)
     - 29
   * - Channels between partitions
     - 10.008 um
     - 16

The notch is kept for the quadrant's PHY training controller. The area that controller
needs is to be confirmed by the chip. The notch depth is set by the AHB block above row 1, so a
deeper notch needs a new outline.


3 Pins
======

Every signal pin of the top is on its west or its south edge. The bands are given below from
north to south, as the top's floorplan of run 61 places them. Every west pin on M4 stands on a
track at least 48 nm from every rail. The fabric ports' pins stand within the spine's height
on those tracks and on M6 tracks clear of the top's M6 straps, spread evenly over both. The
other west pins stand on consecutive clear M4 tracks, the clocks on M6, and every pin is
0.2 um deep.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 38

   * - Pins
     - Edge
     - Layer
     - Count
     - y or x (um)
   * - ``ahb_*``, ``ahb_hresetn`` included
     - west
     - M4
     - 87
     - y 472.33 to 478.52
   * - ``hclk``
     - west
     - M6
     - 1
     - y 470.48
   * - ``fab0_*``
     - west
     - M4 and M6
     - 569 and 570
     - y 239.96 to 297.95
   * - ``rst_n``, ``scan_en``
     - west
     - M4
     - 2
     - y 239.87 and 239.92
   * - ``clk``
     - west
     - M6
     - 1
     - y 237.20, at the spine
   * - ``fab1_*``
     - west
     - M4 and M6
     - 568 and 571
     - y 180.73 to 238.81
   * - ``scan_in``, ``scan_out``
     - west
     - M4
     - 282
     - y 0.59 to 20.84, ``scan_in[n]`` and ``scan_out[n]`` side by side in index order
   * - ``sch0_*`` and ``sch3_*``
     - south
     - M7
     - 618
     - x 40.13 to 185.15, under column 0
   * - ``sch1_*`` and ``sch4_*``
     - south
     - M7
     - 618
     - x 215.36 to 360.32, under column 1
   * - ``sch2_*`` and ``sch5_*``
     - south
     - M7
     - 618
     - x 390.59 to 535.49, under column 2

Within a fabric port's band, the handshake, header and address pins come first from the
spine's middle, then the request and response data bit by bit. Port 0 serves row 1 and port 1
serves row 0. A scheduler link leaves under the column of its partition, and row 1's links
cross the spine and row 0 on M7.

Each fabric port now has four channels (Horgena-LCU interface specification, sections 1 and
2). The channels and their pins are given below.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Ports
     - Channel
     - Pins a port
   * - ``fab<p>_req_*``
     - write requests with their 512-bit line
     - 558
   * - ``fab<p>_rd_*``
     - read requests
     - 46
   * - ``fab<p>_rsp_*``
     - read data with the 512-bit line
     - 524
   * - ``fab<p>_cpl_*``
     - write completions
     - 11

With the split a port has 1,139 pins and the west edge 2,651. The databases of runs 15 and 16
still carry the earlier ports (``fab<p>_req_write`` and ``fab<p>_rsp_write``, 1,084 pins a
port), and so do the hand-off views written from them. The placement script puts the ``rd``
and ``cpl`` pins with the handshake and header pins of their port, so the bands above grow
by 55 pins each when the split RTL is built.


4 Chip tracks on M7
===================

Every fourth M7 track across the outline is kept for the chip's routing, counted from the
first track of the kit's grid. In run 16 these are the 2,132 vertical tracks at
x = 0.016 + 0.256k um (k = 0 to 2,131). No pin, supply shape or via pad of the top lies on them,
and the chip-rule count of run 16 finds none there. The hand-off LEF of the top leaves each of
these tracks open over the whole outline, with one M7 spacing (32 nm) on each side, and
obstructs the rest of M7. The top routes signals on M2 to M7, the partition on M2 to M6, and
M8 and M9 carry only supply.


5 Clocks
========

The chip provides the clocks given below. In the ``shift`` mode both run at 10 ns (100 MHz),
and ``scan_en`` is timed as an input, at 1 to shift and at 0 to capture.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk``
     - 0.938 ns
     - 30 ps, 8 ps
     - partitions, fabric and scheduler side of the top, event counters
   * - ``hclk``
     - 2.5 ns
     - 75 ps, 8 ps
     - AHB-Lite slave, registers, holding register

The two clocks are asynchronous. Every crossing between them is a handshake through two-stage
synchronizers, bound to a maximum delay of 938 ps without a hold check, and needs no balancing.
The clock tree of ``clk`` inside the block is given below for its registers and those of the
partitions together.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - SS
     - FF
     - Run
   * - Insertion of ``clk``, largest, both levels
     - 578 ps
     - 385 ps
     - 16
   * - Skew of ``clk``, both levels
     - 255 ps
     - 180 ps
     - 16
   * - Mean register arrival of ``clk`` at the top's registers
     - 372.6 ps
     - 235.8 ps
     - 17
   * - Insertion inside a partition, from its ``clk`` pin
     - 199 to 281 ps
     - 127 to 189 ps
     - 15
   * - Mean register arrival inside a partition, from its ``clk`` pin
     - 257.4 ps
     - 153.8 ps
     - 17
   * - Mean register arrival of ``hclk``
     - 98.6 ps
     - 57.5 ps
     - 17
   * - Insertion and skew of ``hclk``
     - to be measured on the release run
     - to be measured on the release run
     -

The specification's limits are 600 ps of insertion and 100 ps of skew, so the skew is open
(section 12). The port budgets count from the mean register arrival (section 6), so the chip
balances the block with its neighbours by that figure. The chip's delay to the ``clk`` pin
plus the block's mean register arrival should equal the chip's delay to the registers of the
mesh stops and the schedulers that face the block. Each written SDC names the register
nearest that mean as the reference pin of every port delay, so a chip-level timing run
counts each budget from that register's clock arrival. The partition's timing
views give its clock tree path at each corner. The top's views give a ``clk`` clock tree path
that disagrees with the figures above (section 13.2), so the chip's tree builder is to take
the mean register arrival from this table instead.


6 Port budgets
==============

Every input and output delay counts from the mean clock arrival at the block's registers,
not from the clock pin. A budget is the part of the period that the chip may use outside the
block, and every minimum delay is 0. The budgets are given below. The constraints assume a
``BUFx4_ASAP7_75t_R`` driving every input.

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 14 20

   * - Ports
     - Clock
     - Budget, ``func``
     - ``shift``
     - Output load
   * - ``fab<p>_*``
     - ``clk``
     - 425 ps
     - 425 ps
     - 10 fF
   * - ``sch<k>_*``
     - ``clk``
     - 355 ps
     - 355 ps
     - 5 fF
   * - ``ahb_*``, ``ahb_hresetn`` included
     - ``hclk``
     - 1.25 ns
     - 1.25 ns
     - 5 fF
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 5 ns
     -
   * - ``scan_in[139:0]``, ``scan_out[139:0]``
     - ``clk``
     - 400 ps
     - 5 ns
     - 5 fF
   * - ``scan_in[140]``, ``scan_out[140]``
     - ``hclk``
     - 400 ps
     - 5 ns
     - 5 fF
   * - ``rst_n``
     - ``clk``
     - maximum delay 938 ps, no hold check
     - same
     -

The budgets are derived in the Horgena-LCU specification, section 8.6. The fabric budget
assumes the mesh stops across a channel from the west edge, and the scheduler budget a
scheduler abutted at the south edge.


7 Resets
========

The chip provides the resets given below. Either can be applied alone, in mid-traffic.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Reset
     - Provided as
     - Applied alone
   * - ``rst_n``
     - active low, asserted and released asynchronously, held low for at least four ``clk``
       cycles with ``clk`` running
     - All ``clk`` outputs return to 0 within one cycle, and ``fab<p>_req_ready`` and
       ``fab<p>_rd_ready`` fall at once. Accepted requests without a response are dropped, and
       the memory behind the block becomes invalid. AHB transfers go on unchanged. When the
       reset ends, the core loads the configuration of the last commit and takes fabric
       requests again about 260 cycles later.
   * - ``ahb_hresetn``
     - active low, released in step with ``hclk``
     - The AHB transfer in progress is abandoned and the registers return to their reset
       values. The holding register and the core keep the last committed configuration, and
       fabric and scheduler traffic and the counters are not disturbed. The next core reset
       loads the last commit, so software commits again after an AHB reset.

Both clocks must run whenever either reset is released, because the core takes its
configuration from the AHB side as its reset ends. The core's committed configuration returns
to its reset values only while both resets are asserted. The scheduler and the fabric end of
each port must be reset with ``rst_n``. Every flop other than the reset synchronizers resets
synchronously, which is why ``rst_n`` is held for four cycles.


8 Start-up and traffic
======================

8.1 Credits after reset
-----------------------

All credit counters start at zero after a core reset. Each partition sweeps its collision
table for 256 cycles after the release and then announces sixteen read-data credits on
``sch<k>_rd_credit``. The scheduler must leave reset within 200 cycles of the ``rst_n``
release, so that it does not miss these pulses. It announces its command and write-data
credits only after the first pulse, at most one pulse a cycle, with at least 2 command and 8
write-data credits and at most 63 of each. Fabric requests are accepted from about 260 cycles
after the release.

8.2 Programming
---------------

The markers and the compression enable take effect only at the end of a core reset. The
sequence after power-up is as follows.

1. Write ``EVEN_MARKER``, ``ODD_MARKER`` (neither 0x00000000 nor 0xFFFFFFFF),
   ``CTRL.COMP_ENABLE`` and ``WINDOW``.
2. Write 1 to ``COMMIT`` and read ``COMMIT`` until ``BUSY`` is 0.
3. Apply a core reset.
4. Read ``COMMIT`` until ``CORE_RESET`` is 0, and check ``ACTIVE_EVEN`` and ``ACTIVE_ODD``.
5. Write each line before reading it.

``WINDOW`` can be changed later by a commit without a reset.

8.3 Requester rules
-------------------

A requester matches responses by id, because responses are not returned in request order.
A write returns one completion on ``fab<p>_cpl_*``. A read returns its line on
``fab<p>_rsp_*``, and a read of a compressed pair can bring the partner line (address bit 6
inverted) later, flagged by ``fab<p>_rsp_partner`` and carrying the same id. A requester must
drop a partner line while it has a write to that line outstanding, because the write can
still be in the top while the expansion leaves the partition. A write with ``chan`` = 3 gets
an error completion and a read with ``chan`` = 3 an error response.


9 Power
=======

9.1 Grid and feed points
------------------------

The top's grid is given below. The lower layers repeat the partition's own grid in the top's
rows, and M8 and M9 cover the whole outline with supply only.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 18 nm
     - 0.27 um
     - rails on the rows
   * - M5
     - 0.12 um
     - 5.4 um
     - vertical straps
   * - M6
     - 0.288 um
     - 5.4 um
     - straps, VSS 0.384 um below VDD, as the partition's supply pins
   * - M8
     - 1.6 um
     - 10.8 um
     - VDD and VSS alternate 5.4 um apart, each over a partition pin of its net
   * - M9
     - 1.6 um
     - 10 um
     - VSS 5 um east of VDD, the supply pins of the hand-off LEF

The chip feeds the M9 straps. The sign-off runs stand in for the chip's grid with 110 feed
points on VDD and 99 on VSS, on a 50 um lattice for each net with the VSS lattice offset by
25 um both ways. The power stage writes them and ``make lcu_top-feed-points`` holds them
against the sign-off configuration. The hand-off LEF of run 16 gives 55 VDD and 54 VSS straps
as supply pins.

9.2 IR drop and power
---------------------

The static IR drop is given below against the specification's limits, which the two levels
share because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - Level
     - Drop
     - Limit
     - Run
   * - ``lcu_channel``
     - 0.31% (2.18 mV), ideal supplies at its M6 pins
     - 1%
     - 15
   * - ``lcu_top``
     - 53.8% on VDD (377 mV at a spine repeater at the east edge, 545.1 x 174.2 um), 10.8%
       on VSS (75.3 mV), from the feed points
     - 2%
     - 16
   * - Both levels
     - 54.1%
     - 3%
     - 16

The power at TT on the bench's workload at 1.066 GHz is given below by mode.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Mode
     - Power
     - Run
   * - ``func``
     - 246.3 mW for the block, 210.7 mW of it in the six partitions (35.1 mW each)
     - 16 (partition 15)
   * - ``shift``
     - to be measured on the release run
     -

The workload ran on the RTL before the port split, at 0.649 beats a cycle on the mixed
traffic, so the ``func`` figure is below the power at full throughput.


10 Scan
=======

Full scan uses the kit's ``SDFH`` flops. Each chain stays in one clock domain, and the reset
synchronizer flops are not on chains. In the ``shift`` mode both clocks run at 100 MHz.
``scan_en`` selects shift at 1 and capture at 0, and at 1 it also enables every clock gate.
The chains are given below.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 18 26 10

   * - Chains
     - Clock
     - Count
     - Flops a chain
     - Ports
     - Run
   * - ``u_chanK``, chain j
     - ``clk``
     - 120
     - 900
     - ``scan_in[20K+j]``, ``scan_out[20K+j]``
     - 15
   * - top
     - ``clk``
     - 20
     - 691 or 692
     - ``scan_in[139:120]``, ``scan_out[139:120]``
     - 16
   * - top
     - ``hclk``
     - 1
     - 211
     - ``scan_in[140]``, ``scan_out[140]``
     - 16

The longest chain holds 900 flops, within the specification's 1,000. The scan shift
simulation flushed all 141 chains of the routed top with its partitions in 964 shift cycles
(run 16). The chain lists of both levels are handed over with the views (section 13).


11 SRAM figures
===============

Each partition holds two SRAM macros, ``fakeram7_64x256`` (the staging pool) and
``fakeram_256x128`` (the collision table), twelve in the block. The kit gives them a typical
Liberty view only and no layout, so the figures below are estimates.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Figure
     - Estimate
     - Source
   * - SRAM delays at SS and FF
     - the typical view, derated by 0.90 early and 1.10 late
     - partition constraints
   * - Partition hold at FF
     - +1.8 ps, the worst endpoint a scan input of ``u_rtrack``
     - run 30
   * - SRAM power
     - 4 mW each, 8 mW a partition, 48 mW in the block
     - specification, section 7
   * - SRAM layout
     - empty cells named ``fakeram7_64x256`` and ``fakeram_256x128`` in both GDS files
     - final stage

The chip must replace the empty SRAM cells with the memory layouts and time the block again
with corner views of the memories.


12 Known misses
===============

The open misses stand in the project's pending list (``signoff/pending``), each with its
latest figure and run, and the README's table of targets and results gives the same figures.
The partition's own misses of run 15 (setup, slew and clock pin slew) are closed in its
signed-off layout (runs 30 and 63).


13 Hand-off views
=================

13.1 Views
----------

``make handoff`` writes the views below into ``build/handoff/lcu_channel`` and
``build/handoff/lcu_top`` from the final database of each level. Each file is named after its
level.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - Files
     - Made from
   * - GDS
     - ``<level>.gds``
     - the final stage's stream, the top's with its six partitions merged
   * - LEF
     - ``<level>.lef``
     - the final database, every used layer obstructed over the outline. The top's
       obstructions follow the L outline and leave the chip's M7 tracks open, and its M9
       straps are the supply pins.
   * - Liberty
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - the extracted final database, one session for each corner, without derates and
       without a driver on the clock ports
   * - Netlist
     - ``<level>.v``
     - the final stage, without fill and tap cells
   * - SPEF
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - the final stage's extraction with the kit's via resistances. The kit's extraction
       rules hold one RC corner, so the three files are the same.
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - the project's constraints of each mode, read on the extracted final database and
       written back with every value resolved
   * - DEF
     - ``<level>.def``
     - the final stage
   * - Scan chains
     - ``<level>.scan_chains.txt``
     - the scan stage
   * - Rule report
     - ``chip_rules.rpt``, both levels in one file
     - the chip-rule count on each final database (``make handoff-rules``)

The timing views carry no derate, because the chip derates the whole block. They are written
with ``scan_en`` free, so they serve both modes, and without a driver on the clock ports,
because the view writer would add its delay to every arc. The written SDC files count times in
ps and capacitances in fF, the units of the kit's Liberty, and their port delays name the
register nearest the mean clock arrival as the reference pin. They need neither the sign-off
command's helper nor the flow's scripts.

13.2 Read-back
--------------

``make handoff-check`` reads the views back as given below. It runs every read-back and fails
when any of them fails.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Read back
   * - LEF and Liberty of ``lcu_channel``
     - linked with the top's netlist in an OpenROAD session at SS, TT and FF. The six
       instances must find the LEF block and the Liberty cell, every signal pin must be
       connected, and the pins of the LEF and of each Liberty view must match.
   * - LEF and Liberty of ``lcu_top``
     - held against the ports of the top's netlist, which each must give exactly, and the
       supply pins must be on M9. The arcs of the top's views are not compared with flat
       timing.
   * - Netlist, SPEF and SDC
     - each mode's SDC read into a plain OpenSTA session with the kit's Liberty, the
       netlist, the partition's hand-off Liberty at the top and the SPEF of every corner.
       Any warning of the SDC reader fails, and the worst slack at each corner and the
       worst paths are reported.
   * - GDS
     - streamed with KLayout for its layer list. The top cell must be the only one, and in
       the top's stream ``lcu_channel`` must be placed with shapes of its own.
   * - DEF, scan chains
     - not read back
   * - Rule report
     - fails when a level's count of any rule is missing, not when rules are broken

The partition's views of run 30 were read back in the same way (``make
handoff-lcu_channel``): its written constraints give +5.64 ps of setup at SS and +1.76 ps of
hold at FF in the functional mode, as its sign-off does, and its GDS streams with 34 layers.
The top's views were not made again, since the top has no final layout on the current RTL.
The read-back of both levels ran on the final databases of runs 15 and 16 (run 19). In plain OpenSTA the
written ``func`` constraints give the slack of the sign-off runs, -19.20 ps of setup at SS and
+1.13 ps of hold at FF for the partition, and -680.94 ps and -40.08 ps for the top. The
results are given below with the points that the read-back leaves open.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Read-back
     - Result
     - Open
   * - Partition LEF and Liberty at the top
     - pass
     - six copies linked, 784 pins in the LEF and in each view
   * - Top LEF and Liberty
     - pass
     - the ``clk`` clock tree path of the top's views has its minimum above its maximum (268
       and 241 ps at SS) and lies below the mean register arrival of 372.6 ps, not traced
   * - SDC, ``func``
     - pass
     - none
   * - SDC, ``shift``
     - pass
     - the kit's clock gate views drop the clock of gated registers in OpenSTA, so the
       read-back misses the register read crossing (+58.28 ps at the top, -605 ps in flat
       timing), and the reference register is taken from the ungated registers alone
   * - GDS
     - pass
     - 34 layers in the partition's stream and 49 in the top's. The top's supply labels are
       on M8 at the west edge, not on the M9 straps.

The RTL, the chip-rule and flow scripts and the project's constraints are handed over with the
views.
