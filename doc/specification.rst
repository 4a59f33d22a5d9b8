=========================
Horgena-LCU specification
=========================

1 Design overview
=================

Horgena-LCU is the line-pair compression unit of one memory-controller quadrant of the
server memory controller. It sits between two fabric mesh stops and the six DDR5 subchannel
schedulers of the quadrant. Both 64-byte lines of an aligned 128-byte pair are base-delta
encoded together, and a pair that fits in 60 bytes is stored in the even slot with a 32-bit
marker in its tail. Each line read back is tested on its tail, so a compressed pair is
expanded and both of its lines return.

The block is built in ASAP7 at 1.066 GHz. It consists of six identical channel partitions
(``lcu_channel``), one per subchannel, and the top (``lcu_top``), which steers the two
512-bit fabric ports to the partitions and holds the AHB-Lite registers. The partition is
hardened once and placed six times.

The names below are used by the sign-off limits and do not change.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Names
   * - Levels
     - ``lcu_top`` (top), ``lcu_channel`` (partition)
   * - Partition instances
     - ``u_chan0`` to ``u_chan5``, ``u_chanK`` serving subchannel K
   * - Clocks
     - ``clk`` (core, 0.938 ns), ``hclk`` (AHB-Lite, 2.5 ns, asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (core domain), ``ahb_hresetn`` (AHB domain)
   * - Modes
     - ``func`` (functional), ``shift`` (scan shift, both clocks at 10 ns)
   * - Port prefixes
     - top ``fab0_``, ``fab1_``, ``sch0_`` to ``sch5_``, ``ahb_``, ``scan_``; partition
       ``wreq_``, ``rreq_``, ``rsp_``, ``cpl_``, ``sch_``, ``cfg_``, ``stat_``, ``scan_``
   * - Sizing parameter
     - ``LANES``, 32-bit words a cycle in the compressor, planned 4, accepted 2 to 4

The ports, the registers and the outcomes where requests meet are given in the Horgena-LCU
interface specification.


2 Function
==========

2.1 Data format
---------------

A line is 64 bytes, and byte k of a line is bits [8k+7:8k]. Word i is bits [32i+31:32i],
and the tail is word 15 (bits 511:480). A beat is 128 bits, beat b of a line is bits
[128b+127:128b], and the tail travels in beat 3.

The line address is ``addr[39:6]`` and the pair address is ``addr[39:7]``. The even line
has ``addr[6]`` = 0 and the odd line has ``addr[6]`` = 1. Pair bytes 0 to 63 are the even
line and bytes 64 to 127 the odd line. Pair word w (0 to 31) and pair doubleword d (0 to 15)
are little endian, so W0 and D0 start at pair byte 0. All multi-byte fields below are little
endian.

2.2 Encodings
-------------

When both lines of a pair are written together and compression is enabled, the compressor
tests the encodings below in the order given and uses the first that fits. Each encoding
fits in 60 bytes, so a pair that fits any of them is stored compressed. A delta is the
difference to the base, taken modulo 2^64 for doublewords and 2^32 for words, read as a
signed number. It must fit its width (-128 to 127 for one byte, -32768 to 32767 for two).

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 40 12

   * - Code
     - Name
     - Condition
     - Payload (byte offsets in the even slot)
     - Bytes with header
   * - 0x01
     - ZERO
     - all 128 bytes are zero
     - none
     - 1
   * - 0x02
     - REPEAT
     - all 16 doublewords equal V
     - bytes 1 to 8 hold V
     - 9
   * - 0x03
     - B8D1
     - Dd - D0 fits one byte for all d
     - bytes 1 to 8 hold D0, byte 9+d holds the delta of doubleword d (d = 0 to 15)
     - 25
   * - 0x04
     - B4D1
     - Ww - W0 fits one byte for all w
     - bytes 1 to 4 hold W0, byte 5+w holds the delta of word w (w = 0 to 31)
     - 37
   * - 0x05
     - B8D2
     - Dd - D0 fits two bytes for all d
     - bytes 1 to 8 hold D0, bytes 9+2d and 10+2d hold the delta of doubleword d
     - 41

Any pair that fits both B4D1 and B8D2 also fits B8D1, so the order of B4D1 and B8D2 never
decides the encoding. Delta 0 is always zero and is stored. Expansion adds the sign-extended
delta to the base.

A compressed pair occupies both slots as shown below. A pair that fits no encoding, and any
pair while compression is disabled, is written as two plain slots, each line unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Slot
     - Bytes
     - Content
   * - Even
     - 0
     - header code
   * - Even
     - 1 to 59
     - payload, then zeros
   * - Even
     - 60 to 63
     - even marker
   * - Odd
     - 0 to 59
     - zeros
   * - Odd
     - 60 to 63
     - odd marker

For example, a pair with Dd = 0x1000 + d is B8D1. Its even slot holds 0x03 in byte 0,
``00 10 00 00 00 00 00 00`` in bytes 1 to 8, ``00 01 02`` to ``0F`` in bytes 9 to 24,
zeros in bytes 25 to 59, and with the reset markers ``C3 C3 5A 5A`` in bytes 60 to 63.

2.3 Read decision
-----------------

Each slot returned by the scheduler is tested one cycle after its last beat is registered.
The test uses the marker of the slot's parity and the hit bit of that slot, which the
collision lookup made when the read command was issued (2.5). The outcomes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - Slot
     - Condition
     - Result
   * - Even
     - tail equals the even marker and the even hit bit is 0
     - compressed, the pair is expanded
   * - Odd
     - tail equals the odd marker and the odd hit bit is 0
     - replay, the even slot of the pair is read with the same tag
   * - Either
     - any other case
     - plain, the line returns as data

A compressed pair returns the requested line first and then the partner line, whose address
is the requested address with bit 6 inverted. The partner line is flagged and is sent only
when no write to it is held in the partition (staged, in the compressor or ready to issue)
and no read of it is in flight. Reads of the partner line that the tracker holds are answered
from the expansion instead, each with its id and without the flag, and their data and replays
are dropped when they return.

A replay whose even slot is compressed returns the odd line first and then the even line as
partner, under the same rules. A replay that finds no compressed pair returns the odd line
with the error flag and zero data (rule 8 in 2.6). A compressed slot with a header code other
than 1 to 5 answers a fabric read with the error flag and zero data, sends no partner,
and answers no other read. The compression enable has no effect on the read decision or on
the collision table.

2.4 Writes and staging
----------------------

Written lines wait in a staging pool of 32 slots for their partner line. The pool follows the
shared-memory controller of "Implementation of the Multi-Channel Network Controller using
Buffer Sharing Mechanism" (section 2). As there, stored lines are kept in linked lists, each
with a head and a tail pointer and a next pointer for each slot, over a table of free slots.
Here the free slot is found in one cycle by a priority encoder over a 32-bit free map (the
lowest free slot), instead of a search. Slot s is SRAM words 2s (beats 0 and 1) and 2s+1
(beats 2 and 3). Each slot also holds its line address, request id and deadline, and a
32-entry address CAM finds partners, staged lines and pending merges.

The three lists are WAIT (lone lines in arrival order), READY (pairs and timed-out lines in
issue order) and MERGE (lines whose merge read is in flight). A timed-out line whose merge read
cannot issue (no slot to reserve, a hold or no free tracker entry) is passed over, so it never
blocks a write that is ready to issue (R3-2).

Writes and reads arrive on their own FIFOs in ``lcu_link_in``. The header of a fabric write is
taken from the write header FIFO only while free slots exceed reserved slots by at least two
(R2-1), and its four beats follow from the write data FIFO. A merge read is issued only while
free slots exceed reserved slots, and it reserves one slot for the partner line that it brings
back. One slot is then always left for merge data.

Both decisions read free and reserved counts that the pool registers two cycles before, so
that the slot state does not reach the write head in the same cycle. The count is corrected
by one slot if either of those two cycles allocated a slot and by one if either reserved
one. A write is never taken in two cycles in a row and a merge reservation never follows
another, so one slot covers each. A write and a merge read taken in the same cycle do not
see each other, and together they can take free slots less reserved slots from 2 to 0,
which still leaves the slot that the merge data needs (R4-10).

Writes are handled as follows.

* A write whose partner line waits in WAIT completes a pair. The new line streams from the
  write data FIFO into the compressor while the first line is read from the pool. If the
  compressor is busy, the new line is stored and the pair joins READY to be written plain.
* A write to a line that is already staged replaces it in place. The replaced write's id is
  kept in the slot, and it completes together with the line that replaced it (see below).
  A slot keeps one replaced id, so a further write to that line waits at the head of the
  write header FIFO until the slot is issued. The old partner line that a merge places has no id,
  and replacing it completes nothing.
* A write whose pair has a merge read in flight is stored and joins that merge.
* Any other write is stored in WAIT with a deadline of its arrival plus ``WINDOW`` (the value
  in use when it arrives). A partner that arrives in the deadline cycle is still matched.
  After the deadline the line joins READY as a timed-out line and needs a merge read of the
  even slot of its pair.

A line leaves the staging CAM when its pair is chosen for issue or when its read-out into the
compressor starts. From then on it is neither replaced nor used to answer reads (rule 1), and a
later write to the line is a new write (R3-6).

When the merge read returns, the pair is completed from it.

* If the even slot is compressed, the old pair is expanded and the old partner line goes into
  the reserved slot, unless a newer write of it is staged, in which case the reservation is
  released. The pair is then compressed and written whole.
* If the even slot is plain, is listed in the collision table or holds an unknown header code,
  the lone line is written plain by itself and the reservation is released.
* If both lines of the pair are staged by then, the pair is written whole and the returned data
  are not used.

A pair write takes two command credits and eight write-data credits before its first command
is sent. The even slot command, then the odd slot command, and their eight data beats enter
the scheduler link back to back. A lone plain write takes one command and four data credits.
With ``LANES`` below 4, a complete pair that finds the compressor busy is written plain, so
with writes alone the link still moves one beat a cycle.

Each fabric write completes (a completion on ``cpl``) when the command of its slot has entered
the scheduler link, or with the error flag when its pair write fails on a full collision set.
A write replaced in staging completes with the line that replaced it, with the same outcome.
A write is issued only when the completion FIFO of ``lcu_resp`` has room for all of its
completions, replaced writes and error completions included, and that room is reserved at
issue. A replacing write is therefore taken only when its completion can be queued (R3-5).
Completions leave on ``cpl`` apart from the read data on ``rsp``, and a completion waits
until the partner lines decided before it have left (3.1).

2.5 Collision table
-------------------

A plain line whose tail equals the marker of its slot parity is listed in the collision
table, so that it is read as data. The table has 256 sets of four 32-bit ways in one
256x128 SRAM, and way w is bits [32w+31:32w] of a set. The set index is ``addr[14:7]``, so
both lines of a pair share a set and are checked together. The way format is given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31
     - valid
   * - 30:27
     - zero
   * - 26
     - parity (``addr[6]`` of the listed line)
   * - 25
     - zero
   * - 24:0
     - ``addr[39:15]``

Each read and merge read looks up its set when its command is issued, and the tracker keeps
the even and odd hit bits (a valid way that matches the pair with parity 0 or 1). A replay
uses the hit bits of its read and makes no lookup.

Each write does a read-modify-write of its set, in the order in which commands enter the
link. For each slot written plain whose tail equals the marker of its parity, the line is
inserted if it is not listed, in the lowest free way. Any other slot written has its entry
removed. Ways freed by the same write count as free. If the inserts need more free ways than
the set has, neither slot is written and every fabric write in the pair completes with the
error flag, replaced writes included. The partition then pulses ``stat_ctab_full`` and captures
the pair address in ``stat_full_addr``. A 128-bit SRAM write has no mask, so each update writes
the whole set.
After each core reset the table is swept for 256 cycles, one set a cycle written to zero.

2.6 Ordering rules
------------------

The rules below keep each read consistent with the writes around it. They are model checked
before the staging, tracker and issue logic is written. A read is in flight from the cycle its
command enters the scheduler link until its last beat returns, or until its replay's last beat
returns.

1. A read of a line that is held in the staging CAM returns the staged data.
2. A write to a pair is not issued while a read of that pair (fabric read, merge read or
   replay) is in flight.
3. The two slot writes of a pair enter the link back to back, after all their credits are held.
4. Only one merge read of a pair is in flight, and later lines of the pair join it.
5. Collision lookups and updates happen in the order in which commands enter the link.
6. The scheduler keeps the order of commands to one address. This is an interface requirement.
7. A write completes as 2.4 states. Read data of one partition leave on ``rsp`` in the order
   in which they were queued, and so do its completions on ``cpl``. A completion leaves only
   after every partner line that the partition decided to send before it.
8. A replay that finds no compressed pair returns its line with the error flag. Under rules 2,
   3 and 9 this cannot happen for a line written since the last core reset.
9. A write is ready to issue when its data are complete (a pair, or a lone line whose merge
   read has returned). From the cycle a write of pair P is in the compressor or is ready to
   issue, new memory reads of P (fabric reads and merge reads) are held until that write has entered
   the link or has failed on a full collision set. Reads already in flight and their replays
   are not held and finish first. A read of a staged line is served under rule 1 and is not
   held, with one exception that keeps such reads from holding off the write. The head of
   READY counts the cycles in which a forward from staging runs while one of its slots is
   locked, from the cycle it becomes the head until it is taken, and after 16 such cycles
   new reads of its pair wait at the head of the read FIFO until it is taken for issue or
   read out into the compressor. The lone lines whose window has ended and whose merge read
   is not yet sent share one such count, and after 16 cycles new reads of each of these
   lines wait until that line's merge read is sent. A read that so waits is then decided as
   a new read, under rule 1 if its line is still staged and under this rule if not. A held fabric read waits only for the writes of P that are in the compressor or
   ready to issue when it is first held. Later writes of P wait for the read, so a write of P
   at the head of the write header FIFO is not taken while that read is held. A held fabric read
   stalls the read request FIFO (R2-3, R2-5, R7-2).

Rule 9 closes three cases. A merge read can no longer overtake an older pair write that waits
in the compressor, which would lose a completed write. Reads that keep arriving for one line
can no longer hold off a write to that line or to its partner forever, and writes that keep arriving for one
pair can no longer hold off a read of it forever.

2.7 Resets
----------

The core reset (``rst_n``) and the AHB reset (``ahb_hresetn``) can each be applied alone, in
mid-traffic. No port accepts a transfer while the logic behind it is in reset.

A core reset alone empties the staging pool, the tracker, the FIFOs and queues and the top's
buffers. Requests that were accepted and not completed are dropped without a response. The
scheduler and the fabric end of each port are in the core reset domain and are reset with it.
When the reset ends, the core loads the markers, the compression enable and ``WINDOW`` of the
last commit (the reset values if there was none since both resets were last asserted
together), and each partition sweeps its collision table. Only then does the partition announce its write request, read
request and scheduler read-data credits (``wreq_credit``, ``rreq_credit``, ``sch_rd_credit``).
The top announces its read-data and completion credits (``rsp_credit``, ``cpl_credit``) to a
partition after that partition's first ``wreq_credit`` pulse, and the scheduler announces its
command and write-data credits after the first ``sch_rd_credit`` pulse. This order keeps every
pulse from reaching a counter that is still in reset, because the levels synchronize ``rst_n``
separately. The scheduler must therefore leave reset within 200 cycles of the release, before
the sweep ends (R3-3). Event counters and captured addresses return to zero. The AHB registers
keep their values.

A core reset invalidates the memory behind the block, because the collision table is cleared
and the markers may change (R2-2). Each line must be written again before it is read after a
core reset. The reference model keeps the memory contents across a core reset, but reading a
line not written since the reset gives an undefined result. It always returns a response, whose
data, error flag and partner lines are undefined. A line written after the reset reads back
correctly whatever its partner holds.

An AHB reset alone returns the AHB registers to their reset values. The holding register and
the core's committed configuration keep their values, and a transfer to the core that is in
progress finishes with the values it carries. The core keeps the configuration it has loaded,
and traffic is not disturbed. The next core reset loads the last committed configuration, so
software commits again after an AHB reset to make the core follow the registers.

The ready of each fabric port is masked by the synchronized core reset, which falls as soon as
``rst_n`` does, so no request is taken at the first clock edge of a core reset. In the first
cycle after a core reset ends, the fabric ports are not ready and no read-data credit has been
given. Fabric requests are accepted from about 260 cycles later (two
synchronizer cycles, the 256-cycle sweep and the credit return). In the first ``hclk`` cycle
after an AHB reset ends, a transfer is accepted and served, because ``ahb_hresetn`` is used as
delivered, without synchronizer stages.


3 Partition microarchitecture
=============================

3.1 Units
---------

The partition moves one 128-bit beat a cycle in each direction, and all its inputs and outputs
are registered. Its units are listed below, one module each.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Module
     - Function
     - Storage
   * - ``lcu_link_in``
     - ``wreq``, ``rreq`` and ``sch_rd`` links with the credits that the partition gives, and
       the write and read heads presented to staging
     - 4-entry write header FIFO, 8-beat write data FIFO, 8-entry read request FIFO, input
       registers
   * - ``lcu_link_out``
     - ``sch_cmd`` and ``sch_wr`` links with their command and write-data credits
     - credit counters, output registers
   * - ``lcu_stage``
     - staging, pair matching, window timers, merge bookkeeping
     - pool SRAM 64x256, free map, list pointers, 32-entry address CAM
   * - ``lcu_comp``
     - base-delta encoder of a pair, ``LANES`` words a cycle
     - 1,024-bit pair buffer, 60-byte packer
   * - ``lcu_issue``
     - command order, credits, collision lookups and updates, holds of rule 9
     -
   * - ``lcu_ctab``
     - collision table controller and reset sweep
     - collision SRAM 256x128
   * - ``lcu_rtrack``
     - read tracker, 32 entries, tag = entry index, for fabric and merge reads
     - address, id, kind and two hit bits per entry
   * - ``lcu_tail``
     - tail check and steering
     - four 512-bit line buffers (16 beats)
   * - ``lcu_decomp``
     - expansion, four words a cycle at any ``LANES``
     - 512-bit slot register
   * - ``lcu_resp``
     - ``rsp`` and ``cpl`` links with their credits, completions held behind the partner lines
       decided before them
     - 8-beat read-data queue, 8-entry completion FIFO, output registers
   * - ``lcu_pool_ram``, ``lcu_ctab_ram``
     - SRAM wrappers (``fakeram7_64x256``, ``fakeram_256x128``)
     -
   * - ``lcu_reset_sync``, ``lcu_sync``
     - reset synchronizer, two-stage synchronizer
     -

``lcu_link_in`` presents staging the head of the write header FIFO and the head of the read
request FIFO, and staging decides the two in parallel. Each head has its own pair and parity
match vectors against the 32-entry address CAM, registered a cycle ahead, and each is decided
only when no slot was allocated in the cycle before, so a decision never uses a match older
than an allocation. A read that misses staging and is not held goes to the tracker while a
write job stores or streams its four beats, so a write line and a read can each be taken
every four cycles. A read of a staged line is forwarded by the job machine that also stores
and streams writes, so it waits for the write job in progress and takes turns with the write
head when both wait. A held head is not passed over, which cannot deadlock, because a held
write waits only for pool slots that merges free or for a held read of its pair, and a held
read only for tracker entries, for a write that is already in the compressor or ready to
issue, or, under the exception of rule 9, for a READY unit to be taken or a lone line's merge
read to be sent.

``lcu_resp`` sends a completion only while no partner line is counted. ``lcu_tail`` signals
its decision to send a partner line when the line is granted the read-data queue, and the
line is counted from that cycle until its last beat is on the link. Partner lines decided
after a completion was queued hold it as well, which costs only latency.

3.2 Pool access budget
----------------------

The pool SRAM is single-port and allows one access (two beats) a cycle. At one beat a cycle,
a written line arrives every four cycles, so four accesses are available for each line. The
accesses that each case costs are given below.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Case
     - Accesses
     - Share of the budget
   * - Pair, first line stored and read out, second line streamed
     - 4 per pair
     - 50%
   * - Pair written plain because the compressor is busy
     - 8 per pair
     - 100%
   * - Lone line, merge finds a plain slot (store, read out)
     - 4 per line
     - 100%
   * - Lone line, merge finds a compressed pair (store, partner stored, both read)
     - 8 per line
     - 200%
   * - Fabric read of a staged line
     - 2 per read
     -

Pairs alone use half of the pool cycles. If a share f of written lines are lone lines over
compressed pairs, a line costs 2(1-f) + 8f accesses on average, which stays within 4 up to
f = 1/3. Lone lines over plain slots stay within the budget.

The collision SRAM sees one lookup for each read or merge read and a read-modify-write (two
accesses) for each pair or lone write. At one beat a cycle each way that is 0.25 + 0.25, about
half of its cycles.

3.3 Read latency
----------------

Read latency is counted from the cycle in which the last beat of a line is at the ``sch_rd``
pins (cycle 0) to the cycle in which the line is at the fabric port. The limit is 10 cycles
without contention. When the read-data queue is empty, the steered beats and the expanded beats
bypass it into the partition output register (R3-7). Otherwise they wait in the queue, in
order. The budget of a plain line is given below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - last beat at the ``sch_rd`` pins, registered at the end of the cycle
   * - 1
     - tail decision registered
   * - 2
     - first beat read from the line buffer
   * - 3 to 6
     - four beats pass through the bypass, each into the partition output register
   * - 7
     - last beat in the partition output register
   * - 8
     - line assembled in the top
   * - 9
     - line in the fabric port register

A plain line takes 9 cycles. A compressed pair takes 10 for its requested line, because each
expanded beat is registered once more in the decompressor, and its odd line, counted from the
last beat of its replay, takes 10 as well. The margin is 1 cycle for a plain line and none for
a compressed pair. A replay adds a full read. The ``+test=latency`` run, counted the same way,
measures 9 cycles for a plain line and 10 for a compressed pair and for a replay.

A line that waits behind another line in the tail is decided while the line ahead still
streams (3.4), so its beats follow the last beat ahead without a gap. Its latency is then the
time spent behind that line, and the figures above hold for a line that finds the tail idle.

3.4 Tail decision
-----------------

The requirements describe the tail decision as four 32-bit compares with the collision-way hit,
fanning out to 512-bit multiplexers in one cycle. Here the way compares are made when the read
command is issued, and the tracker entry, looked up by tag on the earlier beats, gives the slot
parity, the kind of read and the hit bits before the last beat arrives. The decision cycle then
holds one 32-bit compare with the marker of the slot parity, gated by the hit bit and the kind.
Its registered result drives the 512-bit steering to the decompressor, the read-data queue (or
its bypass) or the replay path in the next cycle. The path is estimated in 8.5.

The flags of the next line buffer (full, compressed, replay, answered, merge and the header
byte) are registered a cycle ahead, with the line that ends in that cycle and the answers of
that cycle taken in, so every decision starts from flops. A plain line is decided in the cycle
of the last beat ahead of it. A compressed line behind another line is decided one cycle
earlier. The decompressor loads the new slot in that cycle, in which an expanded line ahead
requests its last beat, and the code check is made in the cycle in which the last beat ahead
is sent, so the first expanded beat follows that beat directly. A plain line releases its
buffer two beats before its end and sends its last beats from a copy of the buffer index, so
that the flags of the next line are ready for this earlier decision. The earlier decision
cycle uses the same registered flags and the same outcomes, so the depth of the decision path
does not change.

The partner line is decided at the last beat of the requested line. The tracker's choice of a
read of the partner line follows the new key two cycles after the decision. When it finds a
read in flight, the expanded line answers that read whatever staging holds, because the read
was issued before any write of the pair can issue (2.6, rule 2). Only a partner line for the
requester waits for the staging check of 2.3, which is valid after a cycle in which no write
was taken and no slot was allocated.

A line whose read was answered by an expansion is dropped without a decision cycle when it
reaches the head while an expanded line streams. Its buffer and tracker entry are released in
a cycle in which the steering does not use the release port. The cycles that the tail spends
on each kind of line are given below, for lines that are already in their buffers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Line
     - Beats
     - Cycles
   * - Plain line
     - 4
     - 4
   * - Compressed line and the answer to a read of its partner line, behind another line
     - 8
     - 8
   * - Compressed line and the answer to a read of its partner line, in an idle tail
     - 8
     - 9
   * - Compressed line and its partner line for the requester
     - 8
     - 9 or more
   * - Compressed line without a partner line
     - 4
     - 6 or more
   * - Line answered by an expansion, while an expanded line streams
     - 0
     - 0
   * - Line answered by an expansion, otherwise
     - 0
     - 1
   * - Odd slot sent for replay
     - 0
     - 1

The last two compressed cases wait for the staging check, so they take more cycles while
writes are taken.


4 Top
=====

Each fabric port has four channels, so that only line data use the 512-bit buses. Writes
arrive with their line on ``req`` and reads on the narrow ``rd`` channel. Read data leave on
``rsp`` and write completions on the narrow ``cpl`` channel. Each partition link in the top has
the same four channels (``wreq``, ``rreq``, ``rsp``, ``cpl``). With one read for each written
line, a partition moving one beat a cycle each way needs a quarter of a write line and a
quarter of a read a cycle, so the three partitions of a port need three quarters of each port
channel.

For each port the top registers a write and a read request and steers each by its ``chan``
field. Port p serves partition 3p + ``chan``, so port 0 serves ``u_chan0`` to ``u_chan2`` and
port 1 serves ``u_chan3`` to ``u_chan5``. A write with ``chan`` = 3 gets an error completion
and a read with ``chan`` = 3 an error response, and neither goes further. Each partition has a
one-line write buffer in the top, which takes a line in one cycle and sends it as four beats
while credits allow, and a read buffer, which sends a read in one cycle. A port takes a write
and a read a cycle whenever the target buffers are free. Writes and reads are independent, so
the order in which a partition serves a write and a read that are both outstanding is free.

The buffers of one partition in the top are given below. Each matches the credits that the
top gives or spends on that link.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Buffer
     - Size
     - Use
   * - Write buffer
     - one line
     - loaded in one cycle, sent as four ``wreq`` beats, and loaded again in the cycle of its
       last beat, so writes leave back to back. The beat on the link comes from a 128-bit beat
       register, which takes beat 0 of a new line by its load and the next beat by each send.
       A load in the cycle of the last beat wins. The line register keeps beats 1 to 3
   * - Read buffer
     - one request
     - sent on ``rreq`` in one cycle, and loaded again in the cycle it is sent
   * - Head line
     - 512 bits and header
     - the line offered to the port, filled by beats or copied whole from the back line
   * - Back line
     - 512 bits and header
     - takes a line that arrives while the head is in use, and moves to the head in the cycle
       after the head is taken. While a line is not whole, the quarter that it expects next is
       loaded in every cycle, with or without a beat, so that its load enable depends only on
       the buffer's own state. A whole line loads no quarter and is taken only when whole
   * - Completion entries
     - four
     - FIFO towards the port's completion register

The two lines match the eight response credits and the four entries the four completion
credits. Credits are returned when a line or a completion moves to the port register, four for
a line and one for a completion, one pulse a cycle.

The port's read-data register loads from the three head lines through one AND-OR level. The
grant for the next cycle is registered, one-hot and round-robin over the three head lines and
the error path of ``chan`` = 3, whose line is zero. It is formed from the head lines that will
be whole in the next cycle, and the fabric's ``rsp_ready`` only selects between the grants for
an advance and a stall. Each of the eight copies of the grant register drives the select of
64 data bits. A head line that holds three beats is offered on the guess that its last beat
arrives in that cycle, so a line leaves in the cycle after it is whole. A late beat costs that
cycle only, because the port takes a head line only when it is whole. A port therefore sends
a line every cycle while lines wait in more than one partition. A single partition sends at
most one line every two cycles, because its back line moves to the head after the take, which
is twice its link rate.

Completions merge into the port's completion register by round robin over the three
partitions and the error path. A partition's completions wait while any of its partner lines
is in the top, in its head or back line or in the port register until the fabric takes it,
so a completion never reaches the fabric ahead of a partner line that the partition queued
before it (interface specification, 4.4). Both ready outputs are register outputs, masked by
the synchronized core reset (2.7).

The AHB-Lite slave and its registers run on ``hclk``. A commit copies ``CTRL``, the markers and
``WINDOW`` into a holding register, and a request and acknowledge handshake with two-stage
synchronizers carries it to ``clk``. The holding register changes only while the handshake is
idle, so the core does not capture a changing value. The handshake is cleared, and the core's
committed configuration returns to its reset values, only while both resets are asserted
(2.7). Each domain sees the other's reset
through a two-stage synchronizer, so for a reset that begins within two ``hclk`` cycles after
the other domain's reset ends, whether the committed configuration returns to its reset values
is free. ``ahb_hresetn`` first passes a
register on ``hclk``, because the bus delivers it late in the ``hclk`` cycle, as AHB input data, and a port cannot
reach a ``clk`` synchronizer within the crossing bound (5). ``WINDOW`` takes effect one cycle
after the transfer arrives, from the copy of the configuration that each column of partitions
has beside it (6.1). The copies have no reset and load every cycle, so after a core reset they
follow the configuration in use one cycle later, within the partitions' reset sweep. The markers and the compression enable are taken into use only when a core reset ends,
because changing them under traffic would misread every stored pair. A marker write of all
zeros or all ones gets an error response, which keeps markers out of zero-filled and erased
data.

Event counters (32 bits, wrapping) and the captured full-set addresses are kept for each
partition on ``clk``. They are read through the same handshake, with wait states. The core
side takes the register index into a ``clk`` register first and selects in three further
cycles: the register index into a copy beside each partition's counters, the register of
every partition, and then the partition into a register of the counters; the crossing's read
register loads from it in the cycle after. No crossing path runs through the select (the
crossing bound missed by 605 ps when it did, run 16), no path runs from the crossing at the
spine's west end through the decode in one cycle (-51.2 ps at the repair stage of run 46
before the copies), and none from a partition's counters along the spine into the crossing's
read register (-88.8 ps on the global routes of run 50 before the register).

