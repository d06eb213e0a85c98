HPE design review
=================

The first plan of the engine was worked through concrete cases before design
work began: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards.
Each fault below has its failing case, its severity, what the design does about
it and the test or flow run that covers it. DR-1 to DR-12 are the findings of
that review and C-1 to C-5 are cases found by reading the plan after it had been
fixed. P-1 to P-10 record where the HPE specification changes the first plan,
and S-1 to S-9 are faults found while deriving the specification's sizes and
margins.

Bench runs are named by the testbench's ``+test=NAME`` plusarg (``workload``,
``two_row``, ``latency``, ``pairs``, ``hazards``, ``axi``, ``region``,
``flush``, ``stress``, ``reset_core``, ``reset_apb`` and ``reset_both``), and
flow runs by level and stage. Every run checks each AXI write against the
testbench's scoreboard. A second bench of the same testbench, listed in the
top's sign-off configuration, holds the runs of the cases where requests meet
(``table_write``, ``reset_access``, ``line_order``, ``last_beat``,
``limit_raise`` and ``flush_hold``). The HPE ports and registers document names
them against their outcomes (Where requests meet, and Resets).

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two rows per cycle into one partition need two writes and half of a
       four-bank drain per cycle, which keeps all four banks busy. With writes
       before drains a drain waits, the radix partition wraps onto its undrained
       line and the engine falls to 2.67 rows per cycle. With all pointers at
       zero, as at each relation start, both rows want bank 0 and the engine
       runs at one row per cycle.
     - high
     - Drains go before writes, rows that lose their bank wait in the deferral
       buffer, the completing rows take the bypass, and slot ``s`` of radix
       partition ``i`` is kept in bank ``(s + i[1:0]) mod 4``. The 4.0 stream is
       stated exactly. Two partitions with their pointers in step miss the
       requirement's 4.0 rows per cycle: banks and table are both loaded to
       their limit, and meeting it needs a change to the architecture that has
       not been made.
     - two_row (``rate_two_row`` 4.000, ``rate_start`` 4.000), pairs
       (``rate_pairs`` 4.000; ``rate_in_step`` 3.200 against 4.0, missed)
   * - DR-2
     - Beats (A2, B2) then (C2, B3) drain B's line while B2 is still in the
       deferral buffer. The bank holds a stale row and B2 is lost.
     - high
     - A line drains only when no deferral entry and no unwritten R5 lane
       belongs to it.
     - hazards (160 such sequences, most on one bank, and 64 rounds of two
       rows per partition and beat aimed at one bank, which also exercise the
       age order of the deferral entries)
   * - DR-3
     - Drains of different radix partitions in consecutive cycles collide on the
       single-port table. An offset is not advanced and two lines land at one
       address.
     - medium
     - Write-back and evict registers in front of the table, one port operation
       per cycle. A miss drains in the fill cycle of its fetch, at most one per
       two cycles.
     - workload (uniform keys, nearly every drain a miss), flush (partial
       lines), addresses against the scoreboard
   * - DR-4
     - A held broadcast beat is captured again by each partition that does not
       stall. Rows are duplicated and the flush restarts.
     - medium
     - ``bc_valid`` is high in one cycle per row and low while the stage waits.
     - hazards (one hot radix partition under AXI back-pressure), region,
       the scoreboard finds duplicates
   * - DR-5
     - The kit's ``fakeram_256x64`` model ORs new data into the old word, so a
       reused line reads wrong in simulation.
     - medium
     - Our own overwriting models of both macros, named in the sign-off
       configuration.
     - workload (more than eight rows per radix partition)
   * - DR-6
     - With ``L = 3``, up to 8 to 10 rows arrive after the blocked pair against
       a skid of 6, and rows are lost.
     - medium
     - Skid of 12 with the stall above four rows, from ``4 + 2 + 2L``.
       Seven scan chains per partition (see S-1).
     - hazards (one hot radix partition under AXI back-pressure)
   * - DR-7
     - ``rst_n`` alone with writes in flight. An AW accepted without its W puts
       the next line at the wrong address, and B responses after the reset
       corrupt the outstanding count, so the flush never completes or completes
       early.
     - medium
     - ``rst_n`` is also the ARESETn of the stream and AXI neighbours, as the
       HPE integration notes state. ``m_axi_bready`` comes from a flop and is
       low in reset.
     - reset_core (resets with AW leading, W leading and responses held), the
       testbench's slave is reset by ``rst_n``
   * - DR-8
     - Drains keep the table port busy in each cycle and an APB table access
       starves for a whole relation.
     - medium
     - An APB access refused once goes ahead of the next fetch, so it waits
       at most two cycles for the port, well inside the 16 of the plan.
       ``TBL_CMD`` completes within 10 ``pclk`` cycles.
     - pairs (``tbl_access_ns`` 60 under the in-step stream, the same as idle,
       against a bound of idle plus 16 ``clk`` and one ``pclk``)
   * - DR-9
     - A one-entry AXI output stage cannot reload in the cycle it frees within
       the 0.5 ns budget of the ready inputs (about 555 ps). With a registered
       ready it passes a line every two cycles.
     - medium
     - Two-entry output stage, so the merge's ready comes from flops.
     - pairs with both busy partitions in one column, top sign-off timing of
       the ready paths
   * - DR-10
     - The busiest spine cut carries about 1,820 wires where 45 um holds about
       1,160.
     - medium
     - Stream input register and AXI output stage under their pins. The spine
       is derived from 1,436 wires, with the scan and table wires counted and
       the buses filling at most 85% of the tracks, at 65.88 um.
     - top global route, overflow
   * - DR-11
     - The partition outline left out taps, SRAM hold buffers and growth to
       layout, which gives 59.7% instead of 56%.
     - medium
     - Outline derived from the synthesised netlist by the floorplan script,
       core 122.364 x 181.170 um (1.48:1), 53.3% as placed.
     - partition placement, utilization script
   * - DR-12
     - With single feed points at a 50 um pitch the top alone reads about 3%
       IR drop.
     - medium
     - Split of 0.75% per partition and 2.25% at the top. The top is fed on its
       M9 straps under modelled 10 x 10 um pads on a 40 um grid.
     - partition signoff ir, top signoff ir

