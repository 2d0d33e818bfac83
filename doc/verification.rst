Seginus-VRF verification
========================

The block is checked at its ports by one self-checking testbench,
``seginus_vrf_tb``, written from the interface document and not from the
RTL. It plays the wave scheduler, the ALU, the load path and an APB master,
and a reference model (package ``vrf_model``) predicts every delivered pass
and every row. The same bench checks the slice where it stands, as
``dut.gen_slice[0].u_slice``.

The reference model keeps 512 physical rows of 32 lanes and applies writes
in the order in which they were taken, with the memory return first where
both ports write in one cycle. It tracks pending rows from the operations
taken and their results, and it accepts either value on a lane written by a
racing initialization write, which the interface leaves free. Memory
returns land as the interface gives: at most one at each edge, the oldest
that is due (from the edge that ends cycle W+3) and whose bank the ALU
write of that edge leaves free. Only a return that has missed its
own landing edge is held. A held return counts as a pending write to its
row. A pass is therefore left out of the latency figure if a return to one
of its source rows, taken no later than the pass, is held while the pass
waits for delivery.

Runs
----

Each run is a plusarg set of the bench. All twelve take about four seconds
together in Verilator, and ``make bench-entries`` repeats them at 3 and 6
collector entries.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=wave32_rate``
     - 4,200 conflict-free wave32 operations back to back, the wave32 rate and
       the latency, then every row read back
   * - ``test=virus_workload``
     - the power-virus load: 4,100 wave64 three-operand operations over all
       banks, both write ports in every cycle, random data, the wave64 rate
   * - ``test=random +seed=1``, ``+seed=2``
     - bank conflicts, read-after-write and write-after-write dependencies,
       aliased names, zero and partial masks, racing initialization writes,
       in-order delivery with no overwrite
   * - ``test=landing``
     - a consumer taken 6 cycles before to 3 cycles after its producer's
       result, from both ports with full, partial and zero masks, wave32 and
       wave64, a held initialization return to a row that becomes an ALU
       destination, in the same cycle too, and a held return released when an
       ALU stream to its bank ends with a write to its row, for an older
       return and for one taken in the same cycle
   * - ``test=bank_pressure``
     - a steady ALU result stream to one bank with returns that must land
       within 48 cycles, and 1,000 cycles of both ports in one bank, every
       return landing once
   * - ``test=return_bypass``
     - in 30 cases, a memory return held in bank 0 behind 14 ALU writes to that
       bank, eight returns to banks 1 to 3 offered from the cycle after it and
       each kept on the port until taken, and each of their rows read alone in
       the cycle after its take: ``mem_wr_ready`` low in exactly the cycle
       after each of their takes made before the bank 0 return is granted and
       high in every other cycle, each return taken at the first edge at which
       it is offered with ``mem_wr_ready`` high (every second cycle, the last
       one as the bank 0 return is granted), and each read delivered in cycle 6
       with the return's data, so every return lands at the third edge after
       its take
   * - ``test=pending_hold``
     - one source pending for 1,000 cycles behind back-to-back wave32 and then
       wave64 traffic, ``iss_ready`` falling, nothing passing the waiting pass
   * - ``test=core_reset``
     - ``rst_n`` asserted between edges with every port valid and a BIST start
       in flight, an outstanding load discarded, ALU writes dropped in reset,
       an APB access in reset ending with ``apb_pslverr``, transfers in the
       first cycle after release (two returns taken at the first two edges), a
       core register read whose access phase begins one ``pclk`` edge before
       the APB side sees the core out of reset ending with ``apb_pslverr``
       and one beginning at that edge reading zero, a shortest reset
   * - ``test=reset_pending``
     - ``rst_n`` asserted while 32 rows, one in every block of 16, wait for
       results from both ports and a pass waits on one of them, then every one
       of those rows read and made a destination again from the first edge
       after release, each pass delivered without waiting
   * - ``test=bist_apb``
     - the register map, unmapped addresses, BIST started with results owed
       and a pass waiting (draining, running, done), ``ALU_DROP``, a second
       start ignored, ``presetn`` alone during a core register read and during
       a BIST start, accesses in the first cycle after each release
   * - ``test=bist_fault +ram_fault``
     - BIST over macros whose models each hold one cell stuck at 0: every fail
       bit and ``FAIL`` set, and cleared and set again by a second run. Both
       runs start on an idle block, and each must hold ``iss_ready`` and
       ``mem_wr_ready`` low for the number of cycles that the interface
       document gives.

