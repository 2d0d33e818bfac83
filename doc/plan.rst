Seginus-VRF plan
================

Seginus-VRF is the vector register file of one SIMD, and each of the GPU's
96 SIMDs carries one. It holds 64 KB as 512 rows of 32 lanes by 32 bits in
four banks. It takes decoded operations from the wave scheduler on the north
edge, reads up to three source rows for each pass, and delivers them to the
ALU lanes on the south edge. Two write ports write rows under a lane mask,
the ALU result from the south and the memory return from the east. The
block is built in ASAP7 for a 1.0 GHz core clock at the SS corner
(0.63 V, 100 C).

The block is eight copies of one hardened slice, ``vrf_slice``, under the
top level ``seginus_vrf``. A slice holds four lanes of each row. All eight
slices do the same thing in the same cycle, and only the top makes
decisions. What a user sees at the ports and registers is in the interface
document. The pipeline, the slice boundary and the top's bookkeeping are in
the microarchitecture document. This plan covers how the block is built.

Function
--------

A wave32 register is one row. A wave64 register is two rows, a low and a
high half, and a wave64 instruction runs as two wave32 passes, low half
first, as in the RDNA Architecture white paper (section Dual Compute Unit
Front End). Without bank conflicts or pending rows the block takes one
three-operand wave32 operation every cycle, or one wave64 operation every
two cycles, and delivers its operands six cycles after it was taken (seven
for a wave64 high pass). The specification's limit is eight.

The RTL has six units. The control units all sit at the top, and the slice
holds the storage and the data path.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Level
   * - Issue sequencer (valid/ready, 128-bit operation, wave64 split)
     - ``vrf_issue_seq``
     - top
   * - Scoreboard of pending writes, one bit per physical row
     - ``vrf_scoreboard``
     - top
   * - Bank arbiter, one grant per bank each cycle
     - ``vrf_bank_arb``
     - top
   * - Operand collectors, read crossbar and write bypass
     - ``vrf_collect_ctl``, ``vrf_opsel_dist`` (top), ``vrf_collector``,
       ``vrf_operand_out`` (slice)
     - both
   * - Write arbitration for the ALU and memory return ports
     - ``vrf_write_arb`` (top), ``vrf_bank`` (slice)
     - both
   * - APB3 register block and memory BIST
     - ``vrf_apb_regs``, ``vrf_bist_ctl`` (top), BIST compare in
       ``vrf_bank`` (slice)
     - both

The shared leaf modules are ``vrf_pkg``, ``vrf_ram_128x64`` (the macro
wrapper), ``vrf_clock_gate`` and ``vrf_sync``.

Register organization
---------------------

A row is 1,024 bits, one 32-bit word per lane. The bank of a row is given
by two bits of its name and the row in the bank by the other seven. The
mapping depends on the mode, so that the two halves of a wave64 register
always sit in different banks.

.. list-table::
   :header-rows: 1

   * - Name
     - Bank
     - Row in bank
   * - wave32 row ``r``
     - ``r[1:0]``
     - ``r[8:2]``
   * - wave64 register ``v``, low half
     - ``v[1:0]``
     - ``{v[7:2], 0}``
   * - wave64 register ``v``, high half
     - ``v[1:0] ^ 2``
     - ``{v[7:2], 1}``

For example, a wave64 operation reading registers 4, 5 and 6 reads banks
0, 1 and 2 in its low pass and banks 2, 3 and 0 in its high pass. Whenever
the three registers differ in ``v[1:0]``, each pass needs three different
banks, as a wave32 pass does. The scoreboard and the hazard checks work on
the physical row, and wave32 and wave64 names that meet on one row are
treated as one register. ``phys_row`` in ``vrf_pkg`` is the only place that
computes the mapping.

Each bank is two ``fakeregfile_128x64`` macros in every slice (128 words of
64 bits, one read and one write port, bit write mask). Macro A of a bank
holds the slice's lanes 0 and 1 and macro B lanes 2 and 3, the lower lane
of each pair in bits ``[31:0]`` and the upper in bits ``[63:32]``. Slice
``k`` holds lanes ``4k`` to ``4k+3``. That gives 8 macros a slice and 64
in the block. Because the kit ships a typical view only, timing through
a macro at the slow and fast corners carries a 10% derate and is an
estimate.