The flat synthesis of the RTL of commit 1ed565d gives the top 37,073 cells and 14,300 flops,
against the requirements' estimate of 15,000 cells. Nearly all of the flops are in the two
fabric ports with their link buffers and in the event counters (8.2).


5 Clocks, resets, modes and scan
================================

The two clocks are given below. ``clk`` is half of the DDR5-4266 I/O clock and is delivered
as a clock by the chip.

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

Timing is met at SS (0.63 V, 100 C) with 5% OCV in both modes, and hold also at FF. The clock
crossings are listed below. Each is bounded by a maximum delay of one ``clk`` period.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Crossing
     - Direction
     - Scheme
   * - Configuration
     - ``hclk`` to ``clk``
     - holding register, request and acknowledge through ``lcu_sync``
   * - Counter and address reads
     - ``clk`` to ``hclk``
     - same handshake, value captured on ``clk`` before the acknowledge
   * - Core reset status
     - ``clk`` to ``hclk``
     - ``lcu_sync``, read as ``COMMIT.CORE_RESET``
   * - AHB reset status
     - ``hclk`` to ``clk``
     - register on ``hclk``, then ``lcu_sync``; clears the core side of the handshake while
       both resets are asserted
   * - ``rst_n``
     - asynchronous
     - ``lcu_reset_sync`` in the top and in each partition

