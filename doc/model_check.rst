===========================================
Horgena-LCU ordering and replay model check
===========================================

1 Models
========

The ordering and replay rules of a partition (rules 1 to 9 of the specification's
ordering rules, with the acceptance rule of the second review of the plan) are checked
with two Murphi models of one pair. Both are written for Rumur and run by ``make model``.
A third model, a version of the pipeline model with the staging pool's late slot counts
(section 1.3), is run by ``make model-copy``.
Each model holds one aligned pair (even line 0, odd line 1), its two memory slots, its
collision set and a requester that writes and reads both lines, so every request of the
model collides with every other.

Both models follow the four channels of the fabric ports and partition links (interface
specification, sections 1 and 4.4). Writes and reads reach the partition on separate
FIFOs, so a read can pass a write that was accepted before it. Read data and partner lines
return on one queue and completions on another. A completion is taken only after every
partner line of the partition that was queued ahead of it, because each completion
carries the number of partner lines ahead of it in the read data queue and is held while
that number is not zero. The requester drops a partner line while it has a write to that
line outstanding.

1.1 Message model
-----------------

``model/lcu_messages.m`` models the messages between the requester, the top, the
partition, the scheduler and memory as atomic steps in any interleaving. The requester
sends writes into a two-entry write queue and reads into a two-entry read queue, each
standing for the top's buffer and the partition's FIFO, and takes read data and
completions in the order of their own queues. The partition stages lines, replaces a
staged line in place and keeps the replaced write, forms pairs, times out lone lines,
issues merge reads, fabric reads and replays from a two-entry tracker, and sends pair
writes and lone writes in issue order. A write is issued only when the completion queue
has room for all its completions, replaced writes included. The scheduler keeps one
queue for each slot address and serves either queue at any time, which is the order that
rule 6 guarantees. A message that its receiver does not expect is an error: read data for
a tag with no command in flight or for the wrong slot, a completion of a write that is not
outstanding, read data with no read of that line outstanding, and a replay that finds no
compressed pair.

1.2 Pipeline model
------------------

``model/lcu_pipeline.m`` advances the partition one clock cycle per step. In each cycle
the stages are evaluated from the last to the first, so each stage sees the registers
of the previous cycle: delivery of read data and completions, tail decision, memory
access, write issue, merge issue, read FIFO head, write FIFO head, window timer,
compressor. The environment chooses the write presented to the write FIFO head and the
read presented to the read FIFO head in the same cycle, which slot queue the scheduler
serves, whether the scheduler gives write credits, and whether the compressor finishes or
a pair fits. The port takes one read line and one completion a cycle.

The tables of the partition are modelled as follows.

=====================  ==================================================================
Table                  Model
=====================  ==================================================================
Staging pool           3 slots (two staging slots and one for merge data), free count,
                       reserved count, WAIT and MERGE state of each line of the pair
Lines of other pairs   1 lone line that takes a slot, reserves one for its merge read
                       and leaves when it returns
Window                 ``WINDOW`` of 1 cycle after the arrival cycle
FIFO heads             one write and one read, each held until the partition takes it
Compressor and READY   one ordered list of 3 entries, one compressor that holds a pair
Tracker                2 entries with kind, line, replay, drop and two hit bits
Collision set          1 way (valid, parity), looked up at read issue and updated when
                       a write enters the link
Read return            one registered line, tail decision in the next cycle
Scheduler queues       3 commands for each slot address
Read data queue        4 lines, read data and partner lines
Completion queue       4 completions, each with the count of partner lines ahead of it
=====================  ==================================================================

Only the stalls and bypasses of the partition behaviour are modelled. These are the
acceptance rule (a write is taken only while free slots exceed reserved slots by two),
the merge reservation (a merge read is issued only while free slots exceed reserved
slots), the rule 2 hold, the hold of new memory reads while a write of the pair is in the
compressor or READY list, the stall of the read FIFO behind a held read, the stall of the
write FIFO behind a waiting write, the plain write of a pair that finds the compressor
busy, the wait of a write for room in the completion queue, and the read of a staged line
served from staging.

1.3 Late slot count model
-------------------------

