Runs 26 to 28: the write arbitration and reset handshake changes, laid out
=========================================================================

Three runs of ``make signoff`` on a machine new to the project (15 cores,
48 GB), each with ``build/`` linked to a folder under ``/var/cache``.

* Run 26 started at 16:13 at commit 554b63b from an empty folder. It was
  stopped during the slice's flow, once the RTL changes below were ready.
* Run 27 started at 16:57 at commit 49ef32d from an empty folder. The top
  was synthesized at 5219565, whose slice inputs are the same. It was
  stopped in the top's detailed route (below).
* Run 28 started at 18:37 at commit d23e6ac in run 27's folder. The slice's
  stages were restored from run 27's (their inputs are the same), and the
  top was built again from synthesis.

What changed
------------

* The write arbitration grants the younger of the two held memory returns
  when the older one loses its bank to the ALU write, so a return to a free
  bank lands at its own W+3 (``test=return_bypass``, new).
* Each domain reads the other's reset state through one flop of its own
  clock (``u_apb_regs.core_up_apb``, ``u_apb_regs.apb_up_core``), and the
  reset crossing asks for three stages.
* Sign-off's ``shift`` mode at both levels holds only ``test_mode``, so
  ``scan_en`` is timed.
* Power and drop at both levels are taken over the bench's power-virus
  window (``virus_from_ns`` to ``virus_to_ns``), 350 to 8,548 ns.

Run 27: mem_wr_ready from the port's bank
------------------------------------------

Run 27's RTL kept ``mem_wr_ready`` high with both slots full when their
returns were in different banks. That needs the bank of the return taken in
the same cycle, from ``mem_wr_reg``, ``mem_wr_wave64`` and ``mem_wr_half``.
The top's tree read -41.9 ps after repair, and global route -97.0 ps, with
``ready_q`` as the worst endpoint::

    final |     669 |    1298 |      307 |      3 |    22 |    -0.0% |  -96.811 |   -16145.9 |     -375.2 |     26 | u_write_arb.ready_q$_SDFF_PN1_/D

On the placement's estimate the path is six gates after 120 ps of wire
from the east edge, into a register clocked 70 ps before the port
reference::

    550.0 1104.6 v input external delay
      5.3 1109.9 v mem_wr_half (in)
     33.6 1143.4 v wire7282/Y (BUFx10_ASAP7_75t_L)
     87.3 1230.7 v place16740/Y (BUFx12f_ASAP7_75t_L)
     73.7 1304.4 v _37515_/Y (AND2x4_ASAP7_75t_L)
     ...
     25.9 1474.2 v _37529_/Y (AO21x1_ASAP7_75t_L)
    484.1 1484.1   clock network delay (propagated)
                 -39.7   slack (VIOLATED)

The port's budget doesn't allow it, so commit d23e6ac takes
``mem_wr_ready`` from the slots' occupancy again: a take beside a held
return closes the port for one cycle, as the interface now states. The run
was stopped and run 28 started from the top's synthesis.

Run 28
------

The slice's stages were restored from run 27's folder, since their inputs
are the same, and its sign-off ran again at commit 95e236a's bench, with
its figures recorded (``runs/signoff.csv``)::

    SIGNOFF PASS vrf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +12.05 ps at SS and hold +2.88 ps at FF, as in run 25. ``scan_en``
is timed in ``shift`` now, with +5.43 ns of setup at SS. Power over the
virus window is 27.32 mW (27.04 mW over the whole run in run 25), and the
worst drop 1.10 mV on VDD and 1.19 mV on VSS.

The top, from synthesis:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold (ps)
     - Other
   * - tree (flow, after repair)
     - -23.4
     - +9.8
     - 3,317 hold buffers
   * - global route (flow)
     - -24.1
     - +1.8
     - worst endpoint ``u_write_arb.take_slot[0]``
   * - detailed route, extracted
     - -47.16
     - -9.94
     - 13 router violations after the timing ECO, cleared by the routing ECO
   * - timing ECO, on its own estimate
     - +0.91
     - +5.02
     - 931 nets changed, every signal net routed again
   * - after the fresh route, extracted
     - -47.72
     - -2.44
     - 
   * - SLVT swap
     - +10.99
     - -2.44
     - 1,332 cells swapped, 426 kept by the hold guard
   * - last repair (run 28)
     - +10.99
     - +5.02 on its estimate
     - 339 nets changed, over the limit of 300, so the swapped database was
       kept (top-final-28)

Sign-off on top-final-28 (SIGNOFF FAIL, 24 groups passing)::

    FAIL  electrical   10 of 19 items passed, 238 s
            fail slew/func/SS: 4 pins over; worst wire23578/A 0.3493 ns (at most 0.32), u_write_arb.g_slot[0].data[344]$_DFF_P_/D 0.3234 ns (at most 0.32)
    FAIL  slack        60 of 63 items passed, 240 s
            fail hold/func/FF: -0.00244 ns (at least 0), u_write_arb.g_slot[0].mask[25]$_DFF_P_/QN to u_write_arb.mem_bus_mask[25]$_DFF_P_/D; 9 of 14294 endpoints miss, by 0.009383 ns in all
    FAIL  routing      5 of 9 items passed, 1380 s
            fail rules/Metal_Spacing/M3: 3 in .../routing/violations.txt: VSS and net17011 at 548.253 150.683 um, ...
    FAIL  drc          3 of 4 items passed, 2558 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (548.46, 152.30) in seginus_vrf; stock blocks have none
    PASS  clocks       24 of 24 items passed, 1442 s
    PASS  ir           2 of 2 items passed, 799 s
    figures: ... power_mw=250.85 period_ns=1 setup_slack_ns=0.010895 hold_slack_ns=-0.00244 ...

