HPE ports and registers
=======================

``hpe_top`` takes rows on an AXI4-Stream, writes full 64-byte lines on an AXI4
write port and is set up through APB registers. Everything in this document is
seen at the ports of ``hpe_top``, except the last section, which gives the ports
of the hardened partition ``hpe_part`` for the top and the partition's timing
view. How the engine is built is in the HPE specification.

Top ports
---------

=================  ===  =====  ======  ========================================================
port               dir  width  clock   notes
=================  ===  =====  ======  ========================================================
``clk``            in   1              core clock, 1.0 GHz
``rst_n``          in   1      async   core reset, active low, asserted asynchronously
``pclk``           in   1              APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in   1      async   APB reset, active low
``s_axis_tvalid``  in   1      clk
``s_axis_tready``  out  1      clk     from flops and gating, low in core reset
``s_axis_tdata``   in   512    clk     row ``i`` in ``tdata[128i+127:128i]``
``s_axis_tkeep``   in   64     clk     ``tkeep[16i+15:16i]`` belongs to row ``i``
``s_axis_tlast``   in   1      clk     ends a relation and starts a flush
``m_axi_awvalid``  out  1      clk
``m_axi_awready``  in   1      clk
``m_axi_awaddr``   out  40     clk     ``REGION_BASE[h] + 64 * offset``
``m_axi_wvalid``   out  1      clk
``m_axi_wready``   in   1      clk
``m_axi_wdata``    out  512    clk     row slot ``s`` in ``wdata[128s+127:128s]``
``m_axi_wstrb``    out  64     clk     16 ones per present row
``m_axi_bvalid``   in   1      clk
``m_axi_bready``   out  1      clk     from a flop, high outside core reset
``m_axi_bresp``    in   2      clk     any value but OKAY sets ``STATUS.BRESP_ERR``
``apb_paddr``      in   12     pclk    byte address
``apb_psel``       in   1      pclk
``apb_penable``    in   1      pclk
``apb_pwrite``     in   1      pclk
``apb_pwdata``     in   32     pclk
``apb_prdata``     out  32     pclk    from flops
``apb_pready``     out  1      pclk    from flops
``apb_pslverr``    out  1      pclk    from flops
``irq``            out  1      pclk    level, from a flop
``scan_en``        in   1              scan shift enable and clock-gate test enable
``scan_in``        in   64             chain ``7h+c`` is chain ``c`` of partition ``h``, 56 to 62 top ``clk``, 63 top ``pclk``
``scan_out``       out  64             same numbering
=================  ===  =====  ======  ========================================================

The AXI signals with fixed values (one ID, AWLEN 0, AWSIZE 64 bytes, AWBURST
INCR, WLAST 1) are not ports. The HPE integration notes list them. The APB port
follows AMBA 3 APB with ``pready`` and ``pslverr``.

Rows and hashing
----------------

A beat carries four rows. Row ``i`` has its key in ``tdata[128i+63:128i]`` and
its payload in ``tdata[128i+127:128i+64]``. Its 16 ``tkeep`` bits decide what it
is:

- all ones, a valid row,
- all zeros, an empty slot, which is skipped without error,
- anything else, a keep error. The row is dropped, ``KEEP_COUNT`` counts it and
  ``STATUS.KEEP_ERR`` is set.

A valid row's radix partition is

.. code-block:: text

   crc   = CRC-32C of the key's 8 bytes, low byte first, register preset to SEED,
           reflected polynomial 0x82F63B78, result inverted
   radix = (crc >> RADIX_SHIFT) & 0x3FF
   h     = radix[9:7], local index = radix[6:0]

With ``SEED`` at its reset value 0xFFFFFFFF this is the standard CRC-32C of the
key in little-endian byte order, which gives 0xE3069283 for the ASCII string
"123456789".

Lines and AXI writes
--------------------

Each radix partition collects its valid rows in stream order (beat order, then
row 0 to 3 within a beat) into lines of four. Slot ``s`` of a line is its
``s``-th row. A full line leaves as one AXI write:

