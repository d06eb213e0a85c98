Top on the mended register decode, on the partition with the intake tree
========================================================================

Run ``top-final-10`` and its stages: ``make route-top`` and ``make
final-top`` at 12 threads on a synthesis of the RTL of commit 83b65e9
(register decode refuses an address with ``paddr[1:0]`` not zero), with the
stage scripts of commit 66a5550 up to the detailed route and of commit
d6ac9e0 after it (``TOP_ECO=0``). The stages up to the detailed route read
the views of the routed partition of ``part-route-9``
(``build/hpe_part/views_routed``); the ECO rounds, sign-off, flat timing
and the hand-off read the views of ``part-final-10``.

Stages
------

Setup in ps at SS, hold at FF, from the stage reports (``make route-top``
writes them after the route) and the ECO rounds' first lines; stage times
are wall clock, beside the partition's ECO and sign-off.

============== =========================== ======== ========= ======== ======== ==========
run            figure                      setup    TNS (ns)  hold     overflow time
============== =========================== ======== ========= ======== ======== ==========
top-groute-22  after repair                -96.7    -1.08     -31.3    9        59 min
top-ghold-12   after hold repair           -249.5   -9.92     +6.4     9        27 min
top-route-13   detailed route, 15 markers  -222.4   -19.50    -8.5     --       2 h 35 min
============== =========================== ======== ========= ======== ======== ==========

The stages before the global route took 45 minutes (floorplan 25 s, power
grid 193 s, scan 127 s, placement 131 s, clock tree 473 s, hold 82 s,
column balance 1,730 s; ``runs/part-route-9.rst``). The top-route-13 row
gives the ECO rounds' first lines on the routed top's extraction.

- The global route stage's repair left -161.3 ps on its own estimate and
  the stage report -96.7 ps. The hold repair at the global route put in or
  changed 3,546 cells (2,733 in ``top-final-9``), 44 of which fail setup
  with scaled late delays, and setup fell to -249.5 ps
  (``top-final-9``: -80.8 ps).
- The detailed route's rounds left 42,065, 8,154, 7,530, 1,481, 761, 585,
  411, 272, 247, 192, 148, 144, 119, 114, 114, 72, 30, 24, 25 and 15
  markers. ``top-final-6`` had gone from 41,747 to 4 in 39 minutes on 12
  threads; here the first round alone took 33 minutes, beside the
  partition's sign-off at ``-j 6``, and the last rounds ran on one thread.
- The 15 markers: two stream and AXI pin wires (``s_axis_tdata[321]``,
  ``m_axi_awaddr[34]``) run on M6 into the edge of ``u_part2`` and
  ``u_part6``, where they short with VDD and the partition, and on M7
  beside their neighbours; 9 spacing and short markers lie on M3 between
  signal wires and the VDD and VSS rails in the spine (x 286.5 to 292.1
  um, y 189.8 to 194.1 um). The ECO with ``TOP_ECO=0`` routes nothing, so
  they stay.
- The ECO rounds read setup -222.4 ps at SS (TNS -19.50 ns, 67 slew pins)
  and hold -8.5 ps at FF (TNS -24.2 ps, 21 slew pins) on the routed wires.

The stamps of the hold repair at the global route count
``flow/eco_nets.tcl``, to which commit 399e4a8 appended the Vt swap
procedures while that stage was running; it calls none of them. ``make
final-top`` then began that stage again, and was stopped. The stage's
database was marked current by its file date (``touch``) and the top was
finished from the routed database; a build from empty folders would run the
stage with the new file, and its result was not compared.

Sign-off
--------

``signoff run signoff/hpe_top.toml --record -j 10``, every group, on the
views and GDS of ``part-final-10``. A first run, beside the scan check,
the hand-off and flat timing, was stopped in its DRC group; a second run
was started on the same databases at commit 35d65f8 and took
2 h 2 min at ``-j 10``, beside flat timing; its DRC group, on 448 of the
die's 2,236 windows, ended last::

    SIGNOFF OPEN hpe_top (not signed off): 22 passed; open: routing, lvs, slack,
    clocks, electrical, levels, goals; not applicable: frozen, antenna,
    rebuilt, faults, record

Every open item is one of the rows of ``signoff/pending``. DRC passes. The
goals group read ``bench_rate_pairs_spread`` 3.233 from the bench of that
commit, whose spread-pairs stream was faulty (``runs/bench-rates.rst``,
``bench-3``).

A third run, the run of record, on the same databases at commit 86986a3,
after the partition's second sign-off (``runs/part-final-10.rst``) and with
the mended bench (1 h 22 min at ``-j 14``, alone on the machine), gave the
same verdict and the same figures, but for ``bench_rate_pairs_spread`` 3.106 and the levels item,
which now reads the partition's report as OPEN rather than FAIL.

================================  ==========================  ==========================
figure                            ``top-final-9``             ``top-final-10``
================================  ==========================  ==========================
setup at SS (func)                -83.9 ps, 200 endpoints,    -227.2 ps, 325 endpoints,
                                  -4.68 ns                    -19.37 ns
