Top trial of the hold stage's second pass, on the partition's global route
==========================================================================

Runs ``top-groute-24``, ``top-ghold-14`` and ``top-route-15``: ``make route-top`` at commit
429f6df in a build folder of their own (``TOP_BUILD=build/hpe_top_trial``),
on the RTL of 8155e20, with partition views written from the global route
database of ``part-groute-22`` on placement parasitics
(``ROUTED_DB=build/hpe_part/groute.odb``, no SPEF), at 4 threads up to the
hold stage. It is a trial of the stage scripts of 429f6df, run while the
partition was routed; its partition views are not those of a routed
partition, so its figures stand for no layout of record.

Stages
------

Floorplan 19 s, power grid 166 s, scan 97 s, placement 193 s, clock tree
469 s, hold 134 s, column balance 1,801 s, global route 3,899 s, hold
stage 1,766 s.

- The clock tree stage moved 2 leaf buffers to the centre of their
  registers (``flow/clock_leaves.tcl``); the partition's moved 13.
- The column balance took out 6 delay buffers and added none.
- The global route stage buffered 648 weak drivers of nets over 60 um; it
  read -156.6 ps at SS (TNS -6.41 ns) before its repair and -79.8 ps (TNS
  -1.15 ns) after it, with an overflow of 16 on M4 and M6 (15 after the
  hold stage).
- The hold stage kept 1,428 nets of near-critical setup paths from its
  first repair, which read -38.9 ps at FF before and put in 2,829 delay
  cells; its second repair, with no net kept, left -12.3 ps and put in 4.
  None of the 2,833 new cells failed setup with the scaled late delays.
- The new second pass, on the global route of every net after the delay
  cells: the design repair at a slew margin of 60% at FF (128 ps) found
  984 slew misses and put in 362 buffers on 978 nets and resized 6 cells.
  The stage's count of pins over the 320 ps limit at FF went from 12 to 7.
  The endpoint mend put a delay cell at 5 endpoints under 10 ps at FF and
  left 1. Hold after the stage read +9.6 ps at FF on its own estimate.

The 7 pins still over the limit at FF after the design repair were not
read out, and neither their nets nor the reason the repair left them are
known.

Detailed route
--------------

``top-route-15``: the route stage of the same make, restarted at 12
threads once the partition's sign-off had ended (its first start, at 4
threads, was stopped). Its rounds left 45,209, 9,830, 8,785, 2,511, 1,290,
825, 645, 528, 472, 444 and 295 markers in 1 h 37 min, against 43,769,
8,362, 7,460, 1,309, 555, 210, 140, 120, 90, 77, 77 and 0 in
``top-route-14``; it was stopped after that round, so
neither its last rounds nor the ECO rounds of ``TOP_ECO=hold`` (with the
extraction read ahead of the SDC, 7ffb291) have run on it.
