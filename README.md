# Seginus-VRF

Seginus-VRF is the banked vector register file of one GPU SIMD: 512 rows of
32 lanes by 32 bits (64 KB) in four banks, read three operands at a time by
operand collectors and written by an ALU result port and a memory return
port under a lane mask. It is built in ASAP7 for a 1.0 GHz core clock as
eight hardened four-lane slices (`vrf_slice`, eight `fakeregfile_128x64`
macros each, 64 in all) under a top level (`seginus_vrf`).

![Top level, top-final-22](runs/images/seginus_vrf_final.png)

## Results

The block is **not signed off** (see Status). Unless a row says otherwise,
every figure comes from run 22, which is top-final-22 over slice-eco-5,
built by the flow at commit 6918f80 and recorded at commit 3ac095c.
Figures that rest on the macros' typical-only timing view or on the
slice's abstract views at the top are estimates. The
[runs table](runs/index.rst) lists every run with its record and the
earlier figures of each target.

| Target | Specification | Measured | Met | Run, commit |
|---|---|---|---|---|
| wave32 rate, conflict-free | at least 1000 per kcycle | 1000 | yes | run 22, 6918f80 |
| wave64 rate, power-virus run | at least 500 per kcycle | 500 | yes | run 22, 6918f80 |
| operand latency, no conflict or pending row | at most 8 cycles | 7 | yes | run 22, 6918f80 |
| line and branch coverage | at least 90% | top 98.8% and 97.6%, slice 100% and 100% | yes | run 22, 6918f80 |
| mutants caught, all and control | at least 85% and 70% | top 27 of 30 and 18 of 20, slice 27 of 30 and 15 of 20 | yes | run 22, 6918f80 |
| slice setup and hold, every mode at SS, TT and FF | no negative slack | setup +12.3 ps at SS, +147.5 ps at TT, +194.8 ps at FF, hold +2.76 ps at FF, +14.4 ps at TT, +34.6 ps at SS | yes | slice-eco-5, run 22, 6918f80 |
| top setup and hold, every mode at SS, TT and FF | no negative slack | setup +14.2 ps at SS (memory return), +77.2 ps at TT, +112.7 ps at FF, hold +4.6 ps at FF, +10.3 ps at TT, +12.2 ps at SS | yes | top-final-22, run 22, 6918f80 |
| slew and capacitance, every mode and corner | at most 320 ps and 23.04 fF | top 0.3199 ns at SS (0.13 ps to spare) and 13.25 fF, slice 0.3047 ns and 3.191 fF | yes | run 22, 6918f80 |
| clock pin slew at TT | at most 60 ps | top 51.1 ps, slice 29.0 ps | yes | run 22, 6918f80 |
| port skew of `core_clk` port registers | at most 50 ps | top 43.7 ps at SS, 40.9 ps at TT, 38.9 ps at FF, slice 16.0 ps at SS. The top's port reference (the mean over its own registers) is 611.4 ps at SS, 450.2 ps at TT and 359.8 ps at FF | yes | run 22, 6918f80, reference by `make port-reference` at d6430de |
| clock insertion and skew, whole `core_clk` domain, no derate | at most 600 ps and 100 ps | 672.2 ps and 127.3 ps at SS, 491.4 and 84.9 ps at TT, 403.0 and 78.4 ps at FF | no, at SS | `make clock-domain`, run 22 |
| clock insertion and skew, slice alone | 250 ps and 60 ps (the plan's share) | 345.9 ps and 58.1 ps at SS | no, insertion | `make clock-domain`, run 22 |
| IR drop, slice, power-virus run | at most 0.8% (1.0% at 1.25 times the power) | 0.27% (1.87 mV on VDD, 1.88 mV on VSS) | yes | slice-eco-5, run 22, 6918f80 |
| IR drop, top, power-virus run | at most 1.6% (2.0% at 1.25 times the power) | 1.362% on VDD (9.53 mV), 0.732% on VSS (5.13 mV) | yes | top-final-22, run 22, 6918f80 |
| IR drop, both levels added, at 1.25 times the power | at most 3% per rail | 2.04% on VDD, 1.25% on VSS | yes | the two rows above, added and scaled |
| power, power-virus run | no limit (300 mW estimated in the plan) | 247.18 mW, each slice 27.06 mW with 17.2 mW in its macros | no target | run 22, 6918f80 |
| DRC and routing | clean | top DRC clean in the 253 of 1,265 windows that the deck drew, slice in 36 of 96, routing passes at both levels | yes | run 22, 6918f80 |
| LVS | clean | slice passes, top passes every item but wells, which names 2,280 n-wells inside the slice copies (a `tool:` row) | open at the top | run 22, 6918f80 |
| die area | at most 122,254 um2 top, 9,070 um2 slice | 122,253.6 um2 (549.504 by 222.48 um), 9,069.9 um2 (58.32 by 155.52 um) | yes | run 22's reports, goal added in 87bc9bd |
| channels between slices | at most 12 um | 10.80 um | yes | `make slice-fit`, run 22 |
| placed instances | about 199,000 (an estimate) | 237,347 (+19.3%), the top 49,475 and each slice 23,484 | estimate only | `make counts`, run 22 |
| SLVT share | at most 25% of instances | 0.26% (608 of 237,347) | yes | `make slvt-share`, run 22 |
| scan | full scan, every chain shifts | all 18 chains of the top with the slices' final netlists, and the slice's own two | yes | `make scan-top`, `make scan-slice`, run 22 |
| four-state reset check | no unknown control output after reset | passes | yes | `make xcheck`, run 22 |
| flat timing across the hierarchy | no negative slack in every mode at SS and FF | all six runs pass, func and bist setup +11.2 ps at SS and hold +2.8 ps at FF. Before d6430de two of six failed (hold -4.0 ps at FF on ports into the slices) | yes | `make flat-timing` at d6430de on run 22's databases |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | yes | slice-eco-5, run 22, 6918f80 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL with 27 checks passing and LVS wells (`tool:`) open. Levels and record failed because the slice's new run had not ended, and passed with power and IR in a second run of those checks, which renewed the record | no | top-final-22, run 22, 6918f80 |
| `make signoff` from a clean checkout | every level to GDS and signed off, the project's checks passing | from an empty `build/`, every step in one piece with 17 of 20 steps passing, slice SIGNOFF PASS, top SIGNOFF FAIL (25 pass). The last ECO stage has run only on run 20's kept route (runs 21 and 22) | no | run 20, 80dce38 |

## Status

The block is **not signed off**. The slice was signed off as built in
run 22: its whole `signoff` run says SIGNOFF PASS on slice-eco-5, and `make
signoff` rebuilt it byte for byte from an empty `build/` in run 20. The
top is routed to a GDS over the eight slice copies. Its last ECO moved
three clock pins and swapped 608 cells to SLVT on run 20's routed top, and
top-final-22 passes every check of sign-off except LVS's wells item
(levels, power, IR and the record in a second run, once the slice's own
run had ended). The figures above are recorded at commit 3ac095c, except
where a row names another commit. The flat timing and the port reference
come from commit d6430de on run 22's databases.

RTL freeze is declared at commit 9d416ee. A later RTL change needs a
reason from a report, a review or a failing test, and there has been none.

Closed are the interface specification, the reference model and the
self-checking testbench, the RTL of both levels with the bench passing
and its three goals met, coverage and mutants at both levels, and the
slice's sign-off. At the top, sign-off passes setup, hold, slew, every
clocks item (24 of 24), DRC, routing, IR drop, power, benches, gate simulation,
equivalence and mutants. The project's own checks of SLVT share, counts,
slice fit, scan shift of both levels, four-state reset and flat timing
pass, and each is seen to fail on a bad input. The IR maps of both levels
from the power-virus run are in `runs/images`, the top's from
top-final-22.

Open, each listed in `signoff/pending` with its figure:

- The top's LVS wells item, a `tool:` row. `signoff` reports 2,280 n-wells
  inside the hardened slices, which it does not check inside. `make
  well-taps` finds the taps of every named well in the slice's own cell
  (5 wells, 25 taps), and the slice's own run passes wells and LVS, so
  both stand in.
- The whole clock domain's insertion and skew at SS, 672.2 ps and
  127.3 ps against 600 ps and 100 ps (TT and FF pass), and the slice's
  insertion of 345.9 ps against its plan share of 250 ps. The breakdown
  by stage is in [runs/clock_insertion.rst](runs/clock_insertion.rst). A
  redesigned slice tree cut the routed slice's insertion to 281.9 ps but
  raised its skew to 91.9 ps and did not finish its timing ECO, so the
  flow keeps run 22's tree. The top's tree is now a trunk built by script
  and balanced to the slices' mean sink arrival, which on run 22's placed
  top estimated 565.9 ps and 71.0 ps at SS at the tree stage
  ([runs/top_clock_tree.rst](runs/top_clock_tree.rst)); it has not been
  routed.
- `make signoff` from an empty `build/` at the current head. Since run 22
  the flow has changed in ways that move every figure of the top: the
  top's placement now repeats from run to run (its guide packed cells in
  an order that followed memory addresses,
  [runs/top_repeatability.rst](runs/top_repeatability.rst)), both grids
  have local straps at their IR hot spots
  ([runs/ir_hot_spots.rst](runs/ir_hot_spots.rst)), the slice's views carry
  the clock slew that the top delivers
  ([runs/slice_views_clock.rst](runs/slice_views_clock.rst)), and every
  repair stage has stated margins (the plan, timing budgets). None of these
  has been through a rebuild of the top.

