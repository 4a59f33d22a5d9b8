=========================
Horgena-LCU design review
=========================

Before design work the specification was reviewed against the requirements alone, by working
concrete cases through it and recomputing its budgets. The table below keeps each fault that
was shown with a failing case (DR-01 to DR-15), with its severity, the fix, and the testbench
run or flow run that covers it. A second review found five more cases (R2-1 to R2-5), and a
review of the changed plan eight (R3-1 to R3-8). They follow in the same form with the
decision on each, and so does the one case that the protocol model check found (MC-1). The
review of the plan as changed by the first full pass (spine height, clock distribution and the
staging pool's pending state copy) gave fifteen more (R4-1 to R4-15), and the review of the
top's response region and link pins four (R5-1 to R5-4). The review of the register on the
AHB reset and of the repeater taps of the partition clocks gave three (R6-1 to R6-3), and the
review of the split port channels eight (R7-1 to R7-8), and the review of the top's south strip
and the scheduler inputs' minimum delay six (R8-1 to R8-6). The review of the partitions' scan pins
on the south edge gave five (R9-1 to R9-5), and the review of the scan pins at the west
edge's south corner three (R10-1 to R10-3). The review of the top's link registers gave
twelve (R11-1 to R11-12), the review of the fabric pins and port registers four (R12-1 to
R12-4), and the review of the counter read register, the router's M4 capacity and the hold
marks five (R13-1 to R13-5). Section
numbers refer to the Horgena-LCU specification unless the interface specification is named.

1 Findings of the first review
==============================

The findings are given below in the order of the review: ordinary operation, limits and
errors, and budgets.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - A pair going from compressed to plain runs out of write-data credits after its even
       slot, and a read of the odd line that enters between the two commands replays to the
       new plain even slot and returns it as the odd line.
     - high
     - Both slot commands enter the link back to back after all their credits are held, and a
       read stays in flight until its replay returns (2.4, 2.6 rules 2 and 3).
     - ``+test=hazards``, ``+test=credits``
   * - DR-02
     - Both lines of a pair time out one after the other, each starts a merge read of the same
       old pair, and the rewrite that enters the link last erases the other completed write.
     - high
     - A line whose pair has a merge pending joins it, one merge read of a pair at most, and a
       partner arriving in the deadline cycle is matched (2.4, 2.6 rule 4).
     - ``+test=merge``
   * - DR-03
     - Reads of both lines of a compressed pair issued close together return each line twice,
       twelve link beats for eight useful ones.
     - medium
     - No partner line is sent while a read of it is in flight, and that read is answered from
       the expansion with its own data and replay dropped (2.3).
     - ``+test=replay``
   * - DR-04
     - With ``LANES`` below 4 the decompressor needs eight cycles a line, which misses the
       10-cycle latency, and the compressor halves write throughput.
     - medium
     - The decompressor expands four words a cycle at any ``LANES``, and a pair that finds the
       compressor busy is written plain (2.4, 3.1).
     - ``+test=latency``, ``+test=workload`` at the synthesized ``LANES``
   * - DR-05
     - A partner line leaves the partition while the requester's write to that line is still in
       the top, so the requester receives stale data.
     - medium
     - The requester drops a partner line while it has a write to that line outstanding, and a
       partition sends its responses in queue order (2.3, 2.6 rule 7).
     - ``+test=hazards``
   * - DR-06
     - A full collision set fails the odd line of a pair while the even line is written plain
       over a compressed pair, so a later odd read replays to the new even line.
     - high
     - Both lines are checked against the set together, and when it cannot take them neither
       slot is written and every write of the pair completes with the error flag (2.5).
     - ``+test=collision``
   * - DR-07
     - A stream of lone even lines over compressed pairs fills all 32 slots with lines waiting
       for merges, and the first merge return finds no slot, which stops every read return.
     - high
     - A merge read reserves a slot when it is issued, fabric writes are taken only while free
       slots exceed reservations, and the read return never waits on the compressor (2.4).
     - ``+test=merge``
   * - DR-08
     - A marker changed under traffic misreads every stored pair, and a zero marker makes
       collisions common enough to fill sets.
     - high
     - Markers and the enable are used only from the end of a core reset, after which the table
       is swept, and a marker write of all zeros or all ones gets an error (4, 2.7).
     - ``+test=ahb``, ``+test=resets``
   * - DR-09
     - A register written just after a commit changes while the core captures the
       configuration, and the core takes a torn value.
     - high
     - The configuration is sent from a holding register that changes only while the
       handshake is idle and that an AHB reset does not clear during a transfer (4).
     - ``+test=ahb``
   * - DR-10
     - A two-stage synchronizer on the AHB reset keeps the AHB logic in reset for two edges
       after the bus releases it, so a transfer in the first cycle after reset completes OKAY
       and is dropped.
     - high
     - ``ahb_hresetn`` is released in step with ``hclk`` by the bus and used as delivered (5).
     - ``+test=resets`` (access in the first cycle after the AHB reset)
   * - DR-11
     - All six partition links pass the spine's west end, about 2,500 wires, which need about
       75 um against the 50 um planned.
     - high
     - The spine holds the per-partition buffers and carries the two ports' line buses, sized
       at about 75 um and set by the first global route (6.1, 8.3).
     - global route in the placement run of ``lcu_top`` (runs/)
   * - DR-12
     - One response line per partition in the top limits responses to four beats in seven
       cycles (0.57) through the credit loop.
     - high
     - Eight response entries (two lines, eight credits) per partition (4, 8.4).
     - first synthesis of ``lcu_top`` (runs/), ``+test=workload``, ``+test=credits``
   * - DR-13
     - One request register per port, held four cycles while a write is cut into beats, gives
       three partitions one beat a cycle between them.
     - high
     - A one-request buffer per partition, loaded in one cycle (4).
     - first synthesis of ``lcu_top`` (runs/), ``+test=workload``
   * - DR-14
     - With those buffers the top holds about 12,000 flops and comes to about 20,000 cells
       against the estimate of 15,000.
     - medium
     - The top's size is derived in the specification and set by the first synthesis (8.1,
       8.2).
     - first synthesis of ``lcu_top`` (runs/)
   * - DR-15
     - A pair takes eight of eight pool access cycles, so one merge per ten lines drops
       throughput to 0.91.
     - medium
     - The second line of a pair streams into the compressor while the first is read from the
       pool, so a pair takes four accesses (3.2).
     - first synthesis of ``lcu_channel`` (runs/), ``+test=workload``

2 Cases of the second review
============================

