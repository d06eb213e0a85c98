Top on the current RTL, on the partition of part-final-12
=========================================================

Runs ``top-groute-23``, ``top-ghold-13``, ``top-route-14``, ``top-eco-5``
and ``top-final-11``: ``make route-top`` and ``make final-top TOP_ECO=vt``
at 12 threads on a synthesis of the RTL of commit 8155e20 (the core reset
synchroniser's second chain for the clock gate enables). The stages up to
the detailed route read the views of ``part-final-12``'s routed partition
(``build/hpe_part/views_routed``); the ECO rounds, sign-off and the
hand-off read the views of ``part-final-12``.

The top was built twice with the same scripts. The first build ran its
stages up to the detailed route at commit 9216771 and the ECO at e4fed0a,
and the open groups of its sign-off were read (``--only``, below); its
machine was replaced before the full sign-off ended, and its build folder
was lost. The second build started from empty build folders at commit
6804d32 on the new machine: ``make final-part NUM_CORES=12 PART_ECO=vt``
built the partition again, and ``make route-top`` and ``make final-top
TOP_ECO=vt`` the top. The stage scripts of 9216771 and 6804d32 differ only
in the ECO's name lookups (``flow/hpe_top/eco.tcl``, commits 50f0375,
74baf8c and e4fed0a). The second build repeated the first's figures at every stage below: the
stage reports, the cells of the hold repair, the router's markers in each
round and the ECO's lines are the same.

Stages
------

Setup in ps at SS, hold at FF. The global route and hold rows are the stage
reports that ``make route-top`` writes after the route (global route
parasitics); the route row gives the ECO rounds' first lines on the routed
top's extraction, each with one corner loaded. Stage times are wall clock,
of the second build, which shared the machine with the partition's
sign-off (``-j 4``) during the column balance and global route.

============== =========================== ======== ========= ======== ======== ==========
run            figure                      setup    TNS (ns)  hold     overflow time
============== =========================== ======== ========= ======== ======== ==========
top-groute-23  after repair                -93.9    -4.12     -5.9     19       44 min
top-ghold-13   after hold repair           -93.9    -4.14     +10.1    16       15 min
top-route-14   detailed route, no marker   -216.3   -6.31     -14.7    --       39 min
top-eco-5      after the Vt swaps          -97.5    -2.21     -14.7    --       2 min
============== =========================== ======== ========= ======== ======== ==========

The stages before the global route took 25 minutes (floorplan 9 s, power
grid 102 s, scan 38 s, placement 82 s, clock tree 229 s, hold 42 s,
column balance 980 s). ``make route-top`` took 2 h 5 min with its reports,
and ``make final-top TOP_ECO=vt`` (extraction, both ECO rounds, final
database, GDS and picture) 8 minutes. The column balance stage ran without the early
launch (removed at 9eb7ce2); it took out 6 delay buffers and added none.

- The global route stage buffered 645 weak drivers of nets over 60 um and
  kept 1,365 nets of near-critical setup paths at SS from the hold repair.
  Its repair left -104.8 ps on its own estimate.
- The hold repair at the global route put in or changed 3,154 cells
  (3,546 in ``top-final-10``), none of which fails setup with the scaled
  late delays (44 in ``top-final-10``), and setup at SS stayed at
  -93.9 ps (``top-final-10``: -249.5 ps).
- The detailed route left 43,769, 8,362, 7,460, 1,309, 555, 210, 140, 120,
  90, 77, 77 and 0 markers in 12 rounds.
- The routed top read -216.3 ps at SS, with 121 slew pins. The setup round
  of the ECO (``TOP_ECO=vt``) swapped 38 slew drivers and 227 cells on
  setup paths to SLVT, 265 cells in all, and took no swapped cell back from
  a clock net; on the swapped cells' estimates setup was -97.5 ps with 73
  slew pins. The hold round saves the top unchanged with ``TOP_ECO=vt``; it
  read -14.7 ps at FF.
- In the first build the ECO stopped three times, each on a lookup by
  name: a partition's bus pin and an output port as a path's end, and a
  register whose name holds a bus index in the check for clock nets
  (mended at 50f0375, 74baf8c and e4fed0a). Each try stopped before it
  saved a database.

