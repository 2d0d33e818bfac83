# Seginus-VRF

Seginus-VRF is the banked vector register file of one GPU SIMD: 512 rows of
32 lanes by 32 bits (64 KB) in four banks, read three operands at a time by
operand collectors and written by an ALU result port and a memory return
port under a lane mask. It is built in ASAP7 for a 1.0 GHz core clock as
eight hardened four-lane slices (`vrf_slice`, eight `fakeregfile_128x64`
macros each, 64 in all) under a top level (`seginus_vrf`).

![Top level, top-final-24L](runs/images/seginus_vrf_final.png)

## Results

The block is **not signed off** (see Status). The figures come from the
latest build of each level on this machine: the slice from runs 24 and 25
(slice-eco-7, the same databases from an empty `build/` at commits 959a578
and c2d3dfc), and the top from run 24 (top-final-24, `make signoff` from an
empty `build/` at 959a578) finished with the last repair at commit ffe20e0
(top-final-24L). The project's checks ran on top-final-24L at commit
3ce8e94. Figures that rest on the macros' typical-only timing view or on
the slice's abstract views at the top are estimates. The
[runs table](runs/index.rst) lists every run with its record
([runs/run24_25.rst](runs/run24_25.rst) for these) and the earlier
figures of each target.

| Target | Specification | Measured | Met | Run, commit |
|---|---|---|---|---|
| wave32 rate, conflict-free | at least 1000 per kcycle | 1000 | yes | top-final-24L, ffe20e0 |
| wave64 rate, power-virus run | at least 500 per kcycle | 500 | yes | top-final-24L, ffe20e0 |
| operand latency, no conflict or pending row | at most 8 cycles | 7 | yes | top-final-24L, ffe20e0 |
| line and branch coverage | at least 90% | top 98.8% and 97.6%, slice 100% and 100% | yes | top-final-24L and run 25 |
| mutants caught, all and control | at least 85% and 70% | top 90% and 90%, slice 90% and 75% | yes | top-final-24L and run 25 |
| slice setup and hold, every mode at SS, TT and FF | no negative slack | setup +12.1 ps at SS, +159.8 ps at TT, +204.5 ps at FF, hold +2.88 ps at FF, +15.2 ps at TT, +33.4 ps at SS | yes | slice-eco-7, run 25, c2d3dfc |
| top setup and hold, every mode at SS, TT and FF | no negative slack | setup -9.5 ps at SS (3 memory return endpoints, `mem_wr_mask[1]` into the first write slot), +51.2 ps at TT, +91.4 ps at FF; hold +3.1 ps at FF, +8.5 ps at TT, +12.9 ps at SS | no, setup at SS | top-final-24L, ffe20e0 |
| slew and capacitance, every mode and corner | at most 320 ps and 23.04 fF | met at both levels (sign-off's electrical group: top 19 of 19, slice 20 of 20 items). Top-final-24 before the last repair: 4 pins over at SS, worst 0.4678 ns | yes | top-final-24L, slice-eco-7 |
| clock pin slew at TT | at most 60 ps | top 48.1 ps, slice 27.9 ps | yes | top-final-24L, slice-eco-7 |
| port skew of `core_clk` port registers | at most 50 ps | top 54.8 ps at SS and 52.0 ps at TT on one register (`u_write_arb.alu_mask[15]`, 1 of 2,527 port registers), within at FF; slice 19.1 ps at SS. The port reference is 563.5 ps at SS, 425.0 ps at TT and 346.0 ps at FF | no, at the top | top-final-24L, port reference by `make port-reference` at 3ce8e94 |
| clock insertion and skew, whole `core_clk` domain, no derate | at most 600 ps and 100 ps | 629.6 ps and 137.6 ps at SS, 485.9 and 106.1 ps at TT, 402.5 and 88.2 ps at FF (run 22, the tree builder's trunk: 672.2 and 127.3 ps at SS) | no, at SS and TT | `make clock-domain` on top-final-24L |
| clock insertion and skew, slice alone | 250 ps and 60 ps (the plan's share) | 343.8 ps and 69.0 ps at SS | no | `make clock-domain` on top-final-24L |
| IR drop, slice, power-virus run | at most 0.8% (1.0% at 1.25 times the power) | 0.17% (1.19 mV), with the local M5 straps beside the macro columns (run 22: 1.87 mV) | yes | slice-eco-7, run 25, c2d3dfc |
| IR drop, top, power-virus run | at most 1.6% (2.0% at 1.25 times the power) | 0.831% on VDD (5.82 mV), 0.874% on VSS (6.12 mV), with the M7 stitches above the middle slices (run 22: 9.53 and 5.13 mV), from a second run of power and IR once the slice's own run had ended | yes | top-final-24L, ffe20e0 |
| IR drop, both levels added, at 1.25 times the power | at most 3% per rail | 1.23% on VDD, 1.31% on VSS (run 22: 2.04% and 1.25%) | yes | the two rows above, added and scaled |
| power, power-virus run | no limit (300 mW estimated in the plan) | 248.13 mW, each slice 27.04 mW with 17.25 mW in its macros | no target | top-final-24L, ffe20e0 |
| DRC and routing | clean | slice clean in 36 of 96 windows, routing passes at both levels; top fails on 352 bends on each of M5 and M6 under the M7 stitches (fixed in the script at 526c7e5, not rebuilt), in the 253 of 1,265 windows that the deck drew | no, at the top | top-final-24L, slice-eco-7 |
| LVS | clean | slice passes; top passes every item but wells, which names 2,272 n-wells inside the slice copies (a `tool:` row, tried again on top-final-24) | open at the top | top-final-24L, slice-eco-7 |
| die area | at most 122,254 um2 top, 9,070 um2 slice | 122,253.6 um2 (549.504 by 222.48 um), 9,069.9 um2 (58.32 by 155.52 um) | yes | top-final-24L, slice-eco-7 |
| channels between slices | at most 12 um | 10.80 um | yes | `make slice-fit` on top-final-24L |
| placed instances | about 199,000 (an estimate) | 236,919 (+19.1%), the top 49,383 and each slice 23,442 | estimate only | `make counts` on top-final-24L |
| SLVT share | at most 25% of instances | 0.40% (943 of 236,919) | yes | `make slvt-share` on top-final-24L |
| scan | full scan, every chain shifts | all 18 chains of the top with the slices' final netlists, and the slice's own two | yes | `make scan-top` on top-final-24L, `make scan-slice` in run 25 |
| four-state reset check | no unknown control output after reset | passes | yes | `make xcheck` in runs 24 and 25 |
| flat timing across the hierarchy | no negative slack in every mode at SS and FF | shift passes at SS and FF, func and bist pass at FF (hold +2.9 ps) and fail at SS (setup -9.5 ps, the memory return path above) | no | `make flat-timing` on top-final-24L |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups | yes | slice-eco-7, run 25, c2d3dfc |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL with 24 groups passing: setup at SS, port skew, DRC, and LVS wells (`tool:`) open; levels and record failed because the slice's sign-off ran beside it, and passed in a second run of power, IR, levels and slack ([runs/run24_25.rst](runs/run24_25.rst)) | no | top-final-24L, ffe20e0 |
| `make signoff` from a clean checkout | every level to GDS and signed off, the project's checks passing | run 24 ended every step (slice failing only on a stale pending row, top SIGNOFF FAIL); run 25 signed off the slice and stopped in the top's timing ECO on GRT-0229 | no | runs 24 and 25, 959a578 and c2d3dfc |

## Status

The block is **not signed off**. The figures above are recorded at the
commit that adds `runs/run24_25.rst`; the runs and commits are named in
each row.

The slice is signed off as built from an empty `build/` in run 25
(SIGNOFF PASS, 29 groups). Its ECO after routing now repairs slew as well,
which run 23's slice had missed on 10 pins.

The top was built from an empty `build/` with the scripted clock trunk
for the first time (run 24) and finished with the new last repair
(top-final-24L). Its sign-off fails on:

- setup at SS, -9.5 ps on three memory return endpoints (`mem_wr_mask[1]`
  into the first write slot). The slot registers are clocked 63 ps before
  the port reference register, and the last repair's estimate of the new
  nets read 20 to 25 ps better than their routes.
- port skew at SS and TT, 54.8 ps and 52.0 ps against 50 ps on one register (`u_write_arb.alu_mask[15]`), whose leaf buffer's stage takes 108.8 ps at SS against about 40 ps for the other leaves of its tree. No stage balances the leaves of one tree after the tree builder.
- DRC: 352 bends on each of M5 and M6 under the M7 stitches over the
  middle slices, which copied a strap's vias without its landing patches.
  `pdn_stitch.tcl` copies the patches from commit 526c7e5 (on run 24's
  floorplan, 128 of 261 landings had none, and none after it); no top has
  been built with it.
- LVS wells, a `tool:` row with its evidence (`make well-taps`), unchanged.

Run 25, from an empty `build/` at the next commit, stopped in the top's
timing ECO on GRT-0229, a count underflow in the incremental global route.
From commit 3ce8e94 the timing ECO opens no incremental global route; a
trial of it on run 25's routed top ran through its repair, the global route and nine iterations of the detailed route (66 violations left, stopped there for memory), where run 25 had stopped; its repair reached only -41.9 ps on its own estimate, so run 25's top was far from closing.

The clock domain misses its 600 ps and 100 ps at SS and TT, and the
slice's insertion its 250 ps share (`signoff/pending`, with the attempts).

The IR hot spots were cleared with local straps in the slice and M7
stitches at the top: the slice's worst drop fell from 1.87 to 1.09 mV
(VDD) and 1.88 to 1.19 mV (VSS), the top's VDD from 9.53 to 5.82 mV, while
the top's VSS rose from 5.13 to 6.12 mV on the rebuilt band (not traced).
Both levels together take 1.31% of the specification's 3% at 1.25 times
the power. The maps before and after are in
[runs/ir_hot_spots.rst](runs/ir_hot_spots.rst).

Open, each in `signoff/pending` with its figure: the LVS wells `tool:`
row, the clock domain, and `make signoff` from an empty `build/` at the
current head, which has not run. Release 1.0 and the hand-off of a
closing run wait for it. `make handoff` ran on top-final-24L and
slice-eco-7 (34 files, each read back, the manifest naming run24 at a1537f4 with document edits not yet committed; the bad twin failed on both planted faults). Known weaknesses of the bench, the flow and the
checks are listed in [doc/verification.rst](doc/verification.rst), where
each stays until it is fixed.

RTL freeze is declared at commit 9d416ee. A later RTL change needs a
reason from a report, a review or a failing test, and there has been none.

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
- the placed slice's views and synthesis of the top against them, then
  `signoff run --early` on the top's netlist

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff` on each, and runs the project's own checks with their bad
inputs, each reported on its own line. On a 15-core machine it took about
three hours (run 24) and runs outside CI.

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
| `last-eco-top` | the last repair with new cells (`flow/seginus_vrf_last.mk`): after an extraction of the swapped database, slew, capacitance and setup misses are repaired (setup to 20 ps), and only the nets that changed are routed again, over the kept wires; with more than 400 such nets the swapped database is kept |
| `final-top` | the top's GDS, netlist and SPEF, with the SLVT library and layout |
| `placed-timing-top` | the placed top's setup before repair |
| `bumps-top` | the bump feed points for the drop analysis (`signoff/seginus_vrf.bumps.toml`) |
| `flat-timing`, `clock-domain`, `slvt-share`, `counts`, `slice-fit`, `scan-slice`, `scan-top`, `xcheck`, `well-taps` | the project's own checks, each with a `-bad` twin that must fail (`well-taps` runs after the top's sign-off) |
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
