Seginus-VRF microarchitecture
=============================

The top level makes every decision, and the eight ``vrf_slice`` copies do
the same thing in the same cycle, each for its own four lanes. The
pipeline, the slice boundary and the top's bookkeeping are fixed here so
that the two levels can be written and checked apart. Behaviour at the
block's ports is given in the interface document.

Pipeline
--------

Cycle numbers count from the cycle in which an operation is taken.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Where
     - Work
   * - 0
     - accept
     - top
     - operation taken into the sequence register or the skid register
   * - 1
     - sequence
     - top
     - pass formed (wave64 low pass, high pass in the next cycle), physical
       rows, scoreboard check of the destination and the sources
   * - 2
     - arbitrate
     - top
     - grants for the pass in the arbitrate register, direct or entry
       decision, registered at the end of the cycle
   * - 3
     - distribute
     - top to slices
     - read, collect and output commands registered at the slice boundary
   * - 4
     - read
     - slice
     - macro read address and enable from the boundary register
   * - 5
     - collect
     - slice
     - macro data through the crossbar into the output register or an entry
   * - 6
     - deliver
     - slice
     - operands on the south pins, with ``opnd_valid`` from the top

Writes use the same distribute stage.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - W
     - write taken, registered at the top (and its data in the slice) at
       the end of the cycle, the ALU write already mapped to its bank and
       row
   * - W+1
     - memory return mapped to its bank and row and arbitrated against
       the ALU write, scoreboard checked, command and clearing decision
       registered at the end of the cycle
   * - W+2
     - command crosses to the slices and is registered at the slice
       boundary, and a clearing write clears its scoreboard bit and the
       ``expect`` bits of its row
   * - W+3
     - macro write pins driven, row written at the end of the cycle

Slice boundary
--------------

Every slice input is registered right behind the pin, and every output
comes straight from a register. A command registered at the boundary at
the end of cycle ``C-1`` acts in cycle ``C``, which we call the command
cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, also the macros' ``rclk`` and ``wclk``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top, registered once more in the slice
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls (``test_mode`` opens every clock gate)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - the slice's two chains
   * - ``rd_en``
     - in
     - 4
     - bank read enable, one bit per bank
   * - ``rd_row``
     - in
     - 28
     - row in bank, 7 bits per bank, bank ``b`` in bits ``[7b+6:7b]``
   * - ``col_valid``
     - in
     - 3
     - operand ``k`` receives the data of this read
   * - ``col_bank``
     - in
     - 6
     - bank that operand ``k`` comes from, 2 bits per operand
   * - ``col_direct``
     - in
     - 1
     - the data goes to the output register, and operands with
       ``col_valid`` low are zero
   * - ``col_entry``
     - in
     - 3
     - otherwise, the entry that receives the data
   * - ``ent_alloc``, ``ent_alloc_idx``
     - in
     - 1, 3
     - entry taken by a new pass, whose bypass flags are cleared
   * - ``out_load``, ``out_entry``, ``out_zero``
     - in
     - 1, 3, 3
     - load the output register from an entry, with operand ``k`` zero
       where ``out_zero[k]`` is set
   * - ``wr_en``
     - in
     - 4
     - bank write enable
   * - ``wr_row``
     - in
     - 28
     - row in bank, as ``rd_row``
   * - ``wr_mem``
     - in
     - 4
     - bank ``b`` writes the memory data, else the ALU data
   * - ``cap_alu``, ``cap_mem``
     - in
     - 3 x ``COLLECTOR_ENTRIES`` each
     - bit ``3e+k`` makes operand ``k`` of entry ``e`` take the landing ALU
       or memory write
   * - ``alu_wr_data``, ``alu_wr_mask``
     - in
     - 128, 4
     - the slice's lanes of the ALU write, from the south pins
   * - ``mem_wr_data``, ``mem_wr_mask``
     - in
     - 128, 4
     - the slice's lanes of the granted memory return, from the top
   * - ``bist_write``, ``bist_data``
     - in
     - 1, 1
     - writes in this command use the pattern ``bist_data`` in every bit,
       with a full mask
   * - ``bist_check``, ``bist_expect``
     - in
     - 1, 1
     - compare the data of this command's reads with ``bist_expect`` in
       every bit
   * - ``bist_clear``
     - in
     - 1
     - clear the fail bits
   * - ``bist_fail``
     - out
     - 8
     - sticky fail bit of each macro, ``2b`` for bank ``b`` macro A and
       ``2b+1`` for macro B
   * - ``opnd_src0``, ``opnd_src1``, ``opnd_src2``
     - out
     - 128 each
     - the slice's lanes of the operand buses

Each command acts as follows, with ``C`` its command cycle.

