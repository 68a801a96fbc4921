003 and 004 First clock tree and first global route
===================================================

Runs 003 and 004 used ``make place cts clock-report grt`` on the RTL of
8b5cf01, eight threads. ``make place`` first ran again on that RTL, giving
setup WNS -0.06 ns (TNS -0.74 ns) and hold WNS -0.68 ns after detailed
placement.

Clock tree (run 003)
--------------------

The tree is built with the 15 SRAM clock pins taken off the net. Clusters
hold at most 8 sinks (the Liberty fanout limit) within 60 um, buffers are
buf_4, buf_8 and buf_16, and the trunk buffers are placed 400 um apart. Trial
trees before repair gave an insertion of 3.79 ns at 100 um, 3.38 ns at 200 um
and 3.08 ns at 400 um. Fifteen gated clock nets that the builder left on one
buffer with 16 to 32 registers are split to meet the fanout of 8. The SRAM
clock pins are then hung on the ungated net whose arrival is nearest 0.3 ns
before their own registers. They lead by 0.08 to 0.27 ns, not 0.3 ns, because
one tree level is 0.12 to 0.2 ns. After the tree the SDC is read again with
``::clock_tree_built`` set, and setup and hold are repaired with both corners
loaded.

::

   after tree, before repair   setup -2.08 / -13.86 ns   hold -0.87 / -263.02 ns
   after repair                setup -0.41 /  -5.10 ns   hold -0.03 /   -0.10 ns
   hold buffers: 1696

The clock script (``make clock-report``) measures every sink at the slow
corner, SRAM clock pins included, and fails the tree on both limits:

::

   clk_core  8,539 sinks  insertion 3.168 ns  skew 0.919 ns  (earliest g_engine[1] window RAM B_CLK 2.249 ns)
   clk_radio               insertion 0.381 ns  skew 0.023 ns
   clock report: 2 failures

The cause of the skew is the clock gates. The builder puts all 98 gates on a
short tree of their own, clocked at about 1.6 ns, while the registers are at
about 3.1 ns. So the gate enables failed by up to 2.1 ns before repair, and
the spread between gated and ungated sinks sets the skew. The remaining setup
miss is the ``ctl_data`` path into ``u_ctl_decode`` (-0.41 ns) of run 002,
which needs an input register stage in the RTL.

Two settings work round tool stops. ``-dont_use_dummy_load`` is needed because
the builder stopped with CTS-0118 on sg13g2_inv_4. ``-apply_ndr none`` is
needed because with clock wiring rules the router spent over 15 minutes
dropping them one net at a time.

Global route (run 004, failed)
------------------------------

Signals use Metal1 to Metal5 and clocks Metal3 to Metal5, with adjustments of
0.65 on Metal1 and Metal2, 0.50 on Metal3 and 0.15 above. The route finished
with overflow only after congestion was allowed:

::

   overflow 260 (Metal1 15, Metal2 7, Metal3 70, Metal4 42, Metal5 126), 21% usage
   antennas after global route: 184 nets, 207 pins
   repair: 121 jumpers on 96 nets, then 169 diodes
   GRT-0228 (edge usage 65535) while rerouting 15,607 nets: no database written

The likely cause is the tie cells. One sg13g2_tiehi drives 1,947 loads and
other tie nets about 700, and the SRAMs' bit-mask inputs sit on them
(``A_BM[0]`` has a 38 ns slew). The fix for the next run is
``repair_tie_fanout`` in the place stage, then the antenna cells beside the
SRAM pins that the closing notes recommend. Nothing was judged on
global-route parasitics.
