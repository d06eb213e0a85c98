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

![routed partition (`part-final-9`), nine SRAMs below the logic](runs/hpe_part_final.png)

**Status: not signed off.** The latest runs signed off on both levels are
`part-final-9` and `top-final-9`, each SIGNOFF OPEN with every open item in
`signoff/pending` and under "Sign-off results" below. `part-final-9` misses
setup by 34.8 ps at the intake inputs and has 2 slew pins at FF (0.8 ps
over). `top-final-9` misses setup by 83.9 ps at SS (met at TT and FF) and
hold by 0.6 ps at FF, has 63 slew pins and 1 capacitance pin at SS and 454
port registers more than 50 ps from the mean arrival at SS; routing, LVS,
DRC, IR drop and crossings pass. `top-final-9` was built from the RTL before
the register decode was mended (83b65e9). The layout run of the current RTL,
with the intake tree in the partition flow, was started and has not reached
sign-off (`runs/part-route-9.rst`): its routed partition reads -1.9 ps at
SS in the flow's own timing, against -101.7 ps for the route of
`part-final-9`. The rate with two rows per partition and beat misses the
4.0 rows per cycle target on two stream kinds. What is open is listed under
"Open items".

## RTL freeze

The RTL is frozen at commit 83b65e9. The partition's RTL has not changed since
109b372, and the last change to the top (the register decode refuses an
address with `paddr[1:0]` not zero) was called for by a failing test. Later
RTL changes need a reason from a report, a review or a failing test, named in
the commit.

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| `hpe_part` | 122.364 x 181.710 | 122.364 x 181.170 | 56.6% of the core (cells, taps and SRAMs; 56.64% by `make check-floorplan-part` on `part-final-7`) |
| `hpe_top` | 511.164 x 429.300 | spine 511.2 x 63.7 between two rows of four partitions | 85% of the die with the partitions, 23.2% of the spine's own core (`top-hold-2`) |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, uniform keys | at least 3.6 rows/cycle | 3.805 | bench `workload`, 53e1fa6 |
| rate, at most two rows per partition and beat: uniform keys with heavier beats redrawn | 4.0 rows/cycle | 4.000 | bench `two_row`, 53e1fa6 |
| rate, at most two rows per partition and beat: two partitions with pointers in step | 4.0 rows/cycle | 3.200, **missed** (`rate_in_step`, the lower of two in-step streams) | bench `pairs`, 83b65e9 |
| rate, at most two rows per partition and beat: pairs to a radix partition drawn anew each beat | 4.0 rows/cycle | 3.233, **missed** (`rate_pairs_spread`) | bench `pairs`, 83b65e9 |
| latency, last row in to line out | at most 16 cycles | 14 | bench `latency`, 53e1fa6 |
| partition utilization | 56% | 53.6% placed, 56.6% at global route and at sign-off (56.64% by `make check-floorplan-part`) | part-place-6, part-groute-12, part-final-7 |
| partition aspect ratio | at most 1.5:1 | 1.48 (122.4 x 181.2 um core) | part-place-3 |
| top channels between partitions | at most 10 um | 7.236 um (`make check-channels`) | top-place-3, top-final-9 |
| setup at 1.0 GHz, slow corner | slack >= 0 | partition -34.8 ps at sign-off (49 endpoints, TNS -0.512 ns); top -83.9 ps at sign-off (200 endpoints, TNS -4.68 ns; met at TT, +48.6 ps), the best so far | part-final-9 (614b9b3), top-final-9 (89f59fa) |
| hold, every corner | slack >= 0 | partition met (+7.3 ps at FF, worst corner); top -0.6 ps at FF (1 endpoint), +10.2 ps at TT, +12.8 ps at SS | part-final-9 (614b9b3), top-final-9 |
| SLVT share | at most 32% of cells | 4.43% partition, 0.89% top, 3.97% overall (`make check-slvt` on the final databases) | part-final-9, top-final-9 |
| static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.58%; top 0.53% VDD, 0.49% VSS (sign-off, over the block pins) | part-final-9, top-final-9 |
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
`shift`; the latest runs (`part-final-9`, `top-final-9`) ran every group
with `--record`, and every failing item is in `signoff/pending` with its
figure.

