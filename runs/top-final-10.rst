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
views and GDS of ``part-final-10`` (more than 76 minutes, beside the scan check, the
hand-off and flat timing)::

    (no verdict line: the run was in its DRC group when this record was written)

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
IR drop (VDD, VSS), power at TT   0.53%, 0.49%, 233.6 mW      0.54%, 0.50%, not read
================================  ==========================  ==========================

- Setup at SS: the worst path runs from ``m_axi_awready`` (input delay
  500 ps from the reference register, whose clock arrives at 598.0 ps)
  into ``u_axi_write.w_lane_select_q[7]`` (clock at 505.3 ps), through
  three HB3 delay cells of the hold repair at the global route (211.9 ps
  in all).
- Hold at FF: stream inputs into the stream input register
  (``s_axis_tdata[389]`` into ``u_stream_in.beat_data[389]``, -7.5 ps).
- Clock slew at TT: the worst pins are on
  ``clknet_1_1__leaf_u_axi_write.u_entry0_gate.u_icg_col1_gclk``, a leaf
  net of 145 pins, which the detailed router also named as large.
- Routing and LVS: the 15 markers of the detailed route; LVS finds one
  short that joins VDD, ``_11833_``, ``m_axi_awaddr[34]`` and
  ``m_axi_awaddr[35]``.
- The structure group passes with only ``apb_penable`` in the allow list
  for unread inputs, so the top's netlist reads ``apb_paddr[1:0]``.
- ``make check-scan-top`` (64 chains, 69,764 flops), ``check-slvt``
  (1.32% top, 3.99% overall), ``check-channels``, ``check-withdrawn`` (553
  files), ``make handoff`` and ``check-handoff`` pass on ``part-final-10``
  with ``top-final-10``.

Flat timing
-----------

``make check-flat`` had finished SS in func and shift when this record was
written, and was still running TT and FF. At SS in func: setup -252.3 ps at
the top's endpoints (TNS -20.96 ns) and -0.5 ps inside each partition;
hold +18.9 ps in the top and +26.9 ps inside the partitions. It has no
verdict, and hold at FF, inside the partitions or in the top, was not read.
