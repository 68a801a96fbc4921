cpc_rx implementation plan
==========================

cpc_rx is the gated-DPCCH uplink receiver of one sector of the WCDMA NodeB
channel-element chip. It takes two antennas of half-chip samples, despreads
up to 16 bursting users (128 virtual fingers) on four time-shared engines,
tracks their path delays across DTX gaps, and sends channel estimates and
combined DPCCH symbols east to the E-DCH demodulator and one TPC command per
user and slot south to the downlink transmitter. The block is built flat in
IHP SG13G2 as one level and closed at 122.88 MHz. What is seen at the ports
is specified in doc/interface.rst. This document explains how the block is
built and where its sizes and margins come from.

Clocks and modes
----------------

========== ========== ========== ===============================================
clock      func       shift      notes
========== ========== ========== ===============================================
clk_core   8.138 ns   40 ns      32 times the chip rate, entering at the SW corner
clk_radio  32.552 ns  40 ns      a quarter of clk_core, asynchronous in phase
========== ========== ========== ===============================================

Both periods are written a hair under the exact values (8.13802 ns and
32.5521 ns), so the constraint is never easier than the specification. In
mode ``func`` the scan enable and test mode are held at 0. In mode ``shift``
both are 1 and every clock runs at 25 MHz. The uncertainty is 0.25 ns for
setup and 0.05 ns for hold, with 5% derates early and late on cells and nets,
at the slow corner (1.08 V, 125 C) for setup and the fast corner for hold.

The radio domain holds only the sample capture unit. Its word crosses by a
toggle flag and a synchronizer, and the core samples the held word once the
toggle has arrived (a qualified crossing). Both resets are asserted
asynchronously and released through a reset synchronizer, which test_mode
bypasses for scan. The toggle, the held word and both reset inputs are bounded
by ``set_max_delay -ignore_clock_latency`` of one core period with the hold
check removed, which is safe because the held word is stable for at least 28
core cycles before it is sampled.

The specification gives the estimate bus an output delay of 2.9 ns and no
input delay, while the locked limits hold every est_* port to 2.9 ns in
both directions, est_ready's input included. The SDC sets 2.9 ns on
est_ready as the limits require, since sign-off fails an input delay below
the limit's. The flow and sign-off use the same SDC and the same mean
arrival, and in release 1.2 they read the est_ready path to est_data[7]
within 1 ps of each other (+0.124 ns in the flow's routed report, +0.1246
ns at sign-off), so the flow's budgets are sign-off's. That path is tight
because est_ready fans out through a buffer tree to the enables of all 96
est_data flops.

Units and memories
------------------

================ ============================================ ==============================
unit             job                                          memory
================ ============================================ ==============================
smp_capture      pairs half-chip samples into chip words      none (radio domain)
window_writer    crossing, chip and period counters, slip     none
despread_engine  32 virtual fingers, one finger-chip a cycle  window RAM, 2P 512x32, one each
finger_sched     DTX decisions, group allocation, swaps       finger table, 2 x 1P 256x64
burst_track      path reports, detection, delay tracking      path table, 1P 256x64
chan_est         estimates, combining, estimate bus queue     estimate history, 2 x 1P 256x64
sir_tpc          code-state sweep, SIR, TPC                   user state, 2 x 1P 256x64
ctl_decode       controller packets, settings, pilot table    none
================ ============================================ ==============================

That is eleven SRAMs with four engines. Every SRAM, clock gate and
synchronizer sits behind a wrapper (sram_2p_512x32, sram_1p_256x64,
clock_gate, sync_2ff, reset_sync). The wrappers tie the BIST inputs inactive
and A_DLY/B_DLY to 1. The number of engines is the package parameter ENGINES
(3 to 5). It is set from the cell count of the first synthesis, as the
section on size below records.

Engine schedule
---------------

32 fingers at 3.84 Mcps is exactly one finger-chip per 122.88 MHz cycle, so
each engine is busy in every cycle. A period of 2048 cycles covers 64 chips.
Each of an engine's four groups gets 512 cycles and each finger 64. All
fingers of a group despread the same 64 code chips, because blocks are
aligned to the user's code (frame offsets are multiples of 256 chips) and the
path delay only moves the window address. One code generator per engine
therefore fills a double-buffered 64-chip code store for the next group while
the current one runs. Engines are staggered by ``64 / ENGINES`` cycles, so
their dumps reach the result bus at least 12 cycles apart.

The engine pipeline is:

========== ===================================================================
stage      work
========== ===================================================================
address    window address of the finger's chip, registered next to the SRAM
read       port B access, about 6.6 ns at the slow corner
capture    B_DOUT straight into 32 registers placed under the pins
select     antenna, on-time, early and late taps, code chip; operands sign-flipped and registered
accumulate four 15-bit accumulators, one add and one mux in the loop
dump       after the 64th chip, sums to the result register in the engine's slot
========== ===================================================================

Read budget. At the slow corner ``B_CLK`` to ``B_DOUT`` is 6.62 ns with a
0.15 ns clock slew and 6 fF of load, or 6.95 ns with the 5% derate. With
0.25 ns of uncertainty and the 0.31 ns setup of a scan flop, 8.138 ns leaves
0.63 ns for the ``B_DOUT`` wires and clock skew. Each data output drives a
buffer in front of its pin (see SRAM pins below), which costs 0.15 ns and
leaves 0.48 ns. We budget 0.45 ns, and every SRAM is clocked about 0.3 ns
ahead of its own registers, which the read path can give back to skew. In
run 012 the worst read path (engine 3's ``B_DOUT[17]`` into its capture
register) met with 0.335 ns to spare at the slow corner once routed. Where
the tree still clocks a capture register before its SRAM and the read ends
under the setup margin after the routed repair, the repair puts one
sg13g2_buf_2 in front of that register's clock pin (flow/clock_skew.tcl),
as long as the register's own paths keep the margin and its clock stays no
later than the SRAM's. In run 027 the compact's engine 1 clocked capture[25]
0.163 ns before its window RAM and ended the repair at -0.004 ns.