The cases of the second review and the decision on each are given below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R2-1
     - With a long window or withheld command credits, 32 lone lines of 32 pairs take every
       slot, no merge read can reserve a slot, and partner writes are refused, so the
       partition hangs.
     - high
     - Fixed. A fabric write is taken only while free slots exceed reserved slots by at least
       two, so one slot is always left for merge data (2.4).
     - ``+test=merge`` (``WINDOW`` of 128 or more, 32 lone lines)
   * - R2-2
     - A listed plain line survives a core reset in memory while the sweep clears its entry, so
       a later read expands it as a compressed pair and returns wrong data without an error.
     - high
     - Settled in the specification. A core reset invalidates the memory behind the block, and
       every line must be written again before it is read. The reference model keeps the memory
       across the reset, and a read of an unwritten line gives an undefined result (2.7).
     - ``+test=resets`` (memory model kept across the reset)
   * - R2-3
     - A merge read of a pair is sent while an older write of the pair waits in the compressor,
       returns the old data and rewrites the pair after the older write, which loses a
       completed write.
     - high
     - Fixed. Until a pair in the compressor or issue stage has entered the link, new fabric and
       merge reads of the pair are held, and replays of reads in flight are not (2.6 rule 9).
     - ``+test=hazards``
   * - R2-4
     - One read per written line needs five link beats for four data beats, so mixed traffic
       reaches 0.80 beats a cycle on a partition link and 0.67 when three partitions share a
       port, below the 0.95 goal.
     - high
     - Not changed, because the requirements fix two 512-bit valid/ready ports shared by
       requests and responses. The bound is derived (8.7) and listed as open. The workload run
       measures 0.649 beats a cycle for mixed traffic (RTL of commit 8821cc3).
     - ``+test=workload``
   * - R2-5
     - Reads of one line issued faster than they return keep a read of the pair always in
       flight, so a write to the partner line never enters the link and never completes.
     - high
     - Fixed. Once a write of a pair is ready to issue, new reads of the pair are held until it
       has entered the link, and reads in flight and their replays finish first (2.6 rule 9).
       Reads of a staged line are answered from staging, and once the READY unit or a
       timed-out line of that line has waited 16 cycles against them, new reads of it are held
       until it is taken.
     - ``+test=hazards`` (writes held off by reads of their line)

3 Cases of the review of the changed plan
=========================================

The cases found in the changed plan and the decision on each are given below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R3-1
     - Eight read-data credits stand against one line of storage. When a returned line waits
       for the decompressor or a full response queue, the next line's beats arrive with
       nowhere to go and overwrite it or are dropped.
     - high
     - Fixed. The partition has four line buffers (16 beats) and announces 16 read-data
       credits. Credits always equal storage (3.1, 8.4).
     - ``+test=credits``, ``+test=workload``
   * - R3-2
     - A timed-out line whose merge read cannot reserve a slot reaches the head of READY, and
       the pair that would free a slot waits behind it. No slot is freed, and the pool, the
       request FIFO and the port stop.
     - high
     - Fixed. A merge read that cannot issue is passed over and never blocks a write that is
       ready to issue (2.4).
     - ``+test=merge``, protocol model (``model/lcu_pipeline.m``)
   * - R3-3
     - A scheduler that leaves reset after the sweep misses the read-data credit pulses, never
       sees a first pulse and gives no command credits, so no write is ever issued.
     - medium
     - Interface requirement. The scheduler leaves reset within 200 cycles of the ``rst_n``
       release, before the sweep ends (interface specification, 4.3).
     - ``+test=resets`` for the credit order. The bench's scheduler leaves reset with the
       core, so the 200-cycle limit itself is not run.
   * - R3-4
     - A write replaced in staging completes without error, and the pair of the line that
       replaced it then fails on a full collision set, so memory keeps data older than a
       completed write.
     - medium
     - Fixed as MC-1. The replaced write completes with the line that replaced it, with its
       outcome (2.4, 2.5).
     - ``+test=collision``, protocol model (``model/lcu_pipeline.m``)
   * - R3-5
     - With the response ready held low, repeated writes to one staged line each complete at
       once, more completions than the response queue holds, and one is lost. The error
       completions of a full-set failure have the same problem.
     - medium
     - Fixed. Completions are queued when the write issues, and a write issues only when the
       response queue has room for all of them, replaced writes and errors included (2.4).
     - ``+test=credits``, ``+test=merge``
   * - R3-6
     - A line of a pair that is already being read out of the pool is replaced between its
       two pool accesses. Memory receives half of each write, and the replaced id completes
       twice. A write over an old partner line placed by a merge completes a stale id.
     - medium
     - Fixed. A line leaves the staging CAM when its pair is chosen for issue or its read-out
       into the compressor starts, and a later write is a new write. Replacing a line placed
       by a merge completes nothing (2.4).
     - assertion in ``lcu_stage``/``lcu_issue``, ``+test=hazards``
   * - R3-7
     - The latency budget leaves out the cycle that writes the response queue. A plain line
       then takes 9 cycles and the requested line of a compressed pair 10, or 11 if expanded
       beats are queued, against the limit of 10.
     - medium
     - Fixed. Steered and expanded beats bypass an empty response queue into the partition
       output register (3.3). The latency run measures 9 cycles for a plain line and 10 for a
       compressed pair, counted as in 3.3.
     - ``+test=latency``
   * - R3-8
     - A scheduler that gives four write-data credits never lets a pair write start, because
       a pair needs eight at once. The holds of rule 9 then stop the request FIFO.
     - low
     - Interface requirement. The scheduler gives at least 2 command and 8 write-data credits
       (interface specification, 4.3).
     - ``+test=credits`` (fewest credits on port 0)

4 Case of the protocol model check
==================================

The case that the pipeline model found and the decision on it are given below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - MC-1
     - An even line is replaced in staging by a newer one with a marker tail, and the older
       write completes at once. An odd line with a marker tail joins, the plain pair needs
       two ways of a set that has one, and the pair fails. Memory keeps the line from before
       the completed write.
     - high
     - Fixed. A replaced write completes together with the line that replaced it, with the
       same outcome, and a full-set failure fails it too. Each pool slot keeps one replaced
       id, and a further write to that line waits at the head of the request FIFO until the
       slot is issued (2.4, 2.5).
     - ``+test=merge``, ``+test=collision``, protocol model (``model/lcu_pipeline.m``)

5 Findings of the review of the first full pass
================================================

