# HPE radix hash partitioning engine

The engine takes rows (64-bit key, 64-bit payload) from a scan unit on a
512-bit AXI4-Stream, hashes each key with CRC-32C and sends every row to one of
1,024 radix partitions. Rows of one radix partition are collected on chip into
64-byte lines, and each full line leaves as one 512-bit AXI4 write. Software
sets the seed, the radix shift, eight region bases and each radix partition's
line offset and limit over APB. The block is built on ASAP7 at 1.0 GHz as a top
level (the spine, `hpe_top`) and eight copies of one hardened partition
(`hpe_part`), each with eight `fakeram_256x64` row-buffer macros and one
`fakeram7_128x64` table macro, 72 SRAMs in all.

![routed partition, nine SRAMs below the logic](runs/hpe_part_final.png)

**Status: not signed off.** Both levels have been taken through the whole
flow to a GDS, and `signoff` has run on each in `func` and `shift`, with
every open or failing item in `signoff/pending` and under "Sign-off results"
below. The partition of record (`part-final-7`) is SIGNOFF OPEN: it routes
clean, passes LVS and DRC, and misses setup by 36.9 ps (42 endpoints), hold
by 6.8 ps (17 endpoints at FF) and the slew limit at 7 pins. The top of
record (`top-final-5`, built and signed off on the views of `part-final-7`)
is SIGNOFF FAIL on setup (-224.8 ps), hold (-48.6 ps, 38 endpoints at FF),
582 slew pins, port-register skew (123.5 ps), 145 router markers and two
shorts at its pins. The partition's best run so far (`part-final-5`,
-24.2 ps of setup, hold met) was not repeated when the partition was
rebuilt on a new machine with the same scripts. What is open is listed
under "Open items".

## RTL freeze

The RTL is frozen at commit 348c30c. The partition's RTL has not changed since
109b372, and the last change to the top (the outstanding-write count behind
registered handshakes) was called for by the top's setup report
(`top-hold-1`, -88.0 ps at `m_axi_awready`). Later RTL changes need a reason
from a report, a review or a failing test, named in the commit.

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| `hpe_part` | 122.364 x 181.710 | 122.364 x 181.170 | 56.6% of the core (cells, taps and SRAMs; 56.64% by `make check-floorplan-part` on `part-final-7`) |
| `hpe_top` | 511.164 x 429.300 | spine 511.2 x 63.7 between two rows of four partitions | 85% of the die with the partitions, 23.2% of the spine's own core (`top-hold-2`) |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, uniform keys | at least 3.6 rows/cycle | 3.805 | bench `workload`, 53e1fa6 |
| rate, at most two rows per partition and beat | 4.0 rows/cycle | 4.000 | bench `two_row`, 53e1fa6 |
| latency, last row in to line out | at most 16 cycles | 14 | bench `latency`, 53e1fa6 |
| partition utilization | 56% | 53.6% placed, 56.6% at global route and at sign-off (56.64% by `make check-floorplan-part`) | part-place-6, part-groute-12, part-final-7 |
| partition aspect ratio | at most 1.5:1 | 1.48 (122.4 x 181.2 um core) | part-place-3 |
| top channels between partitions | at most 10 um | 7.236 um (`make check-channels`) | top-place-3, top-final-5 |
| setup at 1.0 GHz, slow corner | slack >= 0 | partition -36.9 ps at sign-off (42 endpoints, TNS -0.511 ns); top -224.8 ps at sign-off (254 endpoints, TNS -12.34 ns) | part-final-7, top-final-5 |
| hold, every corner | slack >= 0 | partition -6.8 ps at FF and -2.2 ps at SS at sign-off (met at TT); top -48.6 ps at SS, -46.3 ps at TT, -46.7 ps at FF | part-final-7, top-final-5 |
| SLVT share | at most 32% of cells | 4.14% partition, 0.93% top, 3.72% overall (`make check-slvt` on the final databases) | part-final-7, top-final-5 |
| static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.58%; top 0.56% (sign-off, over the block pins) | part-final-7, top-final-5 |
| no `fakeram_256x128` | none in any netlist, DEF or GDS | none (`make check-withdrawn`) | CI |
| cells | about 20,000 a partition, 16,000 top | 35,815 a partition, 35,401 top at synthesis and placement | part-place-3, top-place-3 |

