Top sign-off and the project's checks on the routed top (run 10)
================================================================

Inputs: the routed top top-final-10 (flow at commit 677e4ff, placement of
top-place-10) over the slice slice-eco-1 (SIGNOFF PASS), with the slice's
views written from slice-eco-1, one corner a session.

Flat timing across the hierarchy
--------------------------------

``make flat-timing`` (``scripts/flat_timing.tcl``): the top netlist written
from its final database with its extracted SPEF, eight copies of the slice's
final netlist each with the slice's SPEF, one OpenSTA session per mode and
corner. All six runs fail::

    FLAT TIMING FAIL: mode func at SS, setup WNS -74.1 ps TNS -9152.0 ps, hold WNS -23.4 ps TNS -131.6 ps
    FLAT TIMING FAIL: mode shift at SS, setup WNS 1674.1 ps TNS 0.0 ps, hold WNS -12.5 ps TNS -31.6 ps
    FLAT TIMING FAIL: mode bist at SS, setup WNS -74.1 ps TNS -9152.0 ps, hold WNS -23.4 ps TNS -131.6 ps
    FLAT TIMING FAIL: mode func at FF, setup WNS 34.5 ps TNS 0.0 ps, hold WNS -10.8 ps TNS -101.3 ps
    FLAT TIMING FAIL: mode shift at FF, setup WNS 1831.8 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -40.6 ps
    FLAT TIMING FAIL: mode bist at FF, setup WNS 34.5 ps TNS 0.0 ps, hold WNS -10.8 ps TNS -101.3 ps

The worst setup endpoints at SS are in the top's band::

    u_issue_seq.u_seq_gate.u_icg/ENA                 -74.07
    u_write_arb.g_slot[0].data[400]/D                -72.50
    u_scoreboard.g_group[3].bits[11]/D               -72.40

and the hold misses on the ALU write mask registers, which take
``alu_wr_mask`` straight from the port, on the memory-return data
registers and on the BIST result registers::

    u_write_arb.alu_mask[16]/D        -23.41 (SS)
    u_write_arb.g_slot[1].data[9]/D   -14.54 (SS)
    bist_fail[31]/D                   -12.51 (SS, shift mode)
    u_write_arb.alu_mask[24]/D        -10.80 (FF)

The five worst endpoints of each path group, as the log lists them, are all
registers of the top; none is inside a slice.

Sign-off run
------------

