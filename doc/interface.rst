Seginus-VRF interface
=====================

Seginus-VRF is the vector register file of one SIMD. It stores 512 rows of
32 lanes by 32 bits, reads up to three source rows for each pass of an
operation, delivers them on the south edge, and writes rows from the ALU
result port and the memory return port under a lane mask. Here we give
what a user of the block sees at its ports and registers, fully enough to
write a checking testbench from. Wherever two requests meet on one row or
one resource, the outcome is stated.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Description
   * - ``clk``
     - ``core_clk``
     - 1.0 GHz in functional and BIST mode, 100 MHz in scan shift
   * - ``pclk``
     - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - ``core_clk``
     - core domain reset, active low, asserted asynchronously
   * - ``presetn``
     - ``apb_clk``
     - APB domain reset, active low, asserted asynchronously

Every port other than the APB ports and the test ports is sampled or driven
on the rising edge of ``clk``. The APB ports use the rising edge of
``pclk``. Both resets must be held for at least 16 ``clk`` cycles and
2 ``pclk`` cycles with both clocks running.

Ports
-----

Lane ``l`` of every 1,024-bit bus is bits ``[32l+31:32l]``. Bit ``l`` of
every lane mask enables lane ``l``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``iss_valid``
     - in
     - 1
     - decoded operation offered
   * - ``iss_ready``
     - out
     - 1
     - block takes the operation at this edge if ``iss_valid`` is high
   * - ``iss_op``
     - in
     - 128
     - decoded operation, fields below
   * - ``opnd_valid``
     - out
     - 1
     - one pass delivered in this cycle
   * - ``opnd_wave64``
     - out
     - 1
     - the pass belongs to a wave64 operation
   * - ``opnd_half``
     - out
     - 1
     - 0 for a wave32 pass and a wave64 low pass, 1 for a wave64 high pass
   * - ``opnd_tag``
     - out
     - 16
     - the operation's tag
   * - ``opnd_ctl``
     - out
     - 64
     - the operation's ALU control
   * - ``opnd_dst_valid``
     - out
     - 1
     - the operation has a destination
   * - ``opnd_dst_port``
     - out
     - 1
     - port that must write the destination (0 ALU, 1 memory return)
   * - ``opnd_dst``
     - out
     - 9
     - destination name as given in the operation
   * - ``opnd_src0``, ``opnd_src1``, ``opnd_src2``
     - out
     - 1,024 each
     - source operands of the pass
   * - ``alu_wr_valid``
     - in
     - 1
     - ALU write offered (no ready)
   * - ``alu_wr_wave64``, ``alu_wr_half``
     - in
     - 1 each
     - register naming of the write, as for operands
   * - ``alu_wr_reg``
     - in
     - 9
     - register name
   * - ``alu_wr_mask``
     - in
     - 32
     - lane mask
   * - ``alu_wr_data``
     - in
     - 1,024
     - write data
   * - ``mem_wr_valid``
     - in
     - 1
     - memory return offered
   * - ``mem_wr_ready``
     - out
     - 1
     - block takes the return at this edge if ``mem_wr_valid`` is high
   * - ``mem_wr_wave64``, ``mem_wr_half``, ``mem_wr_reg``, ``mem_wr_mask``, ``mem_wr_data``
     - in
     - as ALU
     - as for the ALU port
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - transfer end and error
   * - ``test_mode``
     - in
     - 1
     - low in functional use, high in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18 each
     - scan chains, with chains ``2k`` and ``2k+1`` through slice ``k``,
       chain 16 through the top's core registers and chain 17 through its
       APB registers

Decoded operation
-----------------

.. list-table::
   :header-rows: 1

   * - Bits of ``iss_op``
     - Field
     - Meaning
   * - 0
     - ``wave64``
     - 1 for a wave64 operation, executed as a low and a high pass
   * - 1, 2, 3
     - ``src0_en``, ``src1_en``, ``src2_en``
     - the source is read
   * - 4
     - ``dst_en``
     - the operation writes a destination
   * - 5
     - ``dst_port``
     - 0 if the ALU port writes the destination, 1 if the memory return port
       does
   * - 7:6
     - reserved
     - must be zero
   * - 16:8, 25:17, 34:26
     - ``src0``, ``src1``, ``src2``
     - source names
   * - 43:35
     - ``dst``
     - destination name
   * - 47:44
     - reserved
     - must be zero
   * - 63:48
     - ``tag``
     - returned as ``opnd_tag``
   * - 127:64
     - ``ctl``
     - returned as ``opnd_ctl``

