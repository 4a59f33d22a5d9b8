=========================
Horgena-LCU top floorplan
=========================

1 Outline
=========

The top (``lcu_top``) is an L-shaped block, notched at its northeast corner for the
quadrant's PHY training controller. The six partitions (``lcu_channel``) stand in two rows
of three. Row 1 (``u_chan0`` to ``u_chan2``) is upright, and row 0 (``u_chan3`` to
``u_chan5``) stands on the south edge, mirrored about the x axis (MX), so that the pin edges
of both rows face the spine between them. The west arm is a strip along the whole west edge.
It holds both fabric ports and, above row 1, the AHB block. The notch lies above row 1, east
of the arm.

::

    +------+
    | AHB  |                      notch
    |      +-----------------------------------------------+
    | fab0 | u_chan0  (R0) | u_chan1  (R0) | u_chan2  (R0) |   row 1
    | port +==================== spine ====================+
    | fab1 | u_chan3  (MX) | u_chan4  (MX) | u_chan5  (MX) |   row 0
    +------+---------------+---------------+---------------+
      west edge: fabric, AHB, scan, clocks
      south edge: scheduler links on M7

The floorplan script takes the partition's size and pins from its abstract and derives
every other size from them and from the netlist. The table below gives the outline of the
first full pass (run 10), with the partition of the frozen RTL (165.24 by 171.99 um, all
signal pins on M5 at its south edge, supply pins on M6) and the spine sized by the top's
first global route (specification 8.8). The derivations in section 2 and the pin and power
figures of sections 4 and 6 are still those of the trial outline (partition 165.24 by
165.78 um, spine 77.49 um); they follow the same scripts and are to be regenerated from the
floorplan log of the next routed run.

The main sizes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Value
     - Derived in
   * - Partition
     - 165.24 x 171.99 um
     - abstract
   * - Channel between partitions
     - 10.0 um (10.008 after track snapping)
     - 2.1
   * - Spine height
     - 126.09 um (467 rows)
     - 2.2, 2.4, specification 8.8
   * - West arm width
     - 30.0 um
     - 2.3
   * - AHB part of the arm (notch depth)
     - 10.80 um (40 rows)
     - 2.3
   * - Die bounding box
     - 545.78 x 480.87 um
     -
   * - Notch
     - 515.78 x 10.80 um
     -
   * - Die area
     - 256,878 um2 (0.257 mm2)
     -
   * - Row area for top cells
     - 80,366 um2
     -
   * - Feed points on M9
     - 110 on VDD, 99 on VSS
     - 6


2 Derivation
============

2.1 Partitions and channels
---------------------------

Row 0 stands at y = 0 and row 1 at y = 243.27 um, one partition height and the spine
above. Column k starts at x = 30 + k (165.24 + 10) um. ``place_macro`` moves each partition
onto the M5 track grid of its pins by up to one track, so the channels measure 10.008 um,
within the specification's 12 um. The east edge is rounded up past the last
column to the site grid. Rows stop 2.16 um short of each partition, which keeps the pin
edges free for the spine's wires.

2.2 Spine height
----------------

At its west end the spine carries the wires listed below east and west, on M2, M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Wires at the spine's west end
     - Count
   * - Fabric ports ``fab0_*`` and ``fab1_*``
     - 2,168
   * - Configuration bus ``cfg_*``, shared by all partitions
     - 75
   * - Events ``stat_*``, 39 per partition
     - 234
   * - Scan chains ``scan_in`` and ``scan_out``, 40 per partition
     - 240
   * - Total
     - 2,717

M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks per um (pitches of 36, 48 and 64 nm), 64.2 in
all. At 55% use that is 35.3 wires per um, so the spine needs 76.9 um. It is rounded up to
the row grid and then to the height, within one supply pitch, at which the supply pins of
both rows line up best (2.4), which gives 77.49 um.

2.3 West arm and notch
----------------------

The arm is 30 um wide. Each fabric port's logic (its request and response registers and
steering, 446 um2 of cells) then fills 8% of its half of the arm, which leaves room for
the 1,084 wires of each port to turn from its pin band into the spine.

