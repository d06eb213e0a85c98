HPE hand-off note
=================

The engine goes to the chip as one hard macro, ``hpe_top``, of 511.164 x
429.300 um, with its eight ``hpe_part`` blocks merged into the layout. The chip
places it four times. Ports, registers and behaviour are in the HPE ports and
registers document, and clocks, resets, interfaces, scan and pins in the HPE
integration notes. This note gives the figures that the layout of record
measured and what the chip has to provide around each copy.

Neither level is signed off. The partition of record, ``part-final-12``, is
SIGNOFF OPEN on electrical and slack, and the top of record,
``top-final-11``, is SIGNOFF OPEN on slack, clocks, electrical, levels and goals. The open items and their figures are
listed in ``signoff/pending``. The views and every figure below are those of
``part-final-12`` and ``top-final-11`` unless a figure names another run, so
they come from levels that are not signed off and may change when they are.

Runs of record
--------------

=========  =================  =======  ================================  ==========================================
level      run                RTL      stage scripts                     sign-off
=========  =================  =======  ================================  ==========================================
hpe_part   ``part-final-12``  109b372  1981e27, ECO stage of 8d91e1b     SIGNOFF OPEN, 27 groups passed (6804d32)
hpe_top    ``top-final-11``   8155e20  6804d32                           SIGNOFF OPEN, 24 groups passed (6804d32)
=========  =================  =======  ================================  ==========================================

Both levels were built from empty folders at commit 6804d32, and the
sign-offs in the table ran at that commit. The partition's repeats the
figures of its run with ``--record`` at b1fcace (its record group passed),
which was SIGNOFF FAIL only because its slew item was not yet listed. The
top's ran with ``--record`` and wrote its record.