The power-virus run prints the window of its measured operations
(``virus_from_ns``, ``virus_to_ns``), which the power analysis can use.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
     - Run
   * - ``wave32_per_kcycle``
     - at least 1000
     - 1000
     - ``test=wave32_rate``
   * - ``wave64_per_kcycle``
     - at least 500
     - 500
     - ``test=virus_workload``
   * - ``operand_latency_cycles``
     - at most 8
     - 7 (6 for wave32 passes)
     - every run with eligible passes

These come from the signoff bench check of ``signoff/seginus_vrf.toml``
in the CI run at commit 69fae74.

Coverage and mutants
--------------------

Line coverage is 99.6% (488 of 490) and branch coverage 98.2% (166 of
169), measured by signoff in its run of lock, design, bench, coverage and
mutants at commit 63a030f (98.8% and 97.6% at commit aaa37fc). The lines
not reached are the BIST controller's default state. The branches not
reached are that state, the APB side's wait for an acknowledge still high
from the access before, and the test bypass of the reset synchronizer,
which the bench holds off.

The mutant check catches 27 of 30 mutants over all modules and 18 of 20
in control logic (the same run at commit 63a030f, and at commit aaa37fc). The control figure was 17 of 20 before ``test=bist_fault``
checked the length of a BIST run, and 16 of 20 before
``test=reset_pending`` caught the scoreboard's inverted gate reset (CI run
at commit 69fae74). The length check catches the BIST controller's result
wait counted with bit 3 inverted, which holds both ready ports low 8 cycles
too long (1,306 and 1,304 cycles against 1,298 and 1,296). The gate
simulation of all eleven runs on top-final-18's netlists passes with the
check (signoff run of bench and gate simulation at commit b643ec9, 22 of
22 items). These survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``vrf_collect_ctl`` entry grant without ``arb_has_entry``
     - The arbitrate pass's entry is the ring tail, which is free unless the
       ring is full, and a full ring gets no grant. No reachable state shows it.
   * - ``vrf_apb_regs`` access fields loaded while the request is up
     - The APB master holds the fields stable until ``apb_pready``, so only a
       protocol violation would show it.
   * - Reset terms of clock gate enables in ``vrf_slice`` and
       ``vrf_collect_ctl``
     - The gates open in reset so that synchronously reset registers behind
       them see the reset. Where the registers behind a gate have no reset,
       the term only costs a clock edge.

The slice's own sign-off configuration runs the same twelve runs with the
slice instances as its design. There, with the ten runs before
``test=reset_pending``, coverage of the slice's RTL is 100% of
lines and branches, and 27 of 30 mutants and 15 of 20 control mutants are
caught (signoff run on slice-route-2 at commit 9d416ee, again on
slice-eco-1 at commit e56c759, on slice-eco-2 at commit e6308df, and on
slice-eco-3 at commit 95f5068, whose whole runs say SIGNOFF PASS). The
survivors are
the scan enable of one collector clock gate, which only shift uses, the
ALU-over-memory precedence of one collector lane when both capture in one
cycle, and reset terms: the reset value of a BIST fail bit and of a bypass
bit, and the reset terms of load and clock-gate enables, where the registers
behind them are reset anyway or hold values that nothing reads before they
are written. With the BIST length check in ``test=bist_fault``, all eleven
runs pass in the slice's bench check (signoff run of bench alone on commit
aaa37fc). That change adds a check and keeps the stimulus, so the slice's
coverage and mutants were not run again.

Scan shift
----------

