Runs 24 and 25: make signoff from an empty build, twice
======================================================

Two runs of ``make signoff``, each in a fresh clone with ``build/`` linked
to an empty folder, on a machine new to the project (15 cores, 48 GB). Both
levels run at pinned thread counts: the slice at six for placement and
eight after it, the top at ten for placement and twelve for routing and
its ECOs (commit 959a578; runs 8 to 23 placed the top at six and routed
at ten).

* Run 24 started at 00:56 at commit 959a578 (``build24``).
* Run 25 started at 01:54 at commit c2d3dfc (``build25``), which writes
  the slice's views at the clock slew that the top's trunk delivers
  (below).

Run 24
------

Stage times on this machine, with run 25 beside it from 01:54: the slice
to GDS and views in 45 minutes (synthesis to global route 10, detailed
route 20, the ECO after routing and the finish the rest); the top from
synthesis to its finish in about 90 (placement 3, tree 8, global route 13,
detailed route 31, its ECOs and the finish about 35); the top's sign-off
in 45, most of it in the DRC deck (2,646 s). Run 20 took about seven hours
for the same steps on an older machine.

The slice
~~~~~~~~~

The slice repeated run 23 figure for figure up to its ECO after routing
(global route +20.69 ps and +9.53 ps, extraction +3.57 ps and +2.88 ps, 10
slew and capacitance misses). The ECO's slew repair, new since run 23,
added buffers on 15 nets and routed clean::

    [INFO FLW-0765] worst setup 3.57 ps, worst hold 2.88 ps (repair margins 10 and 10 ps), 10 slew and capacitance misses
    [INFO FLW-0766] 15 nets routed again after the timing repair
    [INFO FLW-0768] slew, setup and hold repaired; 5_route.odb rewritten

