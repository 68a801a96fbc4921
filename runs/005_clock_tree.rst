005 Clock tree on the trunk layers, with the gates moved onto the register tree
==============================================================================

Run 005 used ``make cts clock-report`` at 70d42ca and the trials below on
its placement, eight threads. Two changes came from run 003. The clock wire
estimate now uses Metal4 and Metal5, the layers that the trunk is routed
on, instead of the platform's 2.5 ohm/um mix of lower layers. The clock
gates, which the tree builder clocks from a short tree of their own, are
moved by ``flow/gate_clock.tcl`` onto the ungated tree net whose arrival
brings each gate's registers nearest the mean of the ungated registers
(two passes, nets with room for one more load).

On the first placement of 70d42ca (before the east channels got their
partial blockages) the tree came out at 2.531 ns of insertion and 0.796 ns
of skew, against 3.168 ns and 0.919 ns in run 003. Placed timing was WNS
-0.02 ns, and after the tree and repair setup +0.03 ns and hold +0.04 ns
with 1,411 hold buffers.

The skew is set by two tails. SRAM clock pins lead their registers by 0.1
to 0.27 ns, as planned, and a few leaf nets arrive 0.3 to 0.5 ns after the
mean. The trials, each a whole ``flow/cts.tcl`` on one placement with a
setting changed, and then ``flow/clock_report.tcl``:

=========================================== ============== ========
trial                                       insertion (ns) skew (ns)
=========================================== ============== ========
first placement, buffers 400 um apart       2.531          0.796
first placement, 150 um                     3.067          0.867
first placement, 250 um                     2.883          1.209
second placement, gates moved within 300 um 2.918          1.084
second placement, ``-balance_levels``       2.918          1.084
second placement, clusters of 30 um         3.227          1.443
second placement, 300 um apart              2.956          1.085
second placement, gates not moved           2.842          1.265
second placement, gates moved within 800 um 2.712          0.756
same, then leaf buffers over 0.3 ns late    2.712          0.901
=========================================== ============== ========

``-balance_levels`` changed nothing. Moving late leaf buffers up the tree,
in the same way as the gates, overshot: the moved leaves became the
earliest sinks. That pass was dropped, and the gates now move within
800 um. In that tree the registers lie between 2.15 and 2.31 ns (10% to
90%), the SRAM clock pins at 1.96 to 2.26 ns, and the latest sinks are the
window writer's write registers and the core reset synchronizer at 2.71 ns.
The skew over every sink, SRAM clock pins included, therefore stays over
the 0.7 ns target (pending row ``clock_skew``); insertion is met.
