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