``signoff run signoff/seginus_vrf.toml -j 10 --record`` on top-final-10,
with no pending row for the top while it ran, so that every miss shows as
a failure. Its figures are in ``runs/signoff.csv``. Results, in the order
the run reported them::

    PASS  lock, size, design, placement, equiv, grid, parasitics, bench,
          corners, macros, coverage, gatesim, power, ir, rtl, exceptions,
          constrained, sdc, mutants
    FAIL  structure    8 unread inputs not listed under [[allow]]
    FAIL  crossings    456 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 311 pins over; worst u_write_arb.g_slot[1].u_gate.u_icg/SE 2.365 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.088704 ns, mem_wr_data[400] to u_write_arb.g_slot[0].data[400]$_DFF_P_/D; 448 of 14292 endpoints miss
                       hold/func/FF: -0.010692 ns, u_collect_ctl.p2_fields[10]$_DFF_P_/QN to u_collect_ctl.p3_fields[10]$_DFF_P_/D; 15 of 14290 endpoints miss
    FAIL  lvs          wells: 2288 n-wells reach no tap (fill every row): 516.456,120.69 um, 378.216,120.69 um, ...
    FAIL  clocks       slew/func/TT: 260.13 ps (at most 60), u_collect_ctl.out_fields[74]$_SDFF_PN0_/CLK; 117 of 5585 pins over
    FAIL  routing      rules/Metal_Spacing/M3: 1, VSS and net16343 at 548.361 160.403 um
    PASS  drc          3 of 3 items passed, 3251 s
            note: the deck ran on 253 of the die's 1265 windows; --seed draws others
            note: 564832 markers lie in 19 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed (the slice's run on the same GDS and RTL says PASS)
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL seginus_vrf (not signed off): 22 passed; failed: structure, crossings, routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 54 minutes on ten threads, most of it in the DRC deck. The deck
judged a sample of 253 windows of 1,265, as ``signoff`` draws them; the
other windows were not checked. Power at the power-virus load is 247.7 mW
for the block.

Structure and crossings failed on the configuration: the qualified APB
fields are named in the final netlist after the outputs they drive
(``u_apb_regs.creg_write``, ``creg_addr``, ``creg_wdata``), and the
interface leaves ``apb_paddr[1:0]`` and the reserved ``iss_op`` bits
unread. With both corrected in ``signoff/seginus_vrf.toml``, a run with
``--only structure,crossings`` on the same layout passes::

    PASS  structure    7 of 7 items passed, 50 s
            note: unread inputs that are listed: 8
    PASS  crossings    11 of 11 items passed, 67 s

The wells item names n-wells inside the slice copies, which the run says it
does not check; it is kept open as a ``tool:`` row, and the slice's own run
on the same GDS (slice-eco-1, SIGNOFF PASS) stands in for it.

IR drop at the power-virus power, from the run's voltage tables
(``scripts/ir_map.py``; maps in ``runs/images/seginus_vrf_ir_VDD.png`` and
``seginus_vrf_ir_VSS.png``, the slices black since their cells are inside
their own run)::

    VDD.voltage.csv: 198946 pins, worst drop 7.96 mV (1.137% of 0.7 V)
    VSS.voltage.csv: 198946 pins, worst drop 5.59 mV (0.798% of 0.7 V)

The drop is highest in the band, where the top's logic sits between the
straps, and stays inside the specification's 1.6%.

Whole clock domain and scan
---------------------------

``make clock-domain``::

    CLOCK DOMAIN FAIL: insertion 663.8 ps, skew 163.7 ps over 26883 sinks at SS (limits 600 ps and 100 ps)
    CLOCK DOMAIN FAIL: insertion 496.1 ps, skew 126.8 ps over 26883 sinks at TT (limits 600 ps and 100 ps)
    CLOCK DOMAIN FAIL: insertion 402.1 ps, skew 107.2 ps over 26883 sinks at FF (limits 600 ps and 100 ps)
    CLOCK DOMAIN SLICE: insertion 328.1 ps from the slice pin (share 250 ps), skew 91.9 ps (share 60 ps) over 2672 sinks at SS

``make scan-top`` on the final netlists of both levels: all 18 chains
shift the pattern through (``SCAN PASS``).

``make counts``: 240,043 placed instances in the block (top 51,443, of
them 13,252 taps; each slice 23,575), 20.6% over the specification's
estimate of about 199,000. ``make slvt-share``: 0 of 240,043.

Run 11: checks of the routed top top-final-11c
----------------------------------------------

Inputs: the routed top top-final-11c (flow of commit cf9b7ae, flow variant
``run11c``; ``runs/top_route.rst``) over the slice slice-eco-2 (SIGNOFF
PASS), with the slice's views written from slice-eco-2, one corner a
session. For time, the sign-off run on it was not a whole one: it ran
``signoff run signoff/seginus_vrf.toml -j 10 --only
slack,electrical,clocks,routing,lvs --out build/signoff/top_11c_only -D
top=build/seginus_vrf/results/asap7/seginus_vrf/run11c``, with no pending
row for the top while it ran. DRC, IR drop, power, the benches, gate
simulation, equivalence, mutants and the other items were not run on this
layout, so ``runs/signoff.csv`` keeps run 10's figures for the top::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 66 pins over; worst u_collect_ctl.u_p1_gate.u_icg/SE 1.174 ns (at most 0.32),
                 u_write_arb.g_slot[1].u_gate.u_icg/SE 1.174 ns; 43 at TT, 42 at FF
    FAIL  slack        53 of 63 items passed
            fail setup/func/SS: -0.10242 ns, mem_wr_data[380] to u_write_arb.g_slot[0].data[380]$_DFF_P_/D;
                 287 of 14292 endpoints miss, by 5.215 ns in all
            fail setup/func/TT: -0.019509 ns, the same path; 2 endpoints
            fail hold/func/FF: -0.007225 ns, u_write_arb.g_slot[1].data[324]$_DFF_P_/QN to
                 u_write_arb.mem_bus_data[324]$_DFF_P_/D; 18 of 14290 endpoints
            fail hold/func/TT: -0.000436 ns, alu_wr_mask[28] to u_write_arb.alu_mask[28]$_DFF_P_/D; 1 endpoint
            (bist and shift modes the same, shift without the setup misses)
    FAIL  lvs          6 of 7 items passed
            fail wells: 2280 n-wells reach no tap (fill every row): 516.456,120.69 um, ... (the same places as run 10)
    PASS  routing      6 of 6 items passed
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 154.71 ps (at most 60), u_collect_ctl.out_fields[47]$_SDFF_PN0_/CLK; 14 of 5585 pins over
            (shift and bist the same)
    SIGNOFF FAIL seginus_vrf (not signed off): 1 passed; failed: lvs, slack, clocks, electrical; not run: (every other check)

The run took 20 minutes on ten threads. Against run 10's whole run: setup is 13.7 ps worse at its worst endpoint
but misses on 287 endpoints instead of 448 (5.2 ns in all instead of 11.5);
hold misses by 7.2 ps instead of 10.7 at FF; routing passes (run 10 kept
one marker); the slew misses fell from 311 pins (worst 2.37 ns) to 66
(worst 1.17 ns), still on clock gate test enables; and the clock slew misses
at TT fell from 117 pins (260 ps) to 14 (154.7 ps). The leaf driver move
touched only 2 of 639 drivers in this run, so most of that change comes
with the tree itself, which was built on a different placement. ``test_mode`` now has a
port buffer (``test_mode_port_buf17026``, BUFx4), but that buffer drives 40
loads on one net across the band: the slew repair after the tree did not
split it, and the flow holds ``test_mode`` by case analysis again from
there on, so no later repair looks at it. Why the repair after the tree
left the net whole was not traced.

Flat timing, clock domain, counts and scan on top-final-11c, with
slice-eco-2::

    FLAT TIMING FAIL: mode func at SS, setup WNS -131.0 ps TNS -12542.2 ps, hold WNS 20.8 ps TNS 0.0 ps
    FLAT TIMING PASS: mode shift at SS, setup WNS 1666.2 ps TNS 0.0 ps, hold WNS 22.1 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode bist at SS, setup WNS -131.0 ps TNS -12542.2 ps, hold WNS 20.8 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode func at FF, setup WNS 19.2 ps TNS 0.0 ps, hold WNS -7.2 ps TNS -24.9 ps
    FLAT TIMING PASS: mode shift at FF, setup WNS 1657.9 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode bist at FF, setup WNS 19.2 ps TNS 0.0 ps, hold WNS -7.2 ps TNS -24.9 ps

    CLOCK DOMAIN FAIL: insertion 651.5 ps, skew 109.1 ps over 26883 sinks at SS (limits 600 ps and 100 ps)
    CLOCK DOMAIN PASS: insertion 489.1 ps, skew 85.6 ps over 26883 sinks at TT
    CLOCK DOMAIN PASS: insertion 399.9 ps, skew 79.8 ps over 26883 sinks at FF
    CLOCK DOMAIN SLICE: insertion 345.9 ps from the slice pin (share 250 ps), skew 58.1 ps (share 60 ps) over 2672 sinks at SS

    COUNTS PASS: 8 vrf_slice copies, 64 fakeregfile_128x64 macros, 238836 placed instances
    SLVT SHARE PASS: 0.00% SLVT (0 of 238836 instances), limit 25%

The worst flat setup endpoints are the memory return data registers
(``u_write_arb.g_slot[0].data[380]`` -131.0 ps, ``data[423]`` -101.6 ps),
29 ps worse than sign-off reads them through the slice's views; the FF hold
misses are on the memory bus register (``u_write_arb.mem_bus_data[324]``
-7.2 ps). ``make scan-top`` on the final netlists of both levels: all 18
chains shift the pattern through (``SCAN PASS``). The top has 50,964
placed instances (13,252 taps) and each slice 23,484.

Run 12: checks of the routed top after the timing ECO (top-final-12)
---------------------------------------------------------------------

Inputs: top-final-12 (flow of commit f66fa59, flow variant ``run12``;
``runs/top_route.rst``), over slice-eco-2 and its views. As for run 11, the
sign-off run was not a whole one, for time: ``signoff run
signoff/seginus_vrf.toml -j 12 --only slack,electrical,clocks,routing,lvs
--out build/signoff/top_12_only -D
top=build/seginus_vrf/results/asap7/seginus_vrf/run12``, with no pending
row for the top while it ran. DRC, IR drop, power and the other checks were
not run on this layout::

    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 38 pins over; worst u_write_arb.g_slot[1].data[380]$_DFF_P_/D 0.4667 ns (at most 0.32),
                 u_write_arb.g_slot[0].data[380]$_DFF_P_/D 0.4667 ns; 19 at TT, 13 at FF
    FAIL  slack        56 of 63 items passed
            fail setup/func/SS: -0.1373 ns, mem_wr_mask[6] to u_write_arb.g_slot[0].mask[6]$_DFF_P_/D;
                 120 of 14292 endpoints miss, by 3.737 ns in all
            fail setup/func/TT: -0.011027 ns, the same path; 2 endpoints
            fail hold/func/FF: -0.003338 ns, u_write_arb.g_slot[1].data[1010]$_DFF_P_/QN to
                 u_write_arb.mem_bus_data[1010]$_DFF_P_/D; 9 of 14290 endpoints
            (bist and shift modes the same, shift without the setup misses)
    FAIL  lvs          6 of 7 items passed
            fail wells: 2280 n-wells reach no tap (fill every row): 516.456,120.69 um, ... (the same places as runs 10 and 11)
    PASS  routing      6 of 6 items passed
    PASS  clocks       24 of 24 items passed
            slew/func/TT: 49.0 ps (at most 60), u_collect_ctl.g_entry[0].fields[67]$_DFF_P_/CLK; 0 of 5585 pins over
            port_skew/func/SS/core_clk: 39.9 ps (at most 50); 0 of 2527 port registers over
    SIGNOFF FAIL seginus_vrf (not signed off): 2 passed; failed: lvs, slack, electrical; not run: (every other check)

The run took 25 minutes on twelve threads.

Against top-final-11c: setup misses on 120 endpoints instead of 287 (3.7
ns in all instead of 5.2) but by 137.3 ps at the worst instead of 102.4;
setup at TT misses by 11.0 ps instead of 19.5; hold misses by 3.3 ps on 9
endpoints instead of 7.2 ps on 18; slew misses fell from 66 pins to 38,
and the clock gates' test enables no longer miss (the ECO split the
``test_mode`` net); the clocks check passes, its clock slew at TT down
from 154.7 ps on 14 pins to 49.0 ps at the worst, after the ECO moved 16
register clock pins to nearer leaf nets; routing passes with the five Recheck markers that the
routing ECO left, and LVS traces every net to its pins. The worst setup
path, ``mem_wr_mask[6]`` to ``u_write_arb.g_slot[0].mask[6]``, ends in a
BUFx2 that drives 33 fF on the routed wires and gives 424 ps of slew at the
D pin: the ECO sized it for its estimate before the fresh detailed route.

