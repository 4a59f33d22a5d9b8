=========================
Horgena-LCU top floorplan
=========================

The top (``lcu_top``) is an L-shaped block, notched at its northeast corner for the quadrant's
PHY training controller. It holds the six hardened partitions (``lcu_channel``) in two rows of
three, with a horizontal spine of top logic between the rows. A strip along the whole west
edge, the west arm, holds both fabric ports and, above row 1, the AHB block. The notch lies
above row 1, east of the arm.

The floorplan script takes the partition's size and pins from its abstract and derives every
other size from them and from the netlist. The figures in this document are those of run 21,
in which both levels were built again on the RTL of the split port channels, unless another
run is named. They come from the floorplan, power, placement and tree logs of that run, and
pin positions are read from its floorplan database.


1 Outline
=========

Row 1 (``u_chan0`` to ``u_chan2``) is upright, with its pins on its south edge. Row 0
(``u_chan3`` to ``u_chan5``) stands on the south edge of the top, mirrored about the x axis
(MX), which turns its pin edge north. Both pin edges face the spine.

::

    +------+
    | AHB  |                         notch
    |      +-----------------------------------------------+
    | fab0 | u_chan0  (R0) | u_chan1  (R0) | u_chan2  (R0) |   row 1
    | port +==================== spine ====================+
    | fab1 | u_chan3  (MX) | u_chan4  (MX) | u_chan5  (MX) |   row 0
    +------+---------------+---------------+---------------+
      west edge: fabric, AHB, scan and clocks on M4 and M6
      south edge: scheduler links on M7

Since run 29 a strip of 32 rows (8.64 um) runs along the south edge below row 0, where the
scheduler links turn towards their south pins and their port buffers stand, and the spine is
117.45 um (435 rows), so row 0 spans y = 8.64 to 180.63 um and the spine 180.63 to 298.08 um.
Row 1, the outline and the supply straps are as before. The reason is given in the
specification, section 8.3. The rest of this document keeps the figures of run 21, which has
no strip. The main sizes of run 21 are given below. Row 0 spans y = 0 to 171.99 um, the spine 171.99 to
298.08 um, row 1 298.08 to 470.07 um and the AHB part of the arm 470.07 to 480.87 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Value
     - Source
   * - Partition
     - 165.24 x 171.99 um
     - abstract, top floorplan log
   * - Channel between partitions
     - 10.008 um
     - 2.1
   * - Spine height
     - 126.09 um (467 rows)
     - 3.1
   * - West arm width
     - 30.0 um
     - 3.2
   * - AHB part of the arm (notch depth)
     - 10.80 um (40 rows)
     - 3.2
   * - Die bounding box
     - 545.78 x 480.87 um
     - top floorplan log
   * - Notch
     - 515.78 x 10.80 um
     - top floorplan log
   * - Die area
     - 256,878 um\ :sup:`2`
     - top floorplan log
   * - Rows for top cells
     - 80,366 um\ :sup:`2` in 4,354 rows
     - top floorplan log
   * - Top cells at the floorplan stage
     - 7,169 um\ :sup:`2` (8.9% of the rows)
     - top floorplan log


2 Partitions
============

2.1 Placement
-------------

Column k is asked for at x = 30 + k (165.24 + 10) um. ``place_macro`` moves each partition
onto the M5 track grid of its pins, by 8 nm in column 1 and 16 nm in column 2. Both
channels measure 10.008 um, within the specification's 12 um. The east edge is rounded up to
the site grid past the last column and one M5 pitch, and lies 0.042 um east of ``u_chan2``.
The partitions of run 21 are placed as below.

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 29 29

   * - Instance
     - Row
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - ``u_chan0``
     - 1
     - R0
     - 30.000, 298.080
     - 195.240, 470.070
   * - ``u_chan1``
     - 1
     - R0
     - 205.248, 298.080
     - 370.488, 470.070
   * - ``u_chan2``
     - 1
     - R0
     - 380.496, 298.080
     - 545.736, 470.070
   * - ``u_chan3``
     - 0
     - MX
     - 30.000, 0.000
     - 195.240, 171.990
   * - ``u_chan4``
     - 0
     - MX
     - 205.248, 0.000
     - 370.488, 171.990
   * - ``u_chan5``
     - 0
     - MX
     - 380.496, 0.000
     - 545.736, 171.990

