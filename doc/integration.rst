HPE integration notes
=====================

``hpe_top`` is the radix hash partitioning engine, hardened as one macro on
ASAP7 for 1.0 GHz. It takes rows from the scan unit on a 512-bit AXI4-Stream at
its south edge and writes 64-byte lines to the NoC on an AXI4 write port at its
north edge. Software sets it up through APB at its west edge. The die carries
four engines, and each is placed as the same macro.

The ports, registers and behaviour are in the HPE ports and registers document.
These notes cover what the chip needs around the macro.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from
the final files of the runs of record. It runs no flow stage, and it stops if a
final file is missing. The runs are named on the command line, for the runs
of record ``make handoff HANDOFF_RUN_PART=part-final-12 HANDOFF_RUN_TOP=top-final-11``,
and ``manifest.csv`` lists each view with its level, corner or mode, run,
commit, source file, size and SHA-256. ``make check-handoff`` reads the views
back as integration would and ends with PASS or FAIL. None of the views is kept
in the repository.

==============================================  ===================================
view                                            contents
==============================================  ===================================
``hpe_top.gds``                                 ``hpe_top`` with the eight
                                                ``hpe_part`` instances merged in
``hpe_top.lef``                                 abstract: signal pins as placed, an
                                                obstruction over the outline on M1
                                                to M7, and ``VDD`` and ``VSS`` pins
                                                on the M8 and M9 straps
``hpe_top_SS.lib``, ``_TT.lib``, ``_FF.lib``    timing model in the ``func`` mode,
                                                one corner each
``hpe_top.v``, ``hpe_top.pg.v``                 netlist without and with supply
                                                connections
``hpe_top.spef``                                parasitics of the routed top, for
                                                every corner
``hpe_top_func.sdc``, ``hpe_top_shift.sdc``     constraints of each mode
``hpe_part.*``                                  the same views of the partition,
                                                whose abstract has its supply pins
                                                on M6
==============================================  ===================================

The corners are those of the ASAP7 Liberty (SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C). The kit has one set of extraction
rules, so one SPEF serves all three. Times are in ps and loads in fF.

Each Liberty model is written in an OpenROAD session of its own corner, with
the routed parasitics and the SDC of the ``func`` mode without its
``set_driving_cell``. Every arc therefore starts at the pin, and the chip
times its own drivers. The model of the top reads the partition's model of the
same corner for its eight blocks. A model's area is the outline's, as in the
LEF, and ``VDD`` and ``VSS`` are ``pg_pin`` groups. The SRAM Liberty views of
the kit are typical only and carry a 10% derate, so the model's timing is an
estimate where it rests on them.

The SDC of each mode is the project's SDC as OpenSTA writes it back on the
final database at SS. Port budgets count from the register nearest the mean
clock arrival at SS, which the SDC names with ``-reference_pin``.

Clocks
------

=========  =======  =============  ==============================================
clock      period   pin            notes
=========  =======  =============  ==============================================
``clk``    1.0 ns   south, centre  memory-fabric clock, one line per cycle
``pclk``   10 ns    west           APB clock
=========  =======  =============  ==============================================

``clk`` and ``pclk`` are asynchronous. The only paths between them are the APB
bridge's request and acknowledge toggles and the ``irq`` level, each through a
two-flop synchroniser, the transfer and answer registers, which are held while
their toggle is pending, and ``presetn`` into the core side of the bridge
through a reset synchroniser. The SDC bounds every crossing to one ``clk``
period and does not check hold across it. In the ``shift`` mode both clocks run
at 10 ns from the tester. When each clock may stop is in the HPE ports and
registers document (Resets).

Resets
------

``rst_n`` resets the core and ``presetn`` the APB bridge. Both are active low,
asserted asynchronously and released through synchronisers inside the macro.
Each must be held low for at least its minimum length with both clocks
running. The two are independent. What each one clears and its minimum length
are in the HPE ports and registers document (Resets).

``rst_n`` must also be the ARESETn of the stream source and of the AXI slave.
The engine drops ``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and
``m_axi_bready`` with ``rst_n`` and forgets its outstanding writes. A neighbour
that kept an accepted AW without its W, or sent B responses for writes from
before the reset, would put the next lines at the wrong address or upset the
flush.

Interfaces
----------

- **Stream.** AXI4-Stream with ``tvalid``, ``tready``, ``tdata``, ``tkeep`` and
  ``tlast``. There is no ``tstrb``, ``tid``, ``tdest`` or ``tuser``. The scan
  unit abuts the south edge.
- **AXI write.** AW, W and B channels only, for the NoC router across the
  spine. The NoC must keep the engine's outstanding writes within the count
  given in the HPE ports and registers document.
- **APB.** AMBA 3 APB with ``pready`` and ``pslverr`` and 12-bit byte
  addresses. There is no ``pprot`` or ``pstrb``. Every transfer has wait
  states, because the registers sit in the core domain.
- **Interrupt.** ``irq`` is a level, active high, from a ``pclk`` flop.

The time each interface leaves to its neighbour is given in the HPE
specification (Port budgets), and the hand-off SDC carries it.

The AXI signals below are not ports. They take these values at the NoC side:

============  ==========================================================
signal        value
============  ==========================================================
AWID, BID     one ID, 0, so responses come back in order
AWLEN         0, one beat
AWSIZE        0b110, 64 bytes
AWBURST       0b01, INCR
AWLOCK        0, normal access
AWCACHE       0b0000
AWPROT        0b000
AWQOS         0
AWREGION      0
WLAST         1
============  ==========================================================

AWCACHE and AWPROT follow the defaults of the AXI specification and may be tied
otherwise at the NoC side if the memory system needs it.

Scan
----

The macro has full scan with 64 chains. The chains are built from ASAP7
``SDFH`` cells, whose output is ``QN``, so each chain inverts at every flop and
the pattern generator must account for each chain's parity.

====================  ==========  ============================================
ports                 clock       contents
====================  ==========  ============================================
``scan_in[7h+c]``     ``clk``     chain ``c`` (0 to 6) of partition ``h``, 1,091 flops
``scan_in[62:56]``    ``clk``     the top's own chains, at most 1,226 flops each
``scan_in[63]``       ``pclk``    the APB bridge's ``pclk`` side, 86 flops
====================  ==========  ============================================

``scan_out`` uses the same numbering. No chain exceeds 1,300 flops.
``scan_en`` high selects shift and also enables all clock gates, so all flops
shift. It must be held low in functional operation. The modes are ``func`` and
``shift`` (at 100 MHz). The reset synchroniser flops are not in any chain.

Pins and outline
----------------

The outline is 511.164 x 429.300 um, from the partition outline and the spine
height.

=======  ==============================================  ========  ==========================================
edge     pins                                            layers    placement
=======  ==============================================  ========  ==========================================
south    ``s_axis_*`` (579)                              M7        middle two columns, bit order, row 0 at
                                                                   the west
south    ``clk``, ``rst_n``                              M5        centre, in a 12 um gap between the
                                                                   stream pins
north    ``m_axi_*`` (624)                               M7        middle two columns, bit order
west     ``apb_*`` (81), ``irq``, ``pclk``, ``presetn``  M4        the spine's west end
         and ``scan_*`` (129)
=======  ==============================================  ========  ==========================================

The macro routes signals on M1 to M7 and uses M8 and M9 for power. The chip's
grid connects to the macro's M9 straps, and the macro's IR budget assumes a feed
on a 40 um grid over the whole outline. The abstract blocks M1 to M7 over the
whole outline. On M8 and M9 it holds only the supply straps, which are its
``VDD`` and ``VSS`` pins.
