==============================================================================
Runs 24 and 25: merged synthesis, the top's M7 capacity and the partition ECO
==============================================================================

Both runs use the RTL and specification of commit 50b770f with the synthesis of commit
3871311 (a full generic optimization pass before ABC and a merge of like gates after it).
Run 24 was made on one machine and lost with it before its records were written; its
figures below are those read from its logs while it ran. Run 25 rebuilt the partition from
committed files with ``make lcu_channel-route THREADS=6 ROUTE_THREADS=11`` and
``make lcu_channel-eco`` (commit a4f1d3e), and the top, by hand with the flow's stage
scripts, through its clock tree.

Synthesis
=========

The partition's netlist has 81,748 cells (``synth_stat.txt``, run 25); without its buffers,
ties and two SRAMs it has 77,934 logic cells, against 78,004 before the change and the size
ceiling of 78,000. The sign-off command's size check has not been run on this netlist in a
whole sign-off run. The top's netlist has 35,708 cells (35,162 logic cells, run 24).

Partition
=========

Run 25 repeated run 24 exactly at the same thread counts: the same hold buffers, slacks and
router violation counts in every pass.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Stage (run 25)
     - Setup WNS
     - Hold WNS
     - Notes
   * - repair (SS and FF)
     - +6.96 ps
     - +7.37 ps
     - 11,532 hold buffers, 100,279 cells
   * - global route and its repair
     - +1.78 ps
     - +4.48 ps
     - no overflow, TNS 0
   * - detailed route
     - -
     - -
     - 33,848, 5,557, 4,325, 145, 5, 0 violations; 1 h 11 min on 11 threads, 33.0 GB peak
   * - ECO stage, extracted, before its edits
     - -9.34 ps
     - +3.71 ps
     - TNS -14.3 ps on 15 endpoints; 33 slew pins over 0.32 ns, worst 374 ps
   * - ECO stage, after its edits
     - +8.29 ps
     - +5.18 ps
     - 33 gate copies split, 15 slew buffers, 19 cells resized, 81 hold buffers

The slew misses before the edits are the B and A inputs of gates on the scan enable's tree.
The edits' repairs ran with wire load models (``EST-0027``, no estimated parasitics after the
ECO's own edits), so their figures are estimates that the extraction of the routed ECO has
to confirm. The ECO's detailed route (``flow/lcu_channel/eco_route.tcl``) stopped on reading
``eco.odb``: the router's guide check reported 17,759 nets whose pins the stored guides do
not reach, then ``checkConnectivity break`` on 4,286 already routed nets (the first
``_000012_``, one NAND2 into ``u_rtrack.replay_seen_pair[19]``), then a segmentation fault.
The ECO stage's ``global_route -start_incremental`` and ``-end_incremental`` had rewritten
the guides of the 332 changed nets only, and the routed nets' own guides are not in the
routed database that the stage reads, which the router's check takes as broken nets. The
route of the ECO was not made, so neither the final stage, the GDS nor a sign-off run of
the partition was made on this RTL.

Top global route
================

Run 21's first global route pass of the top left 462,153 of overflow. The cause was read in
the router: where a block carries an obstruction on the layer below the top routing layer,
the global router blocks the top routing layer over it too, so the partition's M6 OBS was
copied onto M7, the top's highest layer, over all six partitions (M7 resource 1,136,927,
against 3,266,767 without the partitions). With M8 given to the global router at an
adjustment of 1.0 (no capacity) that rule no longer reaches M7, while the detailed route stays
on M2 to M7, since ``flow/route.tcl`` sets its layers from the rules. The first pass then
left 24,632. Two more causes were found over row 0, where each link runs straight down its
pin's gcell column: the router floors a derated capacity, so the 10% adjustment on M7 took
one track of three there (M7 now has none), and the blockages on the chip's kept M7 tracks,
which are already absent from the rebuilt M7 track grid, were counted a second time and
widened to their neighbours (they are now lifted for the global route and written back
before the database is saved; M7 resource 5,116,991).

Run 24's global route with these changes (4 threads), overflow by the router's congestion
iteration, from its congestion reports every five iterations:

=========  ========  ==================================================================
Iteration  Overflow  Where
=========  ========  ==================================================================
5          26,508
10         12,486
15         3,129
20         about     transient: two clock nets in the arm at a usage of 200
           8,000
25         914       row 0 horizontal 688 (the scheduler read data near y 0 to 10, 50
                     and 100 um, x 30 to 120 um), the arm 154, row 1 62
=========  ========  ==================================================================

The run was lost with its machine before it ended, so its final overflow, its timing after
the global route's repair and its picture are not known. Run 25's top reached its clock tree
(top registers median 324.0 ps, partition pins 320.7 ps, partition registers 568.8 ps at SS)
and was stopped with the partition's ECO route, before its repair stage.

Run 24's top repair stage, with placement parasitics and the partition's global route views,
gave setup -124.85 ps (TNS -2.49 ns) and hold +7.8 ps, with 11,024 hold buffers. The worst
paths: the row 1 scheduler read data into ``u_chan0`` (-125 ps), from its south pin over an
unbuffered M7 wire of about 172 um over row 0, then the spine's buffers; ``u_fab0``'s read
ready state (-41.5 ps); ``u_chan2/cfg_odd_marker`` (-35 ps); ``u_chan5/wreq_data``
(-34 ps); the row 1 write data outputs (-29 ps). Inside the partition each scheduler read
data input passes three or four hold buffers (about 120 ps) before ``u_link_in``, since the
partition's constraints give the ``sch_*`` inputs a minimum delay of 0 and a maximum of
600 ps; the partition's view then leaves 77 to 105 ps of setup at its pin. A later rebuild
of the partition can split the ``sch_*`` budget again on the measured route, with a
smaller partition share and a minimum input delay taken from the top's shortest wire, so
that the partition needs no hold buffers there; it was not made.

Not run
=======

The partition's ECO route, final stage, GDS and sign-off; the top's repair stage (run 25),
its global route to the end, its detailed route and sign-off; flat timing; the IR sum.