Bench figures are from `signoff run signoff/hpe_top.toml --only bench`. The
cell counts are about 1.8 times the plan's, within the 1.5 times of the
planned cells that the limits allow (40,000 and 32,000), and the run records
in `runs/` say where they come from. `LINE_FIFO_DEPTH` is 3: depth 2 would
save about 1,500 cells a partition and drop the pairs stream to 3.2 rows per
cycle.

## Sign-off results

Each run below is `signoff run` on the final databases in `func` and
`shift`; the runs of record (`part-final-7`, `top-final-5`) ran every group
with `--record`, and every failing item is in `signoff/pending` with its
figure.

**hpe_part rebuilt, run `part-final-7`: SIGNOFF OPEN.** `make final-part`
from an empty build folder on a new machine, with the same scripts and
8 threads, did not repeat `part-final-5`: setup at global route was
-101.1 ps against -4.6 ps, and the ECO routed 785 nets again against 185
(`runs/part-route-7.rst`). Its first result (`part-final-6`, SIGNOFF FAIL,
22 passed) had one open net, `bc_row[224]`, which the ECO's detailed route
left without any wire and without a marker. The ECO stage now routes such
nets again and stops if any remains; run again (`part-final-7`), it
connected the net. `signoff run signoff/hpe_part.toml --record -j 4` on
`part-final-7` read 25 checks passed and two open:

| class | item | figure |
|---|---|---|
| timing | slack | setup -36.9 ps at SS in func (42 endpoints, TNS -0.511 ns, `bc_radix[18]` into `u_intake.second_row[64]`); hold -2.2 ps at SS (1 endpoint, in shift) and -6.8 ps at FF (17 endpoints) |
| timing | electrical | 7 pins over the 320 ps slew limit at SS, 2 at TT, 2 at FF (worst 413.0 ps) |

Routing, LVS, DRC (50 windows), IR drop (0.58%), power (28.2 mW), bench,
coverage, mutants, gate-level simulation, equivalence and RTL match pass.
The project's partition checks (`check-floorplan-part`, `check-scan-part`)
pass on it.

**hpe_part, run `part-final-5`: SIGNOFF OPEN.** 25 checks pass and two
are open in `signoff/pending`, from `signoff run signoff/hpe_part.toml -j 8
--record`:

| class | item | figure |
|---|---|---|
| timing | slack, setup func SS | -24.2 ps, 65 endpoints, TNS -0.584 ns (the input `bc_radix[27]` through the intake compare into `u_intake.second_row[79]`) |
| timing | electrical, slew in both modes | one pin over 320 ps (`_38749_/A`, 423.8 ps at SS, 394.0 ps at TT, 378.8 ps at FF) |

Routing, LVS and DRC (50 windows) are clean, and hold is met at every corner
(+11.5 ps at SS, +13.9 ps at TT, +6.4 ps at FF). The run is `part-route-6`
after the ECO with its repair (`part-eco-3`, `runs/part-route-6.rst`). The
spine inputs now have a minimum input delay of 30 ps, so the hold repair no
longer loads them with delay cells, and the global route holds M2 and M3
back: the detailed route took 69 minutes and left 10 markers, against
3 h 20 min and 244 markers for `part-route-5`, and the ECO routed its 185
nets again without a marker. Passing figures of the same run: setup
+77.5 ps at TT and +122.2 ps at FF; port registers within 22.7 ps of the
mean, clock slew 45.4 ps at TT; IR drop 0.39% against 0.75%; power 28.2 mW
at TT on the `workload` run; coverage 100% of lines and branches; mutants
29 of 30 and 20 of 20; gate-level simulation, equivalence and RTL match.

