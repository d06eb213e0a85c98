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

![routed partition (`part-final-12`), nine SRAMs below the logic](runs/hpe_part_final.png)

**Status: not signed off.** The partition was built again from empty
folders with the scan enable repaired at the global route
(`part-final-12`) and is SIGNOFF FAIL: two pins over the slew limit at SS
on the net of a hold delay cell, listed in `signoff/pending`, and hold
-10.1 ps at FF on one SRAM data input; setup and clock slew are met, and
the clock gates' scan enable pins are within the slew limit. The top of record, `top-final-10`, is SIGNOFF OPEN: it misses
setup by 227.2 ps at SS and 49.0 ps at TT and hold by 7.5 ps at FF, has 67
slew pins, port-register skew and clock slew misses, 15 router markers and
one LVS short. It was built on the RTL of 83b65e9 and on the views of
`part-final-10`; the top RTL has changed since (merge bus select and reset
copies and the reset copy's own chain, "RTL freeze"), and the top has not
been laid out or signed off on that RTL or on `part-final-11` or
`part-final-12`, so its record in `runs/signoff.csv` is that of
`top-final-10`. The rate with two rows per partition and
beat misses the 4.0 rows per cycle target on two stream kinds. What is
open is listed in `signoff/pending` and under "Open items".

## RTL freeze

The partition's RTL has not changed since 109b372. The last change to the
top (8155e20) makes the core reset synchroniser's copy for the clock gate
enables a chain of two flops of its own, released no later than the core
reset, since the sign-off's crossings group allows a synchroniser's first
stage to feed one flop alone. Before it, called for by the sign-off report of
`top-final-10`, the merge bus select of the AXI write stage was kept as 16
flop copies and the copy was added (doc/spec.rst, Top). Before those, the register decode
was mended to refuse an address with `paddr[1:0]` not zero (83b65e9), called
for by a failing test. Later RTL changes need a reason from a report, a
review or a failing test, named in the commit.

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| `hpe_part` | 122.364 x 181.710 | 122.364 x 181.170 | 56.4% of the core (cells, taps and SRAMs; 56.37% by `make check-floorplan-part` on `part-final-10`) |
| `hpe_top` | 511.164 x 429.300 | spine 511.2 x 63.7 between two rows of four partitions | 85% of the die with the partitions, 23.2% of the spine's own core (`top-hold-2`) |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, uniform keys | at least 3.6 rows/cycle | 3.805 | bench `workload`, 53e1fa6 |
| rate, at most two rows per partition and beat: uniform keys with heavier beats redrawn | 4.0 rows/cycle | 4.000 | bench `two_row`, 53e1fa6 |
| rate, at most two rows per partition and beat: two partitions with pointers in step | 4.0 rows/cycle | 3.200, **missed** (`rate_in_step`, the lower of two in-step streams) | bench `pairs`, 83b65e9 |
| rate, at most two rows per partition and beat: pairs to a radix partition drawn anew each beat | 4.0 rows/cycle | 3.087, **missed** (`rate_pairs_spread`, the lowest of 27 windows over nine seeds; 3.106 at the bench's own seed) | bench `pairs`, 835ff95, run `bench-3` |
| latency, last row in to line out | at most 16 cycles | 14 | bench `latency`, 53e1fa6 |
| partition utilization | 56% | 53.6% placed, 56.2% at global route, 56.21% at sign-off of part-final-11 (`make check-floorplan-part`), 56.22% at sign-off of part-final-12 | part-place-11, part-groute-20, part-final-11, part-final-12 |
| partition aspect ratio | at most 1.5:1 | 1.48 (122.4 x 181.2 um core) | part-place-3 |
| top channels between partitions | at most 10 um | 7.236 um (`make check-channels`) | top-place-3, top-final-10 |
| setup at 1.0 GHz, slow corner | slack >= 0 | partition +2.7 ps at sign-off; top -227.2 ps at sign-off (325 endpoints, TNS -19.37 ns), -49.0 ps at TT; the best top so far is `top-final-9` (-83.9 ps, on the partition without the intake tree) | part-final-12, top-final-10 |
| hold, every corner | slack >= 0 | partition -10.1 ps at FF (2 endpoints), met at TT and SS; top -7.5 ps at FF (6 endpoints), met at TT and SS | part-final-12, top-final-10 |
| SLVT share | at most 32% of cells | 4.39% partition, 1.32% top, 3.99% overall (`make check-slvt` on the final databases) | part-final-10, top-final-10 |
| static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.64% (worst rail); top 0.54% VDD, 0.50% VSS (sign-off) | part-final-12, top-final-10 |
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
`shift`, every group with `--record`. Every failing item is in
`signoff/pending` with its figure.

**hpe_part, run `part-final-12`: SIGNOFF FAIL, 26 groups passed.** The
partition built from empty folders (RTL of 109b372) with the global route
stage of 1981e27, whose design repair lifts the scan enable's case and lets
the clock gates go so that the scan enable tree is repaired, and the ECO of
8d91e1b with the capture clock buffer swap (`PART_ECO=vt`;
`runs/part-final-12.rst`). `signoff run signoff/hpe_part.toml --record -j
6`, every group, at commit b1fcace: 26 passed, electrical failed, slack
open. Both are rows of `signoff/pending`.

| class | item | figure |
|---|---|---|
| timing | electrical | 2 pins over the 320 ps slew limit at SS in both modes: `_47217_/A` 335.3 ps and `hold10748/Y` 325.5 ps, on the net of an `HB3xp67` delay cell that the hold repair at the global route put in |
| timing | slack | hold -10.1 ps at FF in both modes (2 of 16,041 endpoints, the worst `u_row_buffer.gen_bank[3].write_data[92]` into its SRAM's `wd_in[28]`), met at TT and SS; setup +2.7 ps at SS |

Against `part-final-11` the clock gates' `SE` pins, reported at 321 ps
against the 320 ps limit at FF for a sign-off of a build from empty folders
at 8d91e1b (a build not repeated here), are within the limit; the two pins above are new, and hold at FF went from
-3.4 to -10.1 ps (-14.3 ps routed, before the capture clock buffer swap).
Routing, LVS, DRC (50 windows), clocks (worst clock slew 46.8 ps), IR drop
(0.64%), power (28.4 mW), bench, coverage, mutants (29 of 30, 20 of 20),
gate-level simulation, equivalence, crossings and RTL match pass. The run
before it, `part-final-11`, was SIGNOFF OPEN on slack alone (hold -3.4 ps
at FF, `runs/part-final-11.rst`).

**hpe_top, run `top-final-10`: SIGNOFF OPEN, 22 checks passed.** The top built again from
its floorplan on the RTL of 83b65e9, its stages up to the detailed route on
the views of the routed partition of `part-route-9` and its ECO rounds
(`TOP_ECO=0`, no change) on those of `part-final-10`
(`runs/top-final-10.rst`). `signoff run signoff/hpe_top.toml --record -j
14`, every group, at commit 86986a3, 1 h 22 min: open on routing, LVS,
slack, clocks, electrical, levels and goals, each a row of
`signoff/pending`. A first run at 35d65f8 (2 h 2 min at `-j 10`) gave the
same, with the faulty spread-pairs figure 3.233. The structure
group passes with only
`apb_penable` left in the allow list for unread inputs, so the mended
register decode reads `apb_paddr[1:0]`.

| class | item | figure |
|---|---|---|
| timing | slack, setup func SS | -227.2 ps, 325 endpoints, TNS -19.37 ns: worst `m_axi_awready` into `u_axi_write.w_lane_select_q[7]`, through three HB3 delay cells of the hold repair at the global route (211.9 ps); output `scan_out[21]` -146.4 ps (13 endpoints); -49.0 ps at TT (14 endpoints), met at FF and in shift |
| timing | slack, hold | -7.5 ps at FF in both modes (6 endpoints, `s_axis_tdata[389]` into `u_stream_in.beat_data[389]`); met at TT and SS |
| timing | electrical | 67 pins over the 320 ps slew limit at SS (worst 531.2 ps), 27 at TT, 21 at FF; 1 pin over the capacitance limit (`hold15638/Y`, 25.7 fF against 23.0 fF) |
| timing | clocks | 55 of 1,692 port registers more than 50 ps from the mean arrival at SS (worst 115.5 ps, `flush_active_q`, late), 54 at TT, 63 at FF; 223 clock pins over 60 ps of slew at TT (worst 244.4 ps, on a 145-pin leaf net of an AXI entry clock gate) |
| layout | routing | 15 router markers: a stream and an AXI pin wire run into a partition's edge (M6, M7), 9 on M3 between signal wires and supply rails in the spine |
| layout | LVS | one short: VDD, `_11833_`, `m_axi_awaddr[34]`, `m_axi_awaddr[35]` |
| project | levels | the partition's own run is not a pass |

Against `top-final-9` (on the partition without the intake tree) setup at
SS is 143.3 ps worse and now misses at TT too, hold at FF 6.9 ps worse,
and port-register skew better at SS (454 to 55 registers) but worse at TT
and FF. The partition's intake tree puts delay cells behind its data input
ports; the hold repair at the global route put in 3,546 cells against
2,733, and its setup fell to -249.5 ps against -80.8 ps
(`runs/top-final-10.rst`). On the worst path the three delay cells hold
the FF hold of other AXI registers on the same logic (+18.6 and +24.7 ps
through them), and without them it would still miss by about 15 ps; why
the repair put in more cells than in `top-final-9` was not analysed.

Passing in the same run: lock, size, design, structure, equivalence, bench, coverage, gate-level simulation, crossings, placement, parasitics, corners, power (235.7 mW at TT), RTL match, grid, macros, mutants, exceptions, constraints, SDC, IR drop (0.54% VDD, 0.50% VSS against 2.25%) and DRC (448 of the die's 2,236 windows). `make check-scan-top` (64 chains, 69,764
flops), `check-slvt` (1.32% top, 3.99% overall), `check-channels`,
`check-withdrawn` (553 files) and `check-handoff` pass on `part-final-10`
with `top-final-10`.

![routed top (`top-final-10`), eight partitions around the spine](runs/hpe_top_final.png)

The four-state run and the partition's scan check were last run on the
placed partition in CI at d6ac9e0, and passed; the partition's floorplan
check passes on `part-final-11` (56.21%).

**Flat timing** (`make check-flat`) on `part-final-10` and
`top-final-10` fails: setup -252.34 ps at SS and -72.59 ps at TT at the
top's endpoints (-227.15 and -48.97 ps with the top alone), -0.5 ps at SS
inside each partition, and hold -1.35 ps at FF inside the partitions
(-0.42 ps alone); hold at FF in the top is met flat (+1.30 ps), where the
top alone misses by 7.48 ps (`runs/top-final-10.rst`). On `part-final-9`
and `top-final-9` it failed on setup at SS (-93.5 ps inside `u_part4`) and
on hold at FF (-0.8 ps in the top); earlier flat runs are in the run
records.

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
| `make eco-part`, `final-part` | extraction and two ECO rounds, each on the extraction of its input, final database, SPEF, GDS and picture. Each round takes out the supply via shapes at router markers. The default, `PART_ECO=vt`, then repairs slew, setup and hold by swaps between LVT and SLVT twins, which keep every wire; `PART_ECO=1`, the repair with new cells, resizing and rerouting of the changed nets that built `part-final-9`, still runs at 399e4a8 but is not used for the current layout; `PART_ECO=0` does only the supply shapes |
| `make views-part` | the final partition's LEF abstract, Liberty (slow, typical, fast, one corner per run) and netlist, which the top's ECO, sign-off, flat timing and the hand-off read; the top's stages read the same views of the routed partition on its own extraction (`build/hpe_part/views_routed`, built when a top stage needs them), so that the top can be built while the partition's ECO runs |
| `make place-top`, `cts-top`, `route-top`, `final-top` | `hpe_top` through placement, the column clock trunk and hold, column balance on the global route, global route with repair (weak drivers of nets over 60 um buffered first), hold repair at global route on the fast corner, detailed route, extraction, the ECO on the routed top in two rounds (the default, `TOP_ECO=0`, keeps the route as it is; `TOP_ECO=1`: port registers on the routed clock, slew and setup at SS, then hold at FF, with rerouting, not used since its detailed route did not converge in `top-eco-2`; `TOP_ECO=vt`: swaps between LVT and SLVT twins for slew and setup at SS, no rerouting, not yet run on a routed top), final database and GDS |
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
placed partition's abstract, and `check_withdrawn`. On a clean clone of
3c58ff9 with an empty HOME it passed in 47 minutes on this machine, beside
the partition's sign-off. Coverage there
is 99.3% of lines and 98.6% of branches, and the mutation run catches 28 of
30 mutants over all modules and 18 of 20 in control logic. On the RTL with
the select and reset copies (`signoff run signoff/hpe_top.toml --only
lock,coverage,mutants`, outside CI), and again on the reset copy's own chain
of 8155e20 (`--only lock,design,bench,coverage,mutants`), coverage is the
same and the run catches 29 of 30 and 18 of 20, with the same survivors. Its three survivors were each tried against the bench
by hand, on the RTL before the copies, and are equivalent at the ports: the clock edge of the port-enable
synchroniser's second stage (every signal it gates comes from a flop still
held by the core reset), a restart of the flush walk while it walks (no
second `bc_last` can reach a walking partition), and the reset of the top's
flush-issue flag `last_issued_q` (the flush completion also needs every partition's
`flush_done`, which a core reset clears). The fourth survivor of the draw
before the copies, a constant in the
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
  `rate_in_step`, bench at 83b65e9) and on pairs to a radix partition drawn
  anew each beat (3.087 at the lowest of nine seeds, `rate_pairs_spread`,
  run `bench-3` at 835ff95). Every drain there misses
  the write-back register, and the four banks and the table port are loaded
  exactly to their limit (specification, Rate, Pointers in step). No change
  to the architecture has been made for it. Both goals are in
  `signoff/pending`.
- Layout of the current RTL: the partition's RTL is that of
  `part-final-12`. The top was last laid out and signed off on the RTL of
  83b65e9 (`top-final-10`, on the views of `part-final-10`); the merge bus
  select and reset copies of 20ed13b and the reset copy's own chain of
  8155e20 have been through the bench, coverage, mutation and four-state
  runs and the top's synthesis, and the crossings group passes on the
  synthesized netlist of 8155e20 (read into a scratch database; it fails
  there on the netlist of 8d91e1b, as reported for its final netlist), but
  not through a layout or the top's sign-off. The build folders were empty
  at the start of `part-final-12`'s build, and the top's stages take more
  than the rest of that working session after the partition's route, so
  the record in `runs/signoff.csv` for the top is still that of
  `top-final-10`; its figures on the current RTL (excepted endpoints, hold
  slack and the rest) are unknown, and `signoff/pending` lists the record
  group. The top's hold repair at the global route ran with
  `flow/eco_nets.tcl` before 399e4a8 appended the Vt swap procedures, which
  it does not call; its database was marked current by file date rather
  than built again (`runs/top-final-10.rst`), so a build from empty folders
  runs that stage once more, and its result has not been compared.
- Top setup at SS: -227.2 ps in `top-final-10` (325 endpoints, TNS
  -19.37 ns), also -49.0 ps at TT; the worst path runs from `m_axi_awready`
  through three delay cells of the hold repair at the global route into
  the AXI lane select, and output `scan_out[21]` misses by 146.4 ps. Of
  the 338 failing endpoints, 226 start at the AXI stage's source select
  and 44 at the core reset synchroniser, and on both 170 to 180 ps of the
  cycle go to clock skew between launch and capture, beside delay cells of
  the hold repair (`runs/top-final-10.rst`). Both start points sit on
  column 2's ungated clock tree, and the column balance stage's early
  launch had moved two registers onto that tree's root nets, which took
  setup at the global route from -159.2 to -239.3 ps in one step. From
  9eb7ce2 the flow has no early launch; the stages from the column balance
  on have not been run with that change, so `top-final-10` is still the
  top of record, made with it. From 20ed13b the RTL keeps the merge bus
  select in 16 flop copies, and drives the clock gate enables from a
  second reset synchroniser chain (its own chain from 8155e20), so that
  neither start point needs a deep buffer tree; neither change has been
  laid out. The
  best so far, -83.9 ps, is `top-final-9`, on the partition without the
  intake tree; four attempts before it are recorded there. The top's ECO can
  now swap cells to SLVT without routing (`TOP_ECO=vt`), which has not been
  run.
- Top hold: -7.5 ps at FF (`top-final-10`, 6 endpoints, stream inputs
  into the stream input register); the hold repair at the global route
  times the fast corner alone with scaled late delays.
- Top slew: 67 pins at SS, 27 at TT, 21 at FF, and 1 capacitance pin
  (`top-final-10`; 63 at SS in `top-final-9`). Four attempts recorded up
  to `top-final-9`.
- Top clock: 55 port registers more than 50 ps from the mean at SS, 54 at
  TT and 63 at FF (`top-final-10`, worst `flush_active_q` 115.5 ps late;
  454, 1 and 0 in `top-final-9`). 223 clock pins over 60 ps of slew at TT,
  the worst (244.4 ps) on a 145-pin leaf net of an AXI entry clock gate.
  The moves on the routed clock (`top-eco-3`) could not be routed.
- Top routing: the detailed route ended after its 20th round with 15
  markers (`top-final-10`): a stream and an AXI pin wire run into the edge
  of a partition, and 9 markers lie on M3 between signal wires and the
  supply rails in the spine; LVS finds one short (VDD, `_11833_`,
  `m_axi_awaddr[34]`, `m_axi_awaddr[35]`). `top-final-9` routed with none.
- Partition timing and slew (`part-final-12`): hold -10.1 ps at FF, 2
  endpoints, the worst from `u_row_buffer.gen_bank[3].write_data[92]` into
  its SRAM's `wd_in[28]`, through one LVT inverter. Neither the LVT
  register nor the inverter has a slower twin in the flow's libraries, so
  the Vt-swap ECO cannot repair it by a data cell; it swapped the capture
  clock buffer `clkbuf_leaf_26_clk` to SLVT, from -14.3 to -10.1 ps. Two
  pins miss the slew limit at SS (`_47217_/A` 335.3 ps, `hold10748/Y`
  325.5 ps) on the net of a delay cell of the hold repair at the global
  route, which the ECO swapped to SLVT. Both misses need new or larger
  cells, so the ECO that routes again (`PART_ECO=1`) or a change at the
  global route; neither was run. A second design repair right after the
  hold repair at the global route was tried (a build stopped in its global
  route, not committed) and changed nothing: the delay cells' nets get
  their global route only at the stage's incremental route after it. On
  the global route database, with its own parasitics, `_47217_/A` reads
  459 ps at SS (LVT delay cell). A design repair after that incremental
  route, with the same margins, found 10 slew misses and put in 15
  buffers on 8 nets, with setup (+10.9 ps) and hold (-7.4 ps) at the
  global route unchanged; that build was in its detailed route when this
  record was written, and the change is not committed. In `part-final-11` (before 1981e27),
  hold was -3.4 ps and no pin missed the slew limit; 1981e27's repair of
  the scan enable tree put in 5 more buffers and the hold repair's
  result moved with it (-0.8 to -7.4 ps at the global route).
- Hand-off timing model of the top (`make handoff` on `top-final-9`): at
  FF its `clk` latency gives a maximum of 194.0 ps below its own minimum
  of 304.5 ps, and at TT the maximum fall is below the minimum; flat
  timing reads 319.0 to 455.2 ps at FF. The Liberty writer's clock paths
  have not been traced (`doc/handoff.rst`, Clocks). `make handoff` and `check-handoff` ran again on
  `part-final-10` and `top-final-10` and passed; the clock latency of that
  model was not read again.
- Partition repeatability: two builds from empty folders here agree from
  synthesis to the global route (three cells mirrored differently at
  placement, reset by the tree stage), and both repeat `part-groute-12`
  (-101.1 ps). `part-groute-11` (-4.6 ps) parted at or before placement on
  the earlier machine, whose databases are not kept; the tool binaries and
  platform scripts are in no stamp (`runs/part-route-8.rst`).
- Partition ECO: the stage (`PART_ECO=vt`, 399e4a8) repairs by swaps
  between LVT and SLVT twins and routes nothing (`runs/part-final-10.rst`).
  The repair with new cells and rerouting (`PART_ECO=1`) built
  `part-final-9`; on the partition with the intake tree its detailed route
  passed over the whole block at about 26 minutes a pass and stopped twice
  on DRT-1231 (`part-eco-7`, `runs/part-route-9.rst`), and it was not used.
  Without it the partition has no clock port buffer, which the full ECO
  adds because flat timing read hold inside a partition 9 to 12 ps worse
  without it.
- Partition views: `top-final-7` was built and signed off on the views of
  `part-final-9` (each corner in a session of its own, the SPEF read
  before the SDC). `make` writes the views again whenever the partition's
  final database changes, and every top stage then runs again from the
  floorplan.
- Partition stamps carry `NUM_CORES`, so a make call with another value
  builds the partition again from the floorplan. That happened once in this
  work, in a scratch folder, and was stopped before placement.
- Mutants: the top's mutation run catches 28 of 30 and 18 of 20, in the
  sign-off of `top-final-10` and in CI at 3c58ff9, with the four survivors
  above, and 29 of 30 and 18 of 20 on the RTL with the select and reset
  copies, whose draw holds three of them.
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
  in the detailed route. Its Vt-swap ECO then took about 20 minutes for
  both rounds with their extractions, and sign-off 62 minutes at `-j 6`.
  The top's stages start from the routed partition's views and ran beside
  it: global route 59 minutes, hold repair at the global route 27, detailed
  route 2 h 35 min (20 rounds, the later ones on one thread), extraction,
  ECO rounds and final database about 13 minutes, and sign-off 1 h 22 min
  at `-j 14` alone on the machine, 2 h 2 min at `-j 10` beside flat timing
  (`top-final-10`).
- Flat timing on `part-final-10` and `top-final-10` fails on setup at SS
  and TT in the top and on hold at FF inside the partitions (-1.35 ps, 0.4
  to 0.9 ps worse than the partition alone, without the clock port buffer
  that the Vt-swap ECO does not add; above).
- Coverage of the top bench was last measured in CI at 99.3% of lines and
  98.6% of branches; the partition's run measured 100% of both.