- ``awaddr = REGION_BASE[h] + 64 * offset``, modulo 2^40, where ``offset`` is
  the radix partition's table offset, which then increases by one,
- ``wdata`` holds the row of slot ``s`` in ``wdata[128s+127:128s]``,
- ``wstrb`` is all ones.

The lines of one radix partition leave in offset order. Lines of one partition
leave in the order in which they complete, and a flush's partial lines after
its full lines. Between partitions the order is free. The engine holds
``awvalid`` and ``wvalid`` with a stable payload until the handshake, and
neither valid ever waits for the other channel's ready. AW and W of the lines
are issued in the same line order, and either channel may run up to two lines
ahead of the other. ``bready`` is high outside core reset. The engine counts up
to 4,095 outstanding writes (AW accepted, B not yet received), and the slave
must not hold more than that without a response.

Stream flow control
-------------------

A beat is accepted at each edge with ``tvalid`` and ``tready`` high. ``tready``
does not depend on ``tvalid``. It is low:

- while the core is in reset,
- while ``CTRL.ENABLE`` is 0, which is its reset value,
- for one cycle per split beat. A beat that gives some partition three or four
  valid rows is issued to the partitions in two cycles, and the stream loses one
  cycle for it. With nothing stalling, no beat is accepted at the fourth ``clk``
  edge after the one that accepted it,
- while the engine stalls,
- in the cycle in which a ``CTRL.FLUSH`` request inserts its empty beat,
- from the acceptance of a beat with ``tlast`` until software clears
  ``STATUS.FLUSH_DONE``.

Rate and latency targets are given in the HPE specification (Rate, and Pipeline
and latency).

Flush and tail counts
---------------------

A flush starts after the beat with ``tlast``, or after the empty last beat that
``CTRL.FLUSH`` inserts. It ends the relation:

- every radix partition with a partial line of ``n`` rows (1 to 3) writes it at
  its next offset, with the rows in slots 0 to ``n-1`` and ``wstrb`` ones only
  for those rows, and its tail count becomes ``n``,
- all other radix partitions get tail count 0, whether its last line was full
  or it had no rows,
- the next relation starts all radix partitions at slot 0.

When all lines of the relation are written and all B responses have returned,
``STATUS.FLUSH_DONE`` is set and ``irq`` rises if enabled. Software reads the
tail counts through ``TBL_CMD`` and ``TBL_TAIL``, then clears ``FLUSH_DONE`` to
let the stream continue.

``CTRL.FLUSH`` is taken in the first cycle in which the stream input stage
advances (no stall, no split, core out of reset), no flush is in progress and
``FLUSH_DONE`` is clear, whether ``CTRL.ENABLE`` is set or not. In that cycle
the stage inserts an empty beat with ``tlast`` instead of accepting a stream
beat, so ``tready`` is low for that cycle.

Region full
-----------

A line whose radix partition's offset has reached its limit waits, and so does
every later line of the same partition (``h``). ``STATUS.REGION_FULL`` is set,
``FULL_INDEX`` takes the radix partition number and ``irq`` rises if enabled.
The lines of other partitions continue, but the waiting partition soon stops
taking rows and the stream then stops, without losing a row. When software
writes the entry with a higher limit (``TBL_CMD`` 2), the line goes out at the
entry's offset at that time and the others follow.

Registers
---------

The registers are 32 bits wide, live in the core domain and are reached through
APB at word addresses. Unused bits read 0 and ignore writes.