The AHB block is every register on ``hclk`` and the logic between them and the AHB ports
(109 um2). The part of the arm above row 1 is sized for it at half density, and is at least
as tall as the AHB pins on every second M4 track, which sets it at 10.80 um. This height is
also the depth of the notch.

2.4 Supply alignment
--------------------

The top's M8 straps join the partitions' M6 supply pins from directly above, and M6 and M8
run parallel. The partition's VDD pins repeat every 5.4 um and each VSS pin lies 0.384 um
below a VDD pin. Mirroring moves the pins of row 0, so the spine height is chosen among the
heights one row apart so that the VDD pins of both rows, and the VSS pins of both rows, lie
as close together as possible modulo the pin pitch. At 77.49 um they are at most 0.444 um
apart, well within a 1.6 um M8 strap over a 0.288 um pin.


3 Regions
=========

Cells are assigned to regions by tracing the netlist. The logic on each partition's link (its
write buffer and the logic at its response pins) is every cell between that partition's
``req_*`` and ``rsp_*`` pins and the first registers, less the response buffers. A cell shared by two
partitions stays free, and every cell has one owner. The response buffers of all six links (``u_fab0`` and ``u_fab1``,
``g_link[*].u_rsp_buffer``, found by their register names) form one region at the west end of
the spine, beside the port logic, because each port selects its response from the slots of
three links in one cycle. With the buffers beside their own partitions, that select crossed
the whole spine and missed by 943 ps (run 10). The port logic is traced from the ``fab0_*``
and ``fab1_*`` ports, less the link and response logic, and the AHB block is found as in 2.3.

The placer keeps other cells out of a region, so the rest of the spine is left to the logic
that serves several partitions (configuration crossing, event counters, reset and clock
buffers) and to the repeaters of the line buses. No region touches a partition or the notch.
The plain channels take no cells: their rows, end caps and taps are removed after global
placement and a placement blockage covers them, and any cell left over a partition or a
channel is moved to the nearer edge of the spine before legalisation. Repeaters in the
channels had pulled the spine's paths out across the rows (run 10).

The regions are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 15 35 15 15 20

   * - Region
     - Area
     - Cells
     - Cell area
     - Density
   * - ``link0`` to ``link2``
     - partition column, the quarter of the spine below row 1 less the halo (29.4 um)
     - 1,389 each
     - 284 um2
     - 5.8%
   * - ``link3`` to ``link5``
     - partition column, the quarter of the spine above row 0 less the halo (29.4 um)
     - 1,389 each
     - 284 um2
     - 5.8%
   * - ``response``
     - the middle half of the spine over column 0, less the arm's halo (163.1 x 63.0 um)
     - 6,882
     - 2,508 um2
     - 24.4%
   * - ``port0``
     - arm from the spine's middle to the notch
     - 1,729
     - 432 um2
     - 6.6%
   * - ``port1``
     - arm from the south edge to the spine's middle
     - 1,733
     - 432 um2
     - 6.6%
   * - ``ahb``
     - arm above row 1
     - 557
     - 112 um2
     - 46.4%


4 Pins
======

4.1 West edge
-------------

West pins stand on every second M4 track (96 nm apart), except the clocks. Port 0 serves
row 1 and port 1 serves row 0, so each port's pins lie beside the half of the spine that
leads to its own partitions. Within a port, the handshake, header and address pins come
first from the spine's middle, then the request and response data buses bit by bit. The
clock pins ``clk`` and ``hclk`` are on M6, the top's clock layer, halfway between two
straps of the M6 supply grid. The bands are listed below, from north to south.