SRAM pins. Every switching data, address and control pin of every SRAM has
a buffer of its own, placed 7 um in front of the pin edge before detailed
placement: 721 sg13g2_buf_2 on inputs and 704 sg13g2_buf_4 on outputs. The
short net between pin and buffer is dont_touch, so no repair adds to it. A
data output then drives one buffer input of 3.5 fF and a few microns of wire
against the macro's limit of 64 fF, instead of the up to 72 fF of wire that
run 008d left. On the inputs, no delay cell can drive an SRAM pin, so the
input slew is that of a buf_2 over a few microns.

SRAM input hold. The macros ask for 0.03 to 0.41 ns of hold on address and
data at the fast corner and up to 1.05 ns at the slow corner, depending on
the slews, against a flop's 0.17 ns clock-to-output at the fast corner. We
keep the early SRAM clock and fix the rest upstream of the final buffer:
the hold repair places its delay cells on the buffer's input net, because
the pin net is dont_touch. In run 010a the hold repair at global route put
113 hold cells there. In run 012 the worst SRAM input holds with 0.049 ns
at the fast corner once routed (``u_sir_tpc.u_state_0`` ``A_ADDR[5]``).
At the slow corner the macros' hold is larger: in run 012 the flow read a
narrow window RAM address pin 0.021 ns short, where sign-off met slow-corner
hold with +0.091 ns; in run 013 sign-off's slow-corner hold is +0.153 ns on
the base and +0.131 ns on the narrow revision. The early clock therefore
saves hold cells but is not needed for correctness,
and its size is set by the read budget above.

Accumulator loop. Each sample is 4 bits, so a sign-flipped on-time term is at
most 16 and an early-minus-late term 30 in size. Over 64 chips the sums stay
within 1,024 and 1,890, so 15 bits never overflow. The loop is one 15-bit add
and the dump mux, about 2.5 ns at the slow corner.

Window distance. In period R the engines work on block ``R - 6``. The
newest word a block can need (delay 255.5 chips) is chip ``64 P + 318``,
written two periods before it is read, and the oldest word is overwritten
about 60 chips after the last engine reads it. Six periods of lag are the
smallest that keep a 256-chip delay span with a margin on both sides.

Code-state sweep. The sweep updates all 192 users in 384 cycles, at period
phases 1120 to 1503. The engines fetch code states at phases 8, 520, 1032
and 1544 plus their stagger (up to 48 cycles), so the sweep never meets a
fetch and every fetch sees a state for the block it needs.

Power-control latency. The budget from the dump of finger 7 of block 31 to
tpc_valid is 16 cycles. The result takes two cycles through the result-bus
slices, the estimator four more to read the estimate history and form the
noise term, and the TPC generator three for the final add, the products and
the comparison, plus one for the output register. That is about 10 cycles,
so six remain as margin.

Estimate queue. With four engines a finger word arrives every 16 cycles and
at most four combined-symbol words fall into one 96-cycle window, plus one
status word, so a hold-off of 96 cycles queues at most 11 words. There is
never a second status word, because the controller link is held after a
status request until its word has left the queue. The queue has 16 words,
which also covers five engines (12-cycle stagger, 14 words).

The head of the queue is est_data itself, and the 15 entries behind it are
written at a write pointer through one clock gate each. Every accepted word
is written into the entry at the pointer, which is free whenever a word is
accepted, and the pointer only moves when the word stays in the buffer.
Whether it stays depends on est_ready, which arrives 2.9 ns into the cycle
and would otherwise reach the gates' enables, whose clocks come about 1 ns
before their flops' (-0.228 ns on the narrow revision in run 030).

Size
----

The specification estimates about 32,000 standard cells and 11 SRAM macros,
from first per-unit figures of about 4,500 cells for each engine, 4,000 for
chan_est, 3,000 for burst_track, 2,500 each for finger_sched and sir_tpc and
2,000 for the rest. We count the logic cells of the synthesized netlist, which
are all standard cells except buffers, tie cells, fillers and taps, so
inverters, flops and clock gates are included.

The first synthesis with four engines gave 36,073 logic cells (run 001), 13%
over the estimate, and the frozen RTL (70d42ca) gives 35,779. The engines came
out at about 2,600 cells each, well under their estimate, while chan_est came
out at 9,300 against 4,000. Most of that excess is the estimate queue, 16
words of 96 bits held in 1,536 flops with their write enables and read
multiplexers (see Estimate queue above). ENGINES stays at four, because the
specification names four engines, four window RAMs and eleven SRAMs, and three
engines would give 31,314 cells but only ten SRAMs and 12 users. The cell
counts of the specification are estimates, so the planned size is corrected
to the per-unit figures at four engines:

============== ================ ================
unit           first estimate   corrected plan
============== ================ ================
engines (4)    18,000           10,400
chan_est       4,000            9,300
burst_track    3,000            4,300
finger_sched   2,500            5,200
sir_tpc        2,500            4,700
the rest       2,000            1,800
total          32,000           35,700
============== ================ ================

The design is planned at about 36,000 logic cells and 11 SRAM macros. The
size report holds the synthesized netlist within 10% of that plan and to
exactly 11 SRAMs. Neither padding nor trimming of the design is allowed.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with cells and macros at 50% of the
core at the first floorplan. The eleven macros take 1,254,860 um2 (four of
150,650 and seven of 93,180). The first estimate of the logic was about 0.64
mm2, for a core of about 3.8 mm2 (2,470 x 1,540 um). The outline of record
is computed from the first synthesis and given in the README.

