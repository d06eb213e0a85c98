HPE radix partitioning engine: specification
============================================

Design
------

The engine takes rows from the scan unit on a 512-bit AXI4-Stream, hashes each
row's 64-bit key with CRC-32C and sorts the rows into 1,024 radix partitions in
memory. Rows of one radix partition are gathered on chip into 64-byte lines of
four rows, and each full line leaves as one AXI4 write of 512 bits. The engine
runs at 1.0 GHz on ASAP7. It is built as a top level (``hpe_top``, the spine)
and eight copies of one hardened partition (``hpe_part``, instances ``u_part0``
to ``u_part7``).

We keep two words apart. A *partition* is one of the eight hardened blocks. A
*radix partition* is one of the 1,024 output buckets chosen by ten radix bits.
Partition ``h`` owns radix partitions ``128h`` to ``128h+127``, so
``h = radix[9:7]`` and the local index is ``radix[6:0]``.

A *relation* is the stream of rows up to and including a beat with ``tlast``.
At its end the engine flushes. Each partly filled line is written with strobes
for its present rows only, and the number of rows in it is kept as the radix
partition's tail count for software.

What is seen at the ports and registers is specified in the HPE ports and
registers document. This document is the plan behind it.

=====================  ======================================================
item                   name
=====================  ======================================================
top level              ``hpe_top``
partition              ``hpe_part``, parameter ``LINE_FIFO_DEPTH`` (3, legal 2 to 3)
core clock             ``clk``, 1.0 ns in ``func``, 10 ns in ``shift``
APB clock              ``pclk``, 10 ns in both modes, asynchronous to ``clk``
resets                 ``rst_n`` (core), ``presetn`` (APB), both active low
modes                  ``func``, ``shift`` (``scan_en`` = 1)
bench figures          ``rate_uniform``, ``rate_two_row``, ``rate_start``, ``rate_pairs``,
                       ``rate_in_step``, ``rate_pairs_spread``, ``latency_cycles``,
                       ``tbl_access_ns``
=====================  ======================================================

Pipeline and latency
--------------------

A row moves through the stages below, one per clock edge. The top holds the
stream input, the hash, the radix stage and the broadcast. The partition holds
everything from the intake to the line FIFO. The line then returns through the
column nodes of the spine to the AXI output stage.

Latency is counted from the edge at which the stream accepts the beat holding a
line's last row to the edge at which that line's W beat is accepted, with
``m_axi_awready`` and ``m_axi_wready`` high and no other line in the way. The
table has two paths. On the hit path the line's radix partition is already in
the partition's write-back register. On the miss path the table entry is
fetched first.

========================================  =========  ========  =========
stage                                     level      hit path  miss path
========================================  =========  ========  =========
stream input register                     top        0         0
hash stage (CRC-32C)                      top        1         1
radix stage and split plan                top        2         2
broadcast register                        top        3         3
intake register                           partition  4         4
pointer stage register R5                 partition  5         5
table fetch read                          partition            6
bank command register R6, drain issued    partition  6         7
SRAM read                                 partition  7         8
line register                             partition  8         9
line FIFO head (``ln_`` outputs)          partition  9         10
column node, columns 0 and 3              top        10        11
column node, columns 1 and 2              top        11        12
AXI output entry                          top        12        13
AW and W accepted                         top        13        14
========================================  =========  ========  =========

On the hit path the completing row in R5 is not written to its bank. It goes
into a bypass register at edge 6, beside the bank reads of the line's other
rows, and both meet in the line register. On the miss path the completing row
is written at edge 6. The fetched entry counts as held while its read data
arrives, so the drain issues in that fill cycle and reads all of the line's
rows at edge 7. The write-back register takes the entry at the same edge.

- Partitions in columns 1 and 2 skip one column node and save one edge.
- A row in the second half of a split beat is broadcast one edge after the
  first half, so it adds one edge.
- The worst case is a miss, in the second half of a split beat, in a far
  column. It takes 15 edges, one under the bound of 16. The hit path takes 13
  in a far column and 12 in a near one.

The spare cycle is small, so spine timing is still closed with placement,
buffering and Vt rather than with a pipeline stage. The bench sends single
rows, so every line it times is a miss in the first half. It prints the largest
latency as ``latency_cycles`` and the smallest as ``latency_min_cycles``, and
measures 14 and 13 edges, the far and the near columns.

Rate
----

Uniform keys
~~~~~~~~~~~~

The radix stage issues a beat in two cycles when it gives some partition three
or four rows. With uniform keys each row picks one of eight partitions with
probability 1/8, and a beat splits with probability

.. math::

   p = 8 \binom{4}{3} (1/8)^3 (7/8) + 8 (1/8)^4 = 232/4096 = 0.057

so the split alone limits the engine to 4 / 1.057 = 3.786 rows per cycle. The
reference model prints both figures with ``--uniform``.

The target is 3.6, so all other losses together must stay below 0.186 rows per
cycle, or 0.054 cycles per beat. On this stream each partition takes 0.5 rows
per cycle. A bank sees 0.125 writes and 0.125 drain reads per cycle, the table
port is busy a quarter of the time (a fetch and a write-back for each of 0.125
drains per cycle), and the AXI port carries 0.945 lines per cycle. The losses
that remain are stalls from the skid. A partition stalls only when more than
four rows wait in its skid, which needs at least five rows to arrive in a
partition while its pointer stage is blocked by a deferral. A partition receives
five or more rows in three cycles with probability 0.011, and a block of three
cycles follows only a small share of deferrals, so we expect far less than the
one stall per partition in 340 cycles that the budget allows (a stall costs
about two beats). These are estimates. The bench measures 3.805 rows per cycle
over 6,000 cycles (``rate_uniform``). That is within the sampling spread of the
split bound over such a window (about 0.012 rows per cycle), so the other
losses are too small to show.