The staging pool writes the head and issue decisions of a cycle into a pending copy of the
slot state, which is folded into the state in the next cycle. Every reader of the slot
state sees the pending copy where it is valid, so the free count is exact at the start of
each cycle. Write acceptance and merge reservation, however, decide on registered counts.
In cycle c both use free less reserved slots at the start of cycle c-2, less one slot if a
write allocated a slot in cycle c-2 or c-1 and less one more if a merge read reserved a
slot in either of those cycles. A write is then taken when the result is at least 2 and a
merge read issued when it is at least 1. Frees, released reservations and the slot that
merge data takes from its reservation are not counted, because none of them lowers the
count. The count registers are cleared by reset, so no write is taken and no merge read
issued in the first two cycles.

The RTL corrects by one slot for any allocation of the two cycles, not one for each. This is
the same count because a write is never taken in the cycle after a pop (the head is judged
again only a cycle later) and a merge read is never issued in the cycle after another
(``merge_take_last``). The RTL asserts both.

``model/lcu_pipeline_copy.m`` is the pipeline model with this rule. It keeps the free less
reserved count of the last two cycles and their allocation and reservation flags, and
takes both decisions from them at the start of each cycle, before any stage runs. A write
and a merge reservation in one cycle therefore do not see each other, as in the RTL. The
pipeline model instead issues the merge read first and judges the write on the count after
it. A write allocates a slot when it stages a line, joins a merge or forms a pair that is
written plain, and does not when it replaces a staged line or takes the compressor. A write
head is loaded only in the cycle after the last one was taken, so writes are never taken in
consecutive cycles here either, and a merge read waits a cycle after a reservation. Sizes,
stages and all other rules are those of the pipeline model.

The RTL also holds the write head for a cycle after merge data takes a slot. That hold is
left out, because it only delays a write by one cycle and does not change either count.

2 Properties
============

Both models check the properties listed below. A property that does not apply to the
message model is marked.

=======================================  =========================================================
Property                                 Check
=======================================  =========================================================
Ownership                                every read data has a tag in flight for that slot, at
                                         most one merge read of the pair, pool slots and
                                         reservations never exceed the pool (pipeline only)
Late slot count                          at the start of every cycle, the late count takes a
                                         write only if free slots exceed reserved slots by two
                                         and issues a merge read only if free slots exceed
                                         reserved slots, both on the exact count, and no two
                                         allocations or reservations fall in consecutive cycles
                                         (late slot count model only)
Data                                     a read returns one version of its line that is no older
                                         than the last write whose completion the requester took
                                         before presenting the read, and when everything has
                                         drained memory holds the last completed version of each
                                         line and no odd marker without its compressed pair
Partner lines                            a partner line taken while no write of that line is
                                         outstanding is not older than its last completed write
Collision set                            when drained, the set lists exactly the plain slots whose
                                         tail equals their marker, and the tail decision never
                                         takes a plain line for a pair or a marker (pipeline only)
Order                                    a write completes only after its command has entered the
                                         link, completions of a line arrive in write order, and
                                         no fabric read is issued to memory while a write of its
                                         pair is ready to issue
Deadlock                                 every state reaches the state in which all requests have
                                         been answered
=======================================  =========================================================

The data property is the one of the interface specification, section 6. A read that is
outstanding together with a write to its line may return the data from before that write
or the data of that write or a later one, and a read presented after the requester has
taken a write's completion returns that write's data or later data. A line is one version
number in the models, so a read cannot return a mix of two writes, and that part of the
property is left to the testbench. The message model also checks that a read returns no
older data than an earlier read or partner line of its line that the requester has taken.
This holds there because no write can fail, and the pipeline model does not check it
(decision 2).

Rumur's ``liveness`` property took more than five minutes at these sizes, so deadlock is
checked by the verifier's deadlock detection instead. In the message model every step
consumes a message or a request, so the state graph has no cycles and a state without a
successor is a deadlock (``--deadlock-detection stuck``). In the pipeline model an idle
cycle leaves the state unchanged, and the verifier reports a state whose every successor
is itself (``--deadlock-detection stuttering``). A rule that toggles a flag once the
requester has used its whole budget and every request has been answered keeps the
finished state from being reported. A livelock that
cycles through different states without progress would not be found. None can occur in
either model, because every loop of states would have to repeat a request budget.