Read pipeline
-------------

An operation is taken into the sequence register (or the one-operation
skid register behind it) in cycle 0. In cycle 1 the sequencer forms the
pass, maps its rows and checks the scoreboard. In cycle 2 the pass in the
arbitrate register gets its bank grants and the top decides whether it goes
straight to the output register or into a collector entry. In cycle 3 the
commands cross to all eight slices and are registered at the slice
boundary. The macros are read in cycle 4, the data goes through the
crossbar in cycle 5, and the operands are on the south pins in cycle 6.
The stage table, the slice ports and the timing of each command are in the
microarchitecture document, section Slice boundary.

Passes are delivered in acceptance order, one per cycle. A pass with a bank
conflict or a pending source takes a collector entry and leaves in its
turn. Without conflicts no entry is used, and the throughput does not
depend on ``COLLECTOR_ENTRIES``. Because ``iss_ready`` comes straight from
a flop, the 512-row scoreboard lookup is not on its path.

Write pipeline
--------------

A write is taken in cycle W and registered at the top, with its data
registered in the slices. In W+1 the top maps it to a bank and row,
arbitrates the memory return against the ALU write and decides whether the
write is a pending row's result. The command crosses to the slices in W+2,
and the row is written at the end of W+3. The ALU port has no ready, and
the ALU write always takes its bank. Every memory return enters a two-deep
holding stage for its arbitration in W+1, and one that loses its bank stays
there. A return to a free bank can pass one that is held. ``mem_wr_ready``
comes from a flop that is high while at most one return is in the holding
stage after the edge. In a BIST drain the flop keeps this rule until no row
is pending, and then stays low to the end of the test. A return held for 16
cycles stops the sequence stage until it lands, so that a steady ALU stream
cannot starve it.

The scoreboard bit of a row is set when a pass with that destination
leaves the sequence stage. The write that answers it is recognized in
W+1 and the bit is cleared at the end of W+2, not when the write lands.
Because writes still in flight are covered by row compares at grant time
and by the bypass into the entries, a pass does not wait for a landing.
The extra cycle between the decision and the clear keeps the 512-row
lookup of the write's row out of the paths that update the scoreboard and
the entries.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.0 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - everything but the APB registers, macros included
   * - ``apb_clk``
     - ``pclk``
     - 10 ns in every mode
     - APB register block

The two clocks are asynchronous, and every crossing goes through
``vrf_sync`` or a handshake built on it, bounded to one core period. Setup
uncertainty is 30 ps and hold uncertainty 8 ps in every mode, with 5% OCV
early and late. Hold is checked at the FF corner as well.

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released through a synchronizer. All other
flops reset synchronously, because ASAP7 scan flops have no asynchronous
reset. To keep a handshake from being taken while the reset is on its way
to the flops, ``iss_ready``, ``mem_wr_ready``, ``opnd_valid`` and
``apb_pready`` are gated with their own domain's synchronizer output, and
every clock gate is held open in reset. Each domain also needs the other's
reset state, to clear its half of the APB handshake. It takes that state
from a reset synchronizer on its own clock and then one more flop, because
the synchronizer clears asynchronously and several flops read the state. The top passes ``rst_n`` to the
slices as a registered synchronous reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz
   * - ``shift``
     - 1
     - switches, timed
     - both 100 MHz
   * - ``bist``
     - 0
     - 0
     - ``clk`` 1.0 GHz, March C- on all 64 macros at once

Every flop except the reset synchronizers is on a scan chain. No chain
mixes the two clocks, so no lockup latches are needed. Each slice has two
chains and the top has one core and one APB chain, 18 in all.