Register names and rows
-----------------------

A name is 9 bits. A wave32 operation names a row ``r`` directly. A wave64
operation names a register ``v`` in bits [7:0] and bit 8 is ignored. Each
name maps to a physical row, which is a bank and a row in that bank. The
write ports use the same mapping, with ``*_wr_wave64`` and ``*_wr_half``.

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

Names that map to the same physical row are the same storage. For example,
wave32 row 9 and the low half of wave64 register 5 are both bank 1, row 2.
All hazard rules below work on physical rows.

Reads
-----

An operation is taken at the edge at which ``iss_valid`` and ``iss_ready``
are both high. ``iss_ready`` comes from a register and does not depend on
``iss_valid`` in the same cycle. A wave32 operation is one pass. A wave64
operation is a low pass followed by a high pass.

Passes are delivered strictly in the order in which their operations were
taken, low pass before high pass, at most one pass per cycle, each in
exactly one cycle with ``opnd_valid`` high. In that cycle the operand
buses carry the sources of the pass, and a source whose enable is low
reads as zero. The control outputs repeat the operation's fields, with
``opnd_half`` naming the pass. While ``opnd_valid`` is low, every
``opnd_*`` output keeps the value of the last delivered pass. After a core
reset the control outputs are zero, and the operand buses are undefined
until the first delivery.

Latency is counted from the cycle in which the operation is taken (cycle 0)
to the cycle in which ``opnd_valid`` is high. A pass that meets no bank
conflict and no pending row is delivered in cycle 6, or cycle 7 for a
wave64 high pass, and the limit of the specification is 8. A destination
row still counts as pending in the cycle after its result is taken, so an
operation taken in the same cycle as that result, whose first pass names
the row as destination, is delivered a cycle later. A wave32 operation can
be taken every cycle and a wave64 operation every second cycle while no
conflict or pending row occurs. A row counts as pending for
these figures while it waits for a result, and also while a memory return
to it is held, because that write has been taken but has not landed.

A bank conflict is two sources of one pass in one bank at different rows.
Sources at the same row share one read. A pass with a conflict needs one
more cycle of bank reads for each extra row in the bank, and is delivered
later. Passes behind it keep their order.

A pass can also be delayed by a pending source (below), by a memory
return to one of its source rows that is still held, by a full set of
collector entries, and by a memory return that has been held for 16 cycles
(below). No such delay ever reorders delivery.

Writes
------

The ALU write is taken at every edge at which ``alu_wr_valid`` is high,
except around a core reset and during a BIST test, where it is dropped as
given under Resets and Memory BIST. A memory return is taken at every
edge at which ``mem_wr_valid`` and ``mem_wr_ready`` are both high.
``mem_wr_ready`` comes from a register. Except around a core reset and
from its fall in a BIST drain to the end of the test (Memory BIST), it is
low in a cycle if two returns taken in earlier cycles both land after the
edge that ends the next cycle, and high otherwise. For example, where an
ALU write and a return to bank 0 are taken in cycle W and a return to bank
1 in W+1, ``mem_wr_ready`` is low in W+2 and high in W+3. While a held
return keeps losing its bank to ALU writes, returns to the other banks are
therefore taken every second cycle, and each lands at its own W+3. The
data of lane ``l`` is written only where mask bit ``l`` is 1.
A write with an all-zero mask changes no data but is still a write for the
hazard rules.

A write taken in cycle W lands in the row at the edge that ends cycle W+3.
An ALU write always lands then. At most one memory return lands at an
edge, the oldest one whose bank the ALU write of that edge leaves free. A
memory return therefore lands at its own W+3 unless the ALU write that
lands then is in its bank, or an older held return lands then, and it is
then held and lands at a later edge. The block holds up to two returns. A
return to a free bank lands at its own W+3 while a return to another bank
is held and its bank is taken by the ALU write.

