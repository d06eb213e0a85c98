Bench rates on the two-row and pairs streams
============================================

Runs ``bench-1`` (commit febb15d) and ``bench-2`` (commit 6dd67be), both
``signoff run signoff/hpe_top.toml --only lock,design,bench``.

The first full bench run passed ten of twelve runs. ``two_row`` and ``pairs``
missed the 4.0 rows per cycle of the specification::

    hpe_top:bench:run/test=two_row  rate_two_row 3.999 rows per cycle (23996 rows in 6000 cycles)
    hpe_top:bench:run/test=pairs    rate_pairs 3.458 rows per cycle ... tready refuses the offered
                                    beat for 5 cycles in every 37

Cause
-----

The reason the pointer stage did not take a row was counted, per partition
and per cycle, in an instrumented copy of the RTL outside the repository.

- On ``two_row`` every refused row was a deferral block (211 to 283 cycles
  per partition). With uniform keys every drain missed the write-back
  register, so it waited for its fetch and then read all four banks. The lanes
  of that cycle were deferred, and the pointer stage stopped for as long as the
  four-row deferral buffer was not empty. The skid reached 5 rows in one
  partition, over the stall threshold of 4.
- On ``pairs`` each change of radix partition missed the write-back register.
  The pointer wrapped onto the still undrained line and was blocked, and the
  four-bank read of that drain deferred the next lanes.

Fix
---

- The deferral buffer holds six rows and blocks the pointer stage only when
  more than two remain after the edge. With two lanes a cycle and one cycle of
  flag latency its occupancy never exceeds six.
- A fetched table entry counts as held while its read data arrives, so the
  line drains in the fill cycle instead of two cycles later.
- An APB table access refused once goes ahead of the next fetch, which keeps
  its wait at two cycles now that fetch and evict can use the port every cycle.

The change adds 288 flops to each partition. The fill-pointer loop is
unchanged, since the block flag still comes from a flop.

Result
------

=================== ========= =========
figure              bench-1   bench-2
=================== ========= =========
rate_uniform        3.788     3.805
rate_two_row        3.999     4.000
rate_pairs          3.458     4.000
rate_in_step        2.155     3.395
latency_cycles      15        14
runs passed         10 of 12  12 of 12
=================== ========= =========

At ``bench-2`` the pointers-in-step stream was taken as a bound of the design
and ``rate_in_step`` was only reported. It has since been listed as a miss of
the requirement's 4.0 rows per cycle (HPE specification, Rate). The deferral-buffer bound was checked by assertions in the
instrumented copy only, since the bench may not look inside the design.

Spread pairs (``bench-3``)
--------------------------

Run ``bench-3``: the bench at commit 835ff95, ``+test=pairs``, at its own seed
and at ``+seed=2`` to ``+seed=9``. Each seed gives three windows of the
spread-pairs stream.

Cause
~~~~~

Before 835ff95 the bench printed 3.233 for ``rate_pairs_spread`` (commit
83b65e9), on a stream described as pairs to radix partitions drawn anew in
every beat. The generator drew the second partition's radix partition inside
an assignment pattern, and that draw came out as 0 in every beat: rows 2 and 3
all went to radix partition ``128 h`` of their partition. It was found by
counting the lines of each radix partition in the bench's model in a copy of
the bench outside the repository: after one window the second partition's
lines were all on one entry (2,492 of 2,492), and a third window on the same
partition ran that entry to its limit of 4,000 lines. Only the first
partition's pairs missed the write-back register at every drain. The stream
also differed from its description in its set-up: one offset for all entries of
a partition, the reset SEED and RADIX_SHIFT, each B up to four cycles after its
write, and one window.

Fix
~~~

Each draw goes to a variable first. The stream now draws SEED and
RADIX_SHIFT, writes each entry of partition ``h`` at ``4096 h`` plus 0 to 63
with a limit 4,000 lines above, answers each write with a B one cycle later,
and measures three windows of 6,000 cycles after 200 of warm-up, each followed
by a flush. The bench prints the lowest of the three.

Result
~~~~~~

==========  ==========================  =======  =======  =======  ======
seed        partitions of the windows   1st      2nd      3rd      lowest
==========  ==========================  =======  =======  =======  ======
own (1)     3+4, 1+6, 1+4               3.112    3.119    3.106    3.106
2           2+6, 2+7, 2+5               3.123    3.129    3.112    3.112
3           2+4, 1+5, 0+4               3.124    3.108    3.107    3.107
4           3+7, 2+7, 2+7               3.118    3.129    3.109    3.109
5           2+7, 3+7, 1+5               3.121    3.110    3.115    3.110
6           2+7, 0+6, 2+6               3.119    3.087    3.111    3.087
7           3+7, 0+6, 2+7               3.119    3.126    3.111    3.111
8           1+6, 1+7, 2+5               3.111    3.101    3.131    3.101
9           3+7, 3+5, 3+5               3.105    3.101    3.118    3.101
==========  ==========================  =======  =======  =======  ======

Rows per cycle, 27 windows from 3.087 to 3.131. The lowest, 3.087, is the
figure listed for the miss. ``rate_in_step`` stayed at 3.200 on every seed.
