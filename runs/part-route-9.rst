Partition with the intake tree, and the top on the mended register decode
=========================================================================

Runs ``part-place-11`` to ``part-route-9`` and ``part-eco-7``, ``make
final-part`` from an empty build folder with ``PART_INTAKE_TREE=2`` and
12 threads (commit 2b2672b, partition RTL of 109b372), and the top's stages
from ``top-place-13`` on, ``make route-top`` at 12 threads on the RTL of
commit 83b65e9 (register decode refuses an address with ``paddr[1:0]`` not
zero), on the views of the routed partition (commit 66a5550). The layout run
had not reached sign-off when this record was written. What was run and what was not
is listed at the end.

Partition
---------

The intake tree (``flow/hpe_part/intake_tree.tcl``) was taken into the flow
after ``part-groute-17`` met setup at the global route with it. The
placement stage printed the same tree as that trial::

    intake: region 2.160 177.930 54.594 181.440 um, 13 rows, 272 cells
    intake: 8 lane-select nets, 28 placement buffers taken out, 73 segment buffers, widest segment 9.8 um
    intake: 540 data input port buffers made HB3xp67

Setup in ps at SS, hold at FF, from each stage's own report (both corners
loaded), the routed row from the ECO stage's first lines. Stage times are
wall clock on this machine.

============== ============================ ======== ========== ======== ======== ==========
run            figure                       setup    TNS (ps)   hold     overflow time
============== ============================ ======== ========== ======== ======== ==========
part-place-11  placement                    -2.8     -2.8       -10.9    --       9 min
part-cts-13    clock tree, 999 hold cells   -0.1     -0.1       +7.7     --       15 min
part-groute-18 after repair, 1,388 hold     -23.9    -1,220     +7.5     0        40 min
               cells
part-route-9   detailed route, 10 markers   -1.9     --         -0.4     --       2 h 21 min
============== ============================ ======== ========== ======== ======== ==========

The global route read -44.0 ps before its repair. Its worst path after the
repair runs from the table SRAM's read data into the row buffer's write data
(``u_row_buffer.gen_bank[3].write_data[56]``), not into the intake. At
``part-groute-17`` (the same script at 4 threads) it had read +4.3 ps, with
hold -4.5 ps after the repair; the thread count changes the placement, so
the two runs are not the same layout.

The routed block timed alone at SS on its own extraction (``route.spef``,
one corner loaded, the flow's SDC) reads -15.0 ps on four endpoints (TNS
-19.3 ps), all inside the block, and the intake +24.4 ps::

    u_line_fifo.gen_entry[0].word[285]$_DFF_P_/D                 -14.96
    u_line_fifo.gen_entry[1].u_entry_gate.u_icg/ENA              -2.22
    u_row_buffer.gen_bank[3].write_data[56]$_DFF_P_/D            -1.81
    u_line_fifo.gen_entry[2].u_entry_gate.u_icg/ENA              -0.30
    u_intake.first_row[38]$_DFF_P_/D                             +24.41

In ``part-final-9`` the intake inputs failed by 34.8 ps at sign-off, and its
routed database read -101.7 ps in the ECO stage's first lines.

The detailed route took 2 h 21 min, against 69 minutes for ``part-route-6``.
Its first pass left 18,598 violations, and the next two passes took about
30 minutes each while using only four to five of the 12 threads, so the
violations lay in few regions. Where they lay was not read: the router
writes its markers only at the end, when 10 were left, all on M3 at the
north edge where a pin's wire meets the VDD rail (``bc_row[395]``,
``tbl_rdata[50]``, ``ln_data[474]`` and seven more), the kind that the ECO
stage clears by taking out the supply via shapes there.

The ECO's first round::

    eco: routed setup -1.9 ps, hold -0.4 ps
    eco: 11 nets at router markers, 40 supply via shapes taken out
    eco: 137 cells new or changed, 238 nets to route again
    route_eco: attempt 1 stopped on 1 pins without access, 5 nets lose their wires

The first round's detailed route stopped twice on DRT-1231, each time on a
scan-enable pin that the ECO had not touched
(``u_line_fifo.gen_entry[1].word[287]`` SE, then
``u_skid.gen_row[5].row[92]`` SE), and each attempt passed over the whole
block (about 2,000 violations in its first pass, 20 minutes). ``route_eco``
takes the wires off that cell's nets and runs the route again, up to five
times. The third attempt was still running when this record was written, so
``part-eco-7``, the second round, the reconnect stage, the final database,
the views of the final partition and its sign-off were not reached.

Top
---

``make route-top`` at 12 threads on the views of ``part-route-9``
(``build/hpe_part/views_routed``, from ``route.odb`` with ``route.spef``),
beside the partition's ECO, started once the routed partition's extraction
was written, on a synthesis of the RTL of 83b65e9. Stage times: floorplan 25 s, power grid 193 s, scan 127 s,
placement 131 s, clock tree 473 s, hold 82 s, column balance 1,730 s
(14 minutes in ``top-final-9``, which ran alone). The floorplan stage
printed the specification's spine::

    floorplan: 25.68 tracks per um, spine 65.88 um (244 rows)

The global route stage was running when this record was written. The top was not
routed or signed off on this RTL.

An earlier start of the same stages on views of ``part-groute-18`` (placement
parasitics) was stopped at the column balance once the partition was routed,
and is not recorded as a run.

Not run
-------

- Sign-off of either level, flat timing, ``check-scan-top``,
  ``check-slvt``, ``check-channels`` and the hand-off on this RTL.
- The cause of the detailed route's 2 h 21 min and of the ECO's pins without
  access; the router's first-pass violations were not located.
