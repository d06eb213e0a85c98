Top routed with repair after global route
=========================================

Runs ``top-balance-1``, ``top-groute-6``, ``top-route-4``, ``top-eco-1`` and
``top-final-2`` on the RTL of commit 348c30c, from the tree and hold
databases of ``top-hold-3``. The balance, global route and detailed route ran
with ``TOP_THREADS=6`` and the stage scripts of commit 6f43469, beside the
partition's second ECO on 8 threads. The ECO and the final stage ran with 14
and 8 threads. The stages up to the ECO used the partition views of
``part-final-1``, the ECO and sign-off those of ``part-final-2`` (insertion
delay 287.9 ps at SS and 187.9 ps at FF, against 278.5 and 180.3 ps). The
abstract is the same file in both.

Balance and repair in separate sessions
---------------------------------------

In ``top-groute-5`` the repair after the balance stopped with EST-0104. The
balance now runs in a stage of its own (``balance.tcl``), which saves its
database, and the global-route stage routes that again before the repair.
The balance moved the same two buffers as before::

    balance: balance round 0, partitions -72.6 ps (slow) and +3.8 ps (fast) from the registers, +2 delay stages of 28.0 and 18.5 ps
    balance: balance round 1, partitions -23.0 ps (slow) and +32.6 ps (fast) from the registers, +0 delay stages of 24.8 and 14.4 ps

Design repair then fixed 763 slew nets with 1,537 buffers, and setup repair
brought the worst slack from -247.4 to -75.7 ps::

    [INFO RSZ-0038] Inserted 1537 buffers in 763 nets.
    final |       1 |     197 |       48 |      1 |     8 |    +0.0% |  -75.356 |   -15581.3 |    -1056.2 |     34 | scan_out[21]
    Design area 185804 um^2 85% utilization.

The worst path left at global route runs from a partition's scan output
straight to a top scan port (``u_part3/scan_out[0]`` to ``scan_out[21]``):
611.7 ps from the partition's clock pin to its pin, and 451 ps of buffered
wire to the port, against a port budget of 300 ps. The partitions' chains
pass through the top without a flop, so the fix is a top flop at each of
their ends.

Detailed route
--------------

``top-route-4`` took 69 minutes for 20 rounds and left 888 markers. The M7
Rect Only markers of ``top-final-1`` are gone. Every marker now lies at the
pins, 844 of them at the north edge (y above 420 um) and 44 at the south::

    Viol/Layer          M4     M5     M6     V6     M7
    CutSpcTbl            0      0      0    207      0
    EOL                  0     18     90      0      0
    Metal Spacing        0     62    116      0      1
    Short                1      0    108      0      0
    eolKeepOut           0      0    285      0      0

The AXI pins use neighbouring M7 tracks over the two middle columns, and the
router drops each pin to M6 with a V6 cut at the same height, right at the
die edge. Neighbouring cuts and their M6 ends then break cut spacing and M6
end-of-line rules. The pins need two M7 pitches between them (the AXI bus
fits in the die's width), or staggered drop points. Either is a floorplan
change, so every top stage must run again.

Hold ECO
--------

On the routed top, with extracted parasitics at FF, hold was -99.7 ps at
4,881 endpoints (TNS -33.97 ns). The worst are scan paths between top
registers, QN into SI, where the capture clock arrives up to 141 ps after the
launch clock. Of the 402 worst endpoints, 320 are D pins and 82 SI pins, and
none is a partition pin. The tree stage had met hold at +2.9 ps on
placement estimates, so the skew came with the routed clock wires.

``repair_timing -hold`` ended with RSZ-0064 and a closing line of
``Inserted 28 hold buffers``, but the ECO counted 5,276 new cells, and the
Buffers column of the repair's table runs up to about 120 and starts again
from 0, so the closing count is not the total. The same repair in a probe
session on the routed top (same margin and cells, ``-verbose``) took hold
from -99.7 to -18.9 ps (TNS -44.0 ps, area +0.2%) on the estimated wires of
the new buffers::

    final |       0 |      28 |            0 |    +0.2% | -18.878 | -43.990 | u_axi_write.entry1_q[11]$_DFF_P_/SI

The reroute then reworked the whole top, with 17,154 markers at 90% of its
first round, so ``top-eco-1`` was stopped. ``TOP_ECO`` now defaults to 0, and
``top-final-2`` is ``top-route-4`` as routed.

Sign-off
--------

``signoff run`` on ``top-final-2`` with every group except drc (-j 14):
SIGNOFF FAIL, 21 checks pass. A second run with ``--record`` gave the same
figures. The drc group ran on its own (-j 8) and finished its 448 windows in
45 minutes::

    fail rule/M4.W.3: 200 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (0.00, 206.56) in hpe_top, ...
    fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (255.56, 0.40) in hpe_top, ...
    fail rule/M6.S.2: 54 of 'Min. horizontal spacing between M6 : 40nm' at (165.69, 429.26) in hpe_top, ...
    fail rule/V6.S.1-2-3: 53 of 'Min. spacing between V6 : 45nm' at (157.30, 429.26) in hpe_top, ...

The west pins (M4) and ``clk`` and ``rst_n`` (M5) were 0.048 um wide, twice
the minimum width, which the deck's width table rejects. The floorplan now
draws them 0.024 um wide. A floorplan database was written with the change
to confirm the pin shapes, and the top has not been routed with it. The M6
and V6 markers are the router's at the north pins.

================================ ============== ==============
figure                           top-final-1    top-final-2
================================ ============== ==============
setup WNS, SS func (ps)          -444.6         -61.3
setup endpoints failing, SS      906            38
setup TNS, SS (ns)               -58.2          -0.86
output setup, SS (ps)            --             -21.2
hold WNS, SS (ps)                -160.9         -99.2
hold WNS, TT (ps)                -125.2         -96.0
hold WNS, FF (ps)                -102.2         -99.7
hold endpoints failing, FF       --             1,945
slew pins over 320 ps, SS        11,059         492
port registers over 50 ps, SS    104            346
clock pins over 60 ps, TT        77             86
router markers                   1,930          888
LVS shorts                       2              49
IR drop, VDD (%)                 0.52           0.53
power, TT (mW)                   --             233.7
================================ ============== ==============

The worst slew pins are the partitions' ``part_id`` inputs (2.48 ns at SS),
whose constant drivers stand far from the pins. The worst setup path runs
from ``m_axi_awready`` into ``u_axi_write.w_lane_select_q[0]``. The macros
check passes now that the top was routed with the abstract that sign-off
reads.

Flat timing and own checks
--------------------------

``make check-flat`` on ``part-final-2`` and ``top-final-2`` fails on hold at
every corner. At SS in func, setup is -74.7 ps flat against -61.3 ps for the
top alone, with the worst inside ``u_part4`` (-35.4 ps alone), and hold
-109.5 ps against -99.2 ps. Hold inside the partitions is +8.4 ps at SS,
-5.5 ps at TT and -12.6 ps at FF, against +17.0, +10.1 and -5.9 ps alone.
The clock reaches the 69,680 registers between 568.7 and 752.5 ps at SS,
and each partition's tree sits 300 to 342 ps behind its clock pin. The
scan shift through the top's 64 chains, the SLVT share (5.06% partition,
0.96% top, 4.59% overall) and the channel check pass.