The resets are given below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Domain
     - Handling
   * - ``rst_n``
     - ``clk``
     - asserted asynchronously, released after two ``clk`` edges by ``lcu_reset_sync``,
       which has the only asynchronous-reset flops in the design
   * - ``ahb_hresetn``
     - ``hclk``
     - released in step with ``hclk`` by the bus and used as delivered

All other flops use a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
Clock gates are ``ICGx1_ASAP7_75t_R`` cells inferred by synthesis, with their test enable on
``scan_en``. The fabric ports' read data and completion registers (``fab<p>_rsp_*`` and
``fab<p>_cpl_id``, ``fab<p>_cpl_error``) load on the fabric's ready, which arrives 425 ps into the
cycle, so they have no clock gate and load through a select at their inputs. Synthesis leaves
ungated every register whose name ends in ``_ungated``.

The modes are given below.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - ``clk`` 0.938 ns, ``hclk`` 2.5 ns
     - ``scan_en`` = 0
   * - ``shift``
     - both 10 ns (100 MHz)
     - ``scan_en`` timed as an input with a 5 ns budget, 1 to shift and 0 to capture

Full scan uses ASAP7 scan flops (``SDFH``). Chains stay within one clock domain and hold at most
1,000 flops. The reset synchronizer flops are not on chains. The chains are assigned below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 20 36

   * - Level
     - Clock
     - Chains
     - Flop limit
     - Ports
   * - ``lcu_channel``
     - ``clk``
     - 20
     - 20,000
     - ``scan_in[19:0]``, ``scan_out[19:0]``
   * - ``lcu_top``, partitions
     - ``clk``
     - 120
     - 6 x 20,000
     - bits [119:0], chain j of ``u_chanK`` on bit 20K+j
   * - ``lcu_top``
     - ``clk``
     - 20
     - 20,000
     - bits [139:120]
   * - ``lcu_top``
     - ``hclk``
     - 1
     - 1,000
     - bit [140]

