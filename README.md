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

**Status: not signed off.** Both levels are laid out on the current RTL.
The partition of record, `part-final-12`, is SIGNOFF OPEN: two pins over
the slew limit at SS on the net of a hold delay cell, and hold -10.1 ps at
FF on one SRAM data input; setup, clock slew and every other group pass.
The top of record, `top-final-11`, laid out on the RTL of 8155e20 and on
`part-final-12`, is SIGNOFF OPEN: it misses setup by 76.2 ps at SS and
hold at every corner (by 30.5 ps at SS), has 73 slew pins at SS, and
misses port-register skew and clock slew; routing, LVS and DRC pass. The
rate with two rows per partition and beat misses the 4.0 rows per cycle target on two stream kinds. What
is open is listed in `signoff/pending` and under "Open items".

A partition laid out since with the global route stage of 429f6df,
`part-final-13`, passes hold and slew at every corner but misses setup by
1.7 ps at SS on 3 endpoints (`runs/part-final-13.rst`). No top has been
laid out on it, so it is not the partition of record. The last finished
layouts are the partition of commit 429f6df (`part-final-13`) and the top
of commit 6804d32 (`top-final-11`, on `part-final-12`).

## RTL freeze

The partition's RTL has not changed since 109b372 and the top's since
8155e20 (the core reset synchroniser's second chain for the clock gate
enables, HPE specification, Top). A later RTL change needs a reason from a
report, a review or a failing test, named in the commit.

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| `hpe_part` | 122.364 x 181.710 | 122.364 x 181.170 | 56.22% of the core (cells, taps and SRAMs, sign-off of `part-final-12`) |
| `hpe_top` | 511.164 x 429.300 | spine 511.2 x 63.7 between two rows of four partitions | 85% of the die with the partitions, 23.2% of the spine's own core (`top-hold-2`) |

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained rate, uniform keys | at least 3.6 rows/cycle | 3.805 | bench `workload`, 53e1fa6 |
| rate, at most two rows per partition and beat: uniform keys with heavier beats redrawn | 4.0 rows/cycle | 4.000 | bench `two_row`, 53e1fa6 |
| rate, at most two rows per partition and beat: two partitions with pointers in step | 4.0 rows/cycle | 3.200, **missed** (`rate_in_step`, the lower of two in-step streams) | bench `pairs`, 83b65e9 |
| rate, at most two rows per partition and beat: pairs to a radix partition drawn anew each beat | 4.0 rows/cycle | 3.087, **missed** (`rate_pairs_spread`, the lowest of 27 windows over nine seeds; 3.106 at the bench's own seed) | bench `pairs`, 835ff95, run `bench-3` |
| latency, last row in to line out | at most 16 cycles | 14 | bench `latency`, 53e1fa6 |
| partition utilization | 56% | 53.6% placed, 56.2% at global route, 56.22% at sign-off | part-place-11, part-groute-20, part-final-12 |
| partition aspect ratio | at most 1.5:1 | 1.48 (122.4 x 181.2 um core) | part-place-3 |
| top channels between partitions | at most 10 um | 7.236 um (`make check-channels` on the placed top) | top-final-11 |
| setup at 1.0 GHz, slow corner | slack >= 0 | partition +2.7 ps at sign-off; top -76.2 ps at sign-off (35 endpoints, TNS -1.52 ns), output `scan_out[21]` -63.2 ps, met at TT and FF | part-final-12, top-final-11 |
| hold, every corner | slack >= 0 | partition -10.1 ps at FF (2 endpoints), met at TT and SS; top -30.5 ps at SS, -24.0 ps at TT, -23.3 ps at FF (169 endpoints at FF) | part-final-12, top-final-11 |
| SLVT share | at most 32% of cells | 4.12% partition, 1.36% top, 3.75% overall (`make check-slvt` on the final databases) | part-final-12, top-final-11 |
| static IR drop | 3% per rail (0.75% partition, 2.25% top) | partition 0.64% (worst rail); top 0.54% VDD, 0.50% VSS (sign-off) | part-final-12, top-final-11 |
| no `fakeram_256x128` | none in any netlist, DEF or GDS | none (`make check-withdrawn`, 97 files of the build of `top-final-11`, and in CI) | top-final-11 |
| cells | about 20,000 a partition, 16,000 top | 35,806 a partition and 29,553 top at synthesis; without buffers and ties 30,992 and 26,925, which sign-off's size group passes against 1.5 times the limits' 40,000 and 32,000 | part-final-12, top-final-11 |

Bench figures are from `signoff run signoff/hpe_top.toml --only bench`. The
cell counts are about 1.8 times the plan's, and the run records in `runs/`
say where they come from. `LINE_FIFO_DEPTH` is 3: depth 2 would
save about 1,500 cells a partition and drop the pairs stream to 3.2 rows per
cycle.

## Sign-off results

Each run below is `signoff run` on the final databases in `func` and
`shift`, every group. Every failing item is in `signoff/pending` with its
figure.

**hpe_part, run `part-final-12`: SIGNOFF OPEN, 27 groups passed.** The
partition built from empty folders on the RTL of 109b372, with the stage
scripts of 1981e27 and the ECO of 8d91e1b (`PART_ECO=vt`;
`runs/part-final-12.rst`). `signoff run signoff/hpe_part.toml --record -j
6`, every group, at commit b1fcace, wrote its record, and was SIGNOFF FAIL
only because its slew item was not yet listed. Built again from empty
folders on a new machine and signed off at commit 6804d32 (`-j 4`,
without `--record`), it gave the same figures, its record group passed
28 of 28 against that record, and the verdict is SIGNOFF OPEN: 27 groups
passed, electrical and slack open, both rows of `signoff/pending`.

| class | item | figure |
|---|---|---|
| timing | electrical | 2 pins over the 320 ps slew limit at SS in both modes: `_47217_/A` 335.3 ps and `hold10748/Y` 325.5 ps, on the net of an `HB3xp67` delay cell that the hold repair at the global route put in |
| timing | slack | hold -10.1 ps at FF in both modes (2 of 16,041 endpoints, the worst `u_row_buffer.gen_bank[3].write_data[92]` into its SRAM's `wd_in[28]`), met at TT and SS; setup +2.7 ps at SS |

Routing, LVS, DRC (50 windows), clocks (worst clock slew 46.8 ps), IR drop
(0.64%), power (28.4 mW), bench, coverage, mutants (29 of 30, 20 of 20),
gate-level simulation, equivalence, crossings and RTL match pass.

**hpe_top, run `top-final-11`: SIGNOFF OPEN, 24 groups passed.** The top
laid out on the RTL of 8155e20 and on the partition of `part-final-12`, built from
empty folders at commit 6804d32 with the ECO's Vt swaps (`TOP_ECO=vt`;
`runs/top-final-11.rst`). `signoff run signoff/hpe_top.toml --record -j
13`, every group, at commit 6804d32, 47 min: open on slack, clocks,
electrical, levels and goals, each a row of `signoff/pending`.

| class | item | figure |
|---|---|---|
| timing | slack, setup | -76.2 ps at SS in `func` (35 of 22,583 endpoints, TNS -1.52 ns): worst `m_axi_wready` into `u_axi_write.w_lane_select_q[3]`, an input timed from the reference register (clocked at 647.9 ps) into a register clocked at 532.0 ps, through 13 SLVT cells (401 ps) and no delay cell; output `scan_out[21]` -63.2 ps at SS (8 of 713 output endpoints, from `u_part3`); met at TT and FF and in `shift` |
| timing | slack, hold | -30.5 ps at SS, -24.0 ps at TT, -23.3 ps at FF, in both modes (114, 112 and 169 endpoints; at FF 139 of them stream inputs into `u_stream_in.beat_data`, worst `s_axis_tdata[321]`) |
| timing | electrical | 73 pins over the 320 ps slew limit at SS in both modes (worst `_40080_/A2` 504.5 ps, driven by the delay cell `hold15588`), 43 at TT and 33 at FF (worst `_32516_/B` 436.2 ps at TT); 1 pin over the capacitance limit at every corner (`hold15588/Y`, 29.2 fF against 23.0 fF) |
| timing | clocks | 72 of 1,721 port registers more than 50 ps from the mean arrival at SS (worst `u_axi_write.w_lane_select_q[31]`, 72.2 ps after the mean of 606.3 ps), 25 at TT and 15 at FF; 86 of 8,708 clock pins over 60 ps of slew at TT (worst `u_axi_write.entry0_q[88]`, 131.6 ps) |
| project | levels | the partition's own run is not a pass |
| project | goals | rates 3.200 (in step) and 3.106 (pairs drawn anew) against 4.0 rows per cycle |

Passing in the same run: lock, size, design, structure (only `apb_penable`
in the allow list for unread inputs), equivalence, bench, coverage, gate-level
simulation (every test, `test=flush` among them, from four initial states on
the final netlist), crossings (`reset/rst_n` among them), placement,
parasitics, corners, power (235.5 mW at TT), RTL match, grid, macros, mutants,
exceptions, constraints, SDC, routing (no marker), LVS, IR drop (0.54% VDD,
0.50% VSS against 2.25%) and DRC (448 of the die's 2,236 windows). The record
group wrote the run's 27 figures to `runs/signoff.csv`. On the same
databases `make check-scan-top` (64 chains, 69,794 flops), `check-slvt`
(on the final databases: 4.12% partition, 1.36% top, 3.75% overall),
`check-channels`, `check-withdrawn` (97 files), `make handoff` and
`check-handoff` pass.

![routed top (`top-final-11`), eight partitions around the spine](runs/hpe_top_final.png)

The four-state run and the partition's scan check run in CI (`make ci`,
passed on a clean clone of 6804d32); the partition's floorplan check passes
there on the placed partition.

**Flat timing** (`make check-flat`) has not been run on `part-final-12`
with `top-final-11`, so no flat figure is measured on the layout of
record. Its last run, on `part-final-10` and `top-final-10`, failed on
setup at the top's endpoints (-252.34 ps at SS) and on hold at FF inside
the partitions (-1.35 ps) (`runs/top-final-10.rst`).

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
| `make cts-part`, `groute-part`, `route-part` | the partition's clock tree, global route and detailed route. The global route stage repairs slew, setup and hold, routes the new cells' nets, then repairs slew again on every net's routed wires and puts a delay cell of its own at each hold endpoint left under the 12 ps margin at FF (since 429f6df; run in `part-final-13`) |
| `make eco-part`, `final-part` | extraction and two ECO rounds, each on the extraction of its input (read ahead of the SDC since 7ffb291), final database, SPEF, GDS and picture. Each round takes out the supply via shapes at router markers. The default, `PART_ECO=vt`, then repairs slew, setup and hold by swaps between LVT and SLVT twins, which keep every wire; `PART_ECO=1`, the repair with new cells, resizing and rerouting of the changed nets that built `part-final-9`, still runs at 399e4a8 but is not used for the current layout; `PART_ECO=0` does only the supply shapes |
| `make views-part` | the final partition's LEF abstract, Liberty (slow, typical, fast, one corner per run) and netlist, which the top's ECO, sign-off, flat timing and the hand-off read; the top's stages read the same views of the routed partition on its own extraction (`build/hpe_part/views_routed`, built when a top stage needs them), so that the top can be built while the partition's ECO runs |
| `make place-top`, `cts-top`, `route-top`, `final-top` | `hpe_top` through placement, the column clock trunk (leaf buffers moved among their registers since 429f6df) and hold, column balance on the global route, global route with repair (weak drivers of nets over 60 um buffered first), hold repair at global route on the fast corner followed by a design repair on every net's global route and a delay cell at each hold endpoint left under 10 ps, detailed route, extraction, the ECO on the routed top in two rounds, each a session of one corner that reads the extraction ahead of the SDC (since 7ffb291) (the default, `TOP_ECO=hold`: the Vt swaps of `TOP_ECO=vt`, then a delay cell at each hold endpoint under 20 ps, at SS in the first round and at FF in the second, and a route of their nets, not yet run on a routed top; `TOP_ECO=vt`: swaps between LVT and SLVT twins for slew and setup at SS, no rerouting, which built `top-final-11` and still runs; `TOP_ECO=0` keeps the route as it is; `TOP_ECO=1`: port registers on the routed clock, slew and setup at SS, then hold at FF, with rerouting, which ran at 0de4441 on an earlier top and was not used, since its detailed route did not converge (`top-eco-2`, `top-eco-3`), and has not been run on the current scripts), final database and GDS |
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
6804d32 with an empty HOME it passed in 27 minutes on this machine.
Coverage on the RTL of 8155e20 is 99.3% of lines and 98.6% of branches,
and the mutation run catches 29 of 30 mutants over all modules and 18 of
20 in control logic. Its three survivors were each tried against the bench
by hand, on the RTL before 20ed13b, and are equivalent at the ports: the
clock edge of the port-enable synchroniser's second stage (every signal it
gates comes from a flop still held by the core reset), a restart of the
flush walk while it walks (no second `bc_last` can reach a walking
partition), and the reset of the top's flush-issue flag `last_issued_q`
(the flush completion also needs every partition's `flush_done`, which a
core reset clears). A mutant of an earlier draw that survived, a constant
in the column-2 line node's second grant, changes only the idle class's
test of the south input, which is reached only when north is idle and
unmasked and then wins the pick. `yosys -s
tests/cases/mutant_line_node/equiv.ys` proves the mutated node equal to
`rtl/hpe_line_node.v` (2,834 cells proven), and `control.ys`, the same
flip in the active class, fails with two cells unproven. The whole bench
also gave the same port trace with and without it.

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
  run `bench-3` at 835ff95). Every drain there misses the write-back
  register, and the four banks and the table port are loaded exactly to
  their limit (HPE specification, Rate, Pointers in step). No change to the
  architecture has been made for it. Both goals are in `signoff/pending`.