Cases found by reading the plan
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - Relation 1 ends with a partial line of local index 127. Software rewrites
       entry 127 for relation 2. If the first drain of relation 2 is for 127, it
       matches the stale write-back register and uses the old offset. A line
       waiting at its limit can hang the same way.
     - high
     - An APB table write updates the SRAM and the write-back register, also
       while it is being filled. The evict register is always written back
       before an APB access takes the port. A waiting line rechecks in the next
       cycle.
     - flush (the stale-copy relation), region (limits rewritten while a line
       waits)
   * - C-2
     - After a flush, software cannot tell which rows of the last line are
       valid, and ``tready`` reopens by itself.
     - medium
     - Tail count per radix partition, read as ``TBL_TAIL``. ``tready`` stays
       low until software clears ``STATUS.FLUSH_DONE``.
     - flush (partial lines of every length, tail counts read back, and a
       ``CTRL.FLUSH`` written during a flush, which waits for ``FLUSH_DONE``
       to be cleared), axi (``tready`` held low until ``FLUSH_DONE`` is
       cleared)
   * - C-3
     - The flush reports completion while lines are still inside the engine.
     - high
     - A partition raises ``flush_done`` only with its drain queue, drain
       pipeline and line FIFO empty. The top also needs the chain nodes and the
       AXI stage empty and no write outstanding, and ignores ``flush_done`` for
       two edges after it broadcasts ``bc_last``.
     - axi (flush with ``awready`` held low and with a response held),
       reset_core (a core reset during a flush, then a flush that must wait
       for its lines)
   * - C-4
     - Three line FIFO entries per partition cannot hold 4.0 rows per cycle on
       a fully loaded AXI port, because completions vary and the intake stops
       when a FIFO fills.
     - high
     - Drain queue of 32 entries. When a drain cannot start, the completing rows
       are written to the banks and the line waits in the row buffer. The
       backlog is derived (about 9 lines of standard deviation across the
       engine) and the bench measures the rate.
     - two_row, workload
   * - C-5
     - ``bc_last`` has no issue rule, so a flush can start before the last rows
       arrive.
     - medium
     - ``bc_last`` is high for one cycle per relation, with the final issued
       half of the last beat, and low while the stage waits.
     - flush, stress (relations ending under random traffic and stalls). No
       run forces the last beat to split.