Two rows at most per partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 4.0 target holds on every stream in which no partition takes more than two
rows of a beat. The design meets it on uniform keys from which each beat that
would give a partition more than two rows is redrawn, and on pairs that stay in
one radix partition for some beats (see Pairs). It misses it when the drains of
a partition miss the write-back register, on pointers in step and on pairs
spread over many radix partitions (see Pointers in step).

On the redrawn uniform keys nothing splits, so the rate is
4.0 only if no partition ever stalls in the measured window and the centre
merge never idles while either chain holds a line. The AXI port is then fully
loaded at one line per cycle.

A fully loaded port does not build an unbounded backlog here. After ``t`` cycles
the engine has taken ``4t`` rows, and the completed lines number ``t`` minus a
quarter of the rows still sitting in partial lines. Each radix partition holds
0 to 3 such rows, roughly uniformly, so the sum over 1,024 radix partitions has
a standard deviation of about 36 rows, or 9 lines. The lines waiting for the
port therefore stay within a few tens across the engine. The drain queue of 32
entries per partition and the line FIFO hold that backlog without stalling the
intake (see Drain queue).

The skid is the risk on this stream. The first RTL had a four-row deferral
buffer that blocked the pointer stage while it was not empty. With uniform keys
every drain missed the write-back register, read all four banks after its fetch
and deferred the lanes of that cycle, so each deferral stopped the pointer
stage. The skid then passed its threshold now and then, and the bench measured
3.999 rows per cycle. The buffer now holds six rows and blocks only above two
(see Deferral buffer), and the bench measures exactly 4.000 over 6,000 cycles
(``rate_two_row``).

The same figure is measured at a relation start, where every fill pointer is at
zero and the bank rotation alone spreads the first rows. The window opens at the
first beat after ``FLUSH_DONE`` is cleared and measures 4.000 over 1,500 cycles
(``rate_start``).

Pairs
~~~~~

The bench also sends pairs of rows of one beat to one radix partition, in only
two partitions, so each of them takes two rows per cycle and completes a line
every two cycles. While the pairs of a partition go to the same radix
partition, each drain hits the write-back register and the completing pair
takes the bypass. Each line then costs two bank writes, two bank reads and no
table access. The bench changes each partition's radix partition every 16
beats, with the two partitions eight beats apart, and measures 4.000 rows per
cycle (``rate_pairs``, the lowest of three partition pairs).

Two limits apply to this stream.

- Line FIFO credit. A drain issues only while the lines in flight plus the line
  FIFO entries are below ``LINE_FIFO_DEPTH``. A credit is taken at the drain's
  issue edge ``t``, the line enters the FIFO at ``t+3``, leaves at ``t+4`` at
  the earliest and frees its credit for an issue at ``t+5``. One partition can
  therefore drain ``LINE_FIFO_DEPTH / 5`` lines per cycle, 0.6 at depth 3 and
  0.4 at depth 2. The pairs stream needs 0.5, so it holds 4.0 at depth 3 and
  falls to 3.2 rows per cycle at depth 2. The uniform streams need 0.125 and
  are not affected.
- Change of radix partition. The first line after a change misses the
  write-back register and drains in the fill cycle of its fetch, one cycle
  later than a hit. When the drain had to wait for the write-back register to
  load, it issued two cycles late, the pointer wrapped onto the undrained line
  and was blocked, and the first bench run measured 3.458 rows per cycle. With
  the drain in the fill cycle the changes cost nothing. When the pairs spread
  over many radix partitions, every drain misses and the stream meets the
  limits of the in-step case below. With the radix partition of each pair
  drawn anew in every beat, in two partitions, every entry with its own offset
  and room, and each B one cycle after its write, the stream misses the
  requirement's 4.0 rows per cycle (``rate_pairs_spread``, Measured figures).

Pointers in step
~~~~~~~~~~~~~~~~

Two rows per cycle into one partition, each to a different radix partition with
their pointers in step, complete two lines in the same cycle. In steady state
neither takes the bypass, because the drain queue is never empty and the
write-back register holds one entry. Each line then costs four bank writes, four
bank reads and two table port cycles.

- Banks. At 0.5 lines per cycle that is four bank accesses per cycle, all four
  banks, which allows two rows per cycle and no more.
- Table. A miss drain needs a fetch at ``t`` and issues in the fill cycle
  ``t+1``, in which the evict register writes the replaced entry back. The next
  fetch goes out at ``t+2``, so misses drain at one per two cycles, again
  exactly the 0.5 lines per cycle that the stream needs.

Both limits are met with no slack, so every deferral and every late drain is
lost for good. The bench sends two in-step streams into two busy partitions.
In the first each partition changes its two radix partitions every 16 beats
and the bench measures 3.395 rows per cycle. In the second, rows 0 and 1 of
beat ``n`` go to radix partitions ``2k`` and ``2k+1`` of a partition of 0 to 3,
and rows 2 and 3 to the same of a partition of 4 to 7, with ``k = (n / 64) mod
32``, and the bench measures 3.200. ``rate_in_step`` is the lower of the two.
Both this stream and the spread pairs miss the requirement's 4.0 rows per
cycle. Meeting it needs more bank or table port bandwidth per partition, a
change to the architecture that has not been made. Under the first stream an
APB table read takes 60 ns, the same as on an idle engine (``tbl_access_ns``).

Measured figures
~~~~~~~~~~~~~~~~

The figures below are from the bench at ``LINE_FIFO_DEPTH`` 3, on the RTL with
the six-row deferral buffer and the fill-cycle drain
(``signoff run signoff/hpe_top.toml --only bench`` at commit 83b65e9).
``rate_pairs_spread`` is the lowest of 27 windows over nine seeds of the bench
at commit 835ff95 (run ``bench-3``); the bench's own seed gives 3.106.