setup at TT, FF                   +48.6, +110.5 ps            -49.0 ps (14 endpoints), met
output setup at SS (func),        -35.4 ps, 5 endpoints       -146.4 ps, 13 endpoints
worst ``scan_out[21]``
hold at FF                        -0.6 ps (1)                 -7.5 ps (6)
slew pins at SS, TT, FF           63, 15, 7                   67, 27, 21
capacitance pins                  1                           1 (``hold15638/Y``, 25.7 fF)
port registers over 50 ps         454, 1, 0 (SS, TT, FF)      55, 54, 63 (SS, TT, FF)
clock pins over 60 ps (TT)        27 (worst 103.6 ps)         223 (worst 244.4 ps)
router markers, LVS               0, clean                    15, one short
IR drop (VDD, VSS), power at TT   0.53%, 0.49%, 233.6 mW      0.54%, 0.50%, 235.7 mW
================================  ==========================  ==========================

- Setup at SS: the worst path runs from ``m_axi_awready`` (input delay
  500 ps from the reference register, whose clock arrives at 598.0 ps)
  into ``u_axi_write.w_lane_select_q[7]`` (clock at 505.3 ps), through
  three HB3 delay cells of the hold repair at the global route (211.9 ps
  in all). Without them the path would still miss by about 15 ps: it has
  12 cells besides them, the input buffer included, and its register is
  clocked 92.7 ps before the reference register.
- The delay cells are held there by hold at FF. Timed at FF on sign-off's
  extraction in a session outside the flow, the worst hold path through
  ``hold18118`` ends at ``u_axi_write.aw_done_q[1]`` with +18.6 ps, and
  those through ``hold18115`` and ``hold18128`` at
  ``u_axi_write.w_select_q[0]`` with +24.7 ps. ``m_axi_awready`` has an
  input delay of 0 ps for hold and 500 ps for setup from the reference
  register, and its logic feeds AXI registers whose clocks arrive on both
  sides of it. The repair put the delay cells on logic that the early and
  the late registers share, so hold of the late ones costs setup of the
  early ones.
- Hold at FF: stream inputs into the stream input register
  (``s_axis_tdata[389]`` into ``u_stream_in.beat_data[389]``, -7.5 ps).
- Clock slew at TT: the worst pins are on
  ``clknet_1_1__leaf_u_axi_write.u_entry0_gate.u_icg_col1_gclk``, a leaf
  net of 145 pins, which the detailed router also named as large.
- Routing and LVS: the 15 markers of the detailed route; LVS finds one
  short that joins VDD, ``_11833_``, ``m_axi_awaddr[34]`` and
  ``m_axi_awaddr[35]``.
- Mutants: 28 of 30 over all modules and 18 of 20 in control logic. The
  four survivors (13, 14, 95 and 107) are the four that the README
  describes: the port-enable synchroniser's clock edge, the column-2 line
  node's constant, the flush walk's restart and the reset of the
  flush-issue flag ``last_issued_q``.
- The structure group passes with only ``apb_penable`` in the allow list
  for unread inputs, so the top's netlist reads ``apb_paddr[1:0]``.
- ``make check-scan-top`` (64 chains, 69,764 flops), ``check-slvt``
  (1.32% top, 3.99% overall), ``check-channels``, ``check-withdrawn`` (553
  files), ``make handoff`` and ``check-handoff`` pass on ``part-final-10``
  with ``top-final-10``.

Failing endpoints at SS
-----------------------

The 338 endpoints that miss setup at SS in func (325 registers and clock
gate enables, 13 outputs) were listed by start point in an STA session
outside the flow, on sign-off's netlist, extraction and SDC:

=====================================  =========  ===========================================
start point                            endpoints  worst
=====================================  =========  ===========================================
``u_axi_write.source_q``               226        -222.4 ps into ``u_axi_write.entry0_q[118]``
``m_axi_awready``                      45         -227.2 ps into ``w_lane_select_q[7]``
``u_core_reset_sync.u_second``         44         -162.2 ps into a clock gate enable
partition ``scan_out`` into ports      8          -146.4 ps at ``scan_out[21]``
others                                 15         AXI selects, stream, registers, ``region_full``
=====================================  =========  ===========================================

- ``source_q`` into the AXI entry registers (``entry0_q``, ``entry1_q``):
  the launch clock arrives at 708.4 ps and the capture clock at 536.4 ps,
  so 172 ps of the cycle go to skew. The select runs through ten buffers
  of fanout 10, and the last gate drives an HB3 delay cell of the hold
  repair with 19.6 fF of wire, 244.5 ps at 376.8 ps of slew.
- The core reset into the clock gates: the gate's clock pin arrives at
  390.9 ps, 182 ps before the synchroniser's (573.3 ps), and the path
  holds two HB3 delay cells (141.5 ps).
- So most of the miss is clock skew between the AXI and reset registers
  and their captures, with delay cells of the hold repair on the same
  paths; the next top run has to balance those arrivals first.

