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
0.63 ns for the ``B_DOUT`` wires and clock skew. We budget 0.6 ns, and every
SRAM is clocked about 0.3 ns ahead of its own registers. The early clock also
pays for the macro's input hold at the fast corner (0.35 to 0.38 ns against a
flop's 0.17 ns clock-to-output), while address and data setup keep over 4 ns.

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
status word, so a hold-off of 96 cycles queues at most 11 words. The queue
has 16 words, which also covers five engines (12-cycle stagger, 14 words).

Size
----

The specification estimates about 32,000 standard cells and 11 SRAM macros.
We count the logic cells of the synthesized netlist, which are all standard
cells except buffers, tie cells, fillers and taps, so inverters, flops and
clock gates are included. The count must be within 10% of the estimate and
the SRAM count must match it. The first synthesis with four engines gave
36,073 logic cells (run 001), 13% over. Three engines would have come nearer
at 31,314, but four are kept for the eleven SRAMs and the 16 bursting users
of the specification.

Floorplan
---------

The outline is a rectangle of about 1.6:1 with cells and macros at 50% of the
core at the first floorplan. The eleven macros take 1,257,860 um2 (four of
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

The second revision loses a twenty-fifth of the width (about 99 um) on the
east side. The east column is placed relative to the east edge, so it only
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
trunk, 4 mm of double-width Metal4/Metal5, buf_16      0.85 ns
clock gate sg13g2_slgcp_1 and the buffer after it      0.60 ns
leaf levels, fanout 8 at most                          0.80 ns
5% derate                                              0.12 ns
total                                                  2.55 ns
====================================================== ========

That is under the 3.0 ns insertion limit, with skew held to 0.7 ns. SRAM
clock pins hang on the register tree, with their branches cut 0.3 ns shorter.
Registers on port paths get their own arrival budget of 0.5 ns around the
clock's mean. Insertion and skew are measured over every sink, SRAM clock pins
included, by a script of the project, because the sign-off figures count only
registers.

Power grid
----------

Metal1 rails feed the rows. Metal5 carries horizontal straps and TopMetal1
vertical straps, which are the block's supply pins. Metal5 crosses the SRAMs'
upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!). TopMetal2 belongs to the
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

Flow
----

Our own Yosys and OpenROAD stages under make, each writing a database to
build/cpc_rx/: synthesis, floorplan and pins (Python on OpenDB), power grid,
scan replacement, global placement, scan stitching, detailed placement, and
later clock tree, routing, fill and GDS. Timing is repaired at the slow
corner with the fast corner loaded for hold. Every run uses eight threads, so
runs repeat exactly and two fit side by side on the machine.
