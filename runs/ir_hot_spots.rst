IR drop hot spots: run 22 and the grid trial
============================================

The static drop is judged on the power-virus run at its own power, against
0.8% of the supply in the slice and 1.6% at the top (1.0% and 2.0% at 1.25
times the power, 3.0% together). The slice's analysis takes its M6 supply
pins as ideal sources. The top's analysis feeds each net at the bump points
of ``signoff/seginus_vrf.bumps.toml`` (460 on VDD, 455 on VSS) and counts
each slice with the 27.06 mW of its own sign-off run, drawn at its pins, so
that the two levels' drops add. Run 22 (slice-eco-5, top-final-22) passed
both with room to spare, but each map had a few points well above the rest
of the block. This record names them, describes the local grid change for
each, and gives the drop of a trial on run 22's own databases. The final
maps come from the rebuild of both levels with the changed scripts, which
has not run yet.

Hot spots in run 22
-------------------

Figures are from sign-off's voltage tables of slice-eco-5's run and of
top-final-22's second run (the one that counted the slices' power),
grouped in 5 um tiles in the slice and 10 um tiles at the top.

.. list-table::
   :header-rows: 1

   * - Level, net
     - Worst pin
     - Place
     - What draws the current
   * - slice VDD
     - 1.87 mV (0.267%), ``clkbuf_macro_g_bank_2__u_bank_u_ram_a_u_macro`` at (11.34, 79.65)
     - first row sites east of the west macro column, beside bank 2's macro A clock pins
     - the macro's clock buffer
   * - slice VSS
     - 1.88 mV (0.269%), ``clkbuf_macro_g_bank_1__u_bank_u_ram_b_u_macro`` at (47.14, 112.86)
     - first row sites west of the east macro column, beside bank 1's macro B clock pins
     - the macro's clock buffer
   * - top VDD
     - 9.53 mV (1.362%), ``_25430_`` at (226.94, 161.19)
     - the four rows between slice 3 and the first memory-return corridor
     - memory-return bus drivers and collector clock buffers
   * - top VSS
     - 5.13 mV (0.732%), ``clkbuf_3_3_0_u_collect_ctl.out_clk`` at (229.72, 161.46)
     - the same rows
     - the same cells

In the slice all eight macro clock buffers stand out. Their VDD pins read
1.24 to 1.87 mV and their VSS pins 1.27 to 1.88 mV, while the rest of the
slice stays at or below 1.0 mV (the south rows with the operand output
clock gates are next). ``post_cts.tcl`` puts each buffer (BUFx12f, or
BUFx16f for bank 1) at the macro's clock pins, 2.5 um from the
macro's pin edge. It draws about 32 uW at the power-virus load, ten times
a leaf buffer, all through one row's M1 and M2 rails. The rows beside a
macro column begin at the 2.0 um keep-out (x 10.368 in the west, they end
at 47.952 in the east), and the first regular M5 straps stand at 11.76 and
11.952 (46.32 and 46.512 in the east). The buffer therefore takes its
current from the straps on one side only, through one via stack a net.

At the top the worst tiles on both nets lie in the four rows between the
slices' keep-out and the first memory-return corridor (y 160.92 to
162.00), above slice 3. Between x 205 and 255 these rows draw 964 uW,
about 18 W/mm2, against 1.5 W/mm2 in the band:

.. list-table::
   :header-rows: 1

   * - Cells in the rows, x 205 to 255
     - Count
     - Power
   * - inverters driving ``mem_bus_data`` into the slices
     - 164
     - 533 uW (55%)
   * - clock buffers (collector control, write arbitration)
     - 16
     - 139 uW (14%)
   * - other logic
     - 118
     - 292 uW (30%)

The bus drivers sit at the corridor's mouth because the write arbitration
that registers the memory return is in the middle of the band, and each
bit's wire runs along the corridor to its slice. These rows are fed only
by the M2 to M7 via stacks under the regular M7 straps, one stack a net
every 5.184 um, and each stack has a single V5 cut (about 20 ohm through
the stack). The worst spot also lies under a VSS bump, so VDD comes from
bumps 50 um away, and VDD reads 4.4 mV more than VSS there. The next tiles
are the band's east end beyond the last bump column (VDD 5.09 mV, VSS 3.87
mV, wire buffers and holding registers of the memory return) and the
channel between slices 3 and 4 (VSS 4.10 mV, collector clock roots).

