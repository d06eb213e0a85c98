Partition ECO by Vt swaps, and the partition's sign-off on the mended RTL
=========================================================================

Runs ``part-eco-8`` and ``part-final-10``: ``make final-part`` from the
routed database of ``part-route-9`` (``runs/part-route-9.rst``; partition
RTL of 109b372, intake tree in the flow), with the ECO stage of commit
399e4a8 (``PART_ECO=vt``) at 12 threads, and ``signoff run
signoff/hpe_part.toml --record -j 6`` on its final database.

The ECO that was stopped
------------------------

The full ECO (``PART_ECO=1``, ``part-eco-7``) on the same routed block had
changed 137 cells and 238 nets in its first round, and its detailed route
had stopped twice on DRT-1231. Its third attempt, stopped by the end of the
earlier session, had passed over the whole block twice, at about 26 minutes
a pass, with 3,782 and then 2,621 violations::

    [INFO DRT-0199]   Number of violations = 3782.
    [INFO DRT-0267] cpu time = 04:44:02, elapsed time = 00:26:27, memory = 20024.65 (MB), peak = 23399.76 (MB)

Ten passes of that kind, in two rounds, would have taken longer than the
first route. A trial in a scratch folder with every other net's wires set
FIXED and one net's wires taken away still passed over the whole block (10%
of the first pass in 3.5 minutes at 4 threads, 185 violations at 30%), and
was stopped.

Vt swaps
--------

An LVT cell and its SLVT twin have the same LEF macro but for the implant
layers (``LVTN``/``LVTP`` against ``SLVTN``/``SLVTP``), so a swap between them
keeps every wire. The stage now swaps, on the routed block's extraction with
both corners loaded (``flow/eco_nets.tcl``):

- the driver of each pin over the slew limit to SLVT;
- every LVT cell that drives a data pin of a path under 20 ps of setup slack
  at SS to SLVT, worst path first, clock tree cells and clock gates left as
  they are;
- SLVT cells on paths under 11 ps of hold slack at FF back to LVT, where
  setup at SS keeps 20 ps.

It then checks that no cell was added, moved or changed beyond its Vt, and
that every net keeps its pins. The first round::

    eco: routed setup -1.9 ps, hold -0.4 ps
    eco: 11 nets at router markers, 40 supply via shapes taken out
    eco: Vt swaps, 14 slew drivers, 125 on setup paths, 0 back to LVT on hold paths, 139 cells changed
    eco: after the swaps setup -0.5 ps (TNS -0.5), hold -0.4 ps (TNS -0.4)

The 66 setup paths that took swaps end in the row buffer (60), the line
FIFO (5) and the fill pointers (1). The path left at -0.5 ps runs from the
table SRAM's read data into ``u_row_buffer.gen_bank[3].write_data[56]``;
every cell on it is SLVT. The hold path at -0.4 ps has no SLVT cell, so
nothing could be swapped back. The ten router markers of ``part-route-9``,
all on M3 at the north pins where a signal wire meets a VDD via stack, were
cleared by taking out those stacks' 40 via shapes; the rail is fed by every
other strap. The second round, on the first round's extraction, found
nothing more to swap, and the reconnect stage found no open net.

The stage took about 10 minutes a round. Run a second time from the same
routed database, after a change to the stage's scripts that moved a check
into a procedure, it gave the same swaps, and the reconnect stage's
database had the same content, so the final stage was not run again. A
third run, after a change to a comment, gave an ECO database of the same
content, so the stages after it were not run again.

The first tries of the stage crashed three times: an assertion in the timing
graph once the slew report was printed, then twice a segmentation fault
after the slew swaps, where the setup swaps read path ends that an earlier
swap had freed. The stage now reads every path out before it swaps, and has
not crashed since. The fourth try ran through its first round, and its hold swaps took
delay buffers of the clock tree back to LVT, since a path's pins run on
through the clock tree past the launching register; a path's drivers are now
read only up to that register's clock pin. That try was stopped in its
second round and not used.

What the swaps do not do: no clock port buffer is added, so the clock port
still drives both the root buffer and the tree builder's delay chain
(``clock_port_loads 2``). The full ECO adds that buffer because, timed
flat without it, hold inside the partition read 9 to 12 ps worse than
alone.

Sign-off
--------

``signoff run signoff/hpe_part.toml --record -j 6``, every group, on the
final database (62 minutes, beside the top's global route and detailed
route)::

    SIGNOFF FAIL hpe_part (not signed off): 25 passed; failed: clocks; open: slack, electrical

The clock slew item was not in ``signoff/pending`` when that run was made.
Run again on the same database at commit 86986a3, with the item listed and
the bench of 835ff95 (48 minutes at ``-j 6``, beside CI)::

    SIGNOFF OPEN hpe_part (not signed off): 25 passed; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure below came out the same in both runs, but for the bench's
``rate_pairs_spread`` (3.233, then 3.106 on the mended stream of
``bench-3``).

========================== ============================== ==============================
figure                     ``part-final-9``               ``part-final-10``
========================== ============================== ==============================
setup at SS (func)         -34.8 ps, 49 endpoints,        -2.2 ps, 3 endpoints,
                           TNS -0.512 ns                  TNS -3.0 ps