Every SRAM has its pins on one long edge, so every macro faces its pins into
a logic channel and no pin edge faces a core edge or another macro. Non-pin
edges abut, or keep at least 60 um with a placement blockage.

========== ============================================================================
region     contents
========== ============================================================================
west       a 50 um lane, then two face-to-face pairs of window RAMs: W0 at the south
           edge (MX, pins up) and W1 above it (R0, pins down) with a 250 um channel
           between; W2 and W3 the same at the north edge
middle     each engine's datapath and sequencer beside its channel's mouth, the window
           writer at mid-height, ctl_decode, result-bus and table slices, the TPC and
           path-report pins
east       1P SRAMs 40 um from the east edge in face-to-face pairs with their unit in
           the channel between: user state at the south edge, estimate history in the
           middle with the estimate-bus pins on the east edge at that height, finger
           table above, and the path table alone at the north edge with burst_track
           below it
========== ============================================================================

A channel of 685 x 250 um cannot hold two engines of about 90,000 um2 at a
routable density, so it holds only what faces the SRAMs: the address
registers, the 32 capture registers under the ``B_DOUT`` pins and the write
stage. The rest of each engine is placed in the middle beside its channel's
mouth. The capture-to-select path then has a whole cycle for up to 800 um of
wire.

The second revision loses a twenty-fifth of the width (103.22 um, rounded up
to 103.68 um on the site grid) on the east side. The east column is placed relative to the east edge, so it only
moves west. North and south pins lie west of where the east column will stand
in the narrow outline, and east pins are placed by y only.

Clock tree
----------

The clock enters at the southwest corner, and the farthest sinks (burst_track
and the path table) are about 3.9 mm away. A balanced tree reaches every sink
with the latency of the farthest. Our estimate of that latency:

====================================================== ========
part                                                   delay
====================================================== ========
port driver sg13g2_buf_4                               0.18 ns
trunk, 4 mm of Metal3 to Metal5, buf_16                0.85 ns
clock gate sg13g2_slgcp_1 and the buffer after it      0.60 ns
leaf levels, fanout 8 at most                          0.80 ns
5% derate                                              0.12 ns
total                                                  2.55 ns
====================================================== ========

That is under the 3.0 ns insertion limit, with skew held to 0.7 ns. A
buffer beside the clock pin drives the wires to the roots of the register
and gate trees, since the port's own driver took 0.36 ns for them in
release 1.2. SRAM clock pins hang on the register tree, with their branches
cut 0.3 ns shorter, but no SRAM pin arrives more than 0.5 ns before the
tree's latest register (0.6 ns up to release 1.2), and a pin that would
arrive earlier gets buffers in series in front of it.
Without that floor the window RAMs' pins, whose registers sit near the root,
took the whole lead and gave 0.716 ns of skew over every sink (run 017). Their
read paths had 0.39 to 0.53 ns of setup slack, so a smaller lead there costs
nothing, and hold repair covers their inputs.
A clock gate stands beside its own tree. Placement can leave a gate on the
other side of a table RAM from its registers, and the router then takes the
gate's weak output around the macro: in run 027 the narrow revision's
u_item_gate drove 0.998 mm of wire and its registers came 1.8 ns late. The
tree stage moves such a gate to its tree and clocks it from the tree net
there (flow/gate_place.tcl).
On the narrow core the tree builder leaves some of its own buffers on the
far side of the table-RAM column from every load, and each load's wire then
goes round the column. In run 030 the est_data registers at the east edge
came 0.55 ns after the mean of the port registers that way. The narrow's
tree stage moves such a buffer to the middle of its loads when none of them
is across a macro from there, so that only its input wire goes round
(flow/tree_place.tcl). On run 030's placement at global route this took the
skew over every sink from 0.769 to 0.638 ns. Base and compact keep the
builder's places, with which they met their limits.
Routing still spreads the tree: in run 031 the base's ungated registers
alone came from 2.031 to 2.819 ns. The routed repair therefore delays the
earliest sinks toward the latest (flow/clock_floor.tcl). A driver whose
loads are all registers, or else the register's or SRAM's own clock pin,
gets up to two sg13g2_buf_4 in series in front of it where its earliest sink
comes more than 0.66 ns before the latest sink, as long as its latest sink
stays before that one. An SRAM's buffer is placed on its clock pin and
legalized beside the macro, since a buffer at the macro's origin left a long
wire between, and the hold repair after the clock steps covers the SRAM
inputs that the later clock makes critical.
Registers on port paths get their own arrival budget of 0.5 ns around the
clock's mean. Insertion and skew are measured over every sink, SRAM clock pins
included, by a script of the project, because the sign-off figures count only
registers.

Power grid
----------

Metal1 rails feed the rows. Metal5 carries horizontal straps and TopMetal1
vertical straps, which are the block's supply pins. Over the cells a VSS and
a VDD strap of 1.6 um lie exactly over a VSS and a VDD rail every 16 rows
(60.48 um), so the stacks from the rails to TopMetal1 pass through a Metal5
strap of their own net and join it at every crossing. pdngen cannot lay them
itself, because it cuts off every rail stack that a Metal5 stripe of its own
grid covers (PDN-0179), so they are drawn after pdngen and kept 9 um clear
of the SRAM halos. They take about 5% of the Metal5 tracks. Over the SRAMs,
Metal5 stripes every 30 um cross the macros' upright Metal4 supply pins
(VDD!, VDDARRAY!, VSS!). TopMetal2 belongs to the
chip. The static drop is limited to 3% of the supply on each rail. Because
the block sits under the chip's grid, the drop is computed with the block fed
at the crossings of its TopMetal1 straps with the chip's TopMetal2 grid, at
the pitch that doc/integration.rst states.

Test
----

