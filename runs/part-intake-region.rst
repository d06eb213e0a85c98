Partition: intake rows kept beside the broadcast pins, a trial
==============================================================

Runs ``part-place-7``, ``part-cts-9``, ``part-groute-14`` (first box) and
``part-place-8``, ``part-cts-10``, ``part-groute-15`` (second box), on the
RTL of commit 109b372 and the scan database of ``part-final-9``'s build,
at 6 threads in a scratch folder. They were not routed, and the region is
not in the flow.

Cause
-----

``part-final-9`` misses setup at the intake rows by 34.8 ps. The compare
and lane-select logic sits beside the ``bc_*`` pins at the north edge, but
the placer spread the 256 row registers over x 17 to 43 um and y 85 to
176 um, so the last gate drives a long wire (``_52810_``, AO222x2, 21.5 fF
into ``u_intake.second_row[64]`` at SS, 69 + 28 ps). The paths out of the
rows have about 500 ps to spare. The first attempt at this class, clocking
the rows later (``part-cts-8``, ``runs/part-route-8.rst``), failed on
hold at FF.

Trial
-----

A placement region against the north edge over the span of the ``bc_*``
pins (x 2.160 to 54.594 um) held the row registers during global and
detailed placement, and was taken out again before the clock tree. Its
height is whole rows for the members at a density of 0.55. The first box
held the 256 row registers in 12 rows; the second added the 14 index
registers (13 rows), since the tree stage had put both intake clock gates
at the centre of all their registers, 14 to 25 um south of the band, and
the gate enable became the worst intake path. The step, as run in the
placement stage ahead of global placement::

    set intake_region [odb::dbRegion_create $block intake_rows]
    $intake_region setRegionType INCLUSIVE
    odb::dbBox_create $intake_region $region_left $region_bottom $region_right $region_top
    set intake_group [odb::dbGroup_create $intake_region intake_rows]
    foreach inst $intake_rows { $intake_group addInst $inst }

The installed placers treat every region as exclusive: on the placement of
record, detailed placement moved all 1,228 other cells out of such a band.
The port buffers and the select logic therefore sit just south of it.

Results
-------

One script measured the baseline (the stages of ``part-final-9``'s build,
read only) and both trials, with each stage's own parasitics. Intake
figures are the endpoints in ``u_intake``.

================================  =================  =================  =================
figure                            baseline           first box          second box
================================  =================  =================  =================
placement: setup, intake          -1.4, -1.4         -0.9, +11.6        -2.6, -2.6
global route before repair        -87.2              -101.5             -69.4
global route: setup, TNS (ns)     -101.1, -0.896     -36.8, -2.049      -0.7, -0.001
global route: intake WNS          -25.1 (97 ends)    -6.2 (3 ends)      -0.7 (2 ends)
intake rows, pin to D, worst      330.6 ps           335.3 ps           341.4 ps
launch time at the port           923.8 ps           899.4 ps           879.8 ps
hold cells, ``bc_*`` pins with    282, 5             579, 92            831, 75
  one
global route overflow             0                  0                  0
================================  =================  =================  =================

The last wire into the rows fell from 13 to 19 fF to 1 to 2 fF, but the
delay from pin to D did not: the long wire moved onto the eight lane-select
nets, each of which now spans the 52 um band (``place6017``, BUFx10, 56
loads and 20.0 fF of wire). The gain in slack comes from the budget: the
reference register of the input delay was clocked 24 to 44 ps earlier in
the trial builds. In a probe of the second box's global route stage, the
setup repair took the rows to +27.4 ps, and the incremental route after
legalisation brought them back to -0.1 ps. With the rows close to the
pins, the hold repair put delay cells on 75 to 92 broadcast inputs (5 in
the baseline), crowding the pin band.

The trial was judged at global route and not taken further. Sign-off
timing was not run on it. The baseline's own global route log is cut at
4 KB, so its congestion figures come from a repeat build that reproduces
``part-groute-12``. A third attempt at this class needs either a planned
buffer tree for the lane-select nets together with the band, or the
register stage at the broadcast inputs (an architecture change with its
own review).