=============  =====================  ================  ===========  ====================================================
address        name                   access            reset        fields
=============  =====================  ================  ===========  ====================================================
0x000          ``CTRL``               RW                0            [0] ENABLE, [1] FLUSH
0x004          ``STATUS``             RO, W1C           0x1          [0] IDLE, [1] FLUSH_DONE, [2] KEEP_ERR, [3] REGION_FULL, [4] BRESP_ERR
0x008          ``IRQ_ENABLE``         RW                0            [4:1] enables for ``STATUS[4:1]``
0x00C          ``SEED``               RW                0xFFFFFFFF   CRC-32C register preset
0x010          ``RADIX_SHIFT``        RW                0            [4:0], 0 to 22
0x014          ``FULL_INDEX``         RO                0            [9:0] radix partition of the latest region-full wait
0x018          ``KEEP_COUNT``         RO, write clears  0            rows dropped for mixed ``tkeep``
0x01C          ``ROW_COUNT``          RO, write clears  0            valid rows
0x020          ``LINE_COUNT``         RO, write clears  0            W beats accepted
0x040 + 8h     ``REGION_BASE_LO[h]``  RW                0            [31:6] base bits 31:6, bits 5:0 read 0
0x044 + 8h     ``REGION_BASE_HI[h]``  RW                0            [7:0] base bits 39:32
0x080          ``TBL_INDEX``          RW                0            [9:0] radix partition (``h`` = [9:7], local = [6:0])
0x084          ``TBL_OFFSET``         RW                0            entry offset
0x088          ``TBL_LIMIT``          RW                0            entry limit
0x08C          ``TBL_CMD``            W, reads 0                     1 read entry, 2 write entry
0x090          ``TBL_TAIL``           RO                0            [1:0] tail count of the entry last read
=============  =====================  ================  ===========  ====================================================

- ``CTRL.ENABLE`` lets the stream in. Writing 1 to ``CTRL.FLUSH`` requests a
  flush, which reads 1 until it is taken. Writing 0 to it has no effect.
- ``STATUS.IDLE`` is 1 when no flush is in progress, no valid row has been
  accepted since the last flush completed or since core reset, no beat or line
  is in the engine, and no AXI write is outstanding. It is therefore 0 from a
  relation's first valid row until its flush completes.
- ``STATUS[4:1]`` are sticky and cleared by writing 1. An event in the same
  cycle as a clear sets the bit. ``FLUSH_DONE`` is set at the end of a flush.
  ``KEEP_ERR`` is set when a row with a keep error leaves the stream input
  register. ``REGION_FULL`` is set in every cycle in which a line waits at its
  limit, so it stays set while a line waits. ``BRESP_ERR`` is set by a B
  response other than OKAY, and the line still counts as written.
- ``irq`` is the OR of ``STATUS[4:1] & IRQ_ENABLE[4:1]``, carried into
  ``pclk`` and registered. It follows a change within 4 ``pclk`` cycles.
- ``SEED``, ``RADIX_SHIFT``, ``REGION_BASE_LO`` and ``REGION_BASE_HI`` can be
  written only while ``STATUS.IDLE`` is 1. Otherwise the write completes with
  ``pslverr`` and has no effect. A write to ``RADIX_SHIFT`` whose bits [4:0]
  are 23 to 31 also gets ``pslverr`` and has no effect.
- ``FULL_INDEX`` is ``{h, local index}`` of the latest line to begin waiting.
  When two partitions begin in the same cycle, the lower ``h`` is taken.
- The counters wrap at 2^32. Any write clears a counter. An event in the same
  cycle as the clear may or may not be counted. ``ROW_COUNT`` and ``KEEP_COUNT``
  count a beat's rows when it leaves the stream input register, so a beat held
  there by a stall is counted when the stall ends.
- ``TBL_CMD`` 1 loads the entry ``TBL_INDEX`` into ``TBL_OFFSET``,
  ``TBL_LIMIT`` and ``TBL_TAIL``. ``TBL_CMD`` 2 writes ``TBL_OFFSET`` and
  ``TBL_LIMIT`` to the entry. The APB write completes only when the partition
  has done it. Any other value gets ``pslverr``. ``TBL_CMD`` is allowed at any
  time, with the engine running or not. The table is not initialised by reset,
  so software writes each entry it uses before the first relation.
- Writes to read-only registers and fields complete without error and have no
  effect.