Changes to the first plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - The plan drained a line in the cycle after its last row (C-4).
     - high
     - Drain queue of 32 entries per partition, blocking the pointer stage below
       four free entries.
     - two_row, workload
   * - P-2
     - The plan had no table fetch before a drain. A miss must fetch its entry
       first. If it drained only after the write-back register had loaded, the
       latency would be 15 on a miss and 16 for a miss in the second half of a
       split beat in a far column, with no spare cycle against the bound of 16.
     - medium
     - A miss drains in the fill cycle of its fetch, which gives 13 on a hit,
       14 on a miss and 15 in the worst case. Spine timing is closed with
       placement, buffering and Vt rather than a stage.
     - latency (single rows, all misses in the first half: 14 in the far
       columns, 13 in the near ones)
   * - P-3
     - The plan asked for a deferral buffer of at least four rows. The first RTL
       had one shared buffer of four rows, with the pointer stage blocked while
       it was not empty. Each deferral then blocked the pointer stage, and the
       bench measured ``rate_two_row`` 3.999 and ``rate_pairs`` 3.458.
     - medium
     - Six rows, blocking only when more than two remain after the edge, which
       bounds the occupancy at six (288 flops more).
     - two_row, pairs (both 4.000)
   * - P-4
     - The plan's chain nodes were registered stages with valid and ready and
       equal shares, without a rule for a registered ready.
     - medium
     - Valid and ready both from flops. The ready is chosen a cycle ahead,
       first for inputs sure to show a line, with two-entry node buffers and
       weights 2:1:1 in columns 1 and 2 and 1:1 at the centre.
     - pairs with both busy partitions in one column, axi. The shares are not
       measured.
   * - P-5
     - The plan reopened the stream after a flush by itself (C-2).
     - medium
     - ``STATUS.FLUSH_DONE`` is the flush acknowledge. ``tready`` stays low
       until software clears it.
     - axi, and the port monitor of every run
   * - P-6
     - The plan kept no record of partial lines (C-2).
     - medium
     - Tail counts in 128 two-bit flops per partition, set by the flush walker
       and returned in ``tbl_rdata[65:64]``.
     - flush
   * - P-7
     - The plan's write-back register was compared on reads but not updated by
       APB writes (C-1).
     - high
     - An APB write updates the write-back register, also while it is being
       filled. The evict register is always written back before an APB access
       takes the port, so it holds no copy that a write could miss.
     - flush (the stale-copy relation)
   * - P-8
     - The plan's skid of ``2(L + 1)`` rows plus the blocked pair left no room
       for a stall threshold above zero, so any backlog stalled the stream.
     - medium
     - Skid of 12 with the threshold at four.
     - hazards, workload
   * - P-9
     - The plan left open what a ``SEED``, ``RADIX_SHIFT`` or ``REGION_BASE``
       write does with rows in flight. A ``SEED`` write then would send one key's
       rows to two radix partitions within a relation.
     - medium
     - Such writes get ``pslverr`` and have no effect while ``STATUS.IDLE`` is
       0.
     - flush (writes refused while a row is held)
   * - P-10
     - A drain in the plan took all four banks.
     - low
     - A drain reads only the banks that hold rows of its line, so bypassed and
       absent slots leave their banks free for writes.
     - pairs