3 Sizes and results
===================

The requester of the message model issues at most two writes of each line and two reads,
with two read identifiers. The pipeline model has the same limits and adds one lone write
of another pair. Both start from a compressed pair and from a plain pair in memory. The
read data and completion queues hold 3 and 4 entries in the message model and 4 each in
the pipeline model. A completion queue of 4 is the least that lets a pair write with two
replaced writes issue.

With two lone writes of other pairs, as before the split, the pipeline model explored
9,894,602 states in 258 s, too close to the limit of 300 s on a shared machine. It was
therefore cut to one lone write of another pair. The acceptance rule still needs that
write to be checked, and counterexample 1 is still found at that size (section 6). The
results of ``make model`` and ``make model-copy`` with four threads are listed below, with
the figures of the single-channel models for comparison.

=================  ========  ==========  ==========  ===========  ========  ===============  ==========
Model              Channels  State bits  States      Rules fired  Time (s)  Result           Reductions
=================  ========  ==========  ==========  ===========  ========  ===============  ==========
lcu_messages       single    253         6,628,192   23,829,284   18        No error found   none
lcu_pipeline       single    375         5,984,128   46,451,565   109       No error found   none
lcu_messages       four      297         10,678,847  43,676,257   28        No error found   none
lcu_pipeline       four      406         5,612,319   45,092,093   190       No error found   none
lcu_pipeline_copy  four      420         21,072,200  172,816,405  585       No error found   none
=================  ========  ==========  ==========  ===========  ========  ===============  ==========

The times depend on the load of the machine. The same pipeline model took 138 s in an
earlier run on a less loaded machine.

No run uses a reduction. The models have no scalarsets, so symmetry reduction does not
apply, and Rumur stores every state whole, as it has no hash compaction. A "No error found"
therefore covers every reachable state at these sizes. ``--pack-state off`` leaves the
verifier's own bookkeeping unpacked and changes memory and time only.

The late slot count model (R4-10) ran to completion with no error, at a peak of 1.9 GB of
resident memory. It has 3.8 times the states of the pipeline model. Changed copies of it
were run once each to show that its checks see the late count, and are not kept.

* With the correction removed, the acceptance check failed after 1,382 states.
* A check that fails when a write and a merge reservation are taken in one cycle from a
  count of 2 and leave a count of 0 failed after 1,297 states. An even line times out, and
  in one cycle its merge read reserves a slot and the odd line joins the merge. The merge
  data then finds both lines staged and releases the reservation. Limited to the merge
  read of a lone line of another pair, the same check failed after 90,875 states.
* A check that fails when the late count holds a write that the exact count would take
  failed after 1,688 states.
* With the gap between merge reservations removed, the run found no error and explored the
  same states and rules as the model. With three slots, two reservations never fall in
  consecutive cycles, so the gap is not exercised at this size.

4 What the models leave out
===========================

The models leave out the following, so the testbench covers them.

* Beats. A request, a line and a command move as one unit, so link framing, the four-beat
  pool accesses and the one-beat-a-cycle rates are not modelled.
* Credits other than the write credits of a pair, and the timing of the scheduler, which
  may serve any queue at any time.
* More than one pair in the tracker and the collision set. Lines of other pairs take pool
  slots and reservations only, and their merge reads do not use tracker entries.
* Data. A line is a version number and a flag for a tail equal to its marker. Whether a
  pair fits an encoding is a free choice, and encoding, expansion and unknown header codes
  are not modelled.
* A collision set of four ways, ``WINDOW`` values above 1, changes of ``WINDOW`` and the
  compression enable, resets and the collision table sweep.
* A gap between the two slot commands of a pair. Both enter the link in one step, so rule 3
  is assumed and not checked on its own.
* More than two requesters. One requester sends all writes, so a partner line can be
  judged stale against its own writes.
* The top as a separate stage. The top's buffers and the partition's FIFOs and queues of
  each channel are one queue, so the completion rule of the top and that of the partition
  are checked as one rule.
* Reads that wait with a write at the write FIFO head (a third write of a line, or a full
  pool). The models never make a read wait there, so a design that does is covered for
  data and order but not for deadlock.
