Top global route and clock balance, second pass
===============================================

Runs ``top-place-3``, ``top-hold-2``, ``top-groute-4a`` and ``top-groute-4``,
each ``make`` of its stage with ``TOP_THREADS=6`` on the RTL of commit
348c30c (the outstanding-write count behind registered handshakes). The
partition was timed through views written from a fixed copy of its
clock-tree database (``part-cts-3``, insertion delay 311 ps at SS and 218 ps
at FF). The trial global routes below ran three rounds of rip-up on a placed
database with the settings of ``routing.tcl``, to compare ideas, and are
named ``trial-1`` to ``trial-5``.

Pin wires over the partitions
-----------------------------

In ``top-groute-3`` about 7,000 of the overflow was stream and AXI pin wires
that stepped sideways over the partitions next to their pins. The congestion
report of ``trial-1`` showed the step in the first routing cell of the pin's
column, on a layer that has no track over a partition::

    srcs: net:m_axi_wdata[464]
    comment: capacity:0 usage:1 overflow:1
    bbox = (356.2500, 404.1300) - (356.8200, 404.7000) on Layer -

The router avoided the pin's own column, although M7 over a partition
carries only one or two pin wires per routing cell. The share of wires that
stepped aside grew with the number of pins in a column: 26% with one pin,
38% with two, 95% with three. The cause is a rule of the global router, which
halves a layer over every obstruction on the layer below when the layer's
default via is wider than 0.8 of its pitch. The M6-M7 via is 0.054 um on a
pitch of 0.064 um, so M7 was halved over all eight partitions. The derated
M7 resource was 2.88 million, half of its tracks.

We tried closing the 0.25 um strip at the die edge that the partition
abstract leaves open, and shortening the pins to 0.1 um. Neither changed the
result. The fixes that did:

- ``routing.tcl`` gives M7 a track pitch of 0.068 um for global routing only
  (ratio 0.79), and the real tracks are restored before the database is
  written. The global router then sees 94% of the real M7 capacity.
- Every stream and AXI port buffer is fixed in rows of its own at the spine's
  edge, with its pin under the port (``place_port_buffers`` in
  ``common.tcl``). The floorplan keeps those rows free, two on the south side
  and five on the north side. Repair resizes the buffers in place, so each
  repairing stage places them again.

Spine centre
------------

With the pin wires fixed, the overflow sat in the spine centre. A lower
placement density made it worse, because the spread logic needs longer
wires. At the centre cut the routes crossed 2,081 horizontal wires, of which
M4 ran at 97% and M6 at 91% of their derated capacity. The spine had been
sized for the 1,436 bus wires alone, so the floorplan now lets the buses fill
85% of M4 and M6, and the spine grew from 56.16 um (208 rows) to 65.88 um
(244 rows). The die is 511.2 x 429.3 um.

============================= ======== ======== ======== =========
trial (three rounds)          M2       M4       M6       total
============================= ======== ======== ======== =========
trial-1, as top-place-2       4,607    2,933    5,249    12,791
trial-2, port buffers fixed   3,067    2,004    4,456    9,527
trial-3, and M7 pitch 0.068   2,259    1,355    954      4,569
trial-4, density 0.35         4,297    2,619    2,257    9,178
trial-5, density 0.6          1,979    1,295    738      4,012
============================= ======== ======== ======== =========

Trials 1 to 5 used the old spine of 56.16 um. Trial 2 used a density of
0.45. Trials 3 to 5 have the fixed port buffers and the M7 pitch, at
densities of 0.45, 0.35 and 0.6.

Clock tree
----------

The tree is built with ``-apply_ndr none``. After the tree the clock stage
now loads both corners, which gave the same arrivals at FF as the hold
stage's FF-only session (mean register arrival 433.5 ps, partition pins
264.7 to 267.9 ps in both).

- Every register on a stream, AXI or scan port path (1,692 of them) more than
  20 ps from the mean arrival at either corner gets BUFx4 stages in front of
  its clock pin if early, or is moved up its chain of clock buffers if late.
  179 were padded and 34 moved.
- The partition branch is balanced for the worse of the two corners. Before
  the balance the partitions were 213 ps (SS) and 193 ps (FF) later than the
  registers, and a BUFx4 stage adds 28 ps at SS but only 16 ps at FF. Nine
  stages in front of the register tree left the partitions 35.6 ps early at
  SS and 50.0 ps late at FF, where the old balance left 0 and 71 ps.

The awready capture flops, 97 ps early in ``top-hold-1``, now sit 37 ps after
the mean at FF.

Broadcast nets
--------------

The first global route after the tree (``top-groute-4a``) had 11 overflow,
and a setup slack of -431 ps with routed parasitics::

    8  139.2  213.7   97.2  973.1 ^ _21548_/Y (INVx4_ASAP7_75t_L)
             2489.3  831.4 1804.5 ^ u_part4/bc_row[463] (hpe_part)

The partition views carry no slew limit on their pins, so placement left the
broadcast nets unbuffered. The SDC now sets the kit's 320 ps limit on the
whole design, and placement buffered 2,167 nets instead of 1,289.

Result
------

Setup is read at SS in an SS-only session and hold at FF in an FF-only
session, both with placement parasitics unless the row says routed. The
global routes are those after the tree, fifteen rounds each.

