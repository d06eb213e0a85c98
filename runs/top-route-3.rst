Top with one-wire pins, a scan-enable tree and balance at global route
======================================================================

Runs ``top-place-4``, ``top-hold-3`` and ``top-groute-5``, each ``make`` of
its stage with ``TOP_THREADS=6`` on the RTL of commit 348c30c, with the stage
scripts of commit 3774c7c and the partition views of ``part-final-1``
(insertion delay 278.5 ps at SS and 180.3 ps at FF).

Changes
-------

- Stream and AXI pins on M7 are one wire wide (0.032 um). At 0.064 um the
  wire on the pin made a T, and the router marked Rect Only at 1,755 pin ends
  in ``top-final-1``.
- ``scan_en`` gets a buffer tree at placement, with its case lifted for the
  design repair, as in the partition. Repair at placement inserted 4,926
  buffers in 2,167 nets.
- The partition balance runs again on global route parasitics, and design
  and setup repair follow it there.
- A new ECO stage repairs hold on the routed top in a session of the fast
  corner alone, with extracted parasitics and the final partition views.

Results
-------

================================ ============== ==============
figure                           top-hold-2     top-hold-3
================================ ============== ==============
setup WNS after placement (ps)   -6.3           -37.2
setup WNS after the tree (ps)    -66.8          -60.1
hold WNS after hold repair (ps)  +4.5           +2.9
================================ ============== ==============

The balance at the tree stage put seven delay buffers ahead of the register
tree::

    cts: balance round 0, partitions +168.6 ps (slow) and +145.3 ps (fast) from the registers, -7 delay stages of 28.0 and 18.5 ps
    cts: balance round 1, partitions -28.7 ps (slow) and +32.0 ps (fast) from the registers, +0 delay stages of 28.2 and 16.2 ps

On global route parasitics the partitions were 72.6 ps early at SS and
3.8 ps late at FF, and two of those buffers came out::

    groute: balance round 0, partitions -72.6 ps (slow) and +3.8 ps (fast) from the registers, +2 delay stages of 28.0 and 18.5 ps
    groute: balance round 1, partitions -23.0 ps (slow) and +32.6 ps (fast) from the registers, +0 delay stages of 24.8 and 14.4 ps

The two trees scale differently between corners, so a buffer chain can't
bring both corners within 23 ps. Setup before repair at global route was
-240.9 ps (TNS -30.9 ns), against -358.5 ps in ``top-groute-4``.

What failed
-----------

The repair after global route stopped at once with EST-0104 (inconsistent
parasitics state). A second run with the case on ``scan_en`` lifted before
the estimate stopped the same way, so the case is not the cause; the
balance's own edits (delay buffers taken out by odb, their nets destroyed
inside an incremental route) are the next suspect. The top was therefore
not routed again, and its sign-off figures remain those of ``top-final-1``. The first
attempt at this run also stopped, with GRT-0116, because the incremental
route of the balance did not allow congestion. The balance now passes
``-allow_congestion`` to it, and ``top-groute-5`` ran with that.