The findings of the review of the plan as changed by the first full pass, and the decision on
each, are given below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R4-1
     - The spine of 126.09 um is not proven by a route, and at the 72% local wiring that 8.8
       states a 55% total use needs a 32% share (about 132 um). The track count also leaves
       out the M2 rails, the M6 straps and the clock trunk.
     - high
     - Open. The top is routed at 126.09 um in the first full pass, and its global route
       overflow by layer is recorded in ``runs/``; the spine is sized again from that route
       before the outline enters the limits.
     - run 10
   * - R4-2
     - The scheduler link pins of a column fill every free M7 track over 52.6 um, and the
       power via stacks stand on every eighth M7 track, so about 103 links a column meet a
       via pad every 5.4 um over row 0, where M7 is the only routing layer.
     - high
     - Fixed. The link pins are spread over the usable M7 tracks of each column, which
       exclude the stack tracks, and the power script stops if a stack lies on a pin's
       track (floorplan 4.2).
     - run 10, run 13 (global route)
   * - R4-3
     - The clock distribution (gate cloning, the tree on the port net, the SRAM and
       partition taps) and the split of the 600 ps insertion and 100 ps skew limits between
       the levels are not stated in the plan.
     - high
     - Open. A clocking section with a budget table at SS and FF is to be added to 5; the
       flow scripts describe each step (``flow/cts.tcl``).
     - flat timing script
   * - R4-4
     - Port delays count from the mean register arrival, which carries 350 to 500 ps of
       insertion at the top, so the budgets of 8.6, set with ideal clocks, leave the fabric
       and scheduler outputs little or nothing, and inputs without a minimum delay fail
       hold.
     - high
     - Open. The sign-off convention (delays from the mean register arrival,
       ``/opt/signoff/sdc.tcl``) is kept, and the budgets are to be recomputed with
       propagated clocks once both levels are routed.
     - sign-off ``timing`` at the top
   * - R4-5
     - Hold at the partition boundary is not budgeted, since each partition pin is fed from
       an early level of the top tree while the spine registers beside it sit at full depth,
       and the alignment set at SS moves at FF.
     - high
     - Partly fixed. The six pins are now fed from one balanced structure, the top's tree
       is delayed to meet the partitions' registers, and the partition's constraints carry
       the window of the top's link registers (run 22, R6-1 and R6-2). The flat timing
       script checks that window and the slack through each partition's ports at SS and FF.
       On run 16's routed levels it finds ``u_chan5``'s link registers 47 to 94 ps early at
       FF and its ports 15.8 ps short of hold. Neither level has been routed with the new
       tree.
     - run 22 (tree stage), flat timing script at SS and FF
   * - R4-6
     - Registers behind cloned gates are clocked one gate delay after ungated ones, which
       the tree does not balance, so paths from ungated to gated registers (scan paths
       included) lose hold and the enable checks lose a gate delay.
     - medium
     - Fixed in the tree stage. The builder balances the gates' clock pins with the free
       registers, so a delay buffer in front of the free registers' tree now brings the two
       medians within 2 ps in the partition at SS and FF and within 8 ps at the top (run 22).
       The partition's hold repair did not shrink (9,742 buffers in run 16, 10,093 in run 22),
       and the enable paths now lose the gate delay.
     - run 22 (tree stage), sign-off ``clocks``
   * - R4-7
     - The SRAM clock pins are clocked about one gate delay before the registers that launch
       their inputs, and the tap buffer shifts the arrival on its parent net. SRAM timing
       rests on a typical-only model.
     - medium
     - Accepted. SRAM timing carries the 10% derate of 8.6, and every SRAM figure is an
       estimate because its view is typical only.
     - sign-off ``timing``
   * - R4-8
     - The net from a partition tap buffer to the partition clock pin ends on the
       partition's first clock buffer, and the plan does not say whether the top's clock-layer
       rule applies to it; the partition pin is on M5.
     - medium
     - Open. The rule count script counts a net as a trunk net only if it drives a buffer,
       inverter or gate of the top itself, which this net does not. The partition pin stays
       on M5.
     - ``make chip-rules-lcu_top``
   * - R4-9
     - The plan does not name the stage that clones the gates or the check that every copy
       keeps its test enable on ``scan_en``, and clones change the netlist that equivalence
       and the shift simulation see.
     - low
     - Fixed in the flow. The clock tree stage copies the CLK, ENA and SE connections of
       each gate to its copies; equivalence and the shift simulation run on the final
       netlist. Start utilization is measured before the clones exist.
     - sign-off ``equiv``, ``make scan-shift-LEVEL``
   * - R4-10
     - The staging pool's one-cycle pending copy of the slot state is not described, so it
       cannot be judged whether rule 9, the replaced-write rule and the acceptance rule of
       R2-1 still hold cycle by cycle.
     - high
     - Accepted. Every reader of the slot state goes through the merged view of copy and
       state, and only write acceptance and merge reservation use late counts. The late
       slot count model (ordering and replay model check, section 1.3) computes them as the
       RTL does and ran to completion with no error in 21,072,200 states. The late count
       never admits a write or merge read that the exact count refuses, and the data,
       partner line (rule 9), replaced-write, order and deadlock checks all hold with it. A
       write and a merge read taken in one cycle can still take free less reserved slots
       from 2 to 0, and the merge data still finds its slot. Section 2.4 of the specification
       describes the late counts.
     - ``make model-copy``, bench, mutants
   * - R4-11
     - The top floorplan document still gives the old outline, spine, pin positions and feed
       point counts.
     - medium
     - Fixed. The floorplan document is regenerated from the scripts and the floorplan,
       power and placement logs of run 21; it is to be regenerated again from the routed run.
     - run 21 (floorplan and power logs)
   * - R4-12
     - Row 1 scheduler links now cross 298 um of row 0 and spine rather than 250 um, so the
       300 ps share across the top may not hold.
     - medium
     - Partly fixed. At the top's placement in run 21 the route from the south edge to a row 1
       partition took 481 ps where the old split left 95 ps, so the partition's scheduler
       ports now carry 600 ps (355 ps outside and 245 ps across the top), with every
       scheduler port registered at its pin. To be checked on the routed top.
     - run 21 (top repair stage), flat timing script
   * - R4-13
     - The 126 um spine holds cells at about 14% density, and the plan does not say why it
       is a logic region rather than a plain channel.
     - low
     - Accepted. The spine holds the link regions of all six partitions and the port buses,
       and is sized by wires; it is not a plain channel.
     - ``make targets-lcu_top`` lists it
   * - R4-14
     - The notch of 515.78 x 10.80 um follows from the AHB pins, and the space the PHY
       training controller needs is not given.
     - low
     - Open. The chip must give the controller's area.
     - none
   * - R4-15
     - The staging RTL change comes after the figures of commit 8821cc3, whose utilization,
       throughput and latency predate it.
     - low
     - Fixed. Utilization (50.9%), throughput and latency were measured again on the changed
       RTL and are unchanged except utilization.
     - run 09, bench