* The staging pool's pending copy of the slot state, except for the late counts. Every
  other decision sees the exact slot state, which the RTL gives through the merged view of
  copy and state. The late counts are checked only in the late slot count model, with
  three pool slots, so the gap between merge reservations is not exercised.
* Slot frees at the timing of the RTL. A pair that takes the compressor frees the slot of
  its first line when the write is taken, not when the line has streamed out, and a lone
  line of another pair leaves the pool with its reservation when its merge data returns.
  The late count leaves frees out, so this affects only when a write can next be taken.

5 Decisions
===========

The models settle the following points, which the specification and the RTL must follow.

1. A write that replaces a staged line in place completes together with the line that
   replaced it, with the same outcome, when that line enters the link or fails on a full
   collision set. A third write to a line whose slot already holds a replaced write waits
   at the request FIFO head until the line leaves the pool. Completing the replaced write at
   once, as first planned, breaks rule 7 and loses a completed write (counterexample 7 in
   section 6).
2. A read of a staged line is answered from staging even while a write of its pair is
   ready to issue. Such a read can return a line whose write later fails on a full
   collision set, and later reads then return the memory value. Only completed writes bound
   the data of a later read.
3. A line that arrives while its pair has a merge pending joins it, whether the merge read
   has been issued or is still waiting for its reservation or a hold.
4. A merge read takes a tracker entry and holds writes of its pair under rule 2. A read that
   was answered from an expansion keeps its entry until its own data, or its replay, has
   returned and been dropped, and it holds writes under rule 2 until then.
5. The read hold applies to the whole pair from the cycle in which any entry of that pair
   is in the compressor or READY list, and it lasts until that write's last slot command has
   entered the link. Replays of reads already in flight are not held.
6. The collision set cannot change while a read of its pair is in flight (rule 2), so the
   hit bits taken at read issue are exact, and a replay uses the even hit bit of the
   original lookup.
7. A write that is taken from the request FIFO in the cycle in which its partner's window
   ends is matched with the partner, because the request stage is evaluated before the
   window timer.
8. When a pair write fails on a full set, every fabric write in it fails, including the
   writes that it had replaced (decision 1).
9. A completion carries the number of partner lines queued ahead of it on the read data
   channel and is not taken while that number is above zero. A partner line taken in the
   same cycle as a completion is seen by the requester first. Holding completions behind
   partner lines is what keeps a requester from taking a stale partner line after a
   write's completion (counterexample 9). The RTL holds a completion while any partner line
   decided by the tail is still to leave, including lines decided after the completion was
   queued. That is stricter than the model's count and adds only latency, but it is not the
   rule that was model checked.
10. In a cycle in which both FIFO heads are taken, the read head is decided before the
    write head, so a read never sees a write taken in the same cycle. It is answered from
    the state before that write, which the interface allows.
11. A held read stalls only the read FIFO, and a write that waits for pool room or for its
    staged slot stalls only the write FIFO.
12. The message model keeps a replaced write in its staged line and completes it when the
    line that replaced it is issued, as decision 1 states, and a third write waits at the
    write FIFO head.

6 Counterexamples and tests
===========================