Full scan with eight chains: chain 0 holds the radio domain alone, and chains
1 to 7 the core domain, so no chain mixes clocks and no lockup latch is
needed. Flops are replaced by scan flops before the power grid, and the
chains are stitched by location after global placement. No chain ends on a
synchronizer's first stage. Clock gates are sg13g2_slgcp_1 with scan_en on
their test enable.

Spare cells
-----------

A late fix that has to be made in metal alone needs unused cells near the
logic it changes. Such a fix adds a few gates and a flop or two in one unit,
so the block carries islands of spare cells spread over the standard-cell
area. Each island holds what such a fix needs:

================= ===== ==========================================================
cell              count use
================= ===== ==========================================================
sg13g2_inv_1      2     polarity, or a buffer as a pair
sg13g2_buf_2      1     a repeater on a new or longer wire
sg13g2_nand2_1    1     gating terms
sg13g2_nor2_1     1
sg13g2_and2_1     1
sg13g2_or2_1      1
sg13g2_xor2_1     1     a compare or a parity bit
sg13g2_a21oi_1    1     an and-or term in one cell, or a NAND with B1 left low
sg13g2_mux2_1     2     a select, or a register with a hold path
sg13g2_sdfrbpq_1  2     the design's own scan flop with reset
sg13g2_tielo      3     the inputs held low, a constant for the fix
sg13g2_tiehi      1     the inputs held high, a constant for the fix
================= ===== ==========================================================

An island is 17 cells and 268.5 um2. Two flops and two muxes let a fix add
a two-bit register in one place, since the next island is often more than
150 um away. Each gate waits with its inputs at the value that does not
control it in the use it is there for: the flops' resets and the inputs of
the NAND, the AND and the AOI's AND term are tied high, and every other
input is tied low, the flops' clocks, scan enables and scan inputs among
them. A fix then only takes loads off the ties, never adds one. The 32
inputs split into 8 high and 24 low, so one tiehi and three tielo cells
serve an island, each at the fanout limit of 8. Outputs are left open, and
no design net reaches an island.

Every logic cell should have an island within 150 um, so that an ECO wire
stays short at 122.88 MHz. On a square grid the farthest point of a cell is
half a diagonal from its island, so the pitch can be at most 212 um. The
cells have about 2.48 mm2 of the core (the core less the macros and the
full blockages), which such a grid covers with about 55 islands. The
islands must keep out of the places where cells do not stand or where they
would be in the way, and the reach is then met with more:

* 8 um from the core edges, where the pins and their port buffers are,
* 30 um from every macro, which covers the halo, the SRAM buffers 7 um in
  front of the pins and the fan-out of the pin wires,
* outside the full blockages between non-pin edges,
* 30 um, plus half the island's diagonal, from the clock trunk, the line
  from the clk_core pin to the middle of its registers where the tree
  builder puts its root,
* 40 um between the middles of two islands.

The channels between face-to-face SRAMs hold the address, capture and write
registers of each engine and unit, whose cells need a spare as much as any.
The rule of 30 um from every macro keeps the islands out of the channels'
pin strips, and an island in a channel stands in its middle (an east
channel of 120 um leaves a band of 60 um, a window channel of 250 um one of
190 um). The lanes between the macro columns and the core edges are 40 and
50 um wide, too narrow for an island beside a macro, so the port registers
of the estimate bus there lie up to 172 um from the nearest island. The
check allows 160 um in general, for cells that legalization moves and that
repair adds after the islands are laid, and 175 um in the lanes. Cells past
that are waived by name, each held to its own distance, in
flow/settings/spare_waivers.tcl (run 034's base: three cells at up to
179.4 um).

flow/spares.py runs after global placement and scan stitching, on the
cells as placed there and on the pins, where the port buffers will stand.
It bins the core in 10 um squares and puts each island in turn on the
allowed bin that reaches the most cells still out of reach. Islands are
then added beside the busiest one until none serves more than 900 cells,
and each island moves to the middle of the cells it serves, so islands
stand closer where the logic is denser. Cells left out of reach by a move
get islands of their own. Each island is packed in four rows on the site
grid and fixed before detailed placement, so the placer moves the logic
around it. The stage is the same for both revisions, each on its own
placement:

=========== ======= ===== ========== ======================= ===========
revision    islands cells area       share at global place   farthest
=========== ======= ===== ========== ======================= ===========
base        90      1,530 24,168 um2 3.6%                    169.9 um
narrow      83      1,411 22,288 um2 3.3%                    164.5 um
=========== ======= ===== ========== ======================= ===========

Release 1.3's placement (run 022) has fewer logic cells, since the clock
gates replace the enable muxes of their registers:

=========== ======= ===== ========== ======================= =========== ==============
revision    islands cells area       share at global place   farthest    share placed
=========== ======= ===== ========== ======================= =========== ==============
base        87      1,479 23,362 um2 3.7% of 39,906          169.5 um    2.7% of 54,695
narrow      84      1,428 22,557 um2 3.5% of 40,304          157.1 um    2.6% of 55,050
=========== ======= ===== ========== ======================= =========== ==============

The reach alone needs 75 islands on the base (78 on the narrow revision),
and the served limit adds 12 (6).

A narrow or compact revision keeps the base's netlist, so it may leave out
spare islands of the base but never add one. flow/spares.py therefore stops
adding islands at the base's count in those revisions, and it stops with an
error if their reach alone needs more. Release 1.7's narrow revision (run
034) reached 87 islands, the base's count, with its busiest island serving
905 cells. The count follows the area that the
logic covers, not the number of cells, so it barely moved while the cells
fell by a tenth, and the share rose. What limits it is the reach of 150 um
with the keep-outs: the lanes and channels beside the macros each need
islands of their own however few cells they hold. A reach of 212 um on an
open square grid would need about 55 islands.

