cpc_rx integration notes
========================

cpc_rx is one hard block of the channel-element chip, placed three times,
once per sector. It comes in three revisions of the same frozen netlist. The
base revision is the outline of record, the narrow revision gives a strip of
the east side to the E-DCH demodulator, and the compact revision fits a chip
that carries the three sectors' blocks in less area. Each is handed over as
the views that ``make views`` writes from its routed database.

Release 1.7 (671d4b2, run 034, runs/034_release.rst) takes
back the old count's detections and code-state marks at a realignment that
moves the period counter (Release 1.7 below), and rebuilds the three
revisions from synthesis. All three are signed off in run 034 and meet
every target of the specification, the skew over every clock sink
included. Release 1.6 (d27c6e8, run 032) restarted the per-group sums and
cleared the detections at such a move, release 1.5 (de1b718, run 031)
mended four faults seen at the ports, release 1.4
(af44cb0, run 026) added the compact revision, release 1.3 added clock
gates (Release 1.3 below), release 1.2 (7daeda6, run 020) tpc_hold in
metal, release 1.1 (f839d98, run 019) islands of spare cells, and release
1.0 (7b2cd64, run 015) had none. Figures below name their run. Those of runs
022 and 026 belong to the RTL of releases 1.3 and 1.4, the Release 1.6
section gives run 032's and the Release 1.7 section run 034's.

Views
-----

``make views`` writes into ``build/cpc_rx/views/``, ``make views
REV=narrow`` into ``build/cpc_rx_narrow/views/`` and ``make views
REV=compact`` into ``build/cpc_rx_compact/views/``, with the same file
names. None of them is committed.

======================== ====================================================================
file                     contents
======================== ====================================================================
cpc_rx.gds               the filled GDS of the final database, nothing on TopMetal2
cpc_rx.lef               abstract, the whole outline an obstruction on Metal1 to TopMetal1
cpc_rx.v                 final netlist, fillers left out
cpc_rx_pins.csv          one row per pin: name, edge, layer, x, y, width, height in um
cpc_rx_slow.spef         OpenRCX extraction with the kit's rules, capacitance x 1.12 (max RC)
cpc_rx_typ.spef          the same extraction at nominal capacitance
cpc_rx_fast.spef         the same extraction, capacitance x 0.88 (min RC)
cpc_rx_slow.lib          timing model, 1.08 V and 125 C, on the slow SPEF
cpc_rx_typ.lib           timing model, 1.2 V and 25 C, on the typical SPEF
cpc_rx_fast.lib          timing model, 1.32 V and -40 C (SRAMs -55 C), on the fast SPEF
cpc_rx_func.sdc          functional constraints, standalone
cpc_rx_shift.sdc         scan shift constraints, standalone
======================== ====================================================================