For each row of the table below, a copy of a model was run once with that one rule
removed, and every run gave a counterexample. The changed copies are not kept. Rows 1 to 8
were found on the single-channel models, and row 9 on the four-channel message model. Row 1
was run again on the four-channel pipeline model at its reduced size and deadlocked after
1,022,307 states. Counterexample 7 is the partition behaviour as first planned, and
counterexample 8 is the behaviour of decision 2 checked against the stronger rule that
later reads never return older data than an earlier read. The table gives the shortest
trace that the verifier printed, the states explored until it was found (message model
first where both models were run) and the testbench test that each becomes.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 4 14 10 30 8 14

   * - No.
     - Rule removed
     - Failed check
     - Trace
     - States
     - Test
   * - 1
     - Acceptance rule, writes taken while free slots exceed reserved slots
       (pipeline)
     - deadlock
     - A merged pair waits in the compressor for write credits, so the merge read of a
       newer odd line is held. A newer even line joins that merge, and a lone line of
       another pair takes the last slot. After the pair write leaves, no merge read can
       reserve a slot and nothing leaves the pool.
     - 2,319,968
     - ``stage_pool_full_of_lone_lines``
   * - 2
     - Hold of merge reads behind a ready write (both models)
     - odd marker has its compressed pair
     - A read of the even line is in flight. A complete pair goes into the compressor and
       waits under rule 2. A newer even line times out, and its merge read returns the old
       plain even slot. The pair is written compressed, then the even line plain on its
       own, which leaves an odd marker over a plain even slot and loses the odd line.
     - 468,389 and 847,425
     - ``stage_merge_behind_ready_pair``
   * - 3
     - Hold of fabric reads behind a ready write (both models)
     - no read overtakes a ready write
     - The merge read of a lone odd line returns and the line is ready to issue. A new
       read of the even line is issued to memory ahead of it. Repeated reads keep the
       write and its completion waiting.
     - 3,110 and 445
     - ``issue_reads_hold_ready_write``
   * - 4
     - Rule 2 wait for replays (both models)
     - stale partner line
     - A read of the odd line finds the odd marker and replays. The new plain pair is
       issued while the replay is in flight, and the replay returns the old compressed pair.
       Its partner line is older than a completed write.
     - 755,008 and 957,910
     - ``issue_write_waits_for_replay``
   * - 5
     - Requester drop of a partner line with a write of it outstanding (message model)
     - stale partner line
     - A read of the even line expands the compressed pair while a write of the odd line
       is still in the top. The partner odd line arrives ahead of that write's completion.
     - 12,107
     - ``fabric_partner_with_write_in_top``
   * - 6
     - Full collision set check (pipeline)
     - collision set lists every plain marker line
     - Both lines are written plain as one pair with tails equal to their markers. The
       odd line takes the only way, and the even line is left unlisted.
     - 174,855
     - ``ctab_full_set_fails_pair``
   * - 7
     - Completion of a replaced write with its replacement (pipeline)
     - write completed before it entered the link, and with that check lifted for
       replaced writes, no completed write is lost
     - An even line is staged and replaced in place by a newer one with a marker tail, and
       the first completes at once. An odd line with a marker tail joins the merge, so the
       plain pair needs two ways of the one-way set and fails. Memory keeps the even line
       that the completed write had replaced.
     - 18,859 and 733,141
     - ``stage_replace_then_full_set``
   * - 8
     - Decision 2, with the data bound of a read raised to the newest version that an
       earlier read returned (pipeline)
     - read returned data older than a completed write
     - An even line with a marker tail is listed. A read of a staged odd line with a marker
       tail returns it from staging, and a second read of it is issued to memory. The odd
       line fails on the full set, and the second read returns the older memory value.
     - 150,925
     - ``stage_forward_then_full_set``
   * - 9
     - Completion held behind the partner lines queued ahead of it (message model)
     - stale partner line
     - The pair is compressed in memory. Writes A1 and B1 of both lines wait in the write
       FIFO, and a read of A passes them and is issued. A1 is staged, and the read returns
       A0 and the partner line B0, because B1 has not been taken. B1 is then taken, the pair
       is written and both completions are queued. They leave ahead of B0, so B0 arrives
       with no write of B outstanding.
     - 632,167
     - ``fabric_partner_before_completion``

The first six tests and test 9 show that the rule is in place. Tests 7 and 8 check
decisions 1 and 2 at the fabric ports. Test 1 needs ``WINDOW`` of at least 128 or write
credits withheld, and tests 6 to 8 need four listed lines in one collision set. Test 9
presents write A1 and the read of A to one partition in the same cycle, presents B1 once
the read's slot has returned from the scheduler, and holds ``fab<p>_rsp_ready`` at 0 until
both completions are queued. It then checks that no completion is taken before the
partner line B0.

7 Running
=========

``make model`` runs Rumur on each model, compiles the verifier with ``cc -O2 -mcx16`` and
runs it on four threads with a limit of 300 s, writing into ``build/model/``. The target
fails when Rumur, the compiler or ``timeout`` is missing, when the verifier reports an
error, when it runs past the limit, or when its output has no result. ``make model-copy``
runs the late slot count model in the same way with a limit of 1800 s. Neither runs in CI.
