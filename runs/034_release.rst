034 Release 1.7: state of the old count at a move of the counter
==================================================================

Release 1.7 mends the last case of W2's cause, a detection still on its way
to the scheduler when a realignment moves the period counter, and a second
piece of old-count state that a move left behind, the fresh mark of a
controller write in the code-state store. It rebuilds and signs off the
three revisions from synthesis. The faults are rows X1 and X2 of
doc/design_review.rst, and the rules are stated in doc/interface.rst.

Faults and fixes
----------------

Detections in flight (X1). Release 1.6 cleared every detected flag in
finger_sched in the cycle of period.moved. A block 31 whose finger 7 was
dumped a few cycles before the move was then still in the engine's result
register, the result bus and burst_track, and its detection was written
after the clear, so the user's decision in the new count continued it on a
detection of the old count. A move now marks a clear pending, and the flags
are cleared at the end of the first period of the new count, with no walk
busy (b3772eb). The window is not ready for six periods after a move, so no
result of the new count reaches burst_track and no walk starts before the
clear. A walk that started before the move keeps the old count's flags to
its end, as the model's decisions at phase 1100 do.

Fresh mark across a move (X2). Looking for other state of the old count
found one in sir_tpc. A controller write before its period's sweep marks
the code-state row fresh, and that period's sweep writes it back unchanged.
A move that cut the period before the sweep reached the user left the mark
on the row, so the first sweep of the new count kept a state that it should
have advanced. The row now also holds the parity of the count it was
written in, which toggles at every move, and the sweep takes the mark only
in that count (0ee075f).

The two fixes add two flops, and bit 61 of the code-state row.

Case
----

The realign run gets a second move, late in the second count. User 45 (tn
1, C 255, B 1, cp 254) bursts one slot by its pattern, is detected, and is
continued on the detection into the next slot, which is detected too. A
drift and a frame marker move the counter 3 cycles after the dump of that
slot's finger 7 of block 31. The new count puts the user at block 30 of
slot 14, a config write gives it a current state and cp 0, and its decision
in the first ready period finds the pattern saying no. User 46 (tn 13) is
written at phase 100 of the period that the move cuts short, with a state
for block 542, the block before the target of the new count's first sweep.
The generator checks from the model that user 45 gives results at blocks 36
to 39 and none in slot 0, and that user 46 gives results. On each RTL, with
the case written at 0ee075f (``signoff run --only design,bench``):

============================== ===============================================
RTL                            realign run
============================== ===============================================
release 1.6 (a32440e)          ``ERROR cycle 452564: estimate word 5928``, a
                               finger word of user 45's slot 0
b3772eb (X1 only)              ``ERROR cycle 477063: 5928 of 5945 estimate
                               words seen``, user 46's 17 words missing
0ee075f                        pass, all twelve runs
============================== ===============================================

With the capture edge placed 1 to 8 cycles after user 45's dump (b3772eb's
case, scratch copies), release 1.6 failed at 1 to 4 and passed at 5 to 8,
and b3772eb passed at all of them. A review run outside the repository,
with Verilator called directly, added 0 (release 1.6 fails) and 10 (both
pass). An RTL that keeps the clear pending for good, so that every
detection after the first move is lost at a period end, fails the realign
run at cycle 368,076 on user 45's continuation. One that drops the
``!walk_busy`` term passes every run, because no walk lasts to the end of a
period.

With ENGINES = 5 and 3, in copies outside the repository with the constant
changed in the package, the model and the testbench and the cases written
again at 0ee075f, the realign run fails on release 1.6 and passes on
0ee075f. The other eleven runs pass at 5 engines, and the other ten at 3,
where the holdoff generator stops as before.

Flow (run 034)
--------------

Run 033 built the three revisions from synthesis at b3772eb, with the
first mend alone, and was stopped in sign-off once X2 was found. Run 034 is
``RECORD=1 RELEASE=1 make signoff`` in the project's checkout at 0ee075f.
Synthesis gives 34,375 logic cells and 8,803 flops, against 34,350 and
8,799 in release 1.6.

Its narrow revision laid 88 spare islands on its own placement, one more
than the base's 87, and sign-off's frozen check failed::

  FAIL  frozen       1 of 2 items passed, 398 s
          fail logic: 2 changes: spare_087_flop_0 (added), spare_087_flop_1 (added)

A refit revision keeps the base's netlist, so it may leave out islands of
the base but not add one. flow/spares.py now stops adding islands at the
base's count in a refit, and make signoff builds the base's islands before
it starts the refits (ddb37a6). The base's and the compact's 4_2_spares.odb
come out of the new script byte for byte as before. The narrow revision was
laid again from its spare islands (``make REV=narrow final views``), with
87 islands, and signed off on its own. flow/signoff.sh had been edited while
it ran, and bash stopped on the edited file after the record runs, so the
release runs, the narrow's record run and the steps after them were started
by hand with the commands that flow/signoff.sh runs.

The narrow's second record run failed on one clock pin's slew::

  FAIL  clocks       14 of 16 items passed, 361 s
          fail slew/func/typ_1p20V_25C: 154.15 ps (at most 150), u_finger_sched.shadow_row[27]$_DFFE_PN0P_/CLK; 1 of 8803 pins over

The register hung on an upper tree net, 144 um from its sg13g2_buf_16,
beside three leaf buffers. The routed repair sizes a clock driver up when a
register's slew at the slow corner passes 0.19 ns, but it had no size past
sg13g2_buf_16 and passed over the net. It now gives each register over the
target on such a net a sg13g2_buf_2 on its clock pin (671d4b2), and
the narrow revision was taken again from its routed repair. The repair of
base and compact writes the same databases as before with the new script,
byte for byte, since none of their registers passes the target there.

