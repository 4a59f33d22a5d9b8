# Horgena-LCU

Horgena-LCU is the line-pair compression unit of one memory-controller quadrant. Both
64-byte lines of an aligned 128-byte pair are base-delta encoded together, and a pair that
fits in 60 bytes is stored in its even slot with a 32-bit marker in the tail. Every line read
back is tested on its tail, so a compressed pair is expanded and both lines return. The
block has six channel partitions (`lcu_channel`, one per DDR5 subchannel, hardened once and
placed six times) and the top (`lcu_top`), which steers two 512-bit fabric ports to the
partitions and holds the AHB-Lite registers. It is built in ASAP7 at 1.066 GHz (0.938 ns).

![Top after global route](runs/lcu_top_placed.png)

The design is not signed off. The RTL is frozen at commit ff4a4b3 (specification 8.8); the
later commit 02415eb only arms the testbench assertions after the first reset, and both
netlists are unchanged by it. The partition is routed, streamed out and judged by one whole
run of the sign-off command (run 12, `runs/signoff.csv`): it fails on clock pin slew at TT,
and routing, LVS, DRC, slack and electrical stay open from its route of two router passes
(5,353 markers), with setup 9.8 ps short at SS and hold up to 28.8 ps short at FF. The top's
floorplan was reworked (run 13): the link pins are spread, the response buffers stand in one
region at the west end of the spine, and the channels are empty, which took the WNS after
repair from -768 to -521 ps. Its global route still overflows in the spine and over row 0,
and one pass of the detailed router left 1,027,468 violations (run 14). That routed top was
streamed out with its partitions and given to a whole sign-off run, which had not ended
after 2 hours 11 minutes (its routing, power, IR, clock and constraint checks were still
out, so it wrote no verdict or record). Of its finished groups, function, placement, grid,
parasitics, corners and macros pass, while LVS (1,088 shorts), DRC, slack (setup -521 ps,
hold -99 ps), electrical, structure and crossings fail. Flat timing across
both levels misses setup by 521 ps and hold by 92 ps, with 661 ps of clock insertion and
360 ps of skew.

## Targets and results

