===================================
Horgena-LCU interface specification
===================================

1 Interfaces
============

The top (``lcu_top``) has two fabric ports, one per mesh stop, six scheduler links of 128 bits,
one per partition, and an AHB-Lite slave. A fabric port carries four valid/ready channels:
write requests with their 512-bit line (``req``), read requests (``rd``), read data with its
512-bit line (``rsp``) and write completions (``cpl``). Line data use only the two wide
channels, so a port can take a write line and a read in the same cycle and return a read line
and a completion in the same cycle. A fabric request names its partition by its ``chan``
field, so port p reaches partitions 3p to 3p+2. A line is identified by its partition and its
line address. The interfaces and their external delays are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 15 20

   * - Interface
     - Ports
     - Clock
     - Edge
     - Input and output delay
   * - Fabric port p (0, 1)
     - ``fab<p>_req_*``, ``fab<p>_rd_*``, ``fab<p>_rsp_*``, ``fab<p>_cpl_*``
     - ``clk``
     - west
     - 425 ps
   * - Scheduler link k (0 to 5)
     - ``sch<k>_cmd_*``, ``sch<k>_wr_*``, ``sch<k>_rd_*``
     - ``clk``
     - south
     - 355 ps
   * - AHB-Lite slave
     - ``ahb_*``
     - ``hclk``
     - west
     - 1.25 ns
   * - Scan, clocks, resets
     - ``scan_*``, ``clk``, ``hclk``, ``rst_n``, ``ahb_hresetn``
     -
     - west
     -

Every valid, ready and credit output is 0 from the second clock edge of a reset of its domain until
the reset ends, and ``ahb_hreadyout`` is 1. Header and data outputs are not reset and have no
meaning while their valid output is 0.


2 Ports of lcu_top
==================

The clock, reset and scan ports are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.938 ns
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asserted and released asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns
   * - ``ahb_hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, released in step with ``hclk``
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - [140:0]
     - both
     - chain j of ``u_chanK`` on bit 20K+j, top ``clk`` chains on [139:120], top ``hclk``
       chain on [140]
   * - ``scan_out``
     - out
     - [140:0]
     - both
     - same assignment as ``scan_in``

The ports of fabric port p (p = 0, 1) are given below. A transfer takes place on a channel in
a cycle in which its valid and ready are both 1. A requester may hold valid at 1 while ready
is 0. The port keeps valid and the payload of each output unchanged until the transfer. A
requester may change or withdraw a request while ready is 0.

.. list-table::
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Function
   * - ``fab<p>_req_valid``
     - in
     - 1
     - write request valid
   * - ``fab<p>_req_ready``
     - out
     - 1
     - write request taken in a cycle with valid, a register output masked by the synchronized core reset
   * - ``fab<p>_req_chan``
     - in
     - [1:0]
     - partition 3p + ``chan``, and 3 gives an error completion
   * - ``fab<p>_req_addr``
     - in
     - [39:6]
     - line address
   * - ``fab<p>_req_id``
     - in
     - [7:0]
     - request id, returned with the completion
   * - ``fab<p>_req_data``
     - in
     - [511:0]
     - write data
   * - ``fab<p>_rd_valid``
     - in
     - 1
     - read request valid
   * - ``fab<p>_rd_ready``
     - out
     - 1
     - read request taken in a cycle with valid, a register output masked by the synchronized core reset
   * - ``fab<p>_rd_chan``
     - in
     - [1:0]
     - partition 3p + ``chan``, and 3 gives an error response
   * - ``fab<p>_rd_addr``
     - in
     - [39:6]
     - line address
   * - ``fab<p>_rd_id``
     - in
     - [7:0]
     - request id, returned with each line of the response
   * - ``fab<p>_rsp_valid``
     - out
     - 1
     - read data valid
   * - ``fab<p>_rsp_ready``
     - in
     - 1
     - read data taken in a cycle with valid
   * - ``fab<p>_rsp_id``
     - out
     - [7:0]
     - id of the read
   * - ``fab<p>_rsp_partner``
     - out
     - 1
     - the line is the partner of the requested line (address bit 6 inverted)
   * - ``fab<p>_rsp_error``
     - out
     - 1
     - the read failed, data zero
   * - ``fab<p>_rsp_data``
     - out
     - [511:0]
     - read data
   * - ``fab<p>_cpl_valid``
     - out
     - 1
     - write completion valid
   * - ``fab<p>_cpl_ready``
     - in
     - 1
     - completion taken in a cycle with valid
   * - ``fab<p>_cpl_id``
     - out
     - [7:0]
     - id of the write
   * - ``fab<p>_cpl_error``
     - out
     - 1
     - the write failed and the line keeps its data

