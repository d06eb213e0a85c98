Top on the views of part-final-7, hold repair with slow-critical nets kept
==========================================================================

Runs ``top-place-9``, ``top-hold-8``, ``top-balance-8``, ``top-groute-14``,
``top-ghold-6``, ``top-route-8`` and ``top-final-5``: the top from its
floorplan on the RTL of commit 348c30c and the partition views of
``part-final-7`` (``make views-part PART_DB=build/hpe_part/final.odb``),
with the stage scripts of commit 5a4e4e2. The stages to the global route ran
on 8 threads beside the partition's sign-off (``-j 4``), the detailed route
on 12.

Stage figures
-------------

Each stage's own lines. Setup and hold up to the tree stage are on
placement estimates; from the balance stage on, on the global route's
parasitics, setup at SS and hold at FF::

    place   worst slack max 1.44
    cts     gated groups to 451.6 ps, 1 buffers, 7 gates moved up, registers 424.6 to 516.4 ps
    cts     1692 port registers, 211 padded with 211 buffers, 34 moved up
    cts     worst slack max -65.08, tns max -1530.21
    hold    worst slack min -98.38 before repair, 4.88 after
    balance worst slack max -307.04, tns max -24177.79 (before the partition balance)
    groute  worst slack max -390.33, tns max -42747.76 (before repair)
    groute  worst slack max -110.63, tns max -1816.57, worst slack min -91.17 (after repair)
    groute  646 nets on 947 paths within 60 ps of failing setup at SS
    ghold   hold before repair -145.4 ps, -67815.5 ps in all
    ghold   646 nets of near-critical setup paths at SS kept from the repair
    ghold   Inserted 6286 hold buffers.
    ghold   hold after repair -32.7 ps, -45.1 ps in all

The global route of the groute stage ended with an overflow of 38 (14 on
M4, 24 on M6). The stages took 53 s (place), 3 min (tree), 39 s (hold),
18 min (balance), 76 min (global route) and 19 min (hold at global route).

Slow-critical nets kept from the hold repair
--------------------------------------------

Commit 5a4e4e2 makes the global route stage write the nets of the slow
corner's paths within 60 ps of failing setup (ten paths an endpoint at
most) and the hold stage set them dont_touch during its repair, which
then puts no delay cell on a driver of such a net. It did not keep setup.
The same report on placement estimates before and after the hold stage::

    report: groute setup at slow, WNS -52.5 ps, TNS -1024.9 ps, 42186 cells    (top-groute-14)
    report: ghold setup at slow, WNS -145.2 ps, TNS -8558.5 ps, 48472 cells    (top-ghold-6)

The worst path after the repair is again ``m_axi_awready`` through its
port buffer ``input45`` and a new HB3 delay cell (``hold17858``, 90.9 ps at
SS) into ``u_axi_write.w_lane_select_q[31]``. That path is the worst in the
global route stage's report on placement estimates (-52.5 ps), but the
buffer's net, ``net45``, is not on the list: on the global route's own
parasitics none of the paths through it came within 60 ps of failing,
while an HB3 alone costs about 90 ps at SS. The list is therefore too
short on two counts: it is read on other parasitics than the ones that
decide, and its 60 ps margin is less than one delay cell.

The kept nets also left hold misses: -32.7 ps after the repair, against
+6.5 ps in ``top-ghold-5``. The worst are scan inputs whose only driver is
a flop output on a kept net (``u_axi_write.aw_select_q[0]`` QN into
``u_regs.gen_base[3].high_q[6]`` SI, -32.7 ps, and
``u_node_col1.head_q[1]`` into ``u_node_col1.entry1_q[130]`` SI,
-12.4 ps). A delay cell there would have split off the scan input alone,
without touching the setup path; the net-wide dont_touch forbids that too.

Hold before the repair was -145.4 ps over 4,705 endpoints, against
-118.6 ps and -78.7 ps in ``top-ghold-4`` and ``-5``, and the repair added
6,286 delay cells, against 4,292. The two worst paths after the repair
show where the misses come from: their capturing flops are clocked 85.6
and 59.2 ps after the launching ones (426.4 against 512.0 ps, and 386.1
against 445.3 ps, on the global route), with 196.8 ps of slew at the first
launching flop's clock pin. Only these paths were read; the spread of the
other endpoints' clock arrivals was not measured in this stage.

Detailed route
--------------

``top-route-8`` ran on 12 threads and took 87 minutes (20 rounds, from
52,894 markers after the first to 105), against 2 h 15 min and 371 markers
for ``top-route-7`` on 8 threads::

    [INFO DRT-0199]   Number of violations = 52894.
    [INFO DRT-0199]   Number of violations = 7491.
    [INFO DRT-0199]   Number of violations = 105.
    route: 105 router violations