- Any other address, including one with ``paddr[1:0]`` not zero, reads 0 with
  ``pslverr``, and a write there gets ``pslverr`` and has no effect.

APB transfers
-------------

Every transfer has wait states, because the registers are in the core domain.
The bounds below count the cycles of the access phase (``penable`` high), up to
and including the cycle with ``pready`` high, at 100 MHz ``pclk`` and 1 GHz
``clk``:

=================================================  ======
transfer                                           cycles
=================================================  ======
register read or write, and a refused ``TBL_CMD``  6
``TBL_CMD`` under full drain traffic               10
transfer begun with the core in reset              4
=================================================  ======

The request crosses into ``clk`` through two flops (at most 3 ns) and the access
takes at most 2 ns. The acknowledge crosses back through two ``pclk`` flops and
the ``pready`` flop, at most four cycles. ``TBL_CMD`` adds the partition's
answer, at most 20 ``clk`` cycles including its wait of at most 16 cycles for
the table port, and the four-phase handshake with it, at most 8 cycles. The
partition in fact gives a waiting access the port within two cycles, so a
table access under drain traffic takes as long as on an idle engine. A transfer
that reaches the core while it is in reset is refused by the core side of the
bridge at once, without reaching a register.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, it says what holds either way. The last
column names the runs of the testbench that check the outcome, as the sign-off
names them (``test=NAME``). Accesses around a reset are in Resets (After a
reset).

=====================================================  =============================================================================  ========================
case                                                   outcome                                                                        runs
=====================================================  =============================================================================  ========================
``TBL_CMD`` read against drains of the same entry      The read returns the entry at the table cycle it takes, including all          ``test=stress``,
                                                       drains issued before. Which drains come before it is free.                     ``test=table_write``
``TBL_CMD`` write to the entry that the write-back     The write replaces offset and limit in the SRAM and in the write-back          ``test=table_write``
register holds                                         register in one table cycle, also while the register is being filled. Drains
                                                       that the register holds and has not written back are dropped. The evict
                                                       register is always written back before the write takes the port. The entry
                                                       then reads back as written, the next line goes out at the written offset, and
                                                       an eviction later writes the entry back advanced by the lines since.
``TBL_CMD`` write against drains of the same entry     A drain in the same table cycle comes before the write. Each line is written   ``test=table_write``
                                                       at an offset counted on from before the write or from the written offset,
                                                       and all lines of the first kind come first. Which lines fall on which side is
                                                       free. To move a region safely, software rewrites an entry when none of its
                                                       lines is in flight (after a flush).
``TBL_CMD`` write to an entry with a waiting line      The line rechecks against the written values in the next cycle and goes out    ``test=region``,
                                                       at the written offset if that is below the written limit. The lines queued     ``test=limit_raise``
                                                       behind it in its partition follow in their order. A limit at or below the
                                                       offset releases nothing, and a limit one line higher releases exactly one.
                                                       No line of the partition drains while one waits, so an entry read with
                                                       ``TBL_CMD`` 1 stays exact, and software can raise the limit alone by writing
                                                       back the offset it has read. With the AXI port ready, the released line is
                                                       written before the ``TBL_CMD`` transfer completes.
write-back register against table writes               The register is a copy and a table write updates it, so no drain uses a        ``test=flush``,
                                                       value older than the last write, also across relations.                        ``test=table_write``
``SEED`` or ``RADIX_SHIFT`` written, rows in flight    Refused with ``pslverr``, because ``IDLE`` is 0. A write taken while           ``test=flush``
                                                       ``IDLE`` is 1 applies to all beats accepted from that core edge on.
