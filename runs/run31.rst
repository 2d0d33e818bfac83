Run 31: derated, tabled slice views and a two-pass last repair
==============================================================

Run 31 is ``make signoff`` from an empty ``build/`` (linked to a folder
under ``/var/cache``) on a 15-core machine with 48 GB. It was started at
commit 07f814f and stopped while the slice's views were written, then
started again in the same folder at fea801a, which changes only the last
repair, the views' writer (the same views, byte for byte) and the hand-off
Liberty. The slice's stages, whose inputs are the same at both commits,
were kept.

What changed
------------

Flat timing on top-final-30 missed setup by 34.0 ps at SS into slice 7's
``out_entry_q[0]``, where sign-off, timing the slices by their views,
left at least 5.2 ps on every slice input. ``write_timing_model`` sets
the SDC's derates aside before it times anything, and it takes each input
with a sharp edge. A parent derates a view's delay arcs but never its
check arcs (OpenSTA's ``set_timing_derate`` without ``-cell_check``), so
the 5% on the slice's own data path and clock tree, and the slew at the
pin, were missing from every setup and hold constraint.

* The views' setup and hold constraints are now tables over the transition
  at the data pin (0, 25, 50, 100 and 150 ps). At each point the written
  value is shifted by the difference between the slice's own slack from
  that pin and edge with the derates and that transition, and the slack
  with neither (``flow/common/view_margins.tcl``). The written value plus
  the underated slack must be the same for every pin of a check, or the
  writer stops, which checks that the two agree. The slice's hand-off
  Liberty is written the same way. ``make view-margins`` runs it on a
  two-register block, and ``make view-margins-bad`` moves one written value
  by 10 ps and must fail.
* The top's hand-off Liberty stays scalar and underated. Tabled the same
  way on top-final-30, it took 84 minutes at SS, and the check then
  stopped it: the ``pclk`` setup constraints disagreed with the top's own
  slack by up to 4 ns.
* The last repair times its new nets on the placement's estimate. On
  top-final-30 it read +6.4 ps of setup and +5.0 ps of hold, and the
  extraction after its route -5.31 ps and -4.63 ps with the flow's
  constraints (sign-off: setup -5.3 ps, hold met). The stage now runs
  twice, the second pass on the extraction of the first pass's route.
* The setup miss of top-final-30 ends on a ``BUFx16f`` whose wire to a
  write slot's data register had 190 ps of slew at the D pin and 63 ps of
  wire delay. ``repair_timing`` does not split it. A load on a setup path
  below the margin with more than 150 ps of slew, over 40 um from its
  driver, now gets a repeater halfway, as a slew miss does.

The shifts on run 29's slice at SS, whose stages run 31 repeated::

    view_margins: clk hold 0 ps, 780 constraints shifted by 14.25 to 22.84 ps
    view_margins: clk setup 0 ps, 780 constraints shifted by 18.05 to 33.79 ps
    view_margins: clk setup 100 ps, 780 constraints shifted by 48.41 to 69.07 ps

Trials on top-final-30
----------------------

The slices' inputs on top-final-30 at SS in the functional mode, timed
with the sign-off constraints (``scripts/slice_clock_slew.tcl``):

.. list-table::
   :header-rows: 1

   * - Views
     - Worst setup into a slice
     - Pins below 0 ps
     - TNS
   * - scalar, as written
     - +5.2 ps
     - 0
     - 0
   * - scalar, derated, at 100 ps
     - -44.2 ps
     - 65
     - -1,416.4 ps
   * - tabled, derated
     - -32.2 ps (slice 7's ``out_entry[0]``)
     - 30
     - -389.2 ps

Flat timing gave -34.0 ps on the same pin. Hold into the slices at FF
stayed at +23.7 ps or more with the tabled views.

The last repair's passes, run again on a copy of run 30's folder at four
threads (the flow pins twelve, so the figures are not the flow's):

.. list-table::
   :header-rows: 1

   * - Pass
     - Extracted before it
     - Estimate after it
   * - first (run 30)
     - setup -14.3 ps (after the swap)
     - setup +6.4 ps, hold +5.0 ps
   * - second
     - setup -5.31 ps, hold -4.63 ps
     - setup +0.26 ps, hold +5.01 ps, 125 nets routed again
   * - third, with the repeaters on slow setup paths (3 nets)
     - setup +1.06 ps, hold +0.60 ps
     - setup +12.27 ps, 7 nets routed again
   * - after the third
     - setup +4.07 ps, hold +0.60 ps
     -

Run 31
------

The slice's stages and sign-off gave the same figures as runs 28 and 29,
with every recorded figure compared, and the release bars passed on the
same build (``signoff run signoff/vrf_slice.toml --release``)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vrf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's flow, stage by stage, against run 29 on the same slice (flow
SDC, SS setup and FF hold on the flow's own estimate at each stage):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 29 (scalar views)
     - Run 31 (tabled views)
   * - placement, slew repair
     - 574 nets, 1,028 buffers
     - 642 nets, 1,102 buffers
   * - clock tree, setup repair
     - -52.7 ps
     - -49.9 ps
   * - clock tree, hold buffers
     - 5,294
     - 5,855
   * - global route, setup
     - -34.8 ps
     - -65.6 ps
   * - global route, hold
     - +6.3 ps, 3,163 buffers
     - -43.5 ps, repair stopped (RSZ-0064) with 8.0 ns of TNS left

A report on the clock tree's database (``4_cts.odb``, the flow's
constraints, the placement's estimate) showed no regression into the
slices: two slice pins below 0 ps, the worst -17.9 ps, against 857 top
endpoints, the worst -51.6 ps on the write slots' data from the memory
return port. On the global-route database with the placement's estimate,
setup was -52.0 ps (TNS -4.0 ns) against run 29's -41.2 ps (TNS -0.4 ns),
with the write slots and the scoreboard's clock gate enables worst, and
hold -1.9 ps on one endpoint, so the flow's hold misses at global route
came from the global route's estimate.

The routing ECO did not converge. Each round the router shorted the clock
net ``clknet_3_2_0_u_collect_ctl.g_entry[2].fields_clk`` to one of slice
3's M6 supply pins at the slice's east edge (x = 269.136 um), 0.4 to 2.2 um
along the edge from the round before, alternately VDD and VSS::

    [INFO FLW-0789] M6 closed to routing from (268.795, 135.750) to (269.386, 136.282)
    [INFO FLW-0789] M6 closed to routing from (268.795, 133.574) to (269.386, 134.106)
    [INFO FLW-0789] M6 closed to routing from (268.795, 133.190) to (269.386, 133.722)
    [INFO FLW-0789] M6 closed to routing from (268.795, 131.014) to (269.386, 131.546)

The net's driver, ``clkbuf_3_2_0_u_collect_ctl.g_entry[2].fields_clk``
(``BUFx12f_ASAP7_75t_L``), stands 0.97 um east of that edge, under the
column of M1 to M7 VDD vias at x = 270.6 um, so its output is reached from
the slice's side. A trial round on a copy of the database that closed M6
along the whole edge moved the short to M3 above the slice's north-east
corner and added two shorts of other nets at that corner, five markers in
all. It was not kept. A cell beside a slice's edge needs room for its pins
before routing, which is a placement change for the next run.

The eighth round ended the top's flow::

    [ERROR FLW-0777] 5 routing violations left after the routing ECO's last round

``make signoff`` went on with the slice's sign-off (passed) and the
project's checks on a top that had no final database, and was then
stopped. Nothing after the routing ECO was run for the top: no timing ECO,
swap, last repair, finish, sign-off, flat timing or hand-off.
