Seginus-VRF design review
=========================

Each row is a case that was worked through the plan and failed, with its
severity, the change that followed (or why there was none) and the bench
run or flow stage that shows the fix. Rows 1 to 14 come from the first
review of the plan, rows 15 to 20 from a second review of the fixed plan,
and rows 21 to 23 from our own work on the microarchitecture. Bench runs
are named by their ``+test=`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 36 16

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A write lands one to three cycles after a consumer's scoreboard
       check, before the slices know which slot the consumer has. The slot
       waits for a write that has already gone by, delivery stops behind it
       and the block hangs.
     - high
     - The top schedules every write landing and marks each operand at
       grant time as a bank read or as a bypass at a stated cycle, so every
       write between check and read is covered.
     - ``test=landing``, with the consumer taken from 6 cycles before to 3
       cycles after its producer's result, from both ports, full, partial
       and zero masks
   * - 2
     - A memory return loses its bank to the ALU while the registered
       ``mem_wr_ready`` is still high. The next return overwrites the held
       one and its row stays pending for ever.
     - high
     - Two-deep holding stage that every return passes through, with
       ``mem_wr_ready`` from a flop that is high while at most one return
       is in it after the edge.
     - ``test=bank_pressure``, ALU and memory writes to one bank every
       cycle for 1,000 cycles, each return landing once
   * - 3
     - A younger pass goes straight to the output register in the cycle an
       older pass leaves its entry. The two collide or leave out of order.
     - high
     - The top keeps the delivery schedule. A pass goes direct only when
       its collect edge follows every older pass's delivery.
     - ``test=random`` (two seeds), also at 3 and 6 entries by ``make
       bench-entries``, with in-order and no-overwrite checks on the south
       port
   * - 4
     - A dependent operation waits for its producer's result, so its
       latency exceeds 8 cycles and a random power-virus run loses half its
       rate, with no bank conflict at all.
     - medium
     - The latency limit and both rates apply to passes with no bank
       conflict and no pending row. Hazard waits are reported apart.
     - ``test=wave32_rate``, ``test=virus_workload``, and the latency
       figure of every run
   * - 5
     - The ALU is never told the destination, and a half with an all-zero
       mask may never be written back, so its row stays pending.
     - medium
     - The destination, its port and a valid bit go out with the operands.
       Every pass with a destination gets exactly one write on its port,
       even with a zero mask.
     - ``test=landing`` and ``test=random``, with zero-mask results, and the
       bench's check that each destination is written once
   * - 6
     - With every entry taken, two to four passes already accepted reach
       the arbiter with nowhere to go.
     - high
     - No grant is given to a pass that needs an entry while none is free.
       It waits in the arbitrate stage, the sequence stage holds, and the
       skid register takes the operation that arrives with the late
       ``iss_ready``.
     - ``test=pending_hold`` at 3 and 6 entries, one source pending for
       1,000 cycles under wave32 and wave64 traffic
   * - 7
     - ``rst_n`` falls between edges while ``iss_ready`` is high. The
       scheduler sees a handshake and the synchronously reset register
       loses the operation. ``mem_wr_ready`` and ``apb_pready`` do the
       same, and a gated flop never sees a reset edge.
     - high
     - Ready and valid outputs are gated with their domain's synchronizer
       output, clock gates are open in reset, and both clocks run for a
       stated number of cycles while a reset is held.
     - ``test=core_reset``, ``test=bist_apb``, and the four-state reset
       simulation (``make xcheck``)
   * - 8
     - A reset of one domain alone breaks the APB to core handshake. A BIST
       start appears after a core reset, a write completes OKAY across a
       short core reset, or the first access after ``presetn`` is wrong.
     - high
     - Each domain's reset state is synchronized into the other and
       stretched, either reset clears both halves of every handshake, and
       an access caught by a core reset ends with ``apb_pslverr`` and no
       effect.
     - ``test=core_reset`` and ``test=bist_apb``, each reset during an
       APB read and a BIST start, then an access in the first cycle after
       release
   * - 9
     - BIST starts with an ALU write and a memory return pending and a pass
       waiting. The late ALU write corrupts the March, or is dropped and
       hangs the block afterwards.
     - high
     - A BIST start drains the block first. Late ALU writes are dropped and
       flagged, and the scoreboard and collectors are cleared at the end.
     - ``test=bist_apb``, started with writes pending and a pass waiting,
       and ``test=bist_fault`` for the fail bits
   * - 10
     - Sign-off adds the locked macro power to the macro view's own power,
       which holds placeholder clock energy, so each macro counts about
       8.4 mW instead of 2.0 mW.
     - high
     - The flow and sign-off read a run-time copy of the view with its
       power groups and leakage removed and its timing unchanged.
     - signoff power on the slice, 16 mW for its 8 macros
   * - 11
     - A 45 um band has too few M4 and M6 tracks at the east end for the
       1,100 memory-return wires once the router's reserve is taken, and
       the bus overflows.
     - high
     - The bus also uses M2 in corridors kept free of cells, and the band
       is about 60 um, set by a global-route trial. The slice becomes 58 by
       158 um to keep 2.5:1.
     - top global route with no overflow, and the floorplan check
   * - 12
     - ``iss_ready`` through the 512-row scoreboard lookup takes about
       640 ps at SS against 470 ps.
     - medium
     - ``iss_ready`` comes from a flop behind a one-operation skid
       register.
     - signoff timing in ``func`` at SS
   * - 13
     - The 100 ps skew limit is not split between the levels, so 105 ps
       can appear with every level passing its own check.
     - medium
     - 60 ps inside a slice, 20 ps between slice clock pins and 20 ps for
       the top's flops, measured without the OCV derate.
     - the skew script on the slice and on the flat database
   * - 14
     - The locked cell figures are twice the estimates, so a slice far
       above 23,000 instances passes the size check.
     - low
     - No change to the lock. It is a ceiling, because synthesis settings
       alone move the count by half. The estimates are placed counts, and
       our own placed count is compared with them.
     - placed-instance count after placement, reported in the README
   * - 15
     - The top's IR analysis sees only the top's own cells. It misses the
       slices' current and the 2.0 mW of each macro, and reads a drop far
       below the real one.
     - high
     - The top's analysis carries every slice's current, macros included
       at their real positions, and its total must match the block's power
       report. Built: on top-final-22 (run 22) the top's drop analysis reads
       a total of 0.247 W on each rail, equal to the power check's
       247.2 mW, of which 216.5 mW are the eight slices at their own run's
       27.06 mW. How the analysis spreads each slice's current over the
       slice's area was not traced.
     - signoff ir at the top, with the analysed total against the power
       report
   * - 16
     - A legal initialization write to a free row is taken in the cycle a
       newer pass sets that row pending, and clears the pending bit. A held
       initialization return can also land after the newer result and
       overwrite it.
     - high
     - A write counts as the result only if the row's bit is already set
       when the write reaches write arbitration, decided once per write,
       and the scoreboard clears a cycle later. An initialization write taken with
       the operation reads the bit before the pass sets it. An ALU write
       removes its lanes from a held return to the same row.
     - ``test=landing``, with a held initialization return to a row that
       becomes an ALU destination, in the same cycle too
   * - 17
     - Results of operations taken before a core reset reach the block
       after it and are counted against new work.
     - high
     - The interface requires the ALU and the load path to discard every
       outstanding result before they release ``rst_n``.
     - ``test=core_reset``, with a load outstanding across the reset
   * - 18
     - Port delays have no defined clock latency, so the block and its
       neighbours can each meet their budgets and still miss.
     - medium
     - Port timing refers to the mean clock arrival at the top's own
       registers, the set that the top's sign-off measures, and the target
       latency for each corner is published by ``make port-reference``.
       Built: on run 22 it is 611.4 ps at SS, 450.2 ps at TT and 359.8 ps
       at FF (the plan, clock tree section).
     - signoff timing after the clock tree stage
   * - 19
     - BIST starts with a memory return held, and returns that arrive
       during the test have no defined outcome.
     - high
     - ``mem_wr_ready`` falls once no row is pending, the test waits for
       held returns and write pipelines to land, and ``mem_wr_ready`` stays
       low until the end.
     - ``test=bist_apb``
   * - 20
     - A steady ALU stream to one bank starves a held memory return
       without limit.
     - high
     - A return held for 16 cycles holds the sequence stage until it
       lands. ALU initialization writes are not bounded by that, so the
       interface limits them to 16 consecutive cycles in one bank.
     - ``test=bank_pressure``
   * - 21
     - Clearing the scoreboard bit when the result lands would hold the
       next pass on that row for three more cycles, and clearing it earlier
       lets a pass read the row before the write lands.
     - medium
     - The result is recognized in the write arbitration stage (W+1) and
       the bit is cleared a cycle later, from a register, which placed
       timing needed. Writes still in flight are covered by row
       compares at grant time and by the bypass, so a destination never
       waits for a landing.
     - ``test=landing``, ``test=random``
   * - 22
     - Only the pass in the arbitrate register asks for banks, so a pass
       with a bank conflict holds the sequence stage one cycle for each
       extra row, and throughput under conflicts is below what multi-pass
       arbitration gives.
     - low
     - None. It keeps the one-cycle grant small, and the rates of the
       specification apply only without conflicts.
     - ``test=random``
   * - 23
     - A pass that waits keeps the passes behind it waiting once every
       entry is taken.
     - low
     - None. Delivery is in order, and the entry count bounds how far
       later passes can run ahead.
     - ``test=pending_hold``