6 Findings of the review of the response region
===============================================

The plan was changed by the top's second layout pass: the response buffers of all six links
moved to one region at the west end of the spine, the plain channels lost their rows, and
the scheduler link pins were spread over each column. A review of the changed plan against
the requirements gave the four cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R5-1
     - Section 3 of the floorplan still put the first registers of each response line in
       the link regions, which are the response buffer flops, and the region table counted
       them in both regions with the link heights of the trial spine (17.2 um).
     - high
     - Fixed in the document. The floorplan script gives each cell one owner and the
       response buffers' owner wins, so the link regions hold 1,389 cells (284 um2) and
       the response region 6,882 (2,508 um2). The table now shows those figures.
     - run 13 (floorplan)
   * - R5-2
     - The ``rsp_*`` budget (469 ps to registers beside the partition pins) and the credit
       back into the partition do not fit once the response buffers of ``u_chan2`` and
       ``u_chan5`` stand 217 to 409 um from their pins: 450 to 490 ps of repeated wire plus
       setup at 1.1 ps/um.
     - high
     - Changed with the split channels. The response buffers are no longer held in a west
       region (run 20), and the port's read data register is loaded from fixed head lines
       through one AND-OR level with a registered, replicated grant. At the top's repair stage
       of run 21 the response merge is not among the 25 worst paths, where it was the worst
       at -681 ps in run 16. The ``rsp_*`` budget is unchanged (400 ps and the clock window)
       and is to be checked on the routed top.
     - run 21 (top repair stage)
   * - R5-3
     - The link pins are spread over 145 um whatever the place of their partition pins, so
       a link's offset to its partition pin, up to 39 um, is taken in the spine, and row 1's
       route grows to about 337 um against the 300 ps top share of the ``sch_*`` budget.
     - medium
     - Open for the pins, which still spread evenly over the column's usable tracks. The
       budget was split again on the measured route (R4-12). The top's first global route of
       run 21 shows M7 over row 0 as the congested layer there.
     - run 21 (top global route)
   * - R5-4
     - A cell left over a partition is moved to the nearer spine edge, up to 172 um, where
       a row of the arm or of its own region may be nearer, and notch cells moved down may
       land in the response region. The row area still counts the channel rows.
     - low
     - Open. Cells are to move to the nearest row of their own region or the nearest top
       row, with the count and largest move reported.
     - run 13 (placement)

7 Findings of the review of the AHB reset register and the clock taps
=====================================================================

The plan was changed after run 14: ``ahb_hresetn`` passes one ``hclk`` register before the
synchronizer into ``clk``, and each partition's clock pin is driven by a chain of repeaters
along the spine, balanced against the insertion delay of the partition's timing view. A
review of the changed plan against the requirements found the register sound through an AHB
reset alone, both resets together, each released first, and a commit in the first cycle
after each. It gave the three cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R6-1
     - The pins of the three columns stand 113, 288 and 463 um from the west edge and the
       chain gains about 35 ps every 80 um, so the far column is clocked about 140 ps after
       the near one even from the earliest start net, which breaks the 100 ps skew limit
       before either level's own tree is counted. The plan also read as if the start net
       were chosen by its own arrival, without the chain's delay.
     - high
     - Fixed in the tree stage. One balanced structure from the port, with a fork at the
       middle column, feeds all six pins with the same wire lengths and buffers, and the pins
       arrive at 321.5 to 324.5 ps at SS and 199.2 to 202.3 ps at FF (run 22). The top's tree
       is delayed to meet the partitions and now sets the flat skew (135 ps at SS).
     - run 22 (top tree), flat timing script
   * - R6-2
     - A partition clocked late against the spine registers beside it loses hold on its
       registered inputs at FF and setup on its ``sch_*`` outputs in row 1, while its own
       constraints assume a clock aligned with the top's, so only flat timing finds it.
       The offset is also set from the SS view alone.
     - medium
     - Partly fixed. The partition's constraints give the link ports the window in which
       the top's registers there are clocked against the partition's mean (-55 to +55 ps,
       from -45.7 to +45.6 ps at SS and -40.3 to +25.3 ps at FF in run 22). The flat timing
       script reports each partition's window and the slack through its ports at SS and FF,
       and fails a window outside the constraints. With the window the partition's repair
       inserts 12,028 hold buffers instead of 10,093 and leaves three scheduler read inputs
       16.0 ps short of setup (run 22). Neither level has been routed with the new tree.
     - run 22 (top tree), flat timing script at SS and FF
   * - R6-3
     - Section 2.7 said that an AHB reset alone resets the holding register, and section 4
       that the holding register is cleared only while both resets are asserted, so the
       markers that a later core reset loads could not be checked from the text.
     - low
     - Fixed in the document. Neither statement matched the RTL, whose holding register has
       no reset. Both sections now say that the holding register and the core's committed
       configuration keep their values through an AHB reset alone, so the next core reset
       loads the last committed configuration, and that only the handshake needs both
       resets.
     - bench run ``resets``: markers and ``WINDOW`` committed, an AHB reset alone in
       mid-traffic, then a core reset alone, after which traffic on every partition uses the
       committed markers

8 Findings of the review of the split port channels
===================================================