The flat synthesis of the RTL of commit 1ed565d has 18,329 scan flops in a partition and
14,290 in the top, of which 211 are clocked by ``hclk``. Twenty chains of about 917 flops
serve a partition, twenty of about 704 the top's ``clk`` domain and one of 211 its ``hclk``
domain.

5.1 Clock distribution
----------------------

``clk`` enters the top on its west edge at the spine. The top feeds the six partition clock
pins through one balanced structure and its own registers through a tree that hangs on that
structure, and each partition has its own tree behind its clock pin.

A trunk of repeaters runs from the port along the spine to a fork on the spine's centre line
at the middle column. The fork drives a branch buffer halfway to each outer column. Each branch
feeds the two pins of its outer column and one pin of the middle column, which lie at the same
distance from it, through a corner repeater on the centre line and a tap buffer at the pin.
Every pin therefore sees the same wire lengths and six buffers, and the six pins stay
together at every corner. The top's tree is hung on the latest trunk net ahead of the fork that
does not overshoot, behind delay buffers, so that the top's median register meets the mean
arrival of the partitions' registers. That mean is the pin arrival plus the mean of the
minimum and maximum clock tree path of the partition's timing view at SS.

Clock gates are copied until each copy drives at most 12 registers close to it. The tree
builder gives the gates a tree of their own and balances their clock pins with the free
registers, so a delay buffer is put in front of the free registers' tree at each level. It
delays them by about one gate delay and a leaf net, and gated and free registers are then
clocked together (medians within 2 ps at SS and FF in the partition, and within 8 ps at the
top at SS).

The top's fabric input registers are clocked about 20 ps after the mean arrival of the top's
registers. Their input delay counts from that mean, but a setup check captures at the early
arrival, 5% below it. Once the global routes are made, a delay buffer (BUFx4, about 28 ps at
SS) goes ahead of each leaf driver of those registers for every step by which their median
lies below 20 ps after the mean, at most three. Run 67 put 131 such buffers on 161 leaf
drivers and moved the registers from -17.8 to 34.9 ps about the mean to -0.4 to 41.7 ps,
inside the port register window of 5% of the period (46.9 ps).

