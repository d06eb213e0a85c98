Top clock from the data flow
============================

Runs ``top-hold-9``, ``top-balance-9``, ``top-groute-15`` (stopped),
``top-groute-16`` and ``top-ghold-7``: the top's clock tree of commit
cc65f43 from the placed top of ``top-place-9`` (RTL of commit 348c30c) on
the partition views of ``part-final-7``, with the other stage scripts of
9a14681. They ran stage by stage in scratch folders on 6 threads (4 for the
tree), beside the partition's ECO on 8.

Cause
-----

Up to ``top-final-5`` the partitions hung on a branch of their own from the
clock pin, and the spine's registers on the builder's tree, with delay
buffers put in front of whichever side was early. A spine register and the
partition register it talks to shared almost no clock path, about 600 ps of
clock on each side was derated without common-path credit, and the two
sides scaled differently between corners (71 ps apart between SS and FF).
At the global route, before the hold repair there (``top-ghold-6``), hold at
FF missed by up to 145.4 ps (TNS -67.8 ns), which is skew rather than short
paths.

Structure
---------

The clock now follows the data flow:

- One trunk from the ``clk`` pin at the south edge up the centre channel to
  the spine, and along the spine in BUFx12f repeaters to one tap per
  column, at the x of that column's partition ``clk`` pins.