The plan was changed for throughput (R2-4): each fabric port and each partition link carries
a write request channel, a narrow read request channel, a read data channel and a narrow
completion channel, so that line data alone use the wide channels, and the order between an
outstanding read and write became free. A review of the changed plan against the
requirements found one line or one pair across the channels sound, including a read and a
write accepted in the same cycle, as well as the credit loops of the narrow channels, the
average loads of the port channels, the read latency and the credit order after a core reset.
It gave the eight cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R7-1
     - A partner line that waits in the tail for room in the read data queue, while the top's
       entries are full, is not yet counted when a later write of its line is issued, so the
       write's completion can leave on ``cpl`` and reach the requester before the stale
       partner line, which the requester then keeps.
     - high
     - Fixed. The partition counts a partner line from the tail's decision to send it until
       its last beat has left on ``rsp``, and sends a completion only while none is counted.
       The top counts a partner line from its first beat until the port's transfer of it
       (specification 3.1 and 4).
     - bench run ``hazards`` (partner line held at the port ahead of a later completion),
       message model (the rule removed gives a stale partner line)
   * - R7-2
     - With separate request FIFOs, writes of one pair that arrive one every four cycles keep
       a write of that pair in the compressor or ready to issue in every cycle, so a read of
       the pair held by rule 9 waits without bound and its FIFO stops the port's reads.
     - high
     - Fixed. A held read waits only for the writes of its pair that are there when it is
       first held, and a write of the same pair is not taken from the write FIFO while the
       read is held (rule 9).
     - pipeline model, bench run ``hazards`` (168 writes of one pair with a read of each
       line, answered in 15 to 48 cycles against a bound of 59), ``random``
   * - R7-3
     - The read data link has eight beat credits, and a beat's credit returns only after its
       line has left the top's head line, so the review estimated the loop at nine to ten
       cycles and reads at 0.80 a cycle.
     - high
     - Refuted by measurement. The loop is eight cycles through the back line, so eight
       credits cover it without margin (specification 8.4). With plain pairs, reads alone
       reach 1.000. A third line in the top with twelve credits did not raise reads alone
       (0.768) and was not kept. What holds reads of compressed pairs is in the partition:
       odd slot replays on the scheduler link (8.7).
     - ``+test=workload`` (reads alone, plain and compressible)
   * - R7-4
     - A partition's one-line write buffer stands about 400 um from the port register, so the
       signal that it is free takes most of a cycle each way, and with random ``chan`` the
       port blocks behind whichever partition is busy.
     - high
     - Partly fixed. All link buffers stand at the west end of the spine beside the ports
       (specification 6), so the refill path is short. The workload run offers each partition
       a stream of its own and measures 0.996 on the write path. Random ``chan`` order is not
       measured, and the figure holds for the stated workload only.
     - ``+test=workload``; random order not run
   * - R7-5
     - The requirement names one 512-bit valid/ready port per mesh stop, and the requester's
       duties across four channels were not stated. A requester that holds
       ``fab<p>_rsp_ready`` at 0 until a completion arrives deadlocks when that completion
       waits behind a partner line.
     - medium
     - Fixed in the document. A fabric port remains one port per mesh stop, whose request
       and response carry narrow channels with their own flow control. The interface
       specification (4.4) now requires that ``rsp_ready`` never waits for a completion, that
       a read which must see a write is presented after the write's completion, and that a
       partner line and a completion taken in one cycle count as the partner line first.
     - bench runs ``credits`` (``rsp_ready`` held at 0 for 600 cycles with ``cpl_ready`` at
       1) and ``random`` (``rsp`` and ``cpl`` held back independently)
   * - R7-6
     - The staging pool takes one access a cycle, and a fabric read of a staged line takes two.
       Lone plain lines read back within ``WINDOW`` need about 143% of the pool at 0.95.
     - medium
     - Open. The workload run measures this mix beside the others (lone plain lines, each
       read back 20 cycles after it is taken): 0.332 beats a cycle, half of what the pool's
       access budget allows, so staging does the store, the staged read and the read-out one
       after another. The figure of 8.7 does not cover this mix.
     - ``+test=workload`` (FIGURE staged_read_beats_per_cycle)
   * - R7-7
     - The split adds about 110 wires to the spine and the plan's counts of pins, spine wires,
       top flops and constraints were not carried through; the new link ports matched no
       constraint.
     - medium
     - Fixed for constraints (every new port is constrained in both modes at both levels).
       The spine keeps the 467 rows of the frozen outline (die area goal), and the floorplan
       script reports the share of its tracks that the through wires take (35%). The
       partition's completion queue holds eight entries. The pin and area counts of the
       floorplan document are regenerated from the next routed run.
     - CI (unconstrained and unmatched checks), top floorplan log
   * - R7-8
     - ``rst_n`` is asynchronous, so a core reset asserted late in a cycle lets the ready
       outputs fall after the mesh stop has sampled them, and a request is taken at the first
       edge of the reset.
     - low
     - Fixed in the document. No request is taken at that edge when ``rst_n`` is asserted at
       least 425 ps before it; otherwise a request taken there is dropped like the other
       accepted requests, and the mesh stops are reset with the core (interface 6.4).
     - bench run ``resets`` (accesses at the reset edges)


9 Findings of the review of the south strip and the scheduler input minimum
===========================================================================