The slice was rebuilt at the new head in run 23 (slice-eco-6,
[runs/vrf_slice_run23.rst](runs/vrf_slice_run23.rst)). It met setup
(+12.1 ps at SS) and hold (+2.9 ps at FF) at sign-off but missed slew on
10 pins at SS (worst 0.4061 ns), which `signoff/pending` lists. The
slice's ECO after routing now repairs slew as well. On run 23's slice it
routed clean, and the repaired slice has not yet been signed off. Until a rebuild passes, the slice's
signed-off figures in the table are run 22's.

Flat timing passes all six runs on run 22's databases once it refers the
ports to the top's own registers, as the top's sign-off does
([runs/flat_port_reference.rst](runs/flat_port_reference.rst)). `make
handoff` writes and reads back the hand-off views of both levels, and was
run on run 22's databases. Release 1.0 waits for the closing `make
signoff`. Known weaknesses of the bench, the flow and the checks are
listed in [doc/verification.rst](doc/verification.rst), where each stays
until it is fixed.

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
inputs, each reported on its own line. It takes several hours on eight
threads and runs outside CI.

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
| `last-eco-top` | the last repair with new cells (`flow/seginus_vrf_last.mk`): after an extraction of the swapped database, slew, capacitance and setup misses are repaired (setup to 20 ps), and only the nets that changed are routed again, over the kept wires; with more than 300 such nets the swapped database is kept |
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