Changes
-------

Slice (18a0813, ``flow/vrf_slice/pdn.tcl``): one more M5 strap pair of
the core grid over the first row sites beside each macro column's pin
edge, centred 2.3 um from the edge (VSS at x 10.504 and VDD at 10.696 in
the west, VSS at 47.504 and VDD at 47.696 in the east, 0.12 um wide). The
script finds the pin side from each macro's ``rclk`` pin. The straps run
the full height, since pdngen's core straps cannot stop, and add the same
M2 to M5 stacks and M5 to M6 vias as the regular straps.

Top (c98c808, ``flow/seginus_vrf/pdn_stitch.tcl``, run after pdngen as
``POST_PDN_TCL``): a short M7 stitch, as wide as the regular straps, in
every gap between the regular M7 straps over the middle two slices (x
210.8 to 338.3), from y 159.74 to 164.34, which reaches the first M8 strap
of each net above the slices. A stitch takes the net of its east
neighbour, 1.296 um away, and copies that strap's via arrays on the rails
and the M8 strap, so that each net gets twice the stacks on those rows.
That gave 49 stitches and 689 vias (10 left out, where the neighbour's
rail is a channel row that does not reach the stitch). The stitches stop
below the corridor, because every stack is a landing that signal wires
must route around. A first version that also covered the rows between the
two corridors (1,838 vias) gave the same worst drop.

Trial
-----

The trial ran on run 22's routed databases (slice-eco-5's and
top-final-22's ``6_final.odb``) copied to the trial's build folder. Their
supply wires and pins were removed and pdngen built the grid again with
the changed script (at the top, the unchanged ``pdn.tcl`` and then
``pdn_stitch.tcl``). Signal wires were kept and not checked against the
new shapes, so these databases serve the drop analysis only. Rebuilt with
the old scripts, both grids came out shape for shape as run 22's, except
73 stacks at the top whose M2 to M4 cuts the routing ECO had thinned, and
sign-off's analysis script (below) read run 22's drops on them (1.87 and
1.88 mV, 9.53 and 5.13 mV).

The drop is sign-off's own: ``signoff run signoff/vrf_slice.toml --only ir
-j 3`` and ``signoff run signoff/seginus_vrf.toml --only ir -j 3`` (signoff
1.6d, each with its own ``--out``) on the changed databases, with the rest
of ``[files]`` from run 22. Each run computed the power again, 27.0 mW in
the slice and 247 mW at the top. For the top's run the slice's run 22
report was in place, so that each slice counted with its 27.06 mW as in
top-final-22's second run. Before those runs, sign-off's analysis script
of run 22 (OpenROAD's ``analyze_power_grid`` with run 22's instance powers
and sources) was run with only the database changed; it gave the same
worst drops and every pin within 0.01 mV at the top.

.. list-table::
   :header-rows: 1

   * - Level, net
     - Run 22
     - Trial
     - Worst pin in the trial
   * - slice VDD
     - 1.87 mV, 0.267%
     - 1.01 mV, 0.145%
     - ``clkbuf_leaf_14_clk``, south rows (19.12, 9.45)
   * - slice VSS
     - 1.88 mV, 0.269%
     - 1.17 mV, 0.168%
     - operand output clock gate, south rows (18.52, 6.48)
   * - top VDD
     - 9.53 mV, 1.362%
     - 6.56 mV, 0.937%
     - ``_25487_``, the same rows (226.40, 161.19)
   * - top VSS
     - 5.13 mV, 0.732%
     - 3.87 mV, 0.552%
     - ``wire8088``, east end of the band (546.21, 218.16)

The macro clock buffers now read 0.77 to 1.00 mV on VDD and 0.78 to 1.05
mV on VSS, within the rest of the slice. At the top the VSS map has no
hot spot left. On VDD the rows above slice 3 are still the worst point,
1.3 times the band's east end instead of 1.9 times, because the share
that comes from the bumps' distance is not touched by a local change.

Both levels together, at 1.25 times the power-virus power
----------------------------------------------------------

