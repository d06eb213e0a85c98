Partition from empty folders with the scan enable repaired at the global route
==============================================================================

Runs ``part-groute-20``, ``part-route-11``, ``part-eco-10`` and
``part-final-12``: ``make final-part NUM_CORES=12 PART_ECO=vt`` from an empty
build folder (partition RTL of 109b372), with the global route stage of
commit 1981e27 (the scan enable's case lifted and the clock gates let go for
the design repair) and the ECO stage of 8d91e1b (the capture clock buffer
swap), then ``signoff run signoff/hpe_part.toml --record -j 6`` on its
final database at commit b1fcace.

Stages
------

Setup in ps at SS, hold at FF. Synthesis, placement and the clock tree
repeat ``part-place-11`` and ``part-cts-15`` figure for figure (placement
-2.8 / -2.8 / -10.9 ps at 53.56%, clock tree -0.1 / -0.1 / +7.7 ps at
55.71%), and the global route's figures before its repair (-53.0 ps, TNS
-17,246.8 ps, hold -27.1 ps) are those of ``part-groute-19``. The route row
is the ECO stage's first line on the routed block's extraction. Stage times
are wall clock; the global route shared the machine with a mutation run of
the top (3 jobs).

============== ============================= ======= ========= ====== ============
run            figure                        setup   TNS (ps)  hold   time
============== ============================= ======= ========= ====== ============
part-groute-20 after repair                  +10.9   0         -7.4   25 min
part-route-11  routed, 10 router markers     +7.9    0         -14.3  1 h 3 min
part-eco-10    after the Vt swaps            +20.1   0         -10.1  5 min
part-final-12  sign-off                      +2.7    0         -10.1  --
============== ============================= ======= ========= ====== ============

- The global route's design repair, with the scan enable's case lifted and
  105 clock gates let go, found 124 slew misses (119 in ``part-groute-19``)
  and put in 180 buffers on 106 nets (175 on 101). Its hold repair put in
  642 delay cells and left -7.4 ps (-0.8 ps in ``part-groute-19``) on the
  same SRAM data input as ``part-final-11``'s miss: the register's ``QN``
  through one ``INVx1`` into ``wd_in[28]`` of bank 3, with no delay cell
  on the net.
- The detailed route took 1 h 0 min 29 s of router time at 12 threads
  (2 h 17 min 34 s for ``part-route-10`` on the earlier machine) and left
  10 markers. The ECO took out the 40 supply via shapes at the 11 nets at
  them; the reconnect stage found no open net.
- The ECO's first round swapped 1 slew driver (``hold10748``, an
  ``HB3xp67``, to SLVT), 10 cells on setup paths to SLVT and the capture
  clock buffer ``clkbuf_leaf_26_clk`` to SLVT, which took hold from -14.3
  to -10.1 ps with setup at +20.1 ps; its second round changed nothing.

Sign-off
--------

``signoff run signoff/hpe_part.toml --record -j 6``, every group, at commit
b1fcace: SIGNOFF FAIL, 26 groups passed, electrical failed, slack open.

=============================== ============================ ============================
figure                          ``part-final-11``            ``part-final-12``
=============================== ============================ ============================
setup, SS / TT / FF             +2.4 / +92.6 / +134.8 ps     +2.7 / +103.1 / +142.8 ps
hold, FF / SS / TT              -3.4 / +10.6 / +16.7 ps      -10.1 / +10.6 / +17.0 ps
pins over the 320 ps slew limit none                         2 at SS, both modes
register clock pins over 60 ps  none (worst slew 47.2 ps)    none (worst slew 46.8 ps)
clock skew, latency at SS       101.4 ps, 302.8 ps           100.4 ps, 303.5 ps
IR drop, power at TT            0.64%, 28.39 mW              0.64%, 28.40 mW
cells placed, utilization       39,732, 56.21%               39,738, 56.22%
wire                            448,198 um                   448,088 um
=============================== ============================ ============================

- Electrical: the clock gates' ``SE`` pins are no longer over the limit at
  FF. Two other pins are over it at SS, in both modes: ``_47217_/A`` at
  335.3 ps and ``hold10748/Y`` at 325.5 ps, on the net of a delay cell that
  the hold repair at the global route put in, after the design repair.
- Slack: hold -10.1 ps at FF in both modes, 2 of 16,041 endpoints, the
  worst ``u_row_buffer.gen_bank[3].write_data[92]`` into its SRAM's
  ``wd_in[28]``, as in ``part-final-11`` (-3.4 ps there).

Every other group passes: routing (no marker), LVS, DRC (50 windows),
bench, coverage, mutants (29 of 30, 20 of 20, the same survivor 11),
gate-level simulation, equivalence, RTL match, clocks, crossings,
exceptions and SDC.
