vrf_slice route 2: the slice that the top uses
==============================================

The first routed slice (``vrf_slice_route_1.rst``) left one setup path at
-2.2 ps, 44 pins over the 320 ps slew limit and the macro clocks 40 to
60 ps later than the registers once routed. Run 9 (``make final-slice``,
eight threads, commit 2c9d993 less the branch-net move described below)
restarted from the placed database with three changes:

* setup repaired with 10 ps to spare, since extraction took 3 ps from the
  routed estimate (``SETUP_SLACK_MARGIN = 10``)
* slew repaired on the global routes with 30% to spare
  (``SLEW_MARGIN = 30``), since extraction made edges up to 26% slower
* the macro clock buffers chosen among BUFx12f, BUFx16f and BUFx24 only,
  because the smaller ones slowed by 30 to 60 ps behind the 50 fF of the
  two clock pins once routed

The tree step put seven of the eight macro buffers within 18 ps of the
registers' mean on the placement estimate, one 58 ps early on the feed one
level up::

    [INFO FLW-0743] clkbuf_macro_g_bank_0__u_bank_u_ram_a_u_macro: BUFx12f_ASAP7_75t_L on clknet_2_2__leaf_clk_regs, 13.8 ps from the registers' mean
    [INFO FLW-0743] clkbuf_macro_g_bank_1__u_bank_u_ram_b_u_macro: BUFx12f_ASAP7_75t_L on clknet_1_1_0_clk_regs, 58.1 ps from the registers' mean

Global routing had no overflow, repair on it found 51 slew misses and left
setup at +15.4 ps and hold at its 10 ps margin. Detailed routing took 36
minutes and ended with no violation.

Sign-off (``signoff run signoff/vrf_slice.toml -j 6``) then passed every
check that has a routed database to judge except one clock slew:

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1
     - slice-route-2
   * - setup, SS (func and bist)
     - -2.2 ps
     - +6.3 ps
   * - hold, FF
     - met
     - +3.7 ps
   * - pins over the slew limit (SS)
     - 44, worst 403 ps
     - none
   * - clock insertion, mean, skew at SS (own script, no derate)
     - 342, 277, 92 ps
     - 330, 301, 88 ps
   * - clock slew over 60 ps
     - not reported
     - one pin, 100 ps at TT
   * - IR drop, worst rail
     - not reported
     - 0.28% (1.96 mV on VDD), limit 0.8%
   * - DRC
     - not reported
     - no violation (36 of 96 windows, 22,776 markers in rules that stock
       blocks break)
   * - power, power-virus run
     - not reported
     - 27.0 mW, 17.2 of it in the macros

The one clock slew miss is ``mem_data_q[118]``, which the tree builder hung
on a branch net beside 13 leaf buffers. Run 10 moved such registers to the
nearest leaf in the tree hook. That register then met its slew, but the
branch balance no longer took out the second delay buffer ahead of the
ungated registers, which then ran 30 ps late, and the final report showed
-34.8 ps of setup on ``out_entry_q[1]`` to
``u_operand_out.g_operand[1].g_half[0].value[36]``. The move was taken back
and run 9 stands as the slice's final database. Its one clock slew miss
stays listed.

The clock sink ECO on slice-route-2 (slice-eco-1)
-------------------------------------------------

The miss is now cleared after routing instead, where the tree is already
balanced: ``flow/vrf_slice/clock_sink_eco.tcl`` runs in ``make route-slice``
after the detailed route, which itself is unchanged (the same database,
byte for byte, as slice-route-2). It moves every register clock pin that
hangs on a branch net to the nearest leaf net on that branch and routes the
two nets again::

    [INFO FLW-0762] mem_data_q\[118\]$_DFF_P_/CLK moved from clknet_2_3__leaf_clk_regs to clknet_leaf_32_clk_regs (3.6 um from its buffer)

The rerouted branch reaches its 13 leaf buffers a little sooner, which took
hold on ``wr_en_q[2]`` into a macro's ``wen_in`` from +3.7 to -2.40 ps at FF
(extracted, both corners). A hold round follows on a miss: the extracted
parasitics are read, the existing cells are locked, ``repair_timing -hold``
works to the flow's 10 ps margin, only the new buffers are placed, and the
nets whose pins changed are routed again::

    [INFO FLW-0765] worst hold -2.40 ps (repair margin 10 ps)
    [INFO RSZ-0032] Inserted 92 hold buffers.
    [INFO FLW-0766] 181 nets routed again after the hold repair

The first version of this stage extracted and then wrote the database in the
same session. Extraction drops the router's patches from the database in
memory, and the sign-off run on that layout failed routing (5,238 min-area
and 2,397 corner spacing markers on M2 and M3, among others) and LVS (three
wires of the database missing from the GDS), while timing, clocks and slack
passed. The stage now extracts in a session of its own that never writes the
database (``flow/common/eco_extract.tcl``).
