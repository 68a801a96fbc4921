013 Both revisions signed off, release runs
===========================================

Run 013 is ``make THREADS=8`` in a fresh clone (rel1) whose build folder
started empty. It was started on 407898a and took in two later commits; each
restart pulled the new commit into the same clone, and make rebuilt every
stage whose inputs had changed by content and kept the rest:

========= ================================================================
commit    what it changed, and what ran again
========= ================================================================
407898a   first start, ``make final views check-power-sources``: the base
          from synthesis to GDS and views (28.6 minutes)
450a0d0   routed repair and routed report read the SPEF before the SDC:
          the base's routed report, routed repair, final stage, GDS and
          views (13.3 minutes)
981e322   only documents and signoff/pending: ``RECORD=1 RELEASE=1 make
          signoff`` built the narrow revision from the base's placed
          database to GDS and views, then ran every sign-off and own
          check of both revisions (100.4 minutes)
========= ================================================================

From 407898a to 981e322 the flow's files differ only in flow/eco.tcl and
flow/report_route.tcl, and the stages that read them ran again at 450a0d0,
so the build is the one that 981e322 makes. The base's clock tree was
rebuilt from the same placed database as in run 012 and differs from it only
in the orientation of 13 cells (the tree step's mirroring optimization gave
another choice); placement, tree buffers and their positions are the same.

``flow/signoff.sh`` gave 15 steps passed and 0 failed.

Before it, the development build narrow2 ran the narrow revision from the
base's placed database (407898a) to the routed repair. There the flow's
routed report read +0.02 ns where ``signoff run --only timing`` read -0.027
ns on the same path: the report read the SDC before the SPEF, so the port
budgets' reference register was chosen on placement estimates, 0.09 ns
earlier than on the extracted wires. With the SPEF read first (450a0d0) both
read -0.03 ns before the routed repair, and after it sign-off's timing read
+0.022 ns setup and +0.042 ns hold, as the release build did.

Sign-off
--------

=============================== ======================= =======================
figure                          base                    narrow
=============================== ======================= =======================
record run (``--record``)       **SIGNOFF PASS**, 29    **SIGNOFF PASS**, 30
release run (``--release``)     **SIGNOFF PASS**, 30    **SIGNOFF PASS**, 31
                                (record 18 of 18)       (record 18 of 18)
setup, func, slow / typ / fast  +0.129 / +1.746 /       +0.022 / +1.854 /
                                +2.654 ns               +2.725 ns
hold, func, fast / typ / slow   +0.041 / +0.098 /       +0.042 / +0.087 /
                                +0.153 ns               +0.131 ns
setup, shift, slow              +3.809 ns               +4.106 ns
hold, shift, fast               +0.041 ns               +0.042 ns
clock latency, skew (sign-off)  2.214 ns, 0.587 ns      2.276 ns, 0.501 ns
                                over the registers      over the registers
clock slew at typical           75.6 ps                 68.9 ps
port registers from the mean    0.332 ns at most        0.155 ns at most
die, core                       2580.48 x 1621.62,      2476.80 x 1621.62,
                                2560.32 x 1598.94 um    2456.64 x 1598.94 um
die area                        4,184,558 um2           4,016,428 um2 (0.9598
                                                        of the base)
placed cells, cell area         55,418, 1,053,065 um2   55,611, 1,055,810 um2
                                (56.4%)                 (58.8%)
wire, vias                      3.49 m, 366,047         3.43 m, 367,316
IR drop, worst rail             0.29% (3.50 mV)         0.14% (1.62 mV)
power on the workload, typical  55.5 mW                 56.0 mW
DRC, LVS, antennas, electrical  pass                    pass
frozen (logic, pin order)       not applicable          pass
=============================== ======================= =======================

The narrow revision's frozen check counted 15,993 cells added, 15,782
removed, 53 resized and 39,275 moved against the base's database, with logic
and pin order unchanged. The record run of each revision wrote its figures
into runs/signoff.csv, and the release run of each compared them (18 of 18).

Own checks and clock script
---------------------------

Every own check passed on both builds: scan shift through all eight chains,
the four-state reset run on the synthesized and final netlists, the size
report, and each of them on its planted fault, which failed as it must (10
of 10 on each). ``make REV=narrow compare-pins`` passed (north 34, east 98,
south 35, west 56 pins; east edge at 2476.800 um against 2580.480 um), and
its run on a moved pin failed (west pin ctl_data[5] at y 811.340 against
810.920).

``make clock-report`` (extracted, slow, every sink with the SRAM clock pins):

=============================== ======================= =======================
figure                          base                    narrow
=============================== ======================= =======================
clk_core insertion              2.716 ns                2.725 ns
clk_core skew                   0.665 ns                0.541 ns
SRAM clock pins                 2.051 to 2.414 ns       2.185 to 2.449 ns
registers, 1% and 99%           2.152, 2.645 ns         2.245, 2.674 ns
clk_radio insertion, skew       0.367, 0.018 ns         0.372, 0.010 ns
=============================== ======================= =======================

Narrow flow
-----------

The narrow floorplan removed the base's 5,185 placement buffers and
unplaced its 35,799 remaining cells; ``narrow_pins`` found the same 35,799
cells and 36,591 nets as in the base's stitched netlist. Global route had no
overflow (22.25% of the capacity used, base 21.30%). The routed repair
rerouted 18 nets, and detailed route ended with 0 violations. The flow's
routed report read setup +0.02 ns and hold +0.04 ns at the corners it times,
as sign-off did (+0.022 ns, +0.042 ns): since 450a0d0 both read the SPEF
before the constraints, so the port budgets stand on the same reference
register. In run 012 the narrow flow read +0.05 ns where sign-off read
-0.077 ns.

Views
-----

``make views`` wrote all twelve views of each revision. The Liberty models'
clk_core figures and the constraint files' reference registers are in
doc/integration.rst. srch_ready arrives before its clock-to-output arc by up
to 0.296 / 0.480 / 0.813 ns (base, fast / typical / slow) and 0.334 / 0.552 /
0.950 ns (narrow).

The layout pictures runs/cpc_rx_routed.png and runs/cpc_rx_narrow_routed.png
were made from this build's GDS with ``make picture`` and ``make REV=narrow
picture``.