The rows stop 2.16 um, one halo, short of each partition, which keeps the pin edges free for
the spine's wires. The rows along the south edge, the notch and the north edge are removed,
because pdngen drops the vias of a rail that lies on the die edge. Of the 1,781 rows of the
outline, 1,778 remain, and the partitions cut them into 4,354 rows with 8,708 end caps and
5,425 taps (run 21).

2.2 Partition outline and pins
------------------------------

The partition's outline is the one frozen with the RTL. Its rows reach one row (0.27 um) from
the three edges without pins and 1.08 um from the south edge, which carries the pins. The
partition's floorplan of run 21 is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run 21
   * - Outline
     - 165.24 x 171.99 um
   * - Core
     - 0.27, 1.08 to 164.97, 171.72 um
   * - Staging pool (``fakeram7_64x256``, MY)
     - 0.270, 124.896 to 33.520, 171.696 um
   * - Collision table (``fakeram_256x128``, R0)
     - 148.250, 87.696 to 164.970, 171.696 um
   * - Rows
     - 632, cut by the macros and their 2.16 um rings to 24,731 um\ :sup:`2`
   * - Standard cells at start, after buffer removal
     - 12,783 um\ :sup:`2`, 51.7% of the rows

All 835 partition pins stand on the south edge on M5, 2 tracks apart at least, in five bands
that follow the data flow from west to east. The bands of run 21 are listed below. The clock
pin is placed apart, at the middle of the edge, where the top's clock tap arrives.

.. list-table::
   :header-rows: 1
   :widths: 20 45 12 23

   * - Band
     - Pins
     - Count
     - x (um)
   * - Request
     - ``wreq_*``, ``rreq_*``
     - 217
     - 4.00 to 44.91
   * - Write
     - ``sch_wr_*``, ``sch_cmd_*``
     - 173
     - 44.91 to 77.53
   * - Control
     - ``rst_n``, ``scan_*``, ``cfg_*``, ``stat_*``
     - 156
     - 77.53 to 106.94
   * - Read
     - ``sch_rd_*``
     - 136
     - 106.94 to 132.58
   * - Response
     - ``rsp_*``, ``cpl_*``
     - 152
     - 132.58 to 161.24
   * - Clock
     - ``clk``
     - 1
     - 82.62

Within a band the pin placer orders the pins by the cells behind them. The top's stages of run
21 read the abstract of the partition's first attempt in that run, whose outline, clock pin and
supply pins are those given here. Its signal pins were placed on a different placement, and
the order of the scheduler pins within their bands has not been compared between the two
abstracts. The top's south pins follow that order (5.2) and are placed again when the top
is rebuilt on the partition that stands.


3 Spine and west arm
====================

3.1 Spine height
----------------

At its west end the spine carries the wires listed below east and west, on M2, M4 and M6, as
counted in the Horgena-LCU specification, section 8.3. The floorplan script makes the same
count from the top's ``fab*`` ports and the partition's pins, 2,827 wires in run 21.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Wires at the spine's west end
     - Count
   * - Write request channels of two ports (558 each)
     - 1,116
   * - Read request channels of two ports (46 each)
     - 92
   * - Read data channels of two ports (524 each)
     - 1,048
   * - Completion channels of two ports (11 each)
     - 22
   * - Configuration bus ``cfg_*``, shared by all partitions
     - 75
   * - Events and captured addresses ``stat_*``, 39 per partition
     - 234
   * - Scan ``scan_in`` and ``scan_out``, 40 per partition
     - 240
   * - Total
     - 2,827

