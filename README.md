# Seginus-VRF

Seginus-VRF is the banked vector register file of one GPU SIMD: 512 rows of
32 lanes by 32 bits (64 KB) in four banks, read three operands at a time by
operand collectors and written by an ALU result port and a memory return
port under a lane mask. It is built in ASAP7 for a 1.0 GHz core clock as
eight hardened four-lane slices (`vrf_slice`, eight `fakeregfile_128x64`
macros each, 64 in all) under a top level (`seginus_vrf`).

![Top level](runs/images/seginus_vrf_place.png)

The block is **not signed off**. The slice is routed with a recorded whole
`signoff` run that passes every check but one clock slew. The top is placed,
has its clock tree and is globally routed with the final RTL; its detailed
routing was stopped by the kernel for lack of memory in the router's
eleventh round (`runs/top_route.rst`), so the top has no GDS and no
sign-off run yet.

## Targets

Figures name the run that made them (`runs/index.rst` lists the runs and
their records) and the commit that the run used. Figures that rest on the
macros' typical-only timing view or on the slice's abstract views at the
top are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| wave32 rate, conflict-free | at least 1000 per kcycle | 1000 | signoff bench `test=wave32_rate` in CI, 69fae74 |
| wave64 rate, power-virus run | at least 500 per kcycle | 500 | signoff bench `test=virus_workload` in CI, 69fae74 |
| operand latency, no conflict or pending row | at most 8 cycles | 7 | signoff bench, every run, in CI, 69fae74 |
| line and branch coverage, top | at least 90% | 98.8% and 97.6% | signoff coverage in CI, 69fae74 |
| mutants caught, top, all and control | 85% and 70% | 27 of 30, 16 of 20 | signoff mutants in CI, 69fae74 |
| line and branch coverage, mutants, slice | 90%, 85% and 70% | 100%, 100%, 27 of 30, 15 of 20 | slice sign-off on slice-route-2, 9d416ee |
| slice setup and hold, routed, every mode and corner | met | +6.3 ps setup (SS), +3.7 ps hold (FF) | slice sign-off on slice-route-2, 9d416ee |
| slice slew, capacitance, DRC, LVS, routing | met | met, 0 DRC, 0 router violations | slice sign-off on slice-route-2, 9d416ee |
| slice IR drop at power-virus power | 0.8% (the slice's share) | 0.28% (1.96 mV, VDD) | slice sign-off on slice-route-2, 9d416ee |
| slice clock slew | at most 60 ps | 100 ps on one register clock pin at TT | slice sign-off on slice-route-2, 9d416ee |
| slice clock insertion and skew (SS, no derate) | 250 ps and 60 ps (the plan's slice share) | 330 ps and 88 ps | `scripts/clock_tree.tcl` on slice-route-2 |
| slice placed instances | about 23,000 | 23,483 with 1,467 taps | `make counts`, slice-route-2 |
| top setup at SS, placed, ideal clocks | no worse than -50 ps | -49.4 ps on register paths, -67.1 ps on the core chain's `scan_out[16]` | top-place-8, 9d416ee |
| top setup and hold at global route (SS, FF) | met | -29.9 ps setup (187 endpoints), hold met after 4,156 hold buffers | top-grt-8, 9d416ee |
| top global routing | no overflow | no overflow, 743,325 um | top-grt-8, 9d416ee |
| block placed instances | about 199,000 | 231,818 (top 43,954 placed, 13,252 of them taps; slice 23,483) | `make counts`, top-place-8 and slice-route-2 |
| SLVT share | at most 25% of instances | 0% | `make slvt-share` |
| clock insertion and skew, whole domain | 600 ps and 100 ps | not measured on a routed top yet |  |

## Status

RTL freeze is declared at commit 9d416ee. Later RTL changes need a reason
from a report, a review or a failing test. The slice's RTL is unchanged
since the outline was set: its synthesized and scan-swapped cells take
2,621 um2, which with the eight macros (2,247 um2) fill 54% of a 9,007 um2
core. That gives the slice outline of 58.32 by 155.52 um (a multiple of
the site and of the M5 pitch across, and of the row and M6 pitch up) and
a die of 549.504 by 222.48 um with seven 10.8 um channels and a 61 um
band. The routed slice reaches 59.6% with its clock tree and repair.

Closed: the interface specification, the reference model and the
self-checking testbench; the RTL of both levels with the bench passing and
the three bench goals met; coverage and mutants above their bars at both
levels; the slice routed to GDS with a whole `signoff` run that passes
every check but one clock slew; the top's register paths at placement
with the final RTL; the project's SLVT share, count and slice fit checks,
the scan shift simulation of the slice's final netlist and of the top's
placed one, and the four-state reset check, each seen to fail on a bad
input.

Written but not yet run on a routed top: the flat timing across the
hierarchy and the whole-domain clock check (both run end to end on the
placed top's estimate and fail there, as they should on an unbuilt tree),
the top's IR maps, and `make signoff`, which has not run end to end.

Open, each listed in `signoff/pending` with its figure: the top's detailed
routing (53 router violations left when the router was stopped at 28 GB),
and with it the top's GDS, its whole `signoff` run, the flat timing and
whole-domain clock checks, the top's IR maps and the scan shift of its
final netlist; setup at global route (-29.9 ps on the memory return
registers); the scan-out port of the top's core chain at placement
(-67.1 ps, beyond the -50 ps placement target, while every register path
meets it); the slice's one clock slew; the slice's clock insertion against
its plan share (330 ps against 250 ps; the specification's limit is 600 ps
over the whole domain); the top's instance count, 16.5% above the
specification's estimate, 13,252 of its 43,954 instances being taps.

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

Other targets: `make bench ENTRIES=N`; the slice flow `synth-slice`,
`floorplan-slice`, `place-slice`, `cts-slice`, `grt-slice`, `route-slice`,
`final-slice`, `abstract-slice` (its LEF and one Liberty view a corner,
each written in a session of its own) and `abstract-slice-place`; the top
flow `synth-top`, `floorplan-top`, `place-top`, `cts-top`, `grt-top`,
`route-top`, `final-top` and `bumps-top`; the checks `flat-timing`,
`clock-domain`, `slvt-share`, `counts`, `slice-fit`, `scan-slice`,
`scan-top`, `xcheck`, each with a `-bad` twin; `picture-slice`,
`picture-top`.

`build/` may be a link to a folder elsewhere (for example under
`/var/cache`), so that results survive a fresh checkout. A slice stage is
redone when the content of its inputs changes, not their dates.

Required tools, all installed on the project's machines: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`FLOW_HOME`) with the asap7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3.

## Documents

- `doc/plan.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and behaviour, for verification
- `doc/microarchitecture.rst`: pipeline, slice boundary, top bookkeeping
- `doc/verification.rst`: the bench, its runs, coverage, mutants and the
  project's own checks
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/integration.rst`: notes for the chip integration team
- `runs/index.rst`: the table of runs and their records