Faults found in the derivations
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - The partition's register inventory is about 7,500 flops against the
       plan's 5,500. Five chains of at most 1,300 hold 6,500, so each chain
       would carry about 1,500, and the outline grows.
     - medium
     - The synthesised partition has 7,637 flops. Five chains would carry
       1,527 each and six 1,273, over or too near the limit, so it has seven
       chains of 1,091. The outline is derived from synthesis.
     - partition scan insertion and placement, floorplan check
   * - S-2
     - At ``LINE_FIFO_DEPTH`` 2 the credit loop of five edges passes 0.4 lines
       per cycle per partition, and the pairs stream falls to 3.2 rows per
       cycle.
     - medium
     - Depth 3 carries 0.6 lines per cycle and is kept. Depth 2 would save
       about 550 flops and 1,500 cells, which still leaves the partition near
       34,000 cells.
     - pairs at depth 3. Depth 2 is derived, not run.
   * - S-3
     - Pairs into a partition that change radix partition every 16 beats miss
       the write-back register at each change. The late drain meets the next
       pair's writes, the deferral blocks the pointer stage, and at two rows per
       cycle the skid cannot recover, so the stream stalls at the second
       change. Pairs spread over many radix partitions are table-bound at about
       2.67 rows per cycle.
     - medium
     - A fetched entry counts as held while its read data arrives, so the
       first line after a change drains in the fill cycle and the pointer does
       not wrap onto it. Pairs spread over many radix partitions meet the
       limits of the pointers-in-step stream and miss the requirement's 4.0
       rows per cycle.
     - pairs (radix partition changed every 16 beats, 4.000), pairs
       (``rate_pairs_spread`` 3.087 against 4.0, missed, the lowest of nine
       seeds in run ``bench-3``)
   * - S-4
     - A fetch is in flight when an APB write to the same entry takes the next
       table cycle. The write-back register then loads the SRAM word read
       before the write, and the write is lost for drains.
     - high
     - The fetch counts as a copy. A write in its fill cycle loads the written
       values into the write-back register.
     - No run places a write on a fetch. flush (the stale-copy relation) and
       pairs (a table write under drain traffic) cover the cases beside it.
   * - S-5
     - The partitions leave reset two edges after the top, so a broadcast or
       table request in those edges would be lost.
     - medium
     - The top treats the core as in reset until the release has passed the
       same two stages.
     - reset_core, reset_both (a beat presented in the first cycle after
       ``rst_n`` rises)
   * - S-6
     - An APB access just after the release of ``rst_n`` could meet a core
       still in reset.
     - low
     - The core side of the bridge is reset by ``presetn`` only and refuses a
       request only while the core is in reset. A request needs two ``clk``
       edges to cross, as does the release, so a transfer begun after
       ``rst_n`` rises works.
     - reset_core, reset_both (first access in the first ``pclk`` cycle after
       the release)
   * - S-7
     - An APB setup phase that falls while the ``pclk`` side is still leaving
       reset would be missed, and the transfer would hang.
     - medium
     - The bridge takes a transfer whose setup phase it missed at its first
       access-phase cycle after the release.
     - reset_apb (first access in the first cycle after the release)
   * - S-8
     - AXI valid outputs reset by a synchronous reset stay high until the next
       ``clk`` edge after ``rst_n`` falls, which AXI does not allow.
     - low
     - ``awvalid``, ``wvalid``, ``bready`` and ``tready`` are gated with the
       output of a second, lightly loaded synchroniser of ``rst_n``.
     - reset_core, reset_both (resets asserted between clock edges). The port
       monitor allows two ``clk`` edges.
   * - S-9
     - The plan put no limit on outstanding writes, so the counter could
       overflow behind a slow NoC.
     - low
     - The count holds 4,095 writes, and the HPE ports and registers document
       makes it the slave's duty not to exceed it.
     - axi (responses delayed up to 30 cycles). No run reaches the 4,095
       limit.
