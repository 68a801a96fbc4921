020 Release 1.2
===============

Release 1.2 adds tpc_hold to release 1.1 in metal and via masks alone
(doc/plan.rst, Release 1.2). The stage was developed on copies of run 019's
final databases in a development build (s3, 8 threads), then run 020 built
everything from a fresh clone.

Development: the route of the changed nets
------------------------------------------

The first plan routed every net that gained or lost a pin again, whole, on
Metal1 to Metal3. The review (doc/design_review.rst, E2 and E3) showed that
this drops the Metal4 and Metal5 wires of ctl_data[8]'s net, of tpc_step[4],
of detected and, on the narrow revision, of tpc_data[3]'s output net. So a
net that gives up a pin now only loses the stub to it (flow/wire_edit.py),
and a net that gains a pin keeps its wire and gets a branch. In the scratch
copy, where every other net is held as fixed special wires, the branch is a
net of its own from the new pin to the old wire. Three ways of making that
branch were tried on the base:

1. The branch took the new pin and the net's nearest existing pin. The
   detailed router could not reach that pin without touching the net's own
   via on it, which in the scratch copy belongs to another net:

   ::

       [INFO DRT-0195] Start 31st guides tiles iteration.
       [INFO DRT-0199]   Number of violations = 35.
       ...
       violation type: Short
           srcs: net:net15297 net:eco_branch_8

   The run was stopped in its 62nd iteration.

2. The branch owned the net's held wire, as special wires of its own. The
   routers then routed no branch at all, since they skip a net that has
   special wires (``eco_branch_0 SIGNAL NOWIRE``).

3. The branch has a pin of its own made of the net's metal on Metal1 to
   Metal3 within 10 um of the nearest shape to the new pin, and the rest of
   the net is held. Every branch was routed. The violations left were
   against held nets beside the spare cells' pins (the islands' own tie nets
   and two neighbours), so a held net in the way that lies on Metal1 to
   Metal3 alone is routed again in a second round. Both revisions then
   routed with no violation left in two rounds.

A sign-off run of that base database failed one check:

::

    FAIL  routing      5 of 6 items passed, 369 s
            fail rules/Min_Area/Metal2: 2 in .../routing/violations.txt:
            u_sir_tpc.filtered_noise[6] at 1582.560 220.920 um,
            u_sir_tpc.g_noise[8].noise_value[14] at 1428.480 291.900 um

The cut had left a Via2 whose Metal2 pad led nowhere once the Via1 below
it had gone with the stub. A via with a pad that touches nothing is now
cut too. On the narrow revision the same rule removed a Via2 that sat on
the trunk of tpc_data[3]'s output net right above the tpc_data[2] buffer's
pin, which the new net could not reach past it.

The narrow revision then left a cut spacing violation between the new
bit 3 net and _17101_ at tpc_data[3]'s data pin, where the old net's
remaining via stood next to the only access point. A branch's own net that
stands in the way is now routed whole in the next round, where it lies on
Metal1 to Metal3 alone.

A sign-off run of the narrow database then failed its parasitics check:

::

    FAIL  parasitics   0 of 3 items passed, 144 s
            fail slow_1p08V_125C: 2 of 56320 loaded nets have no or partial
            parasitics (unrouted or open?): net22212, u_sir_tpc.detected

The router had ended those two branches inside a patch and a via pad of
their nets, off any point of the old wire, and extraction joins a wire's
paths only at shared points. The splice now adds a short path from such an
end to the nearest point of the net in line with it, laid within metal that
is there already. With it the parasitics check passed on the narrow
revision. The base's sign-off run of the earlier database passed every
check that it reached, DRC, LVS, equivalence, frozen and slack included.

Fanout limit
~~~~~~~~~~~~

Review row E1 found the nets next to tpc_data[3] full. The stage takes each
new load from the nearest net of the same signal with room, and stops
otherwise. With the limit set to 6 in a scratch copy of the settings it
stopped as it should:

::

    eco: FAIL no net of tpc_step[4] has room for 1 more loads within the fanout limit of 6