* Setup now passes in every mode and corner (+10.9 ps at SS). The memory
  return paths that failed run 24 (-37.95 ps) are met after the swap.
* Port skew passes (29.5 ps at SS against 50 ps); run 24's slow leaf is
  gone with the new tree.
* The 704 bends under the M7 stitches of run 24 are gone with the
  landing patches of commit 526c7e5. The one DRC marker is the routing
  marker: ``net17011`` is the scan enable leaf of the last memory bus and
  write slot registers at the east edge.
* Hold and three of the four slew pins were left by the last repair. It
  mended them on its estimate (hold +5.02 ps, one slew pin left) with 339
  changed nets, over its limit of 300, so the stage kept the swapped
  database (FLW-0843).

Top-final-28L
-------------

Commit fe6b3b1 raised the last repair's net limit to 400. The stage ran
again on a copy of run 28's folder (``make final-top``, which restored
every earlier stage and redid the last repair and the finish). The router
stopped once on a scan enable pin without an access point
(``u_write_arb.g_slot[1].kill[7]``, FLW-0782), and the second session
routed the 339 nets with that pin's net to 0 violations::

    [INFO FLW-0840] after hold repair: worst setup 10.99 ps, worst hold 5.02 ps, setup TNS 0.0 ps, 1 slew and capacitance misses
    [INFO FLW-0842] 339 nets changed by the repair, routed again over the kept wires
    [INFO FLW-0844] last repair done; 0 routing violations; 5_route.odb rewritten

Its sign-off, with the figures recorded (``--record``)::

    FAIL  electrical   10 of 19 items passed, 290 s
            fail slew/func/SS: 1 pins over; worst wire23578/A 0.3493 ns (at most 0.32)
    PASS  slack        63 of 63 items passed, 293 s
    PASS  routing      6 of 6 items passed, 947 s
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed, 1387 s
    PASS  drc          3 of 3 items passed, 2331 s
    OPEN  lvs          6 of 7 items passed, 573 s
            fail wells: 2272 n-wells reach no tap (fill every row): ... [open: tool: ...]
    SIGNOFF FAIL seginus_vrf (not signed off): 27 passed; failed: electrical; open: lvs; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +14.8 ps at SS, +85.1 ps at TT and +126.3 ps at FF, and hold
+4.89 ps at FF, in every mode. Port skew is 29.6 ps at SS. Power over the
virus window is 250.92 mW with the slices' own 27.32 mW each, and the
worst drop 5.27 mV (0.752%) on VDD and 4.49 mV (0.642%) on VSS, with the
bumps at the alignment that the integration notes require. With the
slice's own drop and at 1.25 times the power, the two levels take 1.14%
of the 3% on VDD and 1.02% on VSS. Coverage is 99.6% of lines and 98.2% of
branches, and 27 of 30 and 18 of 20 mutants are caught.

The remaining slew pin, ``wire23578/A``, is the input of a BUFx16f
repeater at (374.9, 219.8) um that its driver, ``wire23579`` at
(528.2, 219.8) um, reaches over 153 um of wire along the north edge. The
last repair's slew repair left it (one miss after it, FLW-0840).

The project's checks on top-final-28L:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - shift passes at SS; func and bist fail at SS (setup -32.1 ps,
       ``u_core_reset.stage[1]`` into ``gen_slice[7].u_slice/rst_n_q``) and
       every mode fails at FF (hold -2.0 ps, slice 4's ``bist_fail[0]``
       register into the top's ``bist_fail[34]``). Top-final-28 read
       -18.9 ps and -2.4 ps
   * - ``make clock-domain``
     - passes: 581.4 ps and 93.0 ps at SS, 446.0 ps and 69.4 ps at TT,
       376.5 ps and 71.2 ps at FF; the slice alone 343.8 ps and 69.0 ps at
       SS, over the plan's share
   * - ``make port-reference``
     - 539.1, 403.8 and 326.9 ps at SS, TT and FF
   * - ``make slvt-share``, ``make counts``
     - 0.58% SLVT (1,365 of 236,914 placed instances), 236,914 instances
       (the top 49,378, each slice 23,442)
   * - ``make handoff``
     - 34 files, each read back; the manifest names run28L at fe6b3b1

The slice fit, both scan checks, the four-state reset check and the bad
twins of every check ran in run 28 on top-final-28 and passed (the bad
twins failing as they should); they were not run again on top-final-28L.
``make handoff-bad`` ran in run 28 only.

Not run on top-final-28L: the layout pictures and the IR maps, which
still show top-final-24L and slice-eco-7.