M2, M4 and M6 give 27.78, 20.83 and 15.63 tracks per um (pitches of 36, 48 and 64 nm), 64.24
in all. The through wires are given 35% of these tracks, because the spine's cells added
72% to their length, and the first global route of the top overflowed with the spine sized at
55% (run 10). The spine then needs 125.7 um. Its height has been frozen at 467 rows (126.09
um) since run 10, and the script tests that height and the 31 heights one row below it for
the alignment of the partitions' supply pins. The misfit of a net is the distance between its pin
in row 0 and its pin in row 1, modulo the pin pitch, and the smallest worst case of the two
nets wins. At 126.09 um the spine plus twice the offset of the lowest VDD pin (1.755 um) is
129.6 um, 15 pitches of 8.64 um, and VDD and VSS lie half a pitch apart. Both nets therefore
line up with no misfit. The log of run 21 gives the result.

::

   floorplan: partition 165.24 x 171.99 um, spine 2827 wires, 125.7 um at 35% of M2, M4 and M6,
              126.09 um set (35% of its tracks, supply misfit 0.000 um)

3.2 West arm and notch
----------------------

The arm is 30 um wide, and its width is set by wires rather than cells. The 2,278 fabric
wires cross it from a pin band of 110.49 um (5.1) straight into the spine, which is 117.45 um
tall, and the port logic stands east of the arm at the spine's west end (4).

The AHB block is every register on ``hclk`` and the logic between them and the AHB ports, 109
um\ :sup:`2` in run 21. The part of the arm above row 1 must hold the block at half density,
which takes 7.3 um, and must be at least as tall as the 87 AHB pins and two more on every
second M4 track plus 2 um, which takes 10.54 um. The larger height is rounded up to 40 rows,
10.80 um, which is also the depth of the notch.


4 Regions
=========

The port logic is held in regions at the spine's west end, and the AHB block and the
clock-domain side of the configuration crossing in regions in the arm. The port logic of each
port is traced through the netlist from its ``fab0_*`` or ``fab1_*`` pins, and the AHB block
is found by its clock as in 3.2. Port 0 serves row 1 and takes the upper half of the spine's
west end, port 1 the lower half, each as wide as 30% density asks, so that both face their
pins across the arm (5.1). Placed in the arm beside the pins, the port logic and its hold
buffers took the arm's horizontal tracks in front of the spine, which every wire into the spine
must cross, and the global route overflowed along the arm's east edge (run 44: 785 gcells at
its 15th congestion iteration, against 63 in run 41 with the pins spread over 220 um).

The clock-domain side of the configuration crossing (``u_cfg_cdc``'s shadow, marker and read
registers and their logic, 188 cells) has a region in the arm beside row 1, below the AHB
block, so that the crossing from the AHB holding register stays short. Placed freely, the
shadow registers followed the column copies of the configuration along the spine, and the
crossing missed its 0.938 ns bound by 286 ps at the repair stage (run 42; 180 ps to spare in
run 40 with a region in the arm). Each region keeps one halo (2.16 um) from the partitions and
the notch. The regions of run 49 are listed below, from the floorplan log.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 18 18

   * - Region
     - Box (um)
     - Cells
     - Cell area
     - Density
   * - ``port0``
     - 30.00, 239.36 to 65.00, 295.92
     - 3,086
     - 592 um\ :sup:`2`
     - 29.9%
   * - ``port1``
     - 30.00, 182.79 to 65.00, 239.36
     - 3,080
     - 591 um\ :sup:`2`
     - 29.9%
   * - ``cdc``
     - 0, 298.08 to 27.84, 470.07
     - 188
     - 68 um\ :sup:`2`
     - 1.4%
   * - ``ahb``
     - 0, 472.23 to 27.84, 480.87
     - 563
     - 112 um\ :sup:`2`
     - 46.5%

The link buffers of the partitions in the top (``u_fab<p>.g_link*``, with each partition's
write line, read requests, read data lines and completions) have no region and are placed by
their nets. Held in one region at the west end of the spine, they drew the repeaters of their
long nets over the partitions, and the regions of run 16 stopped the placer's repair with
``RSZ-2008`` (run 20). The placements with and without that region compare as below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 20, one west region
     - Run 20, no region
     - Run 21, no region
   * - Repair buffers after placement
     - 64,231
     - 1,493
     - 1,738
   * - Half-perimeter wire length after legalisation
     - 6.92 m
     - 1.61 m
     - 1.62 m