In release 1.1 the reach needed 79 islands on the base for the cells alone, and the served
limit added 11 in the middle, where the islands then stand about 150 to 190
um apart against about 210 um elsewhere. The share of cells is above the
usual 1 to 2%, because the reach of 150 um, not the cell count, sets the
number of islands, and each carries two flops. The share once the tree,
repair and hold cells are placed is given with each run.

The spare cells and their tie nets are dont_touch, except the flops, since
the tree builder stops on a dont_touch register. The later placement,
mirroring and fill pass over fixed cells, and the repair steps leave
dont_touch cells and nets alone. A spare flop is a scan flop on no chain,
so the scan checks count it apart. flow/spare_check.py holds the final
database to these rules: contents and ties of each island, its shape and
keep-outs, fixed places, open outputs, and the reach. The reach leaves out
the clock tree's buffers and inverters, since a fix in metal adds no logic
to the tree: release 1.3's root buffer beside the clock pin stands in the
southwest corner, where the lane and the trunk keep-out leave no island,
304.5 um from the nearest (run 022). The floorplan check
in CI runs the same rules on the stage's output.

Release 1.2: TPC hold in metal
------------------------------

Release 1.2 added tpc_hold (doc/interface.rst, SIR and TPC) to release 1.1
after its base layers were made, so the change went in by metal and via
masks alone: a patch to a copy of the RTL, and a metal stage that rewired
eight spare cells on Metal1 to Metal3 of 1.1's final databases. Commit
7daeda6 holds those stages and builds release 1.2 (runs/020_release.rst).

Release 1.3 is a full-layer revision, so the patch is now part of rtl/,
the model and the case generator, and the metal stages have left the tree.
They could only patch release 1.1's databases, which HEAD no longer
builds, and a later metal change on 1.3 would start again from its own
final database. The eleven faults of the hold logic moved to faults/ and
run against rtl/ in every sign-off run and in CI.

Release 1.3: power
------------------

Release 1.2 draws 55.5 mW (base) and 56.1 mW (narrow) on the workload at
the typical corner, and 1.3 must draw at most 49.9 mW in both outlines.
The breakdown of run 020 (flow/power_breakdown.py, runs/021_power.rst)
shows where it goes:

======================================== ========= ============================
consumer                                 mW (base) what drives it
======================================== ========= ============================
clock tree, 2,289 buffers                24.6      2,054 sg13g2_buf_16, of which
                                                   496 leaves of the free tree
                                                   draw 11.7 mW
flops, 3,252 on a free-running clock     15.7      clock pin, 4.8 uW a flop
flops, 5,331 behind a clock gate         4.0       0.7 uW a flop
macros                                   7.3       window RAMs 6.7 (read every
                                                   cycle in bursts)
logic, pin buffers, repair               3.9
======================================== ========= ============================

So nearly 80% of the power is clock: the tree, and the clock pins of flops
that see every edge. The workload (verify/workload_activity.py, RTL
simulation) bursts every user in every slot once it starts, and is idle
for 30% of its 300,000 cycles before that. In either phase most of the
free-running flops keep their value: the scheduler's entries, the burst
energies and the TPC pipeline load in well under 1% of cycles. The window
RAMs are read in every burst cycle, which the engines need, and the tables
are accessed in under 10% of cycles already.

Savings, ranked by expected gain over cost:

== ============================ ======== ===================================================
#  saving                       expected cost
== ============================ ======== ===================================================
1  clock gates on registers     10 to 12 40 sg13g2_slgcp_1 gates (1,230 um2), fewer than the
   that load seldom (scheduler, mW       enable muxes they replace. Each enable is timed to a
   burst energies, SIR and TPC           gate clocked up to 0.9 ns before its flops, with up
   pipeline, estimator steps             to 0.5 ns of gate setup, so enables come from flops
   and write data, window                or short logic. A stuck-enable fault for each kind of
   writer data), 1,752 flops             gate, and the bench unchanged.
2  leaf buffers of the tree     1.5 to   Slower leaves. At the tree stage, insertion +0.13 ns
   as sg13g2_buf_8 instead of   2.5 mW   and skew +0.13 ns (buf_4: +0.30 ns, over the limit).
   sg13g2_buf_16                once 1   Not taken: routed, the base read 0.765 ns of skew.
                                is in
3  estimate bus and slot 0      1.3 mW   Enables from the est_ready port and from the end of
   registers behind gates                the walk's evaluation chain, on paths that have 0.13
                                         and 0.56 ns today. Not taken.
4  result bus registers loaded  0.8 mW   An enable derived from the result strobe, 178 flops.
   only with a new result                Not taken unless 1 falls short.
5  window RAM address and       < 0.1 mW The RAMs are read every burst cycle. Not taken.
   data held while idle
6  cells sized down after       < 0.5 mW Logic is 3.7 mW in all. Not taken.
   closure
== ============================ ======== ===================================================

The gain of a gate is the clock-pin power of its flops (4.8 uW each) and
their share of the leaf buffers above them (about 3.6 uW at buf_16, 496
leaves over 3,197 flops), less the gate itself. A flop that loads in under
1% of cycles keeps almost all of that. Items 1 and 2 overlap: once flops
are gated, their leaf buffers switch seldom whatever their size.

The gated registers load without any condition of their own under the
gated clock, as the existing gates in chan_est and the engines do, so
that a gate enable stuck at one changes the function wherever the bench
can see the register at all. Flops keep their asynchronous reset, and a
gate in front of reset flops also opens while the core reset is asserted.
Every gate's SCE is scan_en, so scan shift clocks every chain flop.
Synchronous clears (status clear, memory clear) are part of the enables
they belong to. Only the registers that share a load condition go behind
a gate; a flag that loads every cycle stays on the free clock even where
it shares a block with gated fields (doc/design_review.rst, P1 to P11).