The clock budget is given below. The partition's rows count from its clock pin and every other
row from the top's clock port. The budgets add up to the flat limits of 600 ps insertion and
100 ps skew. The pin arrival and the partition's insertion share the 600 ps. The top's
registers and the partition's registers may each spread over 80 ps about a common centre,
which leaves 20 ps for the alignment of the two centres.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 18 16

   * - Item
     - Budget
     - SS
     - FF
     - Source
   * - Partition insertion, pin to registers
     - at most 300 ps
     - 199 to 281 ps
     - 127 to 189 ps
     - run 16 databases (views)
   * - Partition interior skew
     - at most 80 ps
     - 82 ps (42 ps)
     - 62 ps (26 ps)
     - run 16 databases (run 22)
   * - Top distribution to the partition pins
     - at most 300 ps, pins within 5 ps
     - 321.5 to 324.5 ps
     - 199.2 to 202.3 ps
     - run 22
   * - Partition registers through the pins
     - within the flat limits
     - 520.0 to 605.1 ps
     - 326.4 to 391.0 ps
     - run 22 and views
   * - Top's own registers (``clk``)
     - spread at most 80 ps
     - 492.8 to 627.8 ps (median 556.4)
     - 304.5 to 395.0 ps (median 341.2)
     - run 22
   * - Top registers at the partition ports, from the mean of the partition's registers
     - -55 to +55 ps (partition constraints)
     - -45.7 to +45.6 ps
     - -40.3 to +25.3 ps
     - run 22 and views
   * - Flat insertion
     - at most 600 ps
     - 627.8 ps
     - 395.0 ps
     - run 22 and views
   * - Flat skew
     - at most 100 ps
     - 134.9 ps
     - 98.6 ps
     - run 22 and views

Run 22 is the tree stage of both levels, and the partition's repair stage, on the placed
databases of run 16, with placement parasitics. Figures in parentheses are the partition's own
tree at that stage, against the routed views of run 16. The flat rows add the views' insertion
to the pin arrival, so they are estimates until both levels are routed and the flat timing
script has judged them. At SS the top's own registers spread over 135 ps, so the top's tree
alone breaks the skew limit, and the latest registers of the top (627.8 ps) and of the
partitions (605.1 ps) break the insertion limit. The distribution to the pins is 24 ps over its
budget.

The partition's constraints give the port delays of its links from the mean arrival of its own
registers, widened by the window in which the top's registers at those ports are clocked
(-55 to +55 ps, which is the run 22 range with 10 ps added for routing). The late end is added
to the input maximum delays and taken from the output minimum delays. The early end is added to
the input minimum delays and taken from the output maximum delays. The flat timing script
reports each partition's window and the slack through its ports at SS and FF, and fails a
window that the constraints do not cover. The scheduler ports take no window, because their
far side counts from the top's mean register arrival, which the top's tree meets with the
partitions' registers; with the window, the hold buffers on the scheduler read data cost 157
ps of setup at the partition's repair (run 21).


6 Floorplan
===========

6.1 Outline
-----------

The outline is an L, notched at the northeast for the quadrant's PHY training controller.
The south arm holds the partitions in two rows of three, row 0 above a strip of top rows along
the south edge (8.3), with a horizontal spine of top logic between the rows. The west arm is a strip along the whole west
edge that holds the fabric port logic and, above row 1, the AHB block. The notch lies above
row 1, east of the west arm.

::

   +------+
   | AHB  |                  notch
   |      +----------+----------+----------+
   | fab  | u_chan0  | u_chan1  | u_chan2  |   row 1, R0, pins south
   | port +==========+== spine =+==========+
   | logic| u_chan3  | u_chan4  | u_chan5  |   row 0, MX, pins north
   |      +-------- south strip -----------+
   +------+----------+----------+----------+
     west: fabric, AHB, clocks     south: scheduler links

The main dimensions of the outline are given below. The partition's size is taken from its
abstract, because the first synthesis came out far above the cell estimate that the first
sizing used (8.2). The spine was derived in 8.3 and set by the first global route, and 8.8
gives the outline's area.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - Set by
   * - Partition
     - 165.24 x 171.99 um
     - placed partition at 50% utilization, 8.2
   * - Spine height
     - 117.45 um
     - wire count at its west end, 8.3 and 8.8
   * - West arm width
     - 30 um
     - port registers and pin escape
   * - AHB block above row 1 (notch height)
     - 10.8 um
     - AHB block area
   * - Plain channels between partitions
     - 10 um
     - limit 12 um
   * - South strip below row 0
     - 8.64 um (32 rows)
     - one M8 strap pitch, taken from the spine, 8.3
   * - Outline
     - L, 545.78 x 480.87 um
     - sum of the above

The spine holds each partition's link buffers (its write line, read requests, two read data
lines and completions) and the repeaters of the links and the ports' buses. The link buffers
are placed by their nets, without a region: held in one region at the west end of the spine,
they drew the repeaters of their long nets over the partitions, and the placed top had 3.5
times the wire length (run 20). The port logic keeps a region in the west arm beside its pins,
and the AHB block one above row 1. The configuration crossing's clock side shares port 0's
region, below the AHB block, so that the column copies of the configuration, not the crossing,
take the distance to the partitions. The clock enters on the west edge at the spine, and its
trunk runs along the spine's centre line to a clock pin at the middle of each partition's pin
edge. All six pins are fed through the same wire length and buffer count (5.1).

A link buffer stands nearer its port's registers than its partition, since its line input is
four times as wide as its beat output, so the link wires run up to about 340 um along the
spine (run 33: ``u_chan5``'s write buffer at the spine's west end). Every link therefore
starts at a register on the side that sends: the partition's outputs are registered, and the
top's beat register (section 4, write buffer) drives the write data, and the valid and last
of the write and read request links come from registers of their own. ``make link-registers``
checks the synthesized top for a partition input driven by logic. Where a partition's valid or credit pulse
ends in top logic, the logic forms its outcomes ahead from its own registers and the pulse
only selects among them, and the read data quarters are loaded without the valid in their
enable.

6.2 Partition
-------------

All partition pins are on its south edge, so row 1 faces the spine directly and row 0, mirrored
(MX), faces it too. Both macros stand against the north edge, which leaves the south part of the
partition to the port registers. The macros are placed as below, with a 2 um halo on their sides
that face the core.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Macro
     - Size
     - Orientation
     - Place
   * - ``fakeram7_64x256`` (pool)
     - 33.25 x 46.80 um
     - MY
     - northwest corner, pins facing east
   * - ``fakeram_256x128`` (collision table)
     - 16.72 x 84.00 um
     - R0
     - east edge, against the north edge, pins facing west

Both macros have their pins on M4 along one long edge, which faces the logic in these
orientations.

6.3 Pins
--------

Pins are placed by side and layer as given below. The pin counts come from the port tables of
the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 20 25 15 15 25

   * - Level
     - Interface
     - Pins
     - Side
     - Layers
   * - ``lcu_top``
     - fabric ports, AHB-Lite, scan, clocks, resets
     - 2,651
     - west
     - M4, M6
   * - ``lcu_top``
     - scheduler links
     - 1,854
     - south, under each partition column
     - M7
   * - ``lcu_channel``
     - all ports
     - 835
     - south
     - M5

At the first estimate of the outline (317 um high, partitions 125 um wide) the west pins use
about a fifth of the M4 and M6 tracks and the partition pins about a third of the M5 tracks.
Both shares are set again from the partition's abstract. The links of ``u_chanK`` and
``u_chanK+3`` leave the south edge under their column, and both rows' links cross row 0 on M7.

6.4 Routing layers and chip rules
---------------------------------

The routing layers of each level are given below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Signal layers
     - Other use
   * - ``lcu_channel``
     - M1 to M6
     - M5 and M6 for clock nets
   * - ``lcu_top``
     - M1 to M7
     - M6 and M7 for clock nets, every fourth M7 track blocked
   * - Both
     - none
     - M8 and M9 carry power

The chip's rules tighten the kit and are applied by one script at each level. Clock nets that
drive clock buffers or clock gates use M5 and M6 in partitions and M6 and M7 at the top, at
double spacing. A cell with five or more signal pins gets one site of padding on each side.
A signal pin here is any pin other than a supply pin, clock pins included, so the scan flops
are padded. The cell list is found by query. Every fourth M7 track across the top outline is
blocked for the chip's routing. A short script counts violations of these rules on each
routed level.


7 Power
=======

7.1 Grid
--------

Each level is fed from above. The top is fed at points on its M9 straps, 50 um apart for each
net, which stand in for the chip's grid, and each partition is fed through its M6 straps,
which are its supply pins. The grid of each level is built as below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Level
     - Layer
     - Width, pitch
     - Structure
   * - ``lcu_channel``
     - M1, M2
     - 0.018 um, every row
     - rails along the cell rows
   * - ``lcu_channel``
     - M5
     - 0.12 um, 8.64 um
     - straps over the whole core, two of each net over the collision table's M4 supply bars
       and four over the pool's
   * - ``lcu_channel``
     - M6
     - 0.288 um, 8.64 um
     - the supply pins, VDD and VSS 4.32 um apart, the lowest VDD pin centred 1.755 um above
       the south edge
   * - ``lcu_top``
     - M1, M2, M5, M6
     - as the partition
     - the same lower grid in the spine, the south strip, the channels and the west arm, M6 on
       the pin pattern of row 1, kept 1.89 um from the partitions
   * - ``lcu_top``
     - M8
     - 1.5 um, 8.64 um
     - one strap over each partition pin, joined to the pins and to the top's M6 by single-cut
       stacks on every eighth M7 track, VDD and VSS on alternate ones, the stacks of a track
       joined by one M7 strap clear of the blocked tracks
   * - ``lcu_top``
     - M9
     - 3.4 um, 10 um
     - straps over the whole outline, carrying the feed points