**hpe_part, run `part-final-9`: SIGNOFF OPEN.** The ECO stage of commit
6f69890 (two rounds, slew drivers sized on the SPEF, hold margin 11 ps) on
the routed database of `part-final-7` (`runs/part-route-8.rst`), then the
stage of commit 614b9b3 that finds nets left open by the ECO on its
extraction and routes them again (`runs/part-reconnect-1.rst`).
`signoff run signoff/hpe_part.toml --record -j 6`, every group: 26 passed.

| class | item | figure |
|---|---|---|
| timing | slack | setup -34.8 ps at SS in func (49 endpoints, TNS -0.512 ns, `bc_radix[17]` into `u_intake.second_row[64]`); hold met at every corner (+7.3 ps at FF) |
| timing | electrical | 2 pins over the 320 ps slew limit at FF (320.8 and 320.2 ps, scan enable of two clock gates, on a net driven by a BUFx24), none at SS or TT |

Routing, LVS, parasitics, DRC (50 windows), IR drop (0.58%), power
(28.2 mW), bench, coverage, mutants, gate-level simulation, equivalence and
RTL match pass. The run before it, `part-final-8` (the ECO alone), was
SIGNOFF FAIL on one open net, `bc_row[338]`, whose wires stopped short of
the port; the ECO's first round had stopped on a connectivity check
(DRT-0206) that names no net, and its own check found only nets with no
wire.

**hpe_top, run `top-final-9`: SIGNOFF OPEN.** The top was built again
from its floorplan on the views of `part-final-9`, with the interface bands
at half the span of their pins (6 stream rows, 12 AXI rows) and global
placement aiming at a density of 0.5 (`runs/top-final-9.rst`). In
`top-final-8` the worst path had run through a delay cell whose two-pin net,
17 um long, the detailed router had taken 96.5 um out of its way; over the
whole top 1,622 two-pin nets ran more than 10 um out of their way (48.9 mm),
1,261 (29.2 mm) now. The floorplan to the routed top took 1 h 39 min at 12
threads, and the detailed route ended with no marker. `signoff run
signoff/hpe_top.toml --record -j 12`, every group, read SIGNOFF OPEN, 25
checks passed (53 minutes). It was built from the RTL before the register
decode was mended at 83b65e9, so its netlist still answers an address with
`paddr[1:0]` not zero as its word. No top layout of the current RTL has been
run. The open classes, each in `signoff/pending`:

| class | item | figure |
|---|---|---|
| timing | slack, setup func SS | -83.9 ps, 200 endpoints, TNS -4.68 ns: AXI write entries, worst `u_node_col1.head_q[0]` through an AOI22x1 (191.0 ps) into `u_axi_write.entry1_q[546]`, `m_axi_wready` into `u_axi_write.w_lane_select_q` (-67.5 ps); output `scan_out[21]` -35.4 ps (5 endpoints); met at TT (+48.6 ps), FF (+110.5 ps) and in shift |
| timing | slack, hold | -0.6 ps at FF in both modes (1 endpoint, `u_regs.keep_count_q[19]` into `u_regs.access_rdata[19]`); met at TT (+10.2 ps) and SS (+12.8 ps) |
| timing | electrical | 63 pins over the 320 ps slew limit at SS (worst 471.2 ps), 15 at TT, 7 at FF; 1 pin over the capacitance limit (`_21327_/Y`, 27.5 fF against 23.0 fF) |
| timing | clocks | 454 of 1,692 port registers more than 50 ps from the mean arrival at SS (worst 65.3 ps, `u_stream_in.beat_data[264]`, early), 1 at TT (50.3 ps), none at FF; 27 clock pins over 60 ps of slew at TT (worst 103.6 ps) |
| project | levels | the partition's own run is OPEN |

