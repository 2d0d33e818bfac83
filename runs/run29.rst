Runs 29 and 30: slice views with an input slew limit
====================================================

Run 29 is ``make signoff`` from an empty ``build/`` (linked to a folder
under ``/var/cache``) at commit 19a1518, on a 15-core machine with 48 GB.
It was stopped in the top's routing ECO (below). Run 30 is ``make
signoff`` at commit 5a8c10e in run 29's folder, so the slice's stages and
the top's up to global routing, whose inputs are the same, were kept.

What changed
------------

Flat timing on top-final-28L missed setup by 32.1 ps into slice 7's
registered reset, which sign-off passed. The slice's timing views give each
data input a scalar setup and hold constraint, taken with a sharp edge at
the pin, and no slew limit. The reset arrived at the pin with 236.5 ps of
slew, and the slice's first buffer behind it took 129.9 ps where the view
allows for about 25 ps::

     2    9.2   82.8  160.0 1096.4 ^ place14032/Y (BUFx2_ASAP7_75t_R)
     3   28.4  236.5  127.9 1224.3 ^ place14031/Y (BUFx2_ASAP7_75t_R)
     1    0.7   22.3  129.9 1354.2 ^ gen_slice[7].u_slice/hold7352/Y (BUFx2_ASAP7_75t_R)
                             -32.1   slack (VIOLATED)

Nothing checked the slew at the slices' pins either. With sign-off's SS
extraction of top-final-28L, 1,279 of the slices' 3,120 data input pins
were over 100 ps and 341 over the kit's 320 ps, the worst 639 ps at slice
0's ``mem_wr_data[2]``, each into a kit cell whose own limit is 320 ps.

* The views now give every data input a ``max_transition`` of 100 ps
  (``flow/common/view_slew_limit.tcl``, also applied to the hand-off
  Liberty of both levels), so the top's repair and its sign-off both see
  the limit. At 100 ps the slice's first ``BUFx2`` is at most 26 ps slower
  at SS than the views assume.
* Flat hold at FF missed by 2.0 ps from slice 4's ``bist_fail`` register
  into the top's ``bist_fail[34]``, which the view put at +9.6 ps: the view
  launches the output 11.6 ps later than the flat netlist. The top's flow
  SDC derates the slices' early cell arcs to 0.90 against sign-off's 0.95,
  about 13 ps at that arc, so that hold repair leaves the room. On run 29's
  tree at global route the derate changed the worst hold slack at FF by
  nothing and the TNS by 0.04 ns.
* The last repair left one slew pin on top-final-28L, ``wire23578/A`` at
  349.3 ps: 153.6 um of M2 from a ``BUFx16f`` driver. ``repair_design``
  times its repeaters on the placement's estimate, so it does not split a
  routed wire whose extraction misses the limit behind a strong driver.
  ``last_eco.tcl`` now puts a ``BUFx16f_ASAP7_75t_L`` halfway along each
  such load over 40 um from its driver (tried on top-final-28L's database:
  the one pin over the limit fell to none before routing). The stage keeps
  the swap's database as ``5_10_late.odb`` and starts from it when redone,
  since it rewrites ``5_route.odb``.

Run 29
------

The slice's stages and sign-off gave the same figures as run 28, with
every recorded figure compared::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS vrf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top with the slew limit at the slices' pins, against run 28's top:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 28
     - Run 29
   * - placement repair, slew misses and buffers inserted
     - 377 nets, 484 buffers
     - 574 nets, 1,028 buffers
   * - setup at the tree, flow estimate (ps)
     - -23.3
     - -52.7
   * - hold buffers at the tree
     - 3,317
     - 5,294
   * - setup after repair at global route (ps)
     - -24.1
     - -34.8
   * - hold buffers at global route
     - 343
     - 3,163
   * - detailed route violations left for the routing ECO
     - 10
     - 12

Most new hold buffers at the tree sit on register D pins (1,741 against
1,215), on the collector's ``AOI21x1`` inputs (1,334 against 331) and
on the slices' ``alu_wr_data`` pins (1,293 against 759), counted by the
first cell that each chain of buffers drives. The slices' inputs now get
sharp edges, so their hold constraints need more delay from the top. At
global route the worst hold endpoints were the collector's
``u_collect_ctl.p2_fields`` registers, whose branch takes 37 ps more
latency at FF than the ``p1_fields`` branch that feeds them (7 ps less on
run 28's tree). Branch balancing put six ``BUFx8`` before the collector's
gates here against four or five on run 28. With the tree's own global
routes at FF, setting the slices' derate back to 0.95 left the worst hold
slack at -32.7 ps and moved its TNS from -0.51 to -0.47 ns, so the derate
is not what the hold repair was chasing.

The routing ECO then looped. Its first round removed 24 grid vias and
sent ``net31204`` back to the router, a scan input of
``u_collect_ctl.g_entry[2].fields[52]`` in the channel beside slice 3::

    [INFO FLW-0788] Short between VSS net31204 on M6: the supply shape stays; net31204 routed again
    [INFO FLW-0786] 2 routing violations left; 5_route.odb rewritten with them for another round on 5_route_eco_drc.rpt

The router came down the channel on M7 at x = 269.072 um and dropped a
via to M6 whose landing touched the slice's M6 VSS shape at its east edge
(269.045 to 269.136 um, y = 135.87 um). Routed again over the same
ground, it chose the same via in rounds 2 and 3, and the eighth round
would have stopped the flow. Run 29 was stopped in round 3.

Commit 5a8c10e closes the marker's box, 0.25 um larger, on that layer
with an obstruction before the net is routed again. On a copy of run 29's
database after round 2 the round read::

    [INFO FLW-0789] M6 closed to routing from (268.795, 135.622) to (269.386, 136.154)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0778] routing ECO clean; 5_route.odb rewritten