.. list-table::
   :header-rows: 1

   * - Command
     - Timing
   * - read
     - ``rd_en`` and ``rd_row`` drive the macro read port in ``C``, and the
       data appears in ``C+1``.
   * - collect
     - The ``col_*`` fields arrive with the read that they describe and are
       delayed one cycle in the slice. In ``C+1`` they route the macro data
       through the crossbar. With ``col_direct`` the output register loads
       at the end of ``C+1``. Otherwise operand ``k`` of entry
       ``col_entry`` loads at the end of ``C+1`` on every lane whose bypass
       flag is clear.
   * - allocation
     - ``ent_alloc`` clears the flags of entry ``ent_alloc_idx`` at the end
       of ``C``. A capture into the same entry in ``C`` wins.
   * - output from an entry
     - ``out_load`` loads the output register from entry ``out_entry`` at
       the end of ``C``, with the ``out_zero`` operands zero.
   * - write
     - ``wr_en``, ``wr_row`` and ``wr_mem`` drive the macro write port in
       ``C``. The ALU data is the slice's ALU data taken three cycles
       earlier (registered at the boundary at the end of ``C-3`` and
       delayed twice). The memory data is the boundary register loaded with
       the command. Mask bit ``l`` enables bits ``[32l+31:32l]``.
   * - capture
     - ``cap_alu`` and ``cap_mem`` arrive with the write command. In ``C``,
       operand ``k`` of entry ``e`` loads the write data of the named port
       on each lane that its mask enables, and sets those lanes' bypass
       flags, at the end of ``C``.
   * - BIST
     - ``bist_write`` and ``bist_data`` apply to the write command of the
       same boundary cycle. ``bist_check`` and ``bist_expect`` go with the
       read command and are compared with the macro data in ``C+1``.

The macros of bank ``b`` are macro A (lanes 0 and 1 of the slice) and
macro B (lanes 2 and 3). The lower lane of a macro is in its bits
``[31:0]`` and the upper lane in ``[63:32]``. We never rely on the macro's read-during-write behaviour at one
address.

Top bookkeeping
---------------

Sequence
~~~~~~~~

The sequence register holds the operation for one cycle (wave32) or two
(wave64), and has a one-operation skid register behind it. ``iss_ready`` is
registered. It is high when the skid register is empty and the sequence
register does not hold a wave64 operation whose low pass has yet to
leave, gated with the reset synchronizer output. Without the second term a
wave64 operation offered right behind another would wait in the skid
register and arrive a cycle late. The pass forms its physical rows and reads the
scoreboard. It waits in the sequence stage while any of these holds:

- its destination row is pending,
- the arbitrate register is full and does not empty,
- the BIST test is running (``bist_active``, low in the drain),
- a memory return has been held for 16 cycles.

When the pass leaves, it sets its destination's scoreboard bit.

Each source of the pass carries an ``expect`` bit, which is set when the
row is pending (below) and no write to that row is in the write arbitration
stage in the same cycle. Such a write is always the row's clearing write,
so the sequence stage compares rows and does not wait for the scoreboard's
decision.

Scoreboard
~~~~~~~~~~

The scoreboard has one bit per physical row. A row is pending in a cycle
when its bit is set and no clearing write to it is in W+2. A write in the
arbitration stage of the write pipeline (W+1) is a clearing write when its
row is pending. That is decided once, in the write's own W+1, and a held
memory return keeps the decision while it waits. A write taken in the
cycle in which an operation is taken reads the bit before that operation's
pass sets it, so it stays an initialization write.

The decision and the row are registered at the end of W+1. We do not clear
in W+1 because the 512-row lookup of the write's row leaves no time for the
clears behind it. In W+2 the clearing write
clears the bit at the end of the cycle, and clears ``expect`` of every
source of that row in the arbitrate register and in the entries, including
a pass that enters either of them in that cycle. Every lookup in W+2
already sees the row as free, so a pass whose destination waited for the
write leaves the sequence stage in W+2, and its set of the bit wins over
the clear. A second write to the row in W+1 while the first is in W+2 is
an initialization write.

Arbitrate
~~~~~~~~~

Only the pass in the arbitrate register asks for banks. Each bank grants
the lowest-numbered source that still needs it, and other sources at the
same row share the read. The pass leaves when every enabled source has
been granted. It goes direct when all of these hold:

- all its sources are granted in this cycle,
- none has ``expect`` set (a clearing write leaves it set to the end of
  its W+2),
- no memory return to any of its rows has been held since an earlier
  cycle (writes in the write arbitration stage were taken after the
  operation, so their order against this read is free),
- no older pass is still in an entry whose move to the output register has
  not been decided by this cycle.

Otherwise it takes the entry at the tail of the entry ring in its first
cycle in the arbitrate register, and is given no grant while the ring is
full. A pass with no sources takes part like any other.

Entries
~~~~~~~

The entries form a ring in acceptance order. For each source the top keeps
the row, ``expect`` and whether the source is granted. While the pass in
the arbitrate register has no entry, the free entry at the tail loads its
rows, ``expect`` bits and grants in every cycle, whether the pass then
takes the entry or goes direct, so that this state never waits for the
direct decision.

An entry's pass is complete in cycle ``t`` when all of these hold:

- every enabled source was granted by ``t-1``,
- no source has ``expect`` in ``t``,
- no memory return to any of its rows is held in ``t``.