The ports of scheduler link k (k = 0 to 5) are given below. They are the ``sch_*`` ports of
``u_chan<k>`` and pass through the top without registers.

.. list-table::
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Function
   * - ``sch<k>_cmd_valid``
     - out
     - 1
     - command valid
   * - ``sch<k>_cmd_write``
     - out
     - 1
     - 1 write, 0 read
   * - ``sch<k>_cmd_addr``
     - out
     - [39:6]
     - slot (line) address
   * - ``sch<k>_cmd_tag``
     - out
     - [4:0]
     - tracker entry of a read, 0 for a write
   * - ``sch<k>_cmd_credit``
     - in
     - 1
     - one pulse returns one command credit
   * - ``sch<k>_wr_valid``
     - out
     - 1
     - write data beat valid
   * - ``sch<k>_wr_data``
     - out
     - [127:0]
     - write data beat
   * - ``sch<k>_wr_last``
     - out
     - 1
     - last beat of a write
   * - ``sch<k>_wr_credit``
     - in
     - 1
     - one pulse returns one write-data beat credit
   * - ``sch<k>_rd_valid``
     - in
     - 1
     - read data beat valid
   * - ``sch<k>_rd_data``
     - in
     - [127:0]
     - read data beat
   * - ``sch<k>_rd_tag``
     - in
     - [4:0]
     - tag of the read, on every beat
   * - ``sch<k>_rd_last``
     - in
     - 1
     - last beat of a line
   * - ``sch<k>_rd_credit``
     - out
     - 1
     - one pulse announces room for one read-data beat

The AHB-Lite slave ports are given below. ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not used.

.. list-table::
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Function
   * - ``ahb_hsel``
     - in
     - 1
     - slave select
   * - ``ahb_haddr``
     - in
     - [11:0]
     - byte address in the register window
   * - ``ahb_htrans``
     - in
     - [1:0]
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``ahb_hsize``
     - in
     - [2:0]
     - transfer size, only 32 bits (2) is accepted
   * - ``ahb_hwdata``
     - in
     - [31:0]
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer done
   * - ``ahb_hreadyout``
     - out
     - 1
     - transfer done, 0 for wait states
   * - ``ahb_hresp``
     - out
     - 1
     - 1 for an error response
   * - ``ahb_hrdata``
     - out
     - [31:0]
     - read data


3 Ports of lcu_channel
======================