``make scan-top`` flushes a random pattern through all 18 chains of the
top's netlist, with the eight slices bound to the slice's final netlist,
cells modelled from the kit's Liberty and the clock gate and macro models
from ``sim/``. Both resets are applied and released first, and then
``test_mode`` and ``scan_en`` stay high while both clocks shift at
100 MHz. ``pclk`` trails ``clk`` by a quarter period and leads it for the
last 128 shifts, so a chain that mixes the two clocks loses a stage and
fails. Lengths and parities come from the chain reports of the stitch. The
run prints ``SCAN PASS``, or ``SCAN FAIL`` with the chain and the bit.
``make scan-top-bad`` bypasses the middle stage of chain 17 in a copy of
the netlist and passes only when the simulation fails. The run below used
the final netlists of top-final-10 and slice-eco-1, and the same table came
out again on those of top-final-11c and slice-eco-2, and of top-final-13
and slice-eco-3. It takes about six and
a half minutes, nearly all of it in building the Verilator model.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Stages
     - Parity
     - Result
   * - 0 to 15, two in each slice
     - ``clk``
     - 1,328 each
     - true
     - pass
   * - 16, top core registers
     - ``clk``
     - 5,503
     - inverted
     - pass
   * - 17, APB registers
     - ``pclk``
     - 74
     - true
     - pass

The placed netlist of top-place-6 passed in the same way before the top
was routed (``make netlist-top-place``, then
``TOP_SCAN_NETLIST=build/scan_top/3_place.v``).

``make scan-slice`` simulates the slice's two chains alone in the same
way. On the final netlist of slice-route-2 both chains of 1,328 stages
pass; slice-eco-1's final netlist was shifted only inside ``make
scan-top`` (chains 0 to 15 above), not alone.

The netlists are simulated without delays, so hold along the chains is
left to the shift mode's timing checks, and capture is not simulated.

Layout checks across the hierarchy
----------------------------------

Signoff judges each level on its own and times the top with the slices as
Liberty views. Five short scripts of our own measure what only the whole
block shows. They read the final results of both levels by default
(``CHECK_TOP_DB``, ``CHECK_TOP_SPEF``, ``CHECK_SLICE_DB``,
``CHECK_SLICE_SPEF`` and ``CHECK_SLICE_NETLIST`` point them elsewhere). Each
run prints one line that starts with the check's name and ``PASS`` or
``FAIL`` and gives its figure. A missing file, an unannotated net, a link
error or a crash is a failure. ``make checks`` runs all five, and ``make
checks-bad`` runs each on a faulty input from ``tests/cases``, where it must
fail.

.. list-table::
   :header-rows: 1

   * - Target
     - What it measures
     - Limit
     - Faulty input
   * - ``flat-timing``
     - setup and hold WNS and TNS of the flat block in OpenSTA, in every mode
       that ``signoff/seginus_vrf.toml`` lists, at SS and FF
     - no negative slack
     - ``slow_slice_clock.tcl``, the clock of ``gen_slice[3]`` 500 ps late
   * - ``clock-domain``
     - insertion delay and skew of ``core_clk`` over every top flop, slice
       flop and macro ``rclk`` and ``wclk`` pin of the flat block at SS, TT
       and FF
     - 600 ps and 100 ps
     - ``slow_slice_clock.tcl``
   * - ``slvt-share``
     - SLVT instances (names ending in ``_SL``) among the placed instances of
       the top and eight slices
     - 25%
     - ``slvt_swap.tcl``, every slice cell swapped for its SLVT twin
   * - ``counts``
     - placed instances of the top plus eight times the slice, and the
       ``vrf_slice`` and ``fakeregfile_128x64`` instances
     - exactly 8 and 64
     - ``macro_removed.tcl``, one macro of the slice deleted
   * - ``slice-fit``
     - slice utilization, and the channel between each pair of neighbouring
       slices in the top
     - 12 um
     - ``slice_moved.tcl``, the east slice moved 10 um further east

