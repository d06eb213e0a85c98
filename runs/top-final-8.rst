Top: weak drivers of long wires buffered before detailed routing
================================================================

Run ``top-final-8`` and its stages, on the RTL of commit 348c30c, with the
stage scripts of commit e819db2, on the views of ``part-final-9``. The
stages up to the balance are those of ``top-final-7`` (not run again, their
stamps unchanged); the global route stage and everything after it ran again.

Cause and fix
-------------

``top-final-7`` read setup -224.1 ps at SS at sign-off against -31.7 ps on
placement estimates after the hold repair at the global route. Its worst path
ran through ``_39387_``, an OAI22x1 line-return merge gate that drove 24.0 fF
and 4.4 kOhm of spine wire in 287.6 ps, and 103 of its 247 slew pins at SS
were driven by such gates. The flow's extraction and sign-off's give that net
the same figures, so the miss is on the wire and not in the timer. An ECO on
the routed top that buffered those drivers took setup to -91.1 ps but could
not route its changes (``runs/top-eco-2.rst``).

The global route stage now buffers, ahead of its timing repair, every logic
gate or flop whose net spans more than 60 um (half the perimeter of the
pins' bounding box), with a BUFx6f beside the driver that takes over the net
(``flow/hpe_top/weak_drivers.tcl``)::

    weak_drivers: 218 nets of logic gates and flops over 60 um buffered with BUFx6f_ASAP7_75t_L (longest 182.7 um)

Stages
------

14 threads. Setup in ps at SS, hold at FF.

============ ======================== ========= ========= ========= =========
stage        figure                   setup     TNS (ns)  hold      time
============ ======================== ========= ========= ========= =========
groute       before repair            -153.8    -5.79     --        43 min
groute       after repair             -49.9     -0.32     -57.3
ghold        before repair (GR)       --        --        -44.3     22 min
ghold        after repair             --        --        +9.9
route        detailed route           --        --        --        31 min
============ ======================== ========= ========= ========= =========

- Global route: the design repair put 208 buffers on 108 nets, as in
  ``top-final-7``; the 218 weak-driver buffers followed, and the timing
  repair then found 146 failing endpoints (26 buffers, 373 cells resized).
  After the repair: -49.9 ps, TNS -0.32 ns (``top-final-7``: -93.4 ps,
  -0.44 ns). Overflow 19 before the repair, 17 after the hold repair.
- Hold repair at the global route: 3,153 cells; one of them fails setup with
  the scaled late delays (-8.4 ps at ``hold15565``).
- Detailed route: 0 markers after 20 rounds.

Sign-off
--------

``signoff run signoff/hpe_top.toml --record -j 12``, every group, on the
views and GDS of ``part-final-9``, beside flat timing and the scan check
(45 minutes)::

    SIGNOFF OPEN hpe_top (not signed off): 25 passed; open: slack, clocks, electrical, levels

================================  ==========================  ==========================
figure                            ``top-final-7``             ``top-final-8``
================================  ==========================  ==========================
setup at SS (func)                -224.1 ps, 82 endpoints,    -247.2 ps, 97 endpoints,
                                  -3.21 ns                    -3.53 ns
setup at TT, FF                   +62.9, +112.5 ps            +50.0, +101.9 ps
output setup at SS (func)         met                         -8.8 ps (``scan_out[21]``,
                                                              2 endpoints)
hold at FF, TT, SS                -16.1 (37), -1.9 (1),       -1.8 (1), +11.3, +16.6 ps
                                  +5.3 ps
slew pins at SS, TT, FF           247, 74, 26                 181, 57, 38
capacitance pins                  0                           0
port registers over 50 ps (SS)    399                         364 (194 TT, 62 FF)
clock pins over 60 ps (TT)        23                          31
router markers, LVS               0, clean                    0, clean
================================  ==========================  ==========================

- Setup at SS: the worst path runs from ``u_axi_write.source_q[0]``
  through an INVx1, a chain of BUFx2, one BUFx2 driving 43.6 fF, an AO22x1
  driving 19.1 fF, and an HB3 delay cell of the global route's hold repair
  driving 19.9 fF (257.6 ps) into ``u_axi_write.entry0_q[119]``. On the
  global route's parasitics none of these nets was near failing: the hold
  stage kept 3,008 nets of paths within 100 ps of failing, and its scaled
  late delays counted one of its 3,153 cells as failing setup. The routed
  wires in the spine's centre are again far heavier than the global
  route's estimate (-49.9 ps after its repair, -247.2 ps routed).
- The weak-driver buffers took the slew pins at SS from 247 to 181; hold
  at FF moved from -16.1 ps (37 endpoints) to -1.8 ps (1, a scan input,
  ``u_broadcast.bc_row[446]`` SI).

Flat timing
-----------

``make check-flat`` on ``part-final-9`` and ``top-final-8`` (FAIL): setup
at SS -248.0 ps in the top; ``u_part0`` and ``u_part4`` -81.2 and
-72.1 ps flat (``top-final-7``: -124.8 and -97.2 ps), worst
``u_broadcast.bc_radix[19]`` into ``u_part0``'s intake rows, the other six
partitions -14.0 ps (-34.8 ps alone); hold in the top -16.8 ps at SS, -8.4
at TT and -6.6 at FF (``top-final-7``: -33.5, -28.0, -27.2), met inside
every partition; clock skew over all registers 161.7 ps at SS (191.7 ps).