Each input of the partition is registered at its boundary and each output comes from a
register. ``rst_n`` is the raw core reset and is synchronized inside. The ports are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and raw core reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - [19:0]
     - twenty ``clk`` chains
   * - ``wreq_valid``
     - in
     - 1
     - write request beat valid
   * - ``wreq_addr``
     - in
     - [39:6]
     - line address, on the first beat
   * - ``wreq_id``
     - in
     - [7:0]
     - request id, on the first beat
   * - ``wreq_data``
     - in
     - [127:0]
     - write data beat
   * - ``wreq_last``
     - in
     - 1
     - last beat of a write
   * - ``wreq_credit``
     - out
     - 1
     - one pulse frees one write beat
   * - ``rreq_valid``
     - in
     - 1
     - read request valid, one cycle a request
   * - ``rreq_addr``
     - in
     - [39:6]
     - line address
   * - ``rreq_id``
     - in
     - [7:0]
     - request id
   * - ``rreq_credit``
     - out
     - 1
     - one pulse frees one read request
   * - ``rsp_valid``
     - out
     - 1
     - read data beat valid
   * - ``rsp_id``
     - out
     - [7:0]
     - request id, on the first beat
   * - ``rsp_partner``
     - out
     - 1
     - partner line, on the first beat
   * - ``rsp_error``
     - out
     - 1
     - error, on the first beat
   * - ``rsp_data``
     - out
     - [127:0]
     - read data beat
   * - ``rsp_last``
     - out
     - 1
     - last beat of a line
   * - ``rsp_credit``
     - in
     - 1
     - one pulse frees one read data beat in the top
   * - ``cpl_valid``
     - out
     - 1
     - write completion valid, one cycle a completion, in a cycle after the last beat of every
       partner line queued ahead of it
   * - ``cpl_id``
     - out
     - [7:0]
     - request id
   * - ``cpl_error``
     - out
     - 1
     - the write failed
   * - ``cpl_credit``
     - in
     - 1
     - one pulse frees one completion entry in the top
   * - ``sch_cmd_*``, ``sch_wr_*``, ``sch_rd_*``
     -
     -
     - as ``sch<k>_*`` in section 2
   * - ``cfg_even_marker``
     - in
     - [31:0]
     - even marker, changes only between a core reset and the first request after it
   * - ``cfg_odd_marker``
     - in
     - [31:0]
     - odd marker, same rule
   * - ``cfg_comp_enable``
     - in
     - 1
     - compression enable, same rule
   * - ``cfg_window``
     - in
     - [9:0]
     - ``WINDOW`` in cycles, may change at any time and is taken when a line is staged
   * - ``stat_read``
     - out
     - 1
     - pulse, a fabric read was accepted
   * - ``stat_write``
     - out
     - 1
     - pulse, a fabric write was accepted
   * - ``stat_compressed``
     - out
     - 1
     - pulse, a pair was written compressed
   * - ``stat_merge``
     - out
     - 1
     - pulse, a merge read was issued
   * - ``stat_replay``
     - out
     - 1
     - pulse, a replay read was issued
   * - ``stat_ctab_full``
     - out
     - 1
     - pulse, a pair write failed on a full collision set
   * - ``stat_full_addr``
     - out
     - [39:7]
     - pair address of the last full-set failure, held


4 Link rules
============

4.1 Framing
-----------

The messages on the links are framed as given below. The header fields are valid on the first
beat. The beats of a write request and of read data are sent as their credits and data
allow, so a gap can fall between two beats of one message (for example while the top waits
for a write credit, or while a line read from staging waits for the pool port). The receiver
assembles such a message by its last beat. The beats of a scheduler write or read message are
sent in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Message
     - Beats
     - Framing
   * - Write request (``wreq_*``)
     - 4
     - header on beat 0, ``wreq_last`` on beat 3, gaps allowed
   * - Read request (``rreq_*``)
     - 1
     - address and id
   * - Read data (``rsp_*``)
     - 4
     - header on beat 0, ``rsp_last`` on beat 3, also with the error flag (zero data), gaps
       allowed
   * - Completion (``cpl_*``)
     - 1
     - id and error flag
   * - Command (``sch_cmd_*``)
     - 1
     - one line (slot) address
   * - Write data (``sch_wr_*``)
     - 4
     - beats 0 to 3, ``sch_wr_last`` on beat 3, in command order
   * - Read data (``sch_rd_*``)
     - 4
     - beats 0 to 3 in order, consecutive, ``sch_rd_last`` on beat 3

The four data beats of a write are sent no earlier than the cycle of its command. A pair write
sends its two commands in consecutive cycles and its eight data beats in consecutive cycles.

4.2 Credits
-----------

All links except the fabric ports use credits. The rules below apply to all of them.

* Credit counters reset to zero. A sender sends a beat (or a command) only while its
  counter is not zero.
* A receiver announces its room by one pulse per beat or command, at most one pulse a cycle.
  Counters hold at most 63, so a receiver gives at most 63 credits.
* In the partition and the top, a credit can be spent in the cycle in which its pulse is in the
  input register.
* The credits a receiver gives always equal its storage.