The plan was changed in two places. A strip of top rows along the south edge, below row 0,
takes its height from the spine, because the scheduler links cannot turn over row 0 and the
top's global route overflowed there (8.3). The partition's scheduler inputs get a minimum
delay of 60 ps, so that the partition no longer places hold buffers on them (8.6). A review of
the changed plan against the requirements found the strip's capacity for the links' turns
(about 149 wires at the worst cut against about 280 free M4 and M6 tracks), its rows, the clock
structure, scan, the chip rules and the top's locked scheduler budget sound. It gave the six
cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R8-1
     - Run 24 missed setup on a row 1 scheduler input by 124.9 ps, and the hold buffers that
       the change removes give back about 120 ps, so about -5 ps remains on the plan's figures.
     - high
     - Accepted. The top's repair stage with the strip (run 28) meets every scheduler input;
       its worst paths are the scheduler write data outputs of both rows (-26.1 ps), where the
       partition's output path takes 278 ps of its 308 ps share with x1 and x2 cells. The
       partition's share of the output budget is to be cut at its next rebuild. Open.
     - run 28, top repair stage
   * - R8-2
     - The 60 ps count from the partition's mean register arrival and the top's 0 ps from its
       own, which is 17.5 ps earlier at FF, so the top's path has to give 77.5 ps there.
     - medium
     - Accepted. The top repairs hold at SS and FF against the partition's views, which carry
       the partition's own clock, and its repair stage ends at +7.75 ps of hold (run 28). Flat
       timing at FF has not been run on these layouts. Open until it is.
     - run 28, ``make flat-timing`` (not run)
   * - R8-3
     - A strip of 30 rows (8.10 um) moves row 1 and the M8 straps 0.54 um south, and the
       lowest strap comes 0.465 um from the south edge.
     - medium
     - Fixed. The strip is 32 rows (8.64 um), one strap pitch, so row 1, the straps and the
       outline keep their places.
     - run 29, top floorplan log
   * - R8-4
     - The spine of 117.45 um takes 37.5% of its tracks, above the 35% that sized it, and the
       next legal height with the strip would break the die area goal.
     - medium
     - Accepted as open. The global route of the strip runs is the first test (run 28: 3
       overflowing gcells at the 45th iteration, at the west arm's edge and none in the spine);
       the top's detailed route, not yet made, is the final one.
     - runs 28 and 29, global route
   * - R8-5
     - The 30-row strip leaves the outline 0.54 um lower, although 8.3 says that it stays.
     - low
     - Fixed with R8-3.
     - run 29, top floorplan log
   * - R8-6
     - Sections 6.1, 7.1, 8.3, 8.6 and 8.8 do not all follow the change.
     - low
     - Fixed in 6.1, 7.1, 8.3 and 8.8. The row 1 margin in the table of 8.6 awaits the top's
       timing on its global route.
     - specification


10 Review of the partitions' scan pins on the south edge
=========================================================

The top's global route of run 31 sent 115 nets of the spine's mouth more than 50 um outside
their pins' box, through the south strip and the channels, and its setup fell to -1,046 ps on
two of them. The plan was changed to move the 240 scan pins of the partitions from the west
edge to the south edge, under each partition's column beside its scheduler link. A review of
that change gave the five cases below. The change was withdrawn on R9-1, after its global
route (run 32) had ended with no overflow and -129.8 ps of setup before repair.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R9-1
     - The scheduler links are abutted (355 ps), so the south edge has no channel, and the
       80 chain pins of each column would have no counterpart on the scheduler. The chip could
       reach them only through feedthroughs in the schedulers. The 80 extra pins a column
       would also move every link pin that the schedulers abut (pitch 0.235 to 0.208 um).
     - high
     - Accepted. The change is withdrawn and the scan pins stay on the west edge.
     - run 32, top global route
   * - R9-2
     - Row 1's chains would still cross the spine vertically, and row 0's would turn in the
       spine beside their pins, so every chain wire still enters the spine.
     - low
     - Withdrawn with the change.
     - none
   * - R9-3
     - The spine count of 8.3, 8.8 and the floorplan would disagree (2,587 against 2,827).
     - medium
     - Withdrawn with the change.
     - none
   * - R9-4
     - The south edge table and the strip's worst cut would still count 618 links a column
       instead of 698.
     - low
     - Withdrawn with the change.
     - none
   * - R9-5
     - The new west band of the top's own chains was given as a run 21 figure, and its south
       end as 121.12 um instead of 121.21 um.
     - low
     - Withdrawn with the change.
     - none


11 Review of the scan pins at the south corner
==============================================

The scan pins stay on the west edge and start at its south corner instead of next to port 1,
so that a partition's chain can reach its partition along the south strip and over row 0 on
M7 as well as through the spine's mouth (8.3). A review of the change gave the three cases
below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R10-1
     - Only the 85 pins beside the strip (y below 8.64 um) have two paths of equal length. A
       pin at y above the strip reaches it 2(y - 8.64) um longer, up to 29.6 um for
       ``u_chan5``'s last chain, so most chain wires could still take the mouth, and at most
       85 would leave it.
     - high
     - Accepted, and the paragraph of 8.3 now says so. The router took the longer path where
       the mouth was full: in run 33, 149 chain nets ran in the strip east of the arm and 28
       through the mouth, the route ended with no overflow, and 35 nets reached more than
       50 um outside their pins' box (none more than 56 um) against 115 (up to 158 um) in
       run 31.
     - run 33, global route
   * - R10-2
     - The strip was sized for the links' turns (about 149 wires at a column's worst cut
       against about 280 free M4 and M6 tracks). The chains of ``u_chan1`` and ``u_chan2``
       cross every cut under column 0, and at most 131 chain wires fit past it.
     - medium
     - Accepted as a limit that the global route judges. Run 33 ended with no overflow in the
       strip or anywhere else, with 149 chain nets in it.
     - run 33, global route
   * - R10-3
     - The band table of the floorplan and the integration notes still gave the old scan band,
       and no document gave the new band or its pin order.
     - medium
     - Fixed. Both give y = 0.54 to 27.52 um from run 33's floorplan and the pin order.
     - run 33, floorplan

12 Review of the top's link registers
=====================================

Every top link to a partition now starts at a register on the side that sends, late pulses
from the partitions only select, each column of partitions has its own copy of the committed
configuration, and the configuration crossing's clock side stays in port 0's region (4 and 6.1
of the specification). A review of the change gave the twelve cases below. The RTL and the
bench of commit 097e410 were read against each one.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R11-1
     - In the cycle of a line's last beat the write buffer both loads and sends, and the plan
       did not say which wins, so the beat register could take an old beat instead of the new
       beat 0.
     - high
     - Fixed in the document. The load wins in the RTL, and the specification now says so.
       The assertion ``beat_from_line`` compares every beat on ``wreq`` with the loaded line.
     - ``+test=workload`` (writes back to back), ``beat_from_line``
   * - R11-2
     - A whole line still expects a quarter, so quarter 0 of a waiting line could be
       overwritten while the port holds it.
     - high
     - Refuted. A line that is not filling is the back line's target only when the head or
       the back is full, and a full back line is opened only in the cycle of its copy to the
       head, which reads its old value. The assertions ``head_free`` and ``back_free`` now
       check that an open line is never whole.
     - ``+test=credits`` (read data held at the port), ``+test=random``
   * - R11-3
     - The back line could move to the head partly filled, with a beat arriving in that cycle.
     - medium
     - Refuted. The back line moves only when whole (``copy`` needs ``back_full``).
     - ``copy_alone``
   * - R11-4
     - "Offered only when its last beat is in" contradicts the port's early grant on three
       beats, and without it a compressed pair would take 10 cycles.
     - medium
     - Fixed in the document, which now says "taken only when whole". The early grant is
       unchanged and the latency run gives 10 cycles for a compressed pair, counted as in 3.3.
     - ``+test=latency``
   * - R11-5
     - The copies' reset and load were unstated. Copies reset by ``rst_n`` and loaded only on
       a transfer would keep the reset configuration after a core reset alone.
     - high
     - Fixed in the document. The copies have no reset and load every cycle, which the
       specification (4) now states.
     - ``+test=resets``
   * - R11-6
     - A commit now takes effect one cycle later.
     - low
     - Accepted. All copies load in the same cycle, and the AHB side sees the acknowledge
       later than that.
     - ``+test=ahb``
   * - R11-7
     - If a credit pulse could allow a send at zero credits, it would drive the beat
       register's enable.
     - medium
     - Refuted. A send needs the registered ``credit_nonzero``, and the pulse only selects
       the next count.
     - ``+test=credits``
   * - R11-8
     - Registering the read data credit once more would lower reads to 8/9 of a beat a
       cycle.
     - medium
     - Refuted. The read data credit loop is unchanged, and reads alone stay at 0.808.
     - ``+test=workload``
   * - R11-9
     - Port 0's region is 235 um tall and puts the configuration's clock side up to about
       700 um from column 2's copy.
     - medium
     - Open. At the repair stage of runs 40 and 41 (both with the copies) the crossing has
       180 ps to spare and no path into a copy is among the failing endpoints, but no run of
       this RTL has been detailed-routed.
     - runs 40 and 41, repair stage
   * - R11-10
     - The counter read path from column 2 grows.
     - low
     - Accepted. It was the worst path of run 46 (-51.2 ps at the repair stage, from
       ``u_cfg_cdc.index_core`` into ``u_counters.selected``), so the register index now
       reaches each partition's counters through a copy of its own, one cycle ahead of the
       select, and the read takes one more cycle (specification 6.1). On the global routes
       of run 50 the partition select from column 2 into the crossing's read register was
       the worst path (-88.8 ps), so the select now ends in a register of the counters and
       the read takes one more cycle again.
     - runs 48 and 50; run 53
   * - R11-11
     - Nothing checks that every link starts at a register.
     - low
     - Fixed. ``make link-registers`` traces every partition input of the synthesized top
       and fails on one driven by logic. On the RTL of commit 097e410 it failed 18 pins
       (``wreq_valid``, ``wreq_last`` and ``rreq_valid`` of every partition, one gate behind
       registers), which are now registers of their own.
     - ``make link-registers``, ``make link-registers-fails`` in CI
   * - R11-12
     - The area table of the specification gives ``u_cfg_cdc`` fewer flops than the copies,
       shadow and markers need, and the new text strung facts with semicolons.
     - low
     - The copies belong to ``lcu_top``'s own logic, not ``u_cfg_cdc``, and the unit table
       now lists them under others. The table was made again with ``make units`` on the
       RTL of commit c733a7b. The text was reworded.
     - ``make units``, RTL of commit c733a7b