``make handoff HANDOFF_RUN_PART=part-final-12 HANDOFF_RUN_TOP=top-final-11``
wrote the views at commit 6804d32, which ``manifest.csv`` records beside each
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
same corner. The top's stages up to the detailed route were built on the
views of the routed partition (``build/hpe_part/views_routed``, from
``part-final-12``'s routed database and its own extraction), and its ECO
rounds and sign-off on the views that ``make views-part`` wrote from the final
database of ``part-final-12``. Their timing arcs are those of the partition's
hand-off models at SS, TT and FF, and the files differ only in the area and
the supply pins. ``make check-handoff`` read these views back and
passed: the pins of each Liberty view and of each netlist match the LEF in
name and direction, each Liberty area equals its LEF outline, the top's
netlist links its 879,045 instances to a LEF macro and a Liberty cell each
(the eight ``hpe_part`` from the partition's views), and the top's SPEF
annotates every driver that has a load (54,195 nets).

Throughput and latency
----------------------

Each figure is printed by one run of the testbench, named below by its
``+test`` plusarg. They are read from two groups of each sign-off of record.
The bench group runs the RTL. The gate-level group runs the same tests, from
four initial states, on one level's final netlist with the other level in RTL:
the netlist of ``top-final-11`` with RTL partitions, and the netlist of
``part-final-12`` in all eight places with an RTL top. Both gate-level runs are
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
pointers in step, two busy partitions          ``pairs``      3.200        3.200        4.0, missed
pairs to a radix partition drawn anew          ``pairs``      3.106        3.106        4.0, missed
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
The bench prints them at its own seed. Over nine seeds of the bench the
drawn-anew stream gives 3.087 at its lowest (run ``bench-3``, commit
835ff95).

Power
-----

Sign-off's power group of ``top-final-11`` reads 235.5 mW at TT on the activity
of ``test=workload`` (uniform keys, 3.805 rows per cycle). Each partition
counts with the 28.40 mW of the power group of ``part-final-12`` on the same
test, and 25.39 mW of that is the nine SRAMs. The SRAM figures come from the
kit's typical-only Liberty views, so every power figure here is an estimate.
The activity comes from runs without cell delays, so glitch power is left out.

===============================  ==================  ===============================
item                             TT, ``workload``    run
===============================  ==================  ===============================
one macro                        235.5 mW            ``top-final-11``
eight partitions                 8 x 28.40 mW        ``part-final-12``
SRAMs of one partition           25.39 mW            ``part-final-12``
top's own cells                  8.3 mW              ``top-final-11``
four macros                      942.2 mW            four times ``top-final-11``
===============================  ==================  ===============================

Clocks
------

The hand-off timing model of the top gives the clock tree latency from each
clock pin as a minimum and a maximum path. The table gives them as ``make
handoff`` wrote them for ``top-final-11``, beside the mean clock arrival of
the port registers that sign-off of ``top-final-11`` measured (the clocks
group). Figures are in ps, in ``func``, rise / fall. Flat timing over the
whole macro (``make check-flat``) has not been run on this layout, so the
insertion delay of every sink is not measured on it.

=======  ======  ===============  ===============  ==========================
clock    corner  model min        model max        sign-off, port registers
=======  ======  ===============  ===============  ==========================
clk      SS      258.1 / 269.8    681.5 / 702.9    mean 606.3
clk      TT      213.5 / 229.2    253.8 / 275.1    mean 465.6
clk      FF      188.5 / 344.2    225.1 / 248.2    mean 387.5
pclk     SS      294.2 / 311.2    333.1 / 353.2    mean 339.8
pclk     TT      240.5 / 260.5    274.6 / 299.3    mean 270.9
pclk     FF      210.5 / 231.0    241.9 / 267.3    mean 233.3
=======  ======  ===============  ===============  ==========================

The model figures are the first entry of each table (the smallest input
transition). At SS the maximum of ``clk`` lies 75 ps above the port
registers' mean arrival. At TT and FF it lies more than 160 ps below that
mean, and at FF the minimum fall (344.2 ps) lies above the maximum fall
(248.2 ps), so the ``clk`` latency of the TT and FF models is not usable as
it stands. These figures have not been traced to the sinks that the
Liberty writer chose, and the differences are unexplained.

Port budgets count from the register nearest the mean clock arrival of the
port registers. Of the 1,721 ``clk`` port registers of ``top-final-11``,
72 lie more than 50 ps from the mean at SS (worst
``u_axi_write.w_lane_select_q[31]``, 72.2 ps after it), 25 at TT and 15 at
FF, which is one of the open items.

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
``top-final-11`` in ``func``. The table gives the worst slack over the
endpoints whose worst path starts at an input of the group, or ends at an
output of it, and in parentheses the number of those endpoints that miss.
Slack is in ps.

=========================  ============  ===========  ===========  ============  ===========  ===========
ports                      setup SS      setup TT     setup FF     hold SS       hold TT      hold FF
=========================  ============  ===========  ===========  ============  ===========  ===========
stream inputs              +43.0         +162.1       +226.3       -30.5 (114)   -24.0 (107)  -23.3 (139)
``s_axis_tready``          +123.6        +240.8       +307.3       +236.4        +182.8       +151.3
AXI inputs                 -76.2 (28)    +35.3        +98.8        +11.1         -5.2 (4)     -11.8 (11)
AXI outputs                -2.2 (1)      +81.2        +125.5       +86.2         +59.1        +43.6
APB inputs                 +4,947.7      +5,062.4     +5,128.4     +102.6        +81.0        +64.1
APB outputs and ``irq``    +5,023.7      +5,125.7     +5,188.7     +257.3        +192.9       +155.4
scan inputs                +54.3         +188.2       +247.4       +37.0         +29.1        +23.2
scan outputs               -63.2 (7)     +58.5        +126.5       +229.3        +157.6       +117.9
=========================  ============  ===========  ===========  ============  ===========  ===========

- ``m_axi_wready`` into ``u_axi_write.w_lane_select_q`` misses setup by
  76.2 ps at SS (28 endpoints from the AXI inputs) and meets it at TT and
  FF. Until the top closes, the chip would have to give the AXI inputs an
  outside delay of at most about 423 ps at SS instead of 500 ps.
- The stream inputs miss hold at every corner with a minimum outside delay
  of 0: by 30.5 ps at SS, 24.0 ps at TT and 23.3 ps at FF (139 endpoints
  at FF, worst ``s_axis_tdata[321]`` into ``u_stream_in.beat_data``). Until
  the top closes, the chip would have to hold the stream inputs at least
  about 31 ps after the clock edge at the macro's pins. They meet setup at
  every corner, with 43.0 ps left at SS.
- The AXI inputs miss hold at TT (4 endpoints, 5.2 ps) and FF (11, 11.8 ps).
- Seven scan outputs miss their output budget in ``func`` at SS, the worst
  ``scan_out[21]`` by 63.2 ps, on a path from ``u_part3``; they meet it at
  TT and FF, and in ``shift``. One AXI output misses setup at SS by 2.2 ps.

Power grid and IR drop
----------------------

The macro takes its supply on the M8 and M9 straps of the top's grid, which
are the ``VDD`` and ``VSS`` pins of the abstract. M7 straps (0.544 um wide,
pitch 17.28 um) join them down to the partitions' M6 straps (0.288 um wide,
pitch 5.4 um), which are the partitions' supply pins. The strap figures are
those of the grid scripts (``flow/hpe_top/pdn.tcl``, ``flow/hpe_part/pdn.tcl``)
of the runs of record, and the counts those of the abstract of ``top-final-11``.

=====  ==========  ==========  ==========  ==========  ======  ==============================
layer  direction   width (um)  gap (um)    pitch (um)  offset  straps in the abstract
=====  ==========  ==========  ==========  ==========  ======  ==============================
M8     horizontal  1.6         0.8         10.8        2.0     40 VDD, 40 VSS, full width
M9     vertical    1.6         0.8         10.368      2.0     49 VDD, 50 VSS, full height
=====  ==========  ==========  ==========  ==========  ======  ==============================

Sign-off's IR drop is static at TT (0.70 V) with the power of ``test=workload``
above, about 336 mA a macro and 40.6 mA a partition. It rests on the SRAM
power, so it is an estimate. The specification budgeted the SRAMs at 3 mW per
``fakeram_256x64`` and 2 mW per ``fakeram7_128x64``, 37 mA a partition, and
sign-off's own figure of 25.39 mW for the nine SRAMs is close to that.

=========  ==========  ===============  ===============  ===============================  ================
level      limit       VDD              VSS              ideal supply on                  run
=========  ==========  ===============  ===============  ===============================  ================
hpe_part   0.75%       0.636%, 4.45 mV  0.362%, 2.54 mV  102 M6 pin shapes per net        ``part-final-12``
hpe_top    2.25%       0.536%, 3.75 mV  0.498%, 3.48 mV  every M9 strap, whole length     ``top-final-11``
=========  ==========  ===============  ===============  ===============================  ================

The drops of the two levels add, so the macro uses at most 8.2 mV a rail (the
sum of the worst points, 1.2%, on VDD) of the 21 mV (3% of 0.70 V) that the
specification gives the engine. Sign-off held every M9 strap at the supply over
its whole length. It did not model the feed of 10 x 10 um pads on a 40 um grid
that the specification names, so neither figure includes any drop along the
M9 straps or in the chip grid above them. The chip grid must therefore contact
every M9 strap of each copy along its length, carry about 336 mA a copy
(1.35 A for four), and count its own drop up to the straps on top of the
figures above. No share of the 3% has been set for the chip.

Pins, keep-out and four copies
------------------------------

The pins of the abstract of ``top-final-11`` lie on three edges.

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
- a grid that contacts the M9 straps of all four copies and carries 1.35 A.