The slice's whole sign-off passed 28 groups, with every electrical item
met, and failed on one item only, the pending row for the slew that the
repair had fixed::

    FAIL  electrical   19 of 20 items passed, 519 s
            fail pending/*: nothing fails under the pending row vrf_slice:electrical: remove the row
    PASS  slack        54 of 54 items passed, 519 s
    figures: ... die_area_um2=9069.9 ... power_mw=27.037 period_ns=1 setup_slack_ns=0.01205 hold_slack_ns=0.002878 ...

The row was removed (c9e69eb). Run 25's slice, built from the same
inputs, then said SIGNOFF PASS (below).

The top
~~~~~~~

The top was built with the scripted clock trunk for the first time
through routing, and with the slices' views written at 159, 135 and
126 ps of clock slew (top-final-22's tree).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - tree (flow, after repair)
     - -34.9
     - +9.8
     - 3,985 hold buffers; slice view latency 322.2 ps, band target 545.0 ps
   * - global route (flow)
     - -45.3 (TNS -198.8)
     - +9.0
     - no overflow
   * - detailed route, extracted
     - -72.54 (TNS -4,618.7)
     - +0.82
     - 9 router violations, cleared by removing 19 grid vias
   * - timing ECO, on its own estimate
     - -14.89 (TNS -41.4)
     - +5.04
     - 1,087 nets changed, every signal net routed again
   * - after the fresh route, extracted
     - -94.42
     - +3.08
     - 56 router violations, cleared by removing 143 grid vias
   * - SLVT swap
     - -37.65 (TNS -74.4)
     - +3.08
     - 917 cells swapped, 407 kept by the hold guard
   * - sign-off (top-final-24)
     - -37.95
     - +3.08
     - see below

Sign-off on top-final-24 (SIGNOFF FAIL, 23 groups passing)::

    FAIL  slack        61 of 63 items passed, 387 s
            fail setup/func/SS: -0.037952 ns (at least 0), mem_wr_data[368] to u_write_arb.g_slot[0].data[368]$_DFF_P_/D; 3 of 14292 endpoints miss, by 0.07527 ns in all
    FAIL  electrical   10 of 19 items passed, 384 s
            fail slew/func/SS: 4 pins over; worst u_write_arb.g_slot[0].data[368]$_DFF_P_/D 0.4678 ns (at most 0.32), ...
    FAIL  clocks       20 of 24 items passed, 1356 s
            fail port_skew/func/SS/core_clk: 0.054998 ns (at most 0.05), u_write_arb.alu_mask[15]$_DFF_P_/CLK at 0.6185, mean 0.5635; 1 of 2527 port registers over
            fail port_skew/func/TT/core_clk: 0.052053 ns (at most 0.05), u_write_arb.alu_mask[15]$_DFF_P_/CLK at 0.477, mean 0.425; 1 of 2527 port registers over
    FAIL  drc          3 of 5 items passed, 2646 s
            fail rule/M5.AUX.3: 352 of 'M5 may not bend' at (272.14, 159.82) in seginus_vrf, ...; stock blocks have none
            fail rule/M6.AUX.3: 352 of 'M6 may not bend' at (272.14, 159.82) in seginus_vrf, ...; stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
            fail vrf_slice: build/signoff/vrf_slice/report.json says FAIL
    figures: ... die_area_um2=1.2225e+05 ... power_mw=248.09 period_ns=1 setup_slack_ns=-0.037952 hold_slack_ns=0.003083 ...

Causes, each read from the database:

* Setup and slew: the fresh route of the timing ECO left a BUFx24
  repeater (``wire24506``) at x = 409.1 um, 191 um east of the two write
  slot registers of memory return bit 368 that it drives (net
  ``net24505``, 39.3 fF, 467.8 ps of slew at the D pins, 154.8 ps of wire
  delay). Bit 7 has 342.6 ps. The swap changes no wire, so it could not
  mend them. The last repair (below) was written for this.
* Port skew: ``u_write_arb.alu_mask[15]`` hangs on leaf buffer
  ``clkbuf_leaf_61_clktrunk_registers_net``, whose stage takes 108.8 ps at
  SS against about 40 ps for the other leaves of the ungated registers'
  tree; the register's clock arrives 55.0 ps after the mean of the port
  registers. The clock pin ECO moves only pins more than 50 um from their
  leaf's driver, and moved none.
* DRC: all 704 markers lie in the rectangle of the M7 stitches over the
  middle slices (x 210.8 to 338.3 um, y 159.74 to 164.34 um, FLW-0751: 49
  stitches, 689 vias copied). Each stitch copies the vias of its net's
  nearest strap, and only the vias: the M5 and M6 landings of the copied
  stacks then meet in shapes that bend. Run 22, without the stitches,
  was clean on both rules. The stitches were judged on IR alone in their
  trial (``ir_hot_spots.rst``).
* Levels: the slice's report was run 24's, which failed on its stale
  pending row.

The project's checks on top-final-24: slice fit (10.80 um), counts
(236,907 placed instances), SLVT share (0.39%, 917 of 236,907), scan
shift of both levels and the four-state reset check pass, each with its
bad twin failing. Flat timing fails func and bist at SS (setup -38.0 ps,
the same memory return path) and passes at FF (hold +2.9 ps). The clock
domain reads 629.8 ps and 136.0 ps at SS, 486.0 ps and 104.5 ps at TT,
402.6 ps and 86.6 ps at FF (run 22: 672.2 and 127.3 ps at SS); the slice
alone 343.8 ps and 69.0 ps at SS. The port reference reads 563.5, 425.0
and 346.0 ps at SS, TT and FF (run 22: 611.4, 450.2, 359.8).

Slice views at the trunk's clock slew
-------------------------------------

The views of runs 22 to 24 were written at 159, 135 and 126 ps of clock
slew, measured at the slices' pins on top-final-22, whose tree the
scripted trunk has replaced. On run 24's tree (top-cts-24, placement
estimate, clock wires at M5's resistance), the trunk delivers 36.4 to
37.0 ps at SS, 31.9 to 32.5 ps at TT and 30.3 to 31.0 ps at FF at the
eight pins. Commit c2d3dfc writes the views at 37, 33 and 31 ps. The slow
view's clock latency then read 308.4 ps against 322.2 ps (FLW-0817 of
each run's tree), and the band's target fell from 545.0 to 528.1 ps.

Run 25
------

The slice repeated run 24's databases, and its whole sign-off said::

    SIGNOFF PASS vrf_slice ...

    SIGNOFF PASS vrf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +12.05 ps at SS, hold +2.88 ps at FF, IR drop 1.19 mV (0.17%)
and 27.04 mW. The slice signed off in run 24's build as well, once the
stale row was gone (the sign-off of top-final-24L's build, below).

The top went through placement, the tree and global route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - tree (flow, after repair)
     - -42.4 (739 endpoints)
     - +10.0
     - 5,599 hold buffers; band target 528.1 ps
   * - global route (flow)
     - -33.8 (TNS -117.6)
     - +10.0
     - no overflow
   * - detailed route, extracted
     - -98.08 (TNS -11,931.4)
     - -1.17
     - 6 clock pins to move

The timing ECO's setup repair then stopped the run after 1,574 passes,
at -53.2 ps on its estimate::

    1574* |      16 |     631 |       69 |     11 |    41 |    +0.0% |  -53.164 |   -17545.3 |    -2196.5 |   1050 | u_write_arb.g_slot\[0\].mask\[9\]$_DFF_P_/D
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (474, 327) usage=65535 limit=3400
    Error: timing_eco.tcl, 116 GRT-0229

An edge usage of 65535 is an unsigned count gone below zero: the
incremental global route, which the global route's estimate updates after
every change of the repair, lost count. Every later step of ``make
signoff`` failed for want of the top's databases (7 passed, 16 failed).

Commit 3ce8e94 takes the incremental global route out of the timing ECO.
A trial on a copy of run 25's routed top (``top-teco-25``, six threads,
beside the other runs) first kept the incremental route open and timed
new nets on the placement's estimate; the repair stopped after 30 passes
on ``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position``. Without the incremental route, the same trial ran to
the end of its repair and through the global route::

    [INFO FLW-0800] after setup repair: worst setup -41.89 ps, worst hold -1.17 ps, setup TNS -926.8 ps
    [INFO FLW-0800] after hold repair: worst setup -41.89 ps, worst hold 5.15 ps, setup TNS -926.8 ps
    [INFO FLW-0800] after setup repair again: worst setup -41.89 ps, worst hold 5.15 ps, setup TNS -789.7 ps
    [INFO FLW-0802] 1898 nets changed by the repair; every net is routed again globally

Its detailed route went from 21,419 violations after the first iteration
to 66 after the ninth, where it stayed, and it was stopped in its twelfth
iteration at 05:17, at 31.5 GB, to keep the machine's memory for the
sign-off of top-final-24L. So the stage now runs through, but run 25's top
would still have been far from closing: its repair reached only -41.9 ps
on its own estimate (run 24's: -14.9 ps), on a top that came out of
detailed routing at -98.1 ps.

The last repair
---------------

The swap changes no wire, so it cannot mend a net whose wire is itself
too slow. ``last_eco.tcl`` (``make last-eco-top``, commit e7657ae, margins
in ffe20e0) repairs slew, capacitance and setup after the swap, on an
extraction of the swapped database, times new nets on the placement's
estimate, and routes only the nets that it changed over the kept wires.

A trial at a setup margin of 5 ps, on a copy of top-final-24's swapped
database (four threads, beside other runs)::

    [INFO FLW-0840] before the last repair: worst setup -37.65 ps, worst hold 3.08 ps, setup TNS -74.4 ps, 4 slew and capacitance misses
    [INFO RSZ-0038] Inserted 11 buffers in 11 nets.
    [INFO FLW-0840] after slew repair: worst setup -2.96 ps, worst hold 3.08 ps, setup TNS -3.0 ps, 0 slew and capacitance misses
    [INFO RSZ-0051] Resized 1 instances: 0 up, 1 up match, 0 down, 0 VT
    [INFO FLW-0840] after setup repair: worst setup 14.42 ps, worst hold 3.08 ps, setup TNS 0.0 ps, 0 slew and capacitance misses
    [INFO FLW-0842] 24 nets changed by the repair, routed again over the kept wires

The router stopped twice on a scan enable pin of a write slot register
without an access point (``g_slot[0].data[293]/SE``, then
``g_slot[1].data[655]/SE``); the third session routed those two nets too,
from 883 violations after its first iteration to none. Extracted, the
result read -10.0 ps of setup (``mem_wr_mask[1]`` into
``g_slot[0].mask[1]``, whose resized buffer's nets were routed again),
+3.08 ps of hold, and no slew or capacitance miss. The first trial session
had read the constraints before the parasitics and chosen another port
reference register (-20.66 ps where the swap read -37.65 ps); the stage
reads the parasitics first, as the swap and sign-off do. Its first trial
also took the global route's estimate for new nets, and the resizer
stopped on RSZ-0074 (the database's global routes missed pins of 25 nets).

The margin was then raised to 20 ps, and ``make final-top`` at ffe20e0 ran
the stage on run 24's build (twelve threads), whose earlier stages it
kept::

    [INFO FLW-0840] after slew repair: worst setup -2.96 ps, worst hold 3.08 ps, setup TNS -3.0 ps, 0 slew and capacitance misses
    [INFO RSZ-0094] Found 42 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 29 instances: 0 up, 3 up match, 0 down, 26 VT
    [INFO FLW-0840] after setup repair: worst setup 13.16 ps, worst hold 3.08 ps, setup TNS 0.0 ps, 0 slew and capacitance misses
    [INFO FLW-0842] 81 nets changed by the repair, routed again over the kept wires

It stopped on the same two pins, and its third session went from 1,303
violations to none in six iterations. The finished top is top-final-24L.

Sign-off on top-final-24L, beside the slice's own run in the same build
(SIGNOFF FAIL, 24 groups passing)::

    PASS  electrical   19 of 19 items passed, 678 s
    FAIL  slack        61 of 63 items passed, 679 s
            fail setup/func/SS: -0.009487 ns (at least 0), mem_wr_mask[1] to u_write_arb.g_slot[0].mask[1]$_DFF_P_/D; 3 of 14292 endpoints miss, by 0.02064 ns in all
    FAIL  clocks       20 of 24 items passed, 1952 s
            fail port_skew/func/SS/core_clk: 0.05481 ns (at most 0.05), u_write_arb.alu_mask[15]$_DFF_P_/CLK at 0.6183, mean 0.5635; 1 of 2527 port registers over
            fail port_skew/func/TT/core_clk: 0.051973 ns (at most 0.05), u_write_arb.alu_mask[15]$_DFF_P_/CLK at 0.4769, mean 0.425; 1 of 2527 port registers over
    FAIL  drc          3 of 5 items passed, 2953 s
            fail rule/M5.AUX.3: 352 of 'M5 may not bend' at (272.14, 159.82) in seginus_vrf, ...
            fail rule/M6.AUX.3: 352 of 'M6 may not bend' at (272.14, 159.82) in seginus_vrf, ...
    FAIL  levels       0 of 1 items passed, 0 s
            fail vrf_slice: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       19 of 21 items passed, 0 s
            fail power_mw: 31.837, recorded as 247.18 (within 4.94)
            fail setup_slack_ns: -0.009487, recorded as 0.014183 (within 0.02)

Slew and capacitance pass everywhere. The worst setup path is the
memory return mask path above: the slot registers are clocked 63 ps
before the port reference register (540.6 against 603.6 ps at SS), and its
last three repeaters take 125.7, 58.0 and 79.5 ps on long wires. Hold at
FF reads +3.1 ps. The slice's sign-off in the same build said SIGNOFF
PASS at 05:14, but the top's run had started at 04:42, while the slice's
folder was being written again: it counted no slice power (31.8 mW
against 248.1 mW on top-final-24), so its power and IR figures left the
slices out, and its levels check found no slice run. Power, IR, levels and
slack were run again once the slice's run had ended (``--only
power,ir,levels,slack --record``, its own ``--out``):

    FAIL  slack        61 of 63 items passed, 100 s
    PASS  power        4 of 4 items passed, 252 s
    PASS  ir           2 of 2 items passed, 679 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       4 figures were written to runs/signoff.csv, not compared
    figures: power_mw=248.13 period_ns=1 setup_slack_ns=-0.009487 hold_slack_ns=0.003075

The top's worst drop is 5.82 mV on VDD (0.831%) and 6.12 mV on VSS
(0.874%) with the slices' power counted (``ir_hot_spots.rst``, after
section). ``runs/signoff.csv`` now holds top-final-24L's power and slack,
so that the record check compares the next run with this one.

The project's checks on top-final-24L (commit 3ce8e94): flat timing fails
func and bist at SS (setup -9.5 ps, TNS -20.6 ps, the same path) and
passes at FF (hold +2.9 ps) and in shift; the clock domain reads 629.6 ps
and 137.6 ps at SS, 485.9 ps and 106.1 ps at TT and 402.5 ps and 88.2 ps
at FF, the slice alone 343.8 ps and 69.0 ps at SS; the port reference
563.5, 425.0 and 346.0 ps; SLVT share 0.40% (943 of 236,919); counts
236,919 placed instances (top 49,383, each slice 23,442); slice fit
10.80 um; scan shift of all 18 chains of the top passes. The bad twins of
flat timing and the clock domain fail, as they should. ``make handoff``
(``HANDOFF_RUN=run24``) wrote 34 files and read each back, and ``make
handoff-bad`` failed on its cut SPEF and missing port. The slice's views
in that hand-off were written at the head's clock slew (37, 33 and 31 ps),
while top-final-24 was built on views at 159, 135 and 126 ps.

What these runs decided
-----------------------

* ``make signoff`` from an empty ``build/`` takes about three hours on
  this machine, which leaves room for a second build of the top in a day.
* The slice's ECO after routing now closes slew; the slice signs off from
  an empty ``build/`` (run 25).
* The views must follow the trunk: written at the old tree's slew they
  added 14 ps of latency at SS that the band balanced to.
* The SLVT swap cannot mend a net whose wire is too slow; the last repair
  with new cells can, and closed slew at the top, but its placement
  estimate of the new nets read 20 to 25 ps better than their routes on
  the memory return paths, which stay the top's worst.
* The incremental global route cannot stay open through the timing ECO's
  repairs on this top (GRT-0229, then GRT-0703 in a trial); the stage
  routes every net globally once after them.
* The M7 stitches cleared the top's IR hot spot (9.53 to 4.55 mV on VDD)
  but broke DRC until they copy the straps' landing patches.
* The scripted trunk brought the domain's insertion at SS from 672.2 ps
  (run 22) to 629.6 ps, still over 600 ps, and raised its skew at SS to
  137.6 ps; the slice's share (343.8 ps against 250 ps) is unchanged.