13 Review of the fabric pins and port registers
===============================================

The fabric ports' pins now stand on every M4 track within the spine's height, the port logic
stands at the spine's west end, the ports' read data and completion registers have no clock
gate, the request links' valid and last come from registers of their own, and the top's hold
repair first runs a pass that keeps setup (specification 4, 6.1 and floorplan 4 and 5.1). A
review of the change gave the four cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R12-1
     - The second hold pass, which may break setup, still runs at the top, so a flop on the
       fabric's ready with less setup slack than one buffer could again have its buffer put
       ahead of the ready's whole fan-out.
     - high
     - Fixed. The case occurred on the global routes of run 50, where two hold buffers that
       the first pass had placed on ``fab1_rsp_ready`` within setup on placement parasitics
       cost 88 ps. The port nets of the fabric's ready and valid inputs and their port
       buffers' outputs (16 nets) now take no hold buffer at any stage, and the repair on the
       global routes also keeps setup in its first hold pass. No stage check fails on setup
       lost in hold repair.
     - runs 47 and 50; run 53, repair stage and global route
   * - R12-2
     - The write and read request registers stay gated on ``fab<p>_req_valid`` and
       ``fab<p>_rd_valid``, which also arrive at 425 ps.
     - medium
     - Accepted as a path to watch. Their enables join the valid with the port's registered
       ready in one gate, and no such register is among the failing endpoints of runs 47 and
       48 at the repair stage, nor of run 53 after the repair on the global routes. Their
       port nets take no hold buffer since run 53 (R12-1).
     - runs 47, 48 and 53
   * - R12-3
     - The change named ``make link-registers``, but the reviewed diff held no rule or
       script, so nothing would check the netlist.
     - medium
     - Refuted. The rule (``checks/links.mk``), the script and its fault case are new files,
       which the diff of tracked files left out. Both targets run in CI.
     - ``make link-registers-fails``
   * - R12-4
     - The floorplan document still gave the old pin band and mouth in 3.2, put ``clk``
       above the spine's middle in 8.1, and the port regions in the arm in 4.
     - low
     - Fixed in floorplan 3.2, 4 and 8.1.
     - none


14 Review of the counter read register, M4 capacity and hold marks
==================================================================

The counter read's partition select now ends in a register, the top's global router keeps
M4's whole capacity at the spine's west end, and the fabric's ready and valid nets take no
hold buffer (specification 6.1, floorplan 5.1). A review of the change gave the five cases
below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R13-1
     - A flop on a port buffer's output net that misses hold has no unmarked net left to
       buffer, and the marking took the outputs of any cell on a port net with only a lower
       bound on the count.
     - high
     - Fixed in the guard. Each of the eight ports must drive exactly one port buffer, and
       exactly 16 nets are marked. Run 53's repair stage and its repair on the global routes
       left no hold violation (+8.1 ps and +3.8 ps). Hold at FF from the eight ports after
       the detailed route is left to sign-off.
     - ``tests/cases/hold_marks_fault.tcl``; run 53
   * - R13-2
     - Marks kept in the database also stop slew, capacitance and setup repair on the 16
       nets, so a stem lengthened by the routes keeps a slew violation.
     - medium
     - Fixed. The marks are set for the hold passes alone and cleared after, at the repair
       stage and on the global routes. Run 53 kept them throughout. Run 55, from run 53's
       tree database with the new script, ended its repair on the global routes at -32.5 ps
       and +3.8 ps of hold with no overflow (run 53: -27.3 ps and +3.8 ps).
     - run 55
   * - R13-3
     - Region adjustments do not cut M4 by a clean 10%. The boundary gcells of each box lose
       more, which puts a wall at 40 um into the spine.
     - medium
     - Open. A box of 100 x 80 um in the spine with a 10% adjustment took 50,220 M4 tracks
       against the 29,240 that 10% would take, so the cut is heavier than asked. Run 53's
       global route still ended with no overflow. Setting the margin for the whole layer
       instead is the alternative if the detailed route shows the wall.
     - run 53, detailed route
   * - R13-4
     - The congestion figures for the whole M4 capacity came from run 52, whose M4
       capacity had wrapped, so no valid run showed the setting.
     - medium
     - Fixed. Run 53 ran the corrected regions (M4 at 2,617,141 derated tracks against
       3,117,532 original) to no overflow, and its detailed route is the test.
     - run 53
   * - R13-5
     - Every register access now takes one more core cycle, about one more wait state in
       three accesses of eight, and the interface gives no bound.
     - low
     - Accepted. AHB-Lite lets a slave hold HREADYOUT low for any number of cycles, the
       interface specification gives no count, and the testbench waits on HREADYOUT. The
       bench passes on the new RTL.
     - bench, commit 276bfb0