Flat timing, clock domain, counts and SLVT share on top-final-12, with
slice-eco-2::

    FLAT TIMING FAIL: mode func at SS, setup WNS -165.5 ps TNS -10521.3 ps, hold WNS 22.4 ps TNS 0.0 ps
    FLAT TIMING PASS: mode shift at SS, setup WNS 1665.6 ps TNS 0.0 ps, hold WNS 22.4 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode bist at SS, setup WNS -165.5 ps TNS -10521.3 ps, hold WNS 22.4 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode func at FF, setup WNS 37.5 ps TNS 0.0 ps, hold WNS -3.3 ps TNS -10.3 ps
    FLAT TIMING PASS: mode shift at FF, setup WNS 1827.1 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode bist at FF, setup WNS 37.5 ps TNS 0.0 ps, hold WNS -3.3 ps TNS -10.3 ps

    CLOCK DOMAIN FAIL: insertion 649.3 ps, skew 109.2 ps over 26883 sinks at SS (limits 600 ps and 100 ps)
    CLOCK DOMAIN PASS: insertion 484.1 ps, skew 82.4 ps over 26883 sinks at TT
    CLOCK DOMAIN PASS: insertion 396.5 ps, skew 78.1 ps over 26883 sinks at FF
    CLOCK DOMAIN SLICE: insertion 345.9 ps from the slice pin (share 250 ps), skew 58.1 ps (share 60 ps) over 2672 sinks at SS

    COUNTS PASS: 8 vrf_slice copies, 64 fakeregfile_128x64 macros, 238905 placed instances
    SLVT SHARE PASS: 0.00% SLVT (0 of 238905 instances), limit 25%

