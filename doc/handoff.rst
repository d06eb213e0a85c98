HPE hand-off note
=================

The engine goes to the chip as one hard macro, ``hpe_top``, of 511.164 x
429.300 um, with its eight ``hpe_part`` blocks merged into the layout. The chip
places it four times. Ports, registers and behaviour are in the HPE ports and
registers document, and clocks, resets, interfaces, scan and pins in the HPE
integration notes. This note gives the figures that the layout of record
measured and what the chip has to provide around each copy.

Neither level is signed off, and both are SIGNOFF OPEN. The partition of
record, ``part-final-9``, is open on slack and electrical, and the top of
record, ``top-final-9``, on slack, clocks, electrical and levels (the last
because the partition's own run is open). Routing, LVS, DRC, IR drop and
crossings pass at both levels. The open items and their figures are listed in
``signoff/pending``. The views and every figure below are those of
``part-final-9`` and ``top-final-9``, so they come from levels that are not
signed off and may change when they are.

The top of record is built from the RTL before the register decode refused
an address with ``paddr[1:0]`` not zero. The layout of the current RTL,
``part-final-10`` (SIGNOFF OPEN, 25 checks passed) and ``top-final-10``
(SIGNOFF OPEN, 22 checks passed), is not yet the layout of record: its top
misses setup by 227.2 ps at SS. ``make handoff HANDOFF_RUN_PART=part-final-10
HANDOFF_RUN_TOP=top-final-10`` and ``make check-handoff`` ran on it and
passed, and the figures of this note were not measured on it.

Runs of record
--------------

=========  ================  =======  ================================  ==========================================
level      run               RTL      stage scripts                     sign-off (``signoff run --record``)
=========  ================  =======  ================================  ==========================================
hpe_part   ``part-final-9``  109b372  4433a7b, ECO stage of 6f69890,    SIGNOFF OPEN, 26 checks passed
                                      reconnect stage of 614b9b3
hpe_top    ``top-final-9``   348c30c  89f59fa                           SIGNOFF OPEN, 25 checks passed
=========  ================  =======  ================================  ==========================================

``make handoff HANDOFF_RUN_PART=part-final-9 HANDOFF_RUN_TOP=top-final-9``
wrote the views at commit 5a05a1e, which ``manifest.csv`` records beside each
view's run, source file, size and SHA-256. The manifest gives the commit as
``5a05a1ed951a-dirty``, because the tree held uncommitted edits when the views
were written.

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
``make views-part`` wrote from ``part-final-9``. Their timing arcs are those of
the partition's hand-off models at SS, TT and FF, and the files differ only in
the area and the supply pins. ``make check-handoff`` read these views back and
passed. It found the pins of each LEF, Liberty view and netlist in agreement
(1,418 signal pins at the top, 1,277 at the partition), each Liberty area equal
to its LEF outline, every instance linked and every loaded driver annotated in
the SPEF.

Throughput and latency
----------------------

Each figure is printed by one run of the testbench, named below by its
``+test`` plusarg. We read them from two groups of each sign-off of record.
The bench group runs the RTL. The gate-level group runs the same tests, from
four initial states, on one level's final netlist with the other level in RTL,
that is the netlist of ``top-final-9`` with RTL partitions, and the netlist of
``part-final-9`` in all eight places with an RTL top. Both gate-level runs are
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
pointers in step, two busy partitions          ``pairs``      3.200        not run      4.0, missed
pairs to a radix partition drawn anew          ``pairs``      3.087        not run      4.0, missed
=============================================  =============  ===========  ===========  ==============

Rates are in rows per ``clk`` cycle. Latency is counted in ``clk`` edges from
the acceptance of the beat that holds a line's last row to the acceptance of
that line's W beat, with ``m_axi_awready`` and ``m_axi_wready`` high and no
other line in the way. The bench sends single rows, so every line it times is
a table miss in the first half of a beat. The worst case, a miss in the
second half of a split beat in a far column, takes 15 edges by the pipeline
table of the HPE specification (Pipeline and latency), and no bench run times
it.

The last two rows are the requirement's 4.0 rows per cycle with at most two rows
per partition and beat, missed on both streams (HPE specification, Rate).
Their RTL figures are the lowest the bench has given: ``rate_in_step`` at
commit 83b65e9, and ``rate_pairs_spread`` over nine seeds at commit 835ff95
(run ``bench-3``; 3.106 at the bench's own seed). The gate-level runs of
``top-final-9`` and ``part-final-9`` predate both streams: they measured only
the first in-step stream (3.395), so neither figure has a gate-level value.

Power
-----

Sign-off's power group of ``top-final-9`` reads 233.6 mW at TT on the activity
of ``test=workload`` (uniform keys, 3.805 rows per cycle). Each partition
counts with the 28.22 mW of the power group of ``part-final-9`` on the same
test, and 25.39 mW of that is the nine SRAMs. The SRAM figures come from the
kit's typical-only Liberty views, so every power figure here is an estimate.
The activity comes from runs without cell delays, so glitch power is left out.

===============================  ==================  ===============================
item                             TT, ``workload``    run
===============================  ==================  ===============================
one macro                        233.6 mW            ``top-final-9``
eight partitions                 8 x 28.22 mW        ``part-final-9``
SRAMs of one partition           25.39 mW            ``part-final-9``
top's own cells                  7.9 mW              ``top-final-9``
four macros                      935 mW              four times ``top-final-9``
===============================  ==================  ===============================

Clocks
------

The hand-off timing model of the top gives the clock tree latency from each
clock pin as a minimum and a maximum path. The table sets them beside the
insertion delay that flat timing (``make check-flat`` on ``part-final-9`` and
``top-final-9``) measured over every register and SRAM clock pin of the
macro. Figures are in ps, rising edge, in ``func``.

=======  ======  =============  =============  =============  =============
clock    corner  model min      model max      flat min       flat max
=======  ======  =============  =============  =============  =============
clk      SS      443.4          661.8          473.4          670.2
clk      TT      354.2          527.0          374.0          530.2
clk      FF      304.5          194.0          319.0          455.2
pclk     SS      272.9          317.2          303.6          337.6
pclk     TT      224.1          261.6          243.2          273.0
pclk     FF      196.4          229.8          209.9          237.0
=======  ======  =============  =============  =============  =============

Every figure of the model lies below flat timing. The maximum of ``clk``
agrees with flat timing within 9 ps at SS and TT. At FF the model gives a
maximum of 194.0 ps, which is below its own minimum and 261 ps below flat
timing, so that figure is not usable as it stands. The minimum of ``clk``
lies 15 to 30 ps below the earliest register that flat timing found, and the
``pclk`` figures of the model lie 7 to 31 ps below those of flat timing. We
have not traced these differences to their sinks, and they are unexplained.

Port budgets count from the register nearest the mean clock arrival of the
port registers. In sign-off of ``top-final-9`` that mean is 602.8 ps at SS,
466.3 ps at TT and 390.2 ps at FF for ``clk``, and 321.9, 258.9 and 224.2 ps
for ``pclk``. Of the 1,692 ``clk`` port registers, 454 lie more than 50 ps from
the mean at SS (worst 65.3 ps, ahead of the mean), which is one of the open
items.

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
``top-final-9`` in ``func``. The table gives the worst slack over the endpoints
whose worst path starts at an input of the group, or ends at an output of it,
and in parentheses the number of those endpoints that miss. Slack is in ps.

=========================  ============  ===========  ===========  ============  ===========  ===========
ports                      setup SS      setup TT     setup FF     hold SS       hold TT      hold FF
=========================  ============  ===========  ===========  ============  ===========  ===========
stream inputs              +22.5         +151.3       +224.3       +23.4         +13.6        +10.1
``s_axis_tready``          +167.7        +279.1       +340.2       +203.0        +154.4       +124.9
AXI inputs                 -67.5 (14)    +48.6        +110.5       +42.0         +26.4        +17.1
AXI outputs                +59.8         +122.2       +156.3       +110.9        +87.0        +71.7
APB inputs                 +4,984.0      +5,093.7     +5,160.4     +106.0        +83.2        +62.4
APB outputs and ``irq``    +5,035.3      +5,140.1     +5,199.6     +229.2        +169.5       +139.0
=========================  ============  ===========  ===========  ============  ===========  ===========

- ``m_axi_wready`` into ``u_axi_write.w_lane_select_q`` misses setup by
  67.5 ps at SS (14 endpoints) and meets it at TT. Until the top closes, the
  chip would have to give it an outside delay of at most about 432 ps at SS
  instead of 500 ps.
- The stream inputs meet setup at every corner, with 22.5 ps left at SS.
- Five scan outputs (``scan_out[17]``, ``[21]``, ``[50]``, ``[52]`` and
  ``[54]``) miss their output budget in ``func`` at SS by 16.8 to 35.4 ps
  (worst ``scan_out[21]``), on paths from ``u_part2``, ``u_part3`` and
  ``u_part7``. They meet it at TT and FF, and in ``shift`` with more than
  6 ns to spare.
- Every group in the table meets hold at every corner with a minimum outside
  delay of 0, the stream inputs by the least margin (10.1 ps at FF).

Power grid and IR drop
----------------------

The macro takes its supply on the M8 and M9 straps of the top's grid, which
are the ``VDD`` and ``VSS`` pins of the abstract. M7 straps (0.544 um wide,
pitch 17.28 um) join them down to the partitions' M6 straps (0.288 um wide,
pitch 5.4 um), which are the partitions' supply pins. The strap figures are
those of the grid scripts (``flow/hpe_top/pdn.tcl``, ``flow/hpe_part/pdn.tcl``)
of the runs of record, and the counts those of the abstract of ``top-final-9``.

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
hpe_part   0.75%       0.523%, 3.66 mV  0.579%, 4.05 mV  102 M6 pin shapes per net        ``part-final-9``
hpe_top    2.25%       0.533%, 3.73 mV  0.495%, 3.46 mV  every M9 strap, whole length     ``top-final-9``
=========  ==========  ===============  ===============  ===============================  ================

The drops of the two levels add, so the macro uses at most 7.5 mV a rail (the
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

The pins of the abstract of ``top-final-9`` lie on three edges.

=====  ======================================  =====  =====  ==========================
edge   pins                                    layer  count  span (um)
=====  ======================================  =====  =====  ==========================
south  ``s_axis_*``                            M7     579    x 131.776 to 379.424
south  ``clk``, ``rst_n``                      M5     2      x 255.564 and 257.484
north  ``m_axi_*``                             M7     624    x 131.776 to 379.424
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