The rest of the spine is left to the link buffers, the logic that serves several partitions
(configuration crossing, event counters, reset and clock buffers) and the repeaters of the
line buses. The plain channels between the partitions take no cells (section 9).


5 Pins
======

5.1 West edge
-------------

West pins are 0.2 um deep. The fabric ports' 2,278 pins stand on M4 and M6 within the
spine's height of 117.45 um, so that their wires run straight into the spine. On every second
M4 track (run 41) they spanned 220 um, and the wires from the 1,066 pins beyond the spine
climbed the arm's east edge, where the global route overflowed. On every M4 track (runs 44
to 56) they fitted, but each M5 strap of the grid has an M2 to M5 via stack on every rail
that it crosses, whose M4 pads block the tracks next to the rails. The detailed router then
left 2,446 violations along the west edge and 7,367 from there to 70 um into the spine
after two passes (run 56), most of them M4 shorts and end-of-line keep-outs at those pads.

An M4 pin therefore stands only on a track at least one M4 pitch (48 nm) from every rail, so
that its wire passes every pad at the minimum spacing, and the remaining pins stand on M6
tracks that keep the wide-metal spacing (72 nm) from the top's M6 straps and three tracks
from ``clk``. Each port spreads its pins evenly over the clear tracks of its half of the
spine, in the order given below. Run 61 has 1,621 clear tracks in port 0's half and 1,620
in port 1's, and places 569 and 568 pins on M4 and 570 and 571 on M6, which fills 70% of
them. The global router still keeps M4's whole capacity from the west edge to 40 um into the
spine and between the rows, and a margin of 10% everywhere else. With the 10% margin there
too, the router moved the wires that did not fit to other layers and pushed the nets at the
spine's corners onto the first gcells over the partitions, where the top has no horizontal
track (run 50: 151 gcells at the 5th congestion iteration and 29 at the 15th; run 52 with
the whole capacity: 24 and 1). The other west pins, except the clocks, stand on every clear
M4 track, so their wires pass the pads too. Before run 61 they stood on every second M4 track,
and 124 of them lay within one pitch of a rail. Port 0 runs north from the spine's middle (y = 239.36 um) and port 1 south, each
beside the half of the spine that leads to its partitions. Within a port the narrow pins come first
(handshakes, IDs, addresses, the read request and completion channels), then the request and
response data buses bit by bit. Scan starts at the south corner, pin n carrying
``scan_in[n/2]`` for even n and ``scan_out[(n-1)/2]`` for odd n, and the AHB port takes the
north end. The
clock pins ``clk`` and ``hclk`` are on M6, the top's clock layer, on the track midway between
two straps of the top's M6 grid. The bands of run 61 are listed below from north to south.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Pins
     - Count
     - Layer
     - y (um)
   * - ``ahb_*``
     - 87
     - M4
     - 472.33 to 478.52
   * - ``hclk``
     - 1
     - M6
     - 470.48
   * - ``fab0_*``
     - 569 and 570
     - M4 and M6
     - 239.96 to 297.95
   * - ``rst_n``, ``scan_en``
     - 2
     - M4
     - 239.87 and 239.92
   * - ``clk``
     - 1
     - M6
     - 237.20
   * - ``fab1_*``
     - 568 and 571
     - M4 and M6
     - 180.73 to 238.81
   * - ``scan_in*``, ``scan_out*``
     - 282
     - M4
     - 0.59 to 20.84
   * - Total
     - 2,651
     -
     -

5.2 South edge
--------------

Each scheduler link leaves on M7 below its column. Row 0's link runs straight down from its
partition's pins over that partition, and row 1's link crosses the spine and row 0. Over row
0 the top has M7 alone, so a link can neither turn nor pass a via pad there. The pins of a
column keep the x order of the partition pins they belong to, and are spread evenly over the
usable M7 tracks above the column's partitions, less 10 um at each side. A usable track is one
that the chip has not reserved (section 6) and that carries no supply via stack (7.3). The columns
of run 21 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 28 12 20 28

   * - Column
     - Links
     - Pins
     - Usable M7 tracks
     - x (um)
   * - 0
     - ``sch0_*``, ``sch3_*``
     - 618
     - 1,419
     - 40.14 to 185.17
   * - 1
     - ``sch1_*``, ``sch4_*``
     - 618
     - 1,419
     - 215.38 to 360.34
   * - 2
     - ``sch2_*``, ``sch5_*``
     - 618
     - 1,418
     - 390.61 to 535.50