The worst flat setup endpoints are the memory return registers
(``u_write_arb.g_slot[0].mask[6]`` -165.5 ps, ``g_slot[0].data[380]``
-155.7 ps), and the FF hold misses the memory bus registers
(``u_write_arb.mem_bus_data[1010]`` -3.3 ps, ``mem_bus_data[314]`` -2.2 ps).
``make scan-top`` on the final netlists of top-final-12 and slice-eco-2: all
18 chains shift the pattern through (``SCAN PASS``).

Run 13: the whole sign-off of the rebuilt top (top-final-13)
------------------------------------------------------------

Inputs: top-final-13 (flow variant ``base``, commits 8757efd and 95f5068;
``runs/top_route.rst``) over slice-eco-3 and its views. A whole run,
``signoff run signoff/seginus_vrf.toml -j 5 --out build/signoff/top_13``,
with no pending row for the top while it ran; it took 57 minutes on five
threads beside other runs::

    PASS  lock, size, structure, placement, design, crossings, equiv, grid, power, coverage,
          macros, parasitics, corners, bench, ir, rtl, routing, gatesim, exceptions,
          constrained, sdc, mutants, drc, levels, goals
    FAIL  lvs          6 of 7 items passed
            fail wells: 2280 n-wells reach no tap (fill every row): 516.456,120.69 um, ... (the same places as runs 10 to 12)
    FAIL  electrical   10 of 19 items passed
            fail slew/func/SS: 16 pins over; worst u_write_arb.g_slot[0].data[215]$_DFF_P_/D 0.3954 ns (at most 0.32),
                 u_write_arb.g_slot[1].data[215]$_DFF_P_/D 0.3954 ns; 4 pins at TT and at FF (shift and bist the same)
    FAIL  slack        61 of 63 items passed
            fail setup/func/SS: -0.059106 ns (at least 0), mem_wr_mask[2] to u_write_arb.g_slot[1].mask[2]$_DFF_P_/D;
                 110 of 14292 endpoints miss, by 1.22 ns in all (bist the same)
    FAIL  clocks       20 of 24 items passed
            fail port_skew/func/SS/core_clk: 0.067526 ns (at most 0.05), u_write_arb.g_slot[1].data[783]$_DFF_P_/CLK
                 at 0.552, mean 0.6195; 283 of 2526 port registers over
            fail port_skew/func/TT/core_clk: 0.050444 ns (at most 0.05), the same register; 2 over (bist the same)
            slew/func/TT: 56.899 ps (at most 60); 0 of 5585 pins over
    PASS  drc          3 of 3 items passed
            note: the deck ran on 253 of the die's 1265 windows; --seed draws others
            note: 566120 markers lie in 18 rules that stock blocks break too, and are not judged
    FAIL  record       20 of 21 items passed
            fail setup_slack_ns: -0.059106, recorded as -0.088704 (within 0.02)
    SIGNOFF FAIL seginus_vrf (not signed off): 25 passed; failed: lvs, slack, clocks, electrical, record;
                 not applicable: frozen, antenna, rebuilt, faults