Static drop is linear in the load current on a fixed grid with ideal
sources, so each level's worst drop at the run's own power is multiplied
by 1.25 and the two are added. The sum takes the worst pin of each level
although they lie in different places (the top's worst pin is in the
band, outside every slice), so it is an upper bound.

.. list-table::
   :header-rows: 1

   * - Net
     - Run 22
     - Trial
     - Limit
   * - VDD
     - 1.25 x (0.267 + 1.362) = 2.04%
     - 1.25 x (0.145 + 0.937) = 1.35%
     - 3.0%
   * - VSS
     - 1.25 x (0.269 + 0.732) = 1.25%
     - 1.25 x (0.168 + 0.552) = 0.90%
     - 3.0%

Routing cost
------------

Supply shapes, via landings included, were counted against each routing
layer's tracks: a track is taken where a minimum-width wire on it would
touch a shape or stand closer than the minimum spacing.

.. list-table:: Slice, whole die
   :header-rows: 1

   * - Layer
     - Track length taken, run 22's grid
     - Trial
   * - M3
     - 1,087 um (0.43%)
     - 1,243 um (0.49%)
   * - M4
     - 2,583 um (1.37%)
     - 2,806 um (1.49%)
   * - M5
     - 26,709 um (14.1%), 182 of 1,215 tracks over half their length
     - 29,177 um (15.4%), 198 tracks over half their length
   * - M2, M6
     - 9.8%, 24.9%
     - unchanged

The 16 M5 tracks under the new straps carried 782 um of run 22's signal
wire in the west (55 nets) and 782 um in the east (31 nets), which the
rebuild must route elsewhere.

.. list-table:: Top
   :header-rows: 1

   * - Layer
     - Run 22's grid
     - Trial
   * - M3, M4, M5, M6, whole die
     - 15,706, 29,641, 19,940, 73,338 um
     - 15,771, 29,772, 20,013, 73,462 um
   * - M7, whole die
     - 450,919 um (23.6%)
     - 453,173 um (23.7%)
   * - M3 tracks blocked in the driver rows above slices 3 and 4
     - 743 of 3,541
     - 1,478
   * - M5 tracks blocked in the same rows
     - 595 of 2,656
     - 1,183

The driver rows are a short crossing, but every wire from the band down to
those slices' north pins crosses them. In run 22 1,002 M3 and 448 M5 wires
crossed them there, 289 and 121 of them where the new stacks now stand.

Global routing of run 22's ``4_cts.odb`` with each grid rebuilt (the
levels' layer settings, congestion iterations 50) found no overflow with
either grid:

.. list-table::
   :header-rows: 1

   * - Level
     - Resource, old grid
     - Resource, new grid
     - Wire, old grid
     - Wire, new grid
   * - slice
     - 920,420
     - 913,822 (M5 -1.4%, M3 -1.1%)
     - 289,004 um
     - 289,040 um
   * - top
     - 6,790,733
     - 6,785,554
     - 700,535 um
     - 700,830 um

