Partition scan order, detailed route and final database
=======================================================

Runs ``part-place-3``, ``part-cts-4``, ``part-groute-4``, ``part-route-2`` and
``part-route-3``, each ``make`` of its stage with 8 threads, on the netlist of
``part-place-2`` (the partition RTL has not changed since commit 109b372).

Scan order and scan enable
--------------------------

In ``part-cts-3``, 3,690 of the 5,676 hold buffers sat on scan hops between
registers of different clock gates. The tree balances each gated group to the
mean register arrival, but two groups can still differ by 60 ps, and a hop
has no logic to absorb it. The chains now run group by group (106 groups,
149 registers on the free clock): groups in bands of 20 um of their centre,
registers of a group in bands of 5 um, and the order cut into seven chains of
1,091.

``scan_en`` had no buffer tree at all. The func constraints hold it at 0, and
``repair_design`` leaves a constant net alone, so it reached 7,743 pins from
one BUFx4 (DRT-0120 warned of it). Its case is now lifted for the design
repair at placement, which gave it 142 buffers with 13 other nets.

================================ ============== ==============
figure                           part-cts-3     part-cts-4
================================ ============== ==============
hold buffers after the tree      5,676          2,017
cells after the tree             43,190         39,669
utilization after the tree (%)   57.2           56.1
register arrival, SS (ps)        285 to 345     282 to 345
setup WNS, SS (ps)               -16.4          -8.7
hold WNS, FF (ps)                +2.5           +6.6
================================ ============== ==============

Global route
------------

``part-groute-4`` has no overflow. Repair took setup from -76.1 ps (TNS
-16,888 ps) to -1.8 ps with 301 more cells::

    setup_wns_before_repair_ps -76.1
    setup_wns_ps -1.8
    setup_tns_ps -1.8
    hold_wns_ps 6.9
    utilization_pct 56.22

The worst path starts at ``bc_radix[17]`` and ends at the enable of
``u_intake.u_second_gate``, with 550 ps of the cycle taken outside.

Detailed route
--------------

``part-route-2`` took the same course as ``part-route-1``: 17,986 markers
after the first round, 501 after the fourth, 15 from the 17th round on. The
stage then stopped in fill with DPL-0050 (no filler for the SLVT implant,
since repair had swapped 2.9% of the cells to SLVT) and wrote nothing. Fill
now offers the SL fillers, and the routed database is saved before fill.

The 15 markers it left:

- ten M3 spacing markers between a pin wire on the north edge and the via
  stack from an M5 strap down to the top row's rail. The pins were placed on
  the x of some straps, and the stack leaves no room for the pin's wire.
- four M4 shorts at the left edge of the row-buffer macros, where the first
  read-data pin of banks 0 and 1 lies next to the obstruction of the macro
  below it (banks 2 and 3).
- one M3 short between ``tbl_wdata[47]`` and VSS near the north edge.

The ECO stage takes out the supply shapes that a marker touches and routes
the nets at every marker again. The lasting fixes belong in the floorplan:
pins off the strap positions and a gap between stacked macros. They were
not made in this pass, since a floorplan change restarts every stage.

``part-route-3`` ran the same route again with the fill fixed. It ended with
the same 15 markers after 20 rounds (1 h 33 min on 8 threads)::

    router_violations 15
    antenna_nets 0
    [INFO DPL-0001] Placed 295119 filler instances.

ECO and final database
----------------------

The extracted route read setup -32.7 ps (TNS -646 ps) at SS and hold
-8.0 ps at FF. The first ECO run stopped in ``repair_timing`` (RSZ-0089, no
wire RC set in the stage). The second repaired 104 cells and 26 hold
endpoints, to +3.2 ps setup and +4.0 ps hold with estimated wires for the new
nets, put a buffer on the clock port, and took out 44 supply shapes at 11
markers, with both grids still in one piece::

    eco: 13 nets at router markers, 44 supply via shapes taken out
    eco: clock port buffer for 2 loads
    eco: 104 cells new or changed, 270 nets to route again

Its detailed route then spent ten minutes in the first round on the whole
block and stood at 2,651 markers at 90%. With up to 64 rounds allowed and
four markers that no reroute can clear, it was stopped. ``part-final-1`` is
the routed database with the supply shapes taken out and nothing else
(``make final-part PART_ECO=0``), so its timing is that of the route::

    setup_wns_routed_ps -32.7
    setup_tns_routed_ps -646.1
    hold_wns_routed_ps -8.0
    hold_tns_routed_ps -8.3

The final stage wrote the database, DEF, netlist and SPEF, and then stopped
in its own report: the SDC read after extraction left 9,582 endpoints
unconstrained. The stage now reads it first. The GDS and the picture were
made from the files it had written.

Not done
--------

- The ECO with a bounded detailed route (a few rounds) and the clock port
  buffer, which the next run should take.
- Pins off the strap positions and a gap between stacked macros, in the
  floorplan.
- The partition was synthesised from all RTL files at commit 109b372. A
  synthesis from the partition's own file list, as the Makefile now does,
  gave the same 35,815 cells and the same statistics under other net names.
