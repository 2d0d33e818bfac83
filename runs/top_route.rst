Top clock tree and routing
==========================

The top was taken through the clock tree with the final RTL and the routed
slice's views (slice-route-2), at SS and FF with propagated clocks, 5% OCV
and the port budgets referred to the built tree.

Clock tree
----------

The first tree (top-cts-7, the RTL of the write arbitration change with the
memory slots' clock gates still enabled by ``mem_wr_valid``) balanced the
top's registers against the slices' 321 ps of internal latency with 842
delay buffers, and hold repair at FF ran out of buffers::

    [INFO CTS-0036]  inserted 842 delay buffers
    [INFO RSZ-0046] Found 4714 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 8951 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most misses were scan inputs: the chain ran in location order across the
branches of 30 clock gates, which the delay buffers had balanced at SS
only, so neighbours on different branches were up to 70 ps apart at FF.
Setup after the tree was -185 ps at the slot clock gates' enables, whose
clock pins sit a subtree earlier than the registers that the port budget
refers to.

Three changes followed (commit 9d416ee):

* the tree keeps gated and free branches at the same number of levels
  (``-balance_levels``), so that their arrivals move together between
  corners
* the top's chains keep each clock gate's flops together, branch after
  branch from west to east
* the memory slots' clock gates open from the registered take state, so
  ``mem_wr_valid`` no longer reaches a clock-gate enable

The second tree (top-cts-8) needed 67 delay buffers and 3,483 hold buffers,
and setup repair left -71 ps on the memory return data registers, which take
``mem_wr_data`` 550 ps into the cycle and lie spread along the band.