Sign-off
--------

``signoff run signoff/hpe_top.toml --record -j 13``, every group, on the
second build at commit 6804d32, 47 minutes (05:30 to 06:17, beside
``make handoff`` and the own checks): SIGNOFF OPEN, 24 groups passed; open
on slack, clocks, electrical, levels and goals, each a row of
``signoff/pending``. The record group wrote 27 figures to
``runs/signoff.csv``. On the first build, the open groups and routing,
LVS, structure and crossings were read with ``--only`` at commit e4fed0a,
with the same figures.

================================ ================================================
figure                           ``top-final-11``
================================ ================================================
setup, SS / TT / FF (func)       -76.2 / +35.3 / +98.8 ps (35 of 22,583
                                 endpoints at SS, TNS -1.52 ns)
output setup at SS               -63.2 ps, ``scan_out[21]`` (8 of 713)
setup in shift, SS               +255.3 ps
hold, SS / TT / FF               -30.5 / -24.0 / -23.3 ps (114, 112 and 169
                                 endpoints), the same in both modes
slew pins over 320 ps            73 at SS, 43 at TT, 33 at FF
capacitance pins over the limit  1 at every corner (``hold15588/Y``, 29.2 fF)
port registers over 50 ps        72 of 1,721 at SS, 25 at TT, 15 at FF
clock pins over 60 ps of slew    86 of 8,708 at TT (worst 131.6 ps)
clock latency, skew at SS        606.3 ps mean of the port registers,
                                 145.5 ps skew
power at TT, ``workload``        235.5 mW (227.2 mW of it the eight partitions)
IR drop, VDD / VSS               0.536% / 0.498% (3.75 / 3.48 mV)
routing, LVS, DRC                no marker; pass; 448 of 2,236 windows
cells at synthesis, placed       29,553; 48,887
wire                             1,473,592 um
mutants                          29 of 30, 18 of 20 in control logic
================================ ================================================

- Setup: the worst path runs from ``m_axi_wready``, an input timed from
  the reference register (clocked at 647.9 ps), into
  ``u_axi_write.w_lane_select_q[3]`` (clocked at 532.0 ps), through 13
  SLVT cells (401 ps) and no delay cell. 28 of the 35 failing endpoints
  start at the AXI inputs.
- Hold: 139 of the 169 endpoints at FF are stream inputs into
  ``u_stream_in.beat_data`` (worst ``s_axis_tdata[321]``); the AXI inputs
  miss by up to 11.8 ps at FF. The hold repair at the global route read
  +10.1 ps on its own estimate, and the routed top -14.7 ps at FF on the
  ECO's extraction with the fast corner alone.
- Gate-level simulation of the final netlist, with RTL partitions, passes
  every test from four initial states, ``test=flush`` among them, with
  the bench's figures (latency 14 and 13 cycles, rates 3.805, 4.000,
  4.000, 4.000, 3.200 and 3.106).
- Crossings pass, ``reset/rst_n`` among them (6 crossings).
- Levels is open because the partition's own run is SIGNOFF OPEN, and
  goals on the two rate targets (3.200 and 3.106 against 4.0).

Against ``top-final-10`` (RTL of 83b65e9): setup at SS 151.0 ps better
(-227.2 ps) and met at TT (-49.0 ps there); hold worse at every corner
(-7.5 ps at FF there, met at TT and SS); 73 slew pins against 67; 72
port registers over 50 ps at SS against 55; 86 clock pins over 60 ps
against 223; no router marker and no LVS short (15 markers and one short
there).

Partition global route with a design repair after the delay cells
-----------------------------------------------------------------

``part-groute-21``, on the machine of the first build, before it: the
partition's global route stage of 1981e27 with a second design repair
after the incremental route of the hold repair's delay cells (not
committed). It found 10 slew misses and put in 15 buffers on 8 nets;
setup (+10.9 ps) and hold (-7.4 ps) were those of ``part-groute-20``. Its
detailed route was stopped, and it was not used.
