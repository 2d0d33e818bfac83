Runs
====

One line per run that decided something. Slack is at the SS corner in the
functional mode unless the stage says otherwise, hold at the FF corner, and
area is the die. Records of each run are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice-place-1
     - 1b1c429
     - ``vrf_slice``
     - legal placement (3_place)
     - +133.7, ideal clocks
     - 0
     - -6.65, before the clock tree
     - none in the placer's route estimate
     - not run
     - 9,070 (58.32 x 155.52), 56.6% used
     - ``slice_place_1.rst``
   * - slice-cts-1 to slice-cts-3
     - before 40d5246
     - ``vrf_slice``
     - clock tree and repair
     - -24.7
     - 
     - -72.6, repair stopped at 4,258 buffers
     - not routed
     - not run
     - 5,197 um2 of cells and macros
     - ``vrf_slice_cts_hooks.rst``, ``vrf_slice_cts_tree.rst``, ``vrf_slice_cts_hold.rst``
   * - slice-cts-4, slice-cts-5
     - 40d5246
     - ``vrf_slice``
     - clock tree
     - 
     - 
     - stopped on a stale estimate
     - not routed
     - not run
     - 
     - ``vrf_slice_cts_estimate.rst``
   * - slice-cts-6, slice-grt-7
     - 40d5246
     - ``vrf_slice``
     - global route
     - +0.3
     - 0
     - +10.0 after 1,807 hold buffers
     - 76 (M3 21, M5 54, M4 1)
     - not run
     - 5,197 um2
     - ``vrf_slice_cts_hold_margin.rst``, ``vrf_slice_grt_congestion.rst``
   * - slice-route-1
     - 40d5246
     - ``vrf_slice``
     - routed, GDS, whole signoff run
     - -2.2 in signoff (one path)
     - -0.002 ns
     - met in every mode and corner
     - 0
     - 0 router violations
     - 9,070 die, 5,351 um2 cells and macros (59.4%), 23,367 instances
     - ``vrf_slice_route_1.rst``
   * - top-place-1 to top-place-6
     - 04f8bd5, c098da8
     - ``seginus_vrf``
     - placement
     - -660 to -154 (run 6, final RTL)
     - -237 to -8.2 ns
     - -14.5, before the clock tree
     - none at global route (run 5)
     - not run
     - 549.5 x 222.5 um (run 6)
     - ``top_place.rst``
   * - slice-route-2
     - 9d416ee
     - ``vrf_slice``
     - routed, GDS, whole signoff run (recorded)
     - +6.3 in signoff
     - 0
     - +3.7 in signoff (FF)
     - 0
     - 0, and 0 router violations
     - 9,070 die, 5,324 um2 cells and macros (59.6%), 23,483 instances
     - ``vrf_slice_route_2.rst``
   * - slice-route-3
     - 2c9d993
     - ``vrf_slice``
     - routed (trial, not kept)
     - -34.8 in the flow's final report
     - -72.8 ps
     - +5.7
     - 0
     - not run
     - as slice-route-2
     - ``vrf_slice_route_2.rst``
   * - top-place-7, top-cts-7
     - 2c9d993 with the write arbitration change
     - ``seginus_vrf``
     - placement, clock tree (failed)
     - -27.8 placed (register paths, ideal clocks), -185 after the tree
     - 
     - repair stopped at 8,951 hold buffers
     - not routed
     - not run
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - top-place-8, top-cts-8, top-grt-8
     - 9d416ee
     - ``seginus_vrf``
     - global route
     - -49.4 placed (register paths, ideal clocks), -67.1 on ``scan_out[16]``; -29.9 at global route
     - -0.47 ns at global route
     - +10.0 after 3,483 and 673 hold buffers
     - 0
     - not run
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - top-route-8
     - 9d416ee
     - ``seginus_vrf``
     - detailed routing (stopped by the kernel, out of memory)
     - -29.9 at global route
     - -0.47 ns at global route
     - +10.0 at global route
     - 0
     - 53 router violations left in round 11
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - top-place-10
     - 3eb9829
     - ``seginus_vrf``
     - legal placement (3_place), core chain ending beside its pin
     - -35.7 placed (ideal clocks, before repair); ``scan_out[16]`` +229.4
     - -974
     - not timed before the tree
     - not routed
     - not run
     - 549.5 x 222.5 um
     - ``top_place.rst``
   * - top-route-9
     - 3eb9829 (router settings), from top-grt-8
     - ``seginus_vrf``
     - detailed routing, rounds capped; its ECO stopped on DRT-1231 and was
       not taken further (run 10 replaced it)
     - -29.9 at global route
     - -0.47 ns at global route
     - +10.0 at global route
     - 0
     - 13 router violations, 5 grid vias removed by the router
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - slice-eco-1
     - e56c759
     - ``vrf_slice``
     - routed, clock sink and hold ECO, GDS, whole sign-off: SIGNOFF PASS
     - +6.35 (sign-off, SS)
     - 0
     - +10.0 (sign-off, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 9,070 (58.32 x 155.52 um)
     - ``vrf_slice_route_2.rst``
   * - top-cts-10, top-grt-10, top-route-10, top-final-10
     - 677e4ff (flow; its placement, tree and routing steps unchanged since 3eb9829)
     - ``seginus_vrf``
     - routed with the routing ECO, GDS, whole sign-off
     - -73.3 after the tree, -56.4 at global route, -98.6 in the flow's final
       report
     - -5.03 ns at global route, -13.8 ns final report
     - +10.0 at global route, -10.7 in the final report
     - 0
     - 57 router markers; 140 grid via cuts removed by the ECO, one marker
       left
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - slice-rebuild-1
     - e77990a
     - ``vrf_slice``
     - rebuilt from a clean checkout on a new machine, routed, GDS, whole
       sign-off: SIGNOFF FAIL on slack
     - -15.6 (sign-off, SS, 2 endpoints)
     - -0.022 ns
     - +2.75 (FF)
     - 0
     - 0 (router and sign-off DRC)
     - 9,070
     - ``vrf_slice_route_2.rst``
   * - slice-eco-2
     - e6308df
     - ``vrf_slice``
     - slice-rebuild-1 with the setup and hold ECO after routing, GDS, whole
       sign-off: SIGNOFF PASS
     - +12.3 (sign-off, SS)
     - 0
     - +2.76 (sign-off, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 9,070
     - ``vrf_slice_route_2.rst``
   * - slice-eco-3
     - 95f5068
     - ``vrf_slice``
     - rebuilt from a clean checkout on another new machine, routed with
       the ECO, GDS, whole sign-off: SIGNOFF PASS
     - +12.3 (sign-off, SS), as slice-eco-2
     - 0
     - +2.76 (sign-off, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 9,070
     - ``vrf_slice_route_2.rst``
   * - top-cts-11, top-cts-11b
     - e77990a to fde8b00 (memory return registers packed at the east end)
     - ``seginus_vrf``
     - clock tree, global route stopped
     - -217.6 and -115.2 after the tree's repair and legalizing
     - 
     - met, with 6,909 and 6,515 hold buffers
     - top-grt-11b overflowed at the east end (3,196 to 3,858 congested
       edges) and was stopped
     - not run
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - top-place-11c, top-cts-11c, top-grt-11c, top-route-11c, top-final-11c
     - cf9b7ae (run with fde8b00 and the packing turned off, which cf9b7ae
       makes the default)
     - ``seginus_vrf``
     - routed with the routing ECO, GDS, sign-off of slack, electrical,
       clocks, routing and LVS only
     - -41.1 placed, -40.5 after the tree, -77.3 at global route, -97.6 in
       the final report, -102.4 in sign-off (SS)
     - -1.37 ns at global route, -4.75 ns final report, -5.2 ns sign-off
     - +6.6 at global route, -10.3 final report, -7.2 sign-off (FF)
     - 0
     - 13 router markers, cleared by the ECO (31 grid via cuts); sign-off
       routing passes; DRC not run
     - 549.5 x 222.5 um
     - ``top_route.rst``, ``top_signoff.rst``
   * - top-eco-12 (three trials), top-final-12
     - 486f36c to f66fa59 (timing ECO after routing), on top-route-11c
     - ``seginus_vrf``
     - routed, timing ECO, routed afresh, routing ECO, GDS; sign-off of
       slack, electrical, clocks, routing and LVS only
     - -93.9 before the ECO and -9.7 after its repair (its own timing);
       -131.4 in the final report, -137.3 in sign-off (SS)
     - -16.5 ps after the ECO's repair; -3.29 ns final report, -3.74 ns
       sign-off (120 endpoints)
     - +0.03 after the ECO's repair; -3.3 final report and sign-off (FF)
     - 0
     - trials 1 and 2 stalled at 3,040 and 2,709 router violations; trial
       3 (fresh route) 19, cleared by the routing ECO except five Recheck
       markers left to sign-off
     - 549.5 x 222.5 um
     - ``top_route.rst``, ``top_signoff.rst``
   * - top-place-13, top-cts-13, top-grt-13, top-route-13, top-eco-13, top-final-13
     - 8757efd and 95f5068 (timing ECO on estimates for new nets), rebuilt from synthesis on a new machine
     - ``seginus_vrf``
     - routed, timing ECO, GDS, whole sign-off: SIGNOFF FAIL (25 checks pass)
     - -22.2 placed, -57.6 after the tree, -123.3 at global route, -63.6
       after the ECO's repair (its own timing), -81.8 in the final report,
       -59.1 in sign-off (SS)
     - -5.38 ns at global route, -5.82 ns final report, -1.22 ns sign-off
       (110 endpoints)
     - +1.5 at global route, +1.96 final report and sign-off (FF)
     - 0
     - 75 router markers, 181 grid via cuts removed; 65 after the ECO's
       fresh route, 162 removed, clean; sign-off DRC clean in 253 of 1,265
       windows
     - 549.5 x 222.5 um
     - ``top_route.rst``, ``top_signoff.rst``
   * - top-cts-14, top-grt-14, top-grt-15
     - bdd217e (early gated branches balanced), 7f23ed1 (setup repaired
       again after hold and slew repair)
     - ``seginus_vrf``
     - global route; run 14 stopped at its extraction (STA-1670 on the
       balancing buffers' names), run 15 stopped in detailed routing
     - -55.2 after the tree; -137.6 at global route (run 14), -61.7 with
       the last setup repair (run 15)
     - -1.69 ns and -0.45 ns at global route
     - +9.6 after the tree (3,644 hold buffers), +4.0 at global route
     - 0
     - not run
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - top-cts-16, top-grt-16, top-route-16, top-eco-16, top-final-16
     - 5338f5c (balancing buffers named by number); routing ECO rounds of
       336c1e2
     - ``seginus_vrf``
     - routed to GDS after the timing ECO; sign-off items slack,
       electrical, clocks, routing and LVS only
     - -55.2 after the tree, -61.7 at global route (as top-grt-15), +20.6
       after the ECO's repairs (its own timing), -79.9 in the flow's final
       report, -51.0 at sign-off (SS)
     - -0.45 ns at global route, -4.13 ns final report, -0.33 ns sign-off
     - +4.0 at global route, +2.88 final report, met at sign-off
     - 0
     - 30 router markers, 68 grid via cuts removed; 196 after the ECO's
       fresh route, cleared in four routing ECO sessions (two stopped on SE
       pins without access points, then 20 markers, then 0); sign-off's
       routing passes
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - slice-eco-4, top-place-17, top-cts-17, top-grt-17, top-route-17
     - 5d38a1e, with 336c1e2 for the top (``make signoff`` from a clean
       clone)
     - both
     - slice to GDS with SIGNOFF PASS; top stopped in the timing ECO
       (GRT-0116 on the incremental global route)
     - slice +12.3; top -38.9 after the tree, -17.4 at global route, -0.40
       after the ECO's repairs (its own timing)
     - top -65.4 ps at global route
     - slice +2.76; top +9.7 after the tree, +7.1 at global route
     - 0
     - top 76 router markers, cleared by the routing ECO
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - slice-eco-5, top-place-18, top-cts-18, top-grt-18, top-final-18
     - df973b8 (``make signoff`` from a clean clone on a new machine),
       with 025aedf for the top's second routing ECO, run outside make
     - both
     - slice to GDS with SIGNOFF PASS; top to GDS after the timing ECO;
       whole top sign-off run (SIGNOFF FAIL, 25 pass)
     - slice +12.3; top -38.1 after the tree, -41.9 at global route,
       +20.2 after the ECO's repairs (its own timing), -34.4 final
       report, -30.0 at sign-off (SS)
     - top -194.4 ps at global route, -362.8 ps final report, -233.1 ps
       sign-off
     - slice +2.76; top +9.4 after the tree, +6.4 at global route, -0.60
       final report and sign-off
     - 0
     - 62 router markers cleared by the first routing ECO; 68 after the
       ECO's fresh route, cleared in one round once it routed a signal
       net against an M5 strap again (025aedf); sign-off's routing and DRC
       pass
     - 549.5 x 222.5 um
     - ``top_route.rst``, ``top_signoff.rst``
   * - top-eco-19 (trial)
     - 5847f53
     - ``seginus_vrf``
     - a last timing ECO on top-route-18's routed database, taken out of
       the flow again (7c9db4e)
     - -30.5 before it, +3.2 after its repairs (its own timing), -42.8
       after its detailed route (extracted and timed outside the flow)
     - -245.3 ps before it, -266.4 ps after
     - -0.60 before it, +1.29 after
     - not read
     - 9,274 router markers after the first pass, one at the end; the
       routing ECO was not run on it
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - slice-eco-5, top-final-18 (run 19)
     - bd31438 (``make signoff`` from a clean clone, ``build/`` kept from
       run 18)
     - both
     - every step of ``make signoff`` in one run: the slice's GDS merge,
       views and whole sign-off (SIGNOFF PASS), the top's finish and whole
       sign-off (SIGNOFF OPEN, 26 pass), the project's checks
     - slice +12.3; top -30.0 at sign-off (SS)
     - top -233.1 ps sign-off
     - slice +2.76; top -0.60 sign-off
     - 0
     - sign-off's routing and DRC pass
     - 549.5 x 222.5 um
     - ``top_route.rst``, ``top_signoff.rst``
   * - slice-eco-5, top-final-20 (run 20)
     - 80dce38, b6daf16 for the checks (``make signoff`` from an empty
       ``build/``)
     - both
     - every step in one run from an empty build: slice SIGNOFF PASS, top
       SIGNOFF FAIL (25 pass, record fails), the project's checks
     - slice +12.3; top -58.4 at sign-off (SS)
     - top -2,268 sign-off
     - slice +2.76; top +4.6 sign-off
     - 0
     - sign-off's routing and DRC pass
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - top-final-21 (run 21)
     - 91e14b6, 0f9de27 (kept stages of run 20)
     - ``seginus_vrf``
     - SLVT swap on run 20's routed database, finish, whole sign-off
       (SIGNOFF FAIL, 26 pass: clocks, levels, LVS wells, record), the
       project's checks
     - +13.0 at sign-off (SS)
     - 0
     - +4.6 sign-off
     - 0
     - sign-off's routing and DRC pass
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - slice-eco-5, top-final-22 (run 22)
     - 6918f80 (kept stages of run 20)
     - both
     - clock pin moves and SLVT swap on run 20's routed database, finish,
       the slice's whole sign-off (SIGNOFF PASS) and the top's (27 pass;
       LVS wells open; levels, power, IR and record passing in a second
       run), the project's checks
     - slice +12.3; top +14.2 at sign-off (SS)
     - 0
     - slice +2.76; top +4.6 sign-off
     - 0
     - sign-off's routing and DRC pass
     - 549.5 x 222.5 um
     - ``top_route.rst``
   * - flat timing on run 22's databases, one port reference
     - d6430de
     - both, flat
     - ``make flat-timing`` and ``make port-reference`` with the top's own
       registers as the flat port reference (6 of 6 pass)
     - +11.2 at SS
     - 0
     - +2.8 at FF (was -4.0)
     - 
     - 
     - 
     - ``flat_port_reference.rst``
   * - slice-eco-6 (run 23)
     - e4d0531, the ECO fix after it
     - ``vrf_slice``
     - rebuilt from the floorplan with the local straps and margins, to
       GDS and views; sign-off stopped after 16 groups on a slew miss; the
       slew repair ECO on it routed clean, not signed off
     - +12.1 at sign-off (SS)
     - 0
     - +2.9 at sign-off (FF)
     - 0 at global route
     - not run
     - 9,070 (58.32 x 155.52)
     - ``vrf_slice_run23.rst``
   * - top-cts-c1, top-grt-c1 (clock candidate 1)
     - 6ac4721, e9ecf74 (run 22's placed top)
     - ``seginus_vrf``
     - built trunk and balanced band; tree and global route
     - -15.3 after the tree, -51.8 at global route
     - -294.9 at global route
     - +9.9, +8.5
     - 0
     - not routed
     - 549.5 x 222.5 um
     - ``top_clock_tree.rst``
   * - top-cts-c2, top-grt-c2 (clock candidate 2)
     - 93d4c9a (run 22's placed top)
     - ``seginus_vrf``
     - candidate 1 with the gates tap built by the tree builder; tree and
       global route
     - +8.3 after the tree, -21.3 at global route
     - -39.2 at global route
     - +9.9, +9.9
     - 0
     - not routed
     - 549.5 x 222.5 um
     - ``top_clock_tree.rst``
   * - top-repeat-1a, 1b, 2a, 2b
     - 87bc9bd (1a, 1b), 7efd1e0 (2a, 2b)
     - ``seginus_vrf``
     - each pair twice from run 22's floorplan, side by side: 1a and 1b
       placed, with different databases; 2a and 2b to global route, with
       the same databases at every step
     - -43.5 after the tree, -45.1 at global route (2a, 2b)
     - 
     - +9.7 after the tree, +8.2 at global route (2a, 2b)
     - 0 at global route
     - not run
     - 549.5 x 222.5 um
     - ``top_repeatability.rst``
   * - ir-trial-1 (on run 22's databases)
     - 18a0813, c98c808
     - both
     - grid rebuilt with the local straps and stitches on slice-eco-5's and
       top-final-22's routed databases, drop analysis only; global route on
       their ``4_cts.odb``
     - 
     - 
     - 
     - 0 at global route, both levels
     - not run
     - unchanged
     - ``ir_hot_spots.rst``
   * - slice-eco-7, top-final-24 (run 24)
     - 959a578 (``make signoff`` from an empty ``build/``)
     - both
     - every step in one run: slice to GDS and views, its sign-off (28
       groups passing, electrical failing only on its stale pending row), top to GDS with
       the scripted trunk, its sign-off (SIGNOFF FAIL), the project's
       checks
     - slice +12.1; top -72.5 after detailed route, -37.95 at sign-off
     - top -74.4 after the SLVT swap
     - slice +2.9; top +3.08 at sign-off
     - 0
     - top: 704 bends on M5 and M6 under the M7 stitches
     - 122,253.6 and 9,069.9 um2
     - ``run24_25.rst``
   * - slice-eco-7, top-final-25 (run 25)
     - c2d3dfc (``make signoff`` from an empty ``build/``)
     - both
     - slice to GDS and views at the trunk's clock slew, its sign-off
       (SIGNOFF PASS); the top to its timing ECO, which stopped on
       GRT-0229
     - slice +12.1; top -42.4 after the tree, -33.8 at global route,
       -98.1 after detailed route
     - top -11,931.4 after detailed route
     - slice +2.9; top -1.17 after detailed route
     - 0
     - slice clean; top not finished
     - 9,069.9 um2 (slice)
     - ``run24_25.rst``
   * - top-final-24L (run 24 with the last repair)
     - ffe20e0 on run 24's kept stages
     - ``seginus_vrf``
     - the last repair with new cells on top-final-24's swapped database,
       its finish, both levels' sign-off and the project's checks
     - +13.2 on the repair's estimate; -9.5 at sign-off (SS)
     - -20.6 at sign-off
     - +3.08 at sign-off (FF)
     - 0
     - 704 bends on M5 and M6 under the M7 stitches; routing clean
     - 122,253.6 um2
     - ``run24_25.rst``
   * - top-teco-25 (timing ECO trial on run 25's routed top)
     - 3ce8e94
     - ``seginus_vrf``
     - the timing ECO without an incremental global route, on a copy of
       run 25's routed database: repair, global route, detailed route
     - -41.9 on the repair's estimate; not extracted (stopped in detailed routing)
     - 
     - +5.15 on the repair's estimate
     - not read
     - 66 router violations after nine iterations; stopped for memory
     - 549.5 x 222.5 um
     - ``run24_25.rst``
   * - top-27 (run 27)
     - 5219565 (slice at 49ef32d, same inputs)
     - ``seginus_vrf``
     - global route, then stopped: ``mem_wr_ready`` from the port's bank
       missed by 97 ps
     - -41.9 after the tree; -97.0 at global route (``ready_q``)
     - -16,145.9 at global route
     - +1.7
     - none reported
     - not run
     - 549.5 x 222.5 um
     - ``run26_28.rst``
   * - slice-28, top-final-28 (run 28)
     - d23e6ac (slice's stages from run 27)
     - both
     - ``make signoff``: both levels to GDS, sign-off of each and the
       project's checks
     - slice +12.05; top -23.4 after the tree, -24.1 at global route,
       -47.16 after detailed route, +10.99 after the swap and at sign-off
       (+10.9, SS)
     - 0 at sign-off
     - slice +2.88; top -2.44 at sign-off (FF)
     - none
     - top: one M3 spacing marker (scan enable net beside VSS); slice clean
     - 122,253.6 um2
     - ``run26_28.rst``
   * - top-final-28L (run 28 with the last repair at its new limit)
     - fe6b3b1 on a copy of run 28's folder
     - ``seginus_vrf``
     - the last repair with 339 changed nets, its finish, sign-off and
       the project's checks
     - +10.99 on the repair's estimate; +14.8 at sign-off (SS)
     - 0 at sign-off
     - +4.89 at sign-off (FF)
     - 0
     - clean in 253 of 1,265 windows; routing clean
     - 122,253.6 um2
     - ``run26_28.rst``
   * - slice-29, top-29 (run 29)
     - 19a1518, from an empty folder
     - both
     - slice to GDS and sign-off; top through detailed route, then stopped
       in the routing ECO, which routed one net into the same short in
       every round
     - slice +12.05; top -52.7 after the tree, -34.8 at global route
     - 
     - slice +2.88; top hold repair at global route, 3,163 buffers
     - none
     - top: one M6 short, ``net31204`` against a slice's VSS
     - 122,253.6 um2
     - ``run29.rst``
   * - top-final-30 (run 30)
     - 5a8c10e on run 29's folder
     - ``seginus_vrf``
     - routing ECO clean in one round, the ECO stages, finish; sign-off
       stopped after LVS
     - -58.86 extracted after detailed route, -14.27 after the swap,
       +6.43 on the last repair's estimate; -5.3 at sign-off (SS, one
       endpoint)
     - -5.3 at sign-off
     - met at sign-off; -3.5 in flat timing (FF)
     - none
     - routing ECO clean; DRC not run
     - 122,253.6 um2
     - ``run29.rst``
   * - slice-31, top-31 (run 31)
     - 07f814f, then fea801a, from an empty folder
     - both
     - slice to GDS, sign-off and the release bars; top with the tabled
       views through detailed route, then stopped in the routing ECO,
       which shorted one clock net to slice 3's edge in every round
     - slice +12.05; top -49.9 after the tree, -65.6 at global route
     - 
     - slice +2.88; top -43.5 at global route, repair stopped (RSZ-0064)
     - none
     - top: a clock net against slice 3's M6 supply pins
     - 122,253.6 um2
     - ``run31.rst``

Earlier results by target
-------------------------

The README gives each target's figure from the latest run. The figures
that earlier tops and runs gave for the same targets are kept below,
grouped by target, each with the runs and commits that made it.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run, commit
   * - wave32 rate, conflict-free
     - at least 1000 per kcycle
     - 1000
     - signoff bench ``test=wave32_rate`` in CI, e56c759
   * - wave64 rate, power-virus run
     - at least 500 per kcycle
     - 500
     - signoff bench ``test=virus_workload`` in CI, e56c759
   * - operand latency, no conflict or pending row
     - at most 8 cycles
     - 7
     - signoff bench, every run, in CI, e56c759
   * - line and branch coverage, top
     - at least 90%
     - 98.8% and 97.6%
     - signoff coverage in CI, 69fae74
   * - mutants caught, top, all and control
     - 85% and 70%
     - 27 of 30, 18 of 20 (17 of 20 before the BIST length check, 16 of 20
       before ``test=reset_pending``)
     - signoff bench, coverage and mutants on aaa37fc; gate simulation of
       the same bench on top-final-18 at b643ec9
   * - slice line and branch coverage, mutants
     - 90%, 85% and 70%
     - 100%, 100%, 27 of 30, 15 of 20
     - slice-eco-2, e6308df
   * - slice sign-off, every mode and corner
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks, every figure as slice-eco-2's (27 checks and
       the record, which slice-eco-2 wrote)
     - slice-eco-3, 95f5068, rebuilt on this machine; slice-eco-2, e6308df
       (``runs/signoff.csv``)
   * - slice setup and hold
     - met
     - +12.3 ps setup (SS), +2.76 ps hold (FF)
     - slice-eco-2, e6308df
   * - slice clock slew and port skew (sign-off)
     - 60 ps and 50 ps
     - 29.0 ps worst slew, 16.0 ps port skew, 308 ps mean latency at SS
     - slice-eco-2, e6308df
   * - slice IR drop at power-virus power
     - 0.8% (the slice's share)
     - 0.27% (1.87 mV on VDD, 1.88 mV on VSS)
     - slice-eco-2, e6308df
   * - slice DRC, LVS, routing
     - clean
     - 0 DRC (36 of 96 windows drawn), LVS and routing pass
     - slice-eco-2, e6308df
   * - slice power, power-virus run
     - (estimate in the plan)
     - 27.1 mW, 17.2 of it in the macros
     - slice-eco-2, e6308df
   * - slice clock insertion and skew (SS, no derate)
     - 250 ps and 60 ps (the plan's slice share)
     - 345.9 ps and 58.1 ps
     - ``make clock-domain``, slice-eco-2
   * - slice placed instances
     - about 23,000
     - 23,484 with 1,467 taps
     - ``make counts``, slice-eco-2
   * - top setup at SS, placed, ideal clocks
     - no worse than -50 ps
     - -22.2 ps (TNS -89.4 ps) on ``opnd_valid``; the memory return's mask
       registers -5.7 ps; ``scan_out[16]`` +345.4 ps
     - top-place-13, 95f5068 (``flow/seginus_vrf/placed_timing.tcl``)
   * - top setup and hold at global route (SS, FF)
     - met
     - -123.3 ps setup (TNS -5.38 ns) after the slew repair, -46.4 ps after
       setup repair; hold +1.5 ps
     - top-grt-13, 95f5068
   * - top setup and hold at global route, early branches balanced, setup
       repaired again at the end
     - met
     - -61.7 ps setup (TNS -0.45 ns), hold +4.0 ps; the same tree without
       the last setup repair: -137.6 ps (TNS -1.69 ns)
     - top-grt-15, 7f23ed1 (top-grt-14, bdd217e)
   * - top setup and hold after the timing ECO (flow's final report)
     - met
     - -81.8 ps setup (TNS -5.82 ns), hold +1.96 ps; the ECO's own timing
       read -63.6 ps after its setup repair
     - top-final-13, 95f5068
   * - top setup and hold (sign-off)
     - met
     - -59.1 ps setup at SS (110 endpoints, 1.22 ns in all, memory return
       registers); setup at TT and hold at every corner pass
     - top-final-13, 95f5068 (whole run)
   * - top setup and hold (sign-off), gated branches balanced
     - met
     - -51.0 ps setup at SS (36 endpoints, 0.327 ns in all, memory return
       registers); hold met (+2.9 ps); sign-off items slack, electrical,
       clocks, routing and LVS only
     - top-final-16, 5338f5c with the routing ECO of 336c1e2
   * - top setup and hold (sign-off), make signoff
     - met
     - -30.0 ps setup at SS (28 endpoints, 0.233 ns in all, memory return
       registers); hold -0.6 ps at FF on one top register; TT met
     - top-final-18, run 18 (whole run; ``runs/signoff.csv``)
   * - top setup, hold, slew and clocks (sign-off), after the last ECO (SLVT
       swap only)
     - met; 320 ps; 60 ps
     - setup +13.0 ps at SS, hold +4.6 ps at FF, slew met (worst 0.3199 ns);
       clock pin slew 88.5 ps at TT on one pin fails
     - top-final-21, run 21, 91e14b6 and 0f9de27 on run 20's route
   * - top slew (sign-off)
     - 320 ps
     - 16 pins over at SS, 4 at TT and FF, worst 0.395 ns at memory return
       data registers
     - top-final-13, 95f5068
   * - top slew and clocks (sign-off), gated branches balanced
     - 320 ps; 60 ps and 50 ps
     - 9 pins over at SS (6 at TT and FF), worst 0.377 ns; every clocks item
       passes, port skew among them
     - top-final-16
   * - top clock slew and port skew (sign-off)
     - 60 ps at TT, 50 ps
     - clock pin slew 56.9 ps at TT passes; port skew 67.5 ps at SS and 50.4
       ps at TT fail (the second write slot's registers early)
     - top-final-13, 95f5068
   * - top slew and clocks (sign-off), make signoff
     - 320 ps; 60 ps and 50 ps
     - 13 pins over at SS (worst 0.336 ns), 4 at TT, 2 at FF; clock pin slew
       40.9 ps at TT passes; port skew 65.0 ps at SS and 54.6 ps at TT fail
     - top-final-18, run 18
   * - top global routing
     - no overflow
     - no overflow, 715,702 um
     - top-grt-13, 95f5068
   * - top detailed routing, after the timing ECO
     - no violation
     - 65 router markers after the ECO's fresh route; the routing ECO
       removed 162 grid via cuts, routed two signal nets again and left one
       marker at a rail's last via stack; sign-off's routing check passes
     - top-final-13, 95f5068
   * - top routing, DRC and LVS (sign-off)
     - clean
     - routing passes; DRC clean in the 253 of 1,265 windows that the deck
       drew; LVS fails only its wells item (a ``tool:`` row)
     - top-final-13, 95f5068
   * - top IR drop at power-virus power
     - 1.6%
     - 1.22% (8.53 mV, VDD), 0.90% on VSS; maps in ``runs/images``
     - top-final-13, 95f5068
   * - top power, power-virus run
     - (estimate in the plan)
     - 247.8 mW, each slice counted at its own 27.06 mW
     - top-final-13, 95f5068
   * - top IR drop, power, DRC, routing (sign-off), make signoff
     - 1.6%; clean
     - IR 1.10% (7.71 mV, VDD), 0.75% on VSS (maps in ``runs/images``,
       made in run 19); 247.95 mW; DRC clean in 253 of 1,265 windows;
       routing passes
     - top-final-18, runs 18 and 19
   * - top scan shift, final netlists
     - every chain
     - all 18 chains pass
     - ``make scan-top``, top-final-13 with slice-eco-3
   * - top sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL: 25 checks pass (DRC, IR, power, benches, gate
       simulation, equivalence, mutants, routing among them); slack,
       electrical, clocks, record and LVS wells fail
     - top-final-13, 95f5068, an earlier whole run
   * - top sign-off, make signoff
     - SIGNOFF PASS
     - SIGNOFF OPEN: 26 checks pass, record among them; slack, electrical,
       clocks and LVS wells (``tool:``) open, each on the pending list,
       every figure as run 18's
     - top-final-18, run 19, bd31438 (whole run); run 18 said SIGNOFF FAIL
       (25 pass) before ``runs/signoff.csv`` took its slack
   * - top sign-off, make signoff from an empty build
     - SIGNOFF PASS
     - SIGNOFF FAIL: 25 pass; setup -58.4 ps at SS on the scoreboard gate
       enables (111 endpoints, 2.268 ns), hold +4.6 ps, 11 slew pins at SS
       (0.343 ns), clock pin slew 88.5 ps at TT on one pin, port skew
       passes, IR 1.36% VDD / 0.78% VSS, 247.05 mW, DRC clean in the sampled
       windows, LVS wells (``tool:``), record fails
     - top-final-20, run 20, 80dce38
   * - ``make signoff`` from a clean checkout
     - every level to GDS and signed off
     - run 19, with ``build/`` kept from run 18: every step ran in one
       piece; the slice's GDS merge and views and the top's finish were
       redone, every other stage kept; 18 of 20 steps pass (flat timing and
       clock domain fail on their figures); slice SIGNOFF PASS, top SIGNOFF
       OPEN (26 pass). Run 18, from an empty ``build/`` on a new machine:
       the top's second routing ECO stopped on an M5 marker (FLW-0774) and
       was finished outside make with its fix
     - run 19, bd31438; run 18, df973b8 with 025aedf for the top's last
       routing ECO
   * - flat timing across the hierarchy
     - met
     - fails: setup -34.3 ps at SS (func, bist; TNS -0.31 ns), hold -7.4 ps
       at SS; FF and shift pass
     - ``make flat-timing`` on top-final-13 and slice-eco-3
   * - flat timing across the hierarchy, gated branches balanced
     - met
     - fails: setup -51.1 ps at SS (TNS -0.38 ns), hold -10.8 ps at FF in
       every mode (ports into the slices)
     - ``make flat-timing`` on top-final-16 and slice-eco-3
   * - flat timing across the hierarchy, make signoff
     - met
     - fails: setup -12.9 ps at SS; hold -13.6 ps at SS and -22.9 ps at FF
       on port paths, with the constraints read after the parasitics (-34.2
       and -33.8 ps before b6daf16); shift passes
     - ``make flat-timing`` on top-final-18 and slice-eco-5, b6daf16
   * - flat timing and clock domain, make signoff from an empty build
     - met; 600 ps and 100 ps
     - flat: setup -58.4 ps at SS, hold -4.0 ps at FF (2 of 6 good); clock
       domain 672.2 and 127.3 ps at SS fail, TT and FF pass
     - run 20, checks at b6daf16
   * - flat timing and clock domain, after the last ECO
     - met; 600 ps and 100 ps
     - flat: 4 of 6 good, setup +11.2 ps and hold +2.1 ps at SS, hold -4.0
       ps at FF (TNS -169.8 ps) on ports into the slices; clock domain 672.2
       and 127.3 ps at SS fail, TT (491.4, 84.9) and FF (403.0, 78.4) pass
     - run 22
   * - clock insertion and skew, whole domain
     - 600 ps and 100 ps
     - 699.3 ps and 156.2 ps at SS, 507.7 and 106.4 at TT fail; 404.3 and
       87.5 at FF pass; 26,883 sinks
     - ``make clock-domain`` on top-final-13
   * - clock insertion and skew, whole domain, gated branches balanced
     - 600 ps and 100 ps
     - 676.1 ps and 129.6 ps at SS fail; 494.5 and 88.4 at TT and 401.1 and
       75.6 at FF pass
     - ``make clock-domain`` on top-final-16
   * - clock insertion and skew, whole domain, make signoff
     - 600 ps and 100 ps
     - 703.3 and 143.1 ps at SS, 524.4 and 114.9 ps at TT fail; 421.4 and
       98.1 ps at FF pass
     - ``make clock-domain`` on top-final-18
   * - block placed instances
     - about 199,000
     - 240,063, 20.6% over (top 52,191 placed, 13,252 of them taps; slice
       23,484)
     - ``make counts``, top-final-13 and slice-eco-3
   * - SLVT share
     - at most 25% of instances
     - 0%
     - ``make slvt-share``, top-final-13 with slice-eco-3
   * - block placed instances, SLVT share, make signoff
     - about 199,000; at most 25%
     - 239,294 (+20.2%); 0% SLVT
     - ``make counts``, ``make slvt-share``, top-final-18
   * - block placed instances, SLVT, slice fit, make signoff from an empty
       build
     - about 199,000; 25%; 12 um
     - 237,347 (+19.3%); 0%; 10.80 um
     - run 20
   * - slice utilization and outline at RTL freeze
     - 54% at RTL freeze
     - the slice's synthesized and scan-swapped cells take 2,621 um2, which
       with the eight macros (2,247 um2) fill 54% of a 9,007 um2 core.
       That gives the slice outline of 58.32 by 155.52 um (a multiple of
       the site and of the M5 pitch across, and of the row and M6 pitch
       up) and a die of 549.504 by 222.48 um with seven 10.8 um channels
       and a 61 um band. The routed slice reaches 60% with its clock tree
       and repair
     - RTL freeze, 9d416ee (the slice's RTL unchanged since)

Two faults of the flow that were open at run 22 were fixed by commit
d6430de. The clock pin ECO read each target net's pin count before any
move, so several moves to one net could pass its cap of 24 pins. That did
not happen on top-final-22, where the one target net grew from 20 to 23
pins.
The ECO also repeated seven lines of the timing ECO's walk over clock
nets. Both top ECO stages now share one procedure for the moves, which
counts the moves already planned against the cap. The top's ECO script
also repeated the slice's procedures for legalizing new cells and
choosing the nets to route again, and both levels' ECOs now share them.