=========================== =========== ========== ============= ============
figure                      top-place-3 top-hold-2 top-groute-4a top-groute-4
=========================== =========== ========== ============= ============
setup WNS, SS (ps)          -6.3        -66.8      -431.5        -358.5
setup TNS, SS (ps)          -6.3        -1,412     -68,417       -34,200
parasitics                  placement   placement  routed        routed
hold WNS, FF (ps)           +14.6       +4.5       --            --
overflow M4, M5, M6         not run     not run    5, 0, 6       9, 1, 11
overflow total              not run     not run    11            21
cells                       35,401      40,406     38,400        40,406
spine utilization (%)       21.4        23.2       --            23.2
run time                    45 s        190 + 39 s 12 min 18 s   13 min 24 s
=========================== =========== ========== ============= ============

``top-groute-4a`` is the global route of the run before the slew limit
(same floorplan, 38,400 cells after hold repair) and ``top-groute-4`` that of
``top-hold-2``. Spine utilization is the cells' area over the spine's core
(511.2 x 63.7 um). The hold stage placed 3,666 hold buffers. After the tree
the registers on port paths sat between -20.5 and +49.0 ps of the mean at SS
and between -17.6 and +50.5 ps at FF (``part_reset_n_q[0]``, the first flop
of a scan chain, is the one over 50 ps).

Both stage runs were stopped in ``repair_design`` after 8 and 12 minutes
without a line of progress, so ``groute.odb`` was not written and detailed
routing, the final database and the GDS were not run. A copy of the stage
with ``repair_design -verbose`` showed that it does advance, at 1,000 to
4,000 nets a minute: after 14,000 of its 46,171 nets it had inserted 1,249
buffers on 604 nets. At that rate the electrical repair alone takes about 40
minutes, before any timing repair. The stage now runs it with ``-verbose``.

Routed parasitics are much worse than the placement estimate. On the worst
path of ``top-groute-4`` the load of a register output grew from 19.4 to
26.9 fF, a NAND2 stage went from 85 to 235 ps, and the clock arrivals rose by
95 ps (launch) and 114 ps (capture). The database of ``top-hold-2``, timed
with the resistance and capacitance of M2 for every placed wire, reads
-153.7 ps, and with those of M3 -59.4 ps.

Scan shift
----------

``make check-scan-top`` was run again on the placed database of
``top-place-3``, with the partition netlist of the same clock-tree copy, after
the stitching fix that removes the RTL's tie from each top ``scan_out``. It
passed and needed no change::

       56   1226   1226    0     true     1226     true  ok
       63     86     86    0     true       86     true  ok
    check_scan: PASS 64 chains of hpe_top, 69760 flops

The 56 partition chains carry 1,091 flops each, the seven top chains on clk
1,222 to 1,226 and the chain on pclk 86. The check took 17 minutes.

Not done
--------

- Global-route repair does not finish in useful time. Repair at placement
  and after the tree sees placed wires at the platform's average resistance,
  so it leaves thousands of nets for the routed repair. The next run should
  time placement with a pessimistic wire (M2), give repair a slew and
  capacitance margin, and judge the routed slack before repair again.
- With the partition branch balanced for both corners, the partitions are
  still 35.6 ps early at SS and 50.0 ps late at FF. A delay element whose
  delay scales like wire (the partition's insertion is 0.70 of its SS value
  at FF, a BUFx4 stage 0.57) would close that gap.
- The clock, hold and global-route stages place the port buffers again
  after their repair, a line added after these runs. Placement, clock and
  hold ran again with it and gave the same figures as ``top-place-3`` and
  ``top-hold-2``. The global-route stage has not run with it.
- Detailed route, extraction, the final database, the GDS, the layout
  picture and ``signoff`` on the top were not run, so ``final.tcl`` and the
  GDS rule are still untried.

Detailed route and final database
---------------------------------

``top-final-1`` routed the global route of ``top-groute-4`` after the tree
with no repair after global route (the design repair there takes about 40
minutes), 20 rounds at most, and the SL fillers beside the L ones. The
first attempt stopped at once on the router's old layer options (DRT-0509).
The route took 54 minutes on 6 threads and ended at 1,930 markers::

    Completing 100% with 22393 violations.    (round 0)
    Completing 100% with 2313 violations.     (round 3)
    route: 1930 router violations

======================== ===== ===== ===== ===== ===== =======
marker                   M5    M6    M7    V6    total
======================== ===== ===== ===== ===== =======
Rect Only                --    --    1,755 --    1,755
Metal Spacing            1     2     116   --    119
Lef58CutSpacingTable     --    --    --    33    33
Lef58EolKeepOut          --    --    14    --    14
Short                    1     8     --    --    9
======================== ===== ===== ===== ===== =======

Nearly all are on M7 at the stream and AXI pins on the die's north and south
edges, where the wire from the pin steps off the pin's track::

    srcs: net:m_axi_wdata[239]
    bbox = (233.1520, 428.8680) - (233.1840, 428.9320) on Layer M7

The cause has not been traced. A likely one is that the pins sit on the real
M7 tracks while global routing used the 0.068 um pitch, so that the guides at
the pins do not line up with them. The next run should place the pins on tracks of the routing pitch, or restore the
real pitch for the last rounds of global routing. The cut spacing markers on
V6 are at the M6 to M7 power vias (the deck wants 45 nm between cuts).

The final stage saved the database, DEF and netlist in 24 s, and the GDS was
streamed with the routed partition's GDS (``part-final-1``) in its eight
places. ``signoff`` ran on it with the partition views written from
``part-final-1``, one corner per run, while the top had been balanced
against the views of ``part-cts-3``.
