Top: the column trunk routed, pin tracks clear of the straps
============================================================

Run ``top-final-6`` and its stages, on the RTL of commit 348c30c, with the
stage scripts of commit 3762be3, on the views of ``part-final-8`` (written
one corner a session with the SPEF read before the SDC). The partition of
record, ``part-final-9``, differs from ``part-final-8`` by one net routed
again (``runs/part-reconnect-1.rst``); its views and GDS are those that
sign-off reads.

Pin tracks
----------

``top-final-5``'s route report had 105 markers, and 96 of them lay within
1 um west of an M7 strap pair: 60 between a pin wire and a strap, the
others between that wire and its neighbour or a partition. The floorplan
placed the pins on tracks that it took to be free from the strap pattern,
counting a pair from pdngen's offset on, while pdngen centres the pair's
first strap on the offset. On ``top-final-5``'s database, around
x = 280.8 um::

    VSS 280528 639 281072 428661       (strap, dbu)
    VDD 281424 0 281968 429300
    s_axis_tdata[300] pin M7 280448 0 280480 400

so the pin wire stood 0.048 um from VSS, where wide M7 wires need 0.072 um
(router marker: Metal Spacing, VSS and ``s_axis_tdata[300]``). A track is
now free when its wire clears the pair by that spacing and one more track
(commit fe5602f).

Slew margin at placement
------------------------

Of ``top-final-5``'s 582 slew pins at SS, 454 are driven by OAI22x1 gates.
The worst, ``_40751_/Y`` into ``_40752_/B1`` (834.5 ps), is a two-pin net
of 125 um along the spine (``u_axi_write.bus_entry[140]``'s merge), which
the extraction gave 51.0 fF over 584 nodes. Design repair at placement now
has a 25% slew margin (at the global route the same margin had run over an
hour, ``top-groute-15``). With the margin, the repair first also buffered
the nets from the stream pins to their port buffers: 583 buffers were then
no longer alone on their pin's net, 578 stood beside their pins and the
legaliser overlapped nine of them (DPL-0033). The pin nets are now kept
out of the repair, and also out of the hold repair at the global route,
where the first try put delay cells on 286 stream pin nets and stopped the
same way (commit 3762be3).

Stages
------

8 threads to the hold repair at the global route, 12 for detailed routing.
Setup in ps at SS, hold at FF; the placement row has ideal clocks.

============ ======================== ========= ========= ========= =========
stage        figure                   setup     TNS (ns)  hold      time
============ ======================== ========= ========= ========= =========
place        after repair             +0.57     0         --        about 8 min
cts          after repair             -61.0     -1.18     -103.9    3 min
hold         hold repair, FF alone    --        --        +4.2      41 s
balance      global route             -172.2    -12.52    --        19 min
groute       before repair            -132.1    -9.82     --        33 min
groute       after repair             -73.3     -0.55     -32.4     
ghold        before repair (GR)       --        --        -34.2     24 min
ghold        after repair             -63.7     -1.32     +10.0     
============ ======================== ========= ========= ========= =========

- Placement: 2,592 slew nets repaired with 9,333 buffers, area
  185,518 um2 (85% of the die with the partitions).
- Tree: the hold stage found 2,509 endpoints at -80.7 ps before its repair
  and put in 2,498 hold buffers (``top-hold-9``, on the views of
  ``part-final-7``: 468 endpoints at -77.1 ps at the tree stage). The
  column chains sit 15 to 20 ps on either side of their partitions' pins
  (after the registers at FF, before them at SS).
- Global route: 101 slew nets repaired (781 in ``top-groute-14``), overflow
  17 (20 in ``top-groute-16``).
- Hold repair at the global route: 3,100 endpoints, 3,200 delay cells, then
  5 more in the second pass. The ghold setup figure is the stage's report
  at SS on placement estimates (``top-ghold-7``: -80.3 ps, TNS -2.22 ns).

Detailed route
--------------

12 threads, 39 minutes (``top-final-5``: 87 minutes to 105 markers). The
markers fell from 41,747 in the first round to 4 by the 16th and stayed
there to the 20th. All four are at the first pin of each row
(``s_axis_tdata[0]`` and ``m_axi_wdata[0]``, on the track at x = 129.744 um,
0.144 um inside the west edge of ``u_part1`` and ``u_part5``): the router
took each pin wire down to M6 at the die edge, inside the partition, to
reach the M7 track at x = 129.36 um in the channel, and ran up the channel
to the spine. Read from the routed database (``s_axis_tdata[0]``)::

    M7 129744 356 -> 129744 1232, M6 129744 1232 -> 129360 1232,
    M7 129360 1232 -> 129360 181264, M4/M5 to input52 at 129708 182790

The floorplan puts the first pin of a row on a track within a micron of
the partition's edge; no fix has been made.

Sign-off
--------

``signoff run signoff/hpe_top.toml --record -j 12``, every group, on the
views and GDS of ``part-final-9``.

**SIGNOFF FAIL**, 21 checks passed, in 45 minutes:

- setup -264.7 ps at SS in func (162 endpoints, TNS -7.32 ns), +4.0 ps at
  TT, +145.3 ps at FF. The 12 worst are stream inputs
  (``s_axis_tdata[456]`` into ``u_stream_in.beat_data[456]``): port
  buffer, then two HB3 cells of the hold repair at 224.0 and 310.3 ps (112
  and 145 ps at FF), against 315 ps of slack without them. Then 127 AXI
  write entries from ``u_node_col1.head_q[1]`` (-147.3 ps). Output setup
  -18.8 ps at ``scan_out[21]`` (2 endpoints).
- hold -2.7 ps at FF in both modes (one scan input, ``u_broadcast.bc_row[471]``
  into ``bc_row[464]`` SI), +2.4 ps at SS, +7.7 ps at TT (``top-final-5``:
  -48.6, -46.3 and -46.7 ps).
- electrical: 287 slew pins at SS, 83 at TT, 23 at FF (582, 134 and 56);
  10 capacitance pins, delay cells of the hold repair.
- clocks: port-register skew passes (580 registers over 50 ps from the
  mean in ``top-final-5``); 8 clock pins over 60 ps of slew at TT.
- routing and LVS: the 4 markers and 2 shorts of the first pins above.
- DRC: the deck passed on 448 of 2,236 windows; the group failed only on
  its pending row, which named ``top-final-5``'s markers and is removed.
- crossings: scan chain 63 ends on ``u_apb_bridge.u_apb_sync.meta_q[0]``.
  Its D comes from ``acknowledge_toggle_q`` through an INVx1, which the
  scan stage's check for a synchroniser's first stage did not look
  through. The check now follows inverters and buffers (commit 95ff34d);
  the scan stage alone, rerun on this run's power grid database, ends the
  chain on ``sync_q[0]``.
- IR drop 0.55% (VDD) and 0.53% (VSS), power 234.3 mW at TT.

``make check-slvt`` on ``part-final-9`` and ``top-final-6``: 4.43% of the
partition's cells, 1.02% of the top's, 4.00% overall; ``make
check-channels``: 7.236 um channels.