A link pin therefore stands on every second or third usable track. The pins are 32 nm wide and
0.2 um deep. With consecutive tracks, about 103 links of a column met a via pad every 5.4 um,
and the global route overflowed there (run 10). The power script stops if a stack lies on the
track of an M7 pin, and none did in run 21. The first global route of run 21, without the
router's iterations, had 462,153 of overflow, 75,528 of it on M7. It lay thinly over the
whole of row 0, where the links of both rows run, and densely at the south edge beside the pin
bands of ``u_chan3`` and ``u_chan5``.


6 Blocked M7 tracks
===================

Every fourth M7 track, counted from the first track of the kit's grid, is kept free for the
chip's routing. Each such track is a routing blockage one wire wide (32 nm) over the full
height of the outline at that x, 480.87 um in the arm and 470.07 um under the notch. Run 21 has
2,132 blockages. The chip rules also rebuild the router's M7 grid without these tracks, which
leaves 6,396. No pin, supply shape or via pad of the top lies on a blocked track, and the power
script stops if one does.


7 Power grid
============

7.1 Partition
-------------

Each partition is fed through its M6 straps, which are its supply pins. Its grid is listed
below as built by the partition's power script in run 21.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Layer
     - Width
     - Pitch
     - Placement
   * - M1, M2
     - 18 nm
     - 0.54 um
     - rails on the rows
   * - M5
     - 0.12 um
     - 8.64 um
     - vertical straps over the whole partition, SRAMs included, VDD and VSS centres 0.192 um
       apart
   * - M6
     - 0.288 um
     - 8.64 um
     - the supply pins, the lowest VDD pin centred 1.755 um above the south edge and each VSS
       pin 4.32 um above a VDD pin
   * - M4
     - SRAM bars
     -
     - joined to the M5 straps over each macro

The pitch of 8.64 um is 32 rows and 135 M6 tracks. Its derivation from the partition's IR
share is given in the Horgena-LCU specification, section 7.3.

7.2 Top
-------

The top's grid is listed below as built in run 21. The lower layers repeat the partition's grid
in the top's rows, with M6 on the pin pattern of row 1. M8 and M9 cover the whole outline and
carry only supply.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Layer
     - Width
     - Pitch
     - Placement
   * - M1, M2
     - 18 nm
     - 0.54 um
     - rails on the rows
   * - M5
     - 0.12 um
     - 8.64 um
     - vertical straps, as the partition
   * - M6
     - 0.288 um
     - 8.64 um
     - VDD and VSS 4.32 um apart, on the pins of row 1
   * - M8
     - 1.5 um
     - 8.64 um
     - one strap over each partition pin, VDD and VSS 4.32 um apart, each over a pin of its
       net in both rows
   * - M9
     - 3.4 um
     - 10 um
     - vertical, VDD from x = 2.5 um and VSS 5 um east of VDD, carries the feed points

The lower grid keeps 1.89 um from the partitions, one row less than the rows' setback. The M5
straps then pass the outermost rail of the spine on each side. An M8 strap is at most 1.5 um
wide, so that the one over row 1's last pin keeps the layer's 1 um spacing from the notch. M9
carries a large share of the top's drop and the feed points fix its pitch, so its straps are
widened to 3.4 um rather than added.

7.3 Joins and feed points
-------------------------