Mask comparison
~~~~~~~~~~~~~~~

``make masks-fault`` compares release 1.1's base and narrow GDS, which
differ in their cells, and the comparison fails as it should:

::

    masks: FAIL front-end layers differ: Activ.drawing 1/0, Activ.filler 1/22,
    GatPoly.drawing 5/0, ...

Run 020: release 1.2
--------------------

Run 020 is ``RECORD=1 RELEASE=1 make signoff`` in a fresh clone (rel7) of
7daeda6, whose build folder started empty. It built both revisions of
release 1.1 and checked their final databases against run 019's digests:

::

    == release_1_1
    build/cpc_rx/6_final.odb: OK
    build/cpc_rx/6_final.def: OK
    build/cpc_rx/6_final.v: OK
    build/cpc_rx_narrow/6_final.odb: OK
    build/cpc_rx_narrow/6_final.def: OK
    build/cpc_rx_narrow/6_final.v: OK

So release 1.1 still builds byte for byte after the changes to its flow
since f839d98: the one report reader of the slew and capacitance buffers
(flow/check_report.tcl), the mirroring without its second global_connect
and with one make recipe, and the final files in flow/final_files.tcl. The
development build had shown the same for each change on its own.

The change
~~~~~~~~~~

=============== ================================= ==================================
                base                              narrow
=============== ================================= ==================================
hold flop       spare_008_flop_1, 94.1 um from    spare_014_flop_1, 60.1 um from
                the restart target registers      the restart target registers
gates, bit 2    island 011, 58.6 um from          island 010, 82.3 um from
flop            tpc_data[3]: nor2_0, nand2_0,     tpc_data[3]: nor2_0, nand2_0,
                inv_1, or2_0, and2_0, mux2_1,     inv_0, or2_0, and2_0, mux2_1,
                flop_1                            flop_0
new nets        8, 610 um                         8, 774 um
branches        12 nets, 892 um                   12 nets, 751 um
stubs cut       10 nets                           10 nets
routed again    _17101_, _18100_, net13931 and    _17101_ and four tie nets of
(in the way)    four tie nets of island 011,      islands 010 and 014, 221 um
                438 um
route rounds    2 (17 violations left by the      2 (17, then none)
                first, then one between a branch
                and its own net)
wire in all     1,939 um on Metal1 to Metal3      1,746 um on Metal1 to Metal3
=============== ================================= ==================================

build/cpc_rx_eco/reports/eco_cells.csv and eco_wires.txt list each cell
and each net with its wire by layer. The hold flop takes the restart
target's gated clock leaf, the bit 2 flop another leaf of the core clock
tree with room (clknet_leaf_413 on the base, 432 on the narrow revision),
since tpc_data[3]'s own leaf drives 8 loads.

Frozen check and masks
~~~~~~~~~~~~~~~~~~~~~~

The frozen check of both configurations passed its 12 items: base layers,
pins, pin order, outline, and Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 unchanged. Its figures are 0 cells added,
removed, resized or moved, and 30 nets rerouted on the base (28 on the
narrow revision). The per-layer XOR of release 1.1's and 1.2's GDS
(``make masks``, KLayout) gave:

=============== ============================= =============================
layer           base                          narrow
=============== ============================= =============================
Metal1          11 polygons, 6.2 um2          11 polygons, 16.5 um2
Metal1 fill     7 polygons, 70 um2            9 polygons, 90 um2
Via1            31 polygons, 1.0 um2          37 polygons, 1.2 um2
Metal2          141 polygons, 237.7 um2       115 polygons, 197.8 um2
Metal2 fill     2 polygons, 20 um2            9 polygons, 90 um2
Via2            145 polygons, 5.2 um2         112 polygons, 4.0 um2
Metal3          71 polygons, 186.3 um2        56 polygons, 148.0 um2
Metal3 fill     4 polygons, 40 um2            none
=============== ============================= =============================

The other layer and datatype pairs (34 on the base, 35 on the narrow
revision), every front-end layer and Metal4 and up among them, show no
difference. The masks that change are Metal1, Via1, Metal2, Via2 and
Metal3.

