016 Spare islands, first layout
===============================

Run 016 is the development build of the spare-cell islands (build folder
s1, ``make final`` and ``make REV=narrow final`` at 8 threads), started from
run 015's synthesized, floorplanned and globally placed databases, which its
inputs left unchanged. It used the first island layout of afa15b2: 14 cells
an island (one flop, one mux), packed in three rows at its site and left
movable for detailed placement, which fixed them after legalization.

The tree step stopped on it
---------------------------

The first start stopped in the tree step of both revisions:

::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_000_inv_0
    Error: cts.tcl, 90 ODB-0370

flow/gate_clock.tcl removes tree buffers that a gate move leaves without
loads, and took every buffer or inverter with an open output for one. A
spare inverter has an open output by design and is dont_touch. The cleanup
now passes over dont_touch cells (afa15b2). The restart ran through.

Results
-------

The islands came through detailed placement and the tree with their ties,
dont_touch and fixed places intact (flow/spare_check.py on both tree
databases), and optimize_mirroring changed no spare cell (0 of 1,316 in an
earlier start of this build, before and after the mirroring stage).

==================================== =================== ===================
figure                               base                narrow
==================================== =================== ===================
islands, spare cells                 95, 1,330           85, 1,190
setup after the routed repair (flow) +0.05 ns            +0.10 ns
hold after the routed repair (flow)  +0.04 ns            +0.05 ns
nets routed again by the repair      31                  2
skew over every clk_core sink        0.660 ns            0.558 ns
                                     (``clock_report``)
insertion at the latest sink         2.704 ns            2.761 ns
==================================== =================== ===================

The flow's figures are its own routed report on the extracted parasitics
(flow/report_route.tcl), not sign-off's. At +0.03 ns of setup margin the
routed repair of release 1.0 had left the narrow revision at +0.036 ns and
sign-off read +0.022 ns once the repaired nets were routed again. With the
margin at +0.08 ns (6038fa2) the narrow revision came out of routing at
+0.10 ns and the repair had only 2 nets to route again.

The base's skew is set by its earliest sinks, the window RAMs' clock pins
(the earliest, engine 1's A_CLK, at 2.044 ns), which hang 0.3 ns ahead of
their own registers by design, and its latest registers, in u_finger_sched
at the east side (2.704 ns). The registers alone spread from 2.188 to
2.643 ns between the first and the 99th percentile.

Sign-off of the narrow revision
-------------------------------

``signoff run signoff/cpc_rx_narrow.toml --only
structure,equiv,gatesim,electrical,placement,routing,lvs,crossings`` on this
build:

::

    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  crossings    6 of 6 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 232 s
    FAIL  electrical   17 of 19 items passed, 560 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_chan_est.est_data[0]$_DFFE_PN0P_/Q 309.2 fF (at most 300)
    PASS  routing      6 of 6 items passed, 696 s
    PASS  lvs          11 of 11 items passed, 1174 s
    PASS  gatesim      24 of 24 items passed, 1330 s

The spare cells pass structure, equivalence, gate simulation and LVS with
no entry: their
outputs are open, their inputs tied, and the spare flops feed nothing.

The capacitance miss is not a spare cell. The estimate-bus register
est_data[0] was placed at (1424, 639) um, in the middle, because it also
feeds logic there, and it drove 1.12 mm of wire to its port buffer at the
east edge. The repair at global route saw it under the limit on its
estimate, and the routed repair buffers only slew misses. The routed repair
now also buffers the far loads of each net over its capacitance limit
(flow/cap_buffers.tcl, 0cb578a), a third of the way out to them. On this
net it put the buffer at (1778, 665) um, in front of the port buffer alone.

The review of the spare plan
----------------------------

The spare plan was reviewed on this build's placed databases. Its findings
are rows S1 to S9 of doc/design_review.rst. Two were serious: the scan
shift check counted the 95 spare flops as scan flops on no chain, and one
flop an island left a two-bit register out of reach for 17% of the logic
cells. The island layout that followed (da90e04) holds two flops and two
muxes in 17 cells, ties every input at its gate's non-controlling value,
fixes each island when it is laid, and keeps islands 40 um apart. It gave 90
islands on the base and 83 on the narrow revision, and passed the tree step
on the base (+0.03 ns setup and +0.05 ns hold on placement estimates) and
the scan shift check on a netlist of that database (8,581 of 8,581 scan
flops on chains, 180 spare flops apart). Run 017 builds it.

Not run on this build: the timing, power, drop and DRC checks of sign-off,
and the base's sign-off.