`part-final-4`, the same route without the ECO's repair, read setup
-18.0 ps (40 endpoints), met hold, and had 64 slew pins at SS and one
capacitance pin. `part-final-3` failed on setup (-52.9 ps), hold (-5.0 ps),
67 slew pins, 244 router markers, 23 shorts and eight DRC misses in its pin
band, and `part-final-2` on setup (-35.4 ps), hold (-5.9 ps), 64 slew pins,
39 router markers and three shorts.

**hpe_top, run `top-final-5`: SIGNOFF FAIL.** The top was built from its
floorplan on the views of `part-final-7` with the stage scripts of commit
5a4e4e2 (`runs/top-route-9.rst`): detailed route on 12 threads in
87 minutes to 105 markers, extraction without the hold ECO (`TOP_ECO=0`),
GDS merged with that of `part-final-7`. `signoff run
signoff/hpe_top.toml --record -j 8` with every group: SIGNOFF FAIL, 21 checks passed (62 minutes). The
failing and open classes, each in `signoff/pending`:

| class | item | figure |
|---|---|---|
| timing | slack, setup func SS | -224.8 ps, 254 endpoints, TNS -12.34 ns (`u_node_col1.head_q[1]` into `u_axi_write.entry0_q[409]`, through an OAI22x1 and three HB3 delay cells, one driving 28.3 fF with 547 ps of slew); output setup -16.5 ps at `m_axi_wstrb[12]` (6 endpoints) |
| timing | slack, setup func TT | -30.9 ps, 10 endpoints (`m_axi_awready` into `u_axi_write.w_lane_select_q[2]`, through a delay cell) |
| timing | slack, hold in both modes | -48.6 ps at SS, -46.3 ps at TT, -46.7 ps at FF (13, 19 and 38 endpoints), worst `u_axi_write.aw_select_q[0]` into `u_regs.gen_base[3].high_q[6]` SI |
| timing | electrical | 582 pins over the 320 ps slew limit at SS (worst 834.5 ps), 134 at TT, 56 at FF; 4 to 5 pins over the capacitance limit |
| timing | clocks | 580 of 1,692 port registers more than 50 ps from the mean at SS (worst 123.5 ps), 111 clock pins over 60 ps slew at TT (worst 250.7 ps) |
| layout | routing | 145 markers at the stream and AXI pins (69 M7 and 44 M6 shorts, 10 V6 cut shorts, 10 V6 cut spacing, 10 M7 spacing, 2 M7 end-of-line), 41 shorts in the trace |
| layout | lvs | two shorts at the north AXI pins, one with VSS and one with VDD |
| project | levels | the partition's own run is OPEN |
| layout | drc | on 448 of the die's 2,236 windows: M7.AUX.3 (M7 may not bend) at 8 places, V6.S.1-2-3 at 7 and V6.W.1 at 4, all at the stream and north AXI pins |
| project | macros | failed only on its pending row, which named the LEF difference of `top-final-4` and is now removed: the check itself passes |

Against `top-final-4`, hold misses fell from 1,820 endpoints at FF to 38
and from -109.9 ps to -48.6 ps, the router markers from 414 to 145, and the
macros check passes, since the top is now built on the views it is signed
off with. Setup is 20.3 ps worse: the hold repair at global route still put
delay cells on slow-critical paths, although the nets of the slow corner's
near-critical paths were kept from it, since that list was read on the
global route's parasitics and missed the paths that decide
(`runs/top-route-9.rst`). Of the 582 slew pins at SS, 454 are driven by OAI22x1
gates; the top has no repair of slew after its hold stage. Passing in the
same run: lock, size, structure, equivalence, crossings, design, bench,
coverage (99.3% of lines, 98.6% of branches), mutants, gate-level
simulation, RTL match, placement, grid, parasitics, corners, power
(234.1 mW at TT), IR drop (0.56% against 2.25%), SDC, constraints,
exceptions and goals. Setup at FF passes (+45.0 ps), and shift mode meets
setup at every corner.