Hierarchy and size
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Placed instances
     - Macros
   * - ``vrf_slice`` (8 copies)
     - four banks, collector entries, crossbar, operand output, BIST compare
     - 23,000 each
     - 8 each
   * - ``seginus_vrf``
     - sequencer, scoreboard, arbiter, collector control, write arbitration,
       operand-select distribution, APB, BIST controller
     - 15,000
     - none
   * - block
     -
     - 199,000
     - 64

The counts are placed instances, with scan, clock tree, hold buffers and
taps. A slice synthesizes to roughly half its placed count. The number of
collector entries per slice drives the slice size the most. We start with
four, and ``COLLECTOR_ENTRIES`` is set between 3 and 6 after the first
synthesis to bring the slice nearest 23,000 placed instances. The locked
cell figures (46,000 and 30,000) are ceilings at twice each estimate, and
our own placed-instance count is what is compared with the estimates.

Placed size against the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate was made before the floorplan and the repairs. ``make counts``
breaks each level's placed instances down by kind, from the master and the
name that each step of the flow gives its cells. On top-final-22 and
slice-eco-5 (run 22), with four collector entries per slice:

.. list-table::
   :header-rows: 1

   * - Kind
     - ``vrf_slice``
     - ``seginus_vrf``
   * - registers
     - 2,656
     - 5,585
   * - clock gates
     - 62
     - 30
   * - clock tree (buffers and the tree builder's dummy loads)
     - 672
     - 1,300
   * - repeaters of long nets (the distribution buses at the top)
     - 1,885
     - 3,651
   * - port buffers
     - 780
     - 4,860
   * - hold buffers
     - 2,137
     - 4,778
   * - other repair (rebuffering, splits, clones)
     - 15
     - 645
   * - taps and row-end cells
     - 1,467
     - 13,252
   * - tie cells
     - 0
     - 12
   * - macros
     - 8
     - 0
   * - logic
     - 13,802
     - 15,362
   * - placed instances
     - 23,484 (estimate 23,000)
     - 49,475 (estimate 15,000)

The block places 49,475 + 8 x 23,484 = 237,347 instances, 19.3% over the
estimate of 199,000. The slice is within 2.1% of its estimate, so the
whole difference is at the top, which places 3.3 times its estimate. Each
part differs for its own reason:

* Taps and row-end cells (13,252) are the largest part. The top's rows run
  through the seven channels and along the band, and the eight slices cut
  them into 5,460 row segments, each closed by two row-end cells (10,920),
  with 2,332 taps between. The estimate counted taps over the band alone.
* Port buffers (4,860) follow the 5,558 port bits, one buffer for almost
  every bit. The estimate had no port buffers at the top.
* Hold buffers (4,778) sit mostly on the ALU write and memory return paths
  into the slices, whose registers are clocked later than the top's
  launching registers, and on the scan paths. The estimate took the
  slice's ratio of hold buffers to registers, which is far lower.
* Repeaters (3,651) keep the distribution buses, which run up to 520 um
  from the band to slice 0, inside the slew limit.
* Registers (5,585) and logic (15,362) are close to what synthesis gives
  the top's RTL, and were about what the estimate assumed.

We keep the design as it is. The locked cell figures bound cells with
buffers and ties aside, and are met: sign-off counts 20,974 such cells at
the top (30,000 planned, at most 45,000) and 16,518 in the slice (46,000
planned, at most 69,000) on run 22.

Floorplan
---------

The eight slices stand in one row along the south edge, slice 0 in the
west, with plain channels between them. A band along the north edge holds
the top logic. The sequencer, scoreboard and arbiter sit at the middle of
the band beside ``clk`` and the ``iss_`` pins, APB and BIST west of them,
and the memory-return input and holding registers at the east end. The top
cells that drive the operand control outputs and take the ALU write
control sit in the channels near the south edge. Slices route on M1 to
M6. The top routes signals up to M7, and M8 and M9 carry power.

The figures below come from the first cell-area estimate. At RTL freeze
they are replaced by the measured slice cell area, and the outline is
recomputed from it at the same 54% utilization.

Slice outline
~~~~~~~~~~~~~

A slice has about 2,700 um2 of cells and eight macros of 8.36 by 33.6 um
(281 um2 each, 2,247 um2 together). At 54% utilization the core needs
(2,700 + 2,247) / 0.54 = 9,160 um2. We take 58 by 158 um (9,164 um2).

The macros stand in two columns of four, banks 0 to 3 from north to south,
flush with the west and east edges. A column is 4 x 33.6 = 134.4 um tall,
which leaves 23.6 um for the memory-return registers along the north edge
and the output and ALU data registers along the south edge. The macro pins
are all on one side edge on M4. We mirror the west column so that both
columns face their pins to the middle. The west column holds lanes 0 and 1
and the east column lanes 2 and 3. Each lane pair's crossbar, entries and
output register sit beside their column, and no operand bit crosses the
slice. The middle strip between the columns is 58 - 2 x 8.36 = 41.3 um
wide.

Die outline
~~~~~~~~~~~

Eight slices and seven channels of 12 um give 8 x 58 + 7 x 12 = 548 um,
so the die is 550 um wide. The slices are 158 um tall, the north band is
60 um (below) and 4 um is left at the north and south edges for pins, so
the die is 550 by 222 um (0.122 mm2). The ratio is 2.48:1, long side
south. Channels never exceed 12 um. Widening the slice is what keeps the
ratio when the band height changes.

North band height
~~~~~~~~~~~~~~~~~

The top cannot route M2 to M6 over a slice and M8 is taken by power, so
the 1,024-bit memory return runs west through the band. At the east end
the band carries about 1,100 wires (1,056 bits of data and mask, and the
return's control on its way to the arbiter). The bus runs east to west, so
it uses the horizontal layers M2, M4 and M6.

We keep 55% of each layer's tracks out of the bus. That is the global
router's stock 50% adjustment and about 5% more for the supply via stacks
that drop from M7 to the band's rows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Pitch (nm)
     - Tracks per um
     - Usable per um (45%)
   * - M2 (in a row, after the rail)
     - 36
     - 22.2
     - 10.0
   * - M4
     - 48
     - 20.8
     - 9.4
   * - M6
     - 64
     - 15.6
     - 7.0

M2 has 7 tracks in each 0.27 um row, and one of them lies under the
followpin rail, which leaves 6 / 0.27 = 22.2 tracks per um. M4 and M6
together give 36.5 tracks per um, or 16.4 after the reserve. On those two
layers alone the band would have to be 1,100 / 16.4 = 67 um tall.

A 60 um band gives 60 x 16.4 = 984 wires on M4 and M6. The remaining 116
go on M2 in corridors kept free of cells, which need 116 / 10.0 = 12 um of
band height. The band logic is small (about 15,000 instances over
33,000 um2), and losing 12 um of rows to corridors costs nothing. The
band is therefore about 60 um, and a global-route trial of the bus, not
the logic, sets its final height.

Pins
~~~~

.. list-table:: Top level pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - ``iss_*`` (130), APB (81), clocks, resets, test controls and 18 scan
       chains each way (42)
     - 253
   * - south
     - ``opnd_*`` (3 x 1,024 operand bits and 94 control), ``alu_wr_*``
       (1,068)
     - 4,234
   * - east
     - ``mem_wr_*``
     - 1,069
   * - west
     - none
     - 0

On the south edge the 4,234 pins use M5 at two tracks (96 nm), which gives
550 / 0.096 = 5,729 places, 74% used. The 516 operand and ALU data pins of
each slice sit directly below the slice's pins, and those nets run
straight down. The control pins go under the channels. On the east edge
the 1,069 pins lie beside the band on M4 and M6. At two tracks' pitch the
60 um band gives 625 + 469 = 1,094 places, 98% used. We therefore place
them at one track's pitch (2,187 places, 49% used).

.. list-table:: Slice pins (``COLLECTOR_ENTRIES`` = 4)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - north
     - read, collect and output commands (56), write and capture commands
       (60), memory data and mask (132), BIST (13), clock, reset, test
       controls and two scan chains each way (8)
     - 269
   * - south
     - ``opnd_src0`` to ``opnd_src2`` (384), ``alu_wr_data`` and
       ``alu_wr_mask`` (132)
     - 516

Each entry adds six capture pins, and six entries give 281 on the north
edge. The 516 south pins on M5 at 96 nm need 49.5 um of the 58 um edge.
``clk`` is at the middle of the north edge.

Timing budgets
--------------

The top's port budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input and output delay
   * - ``iss_*``
     - north
     - 500 ps
   * - ``opnd_*``
     - south
     - 400 ps out
   * - ``alu_wr_*``
     - south
     - 400 ps in
   * - ``mem_wr_*``
     - east
     - 550 ps
   * - ``apb_*``
     - north
     - 4 ns against ``apb_clk``
   * - others
     - north
     - 500 ps in ``func`` and ``bist``, 4 ns in ``shift``

Outside drivers are ``BUFx2_ASAP7_75t_R`` and each output is loaded with
4 fF.

Every slice input is registered right behind its pin and every output
comes straight from a register, so a slice needs little of the cycle at
its pins. We give the slice what a pin buffer, hold buffers and a
register's setup or clock-to-output need, and leave the rest of the
1,000 ps (less the 30 ps setup uncertainty) to the top.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - Slice ports
     - Input delay
     - Output delay
     - Left inside the slice
   * - commands, ``rst_n``, ``mem_wr_data``, ``mem_wr_mask``, BIST inputs
     - 650 ps
     -
     - 320 ps
   * - ``bist_fail``
     -
     - 650 ps
     - 320 ps
   * - ``alu_wr_data``, ``alu_wr_mask``
     - 500 ps
     -
     - 470 ps
   * - ``opnd_src0`` to ``opnd_src2``
     -
     - 500 ps
     - 470 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in ``shift``
     - 4 ns
     - 4 ns
     -

The north budgets come from the distribute stage. The commands leave the
arbitrate registers at the middle of the band and must reach the farthest
slice, up to 280 um away, within one cycle. At SS the top's part comes to
about 350 ps: 60 ps of clock to output, about 230 ps of repeated wire at
0.8 ps/um, the fan-out to eight slices, and 40 ps of skew between the
top's flops and the slices' mean clock arrival. We give the top 650 ps,
which keeps 300 ps of margin and leaves 1,000 - 650 - 30 = 320 ps in the
slice for the pin buffer, hold buffers and the boundary register's setup or
clock to output. The memory data uses the same budget, but it leaves the
memory bus register at the east end and travels up to about 520 um to
slice 0. It is therefore the longest top path, and is checked first in the
global-route trial.

On the south edge a slice pin is a few microns from the block's own pin.
The block gives the outside world 400 ps, and we keep 100 ps of the slice
budget for the top's port buffer and the short wire, so the slice sees
500 ps. The minimum input and output delays are 0 ps everywhere. Each
level fixes its own hold against the skew that it is given.

Each repair works to a stated margin, so that a fresh build, whose
placement differs from the last one, lands inside the limits with room.
The margins are larger early, where the estimates are rough, and setup's
falls towards the end, where each buffer costs routing.

.. list-table:: Repair margins (setup and hold in ps, slew and capacitance
   in percent of the limit)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Slew
     - Capacitance
   * - placement, both levels
     -
     -
     - 30
     - 20
   * - after the tree and at global route, both levels
     - 10
     - 10
     - 30
     - 20
   * - slice, ECO after detailed route (only on a miss)
     - 10
     - 10
     - 10
     - 10
   * - top, timing ECO after detailed route
     - 20
     - 5
     - 10
     - 10
   * - top, last ECO by SLVT swap
     - 15
     - kept above 5, 25 on a swapped cell
     - 3
     -
   * - top, last repair with new cells (only on a miss; at most 300 nets
       routed again)
     - 20
     - 5
     - 10
     - 10

The top's timing ECO repairs hold to 5 ps only. At 10 ps its first trial
put 1,113 hold buffers into the band's centre, where the router then
stalled. Sign-off read +4.6 ps at FF on run 22 after it.

Clock tree
----------

``clk`` enters at the middle of the north edge. The top builds a balanced
tree through the band to each slice's clock pin at the middle of its north
edge. The macros' ``rclk`` and ``wclk`` hang on the register tree, not on a
separate macro tree.

The top's trunk is built by script before the tree builder runs
(``clock_trunk.tcl``). A BUFx16f root under ``clk`` drives a BUFx24 spine
in the band, two half buffers and four pair buffers, each pair buffer
driving two slice clock pins, every buffer at the midpoint of its loads.
The root also drives one tap for the band's clock gates and one for its
ungated registers, and the tree builder builds only those taps' nets, the
gated clocks and ``pclk``. Each band branch is then delayed to the slices'
mean sink arrival, the pin arrival plus the slice view's mean latency. On
run 22's placed top, this reached the slice pins at about 221 ps at SS
within 1.7 ps of each other, and gave 565.9 ps of insertion and 71.0 ps of
skew over the whole domain at SS at the tree stage, against 667.6 ps and
136.2 ps for the tree builder's own trunk (``runs/top_clock_tree.rst``).
The first routed top with this trunk (top-final-24, ``runs/run24_25.rst``)
read 629.8 ps and 136.0 ps over the whole domain at SS, 486.0 ps and
104.5 ps at TT, 402.6 ps and 86.6 ps at FF, so the shares below stay
unmet at SS and TT. Inside
the slice, the mean sink is 306 ps from the pin at SS, three BUFx8 levels
ahead of each clock gate, and the macros 40 ps later
(``runs/clock_insertion.rst``).

.. list-table::
   :header-rows: 1

   * - Budget
     - Top
     - Slice
     - Limit
   * - insertion delay
     - 300 ps from ``clk`` to a slice clock pin
     - 250 ps from the pin to any flop or macro
     - 600 ps (50 ps kept)
   * - skew
     - 20 ps between slice clock pins, 20 ps between the top's flops and
       the mean sink arrival in the slices
     - 60 ps over all sinks of a slice
     - 100 ps

Insertion and skew are measured at every corner on the propagated clock,
without the OCV derate, which the timing checks apply on top. The slice's
share is checked on its own routed database, and the whole domain on the
flat one. Sign-off also holds every register on a port path within 50 ps
of its level's mean arrival (5% of the period).

Port delays refer to the mean arrival of ``core_clk`` at the top's own
registers, not to the clock pin. Once the tree is built, we publish that
mean arrival for each corner as the target latency to the ALU and
load/store owners, who balance their own trees on the same spine to it.

We first planned the mean over the port registers alone: the slices'
operand output and ALU data registers, and the top's registers behind the
``iss_``, ``mem_wr_`` and control pins. Sign-off cannot take that set. At
the top it reads the slices as hard macros and refers the ports to the
register nearest the mean over every register that it sees, which are the
top's own. It also judges the port budgets and holds every port register
within 50 ps against that register. Every analysis therefore uses the
top's own registers: the flow, the top's sign-off, and flat timing, which
sees the slices' registers too and leaves them out of the mean. The top's
tree brings its registers to the slices' mean sink arrival (20 ps above),
so the sets differ by little. ``make port-reference`` gives the means of
the sets side by side at each corner:

.. list-table:: Mean ``core_clk`` arrival on top-final-22 with slice-eco-5
   (run 22), midway between early and late
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
   * - the top's own (the port reference, 5,507)
     - 611.4 ps
     - 450.2 ps
     - 359.8 ps
   * - on port paths, both levels (3,486)
     - 600.1 ps
     - 445.6 ps
     - 359.0 ps
   * - every register of the block (26,819)
     - 582.5 ps
     - 431.2 ps
     - 346.2 ps

Until run 22, flat timing took the mean over every register of the block,
13.6 ps earlier than the top's at FF. It then read hold 4.0 ps short at FF
on the ALU write inputs into the slices, which the top's sign-off had met.
With the top's reference, the same databases meet hold by 2.8 ps at FF.

Power and IR drop
-----------------

.. list-table:: Power estimate at the power-virus run's own power
   :header-rows: 1

   * - Part
     - Power
   * - 64 macros at 2.0 mW
     - 128 mW
   * - cells in the slices (184,000 instances)
     - 159 mW
   * - cells at the top (15,000 instances)
     - 13 mW
   * - block
     - 300 mW

We split the cell power by placed instance count, which gives a slice about
16 + 20 = 36 mW. Over the 0.122 mm2 die the block draws about 2.5 W/mm2,
and over a slice about 3.9 W/mm2. A macro draws 2.0 mW over 281 um2, which
is 7.1 W/mm2. At 1.25 times the run's power the figures are 375 mW, 3.1
W/mm2 and 8.9 W/mm2. At 0.70 V the block draws about 0.43 A.

Sign-off adds the locked macro power to whatever the macro's Liberty view
states, and the kit's view carries placeholder clock-pin energy of about
6 mW at 1 GHz. The flow and sign-off therefore read a run-time copy of the
view with its power groups and leakage removed and its timing unchanged,
so that each macro counts as 2.0 mW.

The specification allows 3% static drop per rail, slice and top together,
at 1.25 times the power-virus run. Because drop scales with current, we
check each level at the run's own power.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit at the run's power
     - At 1.25 times
   * - slice
     - 0.8%
     - 1.0%
   * - top
     - 1.6%
     - 2.0%
   * - together
     - 2.4%
     - 3.0%

The supply enters from a 50 um bump array over the whole block, VDD and
VSS in a checkerboard. The block is placed on the chip's bump grid so that
11 columns by 5 rows of 20 um pads lie on the die, 28 VDD and 27 VSS
bumps (about 19 mA a VDD bump at 375 mW).
Each bump is a source on the M9 straps under a 20 um pad. In a slice, M1
and M2 rails carry the rows, M5 straps run north to south and M6 straps
east to west. Over the macros the M5 straps are dense enough to drop onto
every M4 supply rail of the macro. One more strap pair runs over the first
row sites beside each macro column's pin edge, where each macro's clock
buffer draws ten times a leaf buffer's current. At the top, M9 runs north
to south and M8 east to west as a dense mesh, and M7 straps join M8 to the
slices' M6 and to the band's rows. Above the middle two slices, short M7
stitches between the straps double the via stacks on the rows below the
first memory-return corridor, which hold the memory-return bus drivers.
The hot spots that these local straps clear, and the maps before and
after, are in the run record of the IR drop hot spots
(``runs/ir_hot_spots.rst``). Before, on run 22, and after, on the rebuilt
slice-eco-7 and top-final-24L, at the run's own power:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - slice (extra M5 strap pair beside each macro column)
     - 1.87 mV
     - 1.09 mV
     - 1.88 mV
     - 1.19 mV
   * - top (M7 stitches above the middle slices)
     - 9.53 mV
     - 5.82 mV
     - 5.13 mV
     - 6.12 mV

.. image:: ../runs/images/seginus_vrf_ir_VDD_before.png
.. image:: ../runs/images/seginus_vrf_ir_VDD_after.png

The top's VSS drop rose on the rebuilt top, where the band is placed
differently; its cause has not been traced. The stitches' first version copied the straps' vias without their landing
patches and broke sign-off's DRC on M5 and M6 (top-final-24); the script
copies the patches since commit 526c7e5.

The top's analysis must carry every slice's current at its real position,
including 2.0 mW for each macro spread over its own area, and not just the
top's own cells. The total current analysed at the top must match the
block's power report within 2%. The IR maps before and after the hot spots
are cleared are kept for hand-off.

Risks
-----

The one-cycle grant and the fixed latency leave no room to pipeline the
arbiter or the distribution away, so those paths are timed in the RTL
first. The crossbar beside each macro column is the densest logic in a
slice. The memory-return bus sets the band height and is the most crowded
routing at the top. The worst drop sits over the macro columns, where
every bank fires each cycle.
