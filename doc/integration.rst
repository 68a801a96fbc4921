cpc_rx integration notes
========================

cpc_rx is one hard block of the channel-element chip, placed three times (one
per sector). This note is for the chip team: what the block expects around
it and what it hands over.

Pins
----

============ ===================================================================
edge         pins
============ ===================================================================
west         clk_core (lowest slot, at the southwest corner), clk_radio, rst_core_n,
             rst_radio_n, smp_*, ctl_*
north        srch_*
east         est_* (at the height of the estimate history, placed by y only)
south        tpc_*, scan_en, test_mode, scan_in[7:0], scan_out[7:0] (west part)
============ ===================================================================

Signal pins are on Metal2 to Metal4. North and south pins lie west of the
strip that the next stepping's demodulator takes from the east side, so the
narrow revision keeps them in place. East pins keep their order and y
positions in both revisions.

Every input is expected to be driven by the equivalent of sg13g2_buf_4, and
every output sees up to 20 fF. The budgets in doc/plan.rst are the block's
share of each chip-level path, counted from the mean clock arrival at the
block's registers.

Clocks and resets
-----------------

clk_core enters at the southwest corner pin. The block's own insertion delay
is at most 3.0 ns with a skew of 0.7 ns over every sink, SRAM clock pins
included, so the chip's tree balances to the block's pin with that latency.
clk_radio must be derived from the same reference as clk_core, at exactly a
quarter of its frequency, with any phase. rst_core_n and rst_radio_n are
asynchronous, active low, and must be held low for at least eight radio
cycles.

Power
-----

The block's supply pins are its vertical TopMetal1 straps (VDD and VSS).
TopMetal2 belongs to the chip. The block's static IR drop is computed with
the block fed only where its TopMetal1 straps cross the chip's TopMetal2
grid, which is assumed to have horizontal VDD and VSS straps 10 um wide, each
net repeating every 200 um. The block's 3% per rail is its own share. The
chip grid's drop down to those crossings comes on top of it and belongs to
the chip's budget.

Test
----

Eight scan chains, chain 0 on clk_radio and chains 1 to 7 on clk_core. In
scan shift both clocks run at 25 MHz with scan_en and test_mode high.
test_mode bypasses the reset synchronizers, so the resets are controlled from
their pins during test.

Hand-off views
--------------

``make final`` writes the routed database (``build/cpc_rx/6_final.odb``),
its DEF and the filled GDS. ``make views`` then writes, under
``build/cpc_rx/views/``, the abstract LEF, a Liberty timing model for the
slow and the fast corner (each from a session with only that corner
loaded), SPEF from OpenRCX with the platform's rules, the final netlist and
the functional SDC. The platform's rules have one process corner, so both
SPEF files carry the same wire RC. A typical-corner model, the shift-mode
SDC and the views of the narrow revision are not written yet.
