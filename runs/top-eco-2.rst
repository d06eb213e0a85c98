Top: ECO on the routed top, slew, setup and port registers
==========================================================

Runs ``top-eco-2`` and ``top-eco-3``, two tries of the ECO stage of
``flow/hpe_top/eco.tcl`` on the routed database of ``top-final-7``
(``top-route-10``, RTL of commit 348c30c, views of ``part-final-9``), each in
a session of the slow corner on the routed top's own extraction. Neither was
taken into the flow: their detailed routes stopped improving with 1,117 and
1,405 violations. The stage stays scripted and off (``TOP_ECO=0``), and the
cause that it found is fixed ahead of detailed routing instead (below).

Cause
-----

The extraction of the flow and sign-off's give the same wire:
``_39387_`` (OAI22x1), the line-return merge gate on the worst path at SS,
drives 24.0 fF and 4.4 kOhm of spine wire (both extractions), 287.6 ps with
363.8 ps of slew. The global route's estimate of that net was light enough
that neither design nor timing repair touched it. Read in a session of the
slow corner on the routed top's SPEF, the top reads what sign-off read::

    eco: setup round on route at slow, routed setup -224.1 ps, -3264.5 ps in all, 247 slew pins

Fix tried
---------

- Every driver of a pin over the slew limit that has no stronger twin
  (OAI22x1, flops, delay cells) gets a BUFx6f beside it, which takes over
  its net; a buffer driver is sized to BUFx6f (89 buffers, 9 sized, 3 more
  drivers sized to their strongest twin).
- Timing repair at SS with a 15 ps margin, the nets of new cells on
  placement estimates and every other net on the extraction; the firm
  cells of the stream and AXI bands are dont_touch (sizing four stream
  registers up in place had stopped the legaliser with DPL-0033).
- ``top-eco-3`` only: the port registers' clock on the routed wires. The
  west column's copies of the AXI write entry gates
  (``u_axi_write.u_entry0_gate.u_icg_col1``, 267 port registers 51.5 to
  66.2 ps after the mean of 635.4 ps, and ``u_entry1_gate.u_icg_col1``,
  42.2 to 55.2 ps) move up to ``clknet_0_clkdly_1_5_net``, 16 registers
  move up their chains and 3 get BUFx4 stages.

Tries of the stage itself, in the order run (each named in the script's
comments): placement estimates under the SPEF stopped the incremental global
route with EST-0104; insert_buffer without names stopped with a segmentation
fault in odb's name maker; with the SPEF alone a split net kept its whole wire
on the driver's side; the repair stopped with GRT-0703 with the incremental
global route started; started after the repair, the incremental global route
routed nothing; the port registers' edits in a round of their own left 81
violations around ``clkflop_1_1_net`` and their 9 BUFx4 nets without wires.

Result
------

====================================  =====================  =====================
figure                                ``top-eco-2``          ``top-eco-3``
====================================  =====================  =====================
clock edits                           none                   2 gates, 16 moved,
                                                             3 padded
setup at SS after the repair,         +15.5 ps               -11.9 ps
new nets on placement estimates
cells new or changed                  152                    184
nets routed again                     218                    293
global route of those nets            320 nets, 22,314 um    408 nets, 26,435 um
detailed route, first pass            6,993 violations       8,100 violations
detailed route, passes 6 to 10        1,117                  1,405
====================================  =====================  =====================

``top-eco-2`` was extracted and timed at SS (``top-eco-3`` was stopped
after its detailed route):

- setup -91.1 ps, TNS -0.63 ns (-224.1 ps, -3.26 ns before); the worst
  paths are now the stream data gate's enable (``u_stream_in.u_data_gate.u_icg/ENA``,
  -91.1 ps) and ``bc_radix`` into ``u_part4`` and ``u_part0`` (-50.8 and
  -44.3 ps), nets that the router had moved;
- 52 slew pins (247 before);
- hold at SS -7.6 ps.

The violations sit in the spine's centre (x 200 to 300 um, y 180 to 240 um,
1,000 of the 1,117), mostly shorts and end-of-line keep-outs on M2 to M4
between nets that the router moved and nets it did not. The global route
counts no detailed wire as used, so it laid the 218 nets through tracks that
the spine's routed nets already filled, and the router could not take them
out again in ten passes.

Next
----

Buffers for the weak drivers of long wires go in at the global route stage
(``flow/hpe_top/weak_drivers.tcl``: a logic gate or flop whose net spans
more than 60 um), ahead of timing repair, so that detailed routing routes
them with everything else.
