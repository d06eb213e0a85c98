HPE hand-off note
=================

The engine goes to the chip as one hard macro, ``hpe_top``, of 511.164 x
429.300 um, with its eight ``hpe_part`` blocks merged into the layout. The chip
places it four times. Ports, registers and behaviour are in the HPE ports and
registers document, and clocks, resets, interfaces, scan and pins in the HPE
integration notes. This note gives the figures that the layout of record
measured and what the chip has to provide around each copy.

Neither level is signed off. The partition of record, ``part-final-7``, is
SIGNOFF OPEN on setup, hold and slew, and the top of record, ``top-final-5``,
is SIGNOFF FAIL on setup, hold, slew, clock skew, router markers, two LVS
shorts and DRC at its stream and AXI pins. The open items and their figures
are listed in ``signoff/pending``. Every figure below that comes from these two
runs therefore comes from levels that are not signed off, and it may change
when they are.

The latest runs of both levels are ``part-final-9`` (the partition's open net
after the ECO routed again, SIGNOFF OPEN on setup and slew) and
``top-final-8`` (open on setup, hold, slew, port-register skew and clock
slew; routing, LVS, DRC, IR drop and crossings pass), whose sign-off figures
are in the README. ``make handoff`` has not been run on them, so the views
and every figure in this note are still those of ``part-final-7`` and
``top-final-5``.

Runs of record
--------------

=========  ================  =======  ==============================  ==========================================
level      run               RTL      stage scripts                   sign-off (``signoff run --record``)
=========  ================  =======  ==============================  ==========================================
hpe_part   ``part-final-7``  109b372  4433a7b, ECO stage of 96f09d1   SIGNOFF OPEN, 25 checks passed
hpe_top    ``top-final-5``   348c30c  5a4e4e2                         SIGNOFF FAIL, 21 checks passed
=========  ================  =======  ==============================  ==========================================

``make handoff HANDOFF_RUN_PART=part-final-7 HANDOFF_RUN_TOP=top-final-5``
wrote the views at commit 060e4a4, which ``manifest.csv`` records beside each
view's run, source file, size and SHA-256.

Views
-----

``make handoff`` writes the same set of views for each level. The chip needs
those of ``hpe_top``. The partition's views serve to time, simulate or check
the macro flat.

============================================  ==================================================
view                                          contents
============================================  ==================================================
``hpe_top.gds``                               layout, with the eight ``hpe_part`` merged in
``hpe_top.lef``                               abstract, supply pins on the M8 and M9 straps
``hpe_top_SS.lib``, ``_TT.lib``, ``_FF.lib``  timing model in ``func``, one corner each
``hpe_top.v``, ``hpe_top.pg.v``               netlist without and with supply connections
``hpe_top.spef``                              parasitics of the routed top, one file for all
                                              corners
``hpe_top_func.sdc``, ``_shift.sdc``          constraints of each mode, written back at SS
``hpe_part.*``                                the same views of the partition, with its supply
                                              pins on M6
``manifest.csv``                              run, commit, source, size and SHA-256 of each view
============================================  ==================================================

The top's timing model was written with the partition's hand-off model of the
same corner. The top itself was built and signed off on the partition views that
``make views-part`` wrote from ``part-final-7``, whose clock-to-output arcs at
SS are 12.0 to 16.8 ps earlier than those of the hand-off model, and it has not
been timed on the hand-off views. No clean run of ``make
check-handoff`` on these views is on record, and we did not run it for this
note.

Throughput and latency
----------------------

Each figure is printed by one run of the testbench, named below by its
``+test`` plusarg. We read them from two groups of each sign-off of record.
The bench group runs the RTL. The gate-level group runs the same tests, from
four initial states, on one level's final netlist with the other level in RTL,
that is the netlist of ``top-final-5`` with RTL partitions, and the netlist of
``part-final-7`` in all eight places with an RTL top. Both gate-level runs are
without cell delays. No run has had both netlists together, or any netlist with
delays, so the figures with real delays are not measured.

=============================================  =============  ===========  ===========  ==============
figure                                         bench run      RTL          netlists     target
=============================================  =============  ===========  ===========  ==============
latency, last row in to line out, far column   ``latency``    14 cycles    14 cycles    at most 16
latency, near column                           ``latency``    13 cycles    13 cycles
sustained rate, uniform keys                   ``workload``   3.805        3.805        at least 3.6
at most two rows per partition and beat        ``two_row``    4.000        4.000        4.0
the same from a relation start                 ``two_row``    4.000        4.000        4.0
pairs stream                                   ``pairs``      4.000        4.000        4.0
pointers in step, two busy partitions          ``pairs``      3.395        3.395        reported only
=============================================  =============  ===========  ===========  ==============