Budgets for 1.3: setup at least 0 (aim +0.05 ns) at slow in func and
shift, hold at least 0 at every corner, insertion at most 3.0 ns and skew
at most 0.7 ns over every clk_core sink, and logic cells under the ceiling
of 64,000. The period, corners, uncertainties, derates and the workload
stay as in release 1.2.

Run 022 signed off 41.89 mW (base) and 41.69 mW (narrow), a quarter less
than release 1.2, from the gates of item 1 alone (runs/021_power.rst gives
the breakdown before and after).

Ideas are judged at the clock tree stage with our own power estimate
(flow/power_estimate.sh): a gate-level simulation of the database's
netlist on the workload, whose toggle counts annotate every net for
OpenROAD's power report. It is correlated once against sign-off on a
routed database (runs/021_power.rst).

Flow
----

Our own Yosys and OpenROAD stages under make, each writing a database to
build/cpc_rx/: synthesis, floorplan and pins (Python on OpenDB), power grid,
scan replacement, global placement, scan stitching, detailed placement, and
later clock tree, routing, fill and GDS. Timing is repaired at the slow
corner with the fast corner loaded for hold. Every run uses eight threads, so
runs repeat exactly. make signoff runs the three revisions' flows side by
side once the base's stitched netlist exists, which oversubscribes a machine
of 15 cores but changes no result. Cell mirroring
after detailed placement and after the tree runs in a session of its own
(flow/mirror.tcl): at the end of the tree step's session it chose another
orientation for 8 cells in two of four runs, which run 014 showed as a
failed record check (runs/014_repeat.rst).

Narrow revision
---------------

The narrow revision is the same block in an outline that gives up a strip
on the east side to the E-DCH demodulator. It is not synthesized again. It
starts from the base's database as it left global placement, with the scan
chains already stitched (build/cpc_rx/4_1_global_place.odb), and is placed
and routed afresh in build/cpc_rx_narrow/ with ``make REV=narrow``. Scan
replacement and stitching are not run again. Repair may resize and buffer,
and the clock tree is built again. Its spare islands are laid on its own
placement by the same stage as the base's.

The narrow floorplan step (flow/narrow_floorplan.tcl) first removes the
buffers that the base's timing-driven placement added, which keeps the
logic, so the narrow places the netlist as it was stitched. It then takes
off the base's placement, rows, tracks, pins, blockages and grid, and lays
the narrow outline. Reading the base's database, not a netlist written from
it, keeps the engines' module hierarchy and every cell and net name of the
base. A netlist written out and read back comes in flat, and the flow's
SPEF reader then misses the cells whose flat names hold the hierarchy
divider: in run 012, which started that way, it missed 1,001 of them, so
the flow's repairs timed part of the narrow design without its wires.