``make well-taps`` runs after the top's sign-off, so it is left out of
``make checks``. It reads the places that the top's LVS wells item names
in ``build/signoff/seginus_vrf/report.json`` (``WELL_REPORT``), finds each
n-well in the merged top GDS and lists every tap cell on it, with the GDS
that places it and the instance of the slice's or the top's database at
that place. It also compares each cell of the slice GDS with its copy in
the merged GDS. It fails when a named well has no tap, a tap has no
database instance, or a slice cell is missing or changed. ``make
well-taps-bad`` deletes the taps of the first named well from the slice
cell of both files (``well_taps_removed.py``). At the top, the sign-off's
wells item names n-wells inside the slice copies, where its note says it
did not look, and this check stands in for it there
(``runs/top_lvs_wells.rst``).

For the flat design we write the top's netlist from its database without
taps and fillers, bind each ``gen_slice[k].u_slice`` to the slice's final
netlist and read the slice's SPEF once for each copy with ``read_spef
-path``. The macros are timed by the run-time Liberty copy, and the cells by
the kit's NLDM Liberty of every Vt at the corner in question. Clocks are
propagated. The constraints are read after the parasitics, as sign-off
reads them, so ``at_mean_arrival`` picks its reference register from the
extracted clock wires. Read before them, as before commit b6daf16,
it chose a register 22 ps early at SS, and port hold
read about 20 ps worse (top-final-18: -34.2 ps against -13.6 ps at SS).
The output ports' loads time the same in both orders. The flat session
sees the slices' registers as well as the top's, while the top's sign-off
sees the slices through their views and refers its ports to the top's own
registers. The top's SDC therefore takes its reference from
``flat_port_reference`` (flat_design.tcl) in the flat session: the
register nearest the mean over the top's own registers, the same set as
sign-off's. Until commit d6430de the flat mean covered every register of
the block (13.6 ps earlier at FF on run 22, and 637.5 ps at SS against
685.5 ps over the top's own registers on top-final-18), and port paths
into the slices read hold that the top's sign-off did not see (-4.0 ps at
FF on run 22, +2.8 ps with the top's reference). As in the
slice's own constraints, the macros take a 10% derate because the kit gives
them a typical view only, and their paths are estimates.

Each mode and corner is one OpenSTA session of about four minutes, because
several corners in one session mix clock latencies. ``make -j2
CHECK_THREADS=2 flat-timing`` runs two sessions at once.

The clock domain check drops every derate and takes the latest rising
arrival of ``core_clk`` at each sink as its insertion delay from ``clk``,
and the spread of those arrivals as the skew. It also prints the shares
of the plan for information: each slice's insertion from the cell behind
its clock pin and its skew (250 ps and 60 ps), the spread of the slice
pins (20 ps), and the largest offset of a top flop from the mean arrival in
the slices (20 ps). The same script times the slice alone from its own
final netlist and SPEF and prints its insertion and skew against its share.

The counts leave fillers out and keep taps and macros in. The
specification's estimate of about 199,000 placed instances is printed for
comparison and does not fail the check. The slice utilization is the cell
area over the core less the macros, and the cells and macros over the
core are printed beside it, which is how the plan's 54% at RTL freeze is
defined.

A top that is only placed can be timed with ``TOP_PARASITICS=estimated``
and ``CHECK_TOP_DB`` set to its placed database. The top's parasitics are
then estimated from placement, the lines say so, and a clean run prints
``ESTIMATE ONLY`` and fails the target. Before clock tree synthesis the
top's clock is one unbuffered net, so such figures show only that the
inputs bind.

Known weaknesses
----------------

Each stays listed here until it is fixed.

- Verilator is two-state, so the bench's checks for unknown values are
  empty there. A separate four-state simulation in Icarus (``make
  xcheck``, ``tests/xcheck_tb.sv``) drives both resets, a short mix of
  traffic, APB accesses and a core reset in mid-traffic, and fails on any
  unknown control output after reset. ``make xcheck-bad`` shows it failing
  on a copy of the RTL with the sequence register's valid bit left without
  reset. It does not see a missing reset on a register whose clock gate is
  open in reset and whose inputs are idle then.
- Scan mode is not simulated by the bench. ``test_mode`` and ``scan_en``
  stay low.
- The timing inside the block (the one-cycle grant, the write landing edge,
  the order of held returns) is seen only through its effect at the ports.
- Lanes left undefined by a reset with writes in flight, or by a BIST run,
  are not compared afterwards.
- The length of a BIST run is checked only for a run that starts on an
  idle block. The planted stuck-at-0 cell is first seen by the second
  element of the March, so no run shows that a fault seen only by the last
  reads reaches the fail bits.
- From a BIST start to the end of the run, the bench does not hold
  ``mem_wr_ready`` to the interface rule under Writes. ``test=bist_apb``
  samples it once in the drain, high while a result is still owed, and once
  during the test, low.
- Each run uses one seed, and the random runs give about 170 passes that
  count for the latency figure, because conflicts and dependencies dominate.
- The slice's timing views cannot follow the clock slew at their clock
  pin (``write_timing_model`` times every clock arc at the one slew set on
  the port). Each view is written at the largest slew that the top's trunk
  delivers at that corner, measured on a tree's placement estimate and
  checked on the routed top by ``make slice-clock-slew``
  (``runs/slice_views_clock.rst``). A top whose trunk changes needs the
  figures measured again.
- Incremental detailed routing on the routed top stops on scan enable
  pins without an access point, on nets that the ECO did not touch (two
  on top-eco-16). Each such stop costs a session of about four minutes.
- The slice's ECO still routes such a net again in the same session. On
  the top that took the router to over 12,000 violations (top-eco-16).
  It has not happened on the slice.
- A last ECO on top-final-16's routed database stopped in its slew repair
  with RSZ-0074, which was not traced, so top-final-16 kept the timing
  ECO's misses.
- The timing ECO's own timing after its repair does not survive its fresh
  detailed route. On run 16 it read +20.6 ps, and sign-off read -51.0 ps.
- The memory return registers, which take ``mem_wr_*`` 550 ps into the
  cycle, stay the top's worst setup paths (+14.2 ps on top-final-22). The
  tree leaves their branches early against the port budget's reference
  register (141 ps at SS on top-grt-13, with the derates). Both attempts
  to pack them by their pins failed, first for want of room for hold
  buffers and then on congestion at the east end (top-cts-11 and
  top-cts-11b).
- The repairs after the setup repair at global routing gave back what it
  had won (-46.4 ps to -123.3 ps on top-grt-13). How the loss divides
  between the hold and the slew repair was not measured.
- The timing ECO's hold buffers, timed on the estimate, took its setup TNS
  from -0.18 ns to -3.38 ns on top-final-13.
- The timing ECO routes every signal net afresh after its repair, because
  routing only the changed nets over the kept wires stalled twice at about
  2,700 to 3,000 router violations (top-eco-12).
- The repair after the tree leaves the ``test_mode`` net unsplit in the
  tree stage's session, although the same call splits it in a session of
  its own (top-cts-11c, not traced). The timing ECO repairs it.
- Late gated branches (the scoreboard groups, up to 59 ps after the mean)
  are not pulled in (top-cts-13 onwards).
- A last timing ECO on the routed top (top-eco-19, a trial taken out
  again) repaired to +3.2 ps on its own estimate and read -42.8 ps after
  its detailed route, against -30.5 ps before it, because that route
  redrew far more than the 527 changed nets (not traced). In the same
  trial, balancing the issue sequencer's gates for port skew cost 40 ps of
  setup on the paths that those registers start.
- The last repair (``last_eco.tcl``) routes its changed nets over the
  kept wires, and the router stops on scan enable pins of the write slot
  registers without an access point (DRT-1231), on nets that the repair
  did not touch. Each stop costs a session, and the scan enable net then
  routed again spans the slot: on run 24's top, the route over the kept
  wires read 883 violations after its first iteration and ended clean
  (``runs/run24_25.rst``).
- The last repair routes again the nets of a cell that only took another
  threshold-voltage flavour, whose pins and footprint are the same (26 of
  the 29 cells that it resized on run 24's top, whose nets made most of
  the 81 that it routed again).
- ``last_eco.tcl`` counts slew and capacitance misses with its own copy of
  the timing ECO's six-line procedure, and the late ECO's comment in
  ``flow/seginus_vrf.mk`` does not name the last repair, which lives in
  ``flow/seginus_vrf_last.mk``: changing ``flow/seginus_vrf.mk`` or
  ``timing_eco.tcl`` would have sent a kept route back to detailed routing.
- The M7 stitches over the middle slices (``pdn_stitch.tcl``) copy only
  the vias of the nearest strap, and their M5 and M6 landings make 352
  bends on each layer that sign-off's DRC fails (top-final-24). They were
  judged on IR alone in their trial.
- One port register of the top's ungated tree (``u_write_arb.alu_mask[15]``
  on top-final-24) hangs on a leaf whose stage takes 108.8 ps at SS, and
  arrives 55 ps after the port registers' mean. No stage balances leaves
  of one tree after the tree builder.