The initial credits and their order after a core reset are given below. The order keeps each
pulse from arriving while its counter is still held in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Credit
     - Initial
     - Announced
   * - ``wreq_credit``
     - 8 beats
     - by the partition after its 256-cycle collision table sweep, then one per beat popped
       from its write data FIFO
   * - ``rreq_credit``
     - 8 requests
     - by the partition after its sweep, then one per request popped from its read request
       FIFO
   * - ``sch_rd_credit``
     - 16 beats
     - by the partition after its sweep, then one per beat freed from its four line buffers
   * - ``rsp_credit``
     - 8 beats
     - by the top after the first ``wreq_credit`` pulse of that partition, then one per beat
       of a line that moves from the top's read data lines to the port's register
   * - ``cpl_credit``
     - 4 completions
     - by the top after the first ``wreq_credit`` pulse of that partition, then one per
       completion that moves from the top's completion entries to the port's register
   * - ``sch_cmd_credit``, ``sch_wr_credit``
     - set by the scheduler, at least 2 commands and 8 beats, at most 63
     - by the scheduler only after the first ``sch_rd_credit`` pulse of its partition

4.3 Scheduler requirements
--------------------------

The scheduler keeps the order of commands to one address, so a read issued after a write to
the same line returns that write's data. Reads of different lines may return in any order. The
four beats of a line return in consecutive cycles and in order, with the tag of the read on
every beat.

The scheduler must leave reset within 200 cycles of the ``rst_n`` release, so that it is out of
reset before the partition's sweep ends and its first read-data credit arrives (R3-3). It must
give at least 2 command credits and 8 write-data credits, because a pair write holds both
before its first command is sent (R3-8).

4.4 Requester requirements
--------------------------

A requester matches responses to requests by id, because responses do not come back in request
order. A read returns one line on ``rsp``, or the requested line followed later by its partner
line with the partner flag and the same id. A write returns one completion on ``cpl``. A
requester drops a partner line while it has a write to that line outstanding, because the
write can still be in the top while the expansion leaves the partition. A completion is never
taken at a port before a partner line of the same partition that was queued ahead of it, so a
partner line that arrives after the completion of a write to its line holds that write's data
or later data. A partner line and a completion taken in the same cycle count as the partner
line first. The requester must not make ``fab<p>_rsp_ready`` wait for a completion, because a
completion can be held behind a partner line that waits for ``rsp``. Nor may it make
``fab<p>_cpl_ready`` wait for read data, because a read of a pair waits, with the reads behind
it, while a write of that pair waits for completion room. A partner line follows the last beat
of its requested line on the partition's link with at most one line between them, a line
answered from staging, and it can wait as long as an ``rsp`` stall lasts. A read is therefore
finished, and its id free, once its partner line, or two later lines of the same partition
other than partner lines, have been taken. A read that must return a
write's data is presented only after that write's completion has been taken. After a core reset
a requester writes each line before reading it.


5 AHB registers
===============

The registers are word aligned and accessed with 32-bit transfers. They are given below.
"RO (core)" registers are read from the ``clk`` side through the handshake, with wait states.

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 12 40

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x4C435530
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``COMP_ENABLE``, used from the end of the next core reset
   * - 0x008
     - ``EVEN_MARKER``
     - RW
     - 0x5A5AC3C3
     - even marker, used from the end of the next core reset
   * - 0x00C
     - ``ODD_MARKER``
     - RW
     - 0xA5A53C3C
     - odd marker, used from the end of the next core reset
   * - 0x010
     - ``WINDOW``
     - RW
     - 0x00000040
     - bits 9:0, staging window in ``clk`` cycles, used from the commit
   * - 0x014
     - ``COMMIT``
     - WO / RO
     - 0
     - write bit 0 = 1 to copy ``CTRL``, the markers and ``WINDOW`` to the holding register
       and send them to the core. Read bit 0 ``BUSY`` (transfer to the core in progress),
       bit 1 ``CORE_RESET`` (core domain in reset)
   * - 0x018
     - ``ACTIVE_EVEN``
     - RO (core)
     -
     - even marker in use by the core
   * - 0x01C
     - ``ACTIVE_ODD``
     - RO (core)
     -
     - odd marker in use by the core
   * - 0x100 + 0x20k + 4n
     - ``COUNT_k_n``
     - RO (core)
     - 0
     - partition k (0 to 5), n = 0 ``READ``, 1 ``WRITE``, 2 ``COMPRESSED``, 3 ``MERGE``,
       4 ``REPLAY``, 5 ``CTAB_FULL``, 32 bits, wrapping
   * - 0x100 + 0x20k + 0x18
     - ``FULL_ADDR_LO_k``
     - RO (core)
     - 0
     - pair address of the last full-set failure, address bits 31:7 in bits 31:7
   * - 0x100 + 0x20k + 0x1C
     - ``FULL_ADDR_HI_k``
     - RO (core)
     - 0
     - address bits 39:32 in bits 7:0