Every via of both changes is one of the arrays that pdngen already places
in the same grid (the top's V6 arrays keep the 0.078 um cut pitch). The
smallest gap between a new via array and any other on the same cut level
equals the old grid's smallest gap on levels V2 to V6 in both levels. The
top's new M7 to M8 arrays stand 0.752 um from their neighbour's on the
same M8 strap, closer than anywhere in the old grid (1.056 um) but far
above any cut spacing rule.

Maps
----

Maps come from ``make ir-maps`` (``scripts/ir_map.py``), with one full
scale for each level: 2 mV in the slice and 10 mV at the top. At the top's
scale the driver rows are one pixel high, along the slices' north edge.

Run 22: ``vrf_slice_ir_VDD_before.png``, ``vrf_slice_ir_VSS_before.png``,
``seginus_vrf_ir_VDD_before.png``, ``seginus_vrf_ir_VSS_before.png``.

.. image:: images/vrf_slice_ir_VDD_before.png
.. image:: images/vrf_slice_ir_VSS_before.png
.. image:: images/seginus_vrf_ir_VDD_before.png
.. image:: images/seginus_vrf_ir_VSS_before.png

Trial: ``vrf_slice_ir_VDD_trial.png``, ``vrf_slice_ir_VSS_trial.png``,
``seginus_vrf_ir_VDD_trial.png``, ``seginus_vrf_ir_VSS_trial.png``.

.. image:: images/vrf_slice_ir_VDD_trial.png
.. image:: images/vrf_slice_ir_VSS_trial.png
.. image:: images/seginus_vrf_ir_VDD_trial.png
.. image:: images/seginus_vrf_ir_VSS_trial.png

After the rebuild: not yet run. Both levels must be rebuilt from the
floorplan with these scripts and signed off. The maps are then made with
``make ir-maps`` (tag ``after``, the top's tables taken from a run that
counted the slices' power).

After: the rebuilt levels
-------------------------

Both levels were rebuilt with the local straps and stitches from an empty
``build/`` (runs 24 and 25, ``run24_25.rst``), and the maps were made with
``make ir-maps IR_MAP_TAG=after`` from the sign-off runs on slice-eco-7
(run 24's build, the same databases as run 25's) and on top-final-24L
(its second run of power and IR, which counted the slices' power:
248.1 mW; the first, beside the slice's own run, had counted none). Before is run 22 (slice-eco-5,
top-final-22), on the same scale for each level.

.. list-table::
   :header-rows: 1

   * - Level and rail
     - Before (run 22)
     - After
   * - ``vrf_slice`` VDD
     - 1.87 mV (0.267%)
     - 1.09 mV (0.156%)
   * - ``vrf_slice`` VSS
     - 1.88 mV (0.269%)
     - 1.19 mV (0.170%)
   * - ``seginus_vrf`` VDD
     - 9.53 mV (1.362%)
     - 5.82 mV (0.831%)
   * - ``seginus_vrf`` VSS
     - 5.13 mV (0.732%)
     - 6.12 mV (0.874%)
   * - both levels at 1.25 times the power, worse rail
     - 2.04% (VDD)
     - 1.31% (VSS: (0.170% + 0.874%) x 1.25)

.. image:: images/vrf_slice_ir_VDD_before.png
.. image:: images/vrf_slice_ir_VDD_after.png
.. image:: images/vrf_slice_ir_VSS_before.png
.. image:: images/vrf_slice_ir_VSS_after.png
.. image:: images/seginus_vrf_ir_VDD_before.png
.. image:: images/seginus_vrf_ir_VDD_after.png
.. image:: images/seginus_vrf_ir_VSS_before.png
.. image:: images/seginus_vrf_ir_VSS_after.png

The top's VDD drop is lower than the trial's (6.56 mV) as well, but its
VSS drop rose from 5.13 to 6.12 mV (the trial read 3.87 mV). The rebuilt
top places its band differently; where its worst VSS point now lies, and
what draws the current there, has not been traced. Timing and IR
hold together on neither final database: top-final-24L misses setup by
9.5 ps at SS, and the stitches that cleared the top's hot spot broke
sign-off's DRC on M5 and M6 (their copied vias lacked the strap's landing
patches, fixed in the script at 526c7e5 and not yet rebuilt). The
slice's database meets both.

Open and unchecked
------------------

* Both levels were rebuilt with the changes (above). The top's stitches
  broke DRC, and the top with the fixed stitches has not been built.
* The top's routing ECO (``route_eco.tcl``) removes grid vias whose M3
  landings touch the router's last markers. More stacks in the driver
  rows give it more to remove, which would take back part of the gain.
* The DRC deck has not been run on the trial databases. Only the via
  gaps above were compared.
* The slice's pair sits under the macro clock buffers only while
  ``post_cts.tcl`` places them 2.5 um from the pin edge. The top's stitches
  cover the middle two slices, where run 22 placed the bus drivers; another
  placement could move the cluster.
* In the slice, 91 VDD and 101 VSS pins away from the new straps read up
  to 0.13 and 0.18 mV more than before. The most affected are in the south
  rows near x 19, 8 um from the west pair, where the VSS worst pin rose
  from 1.01 to 1.17 mV. It comes from the west pair alone (with only the
  east pair those pins read as before), and no cause has been found. At
  the top no pin reads more than 0.02 mV higher.
* The top's VDD worst point is still in the rows above slice 3, and the
  band's east end (5.09 mV) was left as it is.
* The powers rest on a zero-delay simulation of the workload and on the
  estimated 2.0 mW macro. At the top each slice's current enters at its
  pins, not at its macros' positions.