Hold is met in every mode and corner (+1.96 ps at FF). The record check
compared with run 10's figures; ``signoff run signoff/seginus_vrf.toml
--only slack --record`` then renewed the slack figures in
``runs/signoff.csv`` from top-final-13, and the other top figures there are
run 10's within 2% (the record check passed on them).

Against top-final-12 (``--only`` run): setup misses by 59.1 ps on 110
endpoints, 1.22 ns in all, instead of 137.3 ps on 120 endpoints and 3.74
ns; setup at TT and hold at FF now pass; slew misses fell from 38 pins to
16 (worst 0.395 ns instead of 0.467 ns), all at memory return registers.
The clocks check fails its port skew, which passed on top-final-12: the
second write slot's registers arrive 67.5 ps before the mean of the port
registers at SS (top-cts-13 left that gate's branch early; runs 14 to 16
balance it). Against run 10's whole run, DRC stays clean in the deck's 253
sampled windows, and IR drop at the power-virus power is 8.53 mV on VDD
(1.22% of 0.7 V, limit 1.6%) and 6.32 mV on VSS (0.90%), from the run's
voltage tables (``scripts/ir_map.py``; maps in
``runs/images/seginus_vrf_ir_VDD.png`` and ``seginus_vrf_ir_VSS.png``, now
from this run). The block draws 247.8 mW at that load, the eight slices
counted with 27.06 mW each from their own run.

