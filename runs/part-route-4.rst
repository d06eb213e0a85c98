Partition with a gap between stacked banks
==========================================

Runs ``part-place-4`` to ``part-final-2``, each ``make`` of its stage with 8
threads, on the netlist of commit 109b372, with the stage scripts of commit
3774c7c. The top ran beside them on 6 threads for part of the time.

Floorplan
---------

In ``part-final-1`` the four north banks abutted the south ones, and the wire
to each north macro's first read-data pin (``rd_out[0]``, 0.048 um above the
macro's south edge) broke M4 spacing to the macro below. The north banks now
stand 0.96 um (20 M4 pitches) higher, inside the 2 um halo, so no row and no
outline changed.

Global route
------------

The setup margin of the repair at global route went from 5 to 40 ps, because
``part-route-3`` lost 31 ps between global route and OpenROAD's extraction
and another 15 ps to sign-off. The repair did not reach the margin, and left
more endpoints failing than ``part-groute-4`` did::

    setup_wns_before_repair_ps -111.9
    setup_wns_ps -18.0
    setup_tns_ps -1186.8
    hold_wns_ps 8.0
    utilization_pct 56.39
    slvt_pct 5.1

Global route has no overflow (``0 / 0 / 0``). The worst paths run from
``u_skid.head_valid`` into the fill pointers of groups 10 and 15.

================================ ============== ==============
figure                           part-groute-4  part-groute-5
================================ ============== ==============
setup WNS before repair (ps)     -76.1          -111.9
setup WNS after repair (ps)      -1.8           -18.0
setup TNS after repair (ps)      -1.8           -1,186.8
hold WNS, FF (ps)                +6.9           +8.0
utilization (%)                  56.2           56.4
SLVT share (%)                   2.9            5.1
================================ ============== ==============

Detailed route
--------------

``part-route-4`` took 2 h 19 min for its 20 rounds, against 1 h 33 min for
``part-route-3``, with the top's stages on the other cores. It left 55
markers, against 15: 27 end-of-line keep-out, 13 metal spacing, 8 shorts,
6 end-of-line spacing and one cut spacing, 32 of them on M2 and 22 on M3.

ECO
---

OpenROAD's extraction read setup -35.4 ps and hold -5.9 ps on the routed
block. The ECO took out 66 supply via shapes at markers, buffered the clock
port, fixed nine slew nets with 12 buffers, and repaired setup to -2.2 ps
(estimated for the new wires) and hold with one buffer::

    eco: routed setup -35.4 ps, hold -5.9 ps
    eco: 36 nets at router markers, 66 supply via shapes taken out
    eco: 484 cells new or changed, 1298 nets to route again
    [ERROR DRT-1231] Pin u_drain_queue.gen_entry\[8\].word\[7\]$_DFF_P_/D does not have access point
    eco: detailed_route stopped (DRT-1231), routing every signal net again

The fallback routed every signal net again with the guides kept, and had
13,535 markers in its fifth round, so the run was stopped there. The ECO
needs a narrower fallback: only the nets of the pins without an access point
lose their wires.

Final database
--------------

``part-final-2`` is ``part-route-4`` with only the supply shapes at the
markers taken out (``PART_ECO=0``), as ``part-final-1`` was. Its sign-off
figures are in the run table.

Second ECO
----------

``part-eco-2`` ran the ECO again on ``part-route-4`` (``PART_ECO=1``, 8
threads, beside the top on 6), with the narrower fallback: on DRT-1231 the
cell of each pin without access loses the wires of its signal nets, and the
route runs again (``route_eco`` in ``flow/eco_nets.tcl``). The repair was the
same as in the first ECO. The fallback worked as written, but the router did
not treat the ECO as a small change. Each round took 15 to 16 minutes and
counted markers like a route from scratch::

    route_eco: attempt 1 stopped on 1 pins without access, 5 nets lose their wires

=================== ========= ========= =========
round               0         1         2
=================== ========= ========= =========
part-route-4        23,878    5,802     4,998
part-eco-2, first   13,439    6,317     DRT-1231
part-eco-2, second  19,791    12,961    stopped
=================== ========= ========= =========

The run was stopped in the second attempt's third round, since ten rounds
would not have reached the 39 markers of ``part-final-2`` within the time
left. ``part-final-2`` stays the partition's final database. Why the router
reworks the whole block for 1,298 changed nets is not known. A timing ECO on
this block therefore costs as much as a new detailed route, and the fixes
belong before routing: the setup and slew repair at global route, and a hold
margin at the tree.