A held return waits only while ALU writes keep landing in its bank, or
while an older return lands. Once a
return has been held for 16 cycles, no new pass is sequenced until it
lands, so ALU results stop after the passes already delivered. ALU
initialization writes are not limited by that rule, so they must not land
in one bank in more than 16 consecutive cycles, or a return can wait
without limit.

Writes take effect in the order in which they were taken, lane by lane.
An ALU write and a memory return taken in the same cycle count as the
memory return first, so the ALU data wins on lanes that both masks enable.
Where an ALU write to a row is taken while an older memory return to the
same row is still held, the held return loses the lanes of the ALU mask,
so that it cannot overwrite newer data when it lands.

Pending rows and operand values
-------------------------------

A pass with a destination makes its destination row pending. The first
write to that row taken after the pass has been delivered is its result and
ends the pending state, a cycle later for a pass that names the row as
destination. The result must come from the port that ``opnd_dst_port``
names and must be a single write, even with an all-zero mask. The block
never looks at which port brings the result, and a second write is an
initialization write as below.

A pass whose destination row is pending waits until the pending state
ends. This keeps one outstanding result per row.

A source value is the row's content after every write taken in or before
the cycle in which the operation was taken. Where that source row is
pending, the value also includes the result that ends the pending state,
and the pass waits for it. The write-back stages keep nothing from the
reader. The waiting pass takes the result from the write port as it lands
(bypass), lane by lane under the result's mask, and the other lanes from
the bank.

A write to a row that is not pending is legal at any time. It is how rows
are initialized. Where such a write is taken after the cycle in which an
operation reading that row was taken and before the pass is delivered, the
pass may deliver either the old or the new value of each lane written by
it. The order is free. Initialization writes to a row taken in the same
cycle as an operation naming it as destination, or earlier, land before
that operation's result. Any other write to a row between the taking of an
operation that names it as destination and the delivery of its pass is
illegal, because the block would count it as the result.

A pass that waits keeps its operands in a collector entry, and the passes
behind it take entries of their own or wait in order. A pass whose result
never comes stops delivery. The load path and the ALU must therefore answer
every delivered destination.

.. list-table:: Requests that meet on one row or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write of one row landing at the read's edge
     - Covered by the source rules above. A write taken no later than the
       operation is seen, a later write to a row that is not pending is free,
       and a result is always seen through the bypass.
   * - ALU write and memory return to one row taken in the same cycle
     - Both land, the memory return later. On lanes in both masks the ALU
       data remains.
   * - ALU write to a row with an older return to it held
     - The held return drops the ALU's lanes. Other lanes of the return land
       when it is released.
   * - ALU write and memory return to one bank, same landing edge
     - The ALU write lands. The return is held and lands at the next free edge
       of that bank.
   * - Two writes to one row from the same port
     - Taken in different cycles, so the later one wins, lane by lane.
   * - Destination row pending
     - The pass waits in the sequence stage through the cycle after the one
       in which the result is taken.
   * - Source row pending
     - The pass is taken, reads the other sources, and waits in a collector
       entry for the result.
   * - Two sources of one pass at one row
     - One bank read serves both.
   * - Every collector entry in use
     - Passes that need an entry wait in order, and ``iss_ready`` falls once
       the skid register is full.
   * - A memory return held for 16 cycles
     - No new pass is sequenced until it lands, so ALU writes drain and the
       return finds its bank.

Resets
------

While ``rst_n`` is low, the core domain is in reset. ``iss_ready``,
``mem_wr_ready`` and ``opnd_valid`` fall as soon as ``rst_n`` falls,
between edges too, so that no transfer is taken and none is delivered.
ALU writes offered during reset and at the two ``clk`` edges after
``rst_n`` rises are dropped. A reset of the core domain clears the
scoreboard, the collector entries, the held returns and every pass and
write in flight. Row contents are kept only where no write was in flight.
The first operation or write can be taken at the first edge
after ``iss_ready`` or ``mem_wr_ready`` rises again, which is two ``clk``
edges after ``rst_n`` rises.

Results of operations taken before a core reset must never reach the block
after it. The ALU and the load path must discard every outstanding result
before they release ``rst_n``, because the block counts a later write to
any row as either an initialization or the result of a new operation.

While ``presetn`` is low, the APB domain is in reset and ``apb_pready``
is low. A reset of the APB domain alone leaves the core domain running,
with traffic at the core ports unaffected. A write to a core register that
``presetn`` catches in its access phase may or may not take effect, and one
caught in its setup phase has none.