- The top's worst slew at SS after the SLVT swap is 0.3199 ns against
  0.32 ns (0.13 ps to spare on top-final-22), and the swap's slew round
  leaves no margin below the limit.
- Runs 21 and 22 kept run 20's route, whose stamp was written again by
  hand after the Makefile gained the last ECO stage. The route recipe did
  not change, and the stamp had matched the committed inputs before the
  edit.
- The writer of the timing views sets the SDC's derates aside and takes each
  input with a sharp edge, and a parent never derates a check arc. Flat
  timing on top-final-30 missed setup by 34.0 ps at SS into slice 7's
  ``out_entry_q[0]``, where the scalar views left at least 5.2 ps on every
  slice input. The views now table each setup and hold constraint over the
  data pin's transition, shifted at each point by what the derates and that
  edge change in the slice's own slack from the pin
  (flow/common/view_margins.tcl), which also checks every constraint
  against that slack. On top-final-30 the tabled views give -32.2 ps on the
  same pin.
- The top's hand-off Liberty keeps scalar, underated setup and hold
  constraints taken with a sharp edge. Tabling them as the slice's took 84
  minutes at SS on top-final-30, and the check then stopped it: the
  ``pclk`` setup constraints disagreed with the top's own slack by up to
  4 ns. The cause was not traced.