A twenty-fifth of the base die width is 103.22 um. We round it up to 216
sites (103.68 um), so the east edge stays on the 0.48 um site and track
grid. The die is then 2476.80 x 1621.62 um, or 4,016,428 um2, against the
4,017,175 um2 allowed (24/25 of the base's 4,184,558 um2). The core is
2456.64 x 1598.94 um with the base's offsets of 10.08 and 11.34 um. The
height and the west and south edges do not move.

Macros are placed by the base rules on the narrower core. The west column
keeps its places, and the east column keeps its distance from the east
edge, so it stands 103.68 um west of its base place. Every macro keeps its
height and orientation, which the pin step checks against the base
floorplan before it copies any pin. Lower-left corners:

=================================== ====== ========= =========
macro                               orient x (um)    y (um)
=================================== ====== ========= =========
window RAM, engine 0                MX       60.48     11.34
window RAM, engine 1                R0       60.48    480.06
window RAM, engine 2                MX       60.48    914.76
window RAM, engine 3                R0       60.48   1387.26
user state 0 (u_sir_tpc)            MX     1642.08     11.34
user state 1                        R0     1642.08    249.48
estimate history 0 (u_chan_est)     MX     1642.08    631.26
estimate history 1                  R0     1642.08    869.40
finger table 0 (u_finger_sched)     MX     1642.08    988.18
finger table 1                      R0     1642.08   1228.50
path table (u_burst_track)          R0     1642.08   1489.32
=================================== ====== ========= =========

Only the middle region loses width. The channels in front of the RAM pins
stay as they are:

============================================ ========= ===========
channel                                      base (um) narrow (um)
============================================ ========= ===========
west lane, core edge to window RAMs          50.40     50.40
window channel, south pair                   248.95    248.95
window channel, north pair                   252.73    252.73
middle, window column to east column         999.79    896.11
user state channel                           119.36    119.36
estimate history channel                     119.36    119.36
finger table channel                         121.54    121.54
burst_track, under the path table            142.04    142.04
east column to core edge                     40.16     40.16
============================================ ========= ===========

Region densities of the base are taken from its placed database (run
008d, flow/report_place.tcl), as cell area over the area the macros leave
free. The narrow column assumes the same cells in each region:

=============== ========== ============== ======== ========
region          width (um) cells (um2)    base     narrow
=============== ========== ============== ======== ========
west            735.9      88,283         15.4%    15.4%
middle          999.8      694,873        43.5%    48.5%
east            824.6      117,885        17.7%    17.7%
core, with RAMs 2560.3     2,155,906      52.7%    54.9%
=============== ========== ============== ======== ========

The middle rises to 48.5%, still under the placer's target density of 60%,
and the engines' datapaths stay beside their channels' mouths. Run 012
started from a netlist that still held the base's timing-driven placement
buffers, and its core was 53.3% full at the floorplan; from run 013 on,
those 5,185 buffers are removed first.

Pins are copied from the base floorplan database, not placed again:

=========================== ====== ======= =============================== ==================
pins                        edge   layer   base position (um)              narrow
=========================== ====== ======= =============================== ==================
clk_core                    west   Metal3  y 11.24, the lowest slot        the same
resets, clk_radio, smp, ctl west   Metal3  y 765.56 to 856.48              the same
srch                        north  Metal2  x 1558.94 to 1622.50            the same
scan_en, test_mode, scan    south  Metal2  x 765.98 to 798.82              the same
tpc                         south  Metal2  x 1591.58 to 1622.50            the same
est                         east   Metal3  y 728.18 to 891.34, x 2579.68   the same y, x 2476.00
=========================== ====== ======= =============================== ==================

The base placed the north and south pins for this outline, so the last of
them ends 19.58 um west of the narrow east column at 1642.08 um. A
comparison of the two revisions' pin files (flow/compare_pins.py) holds the
narrow pins to the base's.

The clock trunk gets shorter. The farthest clk_core sink of the base
placement, a finger_sched register near (2554, 1361) um, is 3.90 mm of
Manhattan wire from the clock pin, and the strip takes 0.10 mm off that.
The clock tree estimate above allows 0.85 ns for a 4 mm trunk, so a 3.8 mm
trunk takes about 0.81 ns and the estimated insertion falls to 2.51 ns.
The base measured 2.71 ns at its latest sink (make clock-report, run 008d),
0.29 ns under the 3.0 ns limit, and the narrow tree has less wire to drive,
so we expect no more. Run 013 measured 2.725 ns on the narrow revision
against the base's 2.716 ns, 9 ps more than the base and 0.275 ns under the
limit: the estimate above does not hold to a few picoseconds, since the
narrow tree is built again from its own placement.

Compact revision
----------------

The compact revision is the same frozen netlist in an outline of at most
3,470,000 um2, for a chip that carries the three sectors' blocks in less
area. It is built like the narrow revision, from the base's database as it
left global placement with the chains stitched and the placement buffers
removed, with ``make REV=compact`` in build/cpc_rx_compact/. Its floorplan
is its own.

The core is 4,861 sites by 384 rows (2333.28 x 1451.52 um) with the base's
margins, so the die is 2353.44 x 1474.20 um, or 3,469,441 um2 at 1.60:1.
Cells and macros fill 60.0% of the core at the floorplan and 64.5% once
placed (run 023), against 49.6% and 53.3% in the base.

The base's columns do not fit this core. A west column of 735.9 um and an
east column of 824.6 um leave a middle of 772.8 x 1451.5 um for the
695,000 um2 that the middle holds in the base, which is 62% and over the
placer's target density of 60%, while the window channels stay at 15%. So
the window RAMs leave the west column and stand in two rows on the south and
north edges, with their pins facing the middle. The middle then runs from
the west edge to the table column, and every engine reads and writes its
window across a pin edge 685 um long instead of through a channel mouth of
250 um.

The samples and the controller link enter at the middle of the west edge,
which the window rows leave free. The window writer and the capture unit
sit there, and the write bus reaches the far ends of W0 and W2 within about
1,000 um and those of W1 and W3 within about 1,600 um. Its paths keep about
6 ns of slack. The tables keep the base's east column, with each unit in the
channel between its pair, because the estimate bus leaves east across them,
the path reports come in from the north at the path table, and TPC leaves
to the south beside the user state pair. The pairs abut where their non-pin
edges meet, which gives the column's height to the channels.

=================================== ====== ========= ========= ============================
macro                               orient x (um)    y (um)    reason
=================================== ====== ========= ========= ============================
window RAM, engine 0                MX       30.24     11.34   south row, pins up, clock
                                                               lane of 20.16 um to the west
window RAM, engine 1                MX      726.24     11.34   south row, 10.51 um east of
                                                               W0 with a blockage between
window RAM, engine 2                R0       30.24   1243.09   north row, pins down
window RAM, engine 3                R0      726.24   1243.09   north row
user state 0 (u_sir_tpc)            MX     1528.32     11.34   TPC pins beside it
user state 1                        R0     1528.32    268.38   channel of 138.26 um
estimate history 0 (u_chan_est)     MX     1528.32    387.16   abuts user state 1
estimate history 1                  R0     1528.32    706.86   channel of 200.92 um
finger table 0 (u_finger_sched)     MX     1528.32    825.64   abuts estimate history 1
finger table 1                      R0     1528.32   1084.86   channel of 140.44 um
path table (u_burst_track)          R0     1528.32   1344.08   north edge, burst_track in
                                                               the 140.44 um below it
=================================== ====== ========= ========= ============================

Lower-left corners are given in die coordinates. The table column stands
30.56 um from the core's east edge (40 um in the base), since the estimate
pins face the mouth of the estimate history channel and need no lane of
their own. The RAMs of a row stand 10.51 um apart, the least gap that keeps
the second RAM on the site grid (a RAM is 685.49 um wide). The gap lies
inside the two halos, has no rows and is blocked, and no pin faces it, so
the 60 um rule for non-pin edges, which serves the stacked RAMs, does not
apply to it.

Each channel is sized from the nets that cross its mouth. A table has 346
signal pins, of which 206 to 216 are tied at the pin and 130 to 140 are live
(64 outputs and 66 to 76 inputs), so a pair's channel carries up to 280 live
nets. A channel 140 um tall has 333 horizontal tracks each on Metal3 and
Metal5, of which 450 remain after the global router's adjustments (0.50 and
0.15). If every net left the channel they would take 62% of them, and most
end at their unit's registers inside it. The estimate history channel also
carries the 97 nets of the estimate bus to the east edge, 377 in all, so it
gets 200 um and 643 tracks (59%). The global route of run 023 counted more
than that at its mouth, 470 to 474 wires or 76% of its tracks, because
chan_est's queue is split between the channel and the middle. The router
reported no overflow there. burst_track gets the rest of the column
under the path table. The global placer may fill a channel to 50%, since
the first placement left all four under 38%.