15 Review of the M7 supply straps and the west pin tracks
=========================================================

The top's M6 to M8 supply stacks on one M7 track are joined by one M7 strap, and every west
pin on M4 stands on a track at least one pitch from every rail, with half of the fabric pins
on M6 (floorplan 5.1 and 7.3, runs 56 to 58). A review of the change gave the seven cases
below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R14-1
     - A link running on a stack track would now short with the strap along its whole
       length, and run 56's counts on four links fit links on the stack track itself.
     - high
     - Refuted in part. Run 56 shows both keep-outs beside the pads and some shorts with
       pads, where the router used a stack track between two pads. No link is held on a stack
       track: the top's M7 pins keep off them (the power script stops otherwise), and the
       partitions have no pin above M6. With the straps the track is a fixed obstruction that
       the global router counts (M7 capacity 4,355,599 against 5,116,991).
     - the top's next detailed route
   * - R14-2
     - The rail rule covered only the fabric pins. 95 of the 282 scan pins and 29 of the 87
       AHB pins stood within 48 nm of a rail, beside the same pads.
     - medium
     - Fixed. Every west M4 pin stands on a clear track. A count on run 61's floorplan
       found none of the 1,508 west M4 pins within 48 nm of a rail. The scan pins now span
       y = 0.59 to 20.84 um and the AHB pins 472.33 to 478.52 um.
     - run 61
   * - R14-3
     - Neither change has had a detailed route, and 8,487 of run 56's violations after two
       passes lie where neither change acts.
     - medium
     - Accepted and open. Run 56 was stopped after two passes, when both causes were clear,
       and the violations of the spine east of 70 um were not examined further. Run 53's
       table after ten passes (M4 1,253, M3 526, M2 279, V3 250, M7 213) is the figure to
       beat.
     - the top's next detailed route
   * - R14-4
     - Run 58 misses setup by 36.5 ps (TNS -2.67 ns) after its repair on the global routes,
       on paths from ``fab1_rsp_ready``, whose pin the change moved.
     - medium
     - Fixed in part. The ready pins stand among the narrow pins at the spine's middle in both plans.
       The path's cost is a chain of two BUFx10 of fanout 77 and 78 and a capture clock 56 ps
       before the port's launch reference. Run 60 placed each ready pin in the middle of the
       band of its data registers and was not kept: the buffer took 111 ps instead of 165 ps,
       but the capture clock came 70 ps early and the path stayed at -27.8 ps. Run 64 then
       divided the early capture into the 5% early derate of the capture clock and the tree's
       spread (the fabric input registers 18.6 ps before to 14.8 ps after the mean), and the
       global route stage now clocks those registers about 20 ps after the mean. The ready
       paths are not among run 67's twenty worst endpoints, and it ends at -3.3 ps on another path.
     - runs 60, 64, 65 and 67
   * - R14-5
     - The record's 14 mV for 2% assumes 0.7 V, and the requirements name 0.63 V.
     - medium
     - Fixed in the record, which now takes 12.6 mV (2% of 0.63 V), the lower reading. The
       hand estimate of the halved stacks (about 0.4 mV) is small beside either. The limit
       files give percentages, which sign-off applies at its own power corner.
     - the top's sign-off static IR
   * - R14-6
     - The M8 to M9 via arrays use a cut pitch of 0.114 um where the kit's cut spacing would
       allow 0.097 um, so each crossing has about 26% fewer cuts.
     - low
     - Kept. At a tighter pitch the arrays broke the layout's wire check in sign-off, and
       the drop in M9 and its arrays is judged by sign-off's static IR.
     - sign-off static IR
   * - R14-7
     - The router's comment still gave the 93% M4 need as the reason for M4's whole
       capacity, and the plan gave the M7 keep-outs as 807 in one place and 801 in another.
     - low
     - Fixed. The comment says that half the pins now stand on M6. The report has 807 M7
       keep-outs in all and 801 of them over row 0, and the scripts and documents give 801.
     - none

16 Review of the turn of waiting units against forwards
========================================================

Rule 9 gained an exception (specification 2.6): a READY head or a lone line past its window
that has waited 16 cycles against forwards of its lines from staging holds new reads of its
pair or line until it is taken or its merge read is sent. A review of the changed rule, given
the requirements and sections 2 and 3 of the specification and section 6 of the interface,
gave the four cases below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Decision
     - Covered by
   * - R15-1
     - The plan released the held reads of lines past their window only when every such line
       had its merge read. A read of line X could so be held until X had left staging and
       its write waited for credits, and then, first held before that write was ready, go to
       memory ahead of it and return data older than earlier reads of X.
     - high
     - Fixed in the plan, which was wrong against the RTL. A read waits only while its own
       line is past its window and has no merge read (the hold follows each line's state),
       and a released read is decided again as a new read, so rule 9 holds it behind the
       write that is then ready to issue.
     - ``+test=hazards`` (writes held off by reads, with every read's data checked); the
       case itself is not simulated
   * - R15-2
     - With the release after every line's merge read, a read waits on unrelated pairs, and
       the deadlock argument of 3.1 and rule 9's "waits only for" no longer hold.
     - medium
     - Fixed with R15-1. The argument of 3.1 now lists the unit to be taken and the line's
       own merge read. A line whose merge read waits behind a pair write of its pair that
       waits for completion room holds its reads as 6.3 states for such a pair.
     - none
   * - R15-3
     - The trigger was undefined. Counted as consecutive blocked cycles it never fires at a
       read every 8 cycles, counted on the wrong unit it holds the wrong reads, and counted on
       any served read it stalls the read FIFO for a line that waits on pool space.
     - medium
     - Fixed in the plan. The count is of cycles in which a forward runs while a slot of the
       unit is locked, kept from the cycle the unit becomes the READY head (or its window
       ends) until it is taken, so gaps between reads do not restart it. A lone line that
       waits on pool space while reads of it are forwarded still holds them once counted;
       that costs only latency, since a merge read always has its reserved slot.
     - ``+test=hazards`` (reads every 4, 6 and 8 cycles)
   * - R15-4
     - The new row of interface 6.2 said that reads are held until the write is taken for
       issue, which a testbench could read as letting a read go to memory ahead of the write,
       and it left out the read FIFO.
     - low
     - Fixed. The row says that the read FIFO waits with a held read and that a released read
       is served as a new read and returns the written data.
     - ``+test=hazards``
