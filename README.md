# Seginus-VRF

Seginus-VRF is the banked vector register file of one GPU SIMD: 512 rows of
32 lanes by 32 bits (64 KB) in four banks, read three operands at a time by
operand collectors and written by an ALU result port and a memory return
port under a lane mask. It is built in ASAP7 for a 1.0 GHz core clock as
eight hardened four-lane slices (`vrf_slice`, eight `fakeregfile_128x64`
macros each, 64 in all) under a top level (`seginus_vrf`).

![Top level, top-final-24L (the picture was not drawn again for top-final-28L)](runs/images/seginus_vrf_final.png)

## Results

The block is **not signed off** (see Status). The figures come from run 28,
`make signoff` at commit d23e6ac with the slice's stages restored from run
27's identical ones, and from its top finished again with the last repair
at commit fe6b3b1 (top-final-28L). Figures that rest on the macros'
typical-only timing view or on the slice's abstract views at the top are
estimates. The [runs table](runs/index.rst) lists every run with its
record ([runs/run26_28.rst](runs/run26_28.rst) for these) and the earlier
figures of each target.

| Target | Specification | Measured | Met | Run, commit |
|---|---|---|---|---|
| wave32 rate, conflict-free | at least 1000 per kcycle | 1000 | yes | top-final-28L, fe6b3b1 |
| wave64 rate, power-virus run | at least 500 per kcycle | 500 | yes | top-final-28L, fe6b3b1 |
| operand latency, no conflict or pending row | at most 8 cycles | 7 | yes | top-final-28L, fe6b3b1 |
| line and branch coverage | at least 90% | top 99.6% and 98.2%, slice 100% and 100% | yes | top-final-28L and run 28 |
| mutants caught, all and control | at least 85% and 70% | top 90% and 90%, slice 90% and 75% | yes | top-final-28L and run 28 |
| slice setup and hold, every mode at SS, TT and FF | no negative slack | setup +12.1 ps at SS, +159.8 ps at TT, +204.5 ps at FF, hold +2.88 ps at FF, +15.2 ps at TT, +33.4 ps at SS; `scan_en` now timed in shift (+5.43 ns) | yes | run 28, 95e236a |
| top setup and hold, every mode at SS, TT and FF | no negative slack | setup +14.8 ps at SS, +85.1 ps at TT, +126.3 ps at FF; hold +4.89 ps at FF, +9.2 ps at TT, +14.2 ps at SS; `scan_en` now timed in shift (setup +1.35 ns at SS) | yes | top-final-28L, fe6b3b1 |
| slew and capacitance, every mode and corner | at most 320 ps and 23.04 fF | slice met; top one pin over, `wire23578/A` at 349.3 ps (a pending row) | no, one pin at the top | top-final-28L, run 28 |
| clock pin slew at TT | at most 60 ps | top 45.3 ps, slice 27.9 ps | yes | top-final-28L, run 28 |
| port skew of `core_clk` port registers | at most 50 ps | top 29.6 ps at SS, 29.0 ps at TT, 29.2 ps at FF (port reference 539.1, 403.8 and 326.9 ps); slice 19.1 ps at SS | yes | top-final-28L, run 28 |
| clock insertion and skew, whole `core_clk` domain, no derate | at most 600 ps and 100 ps | 581.3 ps and 80.6 ps at SS, 454.9 and 72.1 ps at TT, 384.7 and 79.5 ps at FF | yes | `make clock-domain` on top-final-28 |
| clock insertion and skew, slice alone | 250 ps and 60 ps (the plan's share) | 343.8 ps and 69.0 ps at SS, 264.3 and 59.3 ps at TT | no, at SS and TT (the domain meets its limit) | `make clock-domain` on top-final-28 |
| IR drop, slice, power-virus window | at most 0.8% (1.0% at 1.25 times the power) | 0.157% on VDD (1.10 mV), 0.17% on VSS (1.19 mV) | yes | run 28, 95e236a |
| IR drop, top, power-virus window | at most 1.6% (2.0% at 1.25 times the power) | 0.752% on VDD (5.27 mV), 0.642% on VSS (4.49 mV), with the bumps at the alignment that the integration notes require | yes | top-final-28L, fe6b3b1 |
| IR drop, both levels added, at 1.25 times the power | at most 3% per rail | 1.14% on VDD, 1.02% on VSS | yes | the two rows above, added and scaled |
| power, power-virus window | no limit (300 mW estimated in the plan) | 250.92 mW, each slice 27.32 mW with 17.30 mW in its macros | no target | top-final-28L, run 28 |
| DRC and routing | clean | slice clean in 36 of 96 windows, routing passes at both levels; top passes in the 253 of 1,265 windows that the deck drew (run 24's 704 bends under the M7 stitches are gone) | yes | top-final-28L, run 28 |
| LVS | clean | slice passes; top passes every item but wells, which names 2,272 n-wells inside the slice copies (a `tool:` row, tried again on top-final-28L) | open at the top | top-final-28L, run 28 |
| die area | at most 122,254 um2 top, 9,070 um2 slice | 122,253.6 um2 (549.504 by 222.48 um), 9,069.9 um2 (58.32 by 155.52 um) | yes | top-final-28L, run 28 |
| channels between slices | at most 12 um | 10.80 um | yes | `make slice-fit` on top-final-28 |
| placed instances | about 199,000 (an estimate) | 236,914 (+19.1%), the top 49,378 and each slice 23,442 | estimate only | `make counts` on top-final-28L |
| SLVT share | at most 25% of instances | 0.58% (1,365 of 236,914) | yes | `make slvt-share` on top-final-28L |
| scan | full scan, every chain shifts | all 18 chains of the top with the slices' final netlists, and the slice's own two | yes | `make scan-top`, `make scan-slice` in run 28 |
| four-state reset check | no unknown control output after reset | passes | yes | `make xcheck` in run 28 |
| flat timing across the hierarchy | no negative slack in every mode at SS and FF | shift passes at SS; func and bist fail at SS (setup -32.1 ps, the core reset synchronizer into slice 7's registered reset) and every mode at FF (hold -2.0 ps, slice 4's `bist_fail` register into the top's); a pending row | no | `make flat-timing` on top-final-28L |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 groups (29 in runs 29 and 31, the record compared, same figures; the release bars pass in run 31) | yes | run 28, 95e236a; run 29, 19a1518; run 31, fea801a |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL with 27 groups passing: electrical fails on one slew pin, LVS wells (`tool:`) open | no | top-final-28L, fe6b3b1 |
| `make signoff` from a clean checkout | every level to GDS and signed off, the project's checks passing | run 28 ended every step: slice SIGNOFF PASS once its bench was current, top SIGNOFF FAIL (hold -2.44 ps at FF and slew on 4 pins, which the last repair left for its net limit, and one routing spacing marker); run 27 from an empty folder was stopped at the top's detailed route; runs 29 and 31 from an empty folder signed off the slice and stopped in the top's routing ECO | no | runs 27 to 31, 49ef32d, d23e6ac, 19a1518 and fea801a |

## Status

The block is **not signed off**, and release 1.0 has not been made. The
table's figures come from top-final-28L and run 28's slice, each row
naming its run and commit, and are recorded at the commit that adds
`runs/run26_28.rst`.

Closed:

- the slice: SIGNOFF PASS in runs 28, 29 and 31 with the same figures,
  and in run 31 the release bars too (`signoff run --release`);
- the interface's rule for `mem_wr_ready`, now the same in a BIST drain as
  outside it until no row is pending.

Open, each a row of `signoff/pending` with its figure and cause:

- the top's sign-off. No top built at the current head has been signed
  off. Run 31 (`make signoff` from an empty folder, `runs/run31.rst`)
  signed off the slice and stopped in the top's routing ECO, whose rounds
  shorted one clock net to the next of slice 3's M6 supply pins each time.
  Its global route had read -65.6 ps of setup, against -34.8 ps in run 29.
  top-final-30 (run 30) missed setup by 5.3 ps at SS on one memory return
  bit;
- flat timing across the hierarchy: setup -34.0 ps at SS into slice 7 and
  hold -3.5 ps at FF on top-final-30. The slices' views now carry the
  derates and the data pin's slew in their setup and hold tables, which on
  top-final-30 gave -32.2 ps on that pin where flat timing gave -34.0 ps,
  so the top's repair sees these misses. No top built with them has been
  measured;
- LVS wells, a `tool:` row with its evidence (`make well-taps`);
- slew at one pin of top-final-28L (`wire23578/A`, 349.3 ps), which passes
  on top-final-30.

Since top-final-30 (`runs/run31.rst`):

- the slices' views table each setup and hold constraint over the data
  pin's transition with the slice's derates (`flow/common/view_margins.tcl`),
  checked against the slice's own slack and by `make view-margins`, which
  must fail on a moved value;
- the last repair runs twice, the second pass on the extraction of the
  first, and puts a repeater halfway on a slow wire of a setup path as it
  does on a slew miss;
- the hand-off Liberty of the slice is tabled the same way. The top's
  stays scalar and underated, as the integration notes say.

`make handoff` last ran on top-final-28L and run 28's slice (34 files, each
read back, the manifest naming run28L at fe6b3b1). The pictures and IR
maps were not drawn again. Known weaknesses of the bench, the flow and the
checks are listed in [doc/verification.rst](doc/verification.rst), where
each stays until it is fixed.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs, on a clean
checkout:

- `signoff run signoff/seginus_vrf.toml --only lock,design,bench,coverage,mutants`
- the bench at 3 and 6 collector entries (`make bench-entries`)
- the slice flow through placement, `signoff run --early` on the placed
  database, and the floorplan and scan check, and that check again on a
  database with planted faults, where it must fail
- the four-state reset simulation in Icarus (`make xcheck`), and the same
  check on RTL with a reset removed, where it must fail
- the tabled view constraints on a two-register block (`make
  view-margins`), and again with one written value moved, where it must fail
- the placed slice's views and synthesis of the top against them, then
  `signoff run --early` on the top's netlist

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff` on each, and runs the project's own checks with their bad
inputs, each reported on its own line. On a 15-core machine it took about
three hours (runs 24 and 28) and runs outside CI.

Other targets:

| Target | What it does |
|---|---|
| `bench ENTRIES=N` | the bench at N collector entries |
| `synth-slice`, `floorplan-slice`, `place-slice`, `cts-slice`, `grt-slice` | the slice flow up to global routing |
| `route-slice` | detailed routing, then the slice's clock sink ECO and its setup and hold repair in three sessions (move, extraction, timing) |
| `final-slice` | the slice's GDS, netlist and SPEF |
| `abstract-slice`, `abstract-slice-place` | the slice's LEF and one Liberty view a corner, each written in a session of its own, from the final or the placed slice |
| `synth-top`, `floorplan-top`, `place-top`, `cts-top`, `grt-top` | the top flow up to global routing |
| `route-top` | detailed routing and the routing ECO, then the timing ECO (extraction, clock pins moved to nearer leaves, slew, setup and hold repair on the extracted parasitics, a fresh detailed route) and the routing ECO again |
| `late-eco-top` | the late ECO on the routed database. Register clock pins far from their driver move to a nearer net of the same gated clock, and those nets are routed again. Then, after an extraction, cells of paths short of 15 ps of setup and drivers of nets over the slew limit take their SLVT twins, which have the same footprint and pins, under a hold guard and with no wire changed |
| `last-eco-top` | the last repair with new cells (`flow/seginus_vrf_last.mk`), in two passes, each after an extraction of the database before it: slew, capacitance and setup misses are repaired (setup to 20 ps), a load still over the slew limit, or over 150 ps on a setup path below the margin, and over 40 um from its driver gets a repeater halfway, and only the nets that changed are routed again, over the kept wires; with more than 400 such nets the database is kept. The stage starts from the swap's database (`5_10_late.odb`) when redone |
| `final-top` | the top's GDS, netlist and SPEF, with the SLVT library and layout |
| `placed-timing-top` | the placed top's setup before repair |
| `bumps-top` | the bump feed points for the drop analysis (`signoff/seginus_vrf.bumps.toml`) |
| `flat-timing`, `clock-domain`, `slvt-share`, `counts`, `slice-fit`, `scan-slice`, `scan-top`, `xcheck`, `view-margins`, `well-taps` | the project's own checks, each with a `-bad` twin that must fail (`well-taps` runs after the top's sign-off) |
| `port-reference` | the top's `core_clk` port reference at each corner |
| `pictures` (`picture-slice`, `picture-slice-final`, `picture-top`, `picture-top-final`) | layout pictures, drawn from the databases in `build/` or in the folders named by `PICTURE_TOP` and `PICTURE_SLICE` |
| `pin-map` | the top's pin map for the integration notes (`doc/pin_map.rst`) |
| `handoff`, `handoff-bad` | the hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists with and without supplies, SPEF, one SDC per mode and corner with the port reference as numbers, a manifest), each read back; the bad twin must fail on a cut SPEF and an SDC naming a missing port |
| `clock-breakdown-slice`, `clock-breakdown-top` | the insertion delay of each level by stage at `BREAKDOWN_CORNER` |
| `slice-clock-slew` | the clock slew that the routed top delivers at the slices' `clk` pins, at which the slice views are written |
| `ir-maps` | IR maps from sign-off's voltage tables on a fixed scale per level (`IR_MAP_TAG` names them) |

The routing ECO runs in rounds of one session each, up to eight. A round
that the router stops on a pin without an access point runs again with
that pin's net routed again too, and a marker between a supply and a
signal net on another layer than M3 sends the signal net back to the
router. The finish of either level merges the GDS only when its inputs
change. Placement and routing run at pinned thread counts (six and eight
for the slice, ten and twelve for the top), since their results repeat
only at a fixed count.

`build/` may be a link to a folder elsewhere (for example under
`/var/cache`), so that results survive a fresh checkout. A stage of either
level is redone when the content of its inputs changes, not their dates
(`scripts/stage_cache.py`, with each stage's inputs listed in
`flow/vrf_slice.mk`, `flow/seginus_vrf.mk` and `flow/seginus_vrf_last.mk`). The ECO sessions after
each level's detailed route run once for each detailed route, and a kept
routed database is not changed again.

Required tools, all installed on the project's machines: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`) with the asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and behaviour, for verification
- [doc/microarchitecture.rst](doc/microarchitecture.rst): pipeline, slice boundary, top bookkeeping
- [doc/verification.rst](doc/verification.rst): the bench, its runs, coverage, mutants, the
  project's own checks and the known weaknesses
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan and their fixes
- [doc/integration.rst](doc/integration.rst): notes for the chip integration team
- [runs/index.rst](runs/index.rst): the table of runs and their records, and the earlier
  results of each target