Flat timing, clock domain, counts, SLVT share and scan shift on top-final-13,
with slice-eco-3::

    FLAT TIMING FAIL: mode func at SS, setup WNS -34.3 ps TNS -314.4 ps, hold WNS -7.4 ps TNS -12.6 ps
    FLAT TIMING PASS: mode shift at SS, setup WNS 1296.1 ps TNS 0.0 ps, hold WNS 16.2 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode bist at SS, setup WNS -34.3 ps TNS -314.4 ps, hold WNS -7.4 ps TNS -12.6 ps
    FLAT TIMING PASS: mode func at FF, setup WNS 100.2 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
    FLAT TIMING PASS: mode shift at FF, setup WNS 1615.0 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps
    FLAT TIMING PASS: mode bist at FF, setup WNS 100.2 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps

    CLOCK DOMAIN FAIL: insertion 699.3 ps, skew 156.2 ps over 26883 sinks at SS (limits 600 ps and 100 ps)
    CLOCK DOMAIN FAIL: insertion 507.7 ps, skew 106.4 ps over 26883 sinks at TT (limits 600 ps and 100 ps)
    CLOCK DOMAIN PASS: insertion 404.3 ps, skew 87.5 ps over 26883 sinks at FF
    CLOCK DOMAIN SLICE: insertion 345.9 ps from the slice pin (share 250 ps), skew 58.1 ps (share 60 ps) over 2672 sinks at SS

    COUNTS PASS: 8 vrf_slice copies, 64 fakeregfile_128x64 macros, 240063 placed instances
    SLVT SHARE PASS: 0.00% SLVT (0 of 240063 instances), limit 25%
    SCAN PASS (make scan-top: all 18 chains)