hold at FF                 +7.3 ps                        -0.4 ps (1 endpoint)
slew pins at SS, TT, FF    0, 0, 2                        28, 19, 25
clock pins over 60 ps (TT) none                           33 of 7,637 (worst 92.5 ps)
IR drop, power at TT       0.58%, 28.2 mW                 0.63% VDD, 0.44% VSS, 28.4 mW
routing, LVS, DRC          pass                           pass
mutants                    29 of 30, 20 of 20             29 of 30, 20 of 20
========================== ============================== ==============================

- Setup at SS: the intake inputs, which failed ``part-final-9`` by 34.8 ps,
  now pass. The worst path runs from ``ln_ready`` (input delay 550 ps)
  through six SLVT cells into the enable of line FIFO entry 1's clock gate
  (-2.2 ps). The other two are ``u_row_buffer.gen_bank[3].write_data[56]``
  from the table SRAM (-0.5 ps, as the stage read it) and the clock gate of
  line FIFO entry 2 (-0.3 ps). The stage's own timing saw the clock gate
  paths as met.
- Hold at FF: ``u_row_buffer.gen_bank[0].address[4]`` into its SRAM's
  ``addr_in[4]`` through an HB3 delay cell, -0.4 ps, as the stage read it.
  No cell on that path is SLVT, so the hold swaps had nothing to take back.
- Slew: six loads of ``net7509`` read about 0.66 ns at every corner. That
  net carries ``u_drain.line_select[0]`` from BUFx5 ``place7509`` to 11
  loads over 51.5 fF of wire; the stage swapped the buffer to SLVT, which
  does not move a slew that the wire sets. The other 22 pins at SS are
  under 363.1 ps. Splitting the net needs new cells and a route.
- Clock slew: 33 clock pins over 60 ps at TT, worst
  ``u_fill_pointers.first_row[64]`` at 92.5 ps. The tree is that of the
  clock tree stage (``part-cts-13``); the ECO does not touch it. This item
  was not in ``signoff/pending`` when the run was made, so the group failed
  rather than stayed open; it is listed now.
- The run wrote its figures to ``runs/signoff.csv``.

Clock pins over the slew limit
------------------------------

The final database was timed at TT on its extraction (``final.spef``) with
the flow's SDC, in an STA session outside the flow. The 33 clock pins that
sign-off counts over 60 ps are the register pins of three leaf nets of the
fill pointers' first-stage clock (``u_fill_pointers.first_stage_clk``):

===================================================== ======== ============ ============= ==========
leaf net (driver BUFx12f)                             driver   registers    wire          slew (ps)
===================================================== ======== ============ ============= ==========
``clknet_4_1__leaf_u_fill_pointers.first_stage_clk``   32, 99   y 32 to 47   14.4 fF       68 to 73
``clknet_4_4__leaf_u_fill_pointers.first_stage_clk``   53, 96   y 24 to 45   18.0 fF       70 to 72
``clknet_4_5__leaf_u_fill_pointers.first_stage_clk``   54, 97   y 20 to 46   20.3 fF       up to 92.5
===================================================== ======== ============ ============= ==========

Positions are in um. Each leaf buffer stands 50 to 77 um north of its 10
to 13 registers, so a strong buffer drives a long, resistive leaf wire; the
load is under 27 fF in all. The tree is that of the clock tree stage. The
next partition tree has to put these leaf buffers among their registers.

The same session found 25 clock gate clock pins over 60 ps (78 to 95 ps),
on two delay-buffer nets of the tree (``delaynet_38_clk``, 18 loads of the
drain queue's entry gates, and ``delaynet_39_clk``, the skid rows' gates),
each carrying 33 to 60 fF. They are not among the 33 pins of sign-off's
item.

Trial ``part-leaf-1``: the leaf buffers moved to their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage's database of this build (``part-cts-13``) already has
the three buffers where the final one has them (y 95.8 to 98.8 um, registers
at y 20 to 47 um), so the builder put them there. In an STA session outside
the flow, at TT with the tree stage's placement estimates (clock wires as
M5), the stage's database read 33 register clock pins over 60 ps, worst
97.5 ps at ``u_fill_pointers.first_row[64]``, the same 33 pins as
sign-off.

The same session then ran the step that commit 6106432 adds to the clock
tree stage after the builder, on that database: every leaf buffer more than
20 um from the centre of its loads is moved there, and the block is
legalised. It moved 13 leaf buffers, and the legaliser moved no cell more
than 2.4 um. Afterwards no register clock pin was over 60 ps (worst
39.1 ps, in the row buffer); ``first_row[64]`` read 18.6 ps of slew, and
the clock of the three sample registers arrived 0.3 to 6.6 ps later
(277.5 to 278.1, 269.8 to 270.1 and 272.1 to 278.7 ps). Setup read
+120.7 ps and hold +8.3 ps at TT after the move.

In the flow the step runs before the gated branch balance and the repairs
of the tree stage, not after them as in the trial. The tree stage of
commit 6106432 was therefore run itself on this build's placement database,
at 6 threads in a scratch folder (``part-cts-14``, 17 minutes). It
printed::

    cts: 13 leaf buffers moved to their registers
    cts: target 299.9 ps, 54 buffers, 41 gates moved up

Its database, read in the same kind of session, gave the same figures as
the trial: no register clock pin over 60 ps (worst 39.1 ps), setup
+120.7 ps and hold +8.3 ps at TT. The stages after the tree have not been
run with the step, so its effect on the routed block is not measured.