The north and south edges keep a gap of 116.6 um between the window rows and
the table column. The north gap holds the 34 path-report pins (63.4 um),
and the south gap the 18 scan and test pins and the 17 TPC pins (65.3 um),
each edge in the base's order and 15 um clear of the column. The clock pin
keeps the lowest slot of the west edge. The scan and test pins so move east
of the die's middle, where the base holds them in the west part of the
south edge. Their order before the TPC pins stays, and the floorplan check
holds that order on every revision and the west part on the other two.

================= ====== ======================== =====================
pins              edge   position (um)            beside
================= ====== ======================== =====================
clk_core          west   y 11.24                  W0's lane
resets, smp, ctl  west   y 691.64 to 782.36       window writer
srch              north  x 1449.50 to 1512.86     burst_track, path table
scan, test, tpc   south  x 1447.58 to 1512.86     user state channel
est               east   y 524.90 to 687.86       estimate history channel
================= ====== ======================== =====================

Region densities are taken from the placed database of run 023 (make
REV=compact place-report), as cell area over the area that the macros leave
free. The south and north bands reach 250 um in front of the window rows.

============== ================= ============== ========
region         size (um)         cells (um2)    density
============== ================= ============== ========
south band     1401.7 x 469.8    170,490        47.7%
middle         1401.7 x 512.0    351,344        49.0%
north band     1401.7 x 469.8    159,500        44.7%
pin gaps       116.6 x 1451.5    84,696         50.0%
user state     784.5 x 138.3     34,038         31.4%
est history    784.5 x 200.9     46,982         29.8%
finger table   784.5 x 140.4     33,955         30.8%
burst_track    784.5 x 140.4     41,218         37.4%
east lane      30.6 x 1451.5     7,241          16.3%
core           2333.3 x 1451.5   929,465        43.6%
============== ================= ============== ========

The clock enters at the southwest corner as in the base, with the root
buffer beside the pin. The farthest sinks are burst_track's capture
registers under the path table, 3.49 mm of Manhattan wire from the pin
(3.87 mm in the base). At the base's 0.85 ns for a 4 mm trunk that is
0.74 ns, and the estimate of the clock tree section falls to 2.44 ns. The
tree stage of run 023 measured 2.226 ns of insertion and 0.417 ns of skew
over every sink on placement parasitics.

The power grid is the base's: Metal5 straps over a VSS and a VDD rail every
16 rows, TopMetal1 straps at 75.6 um, and the macro grid over the RAMs. The
lanes of 20.16 and 30.24 um leave Metal5 pieces that cross no TopMetal1
strap of their net, so the grid step leaves every such piece out. On the
base this changes nothing (its grid database is the same byte for byte).

Spare islands follow the base rules on the compact placement, with one
addition. The placer may leave the rows in front of a window RAM's west end
empty, and the RAM's pin buffers, which detailed placement adds there,
then stand far from every island (229 um in run 024). So the compact's
islands also reach the place of every SRAM pin buffer. The reach of 150 um
then needs 67 islands and the limit of 900 served cells 76, with 1,292
cells or 3.2% of the 40,071 cells at global placement, and the farthest
cell 149.6 um from its island.

The compact's tree is built from sg13g2_buf_4 and sg13g2_buf_8 only, where
the base's may also take sg13g2_buf_16. The clock-net repair after the tree
still sizes a leaf up where its net needs it, so in run 026 519 of the
compact's 1,926 leaf buffers stay sg13g2_buf_8 and 1,401 are sg13g2_buf_16,
against 129 and 1,716 of the base's 1,857, and its trunk has 238 buf_8 and
211 buf_16 against 98 and 412. Its farthest sink is 0.38 mm nearer the clock
pin, so the smaller buffers keep the skew inside the window: on the same
placement they read 0.531 ns of skew at the tree stage against 0.417 ns,
and the own estimate 3.8 mW less (runs/023_compact.rst). Routed with the repair's
gate balance, run 024 read 2.709 ns of insertion and 0.620 ns of skew over
every sink. The routed repair aims at 0.12 ns of setup on the compact with
20 passes, against 0.08 ns and 6 passes on the other revisions, because
the reroute after the repair took back 0.04 ns there (run 024).

Run 026 built and signed off the compact revision from a fresh clone. Its
routed figures beside the base's, from sign-off (utilization, wire, vias,
power) and from make place-report on the final databases (regions, cell
area over the area that the macros leave free, fill left out):

======================================= ============== ==============
figure                                  base           compact
======================================= ============== ==============
die area (um2)                          4,184,558      3,469,441
utilization, cells and macros routed    56.7%          68.0%
wire length (um)                        3,454,272      3,527,154
vias                                    359,309        360,329
power on the workload (mW)              41.89          37.34
clock tree and gates (mW)               18.21          13.60
insertion and skew over every sink (ns) 2.823 / 0.636  2.726 / 0.620
======================================= ============== ==============

================ ========== ==========
region, compact  placed     routed
================ ========== ==========
south band       47.7%      54.6%
middle           48.9%      54.2%
north band       44.6%      49.8%
pin gaps         49.9%      57.1%
user state       31.4%      38.6%
est history      29.8%      34.8%
finger table     30.8%      37.1%
burst_track      37.7%      41.5%
east lane        16.3%      18.0%
whole core       43.5%      49.2%
================ ========== ==========

The base's middle reads 49.7% routed and its two macro columns 19.1% and
24.5%, so the compact's regions all stand near the base's middle, and none
is denser than 57.1%. The compact has 2.1% more wire than the base
although its cells sit closer, because its scan chains keep the base's
order, about 46 mm more at placement (review row C8), and the engines read
their windows across the middle (C1). Its clock tree draws 4.6 mW less,
with the smaller buffers and the shorter trunk.