=====================  ==============  ==========================================
figure                 value           target
=====================  ==============  ==========================================
``rate_uniform``       3.805           at least 3.6
``rate_two_row``       4.000           4.0
``rate_start``         4.000           4.0
``rate_pairs``         4.000           4.0
``rate_in_step``       3.200           4.0, missed
``rate_pairs_spread``  3.087           4.0, missed
``latency_cycles``     14 (best 13)    at most 16
``tbl_access_ns``      60              idle time plus 16 ``clk`` and one ``pclk``
=====================  ==============  ==========================================

Partition
---------

The partition captures its rows from the broadcast, gives each a slot in its
radix partition's lines, writes it to the row buffer and, when a line is full,
reads it out with its table offset into the line FIFO.

Intake
~~~~~~

The intake register takes row ``i`` of the broadcast when ``bc_valid[i]`` is
high and ``bc_radix[10i+9:10i+7]`` equals ``part_id``. The top guarantees at
most two such rows per cycle. They are compacted into lane A (the lower row
number) and lane B, each with a valid bit, the 7-bit local index and the
128-bit row. ``bc_last`` is registered beside them.

Skid and stall
~~~~~~~~~~~~~~

Rows that the pointer stage does not take wait in the skid, a queue of 12
entries. The pointer stage looks at the skid (oldest first) and then at lanes A
and B, and takes up to two candidates per cycle, in order. The ``stall`` flop is
set at an edge when the skid holds more than four rows after that edge, and
clears when it holds four or fewer.

The depth comes from the stall loop. The stall flop is set at edge ``E``, the
top registers the OR of the eight stalls at ``E+1``, and the broadcast register
is loaded with nothing from ``E+2``. The rows that can still reach the skid
after ``E`` are the intake pair loaded at ``E``, the broadcast loaded at ``E``
and the broadcast loaded at ``E+1``, so the loop length is ``L = 3`` and
``2L = 6`` rows arrive. Before ``E`` the skid held at most the threshold of
four, and at ``E`` itself up to two more entered. The skid therefore needs
``4 + 2 + 2L = 12`` entries. The threshold of four lets the pointer stage fall
two cycles behind before the stream is stopped.

Fill pointers
~~~~~~~~~~~~~

Each of the 128 local radix partitions has a 3-bit pointer in flops that counts
row slots over its two lines (``slot = ptr[1:0]``, ``line = ptr[2]``), and two
pending bits that mark a full line not yet drained. In one cycle:

- lane A reads ``ptr[idxA]``, and is blocked when the line it points into is
  pending or the pointer stage is blocked,
- lane B reads ``ptr[idxB]``, or takes A's pointer plus one when both lanes
  hit the same radix partition, and is blocked likewise or when A is blocked,
- both write back (plus two for the same index), and a row with slot 3 sets its
  line's pending bit and pushes a completion.

This is the one-cycle loop named in the requirements (128-entry read, index
compare, 3-bit add, bypass and write back). It must close at the slow corner
without a stage, because the next cycle's rows may hit the same radix partition.
The pointer groups are clock-gated, so the group enables are part of the loop
and meet the ICG enable setup instead of a flop's D setup.

The pointer stage is blocked, through one registered flag, while more than two
rows remain in the deferral buffer after the edge, while the drain queue has
fewer than four free entries and while the flush walker runs. Lanes are taken in order, so a blocked head holds
the rows behind it and rows of one partition never pass each other.

Row buffer
~~~~~~~~~~

The row buffer has four banks by row slot. Each bank is a pair of
``fakeram_256x64`` side by side, ``lo`` holding the key and ``hi`` the payload,
at address ``{index[6:0], line}``. Row slot ``s`` of radix partition ``i`` is
kept in bank ``(s + i[1:0]) mod 4``. A relation starts with all pointers at
zero, and without the rotation the first rows of all radix partitions would meet
in bank 0. The line register undoes the rotation.

The bank command register R6 (chip enable, write enable, address, 128 data bits
per bank) drives the macro pins directly. Each cycle each bank serves one
request, in this order:

1. the drain read,
2. the oldest deferral entry for that bank,
3. lane A of R5,
4. lane B of R5.

A drain reads only the banks that hold rows of its line. Slots taken by the
bypass and slots absent from a partial line leave their banks free for writes.

Deferral buffer
~~~~~~~~~~~~~~~

An R5 row that does not get its bank goes into the deferral buffer, six rows
shared by all banks and tagged with their bank, written out oldest first per
bank whenever the bank is free. Of two rows deferred in one cycle, lane A's is
the older. The buffer blocks the pointer stage through the registered flag only
when more than two rows remain after an edge.

Its bound follows from the flag. Suppose the flag is clear in the cycle after
edge ``N``, so at most two rows were held at ``N``. At ``N+1`` the two rows of
R5 can be deferred, and the pointer stage, not yet blocked, loads two more
rows into R5. Those can be deferred at ``N+2``, which gives at most six. From
``N+2`` the flag holds R5 empty until the buffer is back to two rows. The bound
needs two lanes a cycle and one cycle of flag latency, and the buffer costs 288
flops more than the four-row buffer of the first RTL.

Drain queue
~~~~~~~~~~~

Completions and the flush walker's partial lines enter the drain queue, a FIFO
of 32 entries of ``{index, line, count}``. A line leaves the row buffer from
the head of the queue, or through the bypass below when the queue is empty.
When a drain cannot start in the completing cycle,
the completing rows are written to the banks like any other row and the line
waits there, so a partition never stops its intake because the line return is
busy.

- The block at fewer than four free entries covers the two completions that R5
  can push at the next edge and the two that the pointer stage can load in the
  same cycle, before the registered flag stops it.
- The depth holds the backlog of a fully loaded AXI port. The engine-wide
  backlog has a standard deviation of about 9 lines (see Rate), so 32 entries
  plus the line FIFO hold a four-sigma backlog even if it all fell on one
  partition. Each radix partition can have at most two lines pending, so no
  other limit applies.

Drain issue and bypass
~~~~~~~~~~~~~~~~~~~~~~