- Top setup (`top-final-11`): -76.2 ps at SS (35 endpoints, TNS -1.52 ns), 28 of the endpoints from the AXI inputs into the AXI write stage (worst `m_axi_wready` into `u_axi_write.w_lane_select_q[3]`, whose capture register is clocked 115.9 ps before the reference register that times the input), and `scan_out[21]` -63.2 ps; met at TT and FF. The
  hold repair at the global route left setup there at -93.9 ps; the
  routed top read -216.3 ps, and the Vt-swap ECO (`TOP_ECO=vt`) swapped
  265 cells to SLVT for setup and slew, to -97.5 ps on its own estimate.
  The ECO that adds and resizes cells and routes again (`TOP_ECO=1`) did
  not converge in its detailed route on an earlier top (`top-eco-2`) and
  was not run.
- Top hold (`top-final-11`): missed at every corner: -30.5 ps at SS, -24.0 ps at TT and -23.3 ps at FF (169 endpoints at FF, 139 of them stream inputs into `u_stream_in.beat_data`; the AXI inputs miss by up to 11.8 ps at FF). The hold repair at the global
  route read +10.1 ps on its own estimate and the routed top -14.7 ps at
  FF; the Vt-swap ECO repairs no hold. Since 429f6df the ECO's default
  (`TOP_ECO=hold`) puts a delay cell at each hold endpoint under 20 ps on
  the routed top's extraction, at SS and at FF, and routes their nets; it
  has not been run on a routed top.