``REGION_BASE`` written with lines in flight           Refused with ``pslverr`` in the same way.                                      ``test=flush``
beats offered before a flush is acknowledged           ``tready`` is low from the cycle after the beat with ``tlast`` is accepted,    ``test=axi``,
                                                       or the empty beat inserted, until software clears ``FLUSH_DONE``, with         ``test=flush_hold``
                                                       ``tvalid`` high or low. No beat is taken in that time, and none counts in
                                                       ``ROW_COUNT`` or ``KEEP_COUNT``, so the tail counts and counters read before
                                                       the clear belong to the flushed relation alone. ``tready`` rises in the cycle
                                                       after the clear reaches the core, so a waiting beat is accepted before the
                                                       clearing APB write completes.
beat with ``tlast`` offered during a flush             The beat waits like any other until ``FLUSH_DONE`` is cleared. It is then      ``test=last_beat``
                                                       accepted and ends the next relation, which is flushed on its own. When a
                                                       ``CTRL.FLUSH`` request is pending at the clear, its empty beat goes first,
                                                       and the offered beat waits for the next clear.
beat with ``tlast`` offered while a line waits at      The beat is accepted while the stream runs, and the flush walks all            ``test=region``,
its limit                                              partitions. ``FLUSH_DONE`` waits until all waiting lines have been written,    ``test=last_beat``
                                                       which needs a higher limit from software. Lines of other partitions are
                                                       written meanwhile. A partial line is written after the full lines of its
                                                       radix partition and waits at the limit like them. When the waiting partition
                                                       has already stopped the stream, the beat waits at the port until the limit is
                                                       raised.
``CTRL.FLUSH`` against a beat on the stream            The inserted beat takes a cycle in which no beat is accepted. Beats before it  ``test=flush``,
                                                       belong to the relation, beats after it to the next one.                        ``test=stress``
``CTRL.FLUSH`` during a flush                          The request waits until ``FLUSH_DONE`` is cleared and then flushes an empty    ``test=flush``,
                                                       relation, which writes nothing and sets all tail counts to 0.                  ``test=last_beat``
two rows of one beat to one radix partition            The lower row number takes the lower slot. If it fills slot 3, the other       ``test=pairs``
                                                       starts the next line. Three or four rows behave the same over the two halves.
two partitions complete a line in the same cycle       The order of the two writes is free. Both are written at their own addresses,  ``test=line_order``
                                                       AW and W in the same order. With ``awready`` and ``wready`` high and no
                                                       other line in the way, the second W handshake comes one or two cycles after
                                                       the first.
two radix partitions of one partition complete a       The line completed by the lower row number of the beat is written first.       ``test=line_order``
line with the same beat
AW against W                                           Either channel may lead by up to two lines. Both follow the same line order.   ``test=axi``
B responses                                            One ID, in order. A response is not matched to a line, only counted.           ``test=axi``
counter clear against an event                         The event may or may not be counted.                                           none
``STATUS`` clear against a held condition              ``REGION_FULL`` stays set while a line waits at its limit. The other bits      ``test=region``,
                                                       stay clear until their next event.                                             ``test=limit_raise``
=====================================================  =============================================================================  ========================

Resets
------

The two resets are independent. Both clocks must run while either reset is
asserted. Outside reset, ``pclk`` may stop between APB transfers, and ``clk``
while ``STATUS.IDLE`` is 1 and no APB transfer is in progress.

``rst_n`` alone
~~~~~~~~~~~~~~~

Every core-domain register clears at once: the pipelines, fill pointers, queues,
FIFOs, tail counts, counters and registers, which take their reset values. The
write-back register is dropped without being written back. The SRAM contents
are kept, but table entries that drains have used since the last ``TBL_CMD``
write are not exact, so software rewrites the table after a core reset. Neither
side of the APB bridge is reset by ``rst_n``. A transfer that reaches the core
while it is in reset completes with ``pslverr``, reads 0 and has no effect. So
does a transfer in flight when the core enters reset, except a ``TBL_CMD``
write. The partition may already have written its SRAM when the reset reaches
the bridge, so after ``pslverr`` on a ``TBL_CMD`` write caught by ``rst_n`` the
entry holds either its old or the written values (order free). Software
rewrites it with the rest of the table. ``rst_n`` is also the ARESETn of the
stream and AXI neighbours.