The head of the queue issues when all of these hold:

- the write-back register holds its radix partition, or the fetch of that
  entry returns its read data in this cycle, with offset below limit,
- no deferral entry and no unwritten R5 lane belongs to the line,
- lines in flight plus line FIFO entries are below ``LINE_FIFO_DEPTH``.

At issue, R6 reads the banks that hold the line's rows, the offset is taken from
the write-back register, which then increments, and the line's pending bit
clears. At most one drain issues per cycle.

When the queue is empty and a completion in R5 hits the write-back register,
the drain issues in that same cycle. The completing rows of R5 (one, or two when
both lanes fill the last two slots) go into bypass registers instead of the
banks, and the line register takes them beside the bank reads. This is the
completing-cycle bypass, which keeps repeated drains of one radix partition off
the banks and the table.

Line register and line FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line register takes slot ``s`` from bank ``(s + idx[1:0]) mod 4`` or from
the bypass register, with a 4-bit row mask and the 32-bit offset. The line FIFO
has ``LINE_FIFO_DEPTH`` entries of 512 data bits, the row mask and the offset.
Its head register drives the ``ln_`` outputs, and an entry leaves in each cycle
with ``ln_valid`` and ``ln_ready`` high. The credit rule of Drain issue and
bypass keeps it from overflowing. The credit counts the FIFO entries held before
the edge, so a pop frees its credit one cycle later. Counting the pop of the
same cycle would save that cycle but would put ``ln_ready``, a port input, into
the drain-issue logic.

Radix-partition table
~~~~~~~~~~~~~~~~~~~~~

One ``fakeram7_128x64`` holds each local radix partition's ``{limit, offset}``
(32 bits each). Two registers sit in front of it.

- The write-back register ``{valid, index, offset, limit, dirty}`` holds the
  entry that drains use. Drains of the radix partition it holds need no port
  cycle.
- The evict register ``{valid, index, entry}`` holds the previous entry until
  it is written back.

On a miss, the fetch reads the new entry. A dirty old entry moves to the evict
register at the same edge, and a clean one is dropped. The fetched entry counts
as held while its read data arrives, so a line drains in that fill cycle, and
the write-back register takes the entry, already advanced by that drain, at the
end of it. The single port does one operation per cycle, chosen in this order:

1. the evict write-back,
2. an APB access that was refused the port in the last cycle,
3. the fetch for the drain queue head, or for the completion in R5 when the
   queue is empty (needs the evict register free and no fetch in flight),
4. any other APB access.

Fetch and evict can use the port in every cycle, so an access refused once goes
ahead of the next fetch. An APB access therefore waits at most two cycles for
the port, well inside the 16 cycles of the plan, and needs no age counter. An
APB read returns the write-back or evict copy when one holds the index, and the
SRAM word otherwise. An APB write writes the SRAM and, when the write-back
register holds the index or is being filled with it, that register too. The
evict register is always written back before an APB access takes the port, so
it never holds a stale copy when an access runs. A line waiting at its limit
rechecks against the new values in the next cycle. Without the copy update, a
stale write-back register would outlive a table rewrite between relations (see
the HPE design review).

Region full
~~~~~~~~~~~

A drain queue head whose offset has reached its limit waits, and all later
lines of the partition wait behind it. The partition raises ``region_full`` with
the local index. The top sets ``STATUS.REGION_FULL`` and ``FULL_INDEX`` and
raises ``irq`` if enabled. When software raises the limit with a table write,
the line goes out at the current offset. Meanwhile the queue fills, the pointer
stage blocks, the skid fills and the stream stops, so no row is lost.

Flush walker
~~~~~~~~~~~~

On ``bc_last`` the partition lets the skid and R5 empty and then walks its 128
local radix partitions, one per cycle, waiting while the drain queue lacks
room. For each index:

- if ``ptr[1:0]`` is not zero, it pushes a partial drain
  ``{index, ptr[2], ptr[1:0]}`` and sets the tail count to ``ptr[1:0]``,
- otherwise it sets the tail count to zero,
- it clears the pointer.

The tail counts are 128 two-bit flops, read through the table window. A partial
line has its rows in slots 0 to ``n-1`` and leaves with strobes only for them.
``flush_done`` rises when the walk has ended and the drain queue, the drain
pipeline and the line FIFO are empty. It stays high until the next broadcast
cycle with any ``bc_valid`` or ``bc_last``.

Register inventory
~~~~~~~~~~~~~~~~~~

The flops below are our estimate from the structures above at
``LINE_FIFO_DEPTH`` 3. The plan's estimate was about 5,500 flops. The
synthesised partition has 7,637 flops and 105 clock gates in 35,806 cells, which
sets the outline and the scan chains (see Floorplan and Scan).

=================================================  =====
group                                              flops
=================================================  =====
intake register, two lanes and last                273
skid, 12 x (valid, index, row)                     1,636
R5, two lanes                                      280
pointers, pending bits, tail counts                896
deferral buffer, 6 x (valid, bank, address, row)   849
and 15 age bits
R6, four banks                                     552
bypass registers, two rows                         262
drain pipeline tags                                94
line register                                      549
line FIFO, three entries and pointers              1,651
drain queue, 32 entries and pointers               364
table registers, APB window, command register      368
stall, block, flush and status                     23
total                                              7,797
=================================================  =====

Top
---

The spine holds the stream input, the hash and radix stages, the broadcast, the
line return chain, the AXI write stage, the APB bridge and the registers.

- **Stream input stage.** Registers the beat with a valid bit per row (all 16
  ``tkeep`` bits set), a keep-error bit per row (mixed ``tkeep``) and ``last``.
  It also inserts the empty last beat for ``CTRL.FLUSH``.
- **Hash lanes.** Four lanes compute CRC-32C of the keys in one stage, one lane
  per row. Each CRC bit is the parity of the key bits in one row of a constant
  matrix, and the seed term is formed the same way, about eight logic levels.
  The bit-serial form of the standard left some 35 XOR levels after synthesis
  and missed setup by 263 ps at the top placement.