.. list-table::
   :header-rows: 1
   :widths: 40 15 25 20

   * - Pins
     - Count
     - y (um)
     - Layer
   * - ``ahb_*``
     - 87
     - 411.31 to 419.59
     - M4
   * - ``hclk``
     - 1
     - 412.43
     - M6
   * - ``fab0_*``
     - 1,084
     - 205.25 to 309.24
     - M4
   * - ``rst_n``, ``scan_en``
     - 2
     - 205.06 to 205.18
     - M4
   * - ``clk`` (the spine's middle is at 204.53)
     - 1
     - 201.87
     - M6
   * - ``fab1_*``
     - 1,084
     - 100.03 to 204.02
     - M4
   * - ``scan_in``, ``scan_out``
     - 128
     - 87.74 to 99.96
     - M4

4.2 South edge
--------------

Each scheduler link leaves on M7 below its own column. Row 0's link (``sch3`` to ``sch5``)
runs straight down from its partition pins over its own partition, and row 1's link
(``sch0`` to ``sch2``) crosses the spine and row 0. Over row 0 the top has M7 alone, so a
link can neither turn nor pass a via pad there. The 618 pins of a column keep the order of the
partition pins they belong to and are spread evenly over the M7 tracks above the column's
partitions, less 10 um at each side, that are neither kept for the chip nor carry a supply via
stack (1,419 such tracks in a column). A link pin therefore stands on about every second
usable track, which leaves the global router's M7 capacity at about 55% used over row 0. With
consecutive tracks over 52.6 um, about 103 links of a column met a via pad every 5.4 um, and
the global route overflowed there (run 10). The power script stops if a stack lies on the
track of an M7 pin.


5 Chip tracks on M7
===================

Every fourth M7 track, counted from the first track of the kit's grid, is kept free for the
chip's own routing. Each such track is a routing blockage one wire wide (32 nm) over the
full height of the outline at that point, 2,132 blockages in all. The chip rules also take
these tracks out of the router's grid. No pin, supply shape or via pad of the top lies on
them, and the power script stops if one does.


6 Power grid
============

The grid is listed below. The lower layers repeat the partition's own grid in the top's
rows, M6 on the pin pattern of row 1. M8 and M9 cover the whole outline and carry only
supply.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Layer
     - Width
     - Pitch
     - Placement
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
     - VSS 0.384 um below VDD, as the partition's pins
   * - M8
     - 1.6 um
     - 10.8 um
     - VDD and VSS alternate 5.4 um apart, each over a pin of its net in both rows
   * - M9
     - 1.6 um
     - 10 um
     - VSS 5 um east of VDD, carries the feed points

M8 joins the M6 pins of the partitions and the top's own M6 straps through single-cut via
stacks (V6, an M7 pad, V7) on every eighth M7 track, out of phase with the chip's tracks.
Each pad is 72 nm long, enough for the minimum M7 area. pdngen would otherwise build one
via over the whole 165 um overlap, with an M7 plate across every M7 track. There are
78,200 stacks, about 320 on each partition pin under a strap and 15 or 16 such pins per net
in every partition. M8 and M9 join through via arrays at a cut pitch of 0.114 um.

The chip's grid is stood in for by feed points on the M9 straps. Those of each net lie 50 um
apart in both directions, with the VSS lattice offset by 25 um both ways from the VDD
lattice, which gives 89 points on VDD and 88 on VSS. The power script writes them as the
sign-off configuration's ``power.sources``, in ``build/lcu_top/power_sources.toml``:

::

    [power.sources]
    VDD = [
      ["M9", 2.500, 12.500],
      ...
    ]

The static IR drop at the top is limited to 2% by the specification. It has not been
measured on this grid yet.


7 Placement
===========

Global placement is timing driven at a target density of 0.5, followed by design repair
and legalisation. Its routability mode is not used, because its estimate counts the
partitions, where the top has only M7, and inflated cells by a third to no effect.

OpenROAD's global placer counts the whole notch of an L-shaped die into the blockage of
every region, and then stops on a region over 100% full (GPL-0301). A placement blockage
over the notch counts the same way. Global placement therefore runs on the die's bounding
box, and the cells that it spreads into the notch (shared logic and repeaters) are moved
straight down to the middle of the spine before legalisation. The legaliser crashes on
regions when cells are padded and does not finish without padding, so the regions are
dropped once global placement has put their cells inside, and the cells that legalisation
moves out of them are counted.

The results below come from the partition's first abstract and the first top netlist.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Standard cells after repair, their area and share of the row area
     - 56,541 cells, 11,247 um2, 21%
   * - Cells that global placement spread into the notch
     - 56
   * - Mean and largest legalisation displacement
     - 1.9 um, 136 um
   * - Link region cells outside their region after legalisation
     - 2 to 22 of about 2,500 in each
   * - Port and AHB region cells outside their region after legalisation
     - 35, 25 and 10