============================== ========== ========== ==========
run 034                        base       narrow     compact
============================== ========== ========== ==========
global route, setup (ns)       -0.05      +0.06      +0.11
global route, overflow         0          0          0
routed, setup / hold (ns)      -0.19 /    +0.09 /    +0.06 /
                               +0.03      +0.02      +0.04
routed repair, setup / hold    +0.04 /    +0.09 /    +0.14 /
                               +0.04      +0.05      +0.04
clock floor buffers            0          0          0
nets routed again              34         19         17
============================== ========== ========== ==========

Routed figures are from the flow's own reports on the sign-off extraction,
to two places, and global-route setup after the repair at that stage. Every
detailed route and reroute ended with no violations.

Spare reach
-----------

The CI floorplan check failed at ddb37a6 on the base's spare islands::

  check_floorplan: FAIL logic cell u_chan_est.est_data\[91\]$_DFFE_PN0P_ is 179.4 um from the nearest spare island, limit 175 um

The port registers of the estimate bus stand in the 40 um lane between the
east RAM column and the core edge, where no island fits. Three of them sit
at the joint of u_history_1 and u_table_0, the farthest point of the lane
from the islands in the channels on either side: est_data[91] at 179.4 um
(179.3 um on the final database), _27525_ at 177.1 um (176.5 um) and, on
the final database only, _28408_ at 175.5 um, against the lane's 175 um.
In run 033's base, with the first mend alone, flow/spares.py reported its
farthest cell at 167.3 um. Moving them means laying the islands or the placement again, which
takes the three revisions through sign-off once more, so the three cells
are waived by name in flow/settings/spare_waivers.tcl, each held to its own
distance, and the miss is open in the README (2e35270) and in
signoff/pending under base_spare_reach, a row added after the release runs.
Narrow and compact have no cell past their limits.

After the release, a5e2e37 made flow/spares.py stop at the base's island
count even when a cover adds islands past it, and read the base's island
numbers through spare_check's naming. The three revisions' 4_2_spares.odb
come out of it byte for byte as in run 034.

Sign-off (run 034)
------------------

The record runs::

  SIGNOFF PASS cpc_rx: 30 passed; not applicable: frozen, rebuilt, levels, record
  SIGNOFF PASS cpc_rx_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS cpc_rx_compact: 30 passed; not applicable: rebuilt, levels, faults, record

The RTL check passes in every revision. 13 of its 29,862 compare points,
bits of u_chan_est.z_sum, rest on 20,000 random cycles and are not proved.

============================== ========== ========== ==========
sign-off (record run)          base       narrow     compact
============================== ========== ========== ==========
setup, func slow (ns)          +0.037     +0.091     +0.144
hold, func fast (ns)           +0.045     +0.047     +0.037
register skew (ns)             0.560      0.537      0.612
port-register skew (ns)        0.366      0.278      0.322
clock-pin slew, typical (ps)   70.0       98.2       111.6
insertion / skew, own (ns)     2.621 /    2.606 /    2.743 /
                               0.589      0.587      0.642
static drop                    0.20%      0.14%      0.08%
power (mW)                     43.07      43.72      38.70
clock power (mW)               18.50      19.19      13.97
utilization routed             57.2%      59.6%      68.6%
wire length (um)               3,475,335  3,450,562  3,704,096
vias                           367,085    367,154    378,652
============================== ========== ========== ==========

The worst setup paths are ctl_valid into the enable of
u_ctl_decode.u_word_gate_3 (base), u_window_writer.phase[7] into the enable of engine 2's result gate (narrow) and engine 2's window RAM
read into capture[31] (compact).

The release runs, held to the record that the record runs wrote into
runs/signoff.csv, pass as well, with 16 of 16 recorded figures within their
bounds in each revision::

  SIGNOFF PASS cpc_rx: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS cpc_rx_narrow: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS cpc_rx_compact: 31 passed; not applicable: rebuilt, levels, faults

The worst paths and power breakdowns are kept as runs/worst_paths_034_*.txt
and runs/power_034_*.csv (written by flow/worst_paths.tcl and
flow/power_breakdown.py). The own clock reports::

  clock clk_core: skew 0.589 ns, earliest 2.033 ns at u_ctl_decode.state_x[9]$_DFF_P_/CLK
  clock clk_core: skew 0.587 ns, earliest 2.019 ns at u_sir_tpc.u_state_0.u_macro/A_CLK
  clock clk_core: skew 0.642 ns, earliest 2.100 ns at u_ctl_decode.user_tn[3]$_DFF_P_/CLK

The own checks pass 20 of 20 in each revision: scan shift through the
eight chains (55 + 1,250 x 5 + 1,249 x 2 flops), the four-state runs on the
synthesized and final netlists with running clocks, with stopped clocks
and with bypassed synchronizers, the size report and the spare check, and
each planted fault fails its check. The base's spare check passes with its
three waived cells, which it prints::

  spare_check: ... waived beyond the limit: _27525_ 176.5 um, _28408_ 175.5 um, u_chan_est.est_data\[91\]$_DFFE_PN0P_ 179.3 um

CI (.ci/run under ``env -i`` in a fresh clone): at ddb37a6 the function
step passed and the flow step failed on the base's spare reach, in 1,738 s
on a loaded machine. At 2e35270, with the waiver, it passed its six steps in 1,137 s, and at
671d4b2 in 999 s, both on the machine loaded with sign-off runs.

Not run: gate-level runs at 3 and 5 engines, and the realign case at other
engine counts in sign-off, which builds only ENGINES = 4. No run moves the
counter while a walk of decisions is busy, or twice within a period.