The three SPEF files are one extraction whose unit line carries each
corner's capacitance scale. Timed on them, the functional mode gives exactly
the slack that sign-off gave (run 009 shows it on run 008d's database).

Outline and pins
----------------

================= ====================== ============ =================================
revision          die (um)               area (um2)   east edge
================= ====================== ============ =================================
base              2580.48 x 1621.62      4,184,558    x 2580.48
narrow            2476.80 x 1621.62      4,016,428    x 2476.80, 216 sites (103.68 um) in
================= ====================== ============ =================================

Both have their origin at the southwest corner. The height and the west and
south edges are the same in both revisions.

Every signal pin is a 0.2 x 0.8 um shape at the edge, on Metal2 on the north
and south edges and on Metal3 on the east and west edges. In the pin file, x
and y are the pin shape's lower-left corner. The positions below are those of
the base:

===================================== ===== ====== ==================== ========================
pins                                  edge  layer  position (um)        budget outside the block
===================================== ===== ====== ==================== ========================
clk_core                              west  Metal3 y 11.24              \-
rst_core_n, rst_radio_n, clk_radio    west  Metal3 y 765.56 to 768.92   asynchronous
smp_valid, smp_sync, smp_data         west  Metal3 y 770.60 to 799.16   13 ns in (clk_radio)
ctl_valid, ctl_data, ctl_ready        west  Metal3 y 800.84 to 856.28   3.7 ns in and out
srch_valid, srch_data, srch_ready     north Metal2 x 1558.94 to 1622.30 3.3 ns in and out
scan_en, test_mode, scan_in, scan_out south Metal2 x 765.98 to 798.62   a quarter of the period
tpc_valid, tpc_data                   south Metal2 x 1591.58 to 1622.30 4.1 ns out
est_ready, est_valid, est_data        east  Metal3 y 728.18 to 891.14   2.9 ns in and out
===================================== ===== ====== ==================== ========================

The budgets are the delays that the block's SDC sets outside the block,
counted from the mean clock arrival at the block's registers. Every input is
assumed to be driven by the equivalent of sg13g2_buf_4 and every output to
see 20 fF. srch_data[20:10] are not read, as the interface specification
allows. ``flow/compare_pins.py`` compares the pin files of the two revisions.

Clocks
------

clk_core enters at the pin in the southwest corner, and clk_radio on the west
edge beside the resets. clk_radio must be derived from the same reference as
clk_core, at exactly a quarter of its frequency, with any phase.

The block's port budgets count from the mean arrival of the clock at its
registers, so the top should balance its own registers on a path to or from
cpc_rx against the block's pin plus that arrival. The timing models also give
the earliest and latest sink of each clock as min_clock_tree_path and
max_clock_tree_path. The SRAM clock pins are meant to lead their registers
(doc/plan.rst, Clock tree), but in run 022 the earliest clk_core sink of
both revisions is a register.

=================================== ========== ========== ==========
clk_core, base (run 022 views)      slow       typical    fast
=================================== ========== ========== ==========
mean register arrival               2.302 ns   1.511 ns   1.057 ns
earliest sink in the model, rising  2.030 ns   1.280 ns   0.836 ns
latest sink in the model, rising    2.635 ns   1.749 ns   1.255 ns
clk_core pin capacitance            0.0184 pF  0.0193 pF  0.0203 pF
=================================== ========== ========== ==========

=================================== ========== ========== ==========
clk_core, narrow (run 022 views)    slow       typical    fast
=================================== ========== ========== ==========
mean register arrival               2.162 ns   1.420 ns   0.993 ns
earliest sink in the model, rising  1.849 ns   1.184 ns   0.818 ns
latest sink in the model, rising    2.454 ns   1.625 ns   1.148 ns
clk_core pin capacitance            0.0184 pF  0.0193 pF  0.0203 pF
=================================== ========== ========== ==========

The mean arrival is taken as sign-off takes it, behind an sg13g2_buf_4 at the
pin and midway between the early and late 5% derates. The model's figures
start from an ideal edge at the pin and carry no derate. The pin
capacitance is the rising input capacitance of clkroot_clk_core, an
sg13g2_buf_16, plus about 2 fF of wire at each corner's scale, the same in
both revisions. An sg13g2_buf_4 driving the pin adds about 0.05 ns to every
sink at the slow corner (0.03 ns at typical, 0.02 ns at fast), so the top's
own driver moves the balance point only a little. clk_radio reaches its 55
registers at 0.337, 0.215 and 0.146 ns on the base and 0.366, 0.232 and
0.156 ns on the narrow revision.

In run 022 the clock report gave 2.823 ns for the latest clk_core sink of
the base at the slow corner on extracted parasitics, with a skew of 0.636 ns
over every sink, SRAM clock pins included (from 2.215 ns), and sign-off
measured 0.606 ns over the registers. On the narrow revision the same
script gave 2.633 ns and 0.634 ns (SRAM clock pins from 2.079 ns), and
sign-off 0.604 ns over the registers. The tree stage puts buffers in front
of an SRAM clock pin that would arrive more than 0.5 ns before the latest
register (doc/plan.rst, Clock tree). Routed, the earliest SRAM clock pin
leads the latest register by 0.608 ns on the base and 0.554 ns on the
narrow revision.

Timing models
-------------

Each model is written by OpenSTA's write_timing_model in a session of its
own, with only that corner's libraries and SPEF loaded. With several corners
loaded, the fast model would get the slow corner's clock-to-output and hide
hold misses at the top. The models are made from the functional constraints
as written (cpc_rx_func.sdc), with scan_en and test_mode held low.

A model carries:

* a setup and a hold value from each timed input to its clock pin, the worst
  over the input's paths, with the block's own clock latency inside it,
* a clock-to-output arc for each output, as a table over the load at the pin,
* the earliest and latest sink of each clock (see Clocks),
* the capacitance of each pin, the block's own wire included.

The models carry no driving cell. write_timing_model would count the
sg13g2_buf_4 of the SDC into every arc, clk_core's included, and the top
times its own drivers, so the models are made with an ideal edge at every
input. Port delays, output loads, the 5% derates and the clock uncertainty
are left out too. The top's own cell derate applies to the model's arcs as to
any cell.

No path runs from an input to an output without a register. scan_en and
test_mode have no arcs, because the models are of the functional mode. The
scan inputs keep the setup and hold of the scan flops' test inputs, and the
reset pins only a setup value, from their recovery checks. Scan shift at the
top is timed with cpc_rx_shift.sdc on the netlist and the SPEF. VDD and VSS
appear in the models as pins without arcs.

A clock-to-output arc holds the latest arrival at the output. Every output
but srch_ready has a single path from its register, so its arc is exact.
srch_ready is reached on several paths, and arrives up to 0.620 ns before
its arc at the fast corner on the base (0.962 ns at typical and 1.569 ns at
slow), and 0.256, 0.429 and 0.745 ns on the narrow revision (run 022 views).
A hold check at the top against srch_ready must allow for that, or be timed
flat.
``make views`` prints this figure for every such output.

Constraints
-----------

cpc_rx_func.sdc and cpc_rx_shift.sdc are the committed mode constraints as
OpenSTA writes them back with write_sdc. They are read on the final database
with the clock tree built and the SPEF of all three corners loaded, so every
number is resolved and the files read without the sign-off command's helper.
Each port budget is written against a reference register with
``-reference_pin``. The helper chooses that register once, as the one nearest
the clock's mean arrival over all three corners together.

The files are corner independent. Their delays are the same at every corner,
and the reference register's own arrival is timed at whichever corner reads
the file. The chosen registers lie within 2 ps of the mean at every corner
on the base and within 3 ps on the narrow revision (run 022 views), so port
slack read with these files can differ from
sign-off's, which picks its register corner by corner, by at most that. The
register names belong to one netlist, so each revision has its own pair of
files. write_sdc keeps no comments, so the reason for each exception is found
in the committed files under constraints/.

``make views`` checks each file by reading it in a fresh session without the
helper, where any warning fails it, and by timing it at all three corners.
The worst and total slack of each corner and the slack at every port must
agree within 0.5 ps with the session that wrote it. A file with a misspelt
pin, a dropped reference pin or a leftover ``source`` line failed this check.

Resets
------

rst_core_n and rst_radio_n are asynchronous and active low. Each must be held
low for at least eight radio cycles (260.4 ns, 32 core cycles), which covers
both reset synchronizers and the radio side's sample pairing. The release is
synchronized inside the block, and the path from each pin is bounded by one
core period (8.1 ns) with no hold check. After a core reset the block clears
its SRAMs for 256 cycles, during which ctl_ready and srch_ready stay low.

Test
----

================ ============ ============== ===========================
chain            clock        scan flops     ports
================ ============ ============== ===========================
0                clk_radio    55             scan_in[0], scan_out[0]
1 and 4          clk_core     1,219 each     scan_in[n], scan_out[n]
2, 3 and 5 to 7  clk_core     1,218 each     scan_in[n], scan_out[n]
================ ============ ============== ===========================

In scan shift both clocks run at 25 MHz with scan_en and test_mode high, and
no chain mixes clocks. test_mode bypasses the reset synchronizers, so the
resets are driven from their pins during test. In functional use scan_en and
test_mode must be held low. Every chain flushes in simulation (``make
own-checks``, runs 012, 013, 019, 020 and 022, both revisions). Release 1.2
had 1,220 flops on chain 1, two of them spare flops that the tpc_hold change
took, and 1,218 on each other clk_core chain. Spare flops are on no chain.

Spare cells
-----------

Both revisions carry islands of spare cells for a change in metal alone.
doc/plan.rst gives the contents of an island and how the islands are laid
out. runs/spare_islands_base.csv and runs/spare_islands_narrow.csv list
every island with its middle and its cells, written by ``make spare-check``
(flow/spare_check.py) from each final database. The two revisions lay their
islands on their own placements, so an island of one revision has no twin
of the same number in the other: a fix made in both picks its islands in
each from that revision's list.

Every spare cell is named ``spare_NNN_FUNCTION_K``, where NNN is the island
(counted from south to north, then west to east), FUNCTION one of ``inv``,
``buf``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``, ``aoi21``,
``mux2``, ``flop``, ``tielow`` and ``tiehigh``, and K the count within the
island. The tie nets are ``spare_NNN_low_K`` and ``spare_NNN_high_0``. A
later [frozen] table can name the cells a fix takes by these names.

A metal-only fix on the final database keeps every cell where it stands:

1. Pick the island nearest the logic to be changed from the list.
2. Clear dont_touch on each spare cell taken and on its tie net. The cells
   and their tie nets are dont_touch so that no repair step moves or uses
   them. The flops are not, because the tree builder stops on a dont_touch
   register.
3. Disconnect the inputs that the fix needs from the tie net and connect
   them to the design nets, then connect the output. A gate's tied inputs
   are at the value that does not control it (the NAND, AND and the AOI's
   A1 and A2 high, the rest low), so an unused input can stay on its tie.
   A tie cell then drives fewer loads than before, never more.
4. A spare flop takes its clock from a clock-tree leaf net with a free
   load (a leaf drives at most 8) and its reset from the unit's reset net.
   Its scan enable and scan input stay tied low, so it joins no chain unless
   the fix also stitches it in metal, and the scan checks then count it on
   its chain.
5. Destroy the wires of every net whose pins changed, route them again
   incrementally, and keep the base layers, fill included, as they are.

The islands take no part in the views' timing, since their outputs are
open. The final netlist (cpc_rx.v) contains them.

Release 1.7: state of the old count at a move
---------------------------------------------

Release 1.7 changes two behaviours at the ports, stated in
doc/interface.rst. Pins, budgets, clocks, modes and views are as in release
1.6. A realignment that moves the period counter now also takes back a
detection whose block 31 ended a few cycles before the move, so a user
detected just then is not continued in the new count. A code state that the
controller writes in a period that a move cuts short before the sweep
reaches the user is swept on in the new count's first period, as any other
state, instead of being kept as written.

Run 034's figures, from sign-off's record runs and the own clock report:

============================== ========== ========== ==========
figure                         base       narrow     compact
============================== ========== ========== ==========
setup, func slow (ns)          +0.037     +0.091     +0.144
hold, func fast (ns)           +0.045     +0.047     +0.037
insertion, every sink (ns)     2.621      2.606      2.743
skew, every sink (ns)          0.589      0.587      0.642
skew, registers (ns)           0.560      0.537      0.612
port-register skew (ns)        0.366      0.278      0.322
static drop, worst rail        0.20%      0.14%      0.08%
power on the workload (mW)     43.07      43.72      38.70
logic cells                    34,375     34,375     34,375
flops                          8,803      8,803      8,803
============================== ========== ========== ==========

The scan chains hold 55 + 1,250 x 5 + 1,249 x 2 flops in each revision.

Release 1.6: sums across a realignment
--------------------------------------

Release 1.6 changes one behaviour at the ports, stated in
doc/interface.rst. Pins, budgets, clocks, modes and views are as in release
1.5. A realignment that moves the period counter, after a slip or a radio
reset, restarts the pilot energy, tracking sums and noise of every group,
and clears every user's detection. A user whose slot the move interrupts
therefore gets its next detection, TPC command and path moves from the
blocks it gives in the new count alone, and a decision before its next
block 31 finds no detection.

Run 032's figures, from sign-off's record runs and the own clock report:

============================== ========== ========== ==========
figure                         base       narrow     compact
============================== ========== ========== ==========
setup, func slow (ns)          +0.070     +0.066     +0.113
hold, func fast (ns)           +0.040     +0.041     +0.039
insertion, every sink (ns)     2.729      2.534      2.721
skew, every sink (ns)          0.679      0.539      0.565
skew, registers (ns)           0.647      0.513      0.538
port-register skew (ns)        0.374      0.230      0.297
static drop, worst rail        0.19%      0.10%      0.13%
power on the workload (mW)     43.21      43.15      38.95
logic cells                    34,350     34,350     34,350
flops                          8,799      8,799      8,799
============================== ========== ========== ==========

The scan chains hold 55 + 1,250 + 1,249 x 6 flops in each revision.

Release 1.5: four faults mended
-------------------------------

Release 1.5 mends four faults of release 1.4 that showed at the ports
(doc/design_review.rst, V1 to V9). Pins, budgets, clocks, modes and views
are as in release 1.4. Three behaviours change at the ports, each stated in
doc/interface.rst:

* A status request holds ctl_ready low until its status word has left on
  the estimate bus, so the queue never holds two status words. Within the
  hold-off allowance that is at most 106 cycles after the request's header.
  A controller that sends status requests back to back therefore sees them
  taken one at a time.
* Pilot energy, tracking sums, noise and the combined-symbol sums restart at
  their block even when that block gives no result. A slot or symbol that
  begins without results, after a code-state write for a later block or
  after a refill, carries nothing of the one before.
* A user whose frame offset is rewritten while it holds a group keeps that
  one group, and its words come once.

Run 031 signed off release 1.5 with the compact's skew over every sink at
0.720 ns, over the 0.7 ns of the specification (runs/027_release.rst).

Release 1.3: power
------------------

Release 1.3 keeps the function, the pins and the ports' behaviour of
release 1.2 cycle for cycle, which the locked bench checks on the RTL and on
both final netlists. tpc_hold (parameter register 1, bit 8) is as in release
1.2 (doc/interface.rst, SIR and TPC). No change is seen at the ports: the
pin files, budgets, clocks and modes are the same, and only the figures
below move.

Clock gates now hold 38 more groups of registers, 1,498 flops in the
scheduler, burst detection, SIR and TPC, the estimator and the window
writer. Each gate's SCE is scan_en, so scan shift clocks every flop, and in
capture mode the gates follow their functional enables. The scan chains
hold the same 8,583 flops in both revisions (Test).

A buffer beside the clk_core pin (clkroot_clk_core) now drives the block's
whole tree, so the pin sees one sg13g2_buf_16 input and a short wire (Clocks).

Power
-----

Sign-off's power on the workload at the typical corner, from run 022's
record runs for release 1.3 and from run 020 for release 1.2:

================ =========== =========== =========== ===========
mW               base 1.2    base 1.3    narrow 1.2  narrow 1.3
================ =========== =========== =========== ===========
total            55.52       41.89       56.14       41.69
clock            24.79       18.21       25.45       18.07
sequential       19.71       12.83       19.71       12.80
combinational    3.70        3.53        3.65        3.51
macro            7.32        7.32        7.32        7.32
leakage          0.018       0.018       0.018       0.018
================ =========== =========== =========== ===========

The supply pins are the block's vertical TopMetal1 straps, VDD and VSS, each
2.2 um wide. Each net has 34 straps over the full height, 75.6 um apart, and
a few shorter pieces near the west (VDD) and east (VSS) edges. TopMetal2 is
left to the top. The block draws and fills nothing on it.

The block's static drop is computed with the block fed only where its
TopMetal1 straps cross the chip's TopMetal2 grid. That grid is assumed to have
horizontal VDD and VSS straps 10 um wide, VDD at y = 100 um and VSS at y =
200 um from the block's origin, each repeating every 200 um. On the base that
gives 277 VDD and 274 VSS feed points, listed in
``signoff/cpc_rx.power.toml`` (``make power-sources``). A top whose straps lie
elsewhere must have the drop computed again at its own crossings.

In run 022 the base's own drop was 0.20% (2.39 mV) on the worst rail, with
the workload's power above at the typical corner, on a grid with Metal5
straps over the cells as well as over the SRAMs. The drops of the two levels
add within the 3% per rail, so the chip grid and what feeds it may drop at
most 2.80% (33.6 mV at 1.2 V) down to those crossings. The narrow revision
keeps the base's strap positions, is fed at 268 VDD and 264 VSS crossings
(``signoff/cpc_rx_narrow.power.toml``), and dropped 0.16% (1.97 mV) in run
022. Its own share leaves the chip grid 2.84% (34.0 mV).

Keep-outs
---------

The abstract is an obstruction on Metal1 to TopMetal1 over the whole outline,
so the top routes over the block on TopMetal2 only and reaches every pin from
outside the outline. The GDS is filled up to the outline on Metal1 to
TopMetal1, Activ and GatPoly, so the top's fill must keep out of the outline
on those layers. TopMetal2 fill over the block is the top's.

The narrow revision
-------------------

The narrow revision is the base's netlist as it went into placement, scan
chains as stitched, placed and routed again in the narrower outline with a new
clock tree. It starts from the base's placed database, with the engines'
hierarchical names kept: the base's 4,874 timing-driven placement buffers are
removed and every other cell is unplaced before the narrow floorplan, and the
narrow placement adds its own. It must stay equivalent to the frozen
netlist. Cells may be resized or buffered, so its netlist, SPEF and models
are its own.

* The east edge moves 103.68 um west. The height, the west and south edges
  and the southwest clk_core corner stay.
* North, south and west pins are identical, in layer, shape and position.
* East pins keep their order, layer and y, with x 2476.00 in place of
  2579.68.
* The east column of SRAMs moves west with the edge, and only the middle
  region loses width (doc/plan.rst, Narrow revision).
* Its feed points are its own, in ``signoff/cpc_rx_narrow.power.toml``.

Its first whole sign-off run, run 012, missed setup by 0.077 ns and our
skew target. It signed off in run 013 (release 1.0), runs 019 and 020
(releases 1.1 and 1.2) and run 022 (release 1.3). Run 022 gave setup
+0.099 ns at the slow corner, hold +0.034 ns at the fast corner, clock
latency 2.162 ns with 0.604 ns of register skew (sign-off), 2.633 ns and
0.634 ns over every sink with the SRAM clock pins (our clock script), static
drop 0.16%, and the frozen check against the base passed. ``make REV=narrow
views`` writes its views from that database. The base signed off with
+0.128 ns of setup and +0.043 ns of hold.

The compact revision
--------------------

The compact revision is the same netlist, as the base stitched it, placed
and routed in a smaller outline with a floorplan of its own (doc/plan.rst,
Compact revision). Like the narrow revision it starts from the base's
placed database with the base's placement buffers removed, and it must stay
equivalent to the frozen netlist. Its netlist, SPEF and models are its own.
``make REV=compact views`` writes them into ``build/cpc_rx_compact/views/``
with the file names of the table in Views.

================= ====================== ============ =================================
revision          die (um)               area (um2)   core (um)
================= ====================== ============ =================================
compact           2353.44 x 1474.20      3,469,441    2333.28 x 1451.52, margins 10.08 and 11.34
================= ====================== ============ =================================

The origin and the clock corner are the southwest corner, as in the other
revisions. Every pin keeps its edge, layer and shape, and the pins of each
edge keep the base's order, but their positions are the compact's own:

===================================== ===== ====== ====================
pins                                  edge  layer  position (um)
===================================== ===== ====== ====================
clk_core                              west  Metal3 y 11.24
rst_core_n, rst_radio_n, clk_radio    west  Metal3 y 691.64 to 695.00
smp_valid, smp_sync, smp_data         west  Metal3 y 696.68 to 725.24
ctl_valid, ctl_data, ctl_ready        west  Metal3 y 726.92 to 782.36
srch_valid, srch_data, srch_ready     north Metal2 x 1449.50 to 1512.86
scan_en, test_mode, scan_in, scan_out south Metal2 x 1447.58 to 1480.22
tpc_valid, tpc_data                   south Metal2 x 1482.14 to 1512.86
est_ready, est_valid, est_data        east  Metal3 y 524.90 to 687.86
===================================== ===== ====== ====================

The budgets outside the block are those of the other revisions. The scan
and test pins stand east of the die's middle here, just west of the TPC
pins, because the window RAMs fill the south edge west of x 1411.73 um.

The window RAMs lie along the south and north edges and the table RAMs in a
column 30.56 um from the east edge. No pin faces a RAM's edge. The
abstract, the fill and the keep-outs are as for the other revisions.

The compact's tree is built from smaller buffers than the other
revisions' (519 of its 1,926 leaf buffers are sg13g2_buf_8, against 129 of
the base's 1,857), and its clock reaches the registers earlier:

=================================== ========== ========== ==========
clk_core, compact (run 026)         slow       typical    fast
=================================== ========== ========== ==========
mean register arrival               2.181 ns   1.413 ns   0.970 ns
=================================== ========== ========== ==========

clk_radio reaches its 55 registers at 0.402, 0.251 and 0.164 ns. In run 026 the clock report
gave 2.726 ns for the latest clk_core sink at the slow corner, with 0.620 ns
of skew over every sink, SRAM clock pins included, and sign-off measured
0.590 ns over the registers and a clock-pin slew of 92.9 ps at typical.

It is fed at the crossings of its TopMetal1 straps with the chip's
TopMetal2 grid, as the other revisions: 219 VDD and 221 VSS feed points,
listed in ``signoff/cpc_rx_compact.power.toml``. Its own static drop was
0.09% (1.13 mV) in run 026, which leaves the chip grid 2.91% of the 3% per rail.

Run 026 gave the compact setup +0.082 ns at the slow corner, hold +0.045 ns
at the fast corner, 37.34 mW on the workload at the typical corner (clock
13.60 mW), and the frozen check against the base passed.