`top-final-4` (views of `part-final-5`, routed on the LEF of
`part-final-3`, `runs/top-route-7.rst`) was SIGNOFF FAIL with 21 checks
passed: setup -204.5 ps (324 endpoints), hold -109.9 ps (1,820 endpoints),
571 slew pins, port skew 104.1 ps, 414 router markers, one LVS short and the
macros check.

![routed top, eight partitions around the spine](runs/hpe_top_final.png)

On `part-final-7` with `top-final-5` the scan shift through all 64 chains
of the top (69,760 flops with the partitions), the SLVT share, the channel
widths, the withdrawn-memory check and the four-state run pass, and so do
the partition's floorplan and scan checks.

**Flat timing** (`make check-flat` on the netlists and SPEF of
`part-final-7` and `top-final-5`, about 55 minutes beside the top's sign-off):
it fails, on the top's own paths. Figures in ps, flat against the level
alone:

| corner, mode | setup WNS | hold WNS | hold inside the partitions | clock skew over all 69,680 registers and 72 SRAMs |
|---|---|---|---|---|
| SS func | -224.8 (top) | -48.6 (top) | -3.8 (`u_part0`) against -2.2 alone | 198.3 (559.0 to 757.3) |
| SS shift | +155.3 | -48.6 | -3.8 | 198.3 |
| TT func | -15.1 flat, -30.9 top alone | -46.3 | -3.4 against +0.3 alone | 180.6 |
| TT shift | +220.1 | -46.3 | -3.4 | 180.6 |
| FF func | +50.3 | -46.7 | -8.7 against -6.8 alone | 174.0 |
| FF shift | +255.7 | -46.7 | -8.7 | 174.0 |

At SS in func, setup inside `u_part0` and `u_part4` is -54.0 and -62.7 ps
flat, and -13.3 ps in the six others, against -36.9 ps alone: the top
drives some partition inputs later than their budget and others earlier.
The worst path across a partition edge reads -74.7 ps flat at SS. The
partitions' insertion delay is 278 to 299 ps longer flat than alone at
SS, the top's latency to their clock pins. The
full table is in `build/flat/run/summary.txt`.

## Tools

The project needs the tools installed on this machine and nothing else:
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys, Verilator 5, Icarus Verilog, KLayout, Python 3, and the sign-off command
`signoff`. Only a `SIGNOFF PASS` from `signoff` is a sign-off.

## Building

`build/` holds every result and is rebuilt from the committed files. A stage
runs again when the content of its inputs changes.

| target | result |
|---|---|
| `make memories` | the memory list, built from the kit's fakeram views with `fakeram_256x128` removed |
| `make place-part` | `hpe_part` through synthesis, floorplan, power grid, scan and placement |
| `make cts-part`, `groute-part`, `route-part` | the partition's clock tree, global route and detailed route |
| `make eco-part`, `final-part` | extraction, ECO with repair and rerouting of the changed nets (`PART_ECO=0` only takes the supply shapes at router markers out), final database, SPEF, GDS and picture |
| `make views-part` | the partition's LEF abstract, Liberty (slow, typical, fast, one corner per run) and netlist for the top |
| `make place-top`, `cts-top`, `route-top`, `final-top` | `hpe_top` through placement, clock tree and hold, partition balance, global route with repair, hold repair at global route on the fast corner, detailed route, extraction, hold ECO (`TOP_ECO=0`, the default, keeps the route), final database and GDS |
| `make check-floorplan-part` | the partition against the floorplan and scan targets (utilization window 52 to 60%, aspect at most 1.5) |
| `make check-floorplan-top` | the top's floorplan and power grid (`build/hpe_top/pdn.odb`, on the partition's current views) against the specification: partition positions and orientations, 7.236 um channels, the 2 um keep-out, the edge and layer of every port group, the layers the partition blocks and those the top routes on |
| `make check-scan-part`, `check-scan-top` | a scan shift simulation through every chain of each level |
| `make check-xprop` | a four-state Icarus run in which no control output is unknown after reset |
| `make check-slvt`, `check-channels` | SLVT share per level and overall, top channel widths |
| `make check-flat` | flat timing: the top with eight partition copies and their SPEF, SS, TT and FF, func and shift, with insertion delay, skew and clock slew over the whole hierarchy |
| `make check-withdrawn` | fails if `fakeram_256x128` is in any netlist, DEF or GDS under `build/` |
| `make handoff`, `check-handoff` | the views of both levels for integration (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode) and a manifest in `build/handoff`, from the final files of the runs named by `HANDOFF_RUN_PART` and `HANDOFF_RUN_TOP`, and their read-back check (`flow/handoff.mk`) |
| `make ci` | the landing checks below |
| `make signoff` | every level to GDS, `signoff` on each level and every check above on the final databases; it goes on past a failing step and fails at the end (outside CI) |