Run 30
------

The slice's stages were kept. In the top's routing ECO the first round
closed the same M6 area and cleared every marker::

    [INFO FLW-0789] M6 closed to routing from (268.795, 135.622) to (269.386, 136.154)
    [INFO FLW-0778] routing ECO done; 5_route.odb rewritten

The ECO stages, against run 28's:

.. list-table::
   :header-rows: 1

   * - Step
     - Run 28
     - Run 30
   * - setup after detailed route, extracted (ps)
     - -47.16
     - -58.86
   * - setup after the timing ECO's repair, on its estimate (ps)
     - +0.91
     - -30.90 (TNS -216.7 ps)
   * - setup and hold after the timing ECO's fresh route, extracted (ps)
     - -47.72, -2.44
     - -68.55, -19.94
   * - cells swapped to SLVT
     - 1,332
     - 2,142 (727 kept by the hold guard)
   * - setup, setup TNS and slew misses after the swap
     - +10.99 ps, 0, 348 on the swap's tighter limit
     - -14.27 ps, -19.4 ps, 12

The timing ECO's worst endpoint was the enable of
``u_issue_seq.u_skid_gate.u_icg``. On the tree's placement estimate at
SS, that gate's clock arrives 183 ps before its launching register's
(``u_issue_seq.seq_high``), and the path missed by 46.7 ps there, with the
memory return's slot data registers next (-31 ps, repeater chains from the
east edge). The timing ECO routed every net again (1,285 changed), and its
routing ECO ended clean after two rounds.

The last repair on the swapped database::

    [INFO FLW-0840] before the last repair: worst setup -14.27 ps, worst hold -19.94 ps, setup TNS -19.4 ps, 12 slew and capacitance misses
    [INFO FLW-0840] after slew repair: worst setup -1.34 ps, worst hold -19.94 ps, setup TNS -1.3 ps, 0 slew and capacitance misses
    [INFO FLW-0840] after setup repair: worst setup 6.43 ps, worst hold -19.94 ps, setup TNS 0.0 ps, 0 slew and capacitance misses
    [INFO FLW-0840] after hold repair: worst setup 6.43 ps, worst hold 5.02 ps, setup TNS 0.0 ps, 0 slew and capacitance misses
    [INFO FLW-0842] 365 nets changed by the repair, routed again over the kept wires
    [INFO FLW-0844] last repair done; 0 routing violations; 5_route.odb rewritten

``repair_design`` cleared every slew miss, so no wire was split. The
finish's own report read setup +5.20 ps and hold -4.63 ps on the flow's
constraints, whose hold includes the slices' 0.90 derate.

The top's sign-off (top-final-30) had passed IR (worst drop 5.27 mV (0.75%) on VDD
and 5.76 mV (0.82%) on VSS) and was in DRC and routing when the run was stopped.
Of the groups that had ended, every one passed but these::

    PASS  electrical   19 of 19 items passed, 205 s
    FAIL  slack        61 of 63 items passed, 207 s
            fail setup/func/SS: -0.005313 ns (at least 0), mem_wr_data[171] to u_write_arb.g_slot[0].data[171]$_DFF_P_/D; 1 of 14296 endpoints miss, by 0.005313 ns in all
            fail setup/bist/SS: -0.005313 ns (at least 0), mem_wr_data[171] to u_write_arb.g_slot[0].data[171]$_DFF_P_/D; 1 of 14296 endpoints miss, by 0.005313 ns in all
    OPEN  lvs          6 of 7 items passed, 512 s

So slew now passes at every pin, the slices' data pins included under
their 100 ps limit, and hold is met at every corner. One memory return
bit misses setup by 5.3 ps at SS.

Flat timing still fails, now by more::

    FLAT TIMING FAIL: mode func at SS, setup WNS -34.0 ps TNS -471.4 ps, hold WNS -2.3 ps TNS -5.7 ps
    FLAT TIMING FAIL: mode func at FF, setup WNS 110.9 ps TNS 0.0 ps, hold WNS -3.5 ps TNS -11.5 ps

The worst setup path runs from ``u_opsel_dist.dist_out_entry[0]`` through
seven ``BUFx2`` repeaters into slice 7's ``out_entry_q[0]``, and reaches
the slice pin with 56.2 ps of slew, inside the limit. The slew explains
about 17 ps of the gap. The rest comes from sign-off's derates, 0.95
early and 1.05 late: flat timing derates the slice's own data path behind
the pin (four buffers, 122 ps) and its own clock tree to the register,
while the view folds both into one setup constraint, which no derate
touches. That is about 6 ps on the data and 12 ps on the clock here. Hold
still misses by 3.5 ps at FF on the ``bist_fail`` registers, although the
repair put a hold buffer (``hold36065``) on the worst of them. The views can carry the derates
if they are written with them set, and the top's derates then left off
the slices' own arcs; that was not tried.

What was not run: the top's DRC and routing groups, its record group, the clock domain, SLVT, counts, slice fit, scan and four-state
checks, the port reference and the hand-off views, all of which ``make
signoff`` would have run after the flat timing.