New paths
~~~~~~~~~

``make eco-paths`` on the views' parasitics, worst slack through each cell
taken, setup at the slow corner and hold at the fast corner, mode func:

==================== ===================== =====================
cell, role           base (ns)             narrow (ns)
==================== ===================== =====================
nor2, no burst       +5.721 / +0.406       +5.745 / +0.422
nand2, not hold      +5.721 / +0.292       +5.745 / +0.249
inv, not loading     +5.905 / +0.513       +6.203 / +0.404
or2, keep bit 3      +5.721 / +0.292       +5.745 / +0.249
and2, bit 3 next     +0.688 / +0.292       +1.007 / +0.249
mux2, bit 2 next     +0.694 / +0.323       +1.007 / +0.354
bit 2 flop, Q        +2.998 / +0.202       +2.781 / +0.252
hold flop, Q         +6.285 / +0.238       +6.480 / +0.219
hold flop, D         +2.568 / +0.496       +2.966 / +0.271
==================== ===================== =====================

The tightest new path is tpc_data[3]'s old next state through the AND,
+0.688 ns on the base against 1.10 ns before the change. Both revisions'
worst paths are those of release 1.1 (the ctl_valid input into
u_ctl_decode.u_word_gate_3 on the base, +0.047 ns on the view parasitics).

Clock
~~~~~

``make clock-report`` over every clk_core sink, the two new flops among
them:

::

    base:   clock clk_core: 8543 sinks (15 SRAM clock pins), insertion 2.655 ns
            clock clk_core: skew 0.623 ns, earliest 2.032 ns at u_burst_track.energy[145]
    narrow: clock clk_core: 8543 sinks (15 SRAM clock pins), insertion 2.776 ns
            clock clk_core: skew 0.555 ns, earliest 2.221 ns

Release 1.1 had 8,541 sinks and the same insertion and skew.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

=============================== ======================= =======================
figure                          base (cpc_rx_eco)       narrow (cpc_rx_narrow_eco)
=============================== ======================= =======================
record run (``--record``)       **SIGNOFF PASS**, 31    **SIGNOFF PASS**, 30
release run (``--release``)     **SIGNOFF PASS**, 32    **SIGNOFF PASS**, 31
record figures                  18 of 18                18 of 18
setup, func, slow / typ / fast  +0.048 / +1.69 /        +0.127 / +1.74 /
                                +2.64 ns                +2.66 ns
hold, func, fast / typ / slow   +0.040 / +0.072 /       +0.043 / +0.077 /
                                +0.131 ns               +0.109 ns
setup, shift, slow              +3.59 ns                +3.98 ns
faults of the new logic         11 of 11 fail the bench not listed (the same RTL)
equivalence                     8,583 registers, 116    the same
                                outputs proved
static drop, power (typical)    0.29%, 55.52 mW         0.21%, 56.14 mW
DRC, LVS, antennas              clean                   clean
=============================== ======================= =======================

Both revisions passed all 20 own checks, the new run with the reset
synchronizers bypassed and its planted fault among them. The scan shift
simulation traced ``chains 55 1220 1218 1218 1218 1218 1218 1218; 8583 of
8583 scan flops on chains``. The spare check passed with the cells taken
listed apart:

::

    base:   8 cells taken from 2 islands (spare_008_flop_1 spare_011_and2_0 ...);
            farthest logic cell 172.4 um from an untouched island
    narrow: 8 cells taken from 2 islands (spare_010_and2_0 ... spare_014_flop_1);
            farthest logic cell 166.6 um from an untouched island

flow/signoff.sh ended with ``signoff steps: 24 passed, 0 failed``. Run 020
took 2 h 32 min, of which the two builds of release 1.1 took about 50
minutes and the metal change about 5 minutes a revision.

Not checked in run 020: release 1.1 was not signed off again (its
databases match run 019's, which was), and the narrow pin comparison was
not repeated, since the frozen check holds the 1.2 pins to 1.1's.