Unused bits read 0 and are ignored on writes. The responses to the special accesses are given
below. An error is the two-cycle AHB-Lite error response.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Response
   * - Size other than 32 bits, or an unmapped offset
     - error
   * - Write to a RO or "RO (core)" register
     - error
   * - Write of 0x00000000 or 0xFFFFFFFF to a marker
     - error, the marker keeps its value
   * - Write to ``COMMIT`` with bit 0 = 1 while ``BUSY`` is 1
     - error, the holding register and the transfer in progress are unchanged
   * - Write to ``COMMIT`` with bit 0 = 0
     - OKAY, no effect
   * - Write to ``CTRL``, a marker or ``WINDOW`` while ``BUSY`` is 1
     - OKAY, the register changes and the holding register does not
   * - Read of a "RO (core)" register while the core is in reset
     - error
   * - Read of a "RO (core)" register otherwise
     - OKAY after wait states

``CORE_RESET`` is the core reset as seen through a two-stage synchronizer on ``hclk``, and the
AHB side takes the core as in reset while it reads 1. ``FULL_ADDR_LO_k`` and
``FULL_ADDR_HI_k`` are read separately, so they can come from two failures if one occurs
between the reads.


6 Outcomes where requests meet
==============================

The outcomes below hold for requests of one port to one partition. Writes are served in the
order in which the port accepts them, and so are reads. A read and a write that are both
outstanding are independent, so the order in which the partition serves them is free, also
when they are accepted in the same cycle (6.1). Requests to different partitions are
independent, and the order of their responses at the port is free. Read data of one partition
leave in the order in which they are queued, and so do its completions. A completion leaves
after every partner line of its partition that was queued ahead of it. A write's completion is queued when its command enters the
scheduler link (a replaced write's with the line that replaced it), and a read's data when its
line is decided or read from staging, so the order of responses to different requests of one
partition is free unless stated below. A line is staged until its pair is chosen for issue or
its read-out into the compressor starts. A later write to it is a new write.

6.1 One line and one pair
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write W, then a read R of the same line, presented after W's completion was taken
     - R returns the data of W or of a later write to the line. If W completed with the error
       flag, R returns the data the line had before W.
   * - Write W and a read R of the same line, both outstanding, including both accepted in
       the same cycle
     - The order is free. R returns either the data the line had before W or the data of W
       (or of a later write), whole, never a mix of the two. Once the partition has taken W,
       R is answered from staging if W is staged and after W has entered the link if W is
       in the compressor or ready to issue. R's data may leave before W's completion.
   * - Write W of one line and a read R of its partner line, both outstanding, including both
       accepted in the same cycle
     - The order is free. R returns its own line, which W does not change. If R finds the
       pair compressed, the partner line (W's line) is sent only if the partition has not
       taken W. Such a partner line holds the data from before W and arrives while W is
       outstanding, so the requester drops it. W completes as usual.
   * - Read R of a line in flight in the partition, then a write W of the same line
     - R returns the data from before W, because W is not issued until R (and its replay) has
       returned.
   * - Two writes of one line
     - The line ends with the later one. If the earlier is still staged, it is replaced in
       place and completes together with the later one, with the same outcome. Both complete
       when the later one's slot command has entered the link, or both with the error flag
       when that pair write fails on a full collision set.
   * - A third write of a line whose staged slot already holds a replaced write
     - The third write waits at the head of the write FIFO, with the writes behind it, until
       the slot is issued. It is then a new write. Reads may wait with it.
   * - Reads of both lines of a compressed pair, both in flight
     - Each read gets one response with its id and without the partner flag, and no partner
       line is sent. Whichever return is decided first expands the pair and answers the other
       read, whose data and replay are dropped. The order of the two responses is free.
   * - Read of a line of a compressed pair, no other request of the pair
     - The requested line, then the partner line with the partner flag and the same id.
   * - Read of a line of a compressed pair while a write to its partner is held in the
       partition
     - The requested line only. The partner line is not sent.
   * - Reads of both lines of a plain pair
     - Each read returns its own line, and no partner line is sent.
   * - Read of a line not written since the last core reset
     - A response is returned. Its data, its error flag and any partner line are undefined,
       except that a replay that finds no compressed pair (6.2) and an unknown header code
       (Horgena-LCU specification, section 2.3) return the error flag and zero data.

6.2 Merges and replays against later requests
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lone line A1 with its merge read in flight, then a write A2 of the same line
     - A2 replaces A1 in place, and A1 completes together with A2. The merge goes on for A2.
   * - Pair (A1, B1) chosen for issue or being read into the compressor, then a write A2 of
       the same line
     - A2 is a new write and is staged by itself. A1 is not replaced, and A1 and B1 complete
       as usual. The line ends with A2.
   * - Lone line A1 with its merge read in flight, then a write B1 of the partner line
     - B1 joins the merge, and no second merge read of the pair is sent. When the merge
       returns, the pair (A1, B1) is written whole.
   * - Merge read returns a compressed pair, only A1 staged
     - The old partner line and A1 are written as one pair. The pair ends as (A1, old B).
   * - Merge read returns a plain, listed or unknown-code even slot
     - The lone line is written plain by itself, and the partner slot is not written.
   * - Pair (A1, B1) in the compressor or ready to issue, then B2 times out
     - B2's merge read is held until (A1, B1) has entered the link. The pair ends as (A1, B2).
   * - Read of a line of pair P while a write of P is in the compressor or ready to issue
     - The read is held, and the read FIFO with it, until the write has entered the link or
       has failed on a full collision set. It then returns the written data. A read of a line
       that is staged is served from staging instead. The read waits only for the writes of P
       that are in the compressor or ready to issue when it is first held. A later write of P
       waits at the head of the write FIFO until the read is no longer held.
   * - Reads of a line arriving continuously while a write to its partner is ready to issue
     - New reads of the pair are held. Reads already in flight and their replays finish, and
       the write then enters the link and completes.
   * - Reads of a staged line arriving continuously
     - They are answered from staging. Once the line's write has waited 16 cycles against
       them, ready to issue or waiting for its merge read, new reads of the pair (of the line
       alone, while it waits for its merge read) are held, and the read FIFO with them, until
       the write is taken for issue or its merge read is sent. A held read is then served as a
       new read: from staging if its line is still staged, else after the write has entered
       the link, as a read of a pair whose write is ready to issue, so it returns the written
       data. The write enters the link and completes while the reads go on.
   * - Replay in flight, then a write to either line of the pair
     - The write is staged and not issued until the replay has returned. The replayed read
       returns the old data. Its partner line is sent only if the write is to the requested
       line.
   * - Replay that finds no compressed pair
     - The odd line returns with the error flag and zero data. This is reached only for a line
       not written since the last core reset.

6.3 Full resources
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Pool full, that is free slots less reserved slots below 2
     - The fabric write at the head of the write FIFO waits, and the writes behind it wait
       with it. Reads may wait with it. Write credits stop, the top's write buffer for the
       partition stays full, and ``fab<p>_req_ready`` falls when the port's next write
       targets that partition, which also holds the port's writes to its other partitions.
       Merge reads still reserve the last slot, so merges finish and the write is taken
       later. No request is lost or refused.
   * - Tracker full (32 reads in flight, fabric and merge)
     - A fabric read that needs an entry waits at the head of the read FIFO. A merge read
       waits and is passed over by writes that are ready to issue. A read of a staged line
       behind the waiting fabric read waits too. A replay uses its read's entry and does not
       wait for one.
   * - Collision set full
     - If a pair write needs more free ways than its set has after its removals, neither
       slot is written. Every fabric write in the pair completes with the error flag,
       ``stat_ctab_full`` pulses, ``COUNT_k_5`` counts and ``FULL_ADDR`` takes the pair
       address. The memory keeps the old pair. A write that a line of this pair replaced in
       staging fails with it, also with the error flag.
   * - Command or write-data credits exhausted
     - Commands wait. A pair write waits until it holds two command and eight write-data
       credits. Commands to different pairs may enter the link in either order. The order
       within one pair follows the ordering rules of the Horgena-LCU specification, section 2.6.
   * - Read-data credits exhausted
     - The scheduler holds its beats. The partition gives credits as its line buffers free.
   * - ``rsp_credit`` credits exhausted, or ``fab<p>_rsp_ready`` held at 0
     - The top's read-data lines fill and ``rsp_credit`` stops. The partition holds read data
       that it cannot queue and stops giving read-data credits. Completions queued behind a
       partner line of the partition wait for it. No response is lost.
   * - Completion credits exhausted, or ``fab<p>_cpl_ready`` held at 0
     - The top's completion entries fill and ``cpl_credit`` stops. A write is issued only
       when the partition's completion queue has room for all its completions, replaced
       writes and error completions included, so writes wait, and so does a read of a pair
       with such a write, with the reads behind it in the read FIFO (6.2). No completion is
       lost.
   * - Write with ``chan`` = 3
     - An error completion with the write's id on the same port. Nothing is written.
   * - Read with ``chan`` = 3
     - An error response with the read's id, data 0 and no partner line, on the same port.

6.4 Resets and configuration
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Core reset alone, in mid-traffic
     - From the assertion of ``rst_n`` all ``clk`` outputs return to 0 within one cycle, and
       ``fab<p>_req_ready`` and ``fab<p>_rd_ready`` fall at once, so no request is taken at
       the first clock edge of the reset when ``rst_n`` is asserted at least 425 ps before
       that edge, the fabric ports' output budget. A request taken at that edge otherwise is
       dropped like the other accepted requests. Accepted requests without a response are
       dropped, and no completion is sent for them. The mesh stops are reset with the core.
       The memory behind the block is invalid. AHB transfers to ``hclk`` registers go on
       unchanged.
   * - First cycle after a core reset
     - ``fab<p>_req_ready`` and ``fab<p>_rd_ready`` are 0 and no read-data credit is given. A request presented then
       waits and is accepted when ready rises, about 260 cycles after the release, after the
       sweep and the credits of the port's three partitions. The core then uses the
       configuration of the last commit, and ``ACTIVE_EVEN`` and ``ACTIVE_ODD`` read it.
   * - AHB reset alone, in mid-traffic
     - The AHB transfer in progress is abandoned. The registers return to their reset values.
       The holding register keeps the last committed configuration, and a transfer to the
       core that is in progress finishes. The core keeps its configuration, and fabric and
       scheduler traffic and the counters are not disturbed. The next core reset loads the
       last committed configuration.
   * - First cycle after an AHB reset
     - A transfer in that ``hclk`` cycle is accepted and served normally.
   * - Read of a "RO (core)" register during a core reset
     - Error response.
   * - Core reset asserted while a "RO (core)" read waits
     - The read ends with an error response, or with the value read after the reset ends.
       Which one is free.
   * - Commit while ``BUSY``
     - Error response. The holding register and the transfer in progress are unchanged.
   * - Commit while the core is in reset
     - The holding register takes the new values and ``BUSY`` reads 1 until the transfer
       arrives, as in a commit while the core runs. The core takes them into use when its
       reset ends.
   * - Commit while the core runs
     - The core takes ``WINDOW`` when the transfer arrives. Lines already staged keep their
       deadlines. The markers and ``COMP_ENABLE`` are used from the end of the next core reset.
   * - Marker write of 0x00000000 or 0xFFFFFFFF
     - Error response, and the marker keeps its value.
