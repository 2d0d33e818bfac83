Top clock tree and routing
==========================

The top was taken through the clock tree with the final RTL and the routed
slice's views (slice-route-2), at SS and FF with propagated clocks, 5% OCV
and the port budgets referred to the built tree.

Clock tree
----------

The first tree (top-cts-7, the RTL of the write arbitration change with the
memory slots' clock gates still enabled by ``mem_wr_valid``) balanced the
top's registers against the slices' 321 ps of internal latency with 842
delay buffers, and hold repair at FF ran out of buffers::

    [INFO CTS-0036]  inserted 842 delay buffers
    [INFO RSZ-0046] Found 4714 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8951 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most misses were scan inputs: the chain ran in location order across the
branches of 30 clock gates, which the delay buffers had balanced at SS
only, so neighbours on different branches were up to 70 ps apart at FF.
Setup after the tree was -185 ps at the slot clock gates' enables, whose
clock pins sit a subtree earlier than the registers that the port budget
refers to.

Three changes followed (commit 9d416ee):

* the tree keeps gated and free branches at the same number of levels
  (``-balance_levels``), so that their arrivals move together between
  corners
* the top's chains keep each clock gate's flops together, branch after
  branch from west to east
* the memory slots' clock gates open from the registered take state, so
  ``mem_wr_valid`` no longer reaches a clock-gate enable

The second tree (top-cts-8) needed 67 delay buffers and 3,483 hold buffers,
and setup repair left -71 ps on the memory return data registers, which take
``mem_wr_data`` 550 ps into the cycle and lie spread along the band.

Global and detailed routing (run 8)
-----------------------------------

Global routing had no overflow after seven extra rounds (743,325 um, M2 at
29%, M4 at 25%, M7 at 0.7%). Repair on the global routes took 47 minutes:
setup went from -75.8 to -29.9 ps (187 endpoints, -0.47 ns in all), still
on the memory return mask and data registers, and hold met its 10 ps margin
after 673 more buffers::

    final |     691 |    1461 |      360 |      5 |    15 |    +0.0% |  -29.942 |   -16422.0 |     -473.6 |    187 | u_write_arb.g_slot\[1\].mask\[4\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 673 hold buffers.

Detailed routing on seven threads did not finish. Its violation counts fell
over eleven rounds (20,241, 5,452, 4,687, 420, 160, 77, 56, 54, 53, 53,
53), and in the eleventh, a stubborn-tiles round, the router grew from 9 to
28 GB and the kernel stopped it, since the machine has 48 GB and other runs
were going::

    Out of memory: Killed process 22134 (openroad.bin) total-vm:28333072kB, anon-rss:27828944kB
    Command terminated by signal 9
    Elapsed time: 1:25:50[h:]min:sec.

No routed database was written, so the top has no GDS, sign-off run, flat
timing or scan simulation of its final netlist yet. The next run should
cap the router's rounds (``DETAILED_ROUTE_END_ITERATION``) so that the
database is written with its last few violations, clear those by a scripted
ECO on the routed database, and run the router alone on the machine.

Detailed routing again (run 9, from top-grt-8)
----------------------------------------------

The global-route database of run 8 was routed again with the router's rounds
capped (``DETAILED_ROUTE_END_ITERATION = 11``, rounds 0 to 11) and with the
router's own repair of grid vias on M3 (``REPAIR_PDN_VIA_LAYER``), on ten
threads with nothing else large running. The router gave the same counts as
run 8 round for round (20,241, 5,452, 4,687, ... 53), so its result does not
depend on the thread count. Round 11, the first stubborn-tiles round, took
the count from 53 to 13 and the router's peak to 27.9 GB; it then removed
five grid vias on M3 and wrote the database after 53 minutes::

    [INFO DRT-0199]   Number of violations = 13.
    Viol/Layer          M2     M3
    Metal Spacing        0      7
    Recheck              1      0
    Short                0      5
    Removed 5 pdn vias on layer M3
    Elapsed time: 53:39.14[h:]min:sec. ... Peak memory: 28547472KB.

Every violation left but the recheck marker lies between a signal wire and
the M3 landing of one of the grid's M2 to M7 via stacks in the band. The
scripted ECO on the routed database (``flow/seginus_vrf/route_eco.tcl``,
run by ``make route-top`` once after each detailed route) removes the grid
vias that touch such a marker and routes again only the nets of markers
that have no supply net on either side. Its first version also rerouted the
signal nets beside the removed vias; the router then stopped ten minutes in
on a pin that the ECO had not touched::

    [ERROR DRT-1231] Pin u_write_arb.g_slot\[0\].data\[206\]$_DFF_P_/SE does not have access point

The ECO now leaves those wires in place, removes the net of a pin reported
that way and runs the router again, up to four times.
