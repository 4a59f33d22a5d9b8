# Horgena-LCU

Horgena-LCU is the line-pair compression unit of one memory-controller quadrant. Both
64-byte lines of an aligned 128-byte pair are base-delta encoded together, and a pair that
fits in 60 bytes is stored in its even slot with a 32-bit marker in the tail. Every line read
back is tested on its tail, so a compressed pair is expanded and both lines return. The
block has six channel partitions (`lcu_channel`, one per DDR5 subchannel, hardened once and
placed six times) and the top (`lcu_top`), which steers two 512-bit fabric ports to the
partitions and holds the AHB-Lite registers. It is built in ASAP7 at 1.066 GHz (0.938 ns).

![Top placed, after its repair stage (run 53); flops orange, other cells blue](runs/lcu_top_placed.png)

The design is not signed off. The RTL was frozen at commit ff4a4b3 (specification 8.8), and
every change since has a report, a review row or a failing test as its reason. The newest
two keep reads of a staged line from holding off its write and keep a pair write out of the
scheduler link while a read of its pair is in flight (run 73). Earlier changes split each
fabric port and each partition link into four channels (write requests
with their line, narrow read requests, read data, narrow write completions), so that line
data alone use the wide channels (R2-4); let staging decide a read beside a write job and the
tail decide the next line while the current one streams (runs 17 and 18); give the top's
response merge fixed head lines and a registered, replicated grant (R5-2); register the
partner check of staging (run 15's last setup miss); and take the counter read index into the
core domain before a two-cycle select (run 16's register read crossing). The mixed throughput
rose from 0.649 to 0.792 beats a cycle against the goal of 0.95: plain lines move one beat a
cycle each way, and what holds compressed pairs is the odd slot replays on the scheduler link
when the scheduler returns an odd slot before its even one.

The partition is signed off on the current RTL (`SIGNOFF PASS lcu_channel`, run 86: the
layout of commit afb8a75's flow, signed off at commit 546ed95,
`runs/86_partition_slew_mend_signoff.rst`). Commits 963b11a,
0f15ed3 and c229d75 mended two faults of its staging and issue logic: reads of a staged line
every few cycles kept that line's write from ever entering the scheduler link, and a pair
write could enter the link while a read of its pair was in flight. The bench checks both (run
73, `runs/73_staging_issue_mends.rst`). The layout was built from synthesis in an empty build
folder. Its ECO stage, on the extracted routes of the first detailed route, splits by location
the nets near the slew limit whose driver has setup slack to spare, gives every other net near
the limit a stronger driver or a buffer and repeaters, whatever its slack, and moves a weak
gate with a far load on any net that its edits and repairs changed to a stronger master. The
partition is then routed again as a whole, and the final stage moves the cells of paths under
5 ps of setup slack to the fastest flavour where hold allows. Run 86 reached no router
violation on both routes and signed off with 28 checks passed: setup +9.7 ps at SS in the functional
mode and +0.64 ns in the shift mode with `scan_en` free, hold +1.9 ps at FF in both modes, no
pin over the slew limit, and IR drop 0.78%. The bench now catches 27 of the
30 mutants in the draw over all modules, with two directed write timings added to the
latency and hazards runs. The picture `runs/lcu_channel_routed.png` is run 86's GDS. On that
layout the project's scan shift simulation flushes all 20 chains in 983 cycles, the target
check passes (SLVT 12.6%), and the chip-rule script counts 725 trunk shapes off M5 and M6.
The hand-off views of the partition (`make handoff-lcu_channel`) come from this layout.

The top is not signed off. Runs 44 to 55 (`runs/44_top_fabric_pins_port_regions.rst`) put
the fabric pins within the spine's height, the port logic in regions at the spine's west end,
the ports' read data and completion registers without clock gates, the request links' valid
and last in registers of their own, and the counter read's selects in registers beside each
partition and at the end. Run 53's detailed route then fell from 59,038 violations after its
first pass to 2,790 after its tenth, about 4% a pass at the end, and was stopped. Runs 56 to
60 (`runs/56_top_supply_straps_fabric_pins.rst`) found two causes in the violations after two
passes of run 56: the M4 pads of the M2 to M5 supply stacks under each M5 strap, which the
fabric wires met on every M4 track, and the short M7 pads of the M6 to M8 stacks, beside which
the scheduler links over row 0 broke end-of-line keep-out. Every west M4 pin now stands on a
track at least one pitch from every rail, half of the fabric pins stand on M6, and the stacks
of one net on one M7 track are joined by one M7 strap. Runs 62 to 67
(`runs/62_partition_again_port_clocks.rst`) showed that the fabric input registers, whose
input delay counts from the mean clock arrival, lose the 5% early derate of their capture
clock and up to 19 ps of the tree's spread, so the global route stage now puts delay buffers
ahead of their leaf drivers until their median lies about 20 ps after the mean. With that
step, the committed flow on the partition's final views (run 67, commit 2e0a1c4) ends its
global route with no overflow and its repair on the global routes at -3.3 ps of setup (TNS
-4.9 ps, on the configuration's compression enable into `u_chan5`) and -2.2 ps of hold, which
the legalisation at the end of the stage leaves. Runs 68 to 72
(`runs/68_top_route_fabric_columns.rst`) sorted the router's violations by place. After three
passes on run 67's global route, 9,132 of 17,808 lay in the first 6 um of the arm beside the
fabric pins, where every port buffer and the hold buffers behind it stood. With the port
buffers set in six columns across the arm (commit 8df661a, run 69) the second pass ended with
9,440 violations instead of 19,153, and 37 instead of 2,361 at the west edge, and the tenth
with 523, when the route was stopped. 494 of them lie in one corner, at the northwest corner
of `u_chan3`, where the request beats of the first fabric port's links reach the partition's
first request pins. After the second pass the spine's violations lay along the first column's
partition pins, where global placement packed the link logic to 52 to 64% density. The top made again from synthesis with the configuration copies kept
apart (commit 499c92a, run 70) ends its repair on the global routes at -9.9 ps of setup with
hold met, and placed at a target density of 0.35 instead of 0.5 (commit 9eec3e1, run 72),
which brings those bands to 38 to 47%, at -0.1 ps with hold +5.0 ps and no overflow. Those
runs read the partition's views from before the staging and issue mends. On run 80's final
views of the mended partition (run 82, in a separate build folder), the top ends its repair
on the global routes at +7.0 ps of setup with hold +5.0 ps and no overflow. Its detailed route
left 33,118, 5,918, 4,376 and 1,059 violations after its first four passes and was stopped;
967 of the 1,059 lie at the northwest corner of `u_chan3`, where the legaliser packed the
cells that the corner's free box (commit 922e72e) pushed out to 68 to 82% beside it
(`runs/81_partition_split_driver_top_route.rst`). On run 81's views (run 85,
`runs/83_repeaters_flavour_top_corner.rst`), the first link's request buffer in its port's
region moved the global route's overflow to the arm's edge, and M2 to M4 at half capacity
around that corner moved its global routes up with no overflow but ended the repair on the
global routes at -13.1 ps, and its detailed route had more violations than run 82's after its
first pass (37,997 against 33,118) and was stopped in its second; neither is kept. The top has not been routed to the end,
and its sign-off figures below are those of run 16, whose layout carries older RTL. Each
figure names its run (`runs/index.rst`).


## Targets and results

The table compares the targets of the specification with the latest measured figures and
names the run of each. Bench, coverage and mutant figures come from
`signoff run --only lock,design,bench,coverage,mutants` on the current RTL.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Partition cells | 26,000 estimate (ceiling 52,000, synthesis may hold 1.5 times) | 81,748 after synthesis (run 49); 77,934 in the sign-off size check, buffers and ties aside, under its 78,000 (specification 8.2 gives the cells by unit) | 30 | met (ceiling) |
| Top cells | 15,000 estimate (ceiling 30,000) | 36,485 after synthesis (commit 276bfb0) | 53 | estimate missed, ceiling to be judged by the size check |
| Setup, partition, SS with OCV | 0 ps | +9.7 ps in the functional mode, +0.64 ns in the shift mode with `scan_en` free (sign-off, run 86) | 86 | met |
| Hold, partition | 0 ps | +1.9 ps at FF, both modes (sign-off, run 86) | 86 | met |
| Partition routing, LVS, DRC, slew | clean, 0.32 ns | no router violation; routing, DRC, LVS, slew, capacitance and fanout pass in sign-off (run 86) | 86 | met |
| Setup, top, SS with OCV | 0 ps | +7.0 ps (TNS 0, hold +5.0 ps) after the repair on the global routes, on run 80's final partition views (run 82); -21.1 ps on the views of the mended partition's routes before its ECO (run 78); sign-off on older RTL: -681 ps at the response merge (run 16) | 82, 78, 16 | open, not routed |
| Top routing, LVS, DRC | clean | global route with no overflow (runs 58 to 82); the detailed route left 1,059 violations after four passes when it was stopped, 967 of them at the northwest corner of `u_chan3` (run 82), and 523 after ten passes before the corner's free box (run 69); two router passes on older RTL left 213,324 violations (run 16) | 82, 69, 16 | open |
| Read latency | at most 10 cycles | 10 cycles for a compressed pair and a replay, 9 for a plain line (specification 3.3) | bench | met, no margin |
| Throughput, mixed workload | at least 0.95 beats a cycle | 0.792 at `LANES` = 4 (plain lines 1.000, compressible pairs 0.720, writes alone 1.000, reads alone 0.808); `LANES` = 2 in specification 8.7 | bench | open after three attempts (R2-4, runs 17 and 18) |
| RTL line and branch coverage | 90% | 99.8% / 99.3% (partition), 99.0% / 98.5% (top), commit c229d75 | CI | met |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20 (run 86, bench of commit 521e0aa), top 26 of 30 and 16 of 20 (commit c229d75) | 86, CI | met |
| Partition utilization at start | 50% | 51.7% (24,731 um2 of rows in the frozen outline) | 21 | met (within 2 points) |
| Plain channels | at most 12 um | 10.008 um | 16 | met (`make targets-lcu_top`) |
| SLVT cells | at most 35% | 12.6% (partition, run 86), 22.0% (routed top on the previous RTL) | 86, 16 | met |
| Clock insertion and skew | 600 ps and 100 ps | with the balanced structure at the tree stage (placement parasitics): 627.8 ps and 134.9 ps at SS, 395.0 ps and 98.6 ps at FF (run 22); flat after routing on the previous layouts: 578 ps and 255 ps at SS (run 16) | 22, 16 | open |
| Flat timing, both levels | 0 ps | on the previous layouts: setup -681 ps at SS, hold -15.8 ps at FF (`make flat-timing`) | 16 | open |
| Scan chains | one clock each, at most 1,000 flops | partition 20 of 916 or 917 flops (run 21), the signed-off partition's 20 chains flushed in 980 shift cycles (run 30), all 141 chains of the routed top on the previous RTL flushed (run 16) | 21, 30, 16 | met |
| Control outputs after reset | no unknown value | 28 outputs known from the second reset edge (`make four-state`) | CI | met |
| Static IR drop | 1% partition, 2% top, 3% in all | partition 0.78% (sign-off, run 86); top on the previous layout 53.8% on VDD (run 16), with the new grid estimated by the flow at 1.88% (placed, not routed, M8 and M9 resistance assumed) | 86, 16 | partition met, top and sum open |
| Chip-rule count | zero | 725 trunk shapes in the partition (run 86), 773 in the signed-off partition (runs 30 and 62), 2,819 in the routed top (run 16); spacing, padding and blocked M7 tracks clean | 86, 62, 16 | open |
| Die area | at most 28,420 um2 (partition) and 262,450 um2 (top bounding box) | 28,420 um2 and 262,450 um2 (256,878 um2 of L) | 21 | met |

## Closed and open

Closed: the specification and interface (`doc/`), with the four port channels; the design
review table with fifteen reviews and the model check, and both Murphi models run again on the
split channels (`make model`); the whole RTL at full size; the self-checking testbench with
twelve runs, including same-cycle reads and writes of one line and one pair, a read held
under a stream of writes to its pair, writes under a stream of reads of their line, a check
of ordering rule 2 on every scheduler link, and read data held at the port for 600 cycles;
constraints by level and mode; the make-driven flow of both levels to GDS; the hand-off views
of both levels with their rule report and read-back (`make handoff`, `make handoff-check`, run
19, on the layouts of runs 15 and 16); the partition on the RTL before the staging and issue
mends routed, repaired by its ECO stage and routed again, and signed off (`SIGNOFF PASS`, run
63 on commit 1ecfd21, as run 30 before it), with its hand-off views read back (run 30); the
mended partition built from synthesis, repaired by its ECO stage, routed again to no router
violation and signed off (`SIGNOFF PASS`, run 86), with its hand-off views;
the top's global route with no overflow and setup and hold met after its repair on the
global routes, on the mended partition's final views (run 82); the project's own
checks and CI.

Open: the
`scan_en` paths of the top's shift mode, which only a sign-off on the routed top judges; the
mixed throughput goal (0.792 after three attempts: the channel split, the parallel
heads and the tail's early decision; compressed pairs are held by odd slot replays); the
top's detailed route (1,059 violations when stopped after four passes on the partition's
final views, 967 of them at the northwest corner of `u_chan3`, run 82), ECO, GDS and sign-off; flat clock insertion and skew, which the top's own tree spreads over 135
ps; the top's IR drop until signed off; the chip rule on trunk layers at both levels; the
top's views and layout on the signed-off partition, since the top has not been rebuilt on
run 86's views; the three survivors of the partition's draw over all modules that no legal
input sequence reaches (run 76) and the top's eight survivors, which pass its bars and were not all traced; and the review findings that are not fixed
(`doc/design_review.rst`). Each miss stands in `signoff/pending`.

## Use

Tools needed: Yosys (with `read_slang`), OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, `rumur` for `make model`, and the sign-off command `signoff`,
which judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the flow of `lcu_channel` through placement and scan, early sign-off of both levels, the floorplan and scan check, the four-state reset simulation, the scan shift simulation and the target and chip-rule checks on the stitched partition, the check that every partition input of the synthesized top comes from a register or a port (`make link-registers`), and the failing case of each |
| `make LEVEL-STAGE` | one stage of a level and all before it, for example `make lcu_channel-route` (stages synth, floorplan, pdn, place, scan, cts, repair, groute, route, final, and for the partition eco, its repair on the routed database and a whole new detailed route on the kept guides; the top's groute runs the route and its repair in two sessions) |
| `make units`, `make LEVEL-units` | cells, flops and cell area by unit from a hierarchical synthesis with the flow's settings, in `build/LEVEL/units.txt`, and the largest registers in `build/LEVEL/units_registers.txt`, and fails when a listed unit is missing |
| `make abstract` | the partition's LEF, and its timing views at SS, TT and FF from the routed partition |
| `make signoff` | both levels to GDS, the sign-off command on each with `--record`, then scan shift, targets, chip rules, flat timing and the IR sum; hours |
| `make handoff` | the hand-off views of both levels in `build/handoff/`: GDS, LEF, timing views at SS, TT and FF, netlist, SPEF, DEF, scan chains, the constraints of each mode written out resolved, and the rule report of both levels (`make handoff-rules`) |
| `make handoff-LEVEL` | the hand-off views of one level, for example `make handoff-lcu_channel` |
| `make layout-picture LEVEL=...` | the routed layout of a level's final GDS, signal layers only, as `runs/LEVEL_routed.png` |
| `make handoff-check` | reads the hand-off views back: the partition's LEF and Liberty linked with the top's netlist, the top's LEF and Liberty held against its ports, each SDC in plain OpenSTA with the netlist and SPEF, and each GDS's layer list |
| `make targets-LEVEL`, `make chip-rules-LEVEL` | SLVT share, start utilization and channel widths, and the chip-rule count, on the level's final database |
| `make scan-shift-LEVEL`, `make four-state` | the scan shift simulation of a level's final netlist, and the four-state reset simulation of the RTL |
| `make ir-total` | the sum of both levels' static IR drop from their sign-off reports |
| `make model` | the Murphi protocol models |
| `make model-copy` | the pipeline model with the staging pool's late slot counts, about ten minutes on four threads |
| `make congestion-map LEVEL=...` | the overflow of a level's global route drawn as `runs/LEVEL_congestion.png` |

The partition's detailed route takes about two hours on ten threads (eight passes in run 15);
`DROUTE_ITERATIONS` bounds the passes (counted from 0), `ROUTE_THREADS` sets the threads (12
by default) and `REPAIR_ITERATIONS` bounds the setup repair. The route stage refuses a layout
whose global route left overflow unless `ROUTE_WITH_OVERFLOW` is set, and the top's route
passes are bounded alone by `DROUTE_ITERATIONS_lcu_top` when it is set. `build/` is a link to a folder under
`/var/cache` on the development machine; a clean checkout creates it as a plain folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the two SRAMs |
| `tb/` | the top-level testbench |
| `model/` | reference model and Murphi models |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the constraints in `flow/sdc/` |
| `checks/` | the project's own checks: four-state and scan shift simulations, targets, chip rules, IR sum, flat timing |
| `signoff/` | sign-off configurations, the locked limits, the top's feed points and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, design review, model check |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | the encoding vectors and the generators of every failing case of the checks |
