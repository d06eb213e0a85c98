Partition rebuilt from the committed files on a new machine
===========================================================

Runs ``part-place-6``, ``part-cts-7``, ``part-groute-12``, ``part-route-7``,
``part-eco-4`` and ``part-final-6``, on the RTL of commit 109b372 with the
stage scripts and SDC of commit 4433a7b (those of ``part-final-5``: no
partition script changed since commit 2323c36). The build folder was
empty, so ``make final-part`` ran every stage from synthesis on 8 threads,
beside the top's runs on 6 and 8.

The same scripts, settings and thread count gave other figures than the
runs of ``part-final-5``, from placement on. The stages do not repeat
exactly from one machine to the next, and we have not found which stage
first differs bit for bit.

========================== ============ ============ ============ ============
figure                     part-place-5 part-place-6 part-cts-6   part-cts-7
========================== ============ ============ ============ ============
setup WNS, SS (ps)         -1.9         -1.4         -6.7         -4.2
setup TNS, SS (ps)         -2.3         -4.2         -23.9        -4.4
hold WNS, FF (ps)          -13.3        -13.8        +6.6         +7.7
hold buffers               --           --           1,572        1,509
utilization (%)            53.6         53.62        56.0         55.92
========================== ============ ============ ============ ============

Global and detailed route
-------------------------

``part-groute-12`` read setup -87.2 ps before repair (-64.5 ps in
``part-groute-11``). The setup repair reached -25.3 ps and the hold repair
then added 282 delay cells (hold +12.0 ps at FF), after which the stage's
report read setup -101.1 ps (TNS -0.896 ns) and hold +10.3 ps, with no
overflow (M2 46.0%, M3 62.3% of their resources). The stage's own lines::

    groute: before repair setup -87.2 ps, tns -41928.2 ps, hold -35.3 ps
        final |       0 |    1097 |      108 |     28 |   102 |    +0.2% |  -25.343 |     -884.8 |     -826.5 |   1547 | u_intake.second_row\[68\]$_DFF_P_/D
        final |       3 |     282 |            0 |    +0.9% |  12.002 |   0.000 | u_drain.line_offset[6]$_DFF_P_/D

``part-route-7`` took 62 minutes and left 10 markers, as ``part-route-6``
did, all M3 shorts and spacing between pin wires of the north edge and the
VDD via stacks at y = 181.42 um::

    18788 3564 2793 121 15 15 10 10 10 10 10 10 10 14 10 10 10

OpenROAD's extraction read setup -101.7 ps (TNS -0.856 ns) and hold
+0.4 ps. The worst path runs from the table macro's ``rd_out[45]`` into
``u_row_buffer.gen_bank[3].write_data[50]``, and 83.6 ps of it is the last
wire, from ``place5223`` (30.7 fF, 251.7 ps of slew at the flop).

ECO
---

``part-eco-4`` (``PART_ECO=1``, 43 minutes) buffered the clock port,
repaired slew, setup with a margin of 20 ps and hold, and routed 785 nets
again, against 185 in ``part-eco-3``::

    eco: routed setup -101.7 ps, hold 0.4 ps
    eco: 11 nets at router markers, 40 supply via shapes taken out
    eco: clock port buffer for 2 loads
    eco: 285 cells new or changed, 785 nets to route again
    eco: detailed route ended in attempt 1

The router needed eight rounds (3,888, 687, 585, 35, 4, 3, 3 and 0
markers). It left one net without any wire and reported no marker for it:
``bc_row[224]``, whose pin is on M5 at the north edge, had wires in the
routed database and none after the ECO. It is not one of the 11 nets at
markers, so it lost its wires because its input buffer ``input8770`` was
changed, and it still had five global route guides.

Sign-off
--------

``signoff run signoff/hpe_part.toml --record -j 4`` on ``part-final-6`` took
30 minutes, beside the top's runs::

    SIGNOFF FAIL hpe_part (not signed off): 22 passed; failed: routing, lvs, parasitics; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    FAIL  lvs          fail opens: 1 of 41474 nets open: bc_row[224] (input8770/A on M1 at 27.523 179.892 um does not reach port bc_row[224])
    FAIL  parasitics   fail SS: 1 of 41466 loaded nets have no or partial parasitics (unrouted or open?): bc_row[224]
    FAIL  routing      fail opens: 1 of 41472 signal nets open: bc_row[224] (input8770/A on M1 at 27.513 179.955 um does not reach port bc_row[224])
    OPEN  slack        fail setup/func/SS: -0.036859 ns (at least 0), bc_radix[18] to u_intake.second_row[64]$_DFF_P_/D; 42 of 16041 endpoints miss, by 0.5108 ns in all
                       fail hold/func/FF: -0.006768 ns (at least 0), u_flush.walk_index[2]$_SDFFE_PN0P_/QN to u_flush.gen_group[11].gen_member[0].tail[0]$_SDFFE_PN0P_/D; 17 of 16041 endpoints miss, by 0.04172 ns in all
    OPEN  electrical   fail slew/func/SS: 7 pins over; worst u_fill_pointers.first_row[75]$_DFF_P_/D 0.413 ns (at most 0.32)

