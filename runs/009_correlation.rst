009 Parasitics of the flow against sign-off
===========================================

Run 008d's database (d3f3aa1) had been repaired on one nominal SPEF, read
for both corners. Sign-off's parasitics step (``signoff help timing``,
corners and parasitics) extracts once with the kit's rules and the
technology LEF's cut resistances, then writes the slow corner's SPEF with
``*C_UNIT 1.12 PF`` and the fast corner's with ``*C_UNIT 0.88 PF``, so every
wire capacitance is 12% higher at slow and 12% lower at fast. The flow's
extraction therefore read 12% less capacitance at slow, and the routed
repair left -0.083 ns that it timed at +0.29 ns.

``flow/extract.tcl`` now writes ``PREFIX_slow.spef``, ``PREFIX_typ.spef``
and ``PREFIX_fast.spef`` from one extraction with those scales, and every
routed stage reads them with ``read_spef -corner``. On run 008d's final
database (``flow/report_route.tcl``):

================================= =========== =========== ===========
figure                            flow before flow now    sign-off
================================= =========== =========== ===========
setup WNS, slow                   +0.29 ns    -0.0827 ns  -0.082669 ns
setup TNS, slow                   \-          -0.1255 ns  -0.1255 ns
hold WNS, fast                    \-          +0.0565 ns  +0.0565 ns
worst slew, slow (_33963_/B1)     \-          4.863 ns    4.863 ns
worst slew, fast (table_1 A_DIN)  \-          0.461 ns    0.4609 ns
================================= =========== =========== ===========

The flow's routed figures now equal sign-off's to the reported digit.

Estimates before routing used the platform's layer RC, fitted on other
designs. ``flow/layer_rc_table.tcl`` writes each routed signal net's length
per layer beside its extracted resistance and capacitance, and
``flow/fit_layer_rc.py`` fits per-layer values by least squares over the
23,860 signal nets longer than 20 um (``make layer-rc`` regenerates
``flow/settings/layer_rc.tcl``). Against the platform's values:

========= ======================== ========================
layer     platform R, C (per um)   fitted R, C (per um)
========= ======================== ========================
Metal1    8.55 ohm, 0.000 fF       0.69 ohm, 0.116 fF
Metal2    2.54 ohm, 0.169 fF       0.44 ohm, 0.150 fF
Metal3    1.54 ohm, 0.183 fF       0.44 ohm, 0.149 fF
Metal4    0.63 ohm, 0.166 fF       0.43 ohm, 0.139 fF
Metal5    0.68 ohm, 0.086 fF       0.44 ohm, 0.174 fF
========= ======================== ========================

The fitted resistances are the LEF's sheet resistances over the 0.2 um
minimum width, and the cut resistance comes out at 20.0 ohm, the LEF's.
The fit's total capacitance is within 2% of the extraction's, with a median
error of 11% on a single net. Placement and global-route estimates now use
these values, weighted by this design's routed layer mix for the wire
estimate before routing, and scaled by 1.12 and 0.88 at slow and fast. The
repair margins are then sized from the drift measured between global route,
detailed route and sign-off in run 010.