Flat timing now misses hold at SS (-7.4 ps, TNS -12.6 ps) where the flow's and sign-off's hold checks at SS pass, and meets hold
at FF; its setup miss (-34.3 ps) is smaller than sign-off's, which times
the slices by their views. The clock domain is worse than on top-final-12
(649.3 ps and 109.2 ps at SS): the latest branches of top-cts-13 (the
scoreboard groups, up to 59 ps after the mean of the top's registers) set
the insertion, and the second write slot's early branch widens the skew.
The top has 52,191 placed instances, 13,252 of them taps.

Sign-off items, flat timing and clock domain on top-final-16
------------------------------------------------------------

``signoff run signoff/seginus_vrf.toml --only
slack,electrical,clocks,routing,lvs -D
top=build/seginus_vrf/results/asap7/seginus_vrf/run16`` (signoff 1.6d, its
own ``--out``), with the pending rows of top-final-13 in place::

    OPEN  electrical   10 of 19 items passed, 269 s
            fail slew/func/SS: 9 pins over; worst u_write_arb.g_slot[1].data[349]$_DFF_P_/D 0.377 ns (at most 0.32)
    OPEN  slack        61 of 63 items passed, 270 s
            fail setup/func/SS: -0.050996 ns (at least 0), mem_wr_data[349] to u_write_arb.g_slot[1].data[349]$_DFF_P_/D; 36 of 14292 endpoints miss, by 0.327 ns in all
    OPEN  lvs          6 of 7 items passed, 309 s
            fail wells: 2280 n-wells reach no tap (fill every row): 516.456,120.69 um, 378.216,120.69 um, ...
    PASS  routing      6 of 6 items passed, 493 s
    FAIL  clocks       24 of 25 items passed, 1691 s
            fail pending/*: nothing fails under the pending row seginus_vrf:clocks: remove the row
    figures: wire_length_um=6.5005e+05 period_ns=1 setup_slack_ns=-0.050996 hold_slack_ns=0.002878

Every clocks item passes on top-final-16; its pending row stays for
top-final-13, the top of the whole run. ``make flat-timing`` and ``make
clock-domain`` with ``TOP_VARIANT=run16`` and slice-eco-3::

    FLAT TIMING FAIL: mode func at SS, setup WNS -51.1 ps TNS -377.8 ps, hold WNS 14.5 ps TNS 0.0 ps
    FLAT TIMING PASS: mode shift at SS, setup WNS 1306.1 ps TNS 0.0 ps, hold WNS 14.5 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode bist at SS, setup WNS -51.1 ps TNS -377.8 ps, hold WNS 14.5 ps TNS 0.0 ps
    FLAT TIMING FAIL: mode func at FF, setup WNS 124.7 ps TNS 0.0 ps, hold WNS -10.8 ps TNS -958.2 ps
    FLAT TIMING FAIL: mode shift at FF, setup WNS 1585.0 ps TNS 0.0 ps, hold WNS -10.8 ps TNS -958.2 ps
    FLAT TIMING FAIL: mode bist at FF, setup WNS 124.7 ps TNS 0.0 ps, hold WNS -10.8 ps TNS -958.2 ps

    CLOCK DOMAIN FAIL: insertion 676.1 ps, skew 129.6 ps over 26883 sinks at SS (limits 600 ps and 100 ps)
    CLOCK DOMAIN PASS: insertion 494.5 ps, skew 88.4 ps over 26883 sinks at TT
    CLOCK DOMAIN PASS: insertion 401.1 ps, skew 75.6 ps over 26883 sinks at FF

The worst flat hold path at FF runs from the port ``alu_wr_data[365]``
through the top into ``gen_slice[2].u_slice/alu_data_q[109]`` (-10.8 ps),
which the top's sign-off, timing the slices by their views, reads as met;
the top's timing ECO repairs hold to 5 ps on those views, which leaves no
room for the in-slice difference. DRC, IR, power and the other checks of
the whole run were not run on top-final-16.

top-final-18: whole run from make signoff (run 18)
--------------------------------------------------

``signoff run signoff/seginus_vrf.toml -j 8`` on top-final-18 (the top of
``make signoff``'s run 18, commit df973b8 with the routing ECO of 025aedf;
slice-eco-5 beneath), beside the project's checks, 18:59 to 20:03. Its
verdict and open items, excerpted from its log::

    OPEN  electrical   10 of 19 items passed, 746 s
            fail slew/func/SS: 13 pins over; worst place14274/Y 0.336 ns (at most 0.32), _25375_/Y 0.3322 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst u_write_arb.g_slot[1].data[381]$_DFF_P_/D 0.3274 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst u_write_arb.g_slot[1].data[381]$_DFF_P_/D 0.3263 ns (at most 0.32)
    OPEN  slack        58 of 63 items passed, 749 s
            fail setup/func/SS: -0.029953 ns (at least 0), mem_wr_data[381] to u_write_arb.g_slot[0].data[381]$_DFF_P_/D; 28 of 14292 endpoints miss, by 0.2331 ns in all
            fail hold/func/FF: -0.000604 ns (at least 0), u_collect_ctl.p1_fields[41]$_DFF_P_/QN to u_collect_ctl.p2_fields[41]$_DFF_P_/D; 1 of 14290 endpoints miss, by 0.000604 ns in all
    OPEN  lvs          6 of 7 items passed, 783 s
            fail wells: 2280 n-wells reach no tap (fill every row): 516.456,120.69 um, 378.216,120.69 um, ...
    PASS  ir           2 of 2 items passed, 1335 s
    PASS  routing      6 of 6 items passed, 1894 s
    OPEN  clocks       20 of 24 items passed, 2180 s
            fail port_skew/func/SS/core_clk: 0.064951 ns (at most 0.05), u_issue_seq.skid_op[93]$_DFF_P_/CLK at 0.5792, mean 0.6441; 183 of 2527 port registers over
            fail port_skew/func/TT/core_clk: 0.054594 ns (at most 0.05), u_issue_seq.skid_op[93]$_DFF_P_/CLK at 0.4178, mean 0.4724; 82 of 2527 port registers over
    PASS  mutants      2 of 2 items passed, 3065 s
    PASS  drc          3 of 3 items passed, 3683 s
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: -0.029953, recorded as -0.059106 (within 0.02)
    SIGNOFF FAIL seginus_vrf (not signed off): 25 passed; failed: record; open: lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The bist and shift modes read the same as func on each of those items.
IR drop 1.10% on VDD (7.71 mV) and 0.75% on VSS against 1.6%; power
247.95 mW; DRC clean in the deck's 253 sampled windows of 1,265; clock pin
slew 40.9 ps at TT. The record failed only because ``runs/signoff.csv``
still held top-final-13's setup; ``signoff run --only slack --record`` on
the same layout then wrote top-final-18's setup and hold there.

Against top-final-16 the setup is 21 ps better and on 28 endpoints (0.23
ns in all), the slew misses fewer and smaller, and hold misses by 0.6 ps
on one top register pair; the port skew, which top-final-16 passed, fails
again (an issue-sequencer skid register 65 ps before the mean at SS), so
the tree's balance of the port registers does not repeat from run to run.
The flat timing and clock domain figures of the same layout are in
``runs/top_route.rst`` (run 18).