- Each tap drives its column's two partition pins, 33 um above and below,
  and through a chain of BUFx4 (the partition tree's own buffer) the root of
  that column's spine registers. The chain stands for the partition's
  insertion delay, so both sides scale alike between corners.
- A register belongs to the column whose tap is nearest in x. Clock gates
  whose registers lie in more than one column are copied into each column
  (21 copies), so that no gated tree spans the spine. In the first trial the
  AXI write entries (550 flops each on one gate) spread over 108 ps and sat
  46 ps after the mean.
- Ungated registers hang behind two more BUFx4, since a gate and its tree
  put the gated ones about 60 ps later. In the first trial the AXI lane
  select flops were 59 ps early and set the worst setup path, from
  ``m_axi_wready``.
- The builder gets the column roots, every gated net and ``pclk``
  (``clock_tree_synthesis -clk_nets``) and builds nothing above them. The
  gated groups, each column's ungated registers, the column chains against
  the partitions (``balance_columns``) and the port registers are then
  balanced in that order.

Figures
-------

The column report of the tree stage, on placement estimates (registers'
mean arrival against the partitions' flops, pin arrival plus the view's
insertion delay)::

    slow column 0: registers 645.3 ps, partition flops 631.3 ps (insertion 327.0), difference -14.0 ps, chain 6
    slow column 2: registers 651.3 ps, partition flops 627.0 ps (insertion 327.0), difference -24.3 ps, chain 6
    fast column 0: registers 413.2 ps, partition flops 430.5 ps (insertion 213.5), difference +17.3 ps, chain 6
    fast column 3: registers 407.8 ps, partition flops 426.5 ps (insertion 213.5), difference +18.7 ps, chain 6

The balance stage on the global route's parasitics took two BUFx4 out of
the chains of columns 1 and 2, which read -75.2 and -65.2 ps at SS there,
and left every column within 25 ps at SS and 20 ps at FF.

Both trees on placement estimates, hold in a session of the fast corner and
setup in one of the slow corner (``holdcount``, a probe script, on each tree
stage's database before the hold stage):

===========================================  =============================  =============================
figure                                       old tree (``top-place-9``)     column trunk (``top-hold-9``)
===========================================  =============================  =============================
hold at FF before repair                     1,081 endpoints, -98.4 ps      468 endpoints, -77.1 ps
hold TNS at FF before repair                 -6.04 ns                       -2.38 ns
setup at SS after the tree                   -51.5 ps, 47 endpoints         -64.1 ps, 43 endpoints
partitions against registers                 71 ps apart between corners    within 24 ps SS, 19 ps FF
port registers padded at the tree            211                            4
setup at SS at the global route, unrepaired  -390.3 ps (``top-groute-14``)  -220.8 ps (``top-groute-16``)
===========================================  =============================  =============================

The partitions' flops stay about 15 to 24 ps before the column's registers
at SS and 11 to 19 ps after them at FF, so no chain length meets both. The
register side is mostly lightly loaded buffers, whose delay grows more from
FF to SS (registers 1.56 times, against 1.47 for the partition pins plus
the view's insertion).

Partition port pairs
--------------------

``flow/hpe_top/skew.tcl`` times every path across a partition pin at one
corner and takes the skew of its two registers, the partition's being
clocked at its pin's arrival plus the view's insertion delay. On the tree
stage's databases, on placement estimates::

    skew: cts slow, 9615 partition port paths, skew -48.3 to 10.3 ps, 0 over 50 ps     (top-hold-9)
    skew: cts fast, 9615 partition port paths, skew -15.2 to 33.3 ps, 0 over 50 ps     (top-hold-9)
    skew: cts slow, 9615 partition port paths, skew -83.8 to 25.2 ps, 8 over 50 ps     (tree of top-place-9)
    skew: cts fast, 9615 partition port paths, skew -30.8 to 48.8 ps, 0 over 50 ps     (tree of top-place-9)

After the balance stage the chains are set on the global route's
parasitics, and the script's placement estimates no longer show the
clock that was balanced: on ``top-ghold-7`` it reads 3,656 pairs over
50 ps at SS and 1,322 at FF (``top-ghold-6``: 4,654 and 4,732). Those
figures are not a judgement of the structure. The script does not yet
give the share of common clock path on the worst paths.

Global route and hold repair
----------------------------

The global route stage of 22aa0ad ran ``repair_design`` with 20% slew and
capacitance margins. It had not printed a second line after 70 minutes
(``top-groute-15``) and was stopped; 9a14681 takes the margins out again.
``top-groute-16`` is the stage without them::

    groute  worst slack max -220.84, tns max -22363.02 (before repair)
    groute  Found 776 slew violations, Inserted 1560 buffers in 776 nets
    groute  worst slack max -125.16, tns max -2653.72, worst slack min -44.57 (after repair)
    groute  setup_nets: 1432 nets within 100 ps of failing setup at SS
    ghold   hold before repair -46.8 ps, -10714.3 ps in all
    ghold   hold after repair 9.9 ps, 0.0 ps in all
    report: ghold setup at slow, WNS -80.3 ps, TNS -2216.6 ps, 45030 cells
    report: ghold hold at fast, WNS -21.7 ps, TNS -234.6 ps, 45030 cells

=======================================  ==================================  ==================================
figure                                   ``top-groute-14``, ``top-ghold-6``  ``top-groute-16``, ``top-ghold-7``
=======================================  ==================================  ==================================
setup at global route after repair       -110.6 ps, TNS -1.82 ns             -125.2 ps, TNS -2.65 ns
hold at global route after setup repair  -91.2 ps                            -44.6 ps
global route overflow                    38                                  20
hold before the repair at global route   -145.4 ps, TNS -67.8 ns             -46.8 ps, TNS -10.7 ns
setup after it (placement estimates)     -145.2 ps, 210 endpoints            -80.3 ps, 40 endpoints
hold after it (placement estimates)      -20.9 ps, 7 endpoints               -21.7 ps, 17 endpoints
=======================================  ==================================  ==================================

The worst setup path at the global route is ``m_axi_wready`` into
``u_axi_write.w_lane_select_q[3]``: the reference register at 735.2 ps,
the lane select flop (ungated, on its column's own root) at 578.2 ps. The
ungated chains were set on placement estimates at the tree; the global
route made the gated groups about 60 ps later than that and left the
ungated ones. Commit 0ca78ba set the ungated chains again on the global
route's parasitics, ahead of the column chains, from the database of
``top-hold-9``. It measured the chains there::

    balance: round 0, column 0, 20 ungated registers +46.6 ps (slow) and +28.3 ps (fast) before the mean, chain of 3 +2
    balance: round 0, column 1, 40 ungated registers -45.7 ps (slow) and -38.6 ps (fast) before the mean, chain of 2 -1

and stopped on the first buffer it put in, with ``Signal 8 received``
(floating point exception) in ``insert_buffer``: inside an incremental
global route without a location (``top-balance-10``), with one, and
outside the incremental route followed by a whole one (``top-balance-11``).
Removing buffers after a global route runs, as the column balance of
``top-balance-9`` did. Commit 0356ea0 restores the balances of 9a14681.
The ungated chains need another means at the global route, for example
sizing the chain's buffers, which adds no cell.

Not done
--------

The stages were run by hand in a scratch folder on the views of
``part-final-7``, not by make, and the top has not been routed on this
structure. The skew of every launch and capture pair across the partition
pins has not been measured flat.