- **Radix stage.** Computes ``radix = (crc >> RADIX_SHIFT) & 0x3FF`` per row,
  counts valid rows per partition and plans the split. When a partition has
  three or four rows, the first half takes the first two valid rows of each
  partition and the second half the rest. The stage holds the beat one extra
  cycle (``split_hold``).
- **Broadcast register.** Drives ``bc_row``, ``bc_radix``, ``bc_valid`` and
  ``bc_last`` to all eight partitions. It loads ``bc_valid`` with the half's row
  mask when the pipeline advances and with zero otherwise, so each row is valid
  in one cycle only. ``bc_last`` is high for one cycle per relation, with the
  final issued half of the last beat, and low while the stage waits.
- **Stall.** ``stall_q`` is the registered OR of the eight partition stalls.
  The stages up to the radix stage advance when
  ``~stall_q & ~split_hold & ~flush_hold`` and the core is out of reset, all
  from flops.
- **Line return chain.** One node per column ``c`` takes the south partition
  ``u_part{c}`` and the north partition ``u_part{c+4}``. Columns 0 and 1 form a
  west chain into the centre, columns 3 and 2 an east chain. Each node has two
  entries of 551 bits (data, rows, offset, partition number). Source valid comes
  from a flop. The node's ready is a flop, chosen a cycle ahead for up to two
  inputs, one per free entry. Inputs sure to show a line in the next cycle come
  first, then a partition taking a line now, then one active in the last three
  cycles, then an idle one, so that a new line waits no cycle in an empty node.
  Within each class the grants follow rounds of four slots, chain, south,
  chain, north in columns 1 and 2 and south, north, south, north in columns 0
  and 3. Weights are therefore 2 for a chain input and 1 for each partition
  input in columns 1 and 2, and 1:1 between west and east at the centre, so each
  partition gets an eighth of a fully loaded port.
- **AXI write stage.** The centre merge feeds a two-entry output stage whose
  entries are themselves the output registers, read by separate AW and W
  pointers through one 2:1 mux. ``m_axi_awaddr`` is computed before entry as
  ``REGION_BASE[h] + 64 * offset``. An entry retires when both its AW and W
  handshakes are done. The merge's ready is registered, because a single entry
  cannot reload within the 0.5 ns input budget of the ready signals. It goes
  only to a chain whose node reports a line for the next cycle, and the chains
  alternate when both do. The W data select is kept as 32 flop copies, one per
  16 data bits, because one select net with 516 loads missed the 500 ps output
  budget. The merge bus select is kept the same way, as 16 flop copies of the
  two source bits, one per 35 bus bits: as one net with 1,102 loads it took
  ten buffers and missed setup by up to 222.4 ps (sign-off, top-final-10). The stage
  counts outstanding writes (AW accepted minus B received) in 12 bits. ``m_axi_bready`` comes from a flop and is high outside reset.
- **Flush completion.** The top sets ``STATUS.FLUSH_DONE`` when all eight
  ``flush_done`` are high, the chain nodes and the AXI stage are empty and no
  write is outstanding. It ignores ``flush_done`` for eight edges after it
  broadcasts ``bc_last``, well after the partitions have lowered it. ``tready``
  stays low from the acceptance of the last beat until software clears
  ``FLUSH_DONE``.
- **APB bridge.** The ``pclk`` side captures the transfer and toggles a request
  into the core through ``hpe_sync``. The core side performs the access and
  toggles an acknowledge back. The registers live in the core domain. Both
  sides of the bridge are reset by ``presetn`` only. The core side keeps
  running through a core reset and answers every request that reaches it while
  the core is in reset with ``pslverr``, without touching a register.
- **Table window.** The registers drive ``tbl_req`` of partition
  ``TBL_INDEX[9:7]`` with a shared write bit, index and data, wait for its
  ``tbl_ack``, latch ``tbl_rdata``, drop the request, wait for the acknowledge
  to fall and then answer the APB transfer. The registers select the answering
  partition's ``tbl_ack`` and ``tbl_rdata`` by ``TBL_INDEX[9:7]``, so each
  partition's 66 read-data bits run to the register file.
- **Reset, clock gate and synchroniser cells.** ``hpe_reset_sync``,
  ``hpe_clock_gate`` and ``hpe_sync`` are separate modules.

Top register inventory, our estimate as for the partition. The synthesised top
has 8,630 flops in 29,430 cells, beside the eight ``hpe_part``.

=================================================  =====
group                                              flops
=================================================  =====
stream input register                              522
hash stage                                         650
radix stage                                        570
broadcast register                                 557
line nodes, 4 x 2 entries                          4,428
AXI output stage and counters                      1,127
registers and table window                         590
APB bridge core side, stall, flush, reset          48
total on ``clk``                                   8,492
APB bridge ``pclk`` side and ``irq``               83
=================================================  =====

Clocks and resets
-----------------

``clk`` enters at the south edge centre and runs up the centre channel to its
root at the spine centre. Each partition has its own tree, and its insertion
delay is written into its timing view. The top tree balances the partitions'
clock pins, with that delay, against its own flops. ``pclk`` enters at the west
edge and clocks only the ``pclk`` side of the APB bridge and the ``irq`` flop.

