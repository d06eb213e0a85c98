Partition: the open net left by the ECO
=======================================

Runs ``part-reroute-1`` and ``part-final-9``, on the RTL of commit
109b372, with the stage scripts of commit 614b9b3 on the ECO database of
``part-eco-6`` (commit 6f69890).

Cause
-----

``part-final-8`` failed routing, LVS and parasitics on one net,
``bc_row[338]``: the wires from the port stop short of the input buffer's
pin (``input8896/A``). The ECO's first round (``eco1``) had stopped in its
detailed route with a connectivity check that names no net::

    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 100% with 74 violations.
    [ERROR DRT-0206] checkConnectivity error.
    route_eco: attempt 1 stopped on a connectivity check (DRT-0206), routed again

The route was run again from the wires it had left, and the ECO's own
check looked only for nets with no wire at all, so the net kept its broken
wires. The extraction of ``eco1`` already lists only one of the net's two
pins, and OpenRCX warns of it without stopping::

    [WARNING RCX-0114] Net 16972 bc_row[338] does not start from an iterm or a bterm.

Check
-----

``flow/open_nets.tcl`` reads a SPEF that OpenRCX wrote and compares every
signal net of two or more pins in the database with it: a net is open when
it has no parasitic net, when its ``*CONN`` section lists fewer pins than
the database gives it, or when its resistors do not join all its listed
pins. A SPEF with no net is an error. Run on the databases of this build
(about 17 s each):

============== ============ ==========================================
database       SPEF         result
============== ============ ==========================================
part-route-7   route.spef   41,420 nets, 0 open
eco1           eco1.spef    41,503 nets, 1 open: bc_row[338], 1 of 2 pins listed
part-final-8   final.spef   41,521 nets, 1 open: bc_row[338], 1 of 2 pins listed
part-final-9   final.spef   41,521 nets, 0 open
============== ============ ==========================================

The final stage now stops, and removes its database, when its extraction
has an open net.

Repair
------

A stage between the ECO and the final database (``reconnect``) extracts the
ECO's database in a session of its own, reads it for open nets, takes the
wires of each, marks it for the incremental global route, and routes the
block again with ``route_eco`` (8 threads). On ``part-eco-6`` it found
``bc_row[338]`` alone; the detailed route took 31 minutes (143 markers in
its first round, 142 in the next two, 0 in the fourth) and ended in its
first attempt with no marker. The stage took 35 minutes in all.

Sign-off of ``part-final-9``
----------------------------

``signoff run signoff/hpe_part.toml --record -j 6``, every group. The
first run failed routing, LVS and parasitics only on their pending rows,
which it asked to remove. With the rows removed the run was repeated, and
it is **SIGNOFF OPEN** (26 groups passed; open: slack, electrical):

- routing, LVS and parasitics pass; DRC (50 windows), IR drop, power
  (28.2 mW), bench, coverage, mutants, gatesim, equivalence and RTL match
  pass.
- setup -34.8 ps at SS in func (49 endpoints, TNS -0.512 ns, the intake
  inputs as before), hold met at every corner (+7.3 ps at FF).
- 2 slew pins at FF, unchanged: the scan enable pins of two clock gates,
  320.8 and 320.2 ps against 320 ps, on a net driven by a BUFx24
  (``load_slew9954``), the strongest buffer of its kind, so sizing the
  driver cannot mend them; a split of its loads was not tried.