- Top slew and clocks (`top-final-11`): 73 pins over the slew limit at SS, 43 at TT and 33 at FF, the worst two on the net of the delay cell `hold15588` of the hold repair at the global route, which is also over the capacitance limit; the ECO swapped 38 slew drivers to SLVT and adds no buffer. 72 of 1,721 port registers more than 50 ps from the mean clock arrival at SS (worst 72.2 ps, late, in the AXI lane select), 25 at TT and 15 at FF; 86 of 8,708 clock pins over 60 ps of slew at TT (worst 131.6 ps). The
  routed clock was not edited. Since 429f6df the hold stage repairs slew
  again on every net's global route after its delay cells, at a 60% margin
  at FF: in the trial `top-ghold-14` (on the partition's global route
  views) its count of pins over the limit at FF went from 12 to 7, and the
  7 left were not read out. The clock tree stage moves leaf buffers among
  their registers, 2 in that trial; whether either mends the clock slew or
  the port-register skew has not been measured, and `scan_out[21]` has no
  mend.
- Hand-off timing model of the top: in the Liberty of `top-final-11` (`make handoff`), the `clk` latency at TT and FF gives a maximum (253.8 and 225.1 ps, rise) more than 160 ps below the port registers' mean arrival that sign-off measured (465.6 and 387.5 ps), and at FF its minimum fall (344.2 ps) lies above its maximum fall (248.2 ps). The Liberty writer's clock paths have not been traced (hand-off note, Clocks).
- Partition slew and hold (`part-final-12`, of record): two pins miss the
  slew limit at SS (`_47217_/A` 335.3 ps, `hold10748/Y` 325.5 ps) on the
  net of a delay cell of the hold repair at the global route, whose net was
  routed only after the stage's design repair, and hold misses by 10.1 ps
  at FF on 2 endpoints, the worst into bank 3's SRAM `wd_in[28]`, which
  the repair had left at -7.4 ps. Since 429f6df the global route stage
  repairs slew again on the routed wires of every net and puts a delay
  cell at each hold endpoint left under its margin. `part-final-13`, laid
  out with that stage, passes slew (worst 285.6 ps at SS) and hold (+3.2
  ps at FF) at every corner in both modes, and misses setup at SS by 1.7
  ps on 3 endpoints: `ln_ready` into line FIFO entry 1's clock gate
  enable, timed from a reference register clocked 181 ps after the gate,
  with every data cell already SLVT. The ECO read +15.0 ps there, since it
  read the SDC before the extraction and the SDC picks the register that
  times the port budgets (`at_mean_arrival`) on the wires loaded when it
  is read; read after the extraction with the slow corner alone, the
  same database gives sign-off's -1.7 ps. The ECO stages of both levels
  read the extraction first since 7ffb291; the stages before the
  detailed route still read the SDC before their parasitics, so their
  repairs time the port budgets from a register picked on other wires
  than sign-off's, and none of them has been changed for it. The rows
  of `signoff/pending` stay with `part-final-12` until a top is laid out
  on the new partition.
