Top placement runs: the band's control logic misses 1 GHz
=========================================================

The top was placed six times at SS in the functional mode, with ideal
clocks and placement parasitics, before any timing repair. Runs 1 to 5
used a stand-in abstract of the slice (58.32 by 158.22 um, port
positions and Liberty arcs written from the port list), because the
slice's own views were not ready when the top floorplan was developed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placement of the band
     - WNS (ps)
     - TNS (ns)
   * - top-place-1
     - 04f8bd5
     - free
     - -363
     - -96.8
   * - top-place-2
     - 04f8bd5
     - memory-return registers held at the east end, ALU write control in
       the channels, as the plan asks
     - -552 to -660
     - -198 to -237
   * - top-place-3
     - 04f8bd5
     - as run 2 with less guidance
     - -503
     - -174
   * - top-place-4
     - c098da8 (pipelined control)
     - the guided configuration of that time, in a flow variant of its own
     - -390
     - -67.1
   * - top-place-5
     - an intermediate state of c098da8
     - free, operand control drivers held in the channels
     - -179
     - -41.5
   * - top-place-6
     - c098da8, with the placed slice's own views
     - as run 5, band of 61 um, ABC buffers removed at the floorplan
     - -154 (after resizing, before legal placement)
     - -8.2

The first runs failed on the cycle after a write is taken. The registered
ALU write went through the row mapping, a 512-row scoreboard lookup and the
clearing decision into the scoreboard, the expect bits of the arbitrate
register and the entries, the entry completion, the move and the capture
bits, all in one cycle::

    u_write_arb.alu_reg[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       148.0
    ...                                                          1432.2 v u_collect_ctl.g_entry[0].expect_bits[0]$_DFF_P_/D
                            -485.1   slack (VIOLATED)

About 300 ps of that path is buffering across the band, since the ALU write
control sat in the channels near the south edge and the scoreboard in the
middle of the band. Holding registers where the plan puts them made timing
worse: the memory-return and ALU write registers feed compares in the
middle of the band in the very next cycle.

The fix was in the RTL (commit c098da8): the clearing decision is
registered in W+1 and applied in W+2, entry completion is a register
computed a cycle ahead, and the direct decision no longer sits on the
grant path. The control paths went from -430..-660 ps to -10..-140 ps.
The worst paths left are:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Cause
   * - ``head`` select to ``u_write_arb.mem_bus_data`` (1,056 bits)
     - -390 in run 4, -28 in run 5
     - one flop drives the 2:1 select of the whole memory bus
   * - ``mem_wr_valid`` to ``u_write_arb.slot_valid``, ``kill``, ``ready_q``
     - -179
     - the take enable sits 400 ps of wire from the east pin
   * - ``u_issue_seq.seq_op`` to ``u_bank_arb.arb_expect``, scoreboard bits
     - -70 to -139
     - row mapping and the 512-row lookup in one sequence cycle
   * - core reset synchronizer to ``apb_pready``
     - about -3,800 in the repair log of the latest run
     - the core reset reaches the APB reset synchronizer's clear and so
       an APB output, which the SDC times as a one-period core to APB path
       against the 4 ns output budget

Global routing of the placed top (run 5) had no overflow after eight
rip-up passes. At the busiest cut across the band the memory-return bus
uses 1,062 of 1,725 M2 tracks, 634 of 1,293 M4 and 336 of 970 M6, so a
60 um band carries it. With the real slice outline of 155.52 um the band
came out one east pin slot short at 60 um and is now 61 um (die 549.5 by
222.5 um).

Run 6 took the final RTL with the placed slice's own views (die 549.5 by
222.5 um). Its floorplan-stage timing repair was first left on, and spun
for over ten minutes on the core reset path into ``apb_pready``, so the
run was stopped and repeated with ABC's buffers removed at the floorplan
(now in the configuration). Timing was read on the resized global
placement, since the detailed placement report had not finished when this
record was written::

    tns max -8248.87
    wns max -154.40
    u_write_arb.g_slot[0].kill[11]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  946.33 1100.73 -154.40 (VIOLATED)
    u_write_arb.g_slot[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  910.28 1048.39 -138.11 (VIOLATED)

The worst paths are now the held return's lane kill (the ALU row from
the south compared with the held row at the east end, then fanned out to
32 kill bits) and the slot clock gate enable.