Row 0 is mirrored, so its pins lie where those of row 1 lie only if the spine height plus twice
the offset of the lowest pin is a whole number of pitches. With the 117.45 um spine (8.3) this
is 117.45 + 2 x 1.755 = 120.96 um, 14 pitches, for both nets, because VDD and VSS are half a
pitch apart. The south strip is one pitch high, so the straps keep their places and the lowest
one stays 1.005 um from the south edge. Each M8 strap then covers one pin of its net in both rows. An M8 strap is at most
1.5 um wide, so that the one over row 1's last pin keeps the layer's 1 um spacing from the
notch.

The top's lower grid keeps 1.89 um from the partitions, one row less than the rows' 2.16 um
setback. The M5 straps then pass the outermost rail of the spine on each side, and every rail
of the top has an M2 to M5 stack within 4.32 um. At the rows' own setback the M5 straps ended
on those two rails, where no via fits, and each was fed only from the west arm and the
channels.

7.2 Budget
----------

The static IR limit is 3% of each rail, shared between the levels because their drops add.
The shares are given below at the TT supply of 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Level
     - Share
     - Drop
     - Path
   * - ``lcu_channel``
     - 1%
     - 7.0 mV
     - M6 pins to the cells and SRAMs
   * - ``lcu_top``
     - 2%
     - 14.0 mV
     - feed points to the partition pins and to the top's cells
   * - Total
     - 3%
     - 21.0 mV
     -

Each SRAM counts 4 mW, so the macros draw 8 mW in a partition and 48 mW in the block. The
logic power comes from the workload run at 1.066 GHz. At TT the block draws 246 mW, of which a
partition draws 35.1 mW, SRAMs included.

7.3 Partition strap pitch
-------------------------

The M5 and M6 straps share one pitch P. A partition draws 35.1 mW, or 50.2 mA at 0.7 V, over a
core of 163.08 x 169.83 um, a mean density J of 1.81 uA/um\ :sup:`2`. A cell lies at most
P/2 along its rail from an M5 strap, and that strap runs at most P/2 to an M6 pin of its net.
Each rail feeds a band of 0.54 um and each M5 strap a band of P, so the drop at the mean
density is

::

   dV(P) = J x (0.54 x r_rail x P^2/8 + r_M5 x P^3/8 + 0.54 x P x R_stack + P^2 x R_via)

The terms are given below with the kit's resistances.

.. list-table::
   :header-rows: 1
   :widths: 35 25 20 20

   * - Term
     - Resistance
     - P = 5.4 um
     - P = 8.64 um
   * - Rail, M1 and M2 in parallel
     - 27.9 ohm/um
     - 0.10 mV
     - 0.26 mV
   * - M5 strap, 0.12 um wide
     - 3.86 ohm/um
     - 0.14 mV
     - 0.56 mV
   * - M2 to M5 stack, three cuts a level
     - 15.4 ohm
     - 0.08 mV
     - 0.13 mV
   * - M5 to M6 via, two cuts
     - 5.9 ohm
     - 0.31 mV
     - 0.80 mV
   * - Sum
     -
     - 0.63 mV
     - 1.75 mV

The worst cells draw more than the mean. The 5.4 um grid measured 0.31% (2.17 mV) at sign-off
(run 16), 3.44 times the sum, and that factor is kept for the worst cell. A tenth of the
partition's 1% is held back for the cells that later stages add and for phases of the workload
above its mean, so the grid may drop 0.9% (6.3 mV). This allows 1.83 mV at the mean density,
or P up to 8.8 um. The largest pitch below that which is a whole number of rows (0.27 um) and of
M6 tracks (0.064 um) is 8.64 um, which gives 0.86% (6.0 mV). At this pitch the partition has
38% fewer M2 to M5 stacks than at 5.4 um, and these stacks are where the router's markers
gathered.


8 Targets and how each is measured
==================================

8.1 Targets
-----------

The targets of the requirements are given below with the way each is measured. Where the
sign-off command gives no figure, a short script of the project measures it.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Target
     - Value
     - Measured by
   * - Timing
     - setup and hold in ``func`` and ``shift`` at SS with 5% OCV, hold also at FF
     - sign-off timing at each level, and a flat timing script across the levels
   * - Throughput
     - one beat a cycle each way, ``FIGURE beats_per_cycle`` at least 0.95
     - ``+test=workload``, the lowest figure over the partitions and both directions in the
       mixed run (see 8.7)
   * - Read latency
     - at most 10 cycles, ``FIGURE read_latency_cycles``
     - ``+test=latency``, the largest figure without contention
   * - SLVT cells
     - at most 35% of cells
     - project script on the final netlist of each level
   * - Utilization
     - 50% at start in each partition
     - project script on the placed partition
   * - Plain channels
     - at most 12 um wide
     - project script on the top floorplan
   * - Clock insertion and skew
     - at most 600 ps and 100 ps, across both levels
     - project script on flat timing
   * - Static IR drop
     - 1% in a partition, 2% at the top, 3% in total
     - sign-off ``ir`` at each level, sum by a project script
   * - Chip rule violations
     - zero at both levels
     - project script on each routed level
   * - Scan
     - chains within a clock domain, at most 1,000 flops
     - scan shift simulation through every chain, and the floorplan and scan check script

The sizes below compare the requirements' estimates with the flat synthesis of the RTL of
commit 1ed565d (``make lcu_channel-synth lcu_top-synth``, ASAP7, with scan flops and inferred
clock gates, as the flow builds each level). Cells and cell area leave out the SRAM macros and,
at the top, the six partitions.

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Size
     - Estimate
     - Synthesis
   * - Cells, ``lcu_channel``
     - 26,000
     - 85,226 at ``LANES`` = 4
   * - Cells, ``lcu_top``
     - 15,000 (about 20,000 derived in 8.2)
     - 37,073
   * - Flops, ``lcu_channel``
     - about 10,000
     - 18,331
   * - Flops, ``lcu_top``
     - about 15,000
     - 14,300
   * - Cell area, ``lcu_channel``
     - 4,900 um\ :sup:`2`
     - 13,309 um\ :sup:`2`
   * - Cell area, ``lcu_top``
     - none
     - 7,306 um\ :sup:`2`
   * - ``LANES``
     - 4
     - 4, because ``LANES`` = 2 saves only about 1,000 cells

8.2 Partition and top area
--------------------------

The partition's size by unit is given below, from a hierarchical synthesis of the same RTL with
the flow's settings (``make units``). Logic is not optimized across unit boundaries there, so
the units add up to 1,405 cells more than the flat netlist, most of them inverters. The flow's
scan flop (``SDFHx1``) has an inverted output only, and a register that leaves its unit needs
an inverter, which the flat synthesis folds into the logic that reads it. The flops differ by
two.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 14 48

   * - Unit
     - Cells
     - Flops
     - Area (um\ :sup:`2`)
     - Largest registers (flops)
   * - ``u_link_in``
     - 4,949
     - 1,932
     - 954.7
     - write data FIFO (1,024), read request FIFO (336)
   * - ``u_stage``
     - 28,760
     - 3,909
     - 3,961.5
     - slot addresses (1,088), deadlines (352), ids and replaced ids (512)
   * - ``u_comp``
     - 11,391
     - 2,778
     - 1,829.1
     - load and pair buffers (2,048)
   * - ``u_issue``
     - 7,573
     - 2,196
     - 1,310.8
     - held and streamed lines (1,664)
   * - ``u_ctab``
     - 1,282
     - 402
     - 219.1
     - set registers (256)
   * - ``u_rtrack``
     - 11,997
     - 1,808
     - 1,698.2
     - entry lines and ids (1,344)
   * - ``u_tail``
     - 8,957
     - 2,771
     - 1,619.3
     - line buffers (2,048)
   * - ``u_decomp``
     - 6,172
     - 859
     - 863.5
     - delta sums (512)
   * - ``u_resp``
     - 4,619
     - 1,379
     - 809.4
     - read-data queue (1,112)
   * - ``u_link_out``
     - 581
     - 183
     - 96.5
     - write data (128)
   * - others
     - 350
     - 116
     - 57.9
     - configuration, reset synchronizer
   * - Total
     - 86,631
     - 18,333
     - 13,419.9
     -

The pool SRAM (``fakeram7_64x256``, 1,517 um\ :sup:`2`) belongs to ``u_stage`` and the
collision SRAM (``fakeram_256x128``, 1,376 um\ :sup:`2`) to ``u_ctab``.