``rst_n`` asserts asynchronously through ``hpe_reset_sync`` in the top, and
everything behind it uses a synchronous reset, because the ASAP7 scan flops have
no asynchronous reset. The top carries the reset to each partition through a
flop, and the partition registers it once more. The top treats the core as in
reset until the release has passed the same two stages, so no broadcast or
table request reaches a partition still in reset. ``presetn`` resets the
``pclk`` side, and through its own synchroniser the core side of the bridge.
A second synchroniser of ``rst_n`` gates ``s_axis_tready``, ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready``, so they fall with ``rst_n`` without
waiting for a clock edge. It has its own copy because the core synchroniser's
output has thousands of loads and would miss the port budgets. Both release at
the same edge unless one first stage resolves a cycle late. For the same reason
the core synchroniser has a second chain of two flops of its own, and its
output is released when either chain releases, so no later than the core
reset. It drives only the enables of the clock gates that a synchronous reset
opens. A clock gate held open in the cycle after the core reset's release would
load registers that are not enabled. Those enables are timed to the gate's
early clock and missed setup by up to 162.2 ps (sign-off, top-final-10) behind
the core reset's buffer tree. The copy's first stage feeds only its second, as
every synchroniser's does. What each reset clears and its minimum length are
specified in the HPE ports and registers document.

Scan
----

We use full scan with our own flop swap to ASAP7 ``SDFH*`` cells and our own
stitching. ``SDFH`` has only a ``QN`` output, so the chains invert at every
flop and the shift test accounts for each chain's parity. The reset
synchroniser flops have no scan twin and are not scanned.

- **Partition.** Seven chains, ``scan_in[6:0]`` and ``scan_out[6:0]``, all on
  ``clk``, each chain kept within one partition and routed from and to the
  spine-facing edge.
- **Top.** ``scan_in[63:0]`` and ``scan_out[63:0]``. Bits ``7h`` to ``7h+6``
  are the chains of partition ``h``, bits 56 to 62 the top's seven ``clk``
  chains and bit 63 the top's ``pclk`` chain.

No chain may exceed 1,300 flops. The synthesised partition has 7,637 flops,
which gives seven chains of 1,091. Five chains would carry 1,527 each and six
1,273, over or too near the limit. The top's ``clk`` chains hold at most 1,226
flops each (the scan shift check of the placed top) and its ``pclk`` chain 86.

Clock gating
------------

Each register group with an enable is clocked through ``hpe_clock_gate``
(``ICGx1_ASAP7_75t_L``), whose test enable is ``scan_en``, so all flops shift in
scan mode. The groups are the line FIFO entries, the line register, the skid and
deferral entries, the R6 banks, the bypass registers, the drain queue entries,
the pointer, pending and tail groups (eight indices per gate), the intake and
R5 stages, the table registers and the top's pipeline stages, node entries,
output entries and APB registers. The synthesised partition has 105 gates. Control flops
that change every cycle use ``clk`` directly.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The outline follows from 56% utilization, counted with macros and taps. The
floorplan script takes the cell area from the synthesised netlist and adds the
scan flop swap, about four hold buffers on each SRAM input (the fakeram views
need 50 ps of hold at every corner) and 8% growth for repair and the clock tree.
For ``part-place-2`` this gives:

==============================================  ==========
item                                            figure
==============================================  ==========
cells at synthesis                              35,806
flops                                           7,637
clock gates                                     105
cell area at synthesis                          5,108 um2
cell area expected when placed                  6,328 um2
macros, 8 x 16.72 x 42.0 and 16.72 x 21.6       5,979 um2
core, 122.364 x 181.170 um                      22,169 um2
utilization as placed                           53.3%
utilization after the clock tree (part-cts-1)   57.0%
==============================================  ==========

The width is the larger of what the bank group needs and what the 1.48:1 limit
allows, and here the limit sets it. The die is one row taller than the core at
the north and south edges, 122.364 x 181.71 um, so that the outer rails and
their vias lie inside it. The long side points away from the spine. This keeps
the spine short, which shortens the broadcast and line return wires.

The cell count is about twice the plan's 20,000. The plan left out the bank
command registers, the bypass registers, the tail counts, the pending bits, the
drain queue and the table registers. ``LINE_FIFO_DEPTH`` is the parameter that
moves area most. Depth 2 would save about 550 flops and 1,500 cells, which
leaves the partition near 34,000 cells and still far from 20,000, and it drops
the pairs stream to 3.2 rows per cycle (see Pairs). We keep 3, at which the
rates hold.

Macro placement
~~~~~~~~~~~~~~~

Rows flow from the pins at the spine-facing edge to the intake, the skid and
pointers, into the banks, and back out through the line register and line FIFO
to the same edge. The placement follows that flow.

- The four banks form a 2 x 2 group at the edge away from the spine, flush with
  the core edges, bank ``b`` in column ``b mod 2``, banks 0 and 1 in the row
  nearer the spine.
- Each bank is a mirrored pair, ``lo`` flipped (MY) on the west and ``hi``
  unflipped on the east, both with their pins facing a 14 um channel between
  them. The channel holds the bank command register and the read capture.
- The gap between the two bank pairs takes the rest of the width, about 27 um.
  Every gap beside a macro is 14 um or more, because shorter rows beside a
  macro get no taps.
- The table macro stands against the east edge just below the pin band, near
  the table and line pins, with its pins facing west into the logic.
- Every macro has a 2 um halo, which leaves room for pin access on M4 and for
  the SRAM power straps.

Macros are placed by the floorplan script, which finds them by master name and
places them by these rules.

Pins
~~~~

All 1,277 signal pins are on the spine-facing edge (north in the unmirrored
partition), on M3 and M5 in turn, spread evenly over the width with 1 um kept
free at each end. From west to east the order is:

1. ``scan_in``, ``scan_en``, ``rst_n``, ``part_id``,
2. ``bc_valid``, ``bc_last``, ``bc_radix``, ``bc_row``,
3. ``clk``,
4. ``ln_valid``, ``ln_ready``, ``ln_rows``, ``ln_offset``, ``ln_data``,
5. ``stall``, ``flush_done``, ``region_full``, ``region_full_index``,
6. ``tbl_req``, ``tbl_write``, ``tbl_index``, ``tbl_wdata``, ``tbl_ack``,
   ``tbl_rdata``,
7. ``scan_out``.

Each bus is in ascending bit order, so the taps from the spine's horizontal
trunks run parallel and the intake register can be spread along the edge in the
same order. The north partitions are mirrored about the x axis (MX), which keeps
the west-to-east order.