The table compares the targets of the specification with the latest measured figures, and
names the run of each (`runs/index.rst`). Bench, coverage and mutant figures of the partition
come from its whole sign-off run (run 12), those of the top from
`signoff run --only bench,coverage,mutants` on the RTL of commit ff4a4b3.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| Partition cells | 26,000 estimate (ceiling 52,000, synthesis may hold 1.5 times) | 81,951 after synthesis | 09 | size check passes, estimate missed |
| Top cells | 15,000 estimate (ceiling 30,000) | 33,466 after synthesis | 10 | size check passes, estimate missed |
| Setup, partition, SS with OCV | 0 ps | -9.8 ps on 5 endpoints after routing (sign-off); -1.9 ps at global route | 12, 09 | open |
| Hold, partition | 0 ps | -7.3 ps at SS, -14.3 ps at TT, -28.8 ps at FF (762 endpoints) after routing | 12 | open |
| Clock pin slew, partition, TT | 60 ps | 105.97 ps on 3,900 of 18,002 pins (gates of 20 sinks; the flow now clones to 12) | 12 | open |
| Partition routing, LVS, DRC | clean | 5,353 router markers after two passes (4,375 in sign-off's count), 196 shorts in LVS, 78 markers of the kit's DRC deck on 6 rules | 12 | open |
| Setup, top, SS with OCV | 0 ps | -521 ps after one router pass (sign-off, 593 endpoints, `ahb_hresetn` into its 938 ps bound); -521 ps, -39 ns TNS after repair | 14, 13 | open |
| Hold, top | 0 ps | -82 ps at SS, -93 ps at TT, -99 ps at FF (sign-off) | 14 | open |
| Top routing, LVS, DRC | clean | one router pass: 1,027,468 violations, 1,088 shorts in LVS, 22 rules of the kit's deck broken | 14 | open |
| Read latency | at most 10 cycles | 9 cycles | bench | met |
| Throughput, mixed workload | at least 0.95 beats a cycle | 0.649 | bench | open (R2-4) |
| Throughput, write-only and read-only | 1 beat a cycle each way | 1.000 and 0.772 | bench | write met, read open |
| RTL line and branch coverage | 90% | 99.4% / 99.0% (partition), 98.5% / 98.1% (top) | CI | met |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 17 of 20, top 27 of 30 and 14 of 20 | CI | met |
| Partition utilization at start | 50% | 50.9% (165.24 x 171.99 um outline) | 09 | met (within 2 points) |
| Plain channels | at most 12 um | 10.008 um | 14 | met (`make targets-lcu_top`) |
| SLVT cells | at most 35% | 13.2% (routed partition, `make targets-lcu_channel`), 21.0% (routed top, `make targets-lcu_top`) | 11, 14 | met |
| Clock insertion and skew | 600 ps and 100 ps | flat, SS: 661 ps insertion, 360 ps skew over 121,849 registers (partition registers 432 to 661 ps, top 301 to 469 ps); FF: 443 ps and 251 ps | 14 | open |
| Flat timing, both levels | 0 ps | setup -521 ps at SS, -434 ps at FF; hold -37 ps at SS, -92 ps at FF (`make flat-timing`, the top after one router pass) | 14 | open |
| Scan chains | one clock each, at most 1,000 flops | partition 20 of 900 flops, top 21 of 210 to 692; all 141 chains of the routed top with its six partitions flushed by `make scan-shift-lcu_top` (964 shift cycles, Icarus, 1,488 s) | 09, 14 | met |
| Control outputs after reset | no unknown value | 24 outputs known from the second reset edge (`make four-state`) | CI | met |
| Static IR drop | 1% partition, 2% top, 3% in all | partition 0.31% (2.18 mV, ideal supplies at its M6 pins); top not measured | 12 | partition met, top open |
| Chip-rule count | zero | routed partition: 547 trunk shapes off M5 and M6; routed top: 3,046 trunk shapes off M6 and M7; spacing, padding and blocked M7 tracks clean | 11, 14 | open |
| Die area | from 50% start utilization | partition 28,420 um2, top 256,878 um2 (L) | 10 | derived (specification 8.8) |

## Closed and open

Closed: the specification and interface (`doc/`), the design review table with five
reviews and the model check, two Murphi models (`make model`), the reference model, the whole
RTL at full size (frozen at commit ff4a4b3), the self-checking testbench with twelve runs,
constraints by level and mode, the make-driven flow of both levels to GDS (run through both
levels' GDS and a whole sign-off run of each), the partition's timing views from its routed
database, the project's own checks (four-state reset simulation, scan shift simulation,
target checks, chip-rule count, IR sum, flat timing), and CI.

Open: a clean detailed route of the partition, with its hold repaired at FF and its clock
tree built again with the smaller gate groups (the ECO tried on the routed database made the
router route every net again, run 12); the top's global route overflow in the spine and over
row 0, which left its detailed route of one pass full of shorts (run 14); the top's setup and
hold misses (the response lines of the eastern partitions and the scheduler links do not fit
their budgets, R5-2 and R5-3, and the `ahb_hresetn` path cannot meet its 938 ps bound); the
partitions' clock taps, about 150 ps late in flat timing; the top's IR drop and the IR sum;
the mixed throughput goal (R2-4); and the review findings that are not fixed
(`doc/design_review.rst`). Each miss stands in `signoff/pending`.

## Use

Tools needed: Yosys (with `read_slang`), OpenROAD and OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`, `rumur` for `make model`, and the sign-off command `signoff`,
which judges every level.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage through `signoff`, the flow of `lcu_channel` through placement and scan, early sign-off of both levels, the floorplan and scan check, the four-state reset simulation, the scan shift simulation and the target and chip-rule checks on the stitched partition, and the failing case of each |
| `make LEVEL-STAGE` | one stage of a level and all before it, for example `make lcu_channel-route` (stages synth, floorplan, pdn, place, scan, cts, repair, groute, route, final) |
| `make abstract` | the partition's LEF, and its timing views at SS, TT and FF from the routed partition |
| `make targets-LEVEL`, `make chip-rules-LEVEL` | SLVT share, start utilization and channel widths, and the chip-rule count, on the level's final database |
| `make scan-shift-LEVEL`, `make four-state` | the scan shift simulation of a level's final netlist, and the four-state reset simulation of the RTL |
| `make ir-total` | the sum of both levels' static IR drop from their sign-off reports |
| `make model` | the Murphi protocol models |

The detailed route takes about an hour a pass on the partition; `DROUTE_ITERATIONS` bounds
the passes and `REPAIR_ITERATIONS` the setup repair. `build/` is a link to a folder under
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