The estimate of 10,000 flops named the pair buffer, the compressor outputs, the request FIFO,
the tracker, the address CAM, the line buffers and the response lines. Their counterparts here
are ``u_comp`` (2,778), the three FIFOs of ``u_link_in`` (1,528), ``u_rtrack`` (1,808), the
slot addresses (1,088), the line buffers (2,048) and the read-data queue (1,112), which hold
10,362 flops, so the estimate was close for what it named. The other 7,971 flops are storage
that it left out: the slot state of ``u_stage`` beside the addresses (2,821), the held and
streamed lines and the pipeline of ``u_issue`` (2,196), the delta sums and beat register of
``u_decomp`` (859), the beat registers of ``u_tail`` (723) and smaller registers in the other
units (1,372).

The logic parts from the estimate by more. The estimate left about 16,000 cells beside the
flops, and the flat synthesis has 66,895. Half of them lie in ``u_stage`` and ``u_rtrack``
(24,851 and 10,189 in the hierarchical run), which compare keys with all 32 slots or entries
every cycle and select entries by index. A scan flop is 0.36 um\ :sup:`2`, so the flops take
6,682 um\ :sup:`2`, half of the partition's cell area, and the other cells average 0.099
um\ :sup:`2` against the 0.08 um\ :sup:`2` of the estimate. ``LANES`` = 2 saves only 955 cells
(105 um\ :sup:`2`) in the flat synthesis, because the compressor's comparators scale with
``LANES`` but its pair buffers do not, so ``LANES`` stays at 4.

The first sizing took the estimate's 4,900 um\ :sup:`2` of cells at 50% utilization and the two
SRAMs with their 2 um halos (1,720 and 1,650 um\ :sup:`2`), about 13,200 um\ :sup:`2` in all,
and is not used. The partition's size is set from its abstract, placed at 50% utilization, and
its height must still exceed the 88 um of the collision SRAM and its halos. The padding of the
chip rules takes its share of the free half, which the placed partition shows.

The top's size by unit is given below, from ``make units`` on the RTL of commit c733a7b. Each fabric
port includes the write, read, read-data and completion buffers of its three partitions. Here
the units add up to 41,544 cells, 5,140 more than the flat netlist of the same RTL (36,404), because
logic is not optimized across the unit boundaries and the hierarchical run leaves out the flat
run's last merge of like gates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 14 48

   * - Unit
     - Cells
     - Flops
     - Area (um\ :sup:`2`)
     - Largest registers (flops)
   * - ``u_fab0``
     - 16,560
     - 6,371
     - 3,190.8
     - read-data head and back lines (3 x 1,024), write lines (3 x 512), port data (1,024)
   * - ``u_fab1``
     - 16,579
     - 6,371
     - 3,193.1
     - as ``u_fab0``
   * - ``u_ahb_regs``
     - 778
     - 126
     - 102.4
     -
   * - ``u_cfg_cdc``
     - 923
     - 277
     - 149.3
     -
   * - ``u_counters``
     - 6,252
     - 1,401
     - 977.4
     - 36 event counters (1,152)
   * - others
     - 452
     - 225
     - 92.0
     - configuration copies of the three columns (3 x 75), reset synchronizer
   * - Total
     - 41,544
     - 14,771
     - 7,705.0
     -

The top's estimate counted for each partition a request buffer (about 560 flops) and eight
response entries (about 1,120), for each port a request register with its skid (1,120) and a
response register (525), and the counters, the captured addresses and the AHB block. This came
to about 15,000 flops, and about 20,000 cells with the multiplexers, repeaters and clock tree.
The buffers of a partition hold 1,723 flops against the 1,680 estimated (write line 565, read
request 51, two read-data lines 1,059, completion entries 48), and each port's own registers
hold 1,190 flops instead of 1,645, so the top stays under the flop estimate. Its logic does
not. The flat netlist has 2.5 cells a flop, and ``u_counters`` alone takes 6,252 cells for its
36 incrementers and their read select. The spine and the west arm are sized by wires and pins
(8.3), and the placement of the top checks that its cells fit.

8.3 Spine height
----------------

At its west end the spine carries the wires listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Wires
     - Count
   * - Write request channels of two ports (558 each)
     - 1,116
   * - Read request channels of two ports (46 each)
     - 92
   * - Read data channels of two ports (524 each)
     - 1,048
   * - Completion channels of two ports (11 each)
     - 22
   * - Configuration to the partitions
     - 75
   * - Events and captured addresses of six partitions (39 each)
     - 234
   * - Scan of six partitions (40 each)
     - 240
   * - Total
     - 2,827

The top's floorplan script makes the same count from the ports. Along the spine, M2, M4 and
M6 give 27.8 + 20.8 + 15.6 = 64 tracks a micrometre. At 55% use that is 35 wires a
micrometre, so about 2,800 wires need about 80 um. M2 is shared with the
cells' pin access in the spine, so the first global route of the top sets the final height.
That route overflowed at 78 um, and the spine was set at 126.09 um (8.8).

The scheduler links of both rows leave the top on its south edge and cross row 0 on M7, the
only layer that the top has over a partition, and M7 runs north-south, so a link cannot turn
over row 0. The south pins of a column are spread over the column's width, 145 um, while the
partition pins that they serve lie within 87 um, so most links turn by up to 35 um. The
global router placed those turns near the south pins, over row 0, and its overflow stayed
there: 313 gcells after 45 congestion iterations (run 26). Pins on the tracks nearest their
partition pins put two links on every partition pin's column of gcells, more than its M7
tracks, and the router turned them over row 0 again (10,041 gcells at the 15th iteration, run
27). A strip of top rows therefore runs along the south edge, below row 0. It gives the turns
M2 to M6 next to the pins and gives the links' port buffers rows beside them. At the worst cut
of a column, 618 links turned by up to 35 um over 145 um cross it, about 149 wires, against
about 280 free M4 and M6 tracks in 8.64 um. The strip is 32 rows (8.64 um), one pitch of the
top's M8 straps, and the spine gives up the same height, so row 1, the straps and the outline
stay where they were. The spine is then 117.45 um (435 rows), and the 2,827 wires take 37.5%
of its M2, M4 and M6 tracks against the 35% that set it (8.8). With a 30-row strip the global
route's overflow fell to 404 gcells at the 5th iteration and 3 at the 45th (run 28); the
32-row strip is run 29.

The scan pins stand at the south end of the west edge, from y = 0.59 um at its south corner
to 20.84 um (run 61), in the order of their index, so the top's own chains come last. A
partition's chain can reach its partition up the west arm and along the spine, or along the
south strip and over row 0 on M7 beside its column's links. For the 112 pins beside the strip
the two paths are equally long, and for a pin at height y above the strip the second is longer
by 2(y - 8.64) um, at most 25 um. Placed next to port 1 (y = 98 to 125 um), the 240 chain wires
had the mouth alone, and the global route's congestion iterations sent 115 nets of the mouth
more than 50 um outside their pins' box, through the strip and the channels (run 31). From
the south corner, 149 chain nets took the strip and 28 the mouth, the route ended with no
overflow, and 35 nets reached more than 50 um outside their box, none more than 56 um (run
33).

8.4 Credit loops
----------------

The read-data link from a partition to the top is the longest loop, because the top returns
credits only when a whole line leaves for the port. A line leaves the head no earlier than the
cycle after its last beat, which is the cycle in which the next line of a streaming partition
begins, so that line finds the head in use and passes through the back line. The loop of its
first beat is given below, with the port granting the partition's head line as soon as it is
offered.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - beat in the partition output register, written into the back line at the end of the
       cycle
   * - 1 to 3
     - the other three beats follow into the back line
   * - 4
     - back line whole and copied to the head line, and the grant for cycle 5 is formed from
       the copy and registered
   * - 5
     - head line taken into the fabric port register
   * - 6
     - line in the fabric port register, first of four credit pulses on ``rsp_credit``
   * - 7
     - credit registered at the partition input and spent on a new beat
   * - 8
     - new beat in the partition output register

Beat k gets its credit back with the (k+1)-th pulse, so each beat has the same 8-cycle loop,
and the eight credits cover it with no margin. A partition streams one beat a cycle only while
its head line is granted in the cycle after the copy. A cycle in which the port grants another
partition or ``fab<p>_rsp_ready`` is 0 lengthens the loop by one cycle, and the partition loses
a cycle of sending unless it holds spare credits from a gap in its own read data. A line that
finds the head and the back line empty is written into the head directly, and its loop is 7
cycles. Four credits (one line) would give 4/8 = 0.5 beats a cycle.

The other links have the loops below. Each is counted from the cycle in which a transfer is
sent to the cycle in which a transfer sent on its returned credit can follow.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Link
     - Credits
     - Loop
     - Steps
   * - ``wreq``
     - 8 beats
     - about 5
     - beat sent, registered, written to the write data FIFO, popped, credit registered
   * - ``rreq``
     - 8 reads
     - about 5
     - read sent, registered, written to the read request FIFO, popped, credit registered
   * - ``cpl``
     - 4
     - 4
     - completion in the partition output register, in the top's entries, in the port
       register with its credit pulse, credit registered and spent
   * - ``sch_rd``
     - 16 beats
     - about 13 a line
     - a credit returns when its line leaves its line buffer