Top
~~~

The top has two rows of four partitions on either side of a horizontal spine.
Column ``c`` holds ``u_part{c}`` in the south row and ``u_part{c+4}`` in the
north row. The spine height is set by its horizontal routing, not by its cells.
Its busiest cut is next to the centre. The floorplan script counts the wires
across it from the partition's pins:

=================================================  =====
bus                                                wires
=================================================  =====
broadcast                                          557
one line return chain, with the partition number   553
table bus (write, index, write data, read data)    138
APB, ``irq``, ``pclk`` and ``presetn``             84
status, table handshake and scan wires of the      104
four partitions beyond the cut
total                                              1,436
=================================================  =====

The count takes one 66-bit read-data bus for the table. The RTL brings each
partition's ``tbl_rdata`` to the register file, so the real cut can carry more,
and the top global route will show whether it fits.

M4 and M6 give 20.8 and 15.6 horizontal tracks per um of height. Global
routing holds back 25% of every layer, and the spine's straps take 14% of M6,
which leaves 25.68 tracks per um. The buses may fill only 85% of them, because
the spine's own logic crosses the same cut. The 1,436 wires then need
1,436 / (0.85 x 25.68) = 65.8 um, and we take 65.88 um (244 rows of 0.27 um).
Four rows at each side of the spine are kept clear beside the partitions, so
the spine's core is 63.72 um high. A spine sized for the bus wires alone,
56.16 um (208 rows), overflowed at its centre cut, where M4 ran at 97% and M6
at 91% of their derated capacity (trial global routes in the run record Top
global route and clock balance, second pass).

- The stream input register and the hash lanes sit under the stream pins, the
  rows in their own slices from west to east, and the broadcast register sits in
  the same slices. The AXI output stage sits under the AXI pins. The floorplan
  places each interface flop under the mean position of its pins, so those buses
  add no horizontal wiring.
- The column nodes sit in the spine between the two partitions of their column.
  The registers, the stall OR and the flush completion sit at the centre, and
  the APB bridge's ``pclk`` side at the west end.
- Nothing is placed or routed in the channels between partitions. The stream
  and AXI wires cross the partitions on M7, which the partitions leave free, and
  all partition pins face the spine. The columns step by 129.6 um, a multiple of
  1.728 um, the common period of the M3, M5 and M7 tracks and the site, so every
  copy keeps its pins on track. The channel is the narrowest such step above
  7 um, 7.236 um, which holds the 2 um keep-out of each partition and the
  ``clk`` and ``rst_n`` wires. The centre channel carries ``clk`` from its
  south-edge pin.

The die is 3 x 129.6 + 122.364 = 511.164 um wide and
2 x 181.71 + 65.88 = 429.30 um high. The edges are:

- south, the stream pins on M7 over the middle two columns, in bit order from
  row 0 at the west, each row followed by its ``tkeep`` bits, with a 12 um gap at
  the centre for ``clk`` and ``rst_n`` on M5,
- north, the AXI pins on M7 over the middle two columns, in the same order,
- west, the APB pins, ``irq``, ``pclk``, ``presetn`` and the scan pins on M4
  along the spine's west end.

The stream and AXI wires run about 190 um on M7 from the die edge to their
registers in the spine, with no buffer possible on the way. That costs about
100 ps, which the port budgets below include.

The first top placement (``top-place-2``) meets setup by +0.4 ps at the slow
corner and hold by +11.7 ps at the fast corner. Its partition views were
written from a placed partition without a clock tree, so both figures are
estimates.

Power grid and IR
-----------------

The static IR limit of 3% per rail at the typical corner (21 mV of 0.70 V) is
shared between the levels, since their drops add. The partition gets 0.75%
(5.25 mV) and the top 2.25% (15.75 mV). The partition grid is dense and each
partition is fed along all of its M6 straps, while the top's M8 and M9 carry the
current of all eight partitions from the pads, so the top takes the larger
share.

- **Partition.** M1 and M2 rails on all rows, M5 straps 0.12 um wide at
  2.16 um pitch and M6 straps 0.288 um wide at 4.32 um pitch. The M6 straps are
  the partition's power pins. The macros block M1 to M4 only, so the M5 and M6
  straps continue over them and reach the macros' M4 power stripes through V4.
- **Top.** M1 and M2 rails with M5 and M6 straps in the spine, and M8 and M9
  over the whole die. M8 straps lie over a subset of the partition M6 straps and
  join them through V7, M7 and V6. The top is fed on its M9 straps under
  modelled pads of 10 x 10 um on a 40 um grid, which stand for the chip grid
  above the macro, not at single points.

For IR we take 3 mW per ``fakeram_256x64`` and 2 mW per ``fakeram7_128x64`` at
1 GHz, which are estimates. That is 26 mW, or 37 mA, per partition and 297 mA
for the eight partitions, concentrated in the bank groups. The logic power comes
from the uniform workload's activity.

Vt
--

LVT is the base for all cells, flops and clock buffers. SLVT is used only where
timing needs it, on the fill-pointer loop, the broadcast intake and the AXI
ready paths, and stays at or below 32% of cells per level and overall, measured
by our own script.

Port budgets
------------

