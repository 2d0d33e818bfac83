Seginus-VRF integration notes
=============================

Seginus-VRF is placed once for each SIMD, between the wave scheduler on its
north edge, the ALU lanes on its south edge and the load path on its east
edge. It is a hard block of about 550 by 222 um with eight slices inside,
and its outline is recomputed at RTL freeze. Port behaviour and registers
are specified in the interface document.

Wave scheduler
--------------

The scheduler offers one decoded operation at a time on ``iss_valid`` and
``iss_op``, and the block takes it at the edge at which ``iss_ready`` is
also high. ``iss_ready`` comes from a register and never depends on
``iss_valid`` in the same cycle. Reserved bits of ``iss_op`` must be zero.

The scheduler does not have to track register hazards. A pass whose
destination is pending waits inside the block, and a pass whose source is
pending waits for the result in a collector entry. Operands always leave in
the order in which operations were taken, so the tag is for the ALU's own
use and is not needed for reordering.

ALU and load path
-----------------

Every delivered pass with ``opnd_dst_valid`` high must be answered by
exactly one write of row ``opnd_dst`` (with the same ``opnd_wave64`` and
``opnd_half``) on the port that ``opnd_dst_port`` names, the ALU port for 0
and the memory return port for 1. The write is needed even when its lane
mask is all zero, because only that write ends the pending state. A pass
whose result never comes stops delivery for the whole block.

No other write may reach a pending row between the taking of the operation
and its result. Writes to rows that are not pending are legal at any time,
and that is how rows are initialized.

The ALU port has no ready. Its writes are taken at every edge with
``alu_wr_valid`` high, except that they are dropped during reset, at the
two ``clk`` edges after ``rst_n`` rises and during a BIST test (below). The
memory return uses ``mem_wr_valid`` and ``mem_wr_ready``, and the block
holds up to two returns that lose their bank to the ALU. A return held for
16 cycles stops new passes until it lands.

The ALU and the load path must discard every result still outstanding
before they release ``rst_n``. The block counts any later write as either
an initialization or the result of a new operation, and cannot tell an old
result apart.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Expected
   * - ``clk``
     - 1.0 GHz in function and BIST, 100 MHz in scan shift, at the middle
       of the north edge
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - asserted low asynchronously, held for at least 16 ``clk`` and
       2 ``pclk`` cycles with both clocks running
   * - ``presetn``
     - as ``rst_n``, for the APB domain

Both resets are released inside the block through synchronizers, so they
need no timing relation to either clock. The first operation or write can
be offered at the edge after ``iss_ready`` or ``mem_wr_ready`` rises, two
``clk`` edges after ``rst_n`` rises. A reset of the APB domain alone leaves
the core traffic running. An APB access to a core register that is caught
by a core reset ends with ``apb_pslverr`` and has no effect.

The APB port is timed against ``pclk`` alone. Every crossing into the core
clock is inside the block.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget outside the block
   * - ``iss_*``
     - north
     - 500 ps in and out
   * - ``opnd_*``
     - south
     - 400 ps out
   * - ``alu_wr_*``
     - south
     - 400 ps in
   * - ``mem_wr_*``
     - east
     - 550 ps in and out
   * - ``apb_*``
     - north
     - 4 ns in and out, against ``pclk``

Port delays refer to the mean arrival of ``clk`` at the top's own
registers, not to the clock pin. That mean arrival is the target latency
to which the ALU lanes and the load/store unit balance their trees on the
same spine. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input
and 4 fF on every output.

The Liberty views give every data input a slew limit of 100 ps. A parent's
derates apply to a view's delay arcs only, which is what
``set_timing_derate`` without ``-cell_check`` does, and not to its setup
and hold constraints. The top's views take each constraint as a scalar,
with a sharp edge at the pin and without the block's 5% derates, so these
checks are optimistic and the block's inputs should be timed with margin.
For comparison, the slice's own views, which the top was built and signed
off with, table each constraint over the data pin's transition (0, 25, 50,
100 and 150 ps) with the derates. There the derates alone moved the setup
constraints at SS by 18 to 34 ps, and a 100 ps edge by a further 30 to 35
ps.

.. list-table:: ``core_clk`` at the block's clock pin ``clk``, without
   derate, on top-final-28L with run 28's slice
   :header-rows: 1

   * - Corner
     - Port reference latency
     - Largest insertion delay
     - Skew over every sink
   * - SS
     - 539.1 ps
     - 581.4 ps
     - 93.0 ps
   * - TT
     - 403.8 ps
     - 446.0 ps
     - 69.4 ps
   * - FF
     - 326.9 ps
     - 376.5 ps
     - 71.2 ps

The port reference latency comes from ``make port-reference`` and the
insertion and skew from ``make clock-domain``, both on the flat block.
The specification allows 600 ps of insertion and 100 ps of skew, which
top-final-28L meets at every corner. This top is not signed off, and a closing build will
move every figure of this table.

Pins
----

Every signal pin is on the die's edge. Supply pins are the M9 straps of
the block's grid (see below).

.. include:: pin_map.rst

Scan and BIST
-------------

The block has 18 scan chains. Chains ``2k`` and ``2k+1`` run through slice
``k``, chain 16 through the top's core registers and chain 17 through its
APB registers. For shift, ``test_mode`` and ``scan_en`` are high and both
clocks run at 100 MHz. Every clock gate is open while ``test_mode`` is
high. In functional use ``test_mode`` and ``scan_en`` must be tied low.

