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

Run 10: the whole top again, with the core chain ending beside its pin
----------------------------------------------------------------------

Run 10 is the top built from commit 3eb9829 onwards (``top-place-10`` in
``top_place.rst``), through the same tree, global route and router settings
as run 9, and is the top that the sign-off runs read.

* Clock tree (top-cts-10): setup -73.3 ps before global routing, 5,857 hold
  buffers (3,483 in run 8), hold met at FF with the 10 ps margin.
* Global route (top-grt-10): no overflow (720,486 um). Repair took 46
  minutes and left -56.4 ps of setup on 473 endpoints (-5.03 ns), again on the
  memory return mask and data registers of the write arbitration
  (``u_write_arb.g_slot[0].mask[1]``), with 662 more hold buffers and hold met.
  That is 26.5 ps worse than run 8 (-29.9 ps): the two runs' global
  placements differ (see ``top_place.rst``), and the memory return registers,
  which take ``mem_wr_*`` 550 ps into the cycle, sit further from their pins.
* Detailed route (top-route-10, ten threads, 49 minutes, 12.6 GB at its
  peak): 22,313, 6,509, 5,901, 755, 261, 118, 76, 61, 59, 59, 57 and 57
  violations in rounds 0 to 11, all 57 on M3 between a signal wire and a grid
  via stack's landing (10 spacing, 47 shorts). The router's own repair then
  removed 60 grid vias on M3.
* Routing ECO (``route_eco.tcl``): 142 more grid via cuts on M3 removed at
  the 55 markers whose via was still there; at the other two the supply shape
  was gone already, so no signal net was routed again::

    [INFO FLW-0771] 57 violations in the router's report
    [INFO FLW-0783] Short between VDD net14794 on M3 at (291.3520, 193.0330): the supply shape is gone already
    [INFO FLW-0783] Short between VSS net22441 on M3 at (547.9600, 172.7830): the supply shape is gone already
    [INFO FLW-0776] 142 grid vias removed, 0 signal nets to route again

  The flow's final report then stopped on the supply check: one VSS rail
  piece at the band's east edge (546.48 to 549.50 um at y 160.38 um) had
  lost the only via stack that joined it to the straps, and 14 cells on it
  were unpowered::

    [WARNING PSM-0038] Unconnected shape on net VSS at (546.480um, 160.371um) - (549.504um, 160.389um), layer: M2.
    [ERROR PSM-0069] Check connectivity failed on VSS.

  The ECO now counts the stacks of each M2 rail piece and keeps a via that
  is its rail's last, and checks both supplies with ``check_power_grid``
  before it writes the database. Routing that marker's signal net again
  instead hit DRT-1231 on a scan enable pin, and the retry rerouted the
  scan enable net of the whole band, which had not ended after 36 minutes
  and was stopped. That one marker is therefore left as it is and counted
  (FLW-0784), and the router is not run::

    [WARNING FLW-0784] Metal Spacing between VSS net16343 on M3 at (548.3520, 160.3970): the grid via is its rail's last stack and stays; marker left
    [INFO FLW-0776] 140 grid vias removed, 1 markers left with their vias, 0 signal nets to route again
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