Rates are in rows per ``clk`` cycle. Latency is counted in ``clk`` edges from
the acceptance of the beat that holds a line's last row to the acceptance of
that line's W beat, with ``m_axi_awready`` and ``m_axi_wready`` high and no
other line in the way. The bench sends single rows, so every line it times is
a table miss in the first half of a beat. The worst case, a miss in the
second half of a split beat in a far column, takes 15 edges by the pipeline
table of the HPE specification (Pipeline and latency), and no bench run times
it. The pointers-in-step rate is a bound of the design and has no target.

Power
-----

Sign-off's power group of ``top-final-5`` reads 234.1 mW at TT on the activity
of ``test=workload`` (uniform keys, 3.805 rows per cycle). Each partition
counts with the 28.22 mW of the power group of ``part-final-7`` on the same
test, and 25.39 mW of that is the nine SRAMs. The SRAM figures come from the
kit's typical-only Liberty views, so every power figure here is an estimate.
The activity comes from runs without cell delays, so glitch power is left out.

===============================  ==================  ===============================
item                             TT, ``workload``    run
===============================  ==================  ===============================
one macro                        234.1 mW            ``top-final-5``
eight partitions                 8 x 28.22 mW        ``part-final-7``
SRAMs of one partition           25.39 mW            ``part-final-7``
top's own cells                  8.4 mW              ``top-final-5``
four macros                      936 mW              four times ``top-final-5``
===============================  ==================  ===============================

Clocks
------

The hand-off timing model of the top gives the clock tree latency from each
clock pin as a minimum and a maximum path. The table sets them beside the
insertion delay that flat timing (``make check-flat`` on ``part-final-7`` and
``top-final-5``) measured over every register and SRAM clock pin of the
macro. Figures are in ps, rising edge, in ``func``.

=======  ======  =============  =============  =============  =============
clock    corner  model min      model max      flat min       flat max
=======  ======  =============  =============  =============  =============
clk      SS      237.7          740.4          559.0          757.3
clk      TT      204.7          608.9          436.6          617.2
clk      FF      346.7          534.1          364.2          538.3
pclk     SS      265.8          327.4          299.3          350.4
pclk     TT      219.5          271.6          239.9          284.4
pclk     FF      193.6          240.1          207.6          248.1
=======  ======  =============  =============  =============  =============

The maximum of ``clk`` agrees with flat timing within 17 ps. The minimum of
``clk`` does not. At SS and TT it lies more than 200 ps below the earliest
register that flat timing found, and at FF, where the cells are fastest, it is
larger than at SS and TT. We have not traced these minimums to their
sinks, and they are unverified. The ``pclk`` figures of the model lie 8 to
34 ps below those of flat timing, which is also unexplained.

Port budgets count from the register nearest the mean clock arrival of the
port registers. In sign-off of ``top-final-5`` that mean is 633.8 ps at SS,
495.6 ps at TT and 417.8 ps at FF for ``clk``, and 323.1, 260.5 and 226.5 ps
for ``pclk``. Of the 1,692 ``clk`` port registers, 580 lie more than 50 ps from
the mean at SS (worst 123.5 ps), which is one of the open items.

Port timing
-----------

The chip must meet the outside budgets of the HPE specification (Port
budgets), which ``constraints/hpe_top.sdc`` sets in ``func`` as below. The
minimum outside delay is 0 on every data port. Sign-off drives each input through
a ``BUFx4_ASAP7_75t_L`` and loads each output with 5 fF (10 fF on the AXI
outputs). The hand-off timing model leaves the drivers out, so the chip times
its own.

=============================  ======  ===========================================
ports                          clock   outside the macro
=============================  ======  ===========================================
``s_axis_*``                   clk     400 ps, inputs and ``s_axis_tready``
``m_axi_*``                    clk     500 ps, inputs and outputs
``apb_*``, ``irq``             pclk    4.5 ns of the 10 ns period
``rst_n``, ``presetn``                 at most 500 ps to the reset synchronisers,
                                       no hold check
``scan_*``                     both    30% of the period in each mode
=============================  ======  ===========================================

What the layout achieved is read from sign-off's timing tables of
``top-final-5`` in ``func``. The table gives the worst slack over the endpoints
whose worst path starts at an input of the group, or ends at an output of it,
and in parentheses the number of those endpoints that miss. Slack is in ps.

=========================  ============  ===========  ===========  ============  ===========  ===========
ports                      setup SS      setup TT     setup FF     hold SS       hold TT      hold FF
=========================  ============  ===========  ===========  ============  ===========  ===========
stream inputs              +14.1         +127.4       +196.5       -12.8 (10)    -7.6 (3)     -8.0 (11)
``s_axis_tready``          +112.6        +233.5       +302.7       +236.7        +178.7       +142.7
AXI inputs                 -170.4 (39)   -30.9 (10)   +45.0        +4.2          -8.6 (2)     -14.5 (2)
AXI outputs                -16.5 (5)     +59.8        +104.6       +92.8         +64.6        +45.7
APB inputs                 +4,893.3      +5,014.1     +5,086.7     +137.8        +108.5       +88.9
APB outputs and ``irq``    +4,944.1      +5,072.5     +5,145.2     +242.3        +181.3       +145.8
=========================  ============  ===========  ===========  ============  ===========  ===========