Budgets are the delay allowed outside the block, as input and output delays on
``clk``. They are derived from path estimates at the slow corner: a flop's clock
to output about 75 ps, a repeated M6 wire 0.6 ps per um and M4 0.75 ps per um
(``BUFx4`` LVT at SS on the platform's RC), setup 25 ps, uncertainty 30 ps and
30 ps of skew between the top and the partition clock. The partition SDC refers
them to the mean clock arrival at the partition's registers, so they hold once
the top balances the partition's sinks with its own.

Partition
~~~~~~~~~

=================================================================  =====  =======  ===================================================
ports                                                              dir    outside  path
=================================================================  =====  =======  ===================================================
``bc_*``                                                           in     0.55 ns  broadcast register, up to 230 um of spine and taps
``tbl_req``, ``tbl_write``, ``tbl_index``, ``tbl_wdata``           in     0.55 ns  register file at the centre
``rst_n``, ``ln_ready``                                            in     0.55 ns  top flops, placed freely
``part_id``                                                        in     0.10 ns  tie cell and its wire
``ln_valid``, ``ln_data``, ``ln_rows``, ``ln_offset``              out    0.55 ns  column node input mux and entry write
``stall``, ``tbl_ack``, ``tbl_rdata``                              out    0.55 ns  to the stall OR and the register file
``flush_done``, ``region_full``, ``region_full_index``             out    0.55 ns  to the centre
``scan_in``, ``scan_out``, ``scan_en``                             both   30%      of the period in each mode
=================================================================  =====  =======  ===================================================

The broadcast sets the figure. Outside the partition the path is the flop
(about 50 ps), repeaters along up to 230 um of spine (about 400 ps) and the
fanout into eight partitions, about 550 ps in all. Inside, about 420 ps remain
after the uncertainty for the input buffer, the ``part_id`` compare, the lane
select and the compaction mux on 135 bits per lane. The other spine ports get
the same budget, so that the top can place their flops freely. Each partition
output comes from a flop near the pin. ``part_id`` is tied at the top, and with
the full 0.55 ns it had been the worst path through the intake compare, so it
gets only its tie cell and wire. These are estimates until the top is routed.

The minimum outside delay is 0 on every port but the spine inputs, whose
minimum is 30 ps, the clock to output of the top's launching flop at the fast
corner (31.6 ps for ``SDFHx1`` in flat timing) with no credit for the wire.
With a minimum of 0 the partition's hold repair put delay cells on its inputs,
and those cells then set the worst setup path and crowded the pin band. The
top's hold check reads the partition's own hold requirement at each input pin
from its timing view, so any shortfall is repaired on the top's side.

Top
~~~

The top's budgets are the targets. Inside, the paths are:

- stream inputs, 0.40 ns outside, leave 0.545 ns for about 190 um of M7
  (100 ps) into the input register,
- ``s_axis_tready``, 0.40 ns outside, leaves 0.57 ns for flops, the enable
  gating and the M7 wire, about 240 ps,
- AXI outputs, 0.50 ns outside, leave 0.47 ns for the entry register, the 2:1
  mux, a buffer and the M7 wire, about 245 ps. This holds only with the W
  select in flop copies and the handshakes gated by the port synchroniser, as
  described under Top,
- ``m_axi_awready`` and ``m_axi_wready``, 0.50 ns outside, leave 0.445 ns for
  the M7 wire and the pointer update, about 250 ps. A single-entry stage would
  need about 555 ps here.
- APB, 4.5 ns outside on the 10 ns ``pclk``, are not critical, and all APB
  outputs and ``irq`` come from flops.

Memories
--------

=====================  =============  =====  ============  =====================================
macro                  per partition  total  size (um)     use
=====================  =============  =====  ============  =====================================
``fakeram_256x64``     8              64     16.72 x 42.0  row buffer, bank ``b``, ``lo`` or ``hi``
``fakeram7_128x64``    1              8      16.72 x 21.6  radix-partition table
=====================  =============  =====  ============  =====================================

Each macro sits behind a wrapper (``hpe_sram_256x64``, ``hpe_sram_128x64``).
The kit's ``fakeram_256x64`` model ORs new data into the old word and the kit
has no model of ``fakeram7_128x64``, so we write our own overwriting models of
both and name them in the sign-off configuration. Read data is valid in the
cycle after the edge that captured ``ce_in`` high with ``we_in`` low, and is
captured only then. The Liberty views are typical only (access 218 ps, setup and
hold 50 ps), so they carry a 10% derate, and timing figures that rest on them are
estimates. The memory list is built by a script from the installed kit's LEF and
Liberty files without ``fakeram_256x128``, the flow reads its macros only from
that list, and a check fails if ``fakeram_256x128`` appears in any netlist, DEF
or GDS.

Verification
------------

The Python reference model (``hpe_model``) gives, for any row stream and
register setting, the AXI writes of each radix partition in order (address,
data, strobes), the tail counts after each flush, the keep-error count and the
rate bound of the split rule. The self-checking top-level testbench is written
from the HPE ports and registers document, independently of the RTL, and checks
each write against its own scoreboard. Its runs are listed against the cases
they cover in the HPE design review, and the runs for the cases where requests
meet against their outcomes in the HPE ports and registers document (Where
requests meet). The partition is tested where it stands, through the top.

The model reads stream files from ``tests/cases``, one command per line, with
``#`` starting a comment and numbers in hexadecimal except the shift and the
partition number:

=======================================  ==================================================
line                                     meaning
=======================================  ==================================================
``seed S``                               ``SEED``
``radix_shift N``                        ``RADIX_SHIFT``, 0 to 22
``base H B``                             ``REGION_BASE[H]``, line aligned
``table R OFFSET LIMIT``                 table entry of radix partition ``R`` (or ``all``)
``beat ROW ROW ROW ROW [last]``          one beat, rows 0 to 3
``flush``                                a ``CTRL.FLUSH`` request
=======================================  ==================================================

A row is ``KEY:PAYLOAD`` with an optional ``:KEEP`` (16 bits, default all ones),
or ``-`` for an empty slot. A ``table`` line after the first beat is a
``TBL_CMD`` write that takes effect once all rows before it have been placed,
so a line held at its limit goes out then. Table entries start at offset 0 and
limit 0. The model prints each write as ``write R ADDRESS STROBES DATA``,
grouped by radix partition in issue order, then any lines still held or open,
the region-full events, the tail counts of each flush, the keep-error count and
the rate bound. ``--self-check`` checks the CRC against 0xE3069283 and exits
non-zero on a mismatch.