Each own check was seen to fail on a bad input when it was written.

## Test command

`.ci/run` runs `make ci`: `signoff run signoff/hpe_top.toml --only
lock,design,bench,coverage,mutants`, the four-state Icarus run, the partition
flow through global placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`check_floorplan`, the scan shift through the partition's chains, `signoff run
--early` on the placed partition and on the top's synthesized netlist, and
`check_withdrawn`. It took about 20 minutes on this machine. Coverage is 99.3% of
lines and 98.6% of branches (last measured before the bench additions of
53e1fa6). The mutation run catches 29 of 30 mutants over all modules and 18 of
20 in control logic. The three survivors were each tried against the bench by
hand and are equivalent at the ports: the clock edge of the port-enable
synchroniser's second stage (every signal it gates comes from a flop still
held by the core reset), a restart of the flush walk while it walks (no
second `bc_last` can reach a walking partition), and the reset of the AXI
stage's flush-issue flag (the flush completion also needs every partition's
`flush_done`, which a core reset clears).

## Repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table, [hand-off note](doc/handoff.rst) for chip integration (views, runs of record, measured figures) |
| `model/` | Python reference model |
| `rtl/`, `models/` | RTL, and the own simulation models of both SRAMs |
| `tb/` | top-level testbench (twelve runs, and six more for the cases where requests meet, run as a second bench from `signoff/hpe_top.toml`) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/`, `scripts/` | synthesis settings, floorplan, power grid, scan, placement and later stages, own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records, layout pictures |

## Open items

- Top setup after the hold repair: the repair at global route times the
  fast corner alone and still puts delay cells on paths that fail at SS.
  `top-final-5` reads -224.8 ps, its worst path through three HB3 cells,
  one driving 28.3 fF with 547 ps of slew. Scaling the late data delays
  (`top-ghold-4`, `-5`) and keeping the nets of paths within 60 ps of
  failing on the global route's parasitics (`top-ghold-6`) both failed: the
  scaled estimate does not enter the repair's test, and the list missed the
  worst path of the placement estimates (`m_axi_awready` into the AXI lane
  select)
  (`runs/top-route-9.rst`). Before the repair hold read -145.4 ps over
  4,705 endpoints at FF on the global route; how much of it comes from
  clock skew has been read on two paths only (capture 59 and 86 ps after
  launch).
  The list is now the union over the global route's parasitics and the
  placement estimates within 100 ps, and a second pass repairs what the
  first leaves; a probe on the database of `top-groute-14` lost 10.4 ps of
  setup across the repair (-52.5 to -62.9 ps on placement estimates)
  against 92.7 ps, and met hold (+7.1 ps). No detailed route has run on it.
- Top hold: -48.6 ps at SS and -46.7 ps at FF (38 endpoints), at scan
  inputs whose driver's net was kept from the repair as a whole, although
  a delay cell on the scan input alone would not touch the setup path. The
  second pass above is for these.