* Final (top-final-10): GDS with the eight slice copies merged (126 MB). The
  flow's final report, with the extracted parasitics read for each corner::

    tns max -13816.08
    worst slack max -98.57
    worst slack min -10.69

  Setup is 42 ps worse than at global route and hold misses by 10.7 ps.
  The slice views were also rewritten between global
  route and the final report (the slice's ECO), so the top was repaired
  against views a few ps different from those it is judged by.

Run 11: the tree's leaves, test_mode and the memory return registers
---------------------------------------------------------------------

Run 11 was built on a new machine from an empty ``build/``, over the slice
slice-eco-2 (``vrf_slice_route_2.rst``), whose views differ from the
rebuilt slice's pre-ECO views by under 1 ps except one ``scan_en`` arc. The
top's flow gained three changes against run 10's misses (commits e77990a
to cf9b7ae):

* after the tree, each leaf clock driver that the legalizer left more than
  25 um from the centre of its sinks is moved to them
  (``flow/seginus_vrf/clock_leaves.tcl``, FLW-0791/0792); on run 10's tree
  database this took the clock pins over 60 ps (TT estimate) from 130 to 44
* ``test_mode`` gets a port buffer and slew repair with its case analysis
  lifted (FLW-0795), since the flow's case analysis had kept both port
  buffering and repair off the net that gave 2.37 ns at the slot clock gates
* slew is repaired once more after timing repair on the global routes
  (``flow/seginus_vrf/post_grt.tcl``)

The memory return's data and mask registers, whose setup run 10 missed by
88.7 ps, were tried packed at the band's east end by their pins:

* Trials on the slice's placed views: useless for the tree, since the
  placed slice has no clock tree and its clock pin gave 8.5 ns of slew at
  the top. On the slice's tree-stage views instead: with the kit's HB delay
  cells freed for hold repair, setup after the tree's repair went from +10
  to -83.8 ps, since hold repair put two HB4xp67 on each memory return
  path (107 ps at FF, 296 ps at SS). Those registers' clock arrives 36 ps
  after the port budget's reference register at FF and 104 ps before it at
  SS, so their port paths need delay at FF that SS cannot spare. The delay
  cells stay barred.
* top-cts-11 (packed tight, 60% of the rows' sites): setup repaired to
  +10.3 ps and hold to its 10 ps margin, with 6,909 hold buffers counted
  in the database (the resizer's summary line says 745). Legalizing them moved cells by up to
  45 um and the design's estimated wire length by 10%, and setup fell to
  -217.6 ps on ``u_write_arb.g_slot[0].data[973]``, a port path through
  seven buffers. Global routing then ran its extra congestion rounds and
  was stopped.
* top-cts-11b (each register with free sites for 1.5 times its width
  beside it, over the band's height): 6,515 hold buffers (summary line:
  203), -115.2 ps after legalizing (+9% wire length). Global routing
  (top-grt-11b) overflowed at the east end, where the ``mem_wr_data``
  nets meet the packed registers: 3,858, 3,196 and 3,378 congested edges at
  extra rounds 5, 10 and 15; the entries read from the report were all
  horizontal, at x 524 to 547 um. It was stopped at round 20.
* top-cts-11c (registers left to the placer, as in run 10, now the flow's
  default): setup -40.5 ps after the tree's repair (735 endpoints; run 10:
  -73.3 ps), hold met to its margin with 4,025 buffers, and legalizing
  changed the wire length by under 1%.

Run 11c is the one taken on:

* Placement (top-place-11c; ``flow/seginus_vrf/placed_timing.tcl``, the
  script of ``make placed-timing-top``, on its placed database: SS, ideal
  clocks, before repair): worst slack -41.1 ps
  (TNS -1.75 ns) on ``u_scoreboard.g_group[5].bits[30]``, and
  ``scan_out[16]`` +229.6 ps; run 10 read -35.7 ps.
* Clock tree (top-cts-11c): 2 of 639 leaf drivers moved (the tree left the
  rest within 25 um of their sinks), ``test_mode`` on one port buffer,
  setup -40.5 ps after repair, hold met with 4,025 buffers.
* Global route (top-grt-11c): no overflow after its extra rounds (721,071
  um). Setup repair on the global routes went from -98.6 to -38.2 ps (11
  endpoints, -91.9 ps in all; run 10: -56.4 ps on 473 endpoints), and hold
  repair then added 2,135 buffers in 31 minutes. The slew repair after them
  (``post_grt.tcl``) found 255 slew misses and 9 capacitance misses. At the
  end of the stage setup reads -77.3 ps (TNS -1.37 ns), hold +6.6 ps: the
  worst path is ``mem_wr_data[423]`` through two wire buffers to
  ``u_write_arb.g_slot[0].data[423]``, whose D pin sees 581 ps of slew on the
  global routes after the slew repair. The repair had looked at that net
  just before, so the incremental global route after it probably gave the
  net a longer route than the repair assumed (not traced).
* Detailed route (top-route-11c, ten threads, 65 minutes, 23.9 GB at its
  peak): 21,398, 6,133, 5,540, 641, 156, 90, 70, 69, 69, 14, 13 and 13
  violations in rounds 0 to 11, against 57 left by run 10.
* Routing ECO (``route_eco.tcl``): all 13 markers had a supply net on one
  side; 31 grid via cuts on M2 to M4 were removed, none was a rail's last
  stack, no signal net was routed again, and both supplies check connected::

    [INFO FLW-0771] 13 violations in the router's report
    [INFO FLW-0776] 31 grid vias removed, 0 markers left with their vias, 0 signal nets to route again
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
* Final (top-final-11c): GDS with the eight slice copies merged (126 MB). The
  flow's final report, with the extracted parasitics read for each corner::

    tns max -4754.60
    worst slack max -97.59
    worst slack min -10.27

  Setup is 20 ps worse than at the end of global routing and about as bad
  as run 10's at its worst endpoint (-98.6 ps), with a third of its total
  (-13.8 ns); hold misses by 10.3 ps (run 10: 10.7 ps).

Run 12: timing ECO on the routed top
------------------------------------

Run 12 starts from top-route-11c's routed database (flow variant ``run12``,
a copy of ``run11c`` up to ``5_route.odb`` after the routing ECO) and adds
the timing ECO that ``route-top`` now runs after the routing ECO (commits
486f36c and ce85195; ``flow/seginus_vrf/timing_eco.tcl``). Three sessions:
``eco_extract.tcl`` extracts the routed database (FLW-0790), the timing ECO
reads that SPEF at both corners, and ``route_eco.tcl`` then clears what the
ECO's detailed route leaves. The ECO, in order:

* moves each register clock pin that stands more than 50 um (twice
  ``CLOCK_LEAF_LIMIT``) from its leaf buffer to the nearest leaf net of the
  same gated clock whose buffer is at most half as far and which has fewer
  than 24 pins. On top-route-11c the 14 clock pins that sign-off read over
  60 ps at TT (62 to 155 ps) stood 63 to 126 um from their leaf buffers and
  1 to 19 um from another leaf buffer of the same gated clock; the rule
  moved 16 pins (FLW-0805), those 14 among them
* repairs slew and capacitance with ``test_mode``'s case analysis lifted,
  then sets it again
* repairs setup to the flow's 10 ps margin, then hold to
  ``TOP_ECO_HOLD_MARGIN`` (0 ps), each only on its own miss
* legalizes only new and resized cells, routes again globally every net
  whose pins changed or whose cells moved or took another master, and
  fills the rows again

Its own timing (both corners in one session, extracted parasitics, the
repaired nets on estimates), from the log of the third trial::

    [INFO FLW-0790] ECO EXTRACT worst setup -97.59 ps, worst hold -10.27 ps
    [INFO FLW-0800] before the ECO: worst setup -93.91 ps, worst hold -13.80 ps, setup TNS -4480.0 ps
    [INFO FLW-0804] 16 register clock pins to move to a nearer leaf net
    [INFO FLW-0801] 67 slew and capacitance misses, test_mode free
    [INFO RSZ-0038] Inserted 33 buffers in 59 nets.
    [INFO FLW-0800] after slew repair: worst setup -57.55 ps, worst hold -13.80 ps, setup TNS -4054.9 ps
    [INFO FLW-0800] after setup repair: worst setup -9.73 ps, worst hold -13.80 ps, setup TNS -16.5 ps
    [INFO RSZ-0032] Inserted 31 hold buffers.
    [INFO FLW-0800] after hold repair: worst setup -9.73 ps, worst hold 0.03 ps, setup TNS -16.5 ps

The slew repair alone took 36 ps off the worst setup path: the memory
return's last wires, which had reached their registers with 510 ps of slew,
got buffers. Setup repair then stopped at -9.7 ps (RSZ-0062), 16.5 ps in
all.

The detailed route of the ECO took three trials:

* First trial (hold repaired to the flow's 10 ps margin): 1,113 hold
  buffers for 869 endpoints and 2,878 nets changed. Routing the changed
  nets over the kept wires, the router went from 24,638 violations in round
  0 to 3,146 in round 4 and stalled there: 3,040 after round 11, 2,609 of
  them in the band between x 150 and 350 um, most between signal nets
  (1,849 shorts, 812 end-of-line keep-outs). The second routing ECO then
  stopped on a bus name in the router's report that it could not find
  (``mem_bus_data\[132\]``); it now reads the report's names as written.
* Second trial (hold margin 0 ps, commit 486f36c): 31 hold buffers and 773
  nets changed, and the same stall: 24,235 violations in round 0, 2,869 in
  round 4, 2,709 after round 11, 52 minutes. Since the stall did not follow
  the size of the change, the changed nets' routes over the kept wires are
  the suspect (not traced further).
* Third trial (commit ce85195): the wires of every signal net are removed
  after the global route, and the router routes them all from their guides,
  as the flow's own detailed route does. It converged as the first route
  of run 11c had: 21,111, 6,061, 5,466, 640, 146, 70, 60, 70, 27, 19 and 19
  violations in rounds 0 to 10, in 58 minutes on ten threads (31 GB at its
  peak), with no pin left without an access point. The routing ECO after it
  removed 34 grid via cuts for the markers with a supply net on one side
  and routed the one signal net left again.

Both trials' routers stopped once, ten minutes in, on a pin without an
access point (DRT-1231, ``u_write_arb.mem_bus_data[50]$_DFF_P_/SE``, on the
scan enable net, which the ECO had not changed); ``eco_detailed_route``
removed that net's wires and ran the router again, as it is written to.

``test_mode`` after the tree. In a scratch copy of top-cts-11c's stage
(``make cts-top`` on top-place-11c, with a copy of ``post_cts.tcl`` that
prints the net and the slew misses around each step; not committed), the
repair after the tree found the same 32 slew misses on the port buffer's
net before and after ``repair_design``, which inserted 6 buffers elsewhere,
and the net kept its 39 loads on one BUFx4. The same call in a session of
its own on the tree stage's database, with both corners or one, split the
net with 8 buffers and left no miss. Why the tree stage's session leaves
the net whole is not traced; the ECO's slew repair stands in for it.

Final (top-final-12, commit f66fa59 for the routing ECO's Recheck rule;
the second routing ECO was first started with commit ce85195's script, which
routed the scan enable net again for its five Recheck markers and was
stopped after 21 minutes; it was then run with the recipe's own command and
the new script). The flow's final report, with the extracted parasitics
read for each corner::

    tns max -3289.13
    worst slack max -131.40
    worst slack min -3.34

Against top-final-11c: the total negative slack fell from -4.75 to -3.29
ns and hold from -10.3 to -3.3 ps, but the worst setup path is 34 ps worse.
The ECO repaired the memory return's port paths on top-route-11c's wires;
the fresh detailed route then gave their long nets other routes. In
sign-off (``runs/top_signoff.rst``) the worst path is ``mem_wr_mask[6]`` to
``u_write_arb.g_slot[0].mask[6]``, whose last stage is a BUFx2 that the
ECO's repair sized for its estimate and that drives 33 fF on the routed
wires (424 ps of slew at the D pin). Repairing on the routed wires and
then routing everything afresh undoes part of the repair: the next step is
a detailed route that keeps the unchanged nets' wires and converges, or a
second extraction and repair after the fresh route.

Run 13: the whole top rebuilt on a new machine, with the timing ECO on estimates
-------------------------------------------------------------------------------

The machine was replaced and ``build/`` started empty. The top was rebuilt
from synthesis (flow variant ``base``, commits 8757efd and 95f5068: the
flow of run 12 with the timing ECO's change below and the stage cache) over
slice-eco-3, whose views are byte for byte those that the rebuild of the
slice writes. It did not repeat run 11c, although every figure of the slice repeated
slice-eco-2's and no flow file of the top's stages before routing had
changed since cf9b7ae (slice-eco-2's views are gone, so they were not
compared): the placed top read better and the tree worse.
Stage times on this machine (six threads, ten for detailed routing):
synthesis 35 s, placement 3 minutes, tree 5 minutes, global route 24
minutes, detailed route 23 minutes, the timing ECO with its fresh detailed
route 32 minutes, the second routing ECO 12 minutes, final 6 minutes.

* Placement (top-place-13; ``placed_timing.tcl`` on its database, SS, ideal
  clocks, before repair): -22.2 ps (TNS -89.4 ps) on ``opnd_valid``, the
  memory return's mask registers at -5.7 ps; ``scan_out[16]`` +345.4 ps.
  Run 11c read -41.1 ps (TNS -1.75 ns).
* Clock tree (top-cts-13): 11 of 594 leaf drivers moved, setup -57.6 ps
  after repair, hold met to its margin with 6,673 buffers (run 11c:
  -40.5 ps, 4,025 buffers); clock pins over 60 ps on the placement
  estimate: 274 of 6,781, worst 139.3 ps at a slice's clock pin.
* Global route (top-grt-13): no overflow, 715,702 um. Setup repair took
  the worst path from -133.5 to -46.4 ps (305 endpoints), hold repair added
  383 buffers, and the slew repair after it (``post_grt.tcl``) 100 buffers
  on 203 nets; the stage ended at -123.3 ps (TNS -5.38 ns), hold +1.5 ps.
* Detailed route (top-route-13): 21,441 violations in round 0, 75 after
  round 11. The routing ECO removed 181 grid via cuts and left two markers
  with the vias that are their rails' last stacks.

The worst path at the end of global routing, from a probe of its database
(not committed), is ``mem_wr_data[418]`` into
``u_write_arb.g_slot[1].data[418]`` at x 248 um: a BUFx24 drives 193 um to
the register (443.6 ps of slew at the D pin). The register's clock arrives
at 538.5 ps at SS (early), the port budget's reference register
(``u_write_arb.mem_bus_data[610]``) at 679.8 ps (late): 141 ps of the
cycle go to the tree's imbalance and the corner derates. Per clock gate,
the mean arrival of the top's registers at SS on that database ran from
594.5 ps (the second write slot's 1,067 registers) to 701 ps (scoreboard
groups), against the plan's 20 ps of skew for the top's flops: the tree
builder had balanced the second slot's gate with four buffers before it
where the bus register's gate has seven.

The timing ECO (``timing_eco.tcl``, commit 8757efd) now takes the global
router's estimate as the resizer's source for the nets that it makes and
reads the SPEF again for the rest; its log has no EST-0027 line (run 12's
had one before each repair). Its own timing::

    [INFO FLW-0790] ECO EXTRACT worst setup -97.82 ps, worst hold -2.37 ps
    [INFO FLW-0800] before the ECO: worst setup -87.10 ps, worst hold -18.46 ps, setup TNS -2299.7 ps
    [INFO FLW-0804] 5 register clock pins to move to a nearer leaf net
    [INFO FLW-0800] on global-route estimates: worst setup -108.44 ps, worst hold -12.35 ps, setup TNS -2398.4 ps
    [INFO FLW-0800] on the extracted parasitics again: worst setup -87.10 ps, worst hold -18.46 ps, setup TNS -2299.7 ps
    [INFO FLW-0800] after slew repair: worst setup -119.56 ps, worst hold -18.46 ps, setup TNS -2341.9 ps
    [INFO FLW-0800] after setup repair: worst setup -63.62 ps, worst hold -18.46 ps, setup TNS -184.1 ps
    [INFO FLW-0800] after hold repair: worst setup -63.62 ps, worst hold 5.07 ps, setup TNS -3377.5 ps
    [INFO FLW-0802] 1585 nets changed by the repair, routed again globally

Setup repair stopped at -63.6 ps (20 ps margin); the hold repair's 266
buffers, whose new nets are timed on the estimate, took the setup TNS from
-0.18 to -3.38 ns. The fresh detailed route ended at 65 violations, and the
second routing ECO removed 162 grid via cuts, left one marker with its
rail's last stack and routed two signal nets again (FLW-0778, clean). The
flow's final report (top-final-13), with the extracted parasitics::

    tns max -5820.34
    worst slack max -81.83
    worst slack min 1.96

Against top-final-12: the worst setup path is 49.6 ps better and hold is
met, but the total negative slack is 2.5 ns worse.

Runs 14 to 16: gated branches balanced, setup repaired again after hold and slew
-------------------------------------------------------------------------------

Two changes came out of run 13's databases:

* The clock gates whose registers' mean arrival at SS is early against
  the mean of the top's core-clock registers get buffers of the tree's own
  balancing cell (BUFx8) in front of their clock pins, one for each 24 ps
  (``seginus_balance_gated_branches`` in ``clock_leaves.tcl``, called by
  ``post_cts.tcl``; commit bdd217e). On top-cts-13's database one buffer
  took the second write slot's mean from 601.9 to 625.5 ps and the worst
  setup before repair from -57.6 to -48.2 ps. Late branches (the scoreboard
  groups, up to 59 ps after the mean) are reported and left as they are.
* Setup is repaired once more, with buffer removal off so that the hold
  buffers stay, after the slew repair at the end of global routing
  (``post_grt.tcl``) and after the hold repair in the timing ECO
  (``timing_eco.tcl``; commit 7f23ed1).

Run 14 (flow variant ``run14``, commit bdd217e, synthesized and placed
again: its placement is not top-place-13's, 611 leaf nets against 594) put
one buffer before each write slot's gate, the bus register's and one
collector gate (12 to 17 ps early on this tree; FLW-0813), and reported
eleven late gates (FLW-0812). The tree's repair then needed 3,644 hold
buffers (top-cts-13: 6,673), setup -55.2 ps and hold +9.6 ps after it, and
126 of 6,842 clock pins over 60 ps on the placement estimate (top-cts-13:
274). Global routing (top-grt-14): setup repair reached -41.3 ps, and the
stage ended at -137.6 ps (TNS -1.69 ns), hold +4.0 ps, 709,470 um. The
worst path, ``mem_wr_mask[7]`` into ``u_write_arb.g_slot[0].mask[7]`` at x
170 um, ends in a BUFx16f that drives 187 um to two registers (386 ps of
slew at their D pins). The run stopped at the extraction after detailed
routing: the balancing buffers' names carried the gates' escaped names
(``clkbal_1_u_write_arb_g_slot\_0\__u_gate_u_icg``), and the SPEF that
the extraction wrote could not be read back (STA-1670). They are now named
by number (commit 5338f5c).

Run 15 (variant ``run15``, run 14's tree with commit 7f23ed1) was taken to
the end of global routing to judge the second setup repair, and stopped in
detailed routing, since its tree carried the same names. Top-grt-15::

    worst slack max -61.7
    worst slack min 4.0
    tns max -445.5

against top-grt-14's -137.6 ps (TNS -1.69 ns) on the same tree, with hold
unchanged.

Run 16 (variant ``run16``, commit 5338f5c) takes run 14's placement, builds
the tree again with the numbered buffers (the same figures as top-cts-14)
and goes on to the end.

Run 16 went on to the end. Its tree is top-cts-14's, and its global
routing top-grt-15's (the same figures: -61.7 ps, TNS -0.45 ns, hold +4.0
ps). Detailed routing (top-route-16) ended at 30 violations, each with a
supply net on one side; the routing ECO removed 68 grid via cuts and left
none. The timing ECO's own timing::

    [INFO FLW-0790] ECO EXTRACT worst setup -65.12 ps, worst hold -0.49 ps
    [INFO FLW-0800] before the ECO: worst setup -60.90 ps, worst hold -40.23 ps, setup TNS -2051.9 ps
    [INFO FLW-0804] 8 register clock pins to move to a nearer leaf net
    [INFO FLW-0800] on global-route estimates: worst setup -24.01 ps, worst hold -32.88 ps, setup TNS -76.2 ps
    [INFO FLW-0800] on the extracted parasitics again: worst setup -60.90 ps, worst hold -40.23 ps, setup TNS -2051.9 ps
    [INFO FLW-0800] after slew repair: worst setup -60.90 ps, worst hold -40.23 ps, setup TNS -2099.4 ps
    [INFO FLW-0800] after setup repair: worst setup 11.57 ps, worst hold -40.23 ps, setup TNS 0.0 ps
    [INFO FLW-0800] after hold repair: worst setup 5.50 ps, worst hold 5.00 ps, setup TNS 0.0 ps
    [INFO FLW-0800] after setup repair again: worst setup 20.64 ps, worst hold 1.55 ps, setup TNS 0.0 ps
    [INFO FLW-0802] 3407 nets changed by the repair, routed again globally

The ECO's session reads the project's constraints again, with the port
budgets against the reference register that the routed tree gives, and its
hold before the repair (-40.2 ps) is worse than the extraction session's
(-0.49 ps), which reads the constraints that the flow wrote (not traced
further). The second setup repair took 3.5 ps of hold back, and left +1.55
ps.

The fresh detailed route after the ECO ended at 196 violations (top-eco-13:
65), and the second routing ECO removed 165 grid via cuts, left one marker
with its rail's last via stack and sent 45 signal nets to be routed again.
The router then stopped on a scan enable pin without an access point
(DRT-1231 on ``u_collect_ctl.g_entry[3].fields[22]``'s SE pin), a pin of a
net that the ECO had not touched, as in run 12. Routing that pin's net again
in the same session took the router's first round from 154 to over 12,000
violations (it had by then routed far more than the 46 nets), and that
session was stopped twice, after 16 and after 10 minutes.

The routing ECO was changed for it (commits 5c18128 to 336c1e2):

* A pin without an access point stops the session after it is listed in a
  file beside the router's report (FLW-0782); the flow runs the step again
  from the same saved database, and the pin's net is routed again with the
  ECO's own nets from the start (FLW-0785).
* A round whose route leaves violations writes the database with them
  (FLW-0786), and the next round clears its report in the same way; up to
  eight sessions in all, the last of which stops with an error if
  violations are left.
* The router's output goes to the log as it runs (it was captured and
  printed only at the end, which hid the stopped sessions' progress).

Top-eco-16, on six threads: two sessions each stopped on one SE pin
(``g_entry[3].fields[22]``, then ``u_write_arb.g_slot[0].data[802]``),
about four minutes in. The third, with both nets added, routed 47 nets in
24 minutes down to 20 violations (356 after its first round), all in 3 by
4 um at the band's east end (x 545.1 to 548.4 um, y 173.6 to 177.4 um)
where the memory return data registers meet the grid's via stacks. Under
commit 5d38a1e that session stopped with them and wrote nothing
(FLW-0777); run again under 336c1e2 from the same database and pins, it
gave the same 20 violations in 24 minutes and wrote the database
(FLW-0786). The next round removed 23 more grid via cuts and
routed 7 signal nets and the two SE nets again, in 14 minutes: 175, 26, 14,
12, 12 and 0 violations, every rail still joined to the straps::

    [INFO FLW-0776] 23 grid vias removed, 0 markers left with their vias, 0 Recheck markers left, 7 signal nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    [INFO FLW-0778] routing ECO clean; 5_route.odb rewritten

These sessions ran outside make on run 16's databases with the committed
scripts (the last two with 336c1e2's loop, started from the pins already
listed), since run 16's earlier steps were kept; ``make route-top`` runs the same rounds in one step. The
flow's final report (top-final-16, GDS with the eight slice copies), with
the extracted parasitics read for each corner::

    tns max -4125.76
    worst slack max -79.89
    worst slack min 2.88

Against top-final-13: 1.9 ps better on the worst path, 1.7 ns better in
total, hold met. The timing ECO's own figure after repair (+20.6 ps) did
not survive its fresh detailed route and the extraction after it.

Sign-off items on top-final-16 (``signoff run --only
slack,electrical,clocks,routing,lvs`` with ``-D top=`` the run 16 folder,
its own ``--out``; signoff 1.6d, commit 336c1e2's tree):

* slack: setup -51.0 ps at SS in func and bist (``mem_wr_data[349]`` into
  ``u_write_arb.g_slot[1].data[349]``; 36 of 14,292 endpoints, 0.327 ns in
  all), against top-final-13's -59.1 ps on 110 endpoints (1.22 ns); setup
  at TT and hold at every corner pass (hold +2.9 ps)
* electrical: 9 pins over the 320 ps slew limit at SS and 6 at TT and FF,
  worst 0.377 ns at the D pins of ``g_slot[0]`` and ``g_slot[1].data[349]``
  (top-final-13: 16 pins, 0.395 ns)
* clocks: every item passes, port skew among them (top-final-13: 67.5 ps
  at SS); the check fails only because its pending row now has nothing to
  hold
* routing passes; LVS fails only its wells item, 2,280 n-wells inside the
  slice copies, as on every top before (the ``tool:`` row, tried again)

The rest of the whole run (DRC, IR, power, benches, equivalence and the
others) was not run on top-final-16 for want of time; top-final-13 stays
the top of the whole run and of ``runs/signoff.csv``.

A last ECO on top-final-16's routed database (flow variant ``run16e``,
commit 78261f8) was tried: extraction, then the timing ECO's repairs with
only the changed nets routed again. Its own timing read -29.1 ps setup and
-3.5 ps hold before repair, with 9 slew misses; its slew repair then
stopped on the global routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14356/Y' and net 'net14355' at grid (296115, 196365): found route to 10 pins, expected 11

The stage was taken out of the flow again (commit 3e1be79); the cause is
not traced.

make signoff from a clean checkout (run 17)
-------------------------------------------

``make signoff`` ran in a fresh clone of commit 5d38a1e with an empty
``build/`` from 05:24 to 07:27; commit 336c1e2, which changes only the
top's routing ECO script and its make rule, was pulled into the clone
before its top flow began (the slice's inputs are the same in both). Its
report: 6 steps passed and 14 failed.

* The slice (slice-eco-4): rebuilt to GDS and its views, and its whole
  sign-off run says SIGNOFF PASS, 28 checks, with slice-eco-3's figures
  (setup +12.3 ps, hold +2.76 ps, 27.064 mW).
* The top (top-*-17, placed afresh): after the tree -38.9 ps setup and
  +9.7 ps hold; global route -17.4 ps setup (TNS -65.4 ps) and +7.1 ps
  hold, the best of any run; detailed route 76 violations in 31 minutes,
  all with a supply net on one side, cleared by the routing ECO (191 grid
  via cuts removed, two markers left at rails' last stacks). The timing
  ECO's own timing went from -42.8 ps setup and -16.4 ps hold to -0.40 ps
  and +5.00 ps, and its incremental global route of the 1,479 changed
  nets then ended with congestion, which stopped the stage::

    [INFO FLW-0802] 1479 nets changed by the repair, routed again globally
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

  The timing ECO now lets that global route end with congestion and hands
  the guides to the detailed router (commit c3da4a8); that change has not
  run yet. With no final top database, the top's sign-off, flat timing,
  clock domain, SLVT share, counts, slice fit and top scan steps failed
  for want of it; the top's sign-off still passed design, size, bench,
  coverage and mutants. The scan shift of the slice and the four-state
  check passed with their bad inputs failing as they should.
* Run 17's routing steps were started again outside make from its saved
  database with that change and stopped at once, since they could not end
  in the time left; run 17 has no routed top.

make signoff from a clean checkout (run 18)
-------------------------------------------

On a new machine with an empty ``build/``, ``make signoff`` ran in a fresh
clone of commit df973b8 from 13:44 (its first pass). Stage times: slice to
GDS and views about an hour; top tree with its repair 17 minutes,
global route 37 minutes, detailed route 52 minutes (45 in the
router), the timing ECO 80 minutes with its fresh detailed route, the
second routing ECO 15 minutes, final 9 minutes.

* The slice (slice-eco-5): rebuilt to GDS and its views; its whole
  sign-off run says SIGNOFF PASS, 28 checks, with slice-eco-3's figures
  (setup +12.3 ps, hold +2.76 ps, 27.064 mW).
* The top (top-*-18, placed afresh): after the tree -38.1 ps setup and
  +9.4 ps hold (5,533 hold buffers); at global route -41.9 ps (TNS
  -194.4 ps) and +6.4 ps hold, 718,840 um of wire; detailed route 62
  violations, all with a supply net on one side, cleared by the first
  routing ECO (169 grid via cuts removed).
* Timing ECO (commit c3da4a8's incremental global route, its first run):
  13 register clock pins moved to nearer leaf nets; its own timing went
  from -49.7 ps setup (TNS -389.9 ps) and -22.5 ps hold to +20.2 ps and
  +5.00 ps; 1,667 changed nets were routed again globally and this time
  the route ended without congestion. The fresh detailed route of every
  signal net ended with 68 violations (66 shorts to supply shapes on M3,
  two spacings).
* The second routing ECO stopped on one marker that the script had no rule
  for, a spacing between a signal net's M5 wire and a VDD strap on M5::

    [ERROR FLW-0774] Metal Spacing between VDD net19535 on M5: grid vias are cleared on M3 only

  The top flow failed there, and the first pass was stopped while the
  top's sign-off ran on no final database. Commit 025aedf sends the
  signal net of such a marker back to the router and leaves the supply's
  shape (FLW-0788). The clone was brought to 025aedf and the routing ECO
  was run outside make from the same database, with the make rule's own
  command, and the route stage's stamp saved for its new inputs; one round
  removed 172 grid via cuts and routed five signal nets again, clean, and
  ``make final-top`` then wrote the GDS (top-final-18). The rest of make
  signoff's steps were run from the same clone by a copy of its script
  with the top's sign-off beside the project's checks; the slice's steps
  stand from the first pass.
* Flow's final report (top-final-18): setup -34.37 ps at SS (TNS
  -362.8 ps), hold -0.60 ps.
* Flat timing on top-final-18 with slice-eco-5 (``make flat-timing``):
  four of six runs fail. Setup -12.9 ps at SS (TNS -49.8 ps) on the
  enables of scoreboard and issue clock gates; hold -34.2 ps at SS (TNS
  -1.25 ns) on the memory return's slot registers
  (``mem_wr_data[173]`` to ``u_write_arb.g_slot[1].data[173]``) and
  -33.8 ps at FF (TNS -6.72 ns) on ports into the slices
  (``alu_wr_data[948]`` to ``gen_slice[7].u_slice`` ``alu_data_q[52]``,
  through three hold buffers in the slice). Shift passes at both
  corners. In the SS path the port's external delay refers to a clock
  arrival of 539.2 ps, while the flow read the mean of the top's registers
  at 660.4 ps after the tree; the flat script reads the constraints, and
  with them the port reference, before the parasitics (its comment says
  why), so the reference probably lacks the clock wires' delay and the
  port paths are timed about 120 ps early. That is a weakness of the
  project's check, not traced further in this run, and the figures stand
  as its verdict.
* The slice's timing views give the clock port no transition (the view's
  constraint is written from an SDC that drives no port). On slice-eco-5
  at FF, the hold requirement at ``alu_data_q[109]`` from its port rose
  from 203.6 to 209.9 ps with 40 ps of transition on ``clk`` and to
  211.3 ps with 60 ps (a probe with ``set_input_transition``, not in the
  flow); the tree left 133.3 ps of slew at ``gen_slice[7].u_slice/clk``
  before its repairs. So the views read hold into the slices some 6 to
  8 ps better than the slices see it, which is part of the gap between
  the top's sign-off and flat timing.
* Whole clock domain (``make clock-domain``): 703.3 ps and 143.1 ps at SS,
  524.4 ps and 114.9 ps at TT (fail), 421.4 ps and 98.1 ps at FF (pass);
  the slice alone as before (345.9 ps and 58.1 ps at SS).
* Counts: 239,294 placed instances (+20.2% against the estimate); SLVT
  share 0%; slice fit passes.

A last timing ECO on the routed top (trial, not in the flow)
-----------------------------------------------------------

Top-final-18's misses lie on wires that the timing ECO's fresh detailed
route drew after its repair: its own timing read +20.2 ps, the flow's
final report -34.4 ps. A further stage was tried on top-route-18's routed
database (commit 5847f53, ``flow/seginus_vrf/final_eco.tcl``), run by make
from the kept stages, in six sessions from 21:30 to 23:10:

* It reads the extracted parasitics of the final wires first and the
  constraints after them, as sign-off does: the port budgets then refer to
  a register pin chosen on the parasitics, and its timing read -30.49 ps
  setup (TNS -245.3 ps) and -0.60 ps hold, as sign-off's -30.0 ps. Read the
  other way round, as the timing ECO does, the same database read
  -12.9 ps.
* Port registers (core-clock registers that a core input reaches or that
  drive an output, with ``test_mode`` and ``scan_en`` held low): 2,526,
  mean clock arrival 684.5 ps at SS with the derates, worst 66.6 ps from
  it, as sign-off's 65.0 ps. The issue sequencer's two clock gates
  (``u_seq_gate``, ``u_skid_gate``, 122 port registers each) arrive 60.3
  and 51.3 ps before that mean; the write slots' 2,134 registers set it.
  Three and two of the tree's balancing buffers (BUFx8, about 24 ps each at
  SS) in front of those gates brought the worst port register to 45.0 ps,
  but setup fell to -70.4 ps (TNS -2,121 ps) and hold to -17.2 ps on the
  paths that those registers start. The balancing was taken out.
* Without it: slew repair (56 slew misses, 12 buffers), setup repair (177
  endpoints) and hold repair (3 buffers) took its own timing to +3.18 ps
  setup (RSZ-0062: not to the 20 ps margin) and +3.93 ps hold, timing the
  changed nets on the placement estimate. With the global router started
  incrementally on this routed database, as the timing ECO does, the slew
  repair stopped on a net whose rebuilt route reached 7 of its 8 pins
  (RSZ-0074) and the setup repair on GRT-0703, so the changed nets (527)
  took guides from a whole global route instead. The detailed router then
  reported 9,274 violations after its first pass and one after the
  eleventh: it routed far more than the changed nets (not traced).
* Its database, extracted again with the platform's rules and timed on
  the flow's constraints at both corners (a probe outside the flow, in the
  same way for the database before it): setup -42.77 ps (TNS -266.4 ps) at
  ``u_write_arb.g_slot[0].data[343]``, hold +1.29 ps; before it -30.49 ps
  (TNS -245.3 ps) at ``g_slot[0].data[381]`` and -0.60 ps. The stage made
  setup worse and was taken out of the flow (commit 7c9db4e); the routed
  top stays top-route-18's.

What it shows: the memory return's port paths from ``mem_wr_data`` to the
write slots move by 10 to 20 ps with each detailed route of the top, and
an ECO that routes afresh cannot hold them. The port skew sits in the
issue sequencer's branches, whose registers also start paths with no slack
to give, so its fix lies in the tree's balance of the port registers
rather than in an ECO after routing.

make signoff in one piece on kept stages (run 19)
-------------------------------------------------

``make signoff`` ran in a fresh clone of commit bd31438 from 23:24 to
about 02:05, with ``build/`` linked to the folder that held run 18's
results. Every stage of both levels found its inputs unchanged and kept
its results. The slice's GDS merge and its views were written again (a
new GDS differs from the kept one in its header dates), which made the
top's finish stage run again on the same routed database. No step was run
by hand.

Two faults of the stage cache showed on the way, each redoing a synthesis
that should have been kept, and each stopped and fixed before this run:

* The kept results were moved forward in time by one offset, so a top
  whose results were older than the slice's rewritten views looked out of
  date to the flow's own date checks (the top's synthesis started again).
  Commit 536a593 moves the kept results to the moments just before the
  restore, in their own order.
* A millisecond a file put that window three seconds back, behind the
  macro view that make had rewritten just before (the slice's synthesis
  and floorplan started again, and the run was stopped). Commit bd31438
  takes a microsecond a file. Before run 19, the dates of the slice's
  synthesis and first floorplan files that the stopped run had written
  again were set back by hand to their place before the rest of the
  floorplan; they came from the same inputs, and the stopped run had
  written no later stage.

Results, every figure as run 18's on the same databases:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - slice flow to GDS and views
     - pass (slice-eco-5 kept)
   * - top flow to GDS
     - pass (top-final-18 kept, finish redone)
   * - slice sign-off
     - SIGNOFF PASS, 28 checks (setup +12.3 ps, hold +2.76 ps,
       27.064 mW)
   * - top sign-off
     - SIGNOFF OPEN, 26 pass; slack (-30.0 ps SS, -0.6 ps FF hold),
       electrical (13 slew pins at SS), clocks (port skew 65.0 ps SS,
       54.6 ps TT) and LVS wells open, each on the pending list; record
       passes on run 18's slack; LVS wells the same 2,280 n-wells
   * - flat timing
     - fail, 2 of 6 runs good (setup -12.9 ps at SS; hold -34.2 ps at SS
       and -33.8 ps at FF on port paths)
   * - clock domain
     - fail at SS (703.3 and 143.1 ps) and TT (524.4 and 114.9 ps), FF
       passes
   * - SLVT share, counts, slice fit, scan shift of slice and top,
       four-state check
     - pass (0% SLVT; 239,294 placed instances; slice fit; all 18 top
       chains and both slice chains shift; no unknown control output)
   * - each check's bad input
     - each fails, as it must (eight of eight)