- Partition repeatability: `part-final-12` was built from empty folders
  on two machines, at 109b372 and again at 6804d32 (with the same stage
  scripts), and the second build gave the first's figures at every stage
  and at sign-off, where its record group passed. The tool binaries and
  platform scripts are in no stamp (`runs/part-route-8.rst`).
- Partition ECO: the default (`PART_ECO=vt`) repairs by swaps between LVT
  and SLVT twins and routes nothing. The repair with new cells and
  rerouting (`PART_ECO=1`) stopped twice on DRT-1231 on the partition with
  the intake tree (`part-eco-7`, `runs/part-route-9.rst`), so the
  partition has no clock port buffer, which that repair adds.
- Partition stamps carry `NUM_CORES`, so a make call with another value
  builds the partition again from the floorplan.
- Mutants: the top's run in the sign-off of `top-final-11` catches 29 of 30 over all modules and 18 of 20 in control logic, with the three survivors named under "Test command". The partition's run catches 29 of 30 and 20 of 20.
  Its survivor, an inverted clock at deferral slot 3's clock gate, makes
  the slot load half a cycle early while it is still free. Every reader of
  the slot is masked by its valid bit until the next rising edge, so it
  differs at the ports only with `scan_en` high during traffic. A formal
  comparison of the row buffer with and without the change (SymbiYosys,
  `abc pdr`, `scan_en` held at 0) proved them equal, and the same setup
  with `scan_en` at 1 found the difference. That script is not in the
  repository.
- `make signoff` has not run in one piece; its parts take more than one
  working session. On a machine of 15 cores at 2.0 GHz, `part-final-13`
  took about 3 h 15 min from empty folders to its final database (1 h 59
  min of it in the detailed route) and its sign-off 35 minutes at `-j 10`.
  On the machine of `part-final-12` and `top-final-11`, from empty build
  folders on 12 threads, the partition
  took 1 h 34 min to its final database (51 min of it in the detailed
  route) and its sign-off 35 minutes at `-j 4`, and the top took 2 h 13 min to its final database (39 min of it in the detailed route) and its sign-off 47 minutes at `-j 13`
  (the second build of `top-final-11`).
- Flat timing (`make check-flat`, about 55 minutes after both sign-offs)
  has not been run on `part-final-12` with `top-final-11`.