``presetn`` alone
~~~~~~~~~~~~~~~~~

The ``pclk`` side of the bridge and the core side of the bridge clear. A
transfer in flight is abandoned, and a write already passed to the core may or
may not take effect (order free). A ``TBL_CMD`` already passed to a partition
completes inside the core. The core registers and the row traffic are not
affected. ``apb_pready`` is low while ``presetn`` is low, and ``irq`` from the
first ``pclk`` edge after ``presetn`` falls. ``irq`` returns to the core's level
within 4 ``pclk`` cycles after release.

Ports in reset
~~~~~~~~~~~~~~

No port takes a transfer while the logic behind it is in reset.

=================  =================================================  ======================================
port               core in reset                                      ``presetn`` low
=================  =================================================  ======================================
stream             ``tready`` low, falling with ``rst_n``             not affected
AXI write          ``awvalid``, ``wvalid``, ``bready`` low, falling     not affected
                   with ``rst_n``
APB                transfers complete with ``pslverr``, no effect     ``pready`` low, no transfer taken
``irq``            low within 4 ``pclk`` cycles                       low from the first ``pclk`` edge
=================  =================================================  ======================================

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held long enough for every clock, pipeline and handshake it
clears.

``rst_n`` must be low for at least 50 ns (five ``pclk`` periods).

- The core side of the bridge answers an open transfer with ``pslverr`` as soon
  as it sees the core in reset, within one ``clk`` edge.
- The reset reaches the partitions' registers through the top's flop and the
  partition's own at the third ``clk`` edge.
- The engine itself therefore needs only a few ``clk`` cycles. We keep the same
  50 ns as for ``presetn``, which is the length the testbench applies.

``presetn`` must be low for at least 50 ns.

- The ``pclk`` side clears at the first ``pclk`` edge after its synchroniser
  asserts, at most 10 ns.
- The core side clears at the first ``clk`` edge, at most 1 ns, and its cleared
  acknowledge toggle must reach the ``pclk`` side's synchroniser output before
  that side leaves reset, at most 30 ns.
- The cleared request toggle reaches the core side's synchroniser output within
  3 ns.

The total is 41 ns, which we round up to the same 50 ns.

After a reset
~~~~~~~~~~~~~

- After ``presetn`` rises, the ``pclk`` side leaves reset at its synchroniser's
  second edge. A transfer whose setup phase falls in that time is taken at its
  first access-phase cycle after the release and completes normally with one
  more wait state. An access in the first cycle after ``presetn`` rises
  therefore works, also when ``rst_n`` rises with it.
- After ``rst_n`` rises, the core leaves reset at the second ``clk`` edge and
  the partitions two edges after that. A transfer reaches the core at the
  second ``clk`` edge after the ``pclk`` edge that ends its setup phase. It
  completes normally when that ``pclk`` edge comes after ``rst_n`` rises, and
  with ``pslverr`` and no effect when it comes more than one ``clk`` period
  before. In between, either can happen. The first access may therefore be
  made in the first ``pclk`` cycle after the release. A ``TBL_CMD`` that
  reaches the core in its first cycle raises ``tbl_req`` at the edge at which
  the partitions leave reset, and completes normally.
- The runs ``test=reset_access``, ``test=reset_core``, ``test=reset_apb`` and
  ``test=reset_both`` check the accesses inside each reset and in the first
  cycle after it, and ``test=reset_access`` sweeps the release of ``rst_n``
  across the end of a setup phase.
- ``m_axi_bready`` first goes high after the third rising ``clk`` edge after
  ``rst_n`` rises, for a release away from a clock edge. The testbench checks
  this edge after every core reset.
- ``tready`` stays low after the core reset until software sets
  ``CTRL.ENABLE``. The first beat after that is accepted normally.

Partition ports
---------------

