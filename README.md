# Seginus-VRF

Seginus-VRF is the banked vector register file of one GPU SIMD: 512 rows of
32 lanes by 32 bits (64 KB) in four banks, read three operands at a time by
operand collectors and written by an ALU result port and a memory return
port under a lane mask. It is built in ASAP7 for a 1.0 GHz core clock as
eight hardened four-lane slices (`vrf_slice`, eight `fakeregfile_128x64`
macros each, 64 in all) under a top level (`seginus_vrf`).

![Top level](runs/images/seginus_vrf_place.png)

The block is **not signed off**. The slice is: its whole `signoff` run on
slice-eco-1 says SIGNOFF PASS (27 checks). The top is routed to a GDS over
the eight slice copies (top-final-10) and has a whole `signoff` run of its
own, which fails on setup timing and on the items listed below
(`runs/top_route.rst`, `signoff/pending`).

## Targets

Figures name the run that made them (`runs/index.rst` lists the runs and
their records) and the commit that the run used. Figures that rest on the
macros' typical-only timing view or on the slice's abstract views at the
top are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| wave32 rate, conflict-free | at least 1000 per kcycle | 1000 | signoff bench `test=wave32_rate` in CI, e56c759 |
| wave64 rate, power-virus run | at least 500 per kcycle | 500 | signoff bench `test=virus_workload` in CI, e56c759 |
| operand latency, no conflict or pending row | at most 8 cycles | 7 | signoff bench, every run, in CI, e56c759 |
| line and branch coverage, top | at least 90% | 98.8% and 97.6% | signoff coverage in CI, 69fae74 |
| mutants caught, top, all and control | 85% and 70% | 27 of 30, 16 of 20 | signoff mutants in CI, 69fae74 |
| slice sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 27 checks | slice-eco-2, e6308df (`runs/signoff.csv`) |
| slice setup and hold | met | +12.3 ps setup (SS), +2.76 ps hold (FF) | slice-eco-2, e6308df |
| slice clock slew and port skew (sign-off) | 60 ps and 50 ps | 29.0 ps worst slew, 16.0 ps port skew, 308 ps mean latency at SS | slice-eco-2, e6308df |
| slice IR drop at power-virus power | 0.8% (the slice's share) | 0.27% (1.87 mV on VDD, 1.88 mV on VSS) | slice-eco-2, e6308df |
| slice DRC, LVS, routing | clean | 0 DRC (36 of 96 windows drawn), LVS and routing pass | slice-eco-2, e6308df |
| slice power, power-virus run | (estimate in the plan) | 27.1 mW, 17.2 of it in the macros | slice-eco-2, e6308df |
| slice line and branch coverage, mutants | 90%, 85% and 70% | 100%, 100%, 27 of 30, 15 of 20 | slice-eco-2, e6308df |
| slice clock insertion and skew (SS, no derate) | 250 ps and 60 ps (the plan's slice share) | 328.1 ps and 91.9 ps | `make clock-domain`, slice-eco-1 |
| slice placed instances | about 23,000 | 23,575 with 1,467 taps | `make counts`, slice-eco-1 |
| top setup at SS, placed, ideal clocks | no worse than -50 ps | -41.1 ps; the core chain's `scan_out[16]` +229.6 ps | top-place-11c, cf9b7ae (`flow/seginus_vrf/placed_timing.tcl`) |
| top setup and hold at global route (SS, FF) | met | -77.3 ps setup (TNS -1.37 ns) after the last slew repair, -38.2 ps (11 endpoints) after setup repair; hold +6.6 ps | top-grt-11c, cf9b7ae |
| top global routing | no overflow | no overflow, 721,071 um | top-grt-11c, cf9b7ae |
| top detailed routing | no violation | 57 router markers, all against grid via landings on M3; the ECO removed 140 grid via cuts and left one marker | top-route-10, 677e4ff |
| top setup and hold, routed (flow's final report) | met | -98.6 ps setup (TNS -13.8 ns), -10.7 ps hold | top-final-10, 677e4ff |
| top setup and hold, routed (sign-off) | met | -88.7 ps setup at SS (448 endpoints), -3.2 ps at TT; hold -10.7 ps at FF, -4.1 ps at SS | top-final-10, 677e4ff |
| top IR drop at power-virus power | 1.6% | 1.14% (7.96 mV, VDD), 0.80% on VSS; maps in `runs/images` | top-final-10, 677e4ff |
| top scan shift, final netlists | every chain | all 18 chains pass | `make scan-top`, top-final-10 and slice-eco-1 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass (DRC with 0 violations in the 253 of 1,265 windows that the deck drew, levels, IR, gate simulation, equivalence, mutants); slack, electrical, clocks, routing and LVS wells fail, and structure and crossings failed on the configuration, since corrected | top-final-10, 677e4ff (`runs/signoff.csv`) |
| flat timing across the hierarchy | met | fails: setup -74.1 ps at SS (func, bist), hold -23.4 ps at SS and -10.8 ps at FF, shift hold -12.5 ps | `make flat-timing` on top-final-10 and slice-eco-1 |
| block placed instances | about 199,000 | 240,043, 20.6% over (top 51,443 placed, 13,252 of them taps; slice 23,575) | `make counts`, top-final-10 and slice-eco-1 |
| SLVT share | at most 25% of instances | 0% | `make slvt-share`, top-final-10 and slice-eco-1 |
| clock insertion and skew, whole domain | 600 ps and 100 ps | 663.8 ps and 163.7 ps at SS over 26,883 sinks (496.1 and 126.8 at TT, 402.1 and 107.2 at FF) | `make clock-domain` on top-final-10 |

## Status

RTL freeze is declared at commit 9d416ee. Later RTL changes need a reason
from a report, a review or a failing test; there has been none since. The
slice's RTL is unchanged since the outline was set: its synthesized and
scan-swapped cells take 2,621 um2, which with the eight macros (2,247 um2)
fill 54% of a 9,007 um2 core. That gives the slice outline of 58.32 by
155.52 um (a multiple of the site and of the M5 pitch across, and of the
row and M6 pitch up) and a die of 549.504 by 222.48 um with seven 10.8 um
channels and a 61 um band. The routed slice reaches 60% with its clock
tree and repair.

Closed: the interface specification, the reference model and the
self-checking testbench; the RTL of both levels with the bench passing and
the three bench goals met; coverage and mutants above their bars at both
levels; the slice routed to GDS and signed off (SIGNOFF PASS on
slice-eco-1, after a scripted ECO moved the one register that the tree
builder had hung on a branch net and repaired the hold that the move cost);
every path of the placed top within the placement target (top-place-10);
the top routed to a GDS with its whole `signoff` run recorded; the
project's SLVT share, count and slice fit checks, the scan shift
simulation of the final netlists of both levels (all 18 chains), and the
four-state reset check, each seen to fail on a bad input; the IR maps of
both levels from the power-virus run (`runs/images`).

Open, each listed in `signoff/pending` with its figure: setup and hold
of the routed top (sign-off: -88.7 ps setup at SS on the memory return registers, hold -10.7
ps at FF), and with it the flat timing across the hierarchy (-74.1 ps
setup, -23.4 ps hold); the slew on the scan enable net of the write
arbitration's slot clock gates (2.37 ns against 0.32 ns, 311 pins); clock
slew at TT on 117 of the top's clock pins (260 ps against 60 ps); the
whole clock domain's insertion and skew (663.8 ps and 163.7 ps at SS
against 600 and 100 ps), and the slice's insertion against its plan share
(328 ps against 250 ps); one router marker left in the top (an M3 spacing
to a grid via that is the last stack of its rail piece); the top's wells
item, where `signoff` itself reports n-wells inside the hardened slices
that it does not check (a `tool:` row; the slice's own run on the same
GDS passes wells and LVS and stands in); `make signoff`, which has not
run end to end. The block's instance count is 20.6% above the
specification's estimate of about 199,000 (an estimate, not a limit), and
13,252 of the top's 51,443 instances are taps.

The recorded top run (top-final-10) also failed two items that came from
the sign-off configuration and not from the design: the qualified APB
crossing named the RTL's registers, which the final netlist names after
the outputs they drive, and the inputs that the interface leaves unread
(the byte address bits and reserved operation bits) were not listed.
Both are corrected in `signoff/seginus_vrf.toml`, and a run with `--only
structure,crossings` on the same layout passes them.

The top's timing and electrical misses need another pass through the top's
flow: the scan enable tree of the slot clock gates and the clock tree's
leaf slews after the tree, and the memory return registers, which take
`mem_wr_*` 550 ps into the cycle and sit far from their pins in run 10's
placement.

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
`route-top` (detailed routing, then the routing ECO on the routed
database), `final-top`, `placed-timing-top` (the placed top's setup before
repair) and `bumps-top`; the checks `flat-timing`,
`clock-domain`, `slvt-share`, `counts`, `slice-fit`, `scan-slice`,
`scan-top`, `xcheck`, each with a `-bad` twin; `picture-slice`,
`picture-top`, `picture-top-final`. `route-slice` runs the slice's clock
sink and hold ECO after its detailed route, in three sessions (move,
extraction, hold). Placement and routing run at pinned thread counts (six
and eight for the slice, six and ten for the top), since their results
repeat only at a fixed count.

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