Memory BIST is started over APB by writing 1 to ``START`` in
``BIST_CTRL``. The block stops taking operations, delivers what it has,
waits for every pending result and then runs March C- on all 64 macros at
the core clock. Software polls ``BIST_STATUS`` for ``DONE`` and reads the
fail bit of each macro from ``BIST_FAIL0`` and ``BIST_FAIL1``. After a run
every row is undefined, so the register file must be initialized again.
ALU writes are taken during the drain, so the results still due can land.
An ALU write offered while ``RUNNING`` is high in ``BIST_STATUS`` is
dropped and sets ``ALU_DROP`` in ``ERROR``.

Power and IR drop
-----------------

The supply comes from the chip's bump array at 50 um pitch over the whole
block, VDD and VSS in a checkerboard. The block must be placed on that
grid. From the block's lower left corner, the bump centres are at
x = 24.752 + 50i um and y = 11.24 + 50j um (i from 0 to 10, j from 0 to
4), with VDD where i + j is even. All 55 pads of 20 um then lie on the die,
28 VDD and 27 VSS, and the drop is signed off at exactly this alignment.
The die leaves only 1.24 um beside the pads in y, so the grid must be
aligned to within 1.2 um. A grid 25 um off in y leaves four rows on the die,
and the drop has not been analysed for it. The block uses M8 and M9 for
its own grid and takes each bump on its M9 straps, so nothing of the
chip's routing may cross it on M8 or M9.

The specification allows 3% static drop per rail at 1.25 times the power
of the power-virus run. We take 1.0% of it in a slice and 2.0% at the top
(0.8% and 1.6% at the run's own power). The drop from the bumps outward,
in the package and the chip's own grid, is not part of that share. The
first estimate of the block's power is 300 mW at the run's own power
(375 mW at 1.25 times), 128 mW of it in the 64 macros, so about 2.5 W/mm2
over the die and 7 W/mm2 over a macro.

The sign-off runs feed each rail at the bump points listed in
``signoff/seginus_vrf.bumps.toml`` (460 VDD and 455 VSS points on M9
straps under the bumps), and the slice on its own from its M6 supply pins.
On top-final-28L with run 28's slice, over the power-virus window of the
bench (350 to 8,548 ns):

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - Worst drop, VDD
     - Worst drop, VSS
   * - ``vrf_slice`` (run 28)
     - 27.32 mW
     - 0.157% (1.10 mV)
     - 0.170% (1.19 mV)
   * - ``seginus_vrf`` (top-final-28L, slices included)
     - 250.92 mW
     - 0.752% (5.27 mV)
     - 0.642% (4.49 mV)

Scaled to 1.25 times the window's power, the two levels together take
(0.157% + 0.752%) x 1.25 = 1.14% of the specification's 3% on VDD and
1.02% on VSS. The maps before and after are in
``runs/ir_hot_spots.rst``. The chip must connect VDD and VSS on M9 at every bump over the block,
and route nothing of its own on M8 or M9 over it.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final routed
databases in ``build/``, after every ECO stage, into
``build/handoff/vrf_slice/`` and ``build/handoff/seginus_vrf/``.
``make signoff`` runs it last. None of these files is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files of each level
   * - GDS
     - ``NAME.gds``, at the top with the slices' layout merged in
   * - LEF abstract
     - ``NAME.lef``: size, pins with their layers, supply pins and
       obstructions by layer
   * - Liberty timing model
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``, each written in a
       session with one corner loaded
   * - Verilog netlist
     - ``NAME.v`` (logical) and ``NAME_supply.v`` (with VDD and VSS)
   * - SPEF
     - ``NAME.spef``, the kit's one extraction corner, used at SS, TT and FF
   * - SDC
     - ``NAME_MODE_CORNER.sdc`` for ``func``, ``shift`` and ``bist`` at SS,
       TT and FF, with the port reference latency written out as numbers
   * - Manifest
     - ``build/handoff/manifest.tsv``: each file with its level, view,
       corner or mode, SHA-256, and the run and commit that made it

Before it ends, the target reads every view back: the LEF and Liberty with
the netlist in OpenROAD, the SPEF against the netlist with every net
annotated, each SDC with no object unmatched, and the GDS top cell's box
against the LEF size. A view that does not read back stops the target.
``make handoff-bad`` plants a cut SPEF and an SDC that names a missing
port, and must fail. ``HANDOFF_RUN`` names the run in the manifest.

The Liberty models time every clock arc at the slew that the clock pin
sees in use, and give each data input the 100 ps limit stated under Port
timing. Cell flavours: the slice uses the kit's LVT and RVT cells, and the
top uses them too with about 0.6% of its instances swapped to their SLVT
twins, so the top's netlist, GDS and timing need the kit's SLVT library as
well.

The kit's register-file macro ships a typical timing view and no layout.
Timing through a macro at SS and FF therefore carries a 10% derate and is
an estimate, and the macros are empty cells in the GDS.

What rests on estimates and what was not checked
-------------------------------------------------

* The register file macro has a typical timing view only and no layout.
  Timing through it at SS and FF carries a 10% derate, and the GDS holds an
  empty cell for it. Its power is the view's.
* At the top, the slices are timed by their Liberty views. Flat timing of
  both netlists checks the same paths in full. The top's sign-off reads
  the slices' wells as untraced (a ``tool:`` row), and each of the five
  wells that it names was shown to hold the slice's taps in the merged GDS.
* The power-virus run's activity comes from a simulation without cell
  delays, so glitch power is left out.
