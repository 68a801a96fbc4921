017 and 018 Release 1.1
=========================

Run 017: skew over every sink
-----------------------------

Run 017 is ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone (rel4) of
da90e04, the second island layout. While both revisions were in detailed
routing the clone was moved on to 0cb578a, which adds the capacitance
buffers of the routed repair (flow/cap_buffers.tcl) and changes nothing that
an earlier stage reads. Both revisions reached GDS. The routed repair found
no net over its capacitance limit on either (``cap buffers: 0``), and left
the flow's routed report at +0.11 ns setup and +0.04 ns hold on the base and
+0.09 and +0.04 ns on the narrow revision.

The project's clock report on the routed base failed:

::

    clock clk_core: 8541 sinks (15 SRAM clock pins), insertion 2.684 ns at u_finger_sched.aside_data[33]$_DFFE_PP_/CLK
    clock clk_core: skew 0.716 ns, earliest 1.967 ns at g_engine[1].u_engine/u_window_ram.u_macro/A_CLK
    clock clk_core: arrivals at 1% 2.132, 10% 2.166, 50% 2.257, 90% 2.384, 99% 2.595
    clock clk_core: FAIL skew 0.716 ns over 0.700 ns

The narrow revision read 0.556 ns. Release 1.0 read 0.665 ns on the base
and run 016 0.660 ns, with the same earliest sinks.

Cause. The three earliest sinks are the clock pins of the south window RAMs
(W0 B_CLK, W1 A_CLK and B_CLK). flow/sram_clock.tcl hangs each SRAM pin 0.3
ns ahead of the mean of its own registers. Those registers sit near the
clock root, so the pins took a level-3 tree net at 1.99 ns on placement
estimates, and its wire to the RAMs came out 0.02 to 0.08 ns earlier or
later from one routing to the next (1.967 ns here, 2.044 ns in run 016).
The latest registers, in u_finger_sched at the east side, arrive at 2.68 to
2.72 ns in every run. Their read paths did not need the whole lead: in this
run they had 0.39 to 0.53 ns of setup slack at the slow corner, and their
input hold 0.09 to 0.24 ns at the fast corner.

Fix (612f68c). No SRAM pin may arrive more than 0.60 ns
(``sram_clock_window``) before the tree's latest register. On a base placed
by da90e04 (development build s2, 4 threads), the tree step then put the
four south window RAM pins on a level-5 net at 2.14 ns, 0.08 to 0.20 ns
ahead of their registers, took 27 more hold buffers (1,159), and the clock
report on placement estimates read 0.497 ns (SRAM pins from 2.289 ns).

Run 017 was stopped in its views step. A sign-off run of its base limited
to the checks that run 016 had not reached (DRC, antennas, grid, power,
drop, corners, parasitics, slack, clocks and electrical) is given below.

Run 018: release 1.1
--------------------

Run 018 is ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone (rel5) of
612f68c, whose build folder started empty.