``hpe_part`` has these ports, all on ``clk``. Every input except ``part_id``,
which is static, and ``ln_ready``, which drives the line FIFO's pop directly,
goes to a flop first, and all outputs come from flops.
The budgets are in the HPE specification (Port budgets).

=====================  ===  =====  ==============================================================================
port                   dir  width  notes
=====================  ===  =====  ==============================================================================
``clk``                in   1
``rst_n``              in   1      synchronous active-low reset from a top flop, registered again inside
``part_id``            in   3      tied at the top, ``u_partN`` gets N
``bc_valid``           in   4      row ``i`` of the broadcast is valid in this cycle
``bc_row``             in   512    row ``i`` in ``bc_row[128i+127:128i]``
``bc_radix``           in   40     radix of row ``i`` in ``bc_radix[10i+9:10i]``
``bc_last``            in   1      once per relation, with the final issued half of the last beat
``stall``              out  1      from a flop
``ln_valid``           out  1      from a flop, line FIFO head
``ln_ready``           in   1      from a top flop
``ln_data``            out  512    slot ``s`` in ``ln_data[128s+127:128s]``
``ln_rows``            out  4      present rows, bit ``s`` for slot ``s``
``ln_offset``          out  32     line offset within the region
``tbl_req``            in   1      four-phase request, level
``tbl_write``          in   1      1 write entry, 0 read entry
``tbl_index``          in   7      local index
``tbl_wdata``          in   64     ``{limit[31:0], offset[31:0]}``
``tbl_ack``            out  1      four-phase acknowledge, level, from a flop
``tbl_rdata``          out  66     ``{tail[1:0], limit[31:0], offset[31:0]}``, valid while ``tbl_ack`` is high
``flush_done``         out  1      level, see below
``region_full``        out  1      level, high while the drain queue head waits at its limit
``region_full_index``  out  7      local index of that line, valid with ``region_full``
``scan_en``            in   1
``scan_in``            in   7      unread in RTL, stitched in the flow
``scan_out``           out  7      tied low in RTL, stitched in the flow
=====================  ===  =====  ==============================================================================

``LINE_FIFO_DEPTH`` (3, legal 2 to 3) is the only parameter, and the top does
not override any other.

- **Broadcast.** The partition takes row ``i`` when ``bc_valid[i]`` is high and
  ``bc_radix[10i+9:10i+7]`` equals ``part_id``. The top keeps ``bc_valid`` high
  for one cycle per row and low in each cycle in which it waits, and does not
  send more than two rows for one partition in a cycle. ``bc_row`` and
  ``bc_radix`` are meaningful only where ``bc_valid`` is high. ``bc_last`` is
  high for one cycle per relation, with the final issued half of the last beat,
  and may come with ``bc_valid`` all low.
- **Stall.** The top registers ``stall`` at the next edge and loads the
  broadcast register with nothing from the edge after that. After ``stall``
  rises, the partition can therefore still see two broadcast cycles with rows,
  beside the pair already in its intake register.
- **Line return.** ``ln_valid`` and the payload hold until a cycle with
  ``ln_ready`` high. A line transfers in each cycle with both high.
  ``ln_ready`` may be high without ``ln_valid``.
- **Table.** The top raises ``tbl_req`` with ``tbl_write``, ``tbl_index`` and
  ``tbl_wdata`` stable, and holds them until ``tbl_ack`` rises. ``tbl_ack``
  rises within 20 cycles of ``tbl_req``. The top then lowers ``tbl_req``, and
  ``tbl_ack`` falls within 2 cycles after that. A new request waits until
  ``tbl_ack`` is low.
- **Flush.** ``flush_done`` rises when the partition has walked its radix
  partitions after ``bc_last`` and its drain queue, drain pipeline and line FIFO
  are empty. It falls at the edge that captures the next broadcast cycle with
  any ``bc_valid`` or ``bc_last``.
- **Reset.** The top keeps ``bc_valid``, ``bc_last`` and ``tbl_req`` low while
  a partition may still be in reset, which is while the top is in reset and for
  two edges after it leaves.