All 105 are at the stream and AXI pins: 44 M6 and 33 M7 shorts, 10 V6 cut
shorts, 10 V6 cut spacing, 6 M7 spacing and 2 M7 end-of-line keep-out; 64
of them touch VDD or VSS. With the port buffers placed by their access
point (commit 3c789a9), the markers fell to a quarter of those of
``top-route-7``.

Of the 582 pins over the slew limit at SS in ``top-final-5``, the drivers
were counted on the final database: 454 OAI22x1, 26 OR3x1, 26 INVx1, 18
partition outputs, 16 BUFx16f, 12 BUFx2 and a few others; 7 pins were not
found by name. No repair of slew runs after the hold stage.

Sign-off of top-final-5
-----------------------

``signoff run signoff/hpe_top.toml --record -j 8`` with every group took
62 minutes, beside flat timing on 4 threads::

    OPEN  electrical   1 of 13 items passed, 518 s
    OPEN  slack        27 of 36 items passed, 521 s
    OPEN  lvs          6 of 7 items passed, 960 s
    FAIL  macros       7 of 8 items passed, 1062 s
    OPEN  clocks       11 of 16 items passed, 1283 s
    OPEN  routing      4 of 11 items passed, 1792 s
    OPEN  drc          3 of 6 items passed, 3701 s
    SIGNOFF FAIL hpe_top (not signed off): 21 passed; failed: macros; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The macros check failed only on its pending row (``nothing fails under
the pending row hpe_top:macros: remove the row``): the top is built on the
views it is signed off with, and the row is removed. The figures::

    fail setup/func/SS: -0.22479 ns (at least 0), u_node_col1.head_q[1]$_SDFF_PN0_/QN to u_axi_write.entry0_q[409]$_DFF_P_/D; 254 of 22495 endpoints miss, by 12.34 ns in all
    fail output_setup/func/SS: -0.016508 ns (at least 0), u_axi_write.entry1_q[512]$_DFF_P_/QN to m_axi_wstrb[12]; 6 of 713 endpoints miss, by 0.03014 ns in all
    fail setup/func/TT: -0.030912 ns (at least 0), m_axi_awready to u_axi_write.w_lane_select_q[2]$_DFF_P_/D; 10 of 22495 endpoints miss, by 0.145 ns in all
    fail hold/func/SS: -0.04856 ns (at least 0), u_axi_write.aw_select_q[0]$_SDFF_PN1_/QN to u_regs.gen_base[3].high_q[6]$_DFF_P_/SI; 13 of 22417 endpoints miss, by 0.09751 ns in all
    fail hold/func/FF: -0.046697 ns (at least 0), u_axi_write.aw_select_q[0]$_SDFF_PN1_/QN to u_regs.gen_base[3].high_q[6]$_DFF_P_/SI; 38 of 22417 endpoints miss, by 0.1517 ns in all
    fail slew/func/SS: 582 pins over; worst _40752_/B1 0.8345 ns (at most 0.32), _40518_/B1 0.8073 ns (at most 0.32)
    fail capacitance/func/SS: 4 pins over; worst _40751_/Y 51.38 fF (at most 46.08), hold16208/Y 28.26 fF (at most 23.04)
    fail port_skew/func/SS/clk: 0.1235 ns (at most 0.05), u_axi_write.entry0_q[3]$_DFF_P_/CLK at 0.7573, mean 0.6338; 580 of 1692 port registers over
    fail slew/func/TT: 250.7 ps (at most 60), u_axi_write.entry0_q[62]$_DFF_P_/CLK; 111 of 8672 pins over
    fail shorts: 2 shorts: VSS to m_axi_awaddr[1] to m_axi_awaddr[2] to m_axi_wdata[0], VDD to m_axi_wdata[252] to m_axi_wdata[253] to m_axi_wdata[491]
    fail rule/M7.AUX.3: 8 of 'M7 may not bend' at (297.82, 0.64) in hpe_top, (297.81, 0.68) in hpe_top, (246.02, 0.64) in hpe_top and 5 more
    fail rule/V6.S.1-2-3: 7 of 'Min. spacing between V6 : 45nm' at (297.83, 0.66) in hpe_top, (246.06, 0.66) in hpe_top, (194.15, 428.59) in hpe_top and 4 more
    fail rule/V6.W.1: 4 of 'Min. width of V6 : 32nm' at (246.02, 0.66) in hpe_top, (246.02, 0.66) in hpe_top, (297.93, 428.63) in hpe_top and 1 more