M8 joins the partitions' M6 pins and the top's M6 straps through single-cut via stacks
(V6 and V7) on every eighth M7 track, two tracks past a blocked one, VDD and VSS on alternate
stack tracks. The stacks of one net on one track are joined by an M7 strap of minimum width
from the first to the last, broken only where two stacks lie more than 1.5 pin pitches
(12.96 um) apart. pdngen would otherwise build one via over the whole overlap, with an M7
plate across all M7 tracks. Until run 56 each stack had its own M7 pad, 72 nm long, and the
pads one pin pitch apart on a track left line ends beside both neighbouring tracks: the
detailed router broke end-of-line keep-out and shorted the scheduler links over row 0 on
them (run 56: 2,237 violations over row 0 after two passes, 801 of them M7 keep-outs at the
pads and 912 M6 shorts where links dropped into the partitions' obstruction). With the
straps, a stack track is lost to the links over its whole length and its neighbours are free,
which the global router sees (M7 capacity 4,355,599 against 5,116,991 with pads, run 57).
Run 58 has 56,091 stacks on 1,121 straps, and each M6 strap and partition pin has at least
one, since the script stops otherwise. M8 and M9 join through
via arrays at a cut pitch of 0.114 um, which the kit's cut spacing needs.

The chip's grid is stood in for by feed points on the M9 straps. Those of each net lie 50 um
apart in both directions, VDD from (2.5, 12.5) um and VSS offset by 25 um both ways, each on
the strap of its net nearest the lattice. Run 21 has 110 points on VDD and 99 on VSS. The power
script writes them as the sign-off configuration's ``power.sources``, in
``build/lcu_top/power_sources.toml``.

::

    [power.sources]
    VDD = [
      ["M9", 2.500, 12.500],
      ...
    ]

In run 21 the connectivity check found all shapes on VDD and VSS connected. pdngen placed no
M5 to M6 via at two VSS crossings, at x = 375.31 to 375.43 um and y = 174.41 and 295.64 um,
at the spine's two edges in line with the channel between ``u_chan1`` and ``u_chan2``. Their
cause has not been analysed. The specification's static IR limits are 2% (14.0 mV) for the top
and 1% (7.0 mV) for the partition. Neither has been measured in run 21.


8 Clock
=======

8.1 Entry
---------

``clk`` enters on the west edge at the spine, on M6 at y = 237.20 um, 2.16 um below the
spine's middle, among the pins of port 1 on M4. ``hclk`` enters on M6 at y = 470.48 um, just south of the AHB pins. The partition's
clock pin is on M5 at x = 82.62 um, the middle of its south edge. The pins of a column lie
one above the other, at y = 171.85 um in row 0 and 298.22 um in row 1.

8.2 Distribution
----------------

The six partition clock pins are fed through one balanced structure. A trunk of ``BUFx16f``
repeaters, at most 100 um apart, runs from the port along the spine to a fork on the spine's
centre line at the middle column. The 290 um from the port to the fork take three stages, two
trunk repeaters and the fork. The fork drives a ``BUFx16f`` branch buffer halfway to each outer
column, in the channel between the columns. Each branch feeds the two pins of its outer column
and one pin of the middle column, which lie at the same distance from it, through a
``BUFx12f`` corner repeater on the centre line and a ``BUFx12f`` tap at the pin. Each pin
sees the same wire lengths and six buffers.

The top's own tree is hung on the latest trunk net ahead of the fork that does not overshoot,
behind delay buffers, so that the top's median register meets the mean arrival of the
partitions' registers. That mean is the pin arrival plus the mean of the minimum and maximum
clock tree path of the partition's timing view at SS. In run 21 the tree hangs on the second
trunk repeater behind four ``BUFx4`` and one ``BUFx12f``. The tree stage of run 21 gives the
arrivals below at SS, with the partition's views of its first attempt and placement
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Partition
     - Pin arrival
     - Registers through the pin
   * - ``u_chan0``
     - 327.7 ps
     - 540.5 to 603.7 ps
   * - ``u_chan1``
     - 324.9 ps
     - 537.7 to 600.9 ps
   * - ``u_chan2``
     - 327.0 ps
     - 539.7 to 602.9 ps
   * - ``u_chan3``
     - 327.7 ps
     - 540.5 to 603.7 ps
   * - ``u_chan4``
     - 324.9 ps
     - 537.6 to 600.8 ps
   * - ``u_chan5``
     - 327.0 ps
     - 539.7 to 602.9 ps

The six pins lie within 2.8 ps of each other, within the specification's 5 ps, but arrive up to
27.7 ps later than its 300 ps. The latest partition registers (603.7 ps) pass the flat
insertion limit of 600 ps by 3.7 ps, an estimate until both levels are routed. The other
figures of the tree stage are given below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure (run 21, SS)
     - Value
   * - Top's median register and the partitions' register mean
     - 573.2 ps and 570.9 ps
   * - Top's ``clk`` registers, before the tree was hung on the trunk
     - 306.5 to 376.6 ps
   * - Clock gates, and copies added to drive at most 12 registers each
     - 113 and 971
   * - Gated ``clk`` registers after the free ones, before and after one ``BUFx12f``
     - 9.3 ps and -7.5 ps
   * - ``hclk`` registers
     - 100.8 to 114.1 ps

The spread of the top's registers after the tree was hung on the trunk is not in the log, and
the flat skew has not been measured. The 351.95 ps of setup skew that the tree stage reports
pairs a top register with a partition's clock pin, whose internal tree it does not see. It is
not the flat skew.


9 Placement
===========

Global placement is timing driven at a target density of 0.35, followed by design repair and
legalisation. At 0.5 the first column's link logic stood at 52 to 64% density within 18 um of
its partition pins, where the router left most of the spine's violations (run 69). At 0.35
those bands hold 38 to 47%, and the repair on the global routes ends at -0.1 ps of setup with
hold met, against -9.9 ps at 0.5 on the same netlist (runs 70 and 72). Its routability mode is not used, because its estimate counts the partitions,
where the top has only M7, and inflated cells by a third to no effect.

OpenROAD's global placer counts the whole notch of an L-shaped die into the blockage of every
region, and then stops on a region over 100% full (GPL-0301). A placement blockage over the
notch counts the same way. Global placement therefore runs on the die's bounding box, and the
cells that it spreads into the notch are moved straight down to the middle of the spine before
legalisation.

The plain channels take no cells. Their rows, end caps and taps are removed after global
placement and a placement blockage covers each of them, because repeaters in the channels had
pulled the spine's paths out across the rows (run 10). Any cell left over a partition or a
channel, after global placement and again after repair, is moved to the nearer edge of the
spine. The legaliser crashes on regions when cells are padded and does not finish without
padding, so the regions are dropped once global placement has put their cells inside, and the
cells that legalisation moves out of them are counted (section 4).

Every fabric pin meets one port buffer. Global placement put each of them within 2 um of its
pin, the repair stage's hold buffers for the fabric inputs joined them, and the first 4 um of
the arm's fabric band held 4,754 buffers (run 67). Every pin wire dropped from M4 or M6 to M1
in that strip, where the router left 9,132 of its 17,808 violations after three passes (run
68). The port buffers are therefore set in six columns 4 um apart, at x = 1.5 to 21.5 um, after
global placement. The pins are taken in turn along the edge, so each column holds every sixth
pin and the drops of neighbouring tracks lie 4 um apart. After the repair stage the same strip
holds 1,875 buffers, and the slacks are unchanged (run 69).

The request band of ``u_chan3`` begins 4 um from its west edge, so the wires of the first
fabric port's first links reach its first pins at the corner where the arm's rows end. After
ten router passes 494 of the 523 violations left lay in x = 28 to 34 um and y = 180 to 187 um
(run 69). A placement blockage of 10 x 8 um, from 2 um west of the partition to 8 um east of
its edge and 8 um up from its pin edge, keeps cells out of that corner.

The placement of run 21 gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 65 35

   * - Figure (run 21)
     - Value
   * - Cells moved from the notch to the spine
     - 49
   * - Channel rows removed, with their end caps and taps
     - 2,544 and 5,088
   * - Cells moved from the partitions and channels to the spine
     - 2,452
   * - Repair buffers, and those moved to the spine
     - 1,738 and 658
   * - Mean and largest legalisation displacement
     - 0.3 um and 6.2 um
   * - Half-perimeter wire length, legalised and after mirroring
     - 1,623,811 um and 1,616,064 um
   * - Design area, the six partitions included
     - 179,943 um\ :sup:`2`
