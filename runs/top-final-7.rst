Top: input registers ahead of the mean, early launch, pins clear of the edges
=============================================================================

Run ``top-final-7`` and its stages, on the RTL of commit 348c30c, with the
stage scripts of commit 23b7e25 (the scan stage of 95ff34d), on the views
of ``part-final-9``. One build from the floorplan; the balance stage ran
twice, since the first try of early launch sat in the global route stage
and stopped its repair (below).

Causes and fixes
----------------

- **Stream input hold.** ``top-final-6``'s worst setup paths at SS were
  stream inputs behind two HB3 delay cells (534 ps at SS). On its global
  route at FF, ``u_stream_in.beat_data[475]`` was clocked at 465.7 ps and
  the reference register of the input delay at 390.1 ps, so the inputs
  missed hold by up to 28.5 ps, and the legalised delay cells drove long
  wires. The registers of stream and AXI inputs (578) now lead the mean by
  25 ps at SS: their gated groups are balanced to the mean less the lead,
  and the port-register balance accepts them anywhere from the window
  after the mean to the window before the lead.
- **Launch registers of the AXI entry paths.** 124 of ``top-final-6``'s
  164 failing endpoints at SS were launched by ``u_node_col1.head_q``. The
  balance stage now moves the clock pin of up to 16 launch registers of
  failing paths up their clock chain, as far as their own inputs allow
  with 20 ps to spare. Run in the global route stage, the next repair
  stopped with EST-0104 (``groute.tcl, 39``), as after the clock edits of
  ``top-groute-5``; it now runs at the end of the balance stage::

    balance: u_node_col1.head_q\[1\]$_SDFF_PN0_ clocked 101.4 ps earlier at SS (needs 121.4 ps, its inputs have 360.7 ps) from clkflop_1_0_net
    balance: 13 registers clocked earlier
    worst slack max -144.89, tns max -7230.11 before; -144.89, -2951.07 after

- **First pin of each row.** Pin tracks keep 2 um from the partitions'
  side edges: the first pins now sit at x = 131.776 um and the last at
  379.392 um (129.744 um before, 0.144 um inside ``u_part1``).
- **Delay cells on slow paths.** The hold repair at the global route now
  counts its new cells whose output fails setup with the scaled late
  delays: 0 of 3,353 (worst +87.1 ps at ``hold14598``).

Stages
------

8 threads to the hold repair at the global route, 12 for detailed routing.
Setup in ps at SS, hold at FF; the placement row has ideal clocks.

============ ======================== ========= ========= ========= =========
stage        figure                   setup     TNS (ns)  hold      time
============ ======================== ========= ========= ========= =========
place        after repair             +0.98     0         --        52 s
cts          after repair             -48.0     -1.07     -106.9    4 min
hold         hold repair, FF alone    --        --        +2.4      41 s
balance      global route, early      -144.9    -2.95     --        18 min
             launch
groute       before repair            -153.8    -5.79     --        29 min
groute       after repair             -93.4     -0.44     -57.3
ghold        before repair (GR)       --        --        -55.4     21 min
ghold        after repair             -31.7     -0.59     +9.6
route        detailed route           --        --        --        38 min
============ ======================== ========= ========= ========= =========

- Tree: the gated groups of input registers went to 612.9 ps against a
  mean of 637.9 ps; 16 port registers were moved up their chains.
- Global route: 108 slew nets repaired with 208 buffers; overflow 11
  (balance), 19 (groute), 23 (ghold).
- Hold repair at the global route: 3,344 endpoints and 3,345 delay cells,
  then 8 more in the second pass. The ghold setup figure is the stage's
  report at SS on placement estimates (``top-ghold-8``: -63.7 ps).
- Detailed route: 0 markers after 20 rounds (``top-final-6``: 4).

Sign-off
--------

``signoff run signoff/hpe_top.toml --record -j 10``, every group, on the
views and GDS of ``part-final-9``. The first run (48 minutes) read
SIGNOFF FAIL, 22 checks passed: crossings, LVS and routing failed only on
their pending rows, which named ``top-final-6``'s misses. With the rows
removed, the repeat at ``-j 9`` (60 minutes, beside flat timing) read::

    SIGNOFF OPEN hpe_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

================================  ==========================  ==========================
figure                            ``top-final-6``             ``top-final-7``
================================  ==========================  ==========================
setup at SS (func)                -264.7 ps, 162 endpoints,   -224.1 ps, 82 endpoints,
                                  -7.32 ns                    -3.21 ns
setup at TT, FF                   +4.0, +145.3 ps             +62.9, +112.5 ps
hold at FF, TT, SS                -2.7 (1), +7.7, +2.4 ps     -16.1 (37), -1.9 (1), +5.3 ps
slew pins at SS, TT, FF           287, 83, 23                 247, 74, 26
capacitance pins                  10                          0
port registers over 50 ps (SS)    0                           399
clock pins over 60 ps (TT)        8                           23
router markers, LVS               4, 2 shorts                 0, clean
crossings                         chain 63 on a synchroniser  pass
================================  ==========================  ==========================

- Setup at SS: the stream inputs no longer fail. The worst paths are the
  AXI write entries from ``u_node_col1.head_q[1]`` (-224.1 ps) and
  ``u_node_col2.head_q[0]`` (23 endpoints). The launch moved only 25 ps
  earlier at sign-off (648.3 ps against 673.5 ps), the capturing entry
  register is clocked at 557.4 ps (579.1 ps for ``entry1_q[512]`` in
  ``top-final-6``), and the
  OAI22x1 merge that drives the entry's spine wire took 287.6 ps with
  25.0 fF (166.3 ps with 21.3 fF before).
- Hold: 27 of the 37 endpoints at FF are stream inputs missing by up to
  4.7 ps, where the lead and a small repair left no margin; the worst is a
  scan shift path into ``part_reset_n_q[5]`` SI (-16.1 ps), whose clock
  pin hangs on a long wire (66 ps of slew at FF).
- Slew at SS: 103 of 246 pins are driven by OAI22x1 merge gates, 54 by
  BUFx2, 34 by flop outputs and 10 by delay cells.
- Port-register skew regressed: the AXI write entry groups of the outer
  columns are clocked up to 95.4 ps after the mean at SS. The tree stage
  balances them on placement estimates, and nothing balances them again on
  the routed clock nets.

Not done
--------

The hold ECO on the routed top (``TOP_ECO=1``) was not run, and there is
no slew repair on real parasitics after the hold stage. The OAI22x1 merge
gates that drive spine wires are not sized.