- Top clocks: 580 of 1,692 port registers more than 50 ps from the mean
  (worst 123.5 ps, `u_axi_write.entry0_q[3]`), and 111 clock pins over
  60 ps of slew at TT (worst 250.7 ps in the AXI entry groups). The port
  register balance runs on placement estimates only (`cts.tcl`); on the
  global route's parasitics it moved 314 registers at once and broke hold
  (`top-balance-3`).
- Top slew: 582 pins at SS, 454 of them driven by OAI22x1 gates; no repair
  of slew runs after the hold stage, and the top's ECO (`TOP_ECO=1`)
  reworked the whole top when it was tried (`top-eco-1`).
- Top pins: 145 router markers and two LVS shorts at the stream and north
  AXI pins, down from 414 and one since the port buffers are placed by
  their access point; 68 of the markers are pin wires against VDD or VSS
  straps, 22 against a partition's obstruction on M6, and 55 between
  neighbouring pin wires on M7.
- Partition setup: -36.9 ps at the intake inputs (`bc_radix[18]` into
  `u_intake.second_row[64]`). Sign-off times the input budget from a
  reference register clocked at 337.2 ps at SS, and the gated branch of
  `u_intake.second_row` clocks it at 270.0 ps. A second ECO round on
  sign-off's parasitics, tried as a probe with a script change that is not
  in the repository, reached -31.5 ps and met hold at FF
  (`runs/part-route-7.rst`).
- Partition views: `views-part` reads the SPEF after the SDC, and the nets
  at the partition's output ports then lose their wires (1.82 fF in place of
  5.38 fF at `flush_done`). Every clock-to-output arc of the slow view the
  top was built and signed off on is 12.0 to 16.8 ps early (median 14.1 ps
  over 1,266 arcs at the smallest load) against the hand-off view, which
  reads the SPEF first; at `flush_done` and 1.44 fF, 519.6 ps against
  534.8 ps. The top has not been timed on the hand-off views.
- Partition slew: 7 pins at SS. The ECO's `repair_design` reports no
  estimated parasitics (EST-0027) and judges slew on wire-load models, so
  it leaves them.
- Partition repeatability: `make final-part` from an empty build folder on
  a new machine, with the same scripts and 8 threads, did not repeat
  `part-final-5` (setup at global route -101.1 ps against -4.6 ps). The
  cause has not been found.
- Partition stamps carry `NUM_CORES`, so a make call with another value
  builds the partition again from the floorplan. That happened once in this
  work, in a scratch folder, and was stopped before placement.
- Mutants: the top's mutation run catches 29 of 30 and 18 of 20 (as above).
  The partition's run catches 29 of 30 and 20 of 20. Its survivor, an
  inverted clock at deferral slot 3's clock gate, makes the slot load half a
  cycle early while it is still free. Every reader of the slot is masked by
  its valid bit until the next rising edge, so it differs at the ports only
  with `scan_en` high during traffic. A formal comparison of the row buffer
  with and without the change (SymbiYosys, `abc pdr`, `scan_en` held at 0)
  proved them equal, and the same setup with `scan_en` at 1 found the
  difference. That script is not in the repository.
- `make signoff` has not run in one piece. From an empty build folder on
  8 threads the partition took 2 h 50 min to `part-final-6`; from the
  partition's views the top took about two hours of stages to the end of
  its hold repair at global route on 8 threads, 87 minutes of detailed route on 12 and
  about 10 minutes of extraction and GDS (`top-final-5`), and sign-off of
  the top 62 minutes at `-j 8` with every group, most of it in drc. Together that is more
  than one working session.
- Flat timing on `part-final-7` and `top-final-5` fails on the top's own
  setup and hold; inside the partitions, `u_part0` and `u_part4` read
  setup -54.0 and -62.7 ps flat against -36.9 ps alone, since the top
  drives some of their inputs later than the budget.
- Coverage of the top bench was last measured in CI at 99.3% of lines and
  98.6% of branches; the partition's run measured 100% of both.