Clock paths of the two worst start points
-----------------------------------------

Both paths above were timed again with their clock paths expanded, in an
STA session outside the flow on the final database, the flow's extraction
of it (``eco.spef``), the slow views of ``part-final-10`` and sign-off's SDC
at SS:

- ``u_axi_write.source_q[1]`` is clocked through the east half of the
  trunk, ``clktap_2`` and column 2's chain, then ``clkflop_2_1`` (BUFx4,
  96.6 ps into 19.0 fF) and three levels of the ungated tree, at 708.4 ps.
  ``entry0_q[118]`` is clocked through the west half, ``clktap_1``, the
  column 1 clone of the entry 0 clock gate and a 144-pin leaf net, at
  625.8 ps late and 536.4 ps early. The two paths share only the clk pin's
  buffer and the trunk's root buffer (``clktrunk``), so the reconvergence
  credit is 12.0 ps. The 172 ps of skew are 82.6 ps between the late
  arrivals and 89.4 ps between the capture clock's late and early arrivals
  (the SDC's derates of 1.05 and 0.95, and the early slews).
- The data path of that endpoint takes 710 ps from the clock pin to the
  OAI22x1 in front of the register, and the hold repair's HB3 cell behind
  it 244.5 ps more, into 19.6 fF of wire: more than the path's miss of
  222.4 ps.
- ``u_core_reset_sync.u_second`` hangs directly on ``clkflop_2_1_net``, at
  573.3 ps with 92.3 ps of slew at its clock pin; the clock gate it feeds
  is clocked at 445.7 ps late and 390.9 ps early.

Both registers sit on column 2's ungated tree, which the column balance
stage changed after the tree stage. Its log reads, on the global route's
parasitics::

    worst slack max -159.23
    tns max -15911.76
    balance: u_axi_write.source_q\[1\]$_SDFF_PN0_ not moved (needs 159.2 ps, its inputs have 29.4 ps)
    balance: u_core_reset_sync.u_second clocked 99.3 ps earlier at SS (needs 123.9 ps, its inputs have 883.5 ps) from clkflop_2_1_net
    balance: u_regs.tbl_part_q\[2\]$_SDFFE_PN0P_ clocked 66.5 ps earlier at SS (needs 64.3 ps, its inputs have 190.6 ps) from clknet_0_clkflop_2_1_net
    ...
    balance: 4 registers clocked earlier
    worst slack max -239.32
    tns max -59794.94

The early launch moved two registers onto the two root nets of column 2's
ungated tree, whose drivers then took the wire out to them. Every other
register of that tree, ``source_q`` among them, was clocked later, and setup
at SS fell by 80.1 ps (TNS by 43.9 ns) in that one step. The early launch
checks the setup slack of a moved register's inputs, but neither the load
it adds to the net it joins nor hold on the moved register's outputs; the
reset synchroniser's output now carries the two HB3 cells of the hold
repair that are on the second path above (141.5 ps).

The database of the hold repair at the global route (``ghold.odb``) holds
7,098 HB delay cells, from both hold repairs: 6,331 drive under 5 um of net
(half-perimeter of the pins) and 47 over 25 um; the 21 longest stand about
midway between their driver and their load, with 29 to 37 um of net on
each side.

The column balance stage has no early launch from commit 9eb7ce2 on. The
stages from the column balance on have not been run with that change, so
its effect on setup and hold is not measured.

Flat timing
-----------

``make check-flat`` on the sign-off netlists and parasitics of
``part-final-10`` and ``top-final-10`` (4 threads, all six sessions) ended
with ``check-flat: FAIL``::

    flat_timing: FAIL negative setup WNS -252.34 ps at SS func
    flat_timing: FAIL negative setup WNS -72.59 ps at TT func
    flat_timing: FAIL negative hold WNS -1.35 ps at FF func
    flat_timing: FAIL negative hold WNS -1.35 ps at FF shift

=====================  =================  ==================  =====================
corner, check (func)   flat, top          flat, partitions    each level alone
=====================  =================  ==================  =====================
SS setup               -252.34 ps         -0.51 to -0.53 ps   -227.15, -2.22 ps
TT setup               -72.59 ps          +172.22 ps          -48.97, +100.65 ps
FF setup               +21.51 ps          +259.18 ps          +43.51, +141.87 ps
SS hold                +18.90 ps          +26.94 ps           met
FF hold                +1.30 ps           -0.86 to -1.35 ps   -7.48, -0.42 ps
=====================  =================  ==================  =====================

Flat, setup at the top's endpoints is 23 to 25 ps worse than the top alone
at SS and TT, and hold at FF in the top is met (+1.30 ps) where the top alone
misses by 7.48 ps. Hold at FF inside the partitions is 0.4 to 0.9 ps worse
than the partition alone (-0.42 ps), on one endpoint in each copy. The
shift mode meets setup everywhere and misses hold at FF by the same 1.35 ps.
The SS sessions took about 21 minutes, most of it the flat one (1,072 s).