The top registers this at the end of ``t-1``, from the grants, the
``expect`` bits after that cycle's clears and the returns that stay held.
A write in W+1 does not hold an entry back, because a clearing write keeps
``expect`` set until the end of W+2 and any other write was taken after
the operation.

The oldest entry moves to the output register when it is complete. The
move is decided in cycle ``t``, and the output register loads at the end of
``t+2``. A read granted in ``g`` is in the entry at the end of ``g+3``, so
the earliest move is in ``g+2``. A direct pass granted in ``t`` loads at
the end of ``t+3``. The ring slot is free again in ``t+1``.

For example, a source granted in ``g`` waits for an ALU result taken in
cycle ``W``, with ``g <= W+1``. The capture is decided in ``W+1``, the
result lands at the end of ``W+3``, ``expect`` is cleared at the end of
``W+2``, the entry is complete in ``W+3``, and its output register loads
at the end of ``W+5``.

Bypass
~~~~~~

For the write that lands at the end of ``t+2`` (decided in ``t``), each
source of the same row in a valid entry that has been granted by ``t``
gets its capture bit, on the write's own port, and so does each source
granted in ``t`` of the pass that has no entry yet. When that pass goes
direct, the capture lands in the free tail entry and does no harm, because
the entry's next allocation clears its flags in a later command cycle. A
capture into an entry that moved in ``t`` lands at the edge at which its
output register loads, so the output keeps the older value. Only a write
taken after the operation can meet a moving entry, so either value is
allowed.

Write arbitration
~~~~~~~~~~~~~~~~~

The ALU write always takes its bank. Its port register holds the physical
row rather than the register name, so the scoreboard lookup and the row
compares of W+1 start from a flop. The memory return holding stage is two
deep, and ``head`` points at the older slot. A slot is granted when the ALU
write in the same cycle is in another bank or absent. The head goes first,
and the other slot only when the head loses its bank. That return is then
in another bank than the head, so it can never pass an older return to its
row. The granted return's data and mask are loaded into the memory bus
register that drives the slices.

``mem_wr_ready`` is registered. It is high when at most one slot will be
full after this edge, outside reset, and low while the BIST controller's
``bist_mem_block`` is high (from the point in a drain at which no row is
pending, to the end of the run). Two returns in different banks can't both
lose to one ALU write, so the port could stay ready with both slots full
when their banks differ. That needs the bank of the return taken in the
same cycle, which comes from the port's late ``mem_wr_reg``,
``mem_wr_wave64`` and ``mem_wr_half``. On the routed top that path into
``ready_q`` missed setup by 97 ps (run 27, at global route), so the port
closes for a cycle instead.

Taking a return
^^^^^^^^^^^^^^^

Because ``mem_wr_valid`` arrives late in the cycle from the east edge, it
only gates decisions made a cycle earlier. The slot that takes the next
return is registered in ``take_slot``, one bit per slot: the head slot when
it will be empty, otherwise the other one, and neither while
``mem_wr_ready`` will be low. The take of a slot is then ``mem_wr_valid``
ANDed with its ``take_slot`` bit, and it sets the slot's valid bit and new
bit. The slot's clock gate opens on ``take_slot`` alone, because
``mem_wr_valid`` arrives too late for a clock gate enable. An open slot
therefore loads the port fields in every cycle, whether or not a return
comes, and nothing reads them while the slot stays empty. This costs the
clock power of one slot's fields while the port is idle.

The next values of ``take_slot`` and ``ready_q`` depend on whether a return
is taken in this cycle. Both versions are computed from the held returns
and the grant, and ``mem_wr_valid`` selects one of them at the register
input. For example, with one return held and not granted, ``ready_q`` stays
high when nothing is offered and falls when a return is taken, exactly as
if it were computed from the slots after the edge. If the new return is in
a free bank, it is granted in the next cycle and ``ready_q`` rises again.

Lanes of later ALU writes
^^^^^^^^^^^^^^^^^^^^^^^^^

An ALU write in W+1 removes the lanes of its own mask from a held return to
the same row. Each slot keeps a kill mask for this. The row match of the
slot is registered at the end of W+1, with a copy of the ALU mask beside
it, and those lanes join the kill mask at the end of W+2. During W+2 they
are also removed from the slot's outgoing mask, so the mask that a grant
loads is the same as if the kill mask had been written in W+1:

- A return is never granted in the cycle of its match, because the ALU
  write is then in its bank.
- A return granted in the next cycle loses the registered lanes through
  the outgoing mask.
- A return granted later finds them in the kill mask.

A slot only takes a return while it is empty, and the kill mask is cleared
in every cycle in which its slot is empty. The mask is therefore zero when
a return is loaded. Because a match needs its slot to be valid, a match
registered for one return never reaches the next return in the same slot.

Output control
~~~~~~~~~~~~~~

The top keeps the pass fields (wave64, half, tag, ctl, destination) in
step with the slices, and loads its own output registers at the same edge
as the slices' output registers. ``opnd_valid`` is high for exactly one
cycle per pass.