The worst setup path runs from ``u_node_col1.head_q[1]`` through seven
buffers of its fanout tree (six BUFx2, one BUFx3) and an OAI22x1 into an HB3 delay cell
(``hold16208``) that drives 28.3 fF at 547 ps of slew and takes 290 ps,
then an AO22x1 and two more HB3 cells. Of sign-off's 145 routing markers,
68 are pin wires against VDD or VSS, 22 M6 shorts against a partition's
obstruction and 55 M7 shorts between neighbouring pin wires. Power is
234.1 mW at TT and IR drop 0.56%; coverage 99.3% of lines and 98.6% of
branches.

Against ``top-final-4``: hold endpoints at FF fell from 1,820 to 38 and the
worst hold from -109.9 to -48.6 ps; router markers from 414 to 145; setup
at SS went from -204.5 to -224.8 ps and slew pins from 571 to 582; port
skew from 104.1 to 123.5 ps.

The project's own checks
------------------------

On ``part-final-7`` and ``top-final-5``: ``make check-scan-top`` passed
(``check_scan: PASS 64 chains of hpe_top, 69760 flops``), ``make
check-slvt`` passed (4.14% partition, 0.93% top, 3.72% overall), ``make
check-channels`` passed (7.236 um), ``make check-withdrawn`` passed (553
files) and ``make check-xprop`` passed.

``make check-flat`` ran to its end in about 55 minutes and fails, on the
top's own setup and hold::

    flat_timing: FAIL negative setup WNS -224.79 ps at SS func
    flat_timing: FAIL negative hold WNS -48.56 ps at SS func
    flat_timing: FAIL negative hold WNS -48.56 ps at SS shift
    flat_timing: FAIL negative setup WNS -15.14 ps at TT func
    flat_timing: FAIL negative hold WNS -46.25 ps at TT func
    flat_timing: FAIL negative hold WNS -46.25 ps at TT shift
    flat_timing: FAIL negative hold WNS -46.70 ps at FF func
    flat_timing: FAIL negative hold WNS -46.70 ps at FF shift

Lines of its SS func table (flat, level alone, difference)::

    setup WNS, u_part0 endpoints             -53.98     -36.85    -17.13   partition alone
    setup WNS, u_part1 endpoints             -13.27     -36.85    +23.58   partition alone
    setup WNS, u_part4 endpoints             -62.70     -36.85    -25.85   partition alone
    setup, worst across an edge              -74.65     -52.19    -22.46   top alone, to and from the views
    hold WNS, u_part0 endpoints               -3.84      -2.23     -1.61   partition alone
    clk all, skew                            198.31

Next
----

The hold repair at global route needs a test that the slow corner decides:
the list of kept nets read on the same parasitics as the report that finds
the paths, with a margin of at least one delay cell, and kept per load
rather than per net, so that a scan input can still take a delay cell.
The clock is the other candidate: the AXI entry groups' leaf nets, with
250.7 ps of slew, and the port-register skew; how much of the hold that the
repair pads they set has not been measured.

The picture ``hpe_top_final.png`` is that of ``top-final-5``.

Kept nets from both sources, and a second pass (probe)
------------------------------------------------------

After ``top-final-5``, the list of kept nets was made the union over the
global route's parasitics and the placement estimates, with a margin of
100 ps (``flow/hpe_top/setup_nets.tcl``), and the hold stage got a second
repair pass with no net kept for the endpoints that the first leaves. It
ran as a probe in a scratch folder on the database of ``top-groute-14``:
the list was written by the same procedure in a session of its own, with
the global route's parasitics read from the SPEF of ``top-ghold-6`` in
place of a new global route, and then ``flow/hpe_top/ghold.tcl`` ran
unchanged (6 threads)::

    setup_nets: 2409 nets within 100 ps of failing setup at SS (2530 paths and 1172 nets on {read_spef build/hpe_top/ghold.spef}; 4848 paths and 1936 nets on {estimate_parasitics -placement})
    ghold: hold after the first pass -92.1 ps, second pass with no net kept
    [INFO RSZ-0032] Inserted 30 hold buffers.
    ghold: hold after repair 7.1 ps, 0.0 ps in all
    report: ghold setup at slow, WNS -62.9 ps, TNS -4985.9 ps, 48495 cells

``net45`` (``m_axi_awready``'s port buffer) is now on the list. Setup at SS
on placement estimates fell by 10.4 ps across the hold repair, against
92.7 ps in ``top-ghold-6``, and TNS grew from -1.025 to -4.986 ns, against
-8.559 ns. The worst path after it still runs through five HB3 cells
(``u_node_col1.head_q[1]`` into ``u_axi_write.entry0_q[26]``); which stage
added each was not traced. The probe has no row in the run table, and no
detailed route has run on it.