Not done: timing repair, the clock tree, routing and sign-off of the top.
The next RTL steps are a registered copy of ``head`` for each slice's part
of the memory bus, the row match of a held return registered before its
lanes are killed, the scoreboard set applied a cycle after the sequence
stage, and a reset gating of ``apb_pready`` that the SDC can time.

Runs 7 and 8: the write arbitration retimed
-------------------------------------------

The placed timing of run 6 was read again after legal placement. With
``test_mode`` free, the flow timed the reset bypass of the synchronizers as
a core input into every reset and into the gated ready and valid outputs
(-620 ps at ``opnd_valid``), and the stock metrics report spun on it. The
flow's SDC now holds ``test_mode`` at 0, as every sign-off mode does, and
gives the ``scan_en`` tree the whole period. With that, the worst paths were
all in the write arbitration, from ``mem_wr_valid`` 550 ps into the cycle::

    u_write_arb.g_slot[0].kill[11]/D         -151.9 (the take cleared kill)
    u_write_arb.g_slot[0].u_gate.u_icg/ENA   -137.4
    u_write_arb.slot_valid[1]/D              -117.1
    u_write_arb.ready_q/D                    -113.3
    u_scoreboard.clear_valid[0]/D             -61.3 (row mapping, then the lookup)

The RTL fix (commit 9d416ee) registers the slot that takes the next return
a cycle ahead, opens the slot clock gates from that register, clears
``kill`` while its slot is empty and applies an ALU row hit a cycle later,
and registers the ALU write's physical row at the port. The placed timing
of run 8, at SS with ideal clocks after legal placement and before timing
repair, read with the flow's constraints::

    worst slack max -67.08
    scan_out[16] (output)                     -67.1 (end of the core chain)
    u_scoreboard.clear_valid[0]/D             -49.4
    u_scoreboard.g_group[*].bits[*]/D         -30.4 (176 endpoints)
    u_write_arb.g_slot[*].mask[*]/D           -14.6

Every register path is within the 50 ps of the placement target. The one
path beyond it is the last stage of the core scan chain to its output pin,
which the chain order by clock gate (see ``top_route.rst``) left 300 um from
the pin. The clock tree step's repair buffers it.

A trial that packed the 2,112 memory-return data and mask registers at the
east end of the band, by their pins, gave -11.6 ps on register paths and
-45 ps on ``scan_out[16]`` at the same point, but moved the worst path after
the tree to the clock gate enables of the scoreboard (-127 ps before repair).
It was stopped for time and is not in the flow.

Run 10: the core chain ends beside its pin
------------------------------------------

Both scan pins of the core chain sit together on the north edge, near the
middle of the band, while the chain of run 8 ran from west to east and ended
at the band's east end. The chain now leaves ``scan_in[16]`` eastward over the
clock-gate branches east of the pins, returns once from the east end to the
west end, and comes back eastward to end beside ``scan_out[16]``; its last
branch runs south to north, towards the pin. The return is a register-to-register
hop with the whole cycle, where the last stage to the port has only the port's
budget. Branches still keep their flops together, so the hold picture of
run 8 is unchanged.

Placement repeats only at a fixed thread count, and the flow now pins the
top's at six. Read by ``make placed-timing-top`` (commit 3eb9829, SS, the
flow's constraints, ideal clocks, placement parasitics, after legal placement
and before timing repair)::

    top-place-8 (base, 9d416ee)     worst slack max -67.1   tns max -3090.0
        scan_out[16] (output)        470.0  537.1  -67.1 (VIOLATED)
    top-place-10 (3eb9829)          worst slack max -35.7   tns max -974.3
        scan_out[16] (output)        470.0  240.6  229.4 (MET)
        worst path: mem_wr_mask[6] (input) to u_write_arb.g_slot[0].mask[6]/D

Every path of the placed top is now within the placement target of 50 ps.
The register-path figures also moved (-49.4 to -35.7 ps): the global
placement of run 10 differs from that of run 8, which had used the same
thread count; the log shows a smaller area inflation by the routability
loop (+9.6% against +28.7%), whose cause was not traced.
