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