The write link's eight credits leave three cycles for pops held by the pool or the acceptance
rule. One read a cycle needs five of the eight read credits, and a partition needs a read
only every four cycles. Four completion credits cover their loop, so a partition can send a
completion every cycle, four times the rate that one write line every four cycles needs. A
plain line holds its line buffer for about thirteen cycles, so two lines of read-data credit
would leave the scheduler link idle for almost half of the time. The partition therefore has
four line buffers (16 beats) and announces 16 read-data credits. On every link the credits
equal the receiver's storage. These loops are estimates and the ``+test=credits`` run checks
them.

8.5 Tail decision path
----------------------

The decision cycle holds an XNOR, a five-level tree over 32 bits, and two levels that gate
with the hit bit and decode the three outcomes, about eight levels. At SS this is estimated at
about 350 ps with the clock-to-output and setup times. The next cycle drives the 512-bit
steering from the registered decision through a buffer tree of five levels (fan-out 4 to
1,024 loads) and a three-way multiplexer, estimated at about 350 ps. After 30 ps of
uncertainty and 5% OCV, about 860 ps remain in each cycle, so each step keeps a margin of about
500 ps (estimates). The beat select of the four line buffers and the bypass multiplexer into the
partition output register are added to the second step and are not in this estimate. The
partition's timing runs check them.

8.6 Port budgets
----------------

The budgets of the paths at the ports are given below. The time left is the period less the
external delay and the setup uncertainty. Route delays are estimates for repeated wire at SS.

.. list-table::
   :header-rows: 1
   :widths: 25 13 13 30 19

   * - Path
     - External
     - Left
     - Route inside
     - Margin (estimate)
   * - Fabric port to or from its register in the west arm
     - 425 ps
     - 483 ps
     - under 50 um
     - about 350 ps
   * - Scheduler pin to a partition register, row 1
     - 355 ps
     - 553 ps
     - about 300 um of M7 across row 0 and the spine, then the partition's input register
     - about 70 ps
   * - Fabric port register to the buffer of ``u_chan2`` (internal)
     - none
     - 908 ps
     - about 400 um along the spine
     - about 350 ps
   * - AHB-Lite
     - 1.25 ns
     - 1,175 ps
     - under 50 um
     - about 1 ns

In the partition's constraints, the ``sch_*`` ports carry 600 ps of external delay: 355 ps
outside the block and up to 245 ps across the top. A row 1 partition's scheduler pins lie
about 300 um from the south edge, over row 0 and the spine, and at the top's placement of run
21 that route took 481 ps with 450 ps here, which left the top's own part of the budget 246 ps
short (R4-12, R5-3). Every scheduler port is registered at its pin inside the partition, so
the partition's own share of the cycle is small. The scheduler inputs' minimum delay is
60 ps: the top's wires to a row 1 partition take more than that at FF, and the top's hold
repair pads the short row 0 links against the partition's timing view. With a minimum of 0,
each input passed three or four hold buffers inside the partition (about 120 ps), and a row 1
read data link missed setup at the top by 124.9 ps (run 24). The ``wreq_*``, ``rreq_*``,
``rsp_*``, ``cpl_*``, ``cfg_*`` and ``stat_*`` ports connect to registers in the spine and
carry 400 ps. Their delays are widened by the window of the top's clock at the links (5.1),
and the scheduler ports' are not. The flat timing script checks the sum over both levels.

8.7 Throughput of mixed traffic
-------------------------------

A partition is built to move one 128-bit data beat a cycle on its write path and one on its
read path at the same time. ``FIGURE beats_per_cycle`` is defined as follows. In the mixed run
of ``+test=workload`` every partition is offered writes and reads at full rate, with one read
for each written line. For each partition the data beats a cycle on its write path (write
lines taken at the port, four beats each) and on its read path (lines returned at the port,
four beats each, a partner line included because it takes four beats on the link) are counted
over the measured window, and the lower of the two is the partition's figure. The figure is
the lowest over the six partitions. The goal is at least 0.95, and read latency stays at most
10 cycles.

Before the port channels were split (R2-4), requests and responses shared one 512-bit channel
each way, and the mixed figure was 0.649 (RTL of commit 8821cc3). With one read for each
written line, the request link then carried four write beats and one read request in five
cycles, and three partitions needed 3r/2 requests a cycle from a port that takes one, so r was
at most 2/3. With the narrow ``rd`` and ``cpl`` channels these bounds no longer apply, because
a write line, a read, a read line and a completion can each move in the same cycle.

Staging decides the write head and the read head in parallel (3.1), so the write path keeps
about one beat a cycle in every mixed run. The figures of the workload run on the RTL of commit
aa56c8e are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Traffic
     - Measured
     - Goal
   * - Mixed, ``FIGURE beats_per_cycle``
     - 0.792
     - 0.95
   * - Mixed, plain lines only
     - 1.000
     -
   * - Mixed, compressible pairs
     - 0.720
     -
   * - Writes only
     - 1.000
     -
   * - Reads only
     - 0.808
     -

The goal is not met. At ``LANES`` = 4 the mixed figure is set by the read path, and the write
path measures 0.996 or more in every mixed run. The tail moves a compressed pair whose two
lines are both read in eight cycles when it follows another line (3.4), so the scheduler read link now sets
the figure. The scheduler returns due lines in any order, and an odd slot that returns before the
even slot of its pair is replayed (2.3). The pair then costs twelve beats of the link instead
of eight, because the replay brings the even slot again and its data are dropped once the first
expansion has answered the odd read. In a trace of partition 0 over the measured window of the
compressible run on the RTL of commit e24b055, 42 odd slots were replayed for about 93 pairs,
and the link carried a beat in 891 of the 1,000 cycles. The reads-only figure is held by the
top's read-data credit loop.

At ``LANES`` = 2 the compressor takes a pair in 16 cycles, and with reads beside the writes
the write path no longer keeps one beat a cycle. The figures below are for one partition at
``LANES`` = 2, offered pairs of lines at full rate with write credits returned at once and
reads of earlier lines at full rate, against a scheduler of 63 credits that returns reads in
order after 10 cycles. Each figure is the range over 32 runs that differ only in data and
addresses, each measured over 8,000 cycles after 1,500 cycles of warm-up. The workload run of
the bench is at ``LANES`` = 4 and does not measure them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Traffic at ``LANES`` = 2
     - Write path
     - Read path
   * - Writes only
     - 0.999 to 1.000
     -
   * - Mixed, plain lines
     - 0.907 to 0.942
     - 0.986 to 0.994
   * - Mixed, compressible pairs
     - 0.800 to 0.898
     - 0.888 to 0.909

These lie above the mixed figure of 0.792 at ``LANES`` = 4, so the goal is missed by no more
than that.

8.8 Outline and die area at RTL freeze
--------------------------------------

The RTL is frozen at the commit that the README names. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is recorded in ``runs/``.

The partition outline is set for 50% utilization of its rows at the start of placement. The
frozen RTL gives 12,388 um\ :sup:`2` of standard cells after synthesis, once the synthesis
buffers are removed. The SRAMs with their 2.16 um keep-out rings take 3,360 um\ :sup:`2` of
the core, so the rows of a 163.08 x 169.83 um core hold 24,322 um\ :sup:`2`, and the start
utilization is 50.9%. This is within one point of the target, so the outline of 6.2 stands.
The RTL after the split of the port channels and the parallel heads of staging (R2-4) gives
12,783 um\ :sup:`2`, which would be 52.6% in that core. The outline is kept, since it is the
die area goal, and the rows now reach one row (0.27 um) from the three edges that carry no
pins, so they hold 24,731 um\ :sup:`2` and the start utilization is 51.7% (run 21).
The top's outline follows from the partition, the channels, the spine of 8.3 sized by the
first global route (see below), the west arm and the AHB block.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size
     - Area
   * - Partition outline (core 1.08 um from the south edge, 0.27 um from the others)
     - 165.24 x 171.99 um
     - 28,420 um\ :sup:`2`
   * - Top width: arm 30 um, three partitions, two 10 um channels
     - 545.78 um
     -
   * - Top height: south strip 8.64 um, two partition rows, spine 117.45 um, AHB block 10.8 um
     - 480.87 um
     -
   * - Top outline, less the notch of 515.78 x 10.80 um
     - L, 545.78 x 480.87 um
     - 256,878 um\ :sup:`2`

The first global route of the top overflowed with the spine at 78 um, sized from an earlier
count of the through wires at 55% use. The spine's own cells add 72% to the length of those
wires, so the through wires are now given 35% of the M2, M4 and M6 tracks, which sets the spine
at 125.7 um for the 2,827 wires of 8.3 (top floorplan log). The spine is then rounded up to a
whole number of rows that keeps each M8 supply strap over a partition pin of its net in both
rows, which gave 126.09 um. The south strip of 8.3 takes 32 rows of it (8.64 um), which
leaves the spine at 117.45 um with the same alignment and the outline unchanged. The spine is
then below its sizing rule (37.5% of the tracks), and its detailed route, not yet made, is the
test of that height (R8-4).