- ``m_axi_awready`` into ``u_axi_write.w_lane_select_q`` misses setup by
  170.4 ps at SS and 30.9 ps at TT. Until the top closes, the chip would have
  to give it an outside delay of at most about 330 ps at SS instead of 500 ps.
- ``m_axi_wstrb[12]`` misses its output budget by 16.5 ps at SS.
- The stream data inputs (worst ``s_axis_tdata[451]``) miss hold by up to
  12.8 ps, and ``m_axi_bresp[0]`` by 14.5 ps at FF, against a minimum outside
  delay of 0. Until the top's hold is repaired, the chip must give them at
  least that much minimum outside delay.

Power grid and IR drop
----------------------

The macro takes its supply on the M8 and M9 straps of the top's grid, which
are the ``VDD`` and ``VSS`` pins of the abstract. M7 straps (0.544 um wide,
pitch 17.28 um) join them down to the partitions' M6 straps (0.288 um wide,
pitch 5.4 um), which are the partitions' supply pins. The strap figures are
those of the grid scripts (``flow/hpe_top/pdn.tcl``, ``flow/hpe_part/pdn.tcl``)
of the runs of record, and the counts those of the abstract of ``top-final-5``.

=====  ==========  ==========  ==========  ==========  ======  ==============================
layer  direction   width (um)  gap (um)    pitch (um)  offset  straps in the abstract
=====  ==========  ==========  ==========  ==========  ======  ==============================
M8     horizontal  1.6         0.8         10.8        2.0     40 VDD, 40 VSS, full width
M9     vertical    1.6         0.8         10.368      2.0     49 VDD, 50 VSS, full height
=====  ==========  ==========  ==========  ==========  ======  ==============================

Sign-off's IR drop is static at TT (0.70 V) with the power of ``test=workload``
above, about 334 mA a macro and 40.3 mA a partition. It rests on the SRAM
power, so it is an estimate. The specification budgeted the SRAMs at 3 mW per
``fakeram_256x64`` and 2 mW per ``fakeram7_128x64``, 37 mA a partition, and
sign-off's own figure of 25.39 mW for the nine SRAMs is close to that.

=========  ==========  ===============  ===============  ===============================  ================
level      limit       VDD              VSS              ideal supply on                  run
=========  ==========  ===============  ===============  ===============================  ================
hpe_part   0.75%       0.522%, 3.65 mV  0.578%, 4.05 mV  102 M6 pin shapes per net        ``part-final-7``
hpe_top    2.25%       0.557%, 3.90 mV  0.546%, 3.82 mV  every M9 strap, whole length     ``top-final-5``
=========  ==========  ===============  ===============  ===============================  ================

The drops of the two levels add, so the macro uses at most 7.9 mV a rail (the
sum of the worst points, 1.1%) of the 21 mV (3% of 0.70 V) that the
specification gives the engine. Sign-off held every M9 strap at the supply over
its whole length. It did not model the feed of 10 x 10 um pads on a 40 um grid
that the specification names, so neither figure includes any drop along the
M9 straps or in the chip grid above them. The chip grid must therefore contact
every M9 strap of each copy along its length, carry about 334 mA a copy
(1.34 A for four), and count its own drop up to the straps on top of the
figures above. No share of the 3% has been set for the chip.

Pins, keep-out and four copies
------------------------------

The pins of the abstract of ``top-final-5`` lie on three edges.

=====  ======================================  =====  =====  ==========================
edge   pins                                    layer  count  span (um)
=====  ======================================  =====  =====  ==========================
south  ``s_axis_*``                            M7     579    x 129.728 to 381.408
south  ``clk``, ``rst_n``                      M5     2      x 255.564 and 257.484
north  ``m_axi_*``                             M7     624    x 129.728 to 381.408
west   ``apb_*``, ``irq``, ``pclk``,           M4     213    y 182.928 to 246.360
       ``presetn``, ``scan_*``
=====  ======================================  =====  =====  ==========================

No keep-out around the macro has been derived or checked. The abstract
obstructs M1 to M7 over the whole outline. The M8 straps run to the west and
east edges, the M9 straps to the south and north edges, and the outer
partitions stand against all four edges, with their rows and rails running to
the macro's west and east edges.

For four copies side by side the chip has to provide:

- a routing channel west of each copy's spine for its 213 M4 pins, because a
  copy placed against the west edge of another would cover them (its width
  has not been derived),
- a step in x that is a multiple of 1.728 um, the period that the columns
  inside the macro use, so that every copy keeps its pins on the same tracks,
- the scan unit at each south edge and a NoC port at each north edge, with a
  way in on M5 to ``clk`` and ``rst_n`` in the 12 um gap at the south edge
  centre,
- a grid that contacts the M9 straps of all four copies and carries 1.34 A.
