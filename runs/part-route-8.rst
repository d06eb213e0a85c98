Partition: intake capture skew, ECO in two rounds, repeatability
================================================================

Runs ``part-cts-8``, ``part-groute-13`` (stopped), ``part-eco-6`` and
``part-final-8``, on the RTL of commit 109b372.

Intake capture skew, a failed trial
-----------------------------------

``part-final-7`` misses setup at the intake rows (``u_intake.second_row``),
whose budget counts from the reference register at the mean arrival. In a
session of the slow corner alone with sign-off's SPEF, the reference register
(``u_fill_pointers.second_row[3]``) is at the mean, 310.2 ps, and the intake
rows' gated branch at 295.8 ps. On the failing path sign-off reads them at
337.2 ps (late) and 270.0 ps (early): the derates on both whole clock paths,
with no common-path credit for a reference pin, cost 52.8 ps and the branch
14.4 ps. The paths out of the intake rows had 477 ps (``first_row``) and
523 ps (``second_row``) to spare.

``part-cts-8`` therefore clocked both intake groups 60 ps after the mean
(four BUFx4 in front of each gate, 371 ps against 303 ps). The BUFx4 pads
delay the clock almost as much at FF as at SS (15 to 16 ps a stage at FF),
and the reference register was 22 ps before the mean at FF, so the input
hold requirement rose by about 80 ps at FF::

    cts:    setup_wns_ps -0.9, hold_wns_ps -19.0 (2,240 hold buffers, against 1,509 in part-cts-7)
    groute: before repair setup -250.1 ps, tns -15292.1 ps, hold -163.5 ps

Hold cells on the intake inputs cost more at SS than the skew gave, so the
run was stopped in its global route's repair and the skew is not in the
flow. The intake inputs need either a shorter path or a register stage
(an RTL change); see the open items in the README.

Extraction
----------

Sign-off's extraction sets the cut layers' resistance before
``extract_parasitics``; the flow's does not. A SPEF of ``part-final-7``
extracted both ways is byte-identical apart from its date, so the via
resistance is already in the RC rules, and the flow's extraction and
sign-off's agree. The difference between the flow's setup figure at the
ECO (-49.4 ps on sign-off's own SPEF) and sign-off's (-36.9 ps) is the
session: the flow loads both corners, and the SDC's reference register is
then the one nearest the mean at both.

ECO in two rounds, slew drivers sized
-------------------------------------

The ECO's ``repair_design`` reads the SPEF, falls back to wire-load
models (EST-0027) and found ``part-final-7``'s 7 slew pins repaired. On a
global route rebuilt from the routed wires it stops with RSZ-0074 (a route
that reaches 2 of a net's 3 pins), at a new net on each attempt. The ECO
therefore sizes the driver of every pin that the SPEF puts over the limit
(``size_slew_drivers``, to the strongest cell of the same function and Vt
that repair may use). On ``part-final-7`` with sign-off's SPEF it cleared
the 7 pins, and worst setup stayed at -49.4 ps.

The stage now runs twice, from the routed database to ``eco1`` and from
``eco1`` to ``eco``, each round on the extraction of its input, with hold
repaired to an 11 ps margin (6 ps before). ``part-eco-6`` ran it on the
routed database of ``part-final-7`` (``part-route-7``), 8 threads, with the
ECO stage of commit 6f69890. The stage's own lines (setup at SS and hold at
FF with both corners loaded, which reads setup about 12 ps worse than
sign-off)::

    eco1: routed setup -101.7 ps, hold 0.4 ps
    eco1: 9 slew drivers sized
    eco1: repair final WNS -14.720, 40 hold buffers, hold +11.0 ps
    eco1: 328 cells new or changed, 831 nets to route again
    eco1: detailed route ended in attempt 2, 74 markers left
    eco1: 1 nets without wires after the detailed route: {bc_row[224]}
    eco:  routed setup -48.8 ps, hold -5.4 ps
    eco:  44 nets at router markers, 21 supply via shapes taken out
    eco:  repair final WNS -36.247, 11 hold buffers, hold +11.0 ps
    eco:  171 cells new or changed, 16 nets to route again
    eco:  detailed route ended in attempt 1, 0 markers
    eco:  2 nets without wires after the detailed route: {bc_row[224]} {bc_row[218]}

The detailed route of the first round stopped twice with DRT-0206
(checkConnectivity, no net named) after its third optimization round, with
74 markers left; ``route_eco`` now routes again from the wires left. Its
second detailed route, for ``bc_row[224]``, and that of the second round,
for ``bc_row[224]`` and ``bc_row[218]``, pass over the whole block at about
15 minutes a round; the last one ended after four rounds with no marker.
The stage took about 3 hours on 8 threads, most of it in these routes.

``signoff run signoff/hpe_part.toml --record -j 10`` on ``part-final-8``,
every group: SIGNOFF FAIL, 23 passed::

    OPEN  slack        fail setup/func/SS: -0.03498 ns, bc_radix[17] to u_intake.second_row[64]; 49 of 16041 endpoints miss, by 0.5217 ns in all
    OPEN  electrical   fail slew/func/FF: 2 pins over; u_row_buffer.gen_bank[2].u_data_gate.u_icg/SE 0.3208 ns, u_row_buffer.gen_defer[0].u_entry_gate.u_icg/SE 0.3202 ns
    FAIL  routing      fail opens: 1 of 41527 signal nets open: bc_row[338] (input8896/A on M1 at 35.775 181.305 um does not reach port bc_row[338])
    FAIL  lvs          the same open net
    FAIL  parasitics   bc_row[338] has partial parasitics at SS, TT and FF

================================  ===============================  ===============================
figure                            ``part-final-7``                 ``part-final-8``
================================  ===============================  ===============================
verdict                           OPEN, 25 passed                  FAIL, 23 passed
setup at SS (func)                -36.9 ps, 42 endpoints, -0.511   -35.0 ps, 49 endpoints, -0.522
                                  ns                               ns
hold (worst corner)               -6.8 ps at FF, -2.2 ps at SS     +7.2 ps at FF, +14.2 ps at SS
slew pins                         7 at SS, 2 at TT, 2 at FF        0 at SS and TT, 2 at FF (320.8
                                                                   and 320.2 ps, scan enable)
open nets                         0                                1 (``bc_row[338]``)
IR drop, power                    0.58%, 28.2 mW                   0.58%, 28.2 mW
================================  ===============================  ===============================

The ECO met hold and cleared the slew pins at SS and TT, and setup is
unchanged at the intake. It also left ``bc_row[338]`` open: its wires stop
short of the port, and the stage's check finds only nets with no wire at
all. The check needs the routing check's test (every pin of a net reached),
and has not been changed.
Repeatability
-------------

Two builds from empty folders at 4 threads, compared stage by stage by the
checksums of their netlists, DEF and route guides, agree from synthesis to
the global route, except at placement, where three cells have another
orientation (``optimize_mirroring``: ``DPL-0020 Mirrored 10394 instances``
in one, 10393 in the other). The tree stage's first legalisation resets
every cell to its row's orientation, so the tree databases are identical.
Both builds, and the main build at 8 threads, give ``part-groute-12``'s
figures exactly (-87.2 ps before repair, -101.1 ps after). The build that
read -4.6 ps at the global route (``part-groute-11``) therefore parted at
or before placement on the earlier machine, whose databases are not kept.
The inputs that no stamp covers (the OpenROAD and Yosys binaries, the
platform's scripts, the sign-off SDC procedures) are the remaining suspects.
