Partition with the second design repair and the hold endpoint mend
==================================================================

Runs ``part-groute-22``, ``part-route-12``, ``part-eco-11`` and
``part-final-13``: ``make final-part NUM_CORES=12`` (``PART_ECO=vt``, the
default) from an empty build folder on a new machine, partition RTL of
109b372, stage scripts of commit 429f6df: the global route stage with a
second design repair on the routed wires of every net after the hold
repair's delay cells, and a delay cell at each hold endpoint left under the
hold margin (``flow/hpe_part/groute.tcl``, ``mend_hold_endpoints`` in
``flow/eco_nets.tcl``); the clock tree stage's leaf buffer move as a shared
procedure (``flow/clock_leaves.tcl``), unchanged in effect. Then
``signoff run signoff/hpe_part.toml --record -j 10`` on its final database
at commit 429f6df.

This machine has 15 cores at 2.0 GHz; every stage took about twice as long
as on the machine of ``part-final-12``.

Stages
------

Setup in ps at SS, hold at FF. Synthesis, placement and the clock tree
repeat ``part-place-11`` and ``part-cts-15`` figure for figure (placement
-2.8 / -2.8 / -10.9 ps at 53.56%, clock tree -0.1 / +7.7 ps at 55.71%, 13
leaf buffers moved). Before its repair the global route read -52.7 ps
(TNS -16,806.3 ps) and hold -26.1 ps, against -53.0 ps, -17,246.8 ps and
-27.1 ps in ``part-groute-20``. The route row is the ECO stage's first
line on the routed block's extraction, with both corners loaded. Stage
times are wall clock; the global route and the detailed route shared the
machine with a CI run (nice 19) and, from 08:06, a top trial at 4 threads.

============== ============================= ======= ========= ====== ============
run            figure                        setup   TNS (ps)  hold   time
============== ============================= ======= ========= ====== ============
part-groute-22 after both repairs            +7.2    0         +12.0  45 min
part-route-12  routed, 10 router markers     +0.8    0         +3.2   1 h 59 min
part-eco-11    after the Vt swaps            +15.0   0         +3.2   7 min
part-final-13  sign-off                      -1.7    -2.6      +3.2   --
============== ============================= ======= ========= ====== ============

- The first design repair found 124 slew misses and put in 180 buffers on
  106 nets, as in ``part-groute-20``. The setup repair left +17.3 ps on
  its own estimate, and the hold repair put in 661 delay cells (642 in
  ``part-groute-20``) and reached its 12 ps margin.
- The second design repair, on the routed wires of every net after the
  delay cells' incremental route, found 4 slew misses against its 20%
  margin and put in 6 buffers on 3 nets. The stage's own count of pins
  over the 320 ps limit (``report_check_types -max_slew``) was 0 before
  and after it.
- The hold endpoint mend put a delay cell at 6 endpoints under 12 ps at FF
  and left none: ``wd_in[28]`` of bank 3's payload SRAM from -0.9 to
  +18.6 ps with an ``HB3xp67``, ``wd_in[39]``, ``wd_in[40]`` and
  ``wd_in[33]`` of the same SRAM, ``u_table.access_index[2]`` and one scan
  input of the line FIFO, each with an ``HB1xp67``.
- The detailed route took 1 h 55 min 21 s of router time at 12 threads
  and left 10 markers (5 metal spacing, 5 shorts). The ECO took out the 40
  supply via shapes at the 11 nets at them, swapped 19 cells on setup
  paths to SLVT and no slew driver; its second round changed nothing, and
  the reconnect stage found no open net.

Sign-off
--------

``signoff run signoff/hpe_part.toml --record -j 10``, every group, at
commit 429f6df, 35 minutes: SIGNOFF FAIL, 26 groups passed. Electrical
passes every item and fails only because the row of ``signoff/pending``
written for ``part-final-12`` has nothing left under it; slack is open on
setup at SS alone, under the same row's key.

=============================== ============================ ============================
figure                          ``part-final-12``            ``part-final-13``
=============================== ============================ ============================
setup, SS / TT / FF             +2.7 / +103.1 / +142.8 ps    -1.7 / +85.9 / +127.2 ps
hold, FF / SS / TT              -10.1 / +10.6 / +17.0 ps     +3.2 / +11.0 / +16.5 ps
pins over the 320 ps slew limit 2 at SS, both modes          none (worst 285.6 ps at SS)
register clock pins over 60 ps  none (worst slew 46.8 ps)    none (worst slew 40.3 ps)
clock skew, latency at SS       100.4 ps, 303.5 ps           100.6 ps, 303.0 ps
IR drop, power at TT            0.64%, 28.40 mW              0.63%, 28.39 mW
cells placed, utilization       39,738, 56.22%               39,776, 56.24%
wire                            448,088 um                   448,225 um
=============================== ============================ ============================

- Hold passes at every corner in both modes: +3.2 ps at FF, the worst from
  ``u_row_buffer.gen_bank[3].write_data[66]`` into its SRAM's ``wd_in[2]``;
  the SRAM input that missed by 10.1 ps in ``part-final-12`` has its own
  delay cell.
- Electrical passes at every corner in both modes: no pin over the slew or
  capacitance limit.
- Setup misses at SS in ``func`` by 1.7 ps on 3 of 16,041 endpoints (TNS
  -2.6 ps): the input ``ln_ready`` into the enable of line FIFO entry 1's
  clock gate (``u_line_fifo.gen_entry[1].u_entry_gate.u_icg/ENA``). The
  input is timed from the reference register
  ``u_skid.gen_row[3].row[51]``, clocked at 331.3 ps, 550 ps before its
  arrival at the pin, and the gate is clocked at 150.1 ps; every data cell
  on the path is already SLVT. The ECO read +15.0 ps at SS on the same
  wires. It read the SDC before the extraction, and the SDC picks the
  reference register (``at_mean_arrival``) on the wires loaded when it is
  read: on the final database, a session of the slow corner alone gave
  +15.0 ps with the SDC first (reference
  ``u_flush.gen_group[5].gen_member[0].tail[0]``, clocked at 314.6 ps) and
  -1.7 ps with the SPEF first, sign-off's figure; with both corners loaded
  and the SPEF first it gave +0.8 ps. Setup passes at TT and FF and in
  ``shift``.
- The ECO stage reads the SPEF ahead of the SDC since 7ffb291. Run again
  that way on ``part-route-12``'s database into a scratch stage, its first
  round read -13.4 ps at SS in place of +0.8 ps and swapped 55 cells to
  SLVT in place of 19, to +0.8 ps; it was not taken further.

Every other group passes: routing (no marker), LVS, DRC (50 windows),
clocks, IR drop, power, bench, coverage, mutants (29 of 30, 20 of 20, the
same survivor 11), gate-level simulation, equivalence, crossings,
exceptions and SDC. The record group wrote 26 figures to the run's copy of
``runs/signoff.csv``, which is not committed: ``part-final-13`` is not the
partition of record, since no top has been laid out on it yet.
