Partition from its clock tree with the leaf buffers among their registers
=========================================================================

Runs ``part-cts-15``, ``part-groute-19``, ``part-route-10``, ``part-eco-9``
and ``part-final-11``: ``make final-part NUM_CORES=12 PART_ECO=vt`` from the
placed database of ``part-place-11`` (partition RTL of 109b372), with the
clock tree stage of commit 6106432 (leaf buffers moved among their
registers) and the global route stage of commit cff9f60 (design repair with
20% slew and capacitance margins), then ``signoff run
signoff/hpe_part.toml --record -j 6`` on its final database at commit
b5d1d70.

Stages
------

Setup in ps at SS, hold at FF. The clock tree and global route rows are the
stage reports on placement estimates and on the global route's parasitics;
the route row is the ECO stage's first line on the routed block's
extraction, with both corners loaded. Stage times are wall clock; the
detailed route shared the machine with a mutation run of the top (3 jobs),
and the ECO with the top's first stages.

============== ============================= ======= ========= ====== ============
run            figure                        setup   TNS (ps)  hold   time
============== ============================= ======= ========= ====== ============
part-cts-15    after repair                  -0.1    -0.1      +7.7   10 min
part-groute-19 after repair                  +10.9   0         -0.8   50 min
part-route-10  routed, 10 router markers     +6.9    0         -3.4   2 h 22 min
part-eco-9     after the Vt swaps            +14.8   0         -3.4   7 min
part-final-11  sign-off                      +2.4    0         -3.4   --
============== ============================= ======= ========= ====== ============

- The clock tree stage printed ``cts: 13 leaf buffers moved to their
  registers``, as in ``part-cts-14`` (``runs/part-final-10.rst``).
- The global route's design repair, with the new margins, found 119 slew
  misses (29 in ``part-final-10``), resized 41 cells and put in 175 buffers
  on 101 nets. Setup before the repair read -53.0 ps (``part-final-10``:
  -44.0 ps) and after it +10.9 ps (-23.9 ps); its hold repair put in 644
  delay cells (1,388) and left -0.8 ps (+7.5 ps).
- The detailed route took 2 h 17 min 34 s of router time at 12 threads and
  left the same 10 markers as ``part-route-9``: M3 pin wires of ``bc_row``,
  ``bc_radix``, ``ln_data``, ``tbl_rdata`` and ``tbl_wdata`` against the VDD
  rail of the top row (y 181.42 um). The ECO took out the 40 supply via
  shapes at them and the reconnect stage routed the 11 nets again.
- The ECO's first round swapped 1 slew driver and 32 cells on setup paths
  to SLVT, none back to LVT on hold paths; its second round changed
  nothing.

Sign-off
--------

``signoff run signoff/hpe_part.toml --record -j 6``, every group, at commit
b5d1d70: SIGNOFF OPEN, 27 groups passed, slack open (45 min 22 s). A first run at 20ed13b, with the rows of
``part-final-10`` still in ``signoff/pending``, read the same figures and
failed electrical and clocks only because nothing failed under their
pending rows, which b5d1d70 takes out.

=============================== ============================ ============================
figure                          ``part-final-10``            ``part-final-11``
=============================== ============================ ============================
setup, SS / TT / FF             -2.2 / -- / -- ps            +2.4 / +92.6 / +134.8 ps
hold, FF / SS / TT              -0.4 / met / met ps          -3.4 / +10.6 / +16.7 ps
pins over the 320 ps slew limit 28 at SS, 19 at TT, 25 at FF none (electrical passes)
register clock pins over 60 ps  33 at TT (worst 92.5 ps)     none (worst slew 47.2 ps)
clock skew, latency at SS       --                           101.4 ps, 302.8 ps
IR drop, power at TT            0.63% VDD, 28.41 mW          0.64%, 28.39 mW
cells placed, utilization       40,174, 56.37%               39,732, 56.21%
wire                            450,962 um                   448,198 um
=============================== ============================ ============================

A ``--`` marks a figure not taken from that run's report. Every other
group passes as before: routing (no marker), LVS, DRC (50
windows), bench, coverage, mutants (29 of 30, 20 of 20, the same survivor
11), gate-level simulation, equivalence, RTL match, clocks, electrical,
exceptions and SDC. ``make check-floorplan-part`` on the final database
passes at 56.21%.

The one hold miss is ``u_row_buffer.gen_bank[3].write_data[92]`` into
its SRAM's ``wd_in[28]`` at FF, in both modes. Its register is LVT, which
has no slower twin in the flow's libraries, so the Vt-swap ECO cannot
repair it; a delay cell on that net needs the ECO that routes again
(``PART_ECO=1``), whose detailed route passes over the whole block at
about 26 minutes a pass (``runs/part-final-10.rst``). It was not run.