Passing in the same run: lock, size, design, structure, equivalence,
bench, coverage, gate-level simulation, crossings, placement, parasitics,
corners, power (233.6 mW at TT), RTL match, LVS, grid, macros, routing,
mutants, exceptions, constraints, SDC, IR drop (0.53% VDD, 0.49% VSS
against 2.25%), DRC and goals. `make check-scan-top` (64 chains, 69,760
flops), `check-slvt` (0.89% top, 3.97% overall), `check-channels`,
`check-withdrawn` and `check-handoff` pass on it.

![routed top (`top-final-9`), eight partitions around the spine](runs/hpe_top_final.png)

On `part-final-9` with `top-final-9` the scan shift through all 64 chains
of the top (69,760 flops with the partitions, `make check-scan-top`, about
20 minutes), the SLVT share and the channel widths pass. The
withdrawn-memory check passes on every netlist, DEF and GDS of the build
(1,024 files). The four-state run and the partition's floorplan and scan
checks were last run on `part-final-7` with `top-final-5`, and passed.

**Flat timing** on `part-final-9` and `top-final-9` fails on setup at SS
(-93.5 ps inside `u_part4`) and on hold at FF (-0.8 ps in the top), as
listed under "Open items" and in `runs/top-final-9.rst`. Earlier flat runs are in the run records.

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
| `make eco-part`, `final-part` | extraction and two ECO rounds, each on the extraction of its input, with repair, sizing of slew drivers on the SPEF and rerouting of the changed nets (`PART_ECO=0` only takes the supply shapes at router markers out), final database, SPEF, GDS and picture |
| `make views-part` | the final partition's LEF abstract, Liberty (slow, typical, fast, one corner per run) and netlist, which the top's ECO, sign-off, flat timing and the hand-off read; the top's stages read the same views of the routed partition on its own extraction (`build/hpe_part/views_routed`, built when a top stage needs them), so that the top can be built while the partition's ECO runs |
| `make place-top`, `cts-top`, `route-top`, `final-top` | `hpe_top` through placement, the column clock trunk and hold, column balance on the global route, global route with repair (weak drivers of nets over 60 um buffered first), hold repair at global route on the fast corner, detailed route, extraction, the ECO on the routed top in two rounds (port registers on the routed clock, slew and setup at SS, then hold at FF; `TOP_ECO=0`, the default, keeps the route, since its detailed route did not converge in `top-eco-2`), final database and GDS |
| `build/hpe_top/reports/STAGE_CORNER_skew.rpt` | the clock skew of every register pair across a partition pin at one corner (`flow/hpe_top/skew.tcl`, placement estimates) |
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
--early` on the placed partition and on the top's synthesized netlist,
`check_floorplan_top` on the top's floorplan and power grid built from the
placed partition's abstract, and `check_withdrawn`. It took 40 minutes on this
machine (commit 75db8be, beside the partition's layout run). Coverage there
is 99.3% of lines and 98.6% of branches, and the mutation run catches 28 of
30 mutants over all modules and 18 of 20 in control logic. Three survivors were each tried against the bench
by hand and are equivalent at the ports: the clock edge of the port-enable
synchroniser's second stage (every signal it gates comes from a flop still
held by the core reset), a restart of the flush walk while it walks (no
second `bc_last` can reach a walking partition), and the reset of the AXI
stage's flush-issue flag (the flush completion also needs every partition's
`flush_done`, which a core reset clears). The fourth, a constant in the
column-2 line node's second grant, changes only the idle class's test of the
south input, which is reached only when north is idle and unmasked and then
wins the pick. `yosys -s tests/cases/mutant_line_node/equiv.ys` proves the
mutated node equal to `rtl/hpe_line_node.v` (2,834 cells proven), and
`control.ys`, the same flip in the active class, fails with two cells
unproven.
The whole bench also gave the same port trace with and without it.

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

- Rate with at most two rows per partition and beat: the requirement's 4.0
  rows per cycle is missed on two partitions with pointers in step (3.200,
  `rate_in_step`) and on pairs to a radix partition drawn anew each beat
  (3.233, `rate_pairs_spread`), bench at 83b65e9. Every drain there misses
  the write-back register, and the four banks and the table port are loaded
  exactly to their limit (specification, Rate, Pointers in step). No change
  to the architecture has been made for it. Both goals are in
  `signoff/pending`.
- Layout of the current RTL: the register decode was mended at 83b65e9,
  and both levels are to be laid out and signed off again on it. That run
  was started from an empty build folder (`runs/part-route-9.rst`). The
  partition reached its ECO and the top its stages on the routed
  partition's views; neither reached sign-off, and no flat timing, scan
  check or hand-off was made on them. Until then the latest sign-off of the
  top is of the RTL before the mend.
- Top setup at SS: -83.9 ps in `top-final-9` (200 endpoints, TNS
  -4.68 ns), the best so far; met at TT and FF. The failing paths are AXI
  write entries and `m_axi_wready` into the AXI lane select; output
  `scan_out[21]` misses by 35.4 ps in func. In `top-final-8` (-247.2 ps)
  the detailed router had taken short nets in the spine's centre far out
  of their way, one of them behind a delay cell of the hold repair on the
  worst path; with the bands at half density and a placement target of
  0.5 the detours fell from 48.9 to 29.2 mm. Four attempts are recorded:
  launch registers clocked earlier (`top-final-7`), an ECO on the routed
  top (`top-eco-2`, not routable), weak drivers of long wires buffered at
  the global route (`top-final-8`) and the density change
  (`top-final-9`). The ECO's setup round on `top-final-9` without clock
  edits (`top-eco-4`) reached -68.4 ps on estimates and was stopped in its
  detailed route.
- Top hold: -0.6 ps at FF (`top-final-9`, 1 endpoint); the hold repair at
  the global route times the fast corner alone with scaled late delays.
- Top slew: 63 pins at SS, 15 at TT, 7 at FF, and 1 capacitance pin
  (`top-final-9`). Four attempts recorded (a slew margin at placement,
  drivers buffered on the routed top, weak drivers buffered at the global
  route, the density change).
- Top clock: 454 port registers more than 50 ps from the mean at SS
  (`top-final-9`, worst 65.3 ps early; 364 in `top-final-8`, worst 91.3 ps
  late), 1 at TT and none at FF. The tree stage balances the groups on
  placement estimates, whose clock wires read 1.2 to 3.0 times lighter than
  the extraction in `top-final-8`, and the moves on the routed clock
  (`top-eco-3`) could not be routed; on `top-final-9` they would have padded
  454 registers. 27 clock pins over 60 ps of slew at TT. The share of
  common clock path on the worst paths is not measured.
- Partition setup: -34.8 ps at the intake inputs (`bc_radix[17]` into
  `u_intake.second_row[64]`) in `part-final-9`. Sign-off times the input
  budget from the reference register at the mean arrival, and on the
  failing path the derates on both whole clock paths cost 52.8 ps and the
  intake rows' gated branch 14.4 ps (`runs/part-route-8.rst`). Two
  attempts missed: clocking the intake rows 60 ps late (`part-cts-8`)
  raised the input hold requirement by about 80 ps at FF, and keeping the
  rows beside the pins by a placement region (`part-groute-14` and `-15`,
  `runs/part-intake-region.rst`) moved the long wire onto the lane-select
  nets, so the pin-to-D delay did not fall. A third attempt, a buffer per
  band segment on each lane select with delay cells as the data input port
  buffers (`runs/part-intake-tree.rst`), is now in the flow
  (`PART_INTAKE_TREE=2`). Its first full build (`runs/part-route-9.rst`)
  routed with the intake at +24.4 ps at SS on the block's own extraction,
  and four endpoints inside the block (line FIFO and row buffer) at up to
  -15.0 ps, before the ECO. It has not been signed off. Its detailed route
  took 2 h 21 min against 69 minutes without the tree, and where the
  router's first-pass violations lay was not read.
- Hand-off timing model of the top (`make handoff` on `top-final-9`): at
  FF its `clk` latency gives a maximum of 194.0 ps below its own minimum
  of 304.5 ps, and at TT the maximum fall is below the minimum; flat
  timing reads 319.0 to 455.2 ps at FF. The Liberty writer's clock paths
  have not been traced (`doc/handoff.rst`, Clocks).
- Partition repeatability: two builds from empty folders here agree from
  synthesis to the global route (three cells mirrored differently at
  placement, reset by the tree stage), and both repeat `part-groute-12`
  (-101.1 ps). `part-groute-11` (-4.6 ps) parted at or before placement on
  the earlier machine, whose databases are not kept; the tool binaries and
  platform scripts are in no stamp (`runs/part-route-8.rst`).
- Partition ECO: the stage runs two rounds and sizes the drivers of slew
  pins on the SPEF (`runs/part-route-8.rst`). Its run (`part-eco-6`, about
  3 hours on 8 threads) met hold and cleared the slew pins at SS and TT;
  its detailed routes pass over the whole block at about 15 minutes a
  round. The net it left open (`bc_row[338]`) is found and routed again by
  the stage after it (`part-reroute-1`, 35 minutes). The two scan-enable
  pins at FF are on a net driven by a BUFx24; splitting its loads would
  take another ECO and has not been tried.
- Partition views: `top-final-7` was built and signed off on the views of
  `part-final-9` (each corner in a session of its own, the SPEF read
  before the SDC). `make` writes the views again whenever the partition's
  final database changes, and every top stage then runs again from the
  floorplan.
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
  than one working session. In `top-final-6` the top's stages took about
  2 h 15 min from the floorplan (place about 8 minutes, balance 19, global
  route 33, hold repair at the global route 24, detailed route 39 on 12
  threads), and its sign-off 45 minutes at `-j 12`. In `top-final-7`
  the stages took 1 h 56 min from the floorplan to the final database
  (placement 52 s, balance 18 minutes, global route 29, hold repair at the
  global route 21, detailed route 38 on 12 threads). In `top-final-8` the
  global route stage took 43 minutes with the weak-driver buffers, the
  hold repair at the global route 22 and the detailed route 31 on 14
  threads, and its sign-off 45 minutes at `-j 12`. In `top-final-9` the
  stages took 1 h 39 min from the floorplan to the routed top on 12
  threads (balance 14 minutes, global route 32, hold repair at the global
  route 14, detailed route 32), and its sign-off 53 minutes at `-j 12`.
  With the intake tree (`runs/part-route-9.rst`, 12 threads) the partition
  took 3 h 30 min from synthesis to its routed database, 2 h 21 min of it
  in the detailed route, and the ECO's first round restarted its detailed
  route on DRT-1231 at 20 minutes an attempt. The top's stages now start
  from the routed partition's views and run beside the partition's ECO.
- Flat timing on `part-final-9` and `top-final-9` (`make check-flat`)
  fails on setup at SS (-84.6 ps at the top's endpoints, -93.5 ps inside
  `u_part4` and -83.8 ps inside `u_part0`, -14.0 ps in the other six,
  against -34.8 ps alone) and on hold in the top at FF (-0.8 ps; +8.8 ps at
  SS and +6.8 ps at TT, against -16.8, -8.4 and -6.6 ps on `top-final-8`).
  Hold inside every partition is met flat. The budgets' reference
  register is 588.0 ps flat against 602.8 ps in the top alone, and clock
  skew over all registers is 196.8 ps at SS (161.7 ps before).
- Coverage of the top bench was last measured in CI at 99.3% of lines and
  98.6% of branches; the partition's run measured 100% of both.