Registers
---------

The APB port has 4 KB of address space. Reads of unused bits return zero.
An access to an address not in the table completes with ``apb_pslverr``
high and has no effect. A write to a read-only register completes without
error and has no effect. Accesses to APB-domain registers complete in the
second cycle of the access phase. Accesses to core-domain registers pass
through a synchronizing handshake and complete a few ``clk`` and ``pclk``
cycles later.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Domain
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x5652_4601
   * - 0x004
     - ``SCRATCH``
     - APB
     - RW
     - 32-bit scratch value, reset 0
   * - 0x010
     - ``BIST_CTRL``
     - core
     - WO
     - bit 0 ``START``. Writing 1 starts a BIST run. Reads as 0.
   * - 0x014
     - ``BIST_STATUS``
     - core
     - RO
     - bit 0 ``DRAINING``, bit 1 ``RUNNING``, bit 2 ``DONE``, bit 3 ``FAIL``
   * - 0x018
     - ``BIST_FAIL0``
     - core
     - RO
     - fail bits of macros 0 to 31
   * - 0x01C
     - ``BIST_FAIL1``
     - core
     - RO
     - fail bits of macros 32 to 63
   * - 0x020
     - ``ERROR``
     - core
     - W1C
     - bit 0 ``ALU_DROP``, set when an ALU write is dropped because
       ``RUNNING`` is high

Macro ``m`` is slice ``m / 8``, bank ``(m % 8) / 2``, and lanes 0 and 1 of
the slice for an even ``m``, lanes 2 and 3 for an odd one. All core-domain
registers reset to zero with ``rst_n``.

An access to a core-domain register that is in flight when ``rst_n`` is
asserted, or that starts while the core domain is in reset, completes with
``apb_pslverr`` high and has no effect. Seen from the APB side, the core
domain leaves reset at the third ``pclk`` edge after its own reset ends,
which is two ``clk`` edges after ``rst_n`` rises, and an access whose
access phase begins before that edge completes with ``apb_pslverr`` high. The core acts only on
requests that arrive after its own reset has ended.

Memory BIST
-----------

Writing ``START`` begins a run and clears ``DONE``, ``FAIL`` and the fail
bits. It is ignored while a run is draining or running. The block first
drains. ``iss_ready`` falls, passes already taken are delivered, and ALU
writes are still taken. ``mem_wr_ready`` follows the rule under Writes
until every pending row has its result, and then falls. Once every held
return and write in flight has landed, the test runs. ``DRAINING`` is high
during the drain, and ``RUNNING`` during the test.

The test is a March C- over all 128 rows of all 64 macros at once at the
core clock, with all-zeros and all-ones data. Each slice compares the data
of its own macros, and a macro that returns a wrong bit at any read sets
its fail bit. At the end ``DONE`` rises, ``FAIL`` is the OR of the fail
bits, ``iss_ready`` and ``mem_wr_ready`` rise again, the scoreboard and
collectors are empty, and every row's content is undefined. ALU writes
offered from the edge at which ``RUNNING`` rises to the last edge before it
falls are dropped and set ``ALU_DROP``.

The March C- reads or writes every row ten times at one command a cycle,
so the test takes 1,280 cycles of commands, with a few more before them, in
which the slices clear their own fail bits, and after them to collect the
last read's result. A run that finds nothing pending and nothing in flight
always takes the same time. ``iss_ready`` is low for 1,298 cycles, and
``mem_wr_ready`` for the last 1,296 of them.

Test modes
----------

In scan shift, ``test_mode`` and ``scan_en`` are high and both clocks run
at 100 MHz. ``scan_en`` falls for the capture cycles, with ``test_mode``
still high. Every register except the reset synchronizers is on a chain,
and chains never mix the two clocks. Every clock gate is open while
``test_mode`` is high.

Port timing
-----------

Port timing is referred to the mean arrival of ``core_clk`` at the top's
own registers, which the clock tree places at a target latency that is
published for each corner. Inputs are sampled and outputs
driven straight from registers, except that ``iss_ready``,
``mem_wr_ready``, ``opnd_valid`` and ``apb_pready`` pass through one gate
with the reset synchronizer's output.