- The top's flow derates the slices' early arcs to 0.90, against
  sign-off's 0.95, because the view launched ``bist_fail`` 11.6 ps later
  than the flat netlist at FF on top-final-28L. That is a margin measured
  on one path. Why the view's clock-to-output differs was not traced.
- The last repair runs twice, the second time on the extraction of the
  first one's route, but what the second pass changes is first extracted
  by sign-off.
- The routing ECO leaves its obstruction in the database, so a later route
  of the top finds that area closed on that layer (0.6 by 0.5 um of M6
  beside slice 3 on run 29's database).
- Nothing keeps the top's cells clear of a slice's side edge. On run 31's
  top a clock buffer stood 0.97 um from slice 3's east edge under a column
  of VDD vias, and the routing ECO shorted its output net to the next of
  the slice's M6 supply pins in each of its eight rounds. Closing M6 along
  the whole edge, tried on a copy, moved the short to M3 at the slice's
  corner.
- ``test=return_bypass`` has 14 ALU writes to bank 0 in each case rather
  than 15. With returns taken every second cycle beside the held return, a
  15th write would let the held return land at the eighth return's own
  edge, so that return lands a cycle late by the landing order, and the
  run checks only the case where every read is due in cycle 6.
- The slice's clock insertion meets the whole domain's limit but not the
  plan's share for the slice (343.8 ps and 69.0 ps at SS against 250 and
  60 ps on top-final-28). ``make clock-domain`` prints the share for
  information and does not judge it.