========================= ============= =============
sign-off figure           part-final-5  part-final-6
========================= ============= =============
setup WNS, SS func (ps)   -24.2         -36.9
setup TNS, SS func (ns)   -0.584        -0.511
setup endpoints missed    65            42
hold, SS                  +11.5         -2.2 (1 endpoint)
hold, TT                  +13.9         +0.3
hold, FF                  +6.4          -6.8 (17 endpoints)
slew pins over 320 ps     1 SS, 1 TT    7 SS, 2 TT, 2 FF
routing, LVS              clean         one open net
DRC, 50 windows           clean         clean
IR drop                   0.39%         0.58% (limit 0.75%)
power, TT (mW)            28.2          28.2
========================= ============= =============

Setup at TT is +79.9 ps and at FF +130.5 ps; port registers lie within
28.1 ps of the mean and the clock slew is 48.8 ps. Bench, coverage (100% of
lines and branches), mutants, gate-level simulation, equivalence, RTL match
and DRC pass.

Fix
---

The ECO stage now lists every signal net with two or more pins and no wire
after its detailed route (``unrouted_nets`` in ``flow/eco_nets.tcl``),
gives those nets to the incremental global route again and routes once
more, and stops with an error if any net is still without wires.
``part-eco-5`` ran the stage again with this change on the route of
``part-route-7`` (about 85 minutes with extraction, both routes and the final
stage, 8 threads). Its first
route repeated that of ``part-eco-4`` round for round (3,888 to 0 markers)
and left the same net; the second route connected it in four rounds (2, 1,
4 and 0 markers)::

    eco: detailed route ended in attempt 1
    eco: 1 nets without wires after the detailed route: {bc_row[224]}
    eco: every net has wires after a second detailed route

``part-final-7`` is the result, and its picture is ``hpe_part_final.png``.
``signoff run signoff/hpe_part.toml --only
routing,lvs,parasitics,slack,electrical -j 8`` on it found routing, LVS and
parasitics clean (they failed only on the pending rows for the open net,
which are now gone) and slack and electrical as in ``part-final-6``::

    fail pending/*: nothing fails under the pending row hpe_part:routing: remove the row
    fail pending/*: nothing fails under the pending row hpe_part:lvs: remove the row
    fail pending/*: nothing fails under the pending row hpe_part:parasitics: remove the row
    fail setup/func/SS: -0.036852 ns (at least 0), bc_radix[18] to u_intake.second_row[64]$_DFF_P_/D; 42 of 16041 endpoints miss, by 0.5108 ns in all

The whole sign-off, ``signoff run signoff/hpe_part.toml --record -j 4``,
then ran on ``part-final-7`` in the next session (28 minutes, beside the
top's stages on 8 threads): SIGNOFF OPEN, 25 checks passed, slack and
electrical open with the figures above, and ``runs/signoff.csv`` holds its
figures::

    OPEN  electrical   7 of 13 items passed, 414 s
    OPEN  slack        31 of 36 items passed, 415 s
    PASS  routing      6 of 6 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1610 s
    SIGNOFF OPEN hpe_part (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

IR drop is 0.58% (4.0 mV) and power 28.2 mW, as in ``part-final-6``. The project's own checks on
``part-final-7`` passed (``make check-floorplan-part`` and ``make
check-scan-part`` on ``build/hpe_part/final.odb``)::

    check_floorplan: ok   utilization 56.64% (window 52 to 60%)
    check_floorplan: ok   outline 122.364 x 181.710 um, aspect 1.481
    check_scan: PASS 7 chains of hpe_part, 7637 flops

Second ECO round, a probe
-------------------------

A second round of the ECO stage was tried on the database of
``part-eco-5``, in a scratch folder, with a change to
``flow/hpe_part/eco.tcl`` that is not in the repository: it started from
the ECO's own database, read sign-off's SPEF of ``part-final-7`` for each
corner (``parasitics/SS.spef`` and ``FF.spef``), and repaired setup without
new buffers (with them, rebuffering stopped with RSZ-0074, a global route
that reached 1 of a net's 3 pins). On sign-off's parasitics the stage read
setup -49.4 ps and hold -6.8 ps, the latter equal to sign-off's. Its repair
reached -38.3 ps by sizing, and four delay cells met hold; the detailed
route of its 167 changed cells ended with no marker. ``signoff run`` on the
result (6 threads for the round, ``-j 3`` for sign-off, beside the top's
route): hold at FF met, setup -31.5 ps at SS (33 endpoints, TNS
-0.366 ns, ``bc_radix[17]`` into ``u_intake.second_row[64]``), hold -2.3 ps
at SS (``scan_in[2]``), and the same 7 slew pins: SIGNOFF OPEN, 25
checks passed (routing, LVS and DRC among them), slack and electrical open. The round does not close the partition, and it has
no row in the run table.

Two causes were read from that run. ``repair_design`` in the ECO reports
no estimated parasitics (EST-0027) and judges slew on wire-load models, so
it finds the 7 pins repaired without a change. The setup misses are timed
from the input budget at the partition's reference register, clocked at
337.2 ps at SS, into ``u_intake.second_row``, whose gated branch
(``u_intake.second_clk``) clocks it at 270.0 ps: the capturing flops get
their clock 67 ps before the reference, which is more than the miss.

The top's runs in ``runs/top-route-8.rst`` read the views
of ``part-final-6``, in which ``bc_row[224]`` has no parasitics inside the
partition.
